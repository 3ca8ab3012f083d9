# Last router violations of the post-route repair, rerouted
# The second repair round's antenna rounds end after eight passes with what the router could not
# clear in ${input}_drc.rpt. On run wire_model that was 8 shorts of two signal nets with the VSS
# pin of EB2 on Metal4, at the buffer's edge in the lane 2/3 channel. Every signal net named in
# the report loses its wires, the global router runs in full (as in flow/eco_route.tcl) and the
# detailed router routes them again; the stage stops if any violation is left.

source flow/setup.tcl
source flow/routed.tcl
set ::clock_tree_built 1
set input $::env(FIX_INPUT)
set stage $::env(FIX_STAGE)
load_stage $input.odb
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.10
}

set stream [open $flow_build/${input}_drc.rpt]
set report [read $stream]
close $stream
set names {}
foreach line [split $report \n] {
  if {[regexp {^\s*srcs:} $line]} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      lappend names $name
    }
  } elseif {[regexp {violation type} $line] || [regexp {^\s*bbox} $line] || [string trim $line] eq ""} {
    continue
  } else {
    error "can't read line of ${input}_drc.rpt: $line"
  }
}
set nets {}
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of ${input}_drc.rpt is not in the database"
  }
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend nets $net
}
puts "Nets rerouted: [llength $nets] ([join [lmap net $nets {$net getName}] {, }])"

pin_access
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $flow_build/${stage}_congestion.rpt
route_detailed $stage 16 0
check_unrouted $stage

set stream [open $flow_build/${stage}_drc.rpt]
set left [regexp -all {violation type} [read $stream]]
close $stream
if {$left > 0} {
  save_stage ${stage}_failed.odb
  error "$left router violations left after the fix"
}
save_stage $stage.odb
