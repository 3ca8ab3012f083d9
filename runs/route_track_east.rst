Routing the new floorplan
=========================

Run ``route_track_east`` is the current netlist (after the pipeline stage fixes) on the floorplan
with the track memory column against the east edge (``floorplan_channel.rst``), taken through the
clock trees, the repair in both modes and global routing with eight to ten threads.

Global route
------------

``global_route.tcl`` first placed 904 antenna diodes at the SRAM pins and the gates that the SRAMs
drive. With 15% of every layer held back the route ended with no overflow::

    Metal2          619895        262883           42.41%             0 /  0 /  0
    Metal3          761217        296386           38.94%             0 /  0 /  0
    Metal4          623219        175410           28.15%             0 /  0 /  0
    Metal5          757763        110452           14.58%             0 /  0 /  0
    Total          2762094        845131           30.60%             0 /  0 /  0

The same stage with 65% of Metal2 and 50% of Metal3 held back, as the first route had, left
12,142 of overflow after five iterations, so the router now keeps 15% of each layer.

On global-route parasitics the design first read -5.11 ns of setup slack. ``repair_design`` found
121 slew and 125 capacitance violations on long nets and inserted 243 buffers, and
``repair_timing`` brought the slack to -0.94 ns (49 endpoints, worst
``u_carrier_pipe1.integ_7[15]``, the stage-7 loop update) with 342 buffers and 725 resized gates.
Hold repair added 62 buffers. Antenna repair on the global route needed three rounds (1,184, 50
and 2 violations, 485 diodes and 931 jumpers) and ended with none. The stage closed at -1.04 ns
setup and -0.07 ns hold, on global-route parasitics, which read about 0.6 ns pessimistic on this
kit before extraction.

Detailed route
--------------

The first detailed route stopped at once: the router rejects ``-bottom_routing_layer`` in this
release (DRT-0509). ``detail_route.tcl`` now takes its layers from ``set_routing_layers``, and the
detailed route was started again from the saved global route.

Clock nets on Metal4 and Metal5
-------------------------------

A global route of the same tree database with the clock nets held to Metal4 and Metal5
(``set_routing_layers -clock``) also converged with no overflow (20 iterations, 7,336,044 um).
On the routed parasitics, before any repair (the clock figures of the first column come from the
end of its stage, where repair had added no clock buffer):

=========================  ==================  ===================
Figure, slow corner        Clocks on Metal2-5  Clocks on Metal4-5
=========================  ==================  ===================
core_clk skew, ns          0.917               0.772
core_clk latest, ns        3.313               2.666
lane_clk0 skew, ns         0.533               0.130
lane_clk2 latest, ns       2.348               1.777
lane_clk3 skew, ns         0.537               0.294
setup WNS, ns              -5.11               -4.40
hold WNS, ns               -1.01               -0.52
=========================  ==================  ===================

``global_route.tcl`` now routes the clock nets on Metal4 and Metal5. Every lane tree is then
inside its 0.5 ns skew target and the core tree inside its 2.7 ns insertion target, while the
core skew stays 0.17 ns over 0.6 ns. The database in ``build/flow`` was routed before this
change, and the stage has not been rerun with it.

Not run or not checked
----------------------

* The repairs and antenna repair at global route with the clock nets on Metal4 and Metal5.
* Detailed route, fill, GDS, views and the full sign-off run of this floorplan, which were still
  to come when this record was written.
* Extraction, so every clock and timing figure here rests on placement or global-route
  parasitics.
* The setup misses at global route are mostly the stage-7 loop update of both pipelines
  (``integ_7``), whose shift amounts come straight from the core's configuration copy in
  ``core_regs`` over long, weakly driven wires. A register of the loop gains inside each pipeline,
  loaded at the start of a set, would shorten these paths and also hold the gains for a whole
  set. It changes when a new gain takes effect, so it needs the model, the unit bench and the
  specification to follow; it is the next RTL change to make before the RTL freeze.

Detailed route, first pass
--------------------------

The detailed route of the saved global route (clocks still on Metal2 to Metal5, setup -1.04 ns)
ran in ``build/flow_dr`` with ten threads, to see whether the floorplan routes at all. The router's
marker count per iteration went 64,113, 45,979, 43,749, 3,465, 903, 109, 38 and 25 within an
hour, so the design routes. The run had not ended at the stop, so there is no final marker count,
no antenna check after routing, no fill and no GDS from it.

Run ``route_gains``
-------------------

``route_gains`` is the netlist with the pipelines' own loop-gain register, through the current
stages with four threads. After the tree and the repair in both modes (stage ``4_4``), on
placement parasitics, functional setup is +0.050 ns at the slow corner and +2.241 ns at the fast
one, and hold +0.057 and +0.040 ns. Its global route, with the clock nets on Metal4 and Metal5,
had 171 overflow after the first pass (Metal2 42, Metal3 30, Metal4 68, Metal5 31) and was
still in its congestion iterations at the stop, so its setup on routed parasitics is not known.
