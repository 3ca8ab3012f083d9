Faenza-OCR integration notes
============================

``faenza_ocr`` is one flat hard block on IHP SG13G2 with a 140 MHz core
clock, four lane clocks, an APB clock and a test clock. It holds eight SRAM
macros and about 74,000 standard cells, uses Metal1 to Metal5 for signals
and TopMetal1 for its supply pins, and leaves TopMetal2 to the SoC apart from
a keep-out in its northeast corner. The ports and registers are in the
interface description.

Tables that come from a layout are generated from a build folder by the
scripts named in them, and show run ``release13`` (release 2.2). Figures quoted in the text
name their run.

Outline
-------

The die is 2,286.24 x 1,632.96 um (1.4 to 1). The core sits 10.08 um inside
the west and east edges and 11.34 um inside the south and north edges, so it
is 2,266.08 x 1,610.28 um, exactly 4,721 sites of 0.48 um by 426 rows of
3.78 um. The routed cells and macros of run ``release13`` (1,882,064 um2)
fill 51.58% of it by the utilization script's count, inside the project's
bound of 51% to 53%.

.. include:: generated/outline.rst

Keep-out
~~~~~~~~

The northeast 150 x 150 um of the die is kept for the SoC's process and
temperature monitor. On the new outline it runs from x = 2,157.36 um and
y = 1,498.08 um to the die corner. The block has no cell and no shape there
on any layer, TopMetal2 included, and the SoC must draw nothing there either.
The LEF abstract obstructs the keep-out on every routing and cut layer, Cont
to TopMetal2. Ports and supply straps stop short of it.

Pins
----

Signal pins are 0.20 um wide and reach 0.72 um into the die, on Metal3 on the
west and east edges and on Metal2 on the south and north edges, at least 2 um
apart and at least 10 um from a corner. The groups are:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Placed
   * - West
     - ``lane_clkN``, ``lane_rst_nN``, ``lane_dataN``, ``lane_ctrlN``
     - each lane in the channel of its buffer pair, lanes 0 and 1 in the
       south channel, lanes 2 and 3 in the north one
   * - North
     - ``core_clk``, ``core_rst_n``
     - midway between the buffer and track memory columns
   * - South
     - audio stream, then APB3 and ``irq``
     - between the two macro columns, audio in the west 35% of that window
   * - East
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 120 um around the middle of the edge, below the keep-out

``core_clk`` and ``core_rst_n`` enter on the north edge over the band that
holds most of the core's registers, which shortens the clock trunk. The tables below are
generated from the database by ``scripts/pin_table.py``, so they follow
wherever the flow puts a pin. The LEF abstract has every pin's shape.

.. include:: generated/pins.rst

Power
-----

The block has no ring. Its supply pins are vertical TopMetal1 straps,
2.2 um wide, with ``VDD`` and ``VSS`` alternating every 37.8 um, so each net
repeats every 75.6 um. Metal1 rails run under every row, and horizontal
Metal5 straps over each SRAM join the macros' Metal4 supply columns to the
TopMetal1 straps. Straps near the keep-out are cut back or stepped round it.

.. include:: generated/supply.rst

The SoC's TopMetal2 grid lands on these straps. It should run horizontal
``VDD`` and ``VSS`` straps across the block no more than 100 um apart, with
``TopVia2`` at every crossing of a strap of its own net, and stop them short
of the keep-out. That crossing pitch is what the specification assumes for
IR drop.

The IR-drop limit is 3% a rail, 36 mV at 1.2 V. Sign-off's static analysis
of run ``release13`` found 0.133% (1.60 mV), so the block takes about 4% of the
budget and leaves 34 mV to the SoC's grid and package. Note that sign-off holds every TopMetal1 pin shape at
the ideal supply over its whole length, so the drop along our straps between
two TopMetal2 crossings is on the SoC's side of the budget. It is small. The
block draws about 93 mA (111.2 mW at 1.2 V, below), about 3.3 mA a strap or
2.1 uA per um of strap. With crossings 100 um apart the strap itself drops
2.2 uA/um x 0.0095 ohm/um x (100 um)^2 / 8 = 0.03 mV at most, and each
crossing carries about 0.22 mA, 0.48 mV through a single ``TopVia2`` cut of
2.2 ohm. A column of four cuts, which needs a TopMetal2 strap at least
7.8 um wide, brings that to 0.12 mV.

Clocks
------

Every clock comes from outside the block, and no two are related, so every
crossing between them is asynchronous and goes through a synchronizer.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Constrained at
     - Source
     - Mode
   * - ``core_clk``
     - 140 MHz
     - 7.142 ns
     - the SoC
     - func
   * - ``lane_clk0`` to ``lane_clk3``
     - 15.36 MHz +/-100 ppm
     - 65.097 ns (the fast end)
     - each lane's recovered clock, with its data
     - func
   * - ``pclk``
     - 50 MHz
     - 20 ns
     - the SoC's APB
     - func
   * - ``scan_clk``
     - 25 MHz
     - 40 ns
     - the tester
     - shift

Setup uncertainty is 3% of each period and hold uncertainty 50 ps, with 5%
on-chip variation on cells and wires.

Each of the six domains (``core_clk``, ``pclk`` and the four lane clocks)
passes a clock multiplexer that selects ``scan_clk`` while ``test_mode`` is
high. The two carrier pipelines' clock gates open whenever ``test_mode`` is
high. The multiplexers are plain kit cells (``sg13g2_mux2_2``), not
glitch-free ones, so ``test_mode`` must change only while the clocks are
stopped or every domain is held in reset.

The block's trees reach its registers well after the port. Run
``release13`` measured, at the slow corner, an insertion delay of up to
2.503 ns on ``core_clk`` and at most 1.145 ns on the lane clocks
(``scripts/clock_report.py``). The mean arrival at the port registers, which the
port budgets below are counted from, was 2.245 ns on ``core_clk``, 1.042 ns
on ``pclk`` and 0.817 to 1.077 ns on the lane clocks at the slow corner, and
0.981, 0.443 and 0.344 to 0.429 ns at the fast corner (sign-off's clock
arrival figures).

Resets
------

Every reset is active low, asserted asynchronously and released through a
two-flop ``reset_sync`` in its own domain, on the second clock edge after the
port rises. The clock must therefore run for a release to take effect.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - After release
   * - ``lane_rst_n0`` to ``lane_rst_n3``
     - ``lane_clkN``
     - the lane hunts for its frame again. The core sees the reset as data
       through a two-flop synchronizer and realigns, so the reset must be
       held for at least 21 ns (three core cycles).
   * - ``core_rst_n``
     - ``core_clk``
     - ``STATUS.core_alive`` rises 16 core cycles later. The core takes a
       fresh copy of the configuration, sent once the bank has seen it
       alive, then clears the track memories in 256 cycles, and only then
       starts sets.
   * - ``presetn``
     - ``pclk``
     - every register returns to its reset value and the configuration is
       sent to the core. ``pready``, ``pslverr`` and ``irq`` are low while it
       is asserted.

No order is required. Each domain's reset alone is survivable, and the core
raises no run request until it holds a complete configuration. The testbench
releases the lane resets first, ``core_rst_n`` 50 ns later and ``presetn``
50 ns after that, and waits for ``STATUS`` to show the core alive and the
track memories cleared before it programs the block. A lane reset asserted
before its clock starts clears the lane by its level alone.

Only the wire from a reset port to its synchronizer is timed (5 ns, no hold
check). In test mode the reset ports drive the flops directly, bypassing the
synchronizers, and the tester holds them released while it shifts.

Port budgets
------------

The budgets come from the locked limits and are set in
``constraints/func.sdc`` and ``constraints/shift.sdc``. Input delays are
counted from the clock edge, output delays are what the SoC needs before the
next edge. Every input is driven by a ``sg13g2_buf_4`` and every output sees
20 fF, in both modes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay, min to max
     - Output delay, min to max
   * - ``lane_dataN``, ``lane_ctrlN``
     - func
     - ``lane_clkN`` at its pin
     - 0 to 26.0 ns
     -
   * - ``aud_ready``
     - func
     - ``core_clk`` at the registers
     - 0 to 3.2 ns
     -
   * - ``aud_data``, ``aud_valid``
     - func
     - ``core_clk`` at the registers
     -
     - 0 to 3.2 ns
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - func
     - ``pclk`` at the registers
     - 0 to 10.0 ns
     -
   * - ``prdata``, ``pready``, ``pslverr``, ``irq``
     - func
     - ``pclk`` at the registers
     -
     - 0 to 10.0 ns
   * - ``scan_in``, ``scan_out``
     - func
     - none, 5 ns of wire at most
     -
     -
   * - every data input and ``scan_in``
     - shift
     - ``scan_clk`` at the registers
     - 0 to 10.0 ns
     -
   * - every output
     - shift
     - ``scan_clk`` at the registers
     -
     - 0 to 10.0 ns

The lane inputs are source-synchronous. They are timed against the lane
clock at our pin, so the SoC must bring each lane's clock and data to the
block with the relation they had at the front end. The other budgets count
from the clock as it reaches our registers, because the SDC names a register
clock pin near the domain's mean arrival as the reference. For example,
``core_clk`` reaches our registers about 2.25 ns after our pin at the slow corner
(run ``release13``).
``aud_data`` is valid by 7.142 - 3.2 - 0.214 = 3.728 ns after that arrival,
and the SoC has 3.2 ns to its own register, provided the SoC clocks that
register about 2.25 ns later than our ``core_clk`` pin. The hand-off Liberty
models carry our clock latency in their arcs, so an SoC timing run with them
needs no extra figure.

``test_mode`` and ``scan_en`` are held by case analysis: both low in
``func``, both high in ``shift``.

Interrupt
---------

``irq`` is active high and a level. It comes from a ``pclk`` register and is
the OR of the ``IRQ_STATUS`` bits that ``IRQ_ENABLE`` enables, one ``pclk``
cycle after a status bit changes. After ``presetn`` only the lane timeout is enabled.
Software clears a bit by writing 1 to it. The events are in the interface
description.

Scan
----

The block has eight scan chains, stitched by place after global placement
(``flow/scan_stitch.tcl``). Each chain walks from one unit's flops to the
nearest unit's, with a buffer every 300 um on a hop that stays long, and
where a chain passes from one domain's tree to another a lockup latch
(``sg13g2_dllrq_1``, named ``scan_lockup_*``) opens on the low phase of the
launching clock and hands the bit on in the same cycle. The shift latency of
a chain is therefore its flop count. On run ``release13``
(``tests/scan/run.sh`` on the final database):

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Flops
     - 941
     - 943
     - 940
     - 942
     - 940
     - 943
     - 940
     - 941
   * - Lockup latches
     - 1
     - 2
     - 0
     - 2
     - 0
     - 2
     - 0
     - 1

That is 7,530 scan flops and 8 lockup latches. No chain inverts. At 25 MHz a
full load of the longest chain takes 943 cycles, 37.7 us.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Signed off
   * - Functional
     - 0
     - 0
     - each domain on its own clock
     - yes (``func``)
   * - Shift
     - 1
     - 1
     - every functional flop on ``scan_clk``, resets held released
     - yes (``shift``)
   * - Capture
     - 1
     - 0
     - every functional flop on ``scan_clk``
     - no

The SRAMs are disabled while ``test_mode`` is high and lie on no chain. The
spare flops lie on no chain and no clock tree, with their clocks tied low.
Every other flop is on a chain. Capture has no
constraints of its own yet, so the SoC's test flow must time it itself.

Power
-----

Sign-off of run ``release13`` put the block at 111.2 mW at the typical corner
(``typ_1p20V_25C``), in functional mode. The switching activity comes from a
simulation of the final netlist without cell delays, running the testbench's
``+test=workload`` for 343.28 us (48,065 core cycles). In that run all four
lanes deliver full frames with skews of 0, 96, 40 and 72 words and clocks at
+100, +100, -100 and -100 ppm, the core aligns them and demodulates every
set, ``CTRL.hold`` stops the sets for three frames once, and the clocks run at
the periods sign-off uses. The figure is the average over the whole run,
bring-up included.

.. list-table::
   :header-rows: 1

   * - Part
     - mW
   * - Clock network
     - 40.5
   * - Registers
     - 40.8
   * - Logic
     - 16.6
   * - SRAMs
     - 13.4
   * - Total (internal 85.7, switching 25.4, leakage 0.02)
     - 111.2

Glitch power is not in the figure, since the simulation has no delays.

Hand-off views
--------------

``make handoff`` builds the GDS (``make final``) and the views (``make views``)
in the build folder's ``flow`` and ``flow/views`` folders.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
     - For
   * - Layout
     - ``6_final.gds``
     - KLayout from the final DEF, with the kit's cell and SRAM layouts
       merged in
     - the SoC's merge, DRC and LVS
   * - Abstract
     - ``views/faenza_ocr.lef``
     - ``write_abstract_lef`` with every used layer obstructed over the whole
       die, then the obstructions set by ``flow/views.tcl``: Metal1 to
       TopMetal1 over the whole die, the keep-out on every layer, TopMetal2
       free elsewhere
     - floorplanning, placement, routing and the TopMetal2 grid
   * - Timing models, slow and fast
     - ``views/faenza_ocr_slow.lib``, ``views/faenza_ocr_fast.lib``
     - ``write_timing_model`` in functional mode on the extracted
       parasitics, one corner a session (``slow_1p08V_125C``,
       ``fast_1p32V_m40C``)
     - SoC timing with the block as one cell. They hold no shift-mode arcs.
   * - Netlist
     - ``views/faenza_ocr.v``
     - ``write_verilog`` without the fill cells and without supply pins
     - gate-level simulation and flat timing
   * - Parasitics, slow and fast
     - ``views/faenza_ocr_slow.spef``, ``views/faenza_ocr_fast.spef``
     - OpenRCX with the kit's rules, capacitance times 1.12 (slow) and 0.88
       (fast). On run ``wire_model`` they were identical to sign-off's.
     - flat timing of the netlist
   * - Constraints
     - ``views/faenza_ocr_func.sdc``, ``views/faenza_ocr_shift.sdc``
     - ``write_sdc`` of ``constraints/func.sdc`` and ``shift.sdc`` on the
       final database, with every name resolved
     - the block's own timing inside the SoC's runs

The abstract check in ``flow/views.tcl`` stops ``make views`` unless the LEF
holds every port with its shapes, the whole die on Metal1 to TopMetal1, the
keep-out on every layer and nothing else on TopMetal2.

Release 2.2
-----------

Release 2.2 is a new layout of release 2.1's function with five faults
repaired (specification, Alignment), and ``ID`` reads
0x4F430103. The outline, every pin with its shape, layer and order, the
keep-out, the supply straps and the macros' places are those of releases 2.0
and 2.1, so nothing changes at the boundary and the SoC's floorplan, grid and
pin plan stay as they were. The views are the flow's own (``make handoff``).
Run ``release13`` laid release 2.2 out and signed it off
(``runs/release13.rst``); the tables below and the scan figures are its.

Spare cells stand in groups over the whole standard-cell area for metal-only
fixes (below), and tie cells are shared by up to eight pins. The tables are
generated from the final database by ``scripts/spare_report.py`` and
``scripts/tie_report.py``, steps of ``make signoff``.

.. include:: generated/spare_table.rst

.. include:: generated/tie_table.rst

Spare cells
-----------

Each group stands in two rows (``spare_gNNN_<kind><n>``, for example
``spare_g012_nor2b0``), with its tie cells (``tie_spare_gNNN_<n>``, nets
``tie_spare_gNNN_<n>_low``) at the rows' ends. Every input is tied low,
every output is open, and the flops (``dfrbp``) are held in reset with their
clocks tied low. The cells and their tie nets are ``dont_touch`` and placed
``FIRM``, so no repair stage sizes, moves or removes them, and no chain or
tree reaches them.

A metal-only fix uses them as follows, on the routed, filled database. ECO 2
(release 2.1, ``eco/`` at commit ``7dd882b``) ran this procedure, and its
steps are written as that run found them.

1. Find the logic by query from register names and by function, not by the
   gate names of one run, and pick the groups nearest the logic that each
   part of the fix touches. Clear ``dont_touch`` on the cells and on the tie
   nets that are edited, since OpenROAD refuses pin changes on them
   otherwise.
2. Disconnect the chosen inputs from their tie net and connect them, and the
   output, to the nets of the fix. A tie net keeps the pins that stay tied.
   A net that already carries eight loads takes no more: give the fix a
   twin of its driver from the spares, fed by the same inputs.
3. A spare flop takes its clock from a leaf of its domain's tree that has
   room, and its ``RESET_B`` from a buffered copy of the domain's
   synchronized reset with room. Name its output net after the RTL
   register that it becomes, so that sign-off's equivalence check pairs
   them. The flop lies on no scan chain, and the scan step must be told to
   expect it. Check its setup and hold, and those of every path through a
   rewired cell, in both modes at both corners, since the leaf's arrival
   differs from the flops around it by up to the tree's skew.
4. Destroy the wires of every net whose pins changed and route them with the
   flow's post-route routing stage: a full global route for guides, every
   other wire held, and the detailed router. The router also reroutes some
   neighbours while it clears its violations (6 nets in ECO 2, 75 rerouted
   nets in all after the antenna stage against the 39 that the edit
   changed).
5. A rerouted net can break the antenna rule (``_000503_`` in ECO 2, a net
   that the edit never touched), and no diode may be added. Take such a
   net's wires away and route it again with layer jumpers as the only
   repair (``eco/antenna.tcl``); the stage fails if a violation is left.
6. Write the DEF, netlist, GDS and views again without filler placement. In
   sign-off's ``frozen`` check, ``keep = ["base_layers"]`` holds every cell
   and fill in place, and ``layers`` lists the layers that must not change
   (those above Metal5), so only Metal1 to Metal5 and their vias may differ.
   A layer-by-layer XOR of the two GDS files gives the mask list.

Earlier releases
----------------

Release 2.1 is ECO 2, a metal-only change of release 2.0 that added
``IRQ_STATUS[4]`` and ``IRQ_ENABLE[4]`` from 13 spare cells (``ID``
0x4F430102), and release 2.0 is a new layout of release 1.3's RTL with spare
cells and shared ties (``ID`` 0x4F430101). Both are built and signed off by
``make signoff`` at commit ``7dd882b``, where ``eco/`` holds ECO 2's patch,
edit and stages and ``signoff/faenza_ocr_eco2.toml`` its sign-off. Those
files stay in the tree outside the build and the test command. Release 1.3
(release 1.2 with ECO 1, an all-layer ECO on release 1.2's routed database)
and release 1.2 are built and signed off by ``make signoff`` at commit
``8b9a7d4``.

Open items
----------

Release 2.2 is signed off by run ``release13`` (``runs/release13.rst``), and
releases 2.0 and 2.1 by run ``release9``. The README lists the known
weaknesses.
