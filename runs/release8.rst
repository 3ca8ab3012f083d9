Runs release7 and release8: release 2.0, a new layout with spares and shared ties
================================================================================

Release 2.0 places release 1.3's RTL again. Spare groups are placed and fixed
before global placement (``flow/spares.tcl``), tie cells are shared eight pins
a tie after scan stitching (``flow/ties.tcl``), the row whose NWell faced
``u_track2``'s from 1.565 um is removed from the floorplan (``flow/macros.tcl``),
and the flow's hold repair aims 0.02 ns higher at the SRAM clock pins
(``constraints/flow.sdc``). The outline, pins, macros, grid, tree settings
and repair stages are release 1.3's.

Run ``release7`` was a clean clone at commit ``977fe26`` with
``RUN=release7 RECORD=1 JOBS=8 make signoff``. Its first post-route repair
round stopped::

   u_buffer0.u_macro/B_CLK: 2.327 ns after 1.770 to 2.145, moves from clknet_4_10__leaf_core_clock_tap0 to clknet_leaf_61_core_clock_tap0 (2.295 ns predicted, 138 um)
   u_track1.u_macro/A_CLK: 2.023 ns after 1.770 to 2.005, moves from clknet_2_3_0_core_clock_tap4 to clknet_2_2_0_core_clock_tap4 (2.021 ns predicted, 210 um)
   [ERROR EST-0104] inconsistent parasitics state

The SRAM clock feed search moves a feed buffer's input to another tree net
and then asks for the next macro's arrival. On release 1.3's layout it never
moved one, so the stale parasitics of the two nets never met a query. On this
layout it moved two. Commit ``5369ff0`` estimates again, reads the extraction
back and updates timing after each move (``flow/macro_clocks.tcl``). The
fixed stage was first run on ``release7``'s detailed route in a scratch
folder, then ``release7``'s make was resumed from that stage at ``5369ff0``,
and a second clean clone at ``5369ff0`` ran ``RUN=release8 RECORD=1 JOBS=8
make signoff`` from nothing as run ``release8``.

Placement and global route
--------------------------

The trial was judged at placement and global route before any detailed
route. The first placements are in the design review (R2-1 to R2-7): a name
clash between spare tie cells and their nets, a coarse spare cover and a tie
radius of 25 um that left 2,688 ties were fixed there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run ``release4``)
     - Release 2.0
   * - tie cells after placement
     - 7,160
     - 1,784 (1,204 of the logic, 580 of the spares)
   * - spare groups, farthest cell after placement
     - none
     - 116, 146.97 um
   * - utilization at detailed placement
     - 48.51%
     - 48.70%
   * - setup at detailed placement, before and after repair
     - -0.590 / -0.091 ns
     - -0.489 / -0.173 ns
   * - core_clk skew at the tree, slow
     - 0.410 ns
     - 0.309 ns
   * - setup / hold after the tree's repair
     - +0.04 / +0.03 ns
     - +0.04 / +0.02 ns
   * - global route: overflow, wire length
     - 0, 4,189,687 um
     - 0, 4,298,529 um
   * - global route: setup before and after repair, hold
     - -2.40 / -0.36 ns, 0.00 ns
     - -1.80 / -0.07 ns, +0.01 ns

The global router's usage was 23.4% on Metal2, 25.6% on Metal3, 4.4% on
Metal4 and 3.3% on Metal5, with no overflow on any layer. The detailed route
ended with 0 violations (release 1.3: 99 left for the repair rounds).

Post-route stages
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, ns
     - Hold WNS, ns
     - Note
   * - detailed route, extracted
     - +0.03
     - -0.06
     - 0 violations, 49 antenna nets for the repair rounds
   * - first repair round (estimate)
     - +0.01
     - +0.02
     - two SRAM clock feeds moved, 9 delay buffers on lane write clocks,
       10 buffers, 1 hold buffer, 76 diodes, 307 nets routed again
   * - second repair round (estimate)
     - +0.03
     - +0.03
     - 7 buffers, 3 hold buffers, 5 diodes, 37 nets; route fix 0 violations
   * - setup and hold repair ``5_7_eco`` (estimate)
     - +0.03
     - +0.03
     - 0 cells sized, 0 delay cells

Sign-off
--------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 161 s
   PASS  drc          3 of 3 items passed, 2026 s
   SIGNOFF PASS faenza_ocr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   UTILIZATION PASS: 51.56% within 51.0% to 53.0%
   TIES PASS: 1,784 tie cells for 11,800 pins, fanout at most 8, reach at most 57.81 um
   SPARES PASS: 116 groups, 2.87% of the standard-cell area, every cell within 146.97 um of a group
   SCAN RETURN PASS: functional mode after the shift, ID 4f430101, counters 0
   0 of 9 steps failed

These are run ``release7``'s lines, whose clone had no lock beside it
(``lock`` not applicable). Run ``release8``, with the lock beside its clone,
gave::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2097 s
   SIGNOFF PASS faenza_ocr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the same nine own steps. Its databases from detailed placement to
``6_final.odb`` are equal byte for byte to run ``release7``'s, and its
sign-off figures equal them but for the simulator's wall time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run ``release5``)
     - Release 2.0
   * - placed cells, standard-cell area
     - 71,767, 1,124,249 um2
     - 69,113, 1,123,598 um2
   * - tie cells, spare cells
     - 7,160, none
     - 1,784, 2,088 in 116 groups (32,202 um2, 2.87%)
   * - utilization (project bound 51% to 53%)
     - 51.58%
     - 51.56%
   * - setup, func, slow
     - +0.196
     - +0.130
   * - hold, func, slow / typ / fast
     - +0.062 / +0.079 / +0.010
     - +0.133 / +0.121 / +0.051
   * - worst hold at an SRAM input, fast (``scripts/sram_hold.tcl``)
     - +0.010 (``u_buffer1.u_macro/A_DIN[10]``)
     - +0.056 (``u_track1.u_macro/A_DIN[63]``)
   * - sign-off's shift setup figure, slow (the recovery check on
       ``core_rst_n`` against its 5.0 ns ``set_max_delay``)
     - +1.528
     - +0.752
   * - hold, shift, slow / typ / fast
     - +0.248 / +0.120 / +0.033
     - +0.214 / +0.109 / +0.032
   * - core_clk insertion / skew, slow
     - 2.439 / 0.433
     - 2.433 / 0.349
   * - lane clock skew; insertion, slow
     - 0.022 to 0.086; at most 1.105
     - 0.042 to 0.098; at most 1.014
   * - Gray widest spread / longest bit, slow
     - 0.636 / 1.004 (lane 3 write pointer)
     - 0.651 / 1.017 (lane 0 write pointer)
   * - clock slew, typ
     - 109 ps
     - 125 ps
   * - power / IR drop
     - 112.7 mW / 0.167%
     - 111.3 mW / 0.195% (2.34 mV)
   * - wire length, vias
     - 3,131,367 um, 445,328
     - 3,204,413 um, 457,043
   * - DRC markers, router violations, antenna, LVS
     - 0, 0, pass, pass (NWell bridged in the GDS)
     - 0, 0, pass, pass (no bridge)
   * - pin table, outline and supply straps
     - reference
     - equal (only the run's name differs in the generated tables)

Coverage is 99.7% of lines and 99.0% of branches, mutants 29 of 30 and 20
of 20, and gate-level simulation passed 24 of 24 items on the synthesis and
final netlists. The scan flush passed on 8 chains, and the return to
functional mode read ``ID`` 0x4F430101 and every counter 0.

The SRAM data pins now hold 0.056 ns at the fast corner where release 1.3
held 0.010 ns, with no delay cell left for the last repair stage to add.
The block's worst functional hold at the fast corner moved to a register
path (+0.051 ns). The flow's hold target at the SRAM clock pins was set 0.02
ns above the rest, twice the 0.010 ns by which release 1.2's estimate had
read high there. The shift-mode setup figure fell from 1.528 to 0.752 ns. It
is the recovery check of ``core_rst_n`` at
``u_deskew_reader.g_monitor[2].u_monitor.u_req_sync``, timed against the reset
ports' 5.0 ns ``set_max_delay`` (``constraints/shift.sdc``) with the clock
latency left out, so the path uses 4.25 ns of that bound and the period does
not enter. The loss is in one branch of the reset tree that placement built
with ``buf_1`` drivers (``place24993``, ``fanout28216``), whose nets reach
flops south of ``u_buffer2`` from above it and are routed round the macro's
west end (971 and 734 um, 215 and 185 fF). The tree's root is 1.0 ns faster
than in release 1.3, and paths timed against the 40 ns period have
+15.198 ns (release 1.3: +15.774 ns). These figures come from sign-off's own
timing session run again on both releases' databases and parasitics.

Pictures: ``release8.png`` (the whole GDS), ``release8_spares.png`` (the
spare groups outlined, 15 um added round each box) and ``release8_nwell.png``
(NWell, Activ and poly at ``u_track2``'s pin edge, x 1,300 to 1,380 um and
y 1,185 to 1,225 um, where the first row now starts 7.5 um above the SRAM's
well). All three are drawn by ``scripts/gds_picture.py`` from the run's GDS;
the boxes come from ``scripts/spare_report.py --boxes``.

Not run: LVS and DRC on a metal-only change that uses a spare; the procedure
in the integration notes was not exercised.
