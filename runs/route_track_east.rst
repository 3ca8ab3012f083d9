Clock trees and routing on the east track column
===============================================

This run took the placement of ``floorplan_channel.rst`` (track memory column against the east
edge, routability-driven placement, the current RTL) from ``build/flow`` through the clock tree,
the repairs and global routing with eight threads.

Far leaves
----------

On the first floorplan about 300 of the 984 leaf buffers sat more than 300 um from the branch
that drives them, and the latest core registers hung on a leaf 1.2 mm from its branch. ``cts.tcl``
now moves each leaf buffer that arrives more than 0.15 ns after its tree's mean to the nearest
branch of the same tree that is driven at most 0.15 ns before its own, lies at most half as far
away and has a load to spare. On the first floorplan's placement this moved 13 leaves:

================================  ==========  ==========  ===========
Core tree, slow corner, estimate  Skew, ns    Latest, ns  Leaves moved
================================  ==========  ==========  ===========
as built                          0.718       2.868       0
leaves over mean + 0.2 ns         0.582       2.732       8
leaves over mean + 0.15 ns        0.519       2.669       13
================================  ==========  ==========  ===========

A first version that allowed any earlier branch moved eight leaves too far forward and spread
the tree to 1.10 ns, so the new branch must be driven within 0.15 ns of the old one.

Clock trees
-----------

On this placement two leaves moved. Arrival at the registers after repair, placement
parasitics:

==========  ======  =======  =======  ========
Clock       Corner  Min, ns  Max, ns  Skew, ns
==========  ======  =======  =======  ========
core_clk    slow    2.288    2.814    0.527
core_clk    fast    1.165    1.565    0.400
lane_clk0   slow    0.910    0.959    0.049
lane_clk1   slow    0.843    0.897    0.054
lane_clk2   slow    1.000    1.060    0.060
lane_clk3   slow    0.997    1.149    0.152
pclk        slow    0.976    1.103    0.128
==========  ======  =======  =======  ========

Core skew and every lane tree are inside their targets on these estimates. The latest core
register is 0.11 ns over the 2.7 ns insertion target at the slow corner. Every SRAM is clocked
ahead of its earliest capture flop at both corners now (``u_track1`` A_CLK at 2.019 ns against
2.429 ns at the slow corner, 1.051 against 1.264 at the fast one), and the tightest read path
(``u_buffer3``) has 0.69 ns of slack.

Timing after the tree
---------------------

Repair after the tree added 26 buffers and resized 70 gates for setup, then 806 hold buffers,
10 more in the functional mode and 36 in shift mode. ``flow/timing.tcl`` on
``4_4_shift_repair.odb``, placement parasitics, 5% OCV:

=====  ======  =============  =============  ============
Mode   Corner  Setup WNS, ns  Setup TNS, ns  Hold WNS, ns
=====  ======  =============  =============  ============
func   slow    0.056          0              0.054
func   fast    2.106          0              0.041
shift  slow    1.224          0              0.178
shift  fast    3.362          0              0.040
=====  ======  =============  =============  ============

The block then holds 68,697 cells (7,479 flops, 1,522 clock buffers, 852 hold buffers) and
1,088,057 um2 of standard cells, 52% of the core with the macros.

Global route settings
---------------------

With 65% of Metal2 and 50% of Metal3 held back for the detailed router, the router still had
overflow after 24 of its 50 congestion iterations, and a route of the same database that
stopped after five had 12,142, over EB1, EB2, TR1 and TR2 where nets cross them beside the new
channel. Holding back 15% on every layer left 973 after five iterations (40% and 30% on Metal2
and Metal3 left 2,764), so ``global_route.tcl`` now keeps 15% on every layer.

==========================================  ========================
Adjustment, Metal2 / Metal3 / Metal4-5      Overflow, 5 iterations
==========================================  ========================
0.65 / 0.5 / 0.15                           12,142
0.4 / 0.3 / 0.15                            2,764
0.15 / 0.15 / 0.15                          973
==========================================  ========================
