Clock trees and the first global route
======================================

This run took the placed database of ``build/flow`` (the second synthesis, before the pipeline
stage changes of ``rtl_timing.rst``) through ``make cts`` and ``make route`` with eight threads.
The trees and the timing repair came out well. Global routing failed, and the cause lies in the
placement and the floorplan, so detailed routing, fill, GDS and sign-off were not run.

Clock trees
-----------

The first tree put a clock buffer every 100 um. The core tree came out 13 to 14 buffers deep,
and the tree builder treated the eight SRAM clock pins and the two pipeline clock gates as one
macro tree, which it balanced against the register tree with five delay buffers at the root.
The worst core register saw 3.31 ns of insertion delay at the slow corner, and the track SRAMs
were clocked up to 0.6 ns after the flops that capture their read data.

``cts.tcl`` now takes the SRAM clock pins off their nets before the tree is built and hangs each
one on its own ``sg13g2_buf_8`` afterwards, fed from the ungated tree net whose arrival lies 0.35
to 0.9 ns ahead of the earliest capture flop (the write ports of the elastic buffers, which have
no read data, go on their tree's root net). Trunk buffers stand 200 um apart. At 300 um the core
skew grew from 0.72 to 0.78 ns. The scan_clk net into the six clock muxes gets a tree of its own.

Clock arrival at the registers after repair, placement parasitics, from ``report_clock_arrivals``:

==========  ======  ===========  ===========  =======
Clock       Corner  Min, ns      Max, ns      Skew, ns
==========  ======  ===========  ===========  =======
core_clk    slow    2.128        2.848        0.719
core_clk    fast    1.052        1.631        0.578
lane_clk0   slow    0.920        0.958        0.038
lane_clk1   slow    1.031        1.085        0.055
lane_clk2   slow    1.067        1.108        0.041
lane_clk3   slow    0.937        1.015        0.079
pclk        slow    0.904        1.043        0.139
==========  ======  ===========  ===========  =======

The lane trees meet their targets with room, and their buffers stay inside channels A and B.
The clock muxes of lanes 1 and 2, though, were placed on the far side of their buffer macro
(22 um north of EB1 and 26 um south of EB2), so those two lane clocks run round the macro's west
end between the pin and the mux. The core clock mux sits at the centre of the die (1071, 809 um),
and the core_clk port drives the 1 mm from the west pin to it without a buffer.

The core tree misses the 0.6 ns skew and the 2.7 ns insertion delay by about 0.12 and 0.15 ns on
these estimates, which use the platform's clock wire resistance (2.5 ohm/um) on every layer. Some
300 of the 984 leaf buffers sit more than 300 um from the branch that drives them, and the
slowest pipeline 1 flops hang on one of them, 1.2 mm from its driver. Two-level sink clustering
(``-sink_clustering_levels 2``) gave the same tree. The figures that count come from extracted
parasitics, which this run did not reach.

Every SRAM is now clocked ahead of its capture flops at the slow corner (for example
``u_buffer0`` B_CLK at 2.069 ns against 2.424 ns, ``u_track2`` A_CLK at 1.978 ns against 2.170 ns),
and every read path has at least 1.0 ns of slack. At the fast corner ``u_track3`` is clocked
0.09 ns after its earliest capture flop, because the feed is chosen at the slow corner.

Timing after the tree
---------------------

``cts_repair.tcl`` repairs setup and hold in ``flow.sdc``. ``mode_repair.tcl`` then repeats the
repair with ``func.sdc`` and ``shift.sdc`` alone, because the two modes time the ports
differently from the flow's constraints. In shift mode the outputs are timed on scan_clk, and 36
``prdata`` and register paths needed hold buffers (-0.17 ns before). Setup repair took a minute,
with 53 buffers and 75 resized gates from -0.68 ns. Hold repair added 844 buffers in flow.sdc.

Placement parasitics, 5% OCV and the SDC's uncertainty, ``flow/timing.tcl`` on
``4_4_shift_repair.odb`` with the constraints of commit 069b7be:

=====  ======  =============  =============  ============
Mode   Corner  Setup WNS, ns  Setup TNS, ns  Hold WNS, ns
=====  ======  =============  =============  ============
func   slow    0.053          0              0.048
func   fast    2.232          0              0.040
shift  slow    1.334          0              0.207
shift  fast    3.237          0              0.040
=====  ======  =============  =============  ============

The repair ran with the ``func.sdc`` of its time, which timed the scan ports against core_clk.
There ``scan_in[0]`` reached a lane 0 flop through the 5 ns crossing bound with the reference
flop's 2.4 ns latency added, which no layout can meet (-1.93 ns at the slow corner), and
``scan_out[7]`` missed by 0.11 ns. Commit 5c88c64 has since bounded the scan ports by their wire
delay, and the table above is read with that version.

After the tree the design holds 68,486 cells, 7,321 of them flops, with 1,081,025 um2 of
standard cells and 52% utilization with the macros. There are 1,510 clock buffers and 892 hold
buffers.

Global route
------------

``global_route.tcl`` first put 904 antenna diodes at the SRAM pins and the gates that the SRAMs
drive, then routed with adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and
Metal5. After 50 congestion iterations (30 minutes) it stopped::

    Metal2          252458        195471           77.43%             3 / 23 / 12599
    Metal3          442943        368541           83.20%            33 /  3 / 8581
    Metal4          623175        309116           49.60%             3 / 31 / 32611
    Metal5          757248        362344           47.85%            16 /  4 / 4026
    Total          2075824       1235472           59.52%            55 / 61 / 57817
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow grew during the iterations (a route of the same database that stopped after two had
37,315). Nearly all of it lies over the two inner macro rows, EB1 with TR1 and EB2 with TR2, and
at the east end of TR1 (picture below, from a two-iteration route of the same database). The SRAMs
block Metal1 to Metal4, so no vertical wire can cross those rows between the west edge and x =
1558 um except in the 40 um gap between the elastic buffers and the track memories. The placement
nevertheless connects the two sides of each row with many nets:

==================================  =================  ======================================
Inner row                           Nets crossing it   Of those, wholly west of x = 1500 um
==================================  =================  ======================================
EB1 and TR1 (south)                 1,380              724
EB2 and TR2 (north)                 718                643
==================================  =================  ======================================

The 1,367 nets that lie wholly west of x = 1500 um are about fourteen times what the gap can carry
(about 100 vertical tracks on Metal2 and Metal4 after the adjustments), and the router does not
detour them by over a millimetre to the east strip. The region measurement of
``place_regions.rst`` shows the same thing on ``place_rtl2``: the placer pulled almost half of
each pipeline into the middle band, next to the notch store and the selection unit, away from its
sandwich.

Routes that stopped after two iterations show that neither the router's settings nor the
placer's routability mode is the cause:

==============================================  ================
Route                                           Overflow
==============================================  ================
adjustments 0.65, 0.5, 0.15, 0.15               37,315
adjustments 0.3, 0.2, 0.1, 0.1                  30,406
routability-driven global placement, then tree  35,355
==============================================  ================

An inclusive fence of each pipeline's named cells (its sandwich plus its east strip, notch left
free) failed in detailed placement (DPL-0036) and was not pursued.

What must change
----------------

The floorplan needs vertical routing room through the inner macro rows, or the placement must
keep each pipeline on its own side of them. Both are front-end changes. A wider gap between the
elastic buffers and the track memories adds vertical tracks where the west nets cross (each
10 um adds about 25 tracks on Metal2 and Metal4 together, after the adjustments). Fences can
hold each pipeline, the reader and their registers in the regions that the plan draws, so that
fewer nets cross. The next run should be judged at global route, with the crossing counts above
as the figure to bring down.

Not run or not checked
----------------------

* Detailed route, antenna repair after routing, and the final database, GDS and views of a
  routed design. ``finish.tcl``, the GDS recipe and ``views.tcl`` ran on an unrouted copy of the
  tree database, to check them: fill went in (140,887 cells), the GDS streamed with every pin on
  its metal and its pin datatype and a label on datatype 25, and the abstract, the netlist, both
  Liberty views and both SDC files were written. Extraction found no wire there, so the SPEF step
  is untested. ``signoff run --only placement,macros,grid,drc`` on that copy passed all four checks (DRC
  with the extra rules took 29 minutes).
* Extraction, so every clock figure above is an estimate from placement parasitics.
* ``signoff run`` on the full configuration, which needs ``6_final.odb`` and ``6_final.gds``.

.. image:: global_route_congestion.png
