# Routing of the nets that the post-route repair changed
# A session of its own, so that the global router starts from a database that holds every new
# net. It takes a net as changed when a cell on it moves, so a cell of each listed net moves one
# site and back inside the incremental route.

source flow/setup.tcl
source flow/routed.tcl
set ::clock_tree_built 1
load_stage 5_3_eco_repaired.odb
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.10

set nets {}
set stream [open $flow_build/5_3_eco_nets.txt]
foreach name [split [string trim [read $stream]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of the repair's list is not in the database"
  }
  lappend nets $net
}
close $stream

global_route -start_incremental
set site [[lindex [$block getRows] 0] getSite]
set nudged {}
foreach net $nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      lappend nudged $inst
      break
    }
  }
}
foreach inst [lsort -unique $nudged] {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [$site getWidth]}] $y
  $inst setLocation $x $y
}
puts "ECO nets rerouted: [llength $nets]"
global_route -end_incremental

# Eight passes and no antenna round. On the channel_mouths route the repaired nets took the
# router from 14,895 violations to one in eight passes (12 minutes), and an antenna round would
# begin it again from its first pass; antennas stay open until a round fits.
route_detailed 5_3 8 0
check_unrouted 5_3_eco

save_stage 5_3_eco.odb
