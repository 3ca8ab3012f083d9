First placement of the full RTL
===============================

These two runs took the first complete RTL through synthesis, our floorplan, power grid, scan
insertion and detailed placement. Both used ``make -f flow/flow.mk place`` with four threads. The
second run also passed ``make -f flow/flow.mk check``. The whole flow up to detailed placement took
4 minutes 40 seconds of wall time.

Synthesis against the estimate
------------------------------

ABC leaves about one buffer per gate on this kit (55,202 of 106,320 cells), so the counts below
are taken after ``remove_buffers`` in ``floorplan.tcl``. Tie cells (6,872, one per tied pin) are
left out too. Area includes the scan flops.

=====================  ==========  ============
Figure                 Estimate    First netlist
=====================  ==========  ============
Logic cells            31,000      51,552
Flops                  4,800       7,390
Cell area, um2         700,000     934,839 after scan, 987,322 placed
=====================  ==========  ============

Per unit, from a hierarchical synthesis made at the time of the first run (cells without buffers,
synchronizer modules aside):

============================================  ========  =====  ==============
Unit                                          Cells     Flops  Estimate cells
============================================  ========  =====  ==============
``carrier_pipe`` with notch and sine table    16,966    1,860  11,500 each
``carrier_select`` with detector and queue    7,881     1,054  3,000
``apb_regs`` and ``core_regs``                4,086     1,029  2,000
Lanes, deskew reader and scheduler            6,382     1,161  3,000
============================================  ========  =====  ==============

Every unit is over its estimate, the pipelines by half. The netlist of the second run had 7,233
flops, because the RTL changed between the two syntheses.

Outline
-------

The first run kept the planned 2,010 x 1,435 um die and reached 62.2% utilization at placement,
against 52% at routing. We derived the outline again from the measured area. The tree, hold
buffers and repair add 15 to 20% to the synthesized cell area by routing, so we take 17%:

* cells at routing: 934,839 x 1.17 = 1,093,800 um2
* with the macros: 1,093,800 + 757,789 = 1,851,600 um2
* core at 52%: 3,560,800 um2, which is 2,233 x 1,595 um at 1.4:1
* die with the 10.08 um and 11.34 um core margins: 2,255 x 1,610 um

The chosen core is 2,234.8 x 1,587.3 um (3,547,400 um2). The second run reached 49.0% at placement.
The outline must be fixed again at RTL freeze, and it shrinks if the RTL comes back to its estimate.

Timing at placement
-------------------

Functional mode, slow corner, ideal clocks, 5% OCV and 0.214 ns of setup uncertainty, from
``flow/report.tcl``:

=================  ================  ================
Figure             2,010 x 1,435     2,255 x 1,610
=================  ================  ================
WNS core_clk, ns   -0.22             -0.22
TNS, ns            -5.41             -4.47
Hold WNS, ns       -0.61             -0.57
=================  ================  ================

Both are inside the -0.36 ns allowed at this stage. The worst paths of the second run are all in
the carrier pipelines::

    u_carrier_pipe0.context_q[2][8] -> u_carrier_pipe0.sample_3[28]   -0.221  (37 levels)
    u_core_regs.cfg[64] -> u_carrier_pipe1.amp_7[5]                    -0.19   (shift by LOOP_GAIN)
    u_carrier_pipe0.* -> u_carrier_pipe0.u_notch.cancelled_i[1][17]    -0.14

The first run's worst path was the stage 8 rebuild into the notch store
(``cos_high_8[1]`` to ``u_notch.store_i[1][31]``, 34 levels, -0.218 ns). Stage 3 (pass-2 input),
the stage 7 loop update with its configurable shift, and the stage 8 product are the places for
the RTL to gain time. The hold misses are the track SRAMs' ``A_DIN`` hold against ideal clocks,
for hold repair after the tree.

Lockup latches and the crossing bound
-------------------------------------

In the first placement, ``repair_timing`` stopped on a -27.6 ns path from ``scan_lockup_0_0``
(lane_clk0) to ``u_core_regs.cnt_line_err[4]/SCD``::

    30.44   62.99   time given to startpoint
   -31.57   31.42 ^ scan_lockup_0_0/Q (sg13g2_dllrq_1)

The timer let the latch borrow the whole low phase of the lane clock and carried it into the 5 ns
crossing bound. The latch never needs to borrow, because its data settles during the high phase
before it opens. ``func.sdc`` now sets ``set_max_time_borrow 0`` on the lockup latches, and the
same path has 2.87 ns of slack. The stitcher also alternates runs of core flops with the other
domains, so that every lockup sits on a lane-to-core or core-to-pclk crossing that the functional
constraints already bound. The first stub run, which joined the domains in name order, timed a
lane_clk3 to pclk path with no bound (STA-1010).

Checks
------

``make -f flow/flow.mk check`` on the second run passed: no constraint warning in either mode, no
endpoint left untimed in both, and every item of ``scripts/check_floorplan.py``.

Two bad inputs were tried and failed as they should. A copy of the placed database with TR3 moved
30 um north and EB1 mirrored gave nine failures (halo, orientation, pin side, channel width,
north edge, overlap, fixed status). A copy of ``func.sdc`` with a false path from a missing port
gave STA-0366, which the recipe turns into an error. Removing the lane 3 input delays in that copy
left 16 inputs untimed in ``func``, which the comparison between modes does not catch, because
shift mode times them. The sign-off port budgets catch that case.

Not run or not checked
----------------------

* No clock tree, routing or extraction, so overflow and DRC are not known.
* Region densities (DR-7) were not measured. The picture shows the placer leaving part of channel B
  and the east strip thin while the middle band fills.
* ``scan_clk`` reaches the six clock muxes with a 3.4 ns slew, because repair skips clock nets. The
  tree stage must buffer it.
* ``signoff run --early`` was not run, because ``signoff/faenza_ocr.toml`` does not exist yet.

.. image:: place_2255x1610.png

Pipeline count
--------------

``NUM_PIPES`` stays at 2. Two pipelines are the fewest that carry the load (one set per 18
cycles against one needed every 22.8), and with two the netlist already holds 51,000 logic
cells against the planned 31,000. A third pipeline would add about 17,000 cells and move the
count further from the plan, and the plan accepts it only where throughput calls for it.
