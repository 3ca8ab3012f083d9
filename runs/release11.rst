Runs release10 to release12: release 2.2, a new layout with five faults repaired
================================================================================

Release 2.2 lays out release 2.1's function again from ``rtl/``, which now holds ECO 2's change
and the five repairs of the design review (Release 2.2 faults, F22-1 to F22-5), with ``ID``
0x4F430103. The floorplan, pins, grid, tree settings and repair stages are release 2.0's. The
bench that sign-off runs is the locked bench with ``tests/bench/bench.patch`` (``ID`` and the
core reset flag checks), and the repair bench (``tests/repair``) checks each fault.

Run release10: rebuffer chains
------------------------------

Run ``release10`` was a clean clone at commit ``f096015`` with ``RUN=release10 RECORD=1
JOBS=8 make signoff``. The tree's repair stage (``4_2_cts_repair``) ended at -1.87 ns, and the
functional repair after it at -0.75 ns (-1.144 ns at the slow corner on placement
parasitics). The worst path ran from ``u_carrier_pipe1.lane_odd_q[1]`` to ``theta_2[1]``
through 46 ``rebuffer*`` cells in series, each driving the next alone::

   2    0.014    0.209    0.276    4.203 ^ _120836_/X (sg13g2_xor2_1)
   1    0.021    0.087    0.233    4.437 ^ rebuffer28311/X (sg13g2_buf_2)
   ...  (44 more rebuffer cells)
   1    0.019    0.278    0.318   10.059 ^ _121168_/X (sg13g2_xor2_1)
                                  -1.144   slack (VIOLATED)

The setup repair of that stage had strung two such chains (46 and 39 cells) and the hold
repair after it pushed the path out. Commit ``4fb48e1`` takes out every chain of ten or more
single-fanout rebuffer cells after each setup repair before routing and repairs setup again
without buffering (``flow/rebuffer_chains.tcl``). On ``release10``'s tree database the stage
then ended at -0.28 ns (four threads). The run was stopped in global routing.

Run release11: the north buffer channel
---------------------------------------

Run ``release11`` is a clean clone at commit ``4fb48e1`` with ``RUN=release11 RECORD=1
JOBS=8 make signoff``. Its stages up to the tree equal ``release10``'s, since nothing before the
tree's repair changed. The chain removal took out the same two chains (85 cells), and the
repairs before routing closed:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, ns
     - Hold WNS, ns
     - Note
   * - detailed placement, after repair
     - -0.090
     - 
     - release 2.0: -0.173
   * - tree's repair (``4_2``)
     - -0.23
     - +0.03
     - 2 rebuffer chains, 85 cells, taken out; ``release10``: -1.87
   * - functional repair (``4_3``)
     - +0.03
     - +0.04
     - release 2.0: +0.04 / +0.02
   * - shift repair (``4_4``)
     - +0.52
     - +0.04
     -
   * - global route, before repair
     - -2.02
     - -1.20
     - release 2.0: -1.80
   * - global route, after repair and rerouting
     - -1.97
     - -0.42
     - release 2.0: -0.07 / 0.00; 113 hold buffers, 17 extra router passes

The global router needed 17 extra passes to remove its overflow and ended with none, at
usages of 23.7% on Metal2, 26.7% on Metal3, 4.7% on Metal4 and 3.9% on Metal5 (release 2.0:
23.4, 25.6, 4.4 and 3.3) and 4,440,520 um of wire (release 2.0: 4,298,529). Setup repair on
its parasitics reached +0.031 ns, but hold repair then put 113 delay cells on lane 2's inputs,
and once they were routed the worst paths were in the north buffer channel, the 100 um gap
between elastic buffers 2 and 3 where lanes 2 and 3 enter:

.. list-table::
   :header-rows: 1

   * - Path or net (slow corner, global-route parasitics)
     - Figure
   * - ``core_rst_n`` to ``u_deskew_reader.g_pointer[2].u_rd_ptr.binary[6]`` (recovery, 5 ns bound)
     - -1.965 ns; a ``buf_1`` driving 0.385 pF for 1.935 ns
   * - ``g_pointer[2].u_rd_ptr.binary[5]`` to ``gray[7]``
     - -1.737 ns; an ``inv_1`` driving 0.403 pF for 3.161 ns
   * - net ``_086047_`` (5 pins, 342 um half-perimeter)
     - about six times its half-perimeter in guides
   * - ``lane_clk2`` tree, slow corner
     - 2.160 to 2.557 ns (1.017 to 1.047 ns at the tree's repair); the other lanes 0.97 to 1.42 ns

At placement the two channels held the same load (1,069 cells at density 0.56 in the north,
1,097 at 0.58 in the south), and 1,364 and 1,258 cells at 0.71 and 0.70 once routed. The north
channel's east exit held 677 cells (density 0.52) against 175 in the south (0.18).
``release11_channel.png`` shows the north channel at global route: the channel is filled with
cells from the lane pins on the west edge to its exit.

Two trials on this placement at global route, with four threads: the same stage gave the same
-2.02 ns before repair, and clock nets allowed on Metal3 as well as Metal4 and Metal5 gave
-2.17 ns after repair with ``lane_clk2``'s tree at 1.74 to 2.09 ns, so the clock layers are not
the cause alone.

Run release12: channel exits
----------------------------

Run ``release12`` (commit ``e3e2815``) put placement blockages over both channels' exits.
Detailed placement ended at -0.062 ns, the exits held 169 and 195 cells (density 0.13), and the
tree's repair removed one chain of 47 cells. Global route still ended at -3.19 ns setup and
-0.39 ns hold, with ``lane_clk3``'s tree at 2.120 to 2.566 ns this time. The exits were not the
cause. The run was stopped in detailed routing and commit ``943f377`` reverted the blockages.

Detailed route and repair of run release11
------------------------------------------

The detailed route of ``release11`` left 29,475, 15,371, 13,867, 4,944 and 4,125 violations
after its five passes (release 2.0: 0 after five). On the extracted parasitics setup read
-2.80 ns, and the first post-route repair round sized and buffered it to +0.11 ns (estimate),
with hold at -0.40 ns into ``u_lane_rx2.u_rd_ptr_sync``. That is a crossing, which
``func.sdc`` leaves without a hold check and ``shift.sdc`` blocks through ``scan_en``, so only
the flow's own constraints time it. The round's detailed router then left 11,068, 5,087 and
4,985 violations after its first three passes, at 10 to 25 minutes a pass, and the run was
stopped there. It never reached the second repair round, the GDS or sign-off.

Where the north channel crowds
------------------------------

Three more trials on ``release11``'s placement (``4_4_shift_repair``), global route alone at
four threads, took the question apart a little. ``lane_clk2``'s tree is already at 2.124 to
2.512 ns after the first global route, before any repair of that stage, so the hold buffers
feed the detour but do not start it. Its port net, 268 um from the pin on the west edge to the
clock mux (which the tree stage had moved from 51 um to 268 um), came out at 0.326 pF and the
mux's output at 0.438 pF (1.255 ns through the ``mux2_2``). With clock nets allowed on every
signal layer the tree was the same (2.182 to 2.560 ns), so the clock layers are not the cause.

Counting the nets whose pins lie on both sides of a vertical cut through a channel, with at
least one pin inside it:

.. list-table::
   :header-rows: 1

   * - Cut at x
     - 50 um
     - 134 um
     - 300 um
     - 500 um
     - 700 um
   * - south channel (lanes 0 and 1)
     - 47
     - 97
     - 192
     - 100
     - 58
   * - north channel (lanes 2 and 3)
     - 46
     - 83
     - 373
     - 95
     - 59

At 300 um the north channel carries twice the south's nets: 118 from synthesized gates against
42, 50 placement buffers against 25, 28 from lane 3's receiver against 13 from lane 0's, 19
from the deskew reader against 5, and about 30 from each macro in both. The lane registers are
moved into the channel at the x where global placement left them, so a lane whose logic the
placer spread along the channel brings its nets with it. That is the likely cause, and the
next layout should place each lane's logic in the channel by its own rule rather than keep the
placer's x.

What was not checked
--------------------

No layout of release 2.2 reached sign-off, so none of its layout figures (timing at sign-off,
clock trees, Gray buses, DRC, LVS, power, IR drop, ties, spares, scan flush and return) exists.
Release 2.0's placement was not kept, so the two channels were compared with release 2.0 only
through its run record's figures, and the cut counts were not made for release 2.0. No
placement with the lanes' logic gathered in the channel was tried.
