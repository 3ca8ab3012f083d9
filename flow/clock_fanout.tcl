# Clock nets over Liberty's fanout limit, split on the routed database
# Liberty's fanout limit of 8 binds clock nets too. Each clock buffer over it gets clones
# (split_clock_fanout, flow/clock_procs.tcl); only the clones move in legalization, and only the
# split nets are routed again.

source flow/setup.tcl
source flow/routed.tcl
set ::clock_tree_built 1
load_stage 5_5_route_fix.odb
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.10
}

# Split (flow/clock_procs.tcl). Since run closure the clock tree stage splits these nets before
# hold repair, so on a database from that stage this finds none; a post-route repair round that
# adds clock buffers could still make one.
source flow/clock_procs.tcl
lassign [split_clock_fanout 8] clones changed

# Only the clones move
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $clones} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Routing of the split nets
# As in the route fix stage: the split nets lose their wires, the global router runs in full, and
# the detailed router routes them while every other wire stays.
if {[llength $changed]} {
  foreach net [by_name $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  pin_access
  global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $flow_build/5_6_clock_fanout_congestion.rpt
  route_detailed 5_6_clock_fanout 16 0
  check_unrouted 5_6_clock_fanout
  set stream [open $flow_build/5_6_clock_fanout_drc.rpt]
  set left [regexp -all {violation type} [read $stream]]
  close $stream
  if {$left > 0} {
    save_stage 5_6_clock_fanout_failed.odb
    error "$left router violations left after the clock split"
  }
}

save_stage 5_6_clock_fanout.odb
