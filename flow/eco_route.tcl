# Routing of the nets that the post-route repair changed
# A session of its own, started from the repaired database. An incremental global route started
# from a database takes only nets that already have guides, so the repair's new nets were left
# with neither guides nor wires (all 224 of them on the channel_mouths route). Here the global
# router runs in full: every net gets guides, and the detailed router, which keeps the wires that
# the database holds, routes the nets without them and repairs what they break.

source flow/setup.tcl
source flow/routed.tcl
set ::clock_tree_built 1
set eco_stage $::env(ECO_STAGE)
load_stage ${eco_stage}_repaired.odb
set block [ord::get_db_block]

# The same layers and capacity as the global route stage (flow/global_route.tcl)
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.10
}

set nets {}
set stream [open $flow_build/${eco_stage}_nets.txt]
foreach name [split [string trim [read $stream]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of the repair's list is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    error "net $name of the repair's list still has wires"
  }
  lappend nets $net
}
close $stream
puts "ECO nets to route: [llength $nets]"

# The global route only guides the nets without wires; the detailed router keeps the others and
# works out what crowds. In the second round on the channel_mouths route it ended with five
# gcells over by one track (GRT-0116), so congestion does not stop it here; the report lists it.
pin_access
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $flow_build/${eco_stage}_congestion.rpt

# Every listed net must have guides now
set unguided 0
foreach net $nets {
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "no guides: [$net getName]"
    incr unguided
  }
}
if {$unguided > 0} {
  error "$unguided nets of the repair have no global route"
}

# Eight passes. With ECO_ANTENNA_ROUNDS above 0, the antenna rounds follow in a session of their
# own (flow/eco_antenna.tcl), started from this session's database: here, where the global route
# is held, repair_antennas changed the guides of the diodes' nets and the router stopped on them
# (DRT-0352). Of the 208 nets over the ratio after the first round's routing on the channel_mouths
# route, 185 were nets that this session had routed anew, so the last round repairs its own.
route_detailed $eco_stage 8 0
check_unrouted $eco_stage

set antenna_rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 0}]
if {$antenna_rounds > 0} {
  save_stage ${eco_stage}_routed.odb
  exec openroad -exit -no_init -threads [thread_count] \
    -log $flow_build/${eco_stage}_antenna.log flow/eco_antenna.tcl \
    > $flow_build/${eco_stage}_antenna.out 2>@1
} else {
  save_stage $eco_stage.odb
}
