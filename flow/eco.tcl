# Post-route repair on extracted parasitics
# SRAM clock arrivals, slew, capacitance, setup and hold are repaired on the detailed route's own
# parasitics; only the new and resized cells move, and every net whose pins changed loses its
# wires. flow/eco_route.tcl routes those nets again in a session of its own.

source flow/setup.tcl
source flow/routed.tcl
set ::clock_tree_built 1
load_stage 5_2_detail_route.odb
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.10

# Cells as routed
foreach inst [$block getInsts] {
  set routed([$inst getName]) [[$inst getMaster] getName]
}

# Parasitics
# Nets that the repair changes are estimated from their placement; the rest keep the extracted
# figures. Inside an incremental global route the repair stopped on nets whose guides did not
# reach their pins (RSZ-0074 in rebuffering, GRT-0703), so the repair runs first and the
# incremental route begins afterwards, with every changed net marked for it.
estimate_parasitics -placement
read_extracted $flow_build/5_2_detail_route
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair
# Only moves that leave every unchanged cell on its nets: new buffers and resized cells. Removing
# a buffer, swapping a cell's input pins or cloning a gate would move pins between nets while
# their old wires stay.
source flow/macro_clocks.tcl
set clock_nets [macro_clock_feeds {core_clk 0.6 lane_clk0 0.5 lane_clk1 0.5 lane_clk2 0.5 lane_clk3 0.5}]
repair_design
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_passes 20 \
  -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 0.03
report_worst_slack -max
report_worst_slack -min
report_tns

# Only new and resized cells move
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists routed($name)] || $routed($name) ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO cells: [llength $changed] new or resized"

# Nets whose pins changed lose their wires and are listed for the routing session
# (flow/eco_route.tcl). Routed in this session, 77 nets that the hold repair made were left with
# neither guides nor wires on the channel_mouths route (opens at sign-off), whether they were
# marked for the global router by connecting a pin again or by moving a cell, while the nets of
# the setup repair were routed. The router seems to have been set up during the setup repair and
# never to have known the later nets; a new session starts it from a database that holds them.
set nets $clock_nets
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets $net
    }
  }
}
set stream [open $flow_build/5_3_eco_nets.txt w]
foreach net [lsort -unique $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $stream [$net getName]
}
close $stream
puts "ECO nets to route: [llength [lsort -unique $nets]]"

save_stage 5_3_eco_repaired.odb
