Run release13: release 2.2 with lane logic spread in its channel
================================================================

Run ``release11`` (``release11.rst``) showed the north buffer channel crowded where the lane
registers and their input cones had been moved in at the x where global placement had left
them. Commit ``e390027`` spreads those moved cells along the channel instead
(``flow/global_place.tcl``): in order of x, each goes to the nearest 25 um column that still
has room below the placement density of 0.60, counting the cells that the placer had already
put there.

Trials at global route
----------------------

Both trials started from ``release11``'s floorplan databases (``2_5_pdn``, whose inputs equal
``e390027``'s) in scratch folders, with the flow's thread counts, and ran global placement to
global route. Trial ``spread`` used ``e390027``'s scripts. Trial ``channel130`` used the same
scripts with the buffer channels widened from 100 to 130 um (``flow/macros.tcl``), which moves
elastic buffers 1 and 2 30 um towards the middle of the west edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release11``
     - ``spread``
     - ``channel130``
   * - cells moved into the south / north channel
     - 247 / 567
     - 247 / 567 (97 / 448 away from their own column)
     - 88 / 561 (0 / 282)
   * - north channel density after detailed placement, 50 um bins from x = 200 to 450 um
     - 0.73, 0.86, 0.97, 0.90, 0.73
     - 0.54, 0.50, 0.68, 0.62, 0.55
     - 0.60, 0.55, 0.59, 0.59, 0.61 (a 130 um channel)
   * - setup after the tree, before / after its repair (``4_1`` / ``4_2``)
     - -1.08 / -0.23 ns
     - -0.47 / +0.04 ns
     - -0.31 / +0.04 ns
   * - global route: extra router passes, overflow
     - 17, 0
     - 6, 0
     - 6, 0
   * - global route: wire length
     - 4,440,520 um
     - 4,338,288 um
     - 4,366,483 um
   * - lane trees at the slow corner after global route
     - 0.97 to 2.56 ns (``lane_clk2`` 2.16 to 2.56)
     - 0.96 to 1.08 ns
     - 0.96 to 1.15 ns
   * - global route: setup before / after repair, hold after
     - -2.02 / -1.97 ns, -0.42 ns
     - -1.34 / -0.17 ns, +0.03 ns
     - -1.79 / -0.16 ns, +0.03 ns

Both trials removed the detour, and the wider channel gave nothing more at global route, so
the floorplan stays as it is. ``release13_channel.png`` shows the north channel of trial
``spread`` at global route, drawn as ``release11_channel.png`` was: compare the even spread
with ``release11``'s pile from x = 250 to 400 um. Counting the nets across vertical cuts
through the north channel, as in ``release11.rst``, gave 46, 173, 340, 150 and 60 at x = 50,
134, 300, 500 and 700 um (``release11``: 46, 83, 373, 95, 59): the spread moves nets towards
the channel's west end rather than removing them.

Run release13
-------------

Run ``release13`` is a clean clone at commit ``e390027`` with ``RUN=release13 RECORD=1
JOBS=8 make signoff``. Its build folder was first given trial ``spread``'s databases and logs
from ``1_synth`` to ``5_1_global_route``, copied in stage order so that make took them as
current: they were built from the same files as ``e390027``'s (the clone's tree and the trial's
were compared with ``diff -r``), at the same thread counts, and the flow's stages repeat exactly
at a pinned thread count, as runs ``release7`` and ``release8`` showed. ``1_synth`` to
``2_5_pdn`` are ``release11``'s, whose inputs equal ``e390027``'s. Everything from detailed
routing on was built in the clone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, ns
     - Hold WNS, ns
     - Note
   * - detailed placement, before / after repair
     - -0.882 / -0.282
     -
     - ``release11``: -0.090 after; release 2.0: -0.173
   * - tree's repair (``4_2``)
     - +0.04
     - +0.02
     - 3 rebuffer chains, 112 cells, taken out
   * - functional / shift repair (``4_3`` / ``4_4``)
     - +0.03 / +0.06
     - +0.04 / +0.04
     -
   * - global route, before / after repair
     - -1.34 / -0.17
     - -0.05 / +0.03
     - 6 extra router passes, overflow 0; 1 rebuffer chain (33 cells) taken out, 73 hold buffers
   * - detailed route, extracted
     - +0.17
     - -0.06
     - violations after each pass 24,655, 10,329, 9,434, 269, 4 and 0 (``release11``: 4,125 left);
       17 minutes
   * - first repair round (estimate)
     - +0.27
     - -0.06
     - 19 buffers, 6 hold buffers, 107 diodes; routed to 0 violations
   * - second repair round (estimate)
     - +0.27
     - -0.06
     - 4 buffers, 6 hold buffers, 16 diodes; 29 violations left, route fix 0
   * - setup and hold repair ``5_7_eco`` (estimate)
     - +0.27
     - +0.03
     - 0 cells sized, 8 delay cells; route fix 0 violations

The hold figure of -0.06 ns through the repair rounds is the flow's own timing of
``u_lane_rx3.u_rd_ptr_sync``'s first stage, a crossing that ``func.sdc`` leaves without a
hold check and ``shift.sdc`` blocks through ``scan_en`` (as in ``release11``); the last
stage's delay cells cleared it.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 279 s
   PASS  lvs          11 of 11 items passed, 1048 s
   PASS  drc          3 of 3 items passed, 2139 s
   SIGNOFF PASS faenza_ocr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CLOCK PASS
   GRAY PASS
   PINS PASS
   UTILIZATION PASS: 51.58% within 51.0% to 53.0%
   TIES PASS: 1,784 tie cells for 11,800 pins, fanout at most 8, reach at most 55.68 um
   SPARES PASS: 116 groups, 2.86% of the standard-cell area, every cell within 147.51 um of a group
   SCAN PASS: 8 chains, 1007 shift cycles
   SCAN RETURN PASS: functional mode after the shift, ID 4f430103, counters 0
   XCHECK PASS 8233 cycles
   0 of 9 steps failed (the sign-off command and 8 own steps)

``record`` is not applicable because ``RECORD=1`` renewed the configuration's rows of
``signoff.csv`` from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run ``release8``)
     - Release 2.2 (run ``release13``)
   * - placed cells, standard-cell area
     - 69,113, 1,123,598 um2
     - 69,297, 1,124,275 um2
   * - utilization (project bound 51% to 53%)
     - 51.56%
     - 51.58%
   * - setup, func, slow
     - +0.130
     - +0.361 (``u_buffer2.u_macro/B_DOUT[0]`` to ``u_deskew_reader.capture_q[64]``)
   * - hold, func, slow / typ / fast
     - +0.133 / +0.121 / +0.051
     - +0.163 / +0.103 / +0.044
   * - worst hold at an SRAM input, fast (``scripts/sram_hold.tcl``)
     - +0.056
     - +0.050 (``u_track3.u_macro/A_ADDR[0]``)
   * - sign-off's shift setup figure, slow
     - +0.752 (recovery from ``core_rst_n``)
     - +0.272 (recovery from ``lane_rst_n3``, below)
   * - hold, shift, slow / typ / fast
     - +0.214 / +0.109 / +0.032
     - +0.218 / +0.103 / +0.034
   * - core_clk insertion / skew, slow
     - 2.433 / 0.349
     - 2.503 / 0.409
   * - lane clock skew; insertion, slow
     - 0.042 to 0.098; at most 1.014
     - 0.031 to 0.085; at most 1.145
   * - Gray widest spread / longest bit, slow
     - 0.651 / 1.017
     - 0.156 (lane 2 write pointer) / 0.557 (lane 2 read pointer)
   * - clock slew, typ
     - 125 ps
     - 95 ps
   * - power / IR drop
     - 111.3 mW / 0.195% (2.34 mV)
     - 111.2 mW / 0.133% (1.60 mV)
   * - wire length, vias
     - 3,204,413 um, 457,043
     - 3,241,671 um, 458,594
   * - DRC markers, router violations, antenna, LVS
     - 0, 0, pass, pass
     - 0, 0, pass, pass
   * - scan chains
     - 938 to 942 flops, 8 lockup latches
     - 940 to 943 flops (7,530), 8 lockup latches
   * - pin table, outline and supply straps
     - reference
     - equal (only the run's name differs in the generated tables)

Coverage is 99.7% of lines and 99.0% of branches, mutants 28 of 30 and 20 of 20 (survivors
15 and 16, Faenza-OCR verification, Mutation check), and gate-level simulation passed 24 of
24 items on the synthesis and final netlists.

The shift-mode setup figure is now the recovery check of ``lane_rst_n3`` at
``u_lane_rx3.word_count[3]``, timed against the reset ports' 5.0 ns ``set_max_delay``
(``constraints/shift.sdc``). In shift mode the port passes the test-mode reset bypass
(a ``mux2_1``) and then a branch that placement built with ``buf_1`` and ``buf_2`` drivers
(``place25607``, ``place25606``, ``place25605``, loads of 110 to 226 fF), so the path takes
4.27 ns of the bound, with 0.45 ns of recovery time at the flop, and passes by 0.272 ns.
Whether the flow's own repair stages see this bound as sign-off does was not examined.

Pictures: ``release13.png`` (the whole GDS, drawn by ``scripts/gds_picture.py``) and
``release13_channel.png`` (trial ``spread``'s north channel at global route).

Run release13b: the reused stages built again
---------------------------------------------

Run ``release13b`` is a second clean clone, at commit ``a0995e3`` (whose flow, RTL and
constraints equal ``e390027``'s), that built ``5_1_global_route`` from nothing with the flow's
make file (``make -f flow/flow.mk``). Its databases from ``1_synth`` to ``4_4_shift_repair``
are equal byte for byte to trial ``spread``'s, and its synthesized netlist differs only in the
clone's path in the source attributes. Its ``5_1_global_route.odb`` differs in bytes, as
earlier rebuilds' did, but every cell's master, place and orientation, every net's pins and
every net's global-route guides are equal (compared by an odb script), and its log gives the
same -1.34 / -0.17 ns and -0.05 / +0.03 ns. So the stages that run ``release13`` took from the
trial are what its own commit builds.

What was not checked
--------------------

Trial ``channel130`` stopped at global route; its wider channels were not routed in detail.
Run ``release13b`` stopped at global route, so the detailed route and later stages were built
once, in run ``release13``. The metal-only ECO procedure of the integration notes was not
exercised on this layout.
