# Detailed route, with antenna repair until the nets are clean

source flow/setup.tcl
set ::clock_tree_built 1
load_stage 5_1_global_route.odb
set_routing_layers -signal Metal2-Metal5

proc route {} {
  detailed_route -output_drc $::flow_build/5_2_route_drc.rpt -output_maze $::flow_build/5_2_maze.log \
    -droute_end_iter 64 -verbose 1
}

route

# Antennas
# Each repair reroutes the nets that it touched, and a rerouted net can break the rule again.
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  route
  incr round
}
check_antennas -report_file $flow_build/5_2_antennas.rpt

save_stage 5_2_detail_route.odb
