# Post-route repair on extracted parasitics
# SRAM clock arrivals, slew, capacitance, setup and hold are repaired on the detailed route's own
# parasitics; only the new and resized cells move, and every net whose pins changed loses its
# wires and is routed again.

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
global_route -start_incremental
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

# Nets whose pins changed lose their wires and go back to the global router. It takes a net as
# changed when a cell on it moves: on the channel_mouths route, marking the nets by connecting a
# pin again left 77 new nets without guides or wires (opens at sign-off), so a cell of each net
# moves one site and back.
set nets $clock_nets
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets $net
    }
  }
}
set nets [lsort -unique $nets]
set site [[lindex [$block getRows] 0] getSite]
set nudged {}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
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
# router from 23,133 violations to 1,155 in five passes (25 minutes, the fifth alone 9), and an
# antenna round would begin it again from its first pass; antennas stay open until a round fits.
route_detailed 5_3 8 0
check_unrouted 5_3_eco

save_stage 5_3_eco.odb
