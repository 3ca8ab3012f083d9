# Antennas of a metal-only ECO: layer jumpers only, since a diode would be a new cell
# A session of its own, started from the routing stage's database. The detailed router can take a
# neighbour of the changed nets round a longer way over the ratio (one net on release 2.0's
# database, rerouted by the router's DRC repair). Such a net loses its wires, the global router
# gives it guides again with the rest held as routed, repair_antennas puts a jumper to a higher
# layer into its route near the gate, and the detailed router routes it.

source flow/setup.tcl
source flow/routed.tcl
set ::clock_tree_built 1
load_stage 7_1_eco.odb
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.10
}

proc violating_nets {report} {
  check_antennas -report_file $report
  set nets {}
  set stream [open $report]
  set net ""
  foreach line [split [read $stream] \n] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set net $name
    } elseif {[string match *VIOLATED* $line] && $net ne "" && [lsearch $nets $net] < 0} {
      lappend nets $net
    }
  }
  close $stream
  return $nets
}

set round 0
set nets [violating_nets $flow_build/7_2_eco_antennas_0.rpt]
puts "antenna nets after routing: [llength $nets] [lsort $nets]"
while {[llength $nets] && $round < 3} {
  incr round
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -congestion_iterations 50 -allow_congestion
  repair_antennas -jumper_only -ratio_margin 30
  detailed_route -output_drc $flow_build/7_2_eco_drc.rpt -output_maze $flow_build/7_2_eco_maze.log \
    -droute_end_iter 8 -verbose 1
  set nets [violating_nets $flow_build/7_2_eco_antennas_$round.rpt]
  puts "antenna nets after jumper round $round: [llength $nets] [lsort $nets]"
}
check_antennas -report_file $flow_build/7_2_eco_antennas.rpt
check_unrouted 7_2_eco
if {[llength $nets]} {
  save_stage 7_2_eco_failed.odb
  error "antenna violations remain after $round jumper rounds: $nets"
}
save_stage 7_2_eco.odb
