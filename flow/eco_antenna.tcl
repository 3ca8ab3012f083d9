# Antenna rounds on a repair round's route
# A session of its own, started from the routing session's database: in a session that holds a
# global route, repair_antennas changed the guides of the nets that it gave diodes, and the
# router then stopped on them (DRT-0352, input route guides are congested, on the second round's
# route of channel_mouths). Here each round puts in its diodes first, then the nets that got one
# lose their wires and are routed as flow/eco_route.tcl routes the repair's nets: a full global
# route for guides, and the detailed router with every other wire held (flow/wire_hold.tcl)
# unless ECO_HOLD_WIRES is 0.

source flow/setup.tcl
source flow/routed.tcl
source flow/wire_hold.tcl
set ::clock_tree_built 1
set eco_stage $::env(ECO_STAGE)
set antenna_rounds $::env(ECO_ANTENNA_ROUNDS)
set hold [expr {[info exists ::env(ECO_HOLD_WIRES)] ? $::env(ECO_HOLD_WIRES) : 1}]
# One round a session: the router keeps a net that it once read as FIXED fixed for the rest of
# its session, so a second round's diode nets would stay without wires. A later round starts
# from the database of the round before it (ECO_ANTENNA_FROM).
set antenna_input [expr {[info exists ::env(ECO_ANTENNA_FROM)] ? $::env(ECO_ANTENNA_FROM) : "${eco_stage}_routed"}]
load_stage $antenna_input.odb
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.10
}

if {$antenna_rounds > 0 && [check_antennas]} {
  foreach inst [$block getInsts] {
    set before([$inst getName]) 1
  }
  repair_antennas sg13g2_antennanp -ratio_margin 30
  set diode_nets {}
  foreach inst [$block getInsts] {
    if {![info exists before([$inst getName])]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend diode_nets $net
        }
      }
    }
  }
  set diode_nets [lsort -unique $diode_nets]
  puts "Antenna round, [expr {$antenna_rounds - 1}] more at most: [llength $diode_nets] nets with new diodes"
  global_connect
  foreach net $diode_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set held [expr {$hold ? [hold_wires $diode_nets] : [dict create]}]
  pin_access
  global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $flow_build/${eco_stage}_antenna_congestion.rpt
  route_held $eco_stage held 8
}
set left [check_antennas -report_file $flow_build/${eco_stage}_antennas.rpt]
save_stage ${eco_stage}_antenna.odb
if {$antenna_rounds > 1 && $left} {
  set ::env(ECO_ANTENNA_ROUNDS) [expr {$antenna_rounds - 1}]
  set ::env(ECO_ANTENNA_FROM) ${eco_stage}_antenna
  exec openroad -exit -no_init -threads [thread_count] \
    -log $flow_build/${eco_stage}_antenna_$antenna_rounds.log flow/eco_antenna.tcl \
    > $flow_build/${eco_stage}_antenna_$antenna_rounds.out 2>@1
}
