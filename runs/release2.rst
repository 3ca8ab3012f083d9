Run release2: release 1.1 on the final outline
===============================================

A clean clone of the repository at commit ``3b93bb8`` built the design from
nothing with ``RUN=release2 RECORD=1 JOBS=8 make signoff``. Its one change
against run ``release`` is the outline: a die of 2,286.24 x 1,632.96 um
(3,733,338 um2, 1.4001:1) instead of 2,307.36 x 1,648.08 um, because run
``release``'s routed area filled only 50.56% of the old core (review entry
IF-8). Macros, pins, grid and keep-out follow the edges by query, and the
floorplan check and the region densities passed on the placed database
(``REGIONS PASS``, 0 floorplan check failures).

The make stopped after the clock fanout stage. The setup repair stage
``5_7_eco`` had nothing to size, and its early exit was a top-level
``return``, which OpenROAD reports as an error:

.. code-block:: text

   cells sized: 0
   worst slack max 0.04
   worst slack min -0.02
   Error: eco_size.tcl, 84 invoked "return" outside of a proc.

The same database showed why hold was at -0.02 ns. On the flow's extraction
of ``5_6`` two lane 1 write data bits into elastic buffer 1 missed hold at
the fast corner, and one lane 0 Gray bit into its first synchronizer stage
in shift mode was at -0.003 ns:

.. code-block:: text

   u_buffer1.u_macro/A_DIN[12]   hold -0.022 setup 38.188  start u_lane_rx1.word_q[12]
   u_buffer1.u_macro/A_DIN[10]   hold -0.008 setup 38.131  start u_lane_rx1.word_q[10]
   u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[32]/D
                                 hold -0.003 setup 0.633   start u_lane_rx0.u_wr_ptr.gray[5]

The second post-route round had repaired hold with its 0.05 ns margin on
placement estimates, and the routed wires then came out shorter. Commit
``0d700ef`` made ``5_7_eco`` a setup and hold stage: each endpoint under
0.03 ns of hold slack with at least 0.5 ns of setup slack gets a
``sg13g2_dlygate4sd1_1`` on its own branch of the net, placed at the pin and
legalised with every other cell held, and only its nets are routed again.
It inserted 11 cells (the two buffer bits, one lane 3 buffer bit, one track
memory bit and all seven bits of lane 0's write pointer synchronizer, so
that bus keeps its spread), which took the estimate to +0.02 ns, and the
route came out with 0 violations and 0 antenna nets. Make was started again
in the same clone at ``0d700ef``. The stages up to ``5_6`` were up to date,
since no input of theirs had changed, and make ran ``5_7`` onward and the
sign-off. Commits between ``3b93bb8`` and ``0d700ef`` also brought the
bench's test-mode reset (``bf8fff3``), which no flow stage reads; the sign-off
ran with it.

A build from nothing at ``0d700ef`` runs the same commands on the same
inputs at the pinned thread counts. That second build was not made.

Stages
------

Figures at the slow corner from each stage's own log: up to the tree on
placement estimates, at global route the router's, from the detailed route
on the stage's own extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, ns
     - Hold WNS, ns
     - Note
   * - detailed placement
     - 
     - 
     - 48.51% utilization, 1,012,337 um2 of cells (run release: 1,013,976)
   * - clock tree
     - -0.39
     - -0.81
     - core_clk 2.498 ns insertion, 0.410 ns skew; 44 pad buffers, two
       clock roots split over four buffers each
   * - repair after the tree, func and shift modes
     - +0.03 (func), +0.49 (shift)
     - +0.04
     -
   * - global route, before and after repair
     - -2.40 / -0.36
     - -0.06 / 0.00
     - 0 overflow, TNS -48.3 / -0.40 ns; core_clk 2.678 ns, 0.466 ns skew
   * - detailed route, extracted
     - +0.04
     - -0.01
     - 54 antenna nets left for the repair rounds
   * - first repair round (estimate), then its extraction
     - +0.01 / +0.01
     - 0.00 / -0.02
     - 21 buffers, 4 hold buffers, 129 antenna diodes, 257 nets routed
       again
   * - second repair round (estimate)
     - +0.04
     - 0.00
     - 19 buffers, 4 hold buffers, 13 diodes; route fix 0 violations
   * - clock fanout stage, extracted
     - +0.04
     - -0.02
     - -0.022 ns func fast, -0.003 ns shift fast
   * - setup and hold repair ``5_7_eco`` (estimate)
     - +0.04
     - +0.02
     - 0 cells sized, 11 delay cells, 22 nets routed again, 0 violations

The detailed route read +0.04 ns of setup on its own extraction, against
+0.03 ns for run ``release``, and global route read -0.36 ns after repair
against -0.02 ns. The global-route figure came back at detailed route, as
in run ``release``.

Sign-off
--------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 176 s
   PASS  drc          3 of 3 items passed, 2422 s
   SIGNOFF PASS faenza_ocr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   UTILIZATION PASS: 51.59% within 51.0% to 53.0%
   0 of 7 steps failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run release
     - Run release2
   * - die
     - 2,307.36 x 1,648.08 um
     - 2,286.24 x 1,632.96 um
   * - utilization (project bound 51% to 53%)
     - 50.56% (miss)
     - 51.59%
   * - cells and macros, um2
     - 1,879,692
     - 1,882,360
   * - setup, func, slow
     - +0.135
     - +0.170
   * - hold, func, slow / typ / fast
     - +0.082 / +0.073 / +0.034
     - +0.079 / +0.080 / +0.003
   * - setup, shift, slow
     - +0.782
     - +1.475
   * - hold, shift, slow / typ / fast
     - +0.191 / +0.096 / +0.027
     - +0.251 / +0.119 / +0.031
   * - core_clk insertion / skew, slow
     - 2.493 / 0.454
     - 2.445 / 0.438
   * - lane clock insertion, slow
     - at most 1.105
     - at most 1.098
   * - Gray widest spread / longest bit
     - 0.659 / 1.020
     - 0.638 / 1.006
   * - clock slew, typ
     - 114 ps
     - 105 ps
   * - power / IR drop
     - 112.6 mW / 0.162%
     - 112.7 mW / 0.167% (2.00 mV)
   * - DRC markers, electrical
     - 0, clean
     - 0, clean
   * - mutants
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20

The worst functional hold is +0.003 ns at the fast corner, on the delay cell's
branch into ``u_buffer1.u_macro/A_DIN[12]``, where the stage's estimate had
put the worst hold at +0.02 ns after the insertion. That passes, with little
to spare. The latest core sink is 0.303 ns wire, 2.117 ns cell and 0.025 ns
port (``scripts/clock_report.py``). The eight chains hold 938 to 942 flops
and 8 lockup latches, and flush at exactly their lengths.

Layout picture: ``release2.png``, the GDS of this run, drawn by
``scripts/gds_picture.py``.
