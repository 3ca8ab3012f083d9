First detailed route and sign-off run
=====================================

This record covers the detailed routes of this floorplan on a new build machine and the first
sign-off run of a routed database.

Detailed route of ``clock_macros``
----------------------------------

The tree of ``runs/clock_macros.rst`` (commit ``df34c66``) was routed in detail with twelve
threads and a limit of ten router passes. The violation count per pass went 71,451, 54,738,
52,834, 6,728, 3,166, 2,480, 2,285, 1,947, 1,622 and 1,464. Passes 0 to 2 took 9 to 12 minutes,
later ones 10 to 20 minutes; the last took 19.6 minutes at an average of two busy threads, on a
few crowded boxes. Of the 1,464 left, 1,042 were shorts (761 on Metal2) and 421 spacing
violations (362 on Metal2). check_antennas then found 399 nets over the antenna ratio. The
first antenna repair round started the router again from its first pass over the whole block
(29,789 and 9,108 violations in its first two passes), and up to three such rounds were
allowed, so the run was stopped before it saved a database. The routing stage now stops after
five passes with no antenna round (about an hour), and leaves what is left to the post-route
repair stage.

Detailed route of ``cts_v4``
----------------------------

The tree with channel buffers (``runs/clock_macros.rst``, commit ``3de465e``) was then routed
with fourteen threads and the routing stage of commit ``6900e6c``. The router ran six passes
(0 to 5) in 50 minutes: 68,169, 50,606, 49,056, 7,323, 3,224 and 2,539 violations. It saved the
database with 2,539 violations left:

==============  ======  ======  ======  ====  ======
                Metal2  Metal3  Metal4  Via4  Metal5
==============  ======  ======  ======  ====  ======
Short           1,183   406     178     1     88
Metal spacing   514     70      91      0     4
Recheck         4       0       0       0     0
==============  ======  ======  ======  ====  ======

check_antennas found 412 nets (420 pins) over the antenna ratio. Both are left for the
post-route repair stage, which has not run.

Final database of this run
--------------------------

To reach a sign-off run in this session, the final database was made straight from the detailed
route, without the post-route repair stage (``flow/eco.tcl``): ``flow/finish.tcl`` (fill, final
database, DEF, netlist) and the GDS rule of ``flow/flow.mk``, in a build folder of their own in
which the repair stage's database is the detailed route's. So the routed design that the
sign-off run below judges has had no timing repair on extracted parasitics, no antenna repair
after detailed routing and no further router passes. The GDS streamed with no orphan cell.

Layout picture (``first_signoff.png``): the GDS of this run, drawn by ``scripts/gds_picture.py``.

Sign-off run
------------

``scripts/signoff.sh`` with ``FLOW=build/flow_noeco RECORD=1 JOBS=12`` ran the sign-off
command over the whole configuration (both modes; slow, typical and fast corners; 33 minutes,
DRC most of it), then the project's own scripts on its extracted parasitics. The flow and
scripts were those of commit ``6900e6c``. Verdict: **SIGNOFF FAIL**, 22 checks passed; failed:
routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt,
levels, faults (none listed), record (the run wrote ``runs/signoff.csv``). Every failed item
stands in ``signoff/pending`` with its figure; a ``--only slack,clocks,electrical,antenna`` run
read the list back as open.

=====================================  ===========================================================
Item                                   Figure
=====================================  ===========================================================
routing                                2,386 rule markers (1,075 Metal2 shorts, 506 Metal2
                                       spacing), 720 net shorts
antenna                                412 nets, worst ratio 299.46 against 200
drc (kit deck)                         424 markers: 299 M2.b, 60 M4.b, 52 M3.b, 8 M2.a, 4 M5.b,
                                       1 TM1.b
lvs                                    89 shorted nets
setup, func, slow                      -1.5415 ns (u_scheduler.win_rdata), 431 endpoints,
                                       TNS -116.3 ns
hold, func, slow / typ / fast          -0.131 / -0.076 / -0.040 ns, lane data inputs
recovery, shift, slow                  -0.557 ns, core_rst_n, 174 endpoints
hold, shift, fast                      -0.005 ns, one endpoint
clock slew, typical                    286 ps against 150 ps, 55 pins of lane 1's tree
slew / capacitance, slow               458 pins (worst 4.435 ns) / 542 pins (worst 504 fF)
=====================================  ===========================================================

Passed: lock, design, size, bench, placement, structure, grid, crossings, parasitics, equiv,
corners, macros, coverage, constrained, exceptions, sdc, mutants, gatesim, power
(117.5 mW), ir, rtl, goals. The markers cluster where the global route was crowded: the east
end of the lane 1 buffer (about 720-800, 405-445 um) and the track memory 1 corner over the
first pipeline (about 1,100-1,260, 415-565 um).

Own scripts on the sign-off run's parasitics:

* ``scripts/clock_report.py``: **CLOCK FAIL**. core_clk slow: insertion 2.695 ns (limit 2.7),
  skew 0.735 ns over registers and SRAM clock pins (0.542 ns over registers alone), against
  0.6 ns; fast 1.212 / 0.378 ns. Lane skews at the slow corner 0.482, 0.697, 0.510 and
  0.743 ns against 0.5 ns (registers alone at most 0.254 ns; the SRAM write clocks widen them);
  every lane insertion is at most 2.241 ns. Every SRAM read clock arrives 0.04 to 0.38 ns before
  its earliest capture register.
* ``scripts/gray_report.py``: **GRAY PASS**, all eight buses at both corners
  (``gray_buses.csv``, ``gray_bits.csv``): longest path 2.562 ns (lane 2 write pointer, slow),
  widest spread 1.496 ns (lane 2 read pointer, slow, against 1.5 ns). These rest on the
  parasitics of a route with shorts, and the spread of the lane 2 read pointer has 4 ps of room.
* ``scripts/utilization.py``: 70,388 standard cells, 1,109,152 um2, plus 757,789 um2 of
  macros: 52.76% of the core. The outline for 52% at 1.4:1 is a 2,276.20 x 1,625.85 um die
  (3,700,765 um2); the sign-off configuration's die_area_um2 goal now holds it.
* ``tests/scan/run.sh``: the shift through all eight chains of the final netlist passes.
* ``tests/xcheck/run.sh``: no control output unknown after reset (8,233 cycles).
* ``scripts/antenna_check.sh`` (strict deck): **ANTENNA FAIL**, 3,862 markers (Ant.b on Metal2 38,
  Metal3 488, and 834 each on Metal4, Metal5, TopMetal1 and TopMetal2, the same gates counted
  again at each higher layer), against 412 nets that check_antennas reports; the route had no
  antenna repair after detailed routing.

Not run
-------

* The post-route repair stage (``flow/eco.tcl``) and ``make route_timing``; so no timing,
  antenna or router repair after detailed routing has been tried yet.
* The hand-off views (``make views``).
* The detailed route of the tree without channel buffers was stopped, so that tree has no
  routed figures.
