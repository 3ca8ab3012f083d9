# Detailed route, with antenna repair until the nets are clean

source flow/setup.tcl
source flow/routed.tcl
set ::clock_tree_built 1
load_stage 5_1_global_route.odb
set_routing_layers -signal Metal2-Metal5

# Five passes and no antenna round. On the first route of this floorplan the count fell from
# 68,644 to 672 in nine passes of 10 minutes or less, and then each pass took 15 to 40 minutes on
# a few crowded boxes at the east end of the lane 1 buffer and over the first pipeline
# (runs/route_gains.rst); with the tree of runs/clock_macros.rst ten passes left 1,464, and the
# first antenna round began the router again from its first pass (runs/first_signoff.rst). What
# is left, antennas included, goes to the post-route repair stage, which routes again.
route_detailed 5_2 5 0

save_stage 5_2_detail_route.odb
