# Detailed route, with antenna repair until the nets are clean

source flow/setup.tcl
source flow/routed.tcl
set ::clock_tree_built 1
load_stage 5_1_global_route.odb
set_routing_layers -signal Metal2-Metal5

route_detailed 5_2

save_stage 5_2_detail_route.odb
