Run release9: release 2.1, ECO 2 with release 2.0's spare cells
================================================================

Release 2.1 adds ``IRQ_STATUS[4]`` ``core_reset`` and ``IRQ_ENABLE[4]`` and
reads ``ID`` 0x4F430102 (interface description, Status snapshot and
interrupt). It is a metal-only change of release 2.0: ``eco/edit.py`` rewires
13 spare cells of release 2.0's routed, filled database, the flow's routing
stage routes the changed nets again, and no cell is added, removed, moved or
resized. ``rtl/`` and ``tb/`` stay release 2.0's; the RTL and bench change is
``eco/eco2.patch``, which ``make`` applies to a copy under ``build/eco``.

Run ``release9`` is a clone of commit ``92a2645``, where the only change
against run ``release8``'s commit that reaches the flow is the corrected
comment in ``flow/global_route.tcl``. ``RUN=release9 RECORD=1 JOBS=8 make
signoff`` built release 2.0 there from nothing. Once its layout and views
were written the make was stopped, the clone was moved to commit
``3296bb3``, whose changes against ``92a2645`` reach no stage of the release's
flow, and ``RUN=release9 RECORD=1 JOBS=8 make signoff`` ran there. That make
found release 2.0's stages up to date, signed release 2.0 off, built ECO 2 on
its database and signed release 2.1 off. It is therefore not one make from
an empty folder at one commit; the release's layout was made at ``92a2645``
by the same stages.

Release 2.0 again
-----------------

The make at ``92a2645`` wrote release 2.0's databases equal byte for byte to
run ``release8``'s, from detailed placement to ``6_final.odb``, its DEF and
netlist (the global route database differs in bytes that the detailed route
does not carry, as before). The GDS files differ only in the date fields of
their library and structure headers (compared record by record). The
corrected comment in ``flow/global_route.tcl`` thus changed nothing. At
``3296bb3`` release 2.0 signed off as before::

   SIGNOFF PASS faenza_ocr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   0 of 9 steps failed (the sign-off command and 8 own steps)

with the lock passing (three of three items).

The edit
--------

The edit starts from the bank's registers and finds the rest by function on
8,192 random patterns, then checks the new D functions of the 16 registers
involved against the patched RTL on the same patterns. A copy of the script
with the core reset event's two inputs swapped stops there::

   ECO ERROR: spare_g058_dfrbp0: the new D function is not the patched RTL's on the patterns

On release 2.0's database (``7_1_eco_edit.txt``)::

   group 058: 25.89 um from the centre of u_apb_regs.irq_status\[0\]$_DFF_PN0_, ... u_apb_regs.u_alive_sync.q$_DFF_PN0_
   group 057: 24.97 um from the centre of u_apb_regs.prdata\[0\]$_DFFE_PN0P_, ... u_apb_regs.irq$_DFF_PN0_
   clock: leaf clknet_leaf_19_pclock (4 loads before)
   reset: net24763 (6 loads before), one of 64 copies
   spare spare_g058_nand1 (sg13g2_nand2_1): IRQ_ENABLE write, twin of _084721_
   D functions of 16 registers agree with the patched RTL on 8192 patterns
   tie nets edited: 9: tie_spare_g057_285_low, ... tie_spare_g058_294_low
   spare cells used: 13
   nets to route: 39: ...

The ``IRQ_ENABLE`` write decode already drove eight loads, so a spare
``nand2`` on the same two inputs stands beside it. The table is written by
``scripts/spare_report.py`` from the final database of run ``release9``:

.. include:: eco2_spares_used.rst

The bench side of the patch removes two lines, the old ``ID_VALUE`` and the
registers run's one-line dispatch, which becomes a block that calls
``test_registers()`` unchanged, restarts the core and the bank and goes on
to ``test_irq_core_reset()``. Every other line is added:

.. literalinclude:: ../eco/eco2.patch
   :language: diff
   :start-at: --- a/tb/faenza_ocr_tb.sv

Routing and antennas
--------------------

``flow/eco_route.tcl`` ran a full global route with every other wire held
and eight passes of the detailed router (95, 13, 15 and 0 violations). It
then reported one antenna violation on a net that the edit never touched::

   Net: _000503_
     Pin:   _169696_/A1 (sg13g2_o21ai_1)
       Layer: Metal4
         Cumulative area ratio:  266.29
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

The router had taken it off its mostly Metal2 path onto Metal4 while it
cleared its violations. A diode would be a new cell, so ``eco/antenna.tcl``
takes the violating nets' wires away, routes them again with layer jumpers
as the only repair, and fails if a violation is left. The global router found
nothing to jump on the new guides (``GRT-0012 Found 0 antenna violations``),
and the detailed route cleared it::

   antenna nets after routing: 1 _000503_
   antenna nets after jumper round 1: 0

That route moved more neighbours: sign-off's ``frozen`` check counts 75
rerouted nets against the 39 that the edit changed, inside the goal of 78.

Timing of the rewired cells
---------------------------

``eco/timing.tcl`` extracts the routed database and times every path
through a rewired cell and into the two new flops, in each mode at both
corners, against the post-route repair's margins (setup 0.02 ns, hold
0.05 ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup through rewired cells (ns)
     - Hold through rewired cells (ns)
     - Whole block setup / hold (ns)
   * - func, slow
     - +3.908
     - +0.578
     - +0.130 / +0.133
   * - func, fast
     - +7.354
     - +0.201
     - +2.472 / +0.052
   * - shift, slow
     - +23.206
     - +0.555
     - +0.752 / +0.215
   * - shift, fast
     - +26.702
     - +0.150
     - +3.452 / +0.033

The flops hang on ``clknet_leaf_19_pclock``, whose arrival differs from the
bank's other leaves, and their worst hold is +0.150 ns (shift, fast), three
times the margin. No buffer was needed.

Sign-off
--------

Release 2.1's sign-off (``signoff/faenza_ocr_eco2.toml``) in the same make::

   PASS  equiv        6 of 6 items passed, 135 s
   PASS  frozen       9 of 9 items passed, 277 s
   PASS  drc          3 of 3 items passed, 2221 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS faenza_ocr_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=75
   0 of 11 steps failed (the sign-off command and 10 own steps)

``frozen`` keeps ``base_layers``, ``pins``, ``pin_order``, ``outline`` and
``ports`` and holds TopVia1, TopMetal1, TopVia2 and TopMetal2 (``layers``
names the layers that must not change). A trial before this run had listed
Metal1 to Metal5 there, read as layers to hold, and failed on every one of
them; the configuration was corrected. ``equiv`` paired the two spare flops
with ``u_apb_regs.irq_status[4]`` and ``u_apb_regs.irq_enable[4]`` of the
resynthesised patched RTL by their output nets, which the edit names after
them. The own steps on release 2.1's database: clock trees and Gray buses as
release 2.0's (``core_clk`` 2.432 / 0.349 ns slow, Gray spread 0.651 ns);
outline, supply and pin tables equal to release 2.0's; utilization 51.56%;
1,784 ties; 13 spares in use, every cell within 146.97 um of a group and
249.69 um of a group with no used cell; the chain order equal to release
2.0's with the two new flops the only clocked flops on no chain; the scan
return reads ``ID`` 0x4F430102 and every counter 0; the four-state check
and the mask XOR pass.

Release 2.0's ``runs/signoff.csv`` rows were renewed with the same values
and release 2.1's written. The retired ``faenza_ocr_eco1`` rows, which
belonged to commit ``8b9a7d4``, are gone.

Masks
-----

``scripts/gds_xor.py`` compares release 2.1's GDS with release 2.0's layer
by layer on the flattened top cell. Only the routing layers and their vias
differ, and the placed cells are the same 208,796 in the same places:

.. csv-table:: Every layer of the two GDS files (generated by ``scripts/gds_xor.py``)
   :header-rows: 1
   :file: eco2_masks.csv

Activ, GatPoly, Cont, pSD, NWell and every other front-end layer in the
file, and TopMetal1 and TopVia1 above Metal5, show no difference. The mask set for release 2.1
is therefore Metal1 to Metal5 and Via1 to Via4, nine masks.

Release 2.1 beside release 2.0
------------------------------

Figures from run ``release9``'s two sign-offs (ns for slack):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - placed cells, standard-cell area, utilization
     - 69,113, 1,123,598 um2, 51.56%
     - the same
   * - registers, logic cells (sign-off's count)
     - 7,521, 52,813
     - 7,523, 52,561
   * - setup, func, slow
     - +0.130
     - +0.130
   * - hold, func, slow / typ / fast
     - +0.133 / +0.121 / +0.051
     - +0.133 / +0.122 / +0.052
   * - setup, shift, slow (reset ports' 5.0 ns bound)
     - +0.752
     - +0.752
   * - hold, shift, slow / typ / fast
     - +0.214 / +0.109 / +0.032
     - +0.215 / +0.109 / +0.033
   * - core_clk insertion / skew, slow
     - 2.433 / 0.349
     - 2.432 / 0.349
   * - Gray spread, longest bit
     - 0.651 / 1.017
     - 0.651 / 1.017
   * - power, static IR drop
     - 111.34 mW, 0.195%
     - 111.34 mW, 0.195%
   * - wire length, vias
     - 3,204,413 um, 457,043
     - 3,205,607 um, 457,079
   * - DRC markers, router violations, antenna nets
     - 0, 0, 0
     - 0, 0, 0
   * - nets rerouted, cells added / removed / moved / resized
     - none
     - 75, 0 / 0 / 0 / 0
   * - coverage lines / branches, mutants all / control
     - 99.7% / 99.0%, 96.7% / 100%
     - the same (patched RTL)

The logic cell count falls because the resynthesised netlist that sign-off
counts is the patched RTL's; the layout's cells are release 2.0's.

Pictures
--------

``eco2.png`` is the whole GDS of release 2.1. ``eco2_xor.png`` shows only
the shapes that differ between the two GDS files, with groups 058 (north)
and 057 (south) outlined: the new wires between the groups and the bank, and
the neighbours that the router moved. ``eco2_before.png`` and
``eco2_after.png`` show Metal2 to Metal5 over group 058 in release 2.0 and
release 2.1. All are drawn by ``scripts/gds_picture.py`` from run
``release9``'s GDS files (the XOR picture from the shapes that
``scripts/gds_xor.py --xor-gds`` wrote).

.. image:: eco2_xor.png

Bad inputs
----------

Each check that this release adds was seen to fail once:

* ``eco/edit.py`` with the core reset event's inputs swapped: the D
  function check stops the edit (above).
* ``eco/release20_rtl_bench.sh``: release 2.1's bench on release 2.0's RTL
  fails on the ID and on bit 4 alone (51 failing checks in the registers
  run), as it must.
* The pin table comparison with one pin row of the reference changed:
  ``PINS FAIL: pins.rst differs``.
* The scan step with two flops of the reference chain order swapped:
  ``SCAN FAIL: chain order differs``; on release 2.1's database with the
  default expectation of no clocked flop off the chains: ``SCAN FAIL: 2
  clocked flops on no chain, expected 0``.
* The spare report on release 2.1's database without ``--allow-used``: it
  fails on the 13 rewired cells.
* ``scripts/gds_xor.py`` with one Activ rectangle added, or one cell moved
  by a site: exit 1 (a Metal3 rectangle alone is listed and passes).
* ``eco/timing.tcl`` with the hold margin raised to 0.2 ns: ``ECO timing: 1
  figures under their margins in mode shift`` (+0.150 ns at the fast
  corner).
* ``eco/antenna.tcl`` with no jumper round allowed, on the routed database:
  ``antenna violations remain after 0 jumper rounds: _000503_``.

What was not run or not met
---------------------------

* Sign-off's mutant draw puts no mutant on the new RTL lines. Thirteen hand
  mutants of those lines (set on the rising edge, on the level, clear over
  set, clear by the wrong bit, ``irq`` without bit 4, the read without bit
  4, ``IRQ_ENABLE`` reset to 0x11, and others) were each caught by the
  registers run; they are not part of ``make check``.
* The bench times ``irq`` from ``core_rst_n``, not from ``core_alive``, and
  asserts the reset at a fixed ``pclk`` phase. Scan shift and the return are
  covered for ``ID`` by the scan step, not for bit 4.
* EC-9's bank-reset half cannot tell release 1.2 from later RTL; only the
  core-reset half does (design review, EC-9).
* The slow ``pclk`` of the late-copy unit bench (120 ns) was set from the
  specification's new range; the shortest core reset at that period was
  tried by hand, not by a test.
