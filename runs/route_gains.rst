Routing the gain-register netlist
=================================

Run ``route_gains`` is the frozen RTL (the pipelines register their own loop gains) on the
floorplan with the track memory column against the east edge, through the clock trees, the
repair in both modes, global routing and detailed routing. Global routing ran with four threads
and detailed routing with eight.

Global route
------------

With the clock nets on Metal4 and Metal5 and 15% of every layer held back, the global route
ended with 171 overflow after 50 iterations (41 minutes), at the east end of the lane 1 buffer
and over the first pipeline. Three routes of the same tree database then ran side by side. With
10% held back and the clocks kept on Metal4 and Metal5, the route converged in 12 iterations
with no overflow, and the whole stage took 14 minutes, so ``global_route.tcl`` now holds back
10%. The other two (clocks on Metal3 to Metal5, and clocks on every layer) were stopped once it
had passed::

    Metal2          661668        263764           39.86%             0 /  0 /  0
    Metal3          815775        293204           35.94%             0 /  0 /  0
    Metal4          665497        173604           26.09%             0 /  0 /  0
    Metal5          812474         95615           11.77%             0 /  0 /  0
    Total          2955414        826187           27.96%             0 /  0 /  0

On global-route parasitics the design read -4.10 ns of setup before repair. ``repair_design``
inserted 197 buffers, ``repair_timing`` 353 buffers and 541 resized gates, and hold repair 122
buffers. Antenna repair needed four rounds (1,069, 260, 43 and 7 violations) and ended with
none.

======================  ==============  ===============
Slow corner, func       after the tree  global route
======================  ==============  ===============
setup WNS, ns           +0.050          -0.70
setup TNS, ns           0.00            -5.57
hold WNS, ns (fast)     +0.040          -0.21
core_clk skew, ns       0.850           0.989
core_clk latest, ns     2.978           2.910
lane skews, ns          up to 0.511     up to 0.345
======================  ==============  ===============

The tree figures are estimates (placement parasitics after the tree, global-route parasitics
at the end of stage 5_1) from the stage's own clock report, over every register of the clock.
The worst setup paths are the track memory read data into ``u_scheduler.win_rdata`` (-0.70 ns)
and the window request registers. The hold misses are nine core-domain endpoints in the carrier
selection and the scheduler, mostly scan-data pins, where the capture clock arrives 0.5 ns after
the launch clock at the fast corner, so they follow from the core tree's skew.

Outline
-------

``scripts/utilization.py`` on the global-routed database gives 1,107,809 um2 of standard cells
(70,329 cells, no fill yet) and 757,789 um2 of macros, 52.72% of the present core. At 52% the
core needs 3,587,688 um2. With the present margins to the die edge and a 1.4:1 die, that is a
die of 2,275.39 x 1,625.28 um (3,698,141 um2), against 2,255 x 1,610 um now. The sign-off
configuration holds it as a goal on ``die_area_um2``. Detailed routing adds only antenna diodes,
so the routed figure will differ by their area.

Detailed route
--------------

The router's violation count per iteration went 68,644, 51,898, 49,555, 7,254, 3,232, 2,309,
then down through 1,284, 837 and 672, to 4 by the 23rd iteration. From the ninth iteration on
each pass took 15 to 40 minutes on a few crowded boxes. The run had not ended when this record
was written.

Layout picture (``global_route_gains.png``): stage 5_1 with its routing.

Not run or not checked
----------------------

* The end of the detailed route, the post-route repair stage (``eco.tcl``), fill, GDS, views and
  the full sign-off run.
* Extraction, so every timing and clock figure here rests on placement or global-route
  parasitics. The hold misses at global route are left to the post-route repair, which has not
  run yet.
