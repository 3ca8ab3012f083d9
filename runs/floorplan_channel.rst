Floorplan: a channel through the inner macro rows
=================================================

The first global route of the full design (``clock_tree_and_global_route.rst``) overflowed by
57,817, almost all of it vertical, over the inner macro rows (EB1 with TR1, EB2 with TR2). The
SRAMs block Metal1 to Metal4, and both vertical layers (Metal2 and Metal4) are among them, so the
two rows formed walls from the west edge to x = 1,558 um with a single 40 um gap between the
buffer and track memory columns. About 1,370 nets had to cross each wall west of that point,
fourteen times what the gap carries.

We compared floorplans at detailed placement with one quick global route each: all layer
adjustments at 0.15, five congestion iterations, on the placed database of the current RTL.
Overflow is summed from the router's congestion report. WNS is functional mode, slow corner,
ideal clocks, placement parasitics.

=================  ===========================================  =========  ========  =========
Run                Change from the plan's floorplan             Overflow   WNS, ns   TNS, ns
=================  ===========================================  =========  ========  =========
``place_rtl2``     none (40 um gap, 100 um buffer channels)     18,865     -0.19     -2.40
``fp_gap150``      150 um gap, routability-driven placement     12,700     -0.15     -1.06
``fp_channel180``  as above, 180 um buffer channels             24,430     -0.09     -0.65
``fp_regions``     as above, pipeline flops held in regions     (detailed placement failed)
``fp_track_east``  track memory column against the east edge    651        -0.17     -2.12
=================  ===========================================  =========  ========  =========

A wider gap helped but left the walls, and taller buffer channels moved the buffer wall up
against the track wall and made it worse. Regions for the pipelines did not work on a flat
netlist, where only the flops keep their module's name, and the unnamed gates and buffers
could not be legalized (DPL-0034 on 63 instances). Moving the track memory column to the east
edge, clear of the keep-out by the halo, opens a channel of about 570 um between the two
columns. The pipelines then reach the middle band, the scheduler and the selection unit through
that channel, and the overflow falls from 18,865 to 651, all of it at the buffer channels on
the west edge. The pipeline sandwiches are still formed by TR0 with TR1 and TR2 with TR3, with
the pins facing each other, and the pipelines now spread into the channel beside their sandwich
(density 0.46 in each sandwich, 0.48 and 0.42 in the channel strips beside them, from
``scripts/region_density.py``).

``flow/macros.tcl`` and ``flow/pins.tcl`` now place the track memories from the east core edge and
put the south pin window between the two columns, and ``scripts/check_floorplan.py`` checks the
new position. The composite and Gray buses now cross the channel from the buffer pins to the
pipelines, about 600 um, which the register at the macro pins and the composite register
already split.

.. image:: place_track_east.png

Clock trees and repair on the new floorplan
-------------------------------------------

Run ``route_track_east`` took the same netlist through ``make final`` on the new floorplan. After
the tree and the repair in both modes (stage ``4_4_shift_repair``), ``flow/timing.tcl`` on
placement parasitics gives:

=====  ======  =============  ============
Mode   Corner  Setup WNS, ns  Hold WNS, ns
=====  ======  =============  ============
func   slow    +0.040         +0.054
func   fast    +2.226         +0.041
shift  slow    +1.224         +0.178
shift  fast    +3.362         +0.040
=====  ======  =============  ============

``scripts/clock_report.py --estimate`` on the same database (every register and macro clock pin):

==========  ======  ==============  =========  ==================  ============================
Clock       Corner  Insertion, ns   Skew, ns   Register skew, ns   Result
==========  ======  ==============  =========  ==================  ============================
core_clk    slow    2.978           0.850      0.554               miss (2.7 and 0.6 allowed)
core_clk    fast    1.659           0.557      0.424               pass
lane_clk3   slow    1.209           0.511      0.154               miss (0.5 allowed)
other lanes slow    0.93 to 1.11    0.37-0.40  0.04-0.05           pass
==========  ======  ==============  =========  ==================  ============================

The SRAM clocks are hung ahead of their capture flops on purpose (0.10 to 0.45 ns early at the
slow corner), which protects the read path but adds to the skew that the specification counts
over every clock pin. The core tree itself is 0.55 ns wide and 0.28 ns too slow at the slow
corner. Both are estimates and must be measured again on extracted parasitics.
