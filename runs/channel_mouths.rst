Channel mouths kept free of cells
=================================

Run ``channel_mouths`` is the frozen RTL (commit ``a385076``) with the clock stage of
``cts_v4`` on a floorplan whose channel mouths hold no cells. It starts again from the
macro stage; synthesis and the outline are those of ``first_signoff``.

Cause
-----

On ``first_signoff`` the detailed router stopped after six passes with 2,539 violations. Binned
in 25 um squares (``5_2_drc.rpt``), they crowd in two places: 1,700 of them are on Metal2, and
the ten busiest squares lie within 175 um west of the south-west corner of track memory 1
(1,100-1,275, 400-475 um; 252 in the busiest square) and within 100 um of the north-east corner
of elastic buffer 1 (725-825, 400-450 um). The macros block Metal1 to Metal4, so every vertical
wire between a channel and the middle band turns round the inner corner of the macro row beside
it, and there the cells took half of the area (5,224 of 11,250 um2 and 8,020 of 17,000 um2) and
with it the Metal2 tracks that their pins need.

Change
------

``flow/macros.tcl`` puts a placement blockage on each of the four inner corners that face the
middle band: 120 x 100 um east of elastic buffers 1 and 2 and 160 x 100 um west of track
memories 1 and 2, the upper two mirroring the lower ones. Together 56,000 um2 of the core.

Results at global route
-----------------------

Same settings as before (10% of every layer held back, clocks on Metal4 and Metal5, one thread
count):

=======================================  ===============  ================
                                         ``cts_v4``       ``channel_mouths``
=======================================  ===============  ================
overflow                                 0                0
setup, slow corner, after repair (ns)    -0.72            -0.19
TNS (ns)                                 -8.97            -1.08
hold (ns)                                +0.04            +0.04
core_clk latest / skew, slow (ns)        2.378 / 0.459    2.349 / 0.389
design area, utilization                 -                1,866,630 um2, 53%
=======================================  ===============  ================

A trial with more held back for the detailed router (30% of Metal2, 20% of Metal3, 15% above),
which the kit's notes suggest shortens detailed routing, overflowed by 163 on the same
placement, so the route goes on with 10%.

Detailed route (stage 5_2, eight threads)
-----------------------------------------

Five passes, 49 minutes: 49,587 violations after the first pass, 522 after the fifth (366
shorts, 156 spacing; 420 on Metal2), against 2,539 after six passes on ``first_signoff``. What
is left sits at the north-west corner of track memory 1 (1,200-1,300, 550-650 um), just north
of the new blockage, where the wires that went round its west end turn into the middle band.

Post-route repair (stage 5_3, seven threads)
--------------------------------------------

On the detailed route's own extracted parasitics the slack was -1.74 ns (setup, slow corner,
TNS -179.2 ns) and -0.01 ns (hold). Slew and capacitance repair took 98 resizes and 63 buffers on
608 nets; setup repair 137 resizes and 65 buffers, down to -0.152 ns on one endpoint
(``u_carrier_pipe0.u_sine_table.forward[10]``); hold repair 81 buffers, to +0.032 ns. These
figures mix extracted parasitics with placement estimates of the changed nets. Nine SRAM clock
pins outside their windows got one to three buffers after their clock buffer (the lane write
ports 0.47 to 0.55 ns ahead of their lane's earliest register; ``u_buffer3.u_macro/B_CLK``,
60 ps late for its window, had no nearer net and stayed). 457 cells were new or resized and
1,398 nets went back to the router.

The router then went from 14,895 violations to one in eight passes and 12 minutes (a Metal2
spacing marker at 1,250.8, 569.2 um), leaving 394 nets over the antenna ratio. The same stage
run with eight threads took another path: 23,133 after the first pass and 1,060 after the
seventh, 40 minutes in, when it was stopped; the stage is pinned to seven threads.

Sign-off of this route
----------------------

``RECORD=1 JOBS=10 bash scripts/signoff.sh`` on the final database of this route (post-route
repair at flow commit ``35a5a33``, finished straight from it): SIGNOFF FAIL, 21 checks passing.

* The repair left 77 of its new nets with neither guides nor wires: routing and lvs report 77
  opens, and parasitics fails at every corner (77 loaded nets without parasitics). The repair
  stage had marked the changed nets for the global router by connecting one of their pins
  again; 471 new nets were routed and 71 new output nets were not. The likely cause, not
  traced further, is that the router took only nets whose cells the legaliser moved.
  The project's clock and Gray-bus reports refused to measure for the same reason (their
  parasitics guard), so neither figure exists for this route.
* routing: one Metal2 spacing marker (1,250.9, 569.3 um) besides the opens; drc: that marker
  (M2.b) and the TopMetal1 marker in the power grid beside the keep-out (TM1.b at 2,089.94,
  1,467.88 um), 2 in all against 424.
* antenna: 394 nets over the ratio (no antenna round ran).
* slack: setup -0.644 ns at the slow corner in the carrier selector (189 endpoints, TNS
  -48.8 ns), a flop driving 237 fF and a buf_1 driving 307 fF on the path; hold -0.073,
  -0.057 and -0.020 ns (slow, typical, fast) on lane 3 data inputs. Shift mode passes at every
  corner: the recovery miss on core_rst_n (-0.557 ns) and the shift hold miss are gone.
* clocks: 255 ps clock slew at the typical corner on 65 lane 2 register pins (limit 150 ps).
* electrical: 146 slew and 371 capacitance pins over at the slow corner.
* The strict antenna check of the GDS did not finish: its KLayout run was stopped by a
  process kill meant for another run, so it has no result for this route.

Antenna rounds (trial, ``make antenna``)
----------------------------------------

On this route's repaired database, the first round put 555 diodes and the router went from
13,285 violations to 231 in eight passes; the second put 30 more (21 pins still over), and its
router stood at 626 after two passes when the trial was stopped. Antenna repair after the
detailed route costs more router violations than it clears antenna nets, so the final database
does not use it yet.

Repair stage after the sign-off (trials on the same detailed route)
-------------------------------------------------------------------

* Marking each changed net by moving one of its cells a site and back, in the same session as
  the repair (``make`` at seven threads): the router went from 29,222 violations to 1,134 in
  nine passes, and the stage then stopped on its new check for nets without wires: the same 77
  nets, all outputs of buffers that the hold repair made (for instance ``hold24559/X``), with
  neither guides nor wires, while their input nets were routed again. The nets of the setup
  and slew repairs were routed both times. So the global router seems to have been set up
  during the setup repair and never to have known the hold repair's nets.
* The stage is now split: the repair session saves its database and the list of nets to route,
  and a second session (``flow/eco_route.tcl``) starts the global router from that database.
* First run of the split stage: the repair session repeated the repair (457 new or resized
  cells, 1,398 nets to route, setup -0.15 ns and hold +0.03 ns on placement estimates), saved
  ``5_3_eco_repaired.odb`` and the net list, and then exited with status 1, which stopped
  ``make``. The single-session stage of the sign-off route exited with status 1 after saving
  its database as well. The cause is not traced.
* The routing session, run by hand on that database (seven threads): the router went from
  20,596 violations to 332 in eight passes (370 antenna nets), and the unrouted check then
  stopped the stage on 224 nets, every net that the repair made (the hold buffers', the
  setup and slew buffers' and the SRAM clock delay buffers'). Started from a database, the
  incremental global route takes only nets that it can find guides for. The next change is to
  route the new nets globally on their own (a global route of just those nets, or the
  incremental route begun before the repair, as at first, with the cause of GRT-0703 found).
