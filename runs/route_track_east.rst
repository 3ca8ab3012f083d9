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
