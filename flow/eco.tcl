# Post-route repair on extracted parasitics
# We repair setup and hold on the detailed route's own parasitics, let only the new and resized
# cells move, strip the wires of every net whose pins changed, and route those nets again.

source flow/setup.tcl
source flow/routed.tcl
set ::clock_tree_built 1
load_stage 5_2_detail_route.odb
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.10
read_extracted $flow_build/5_2_detail_route
report_worst_slack -max
report_worst_slack -min
report_tns

# Cells as routed
foreach inst [$block getInsts] {
  set routed([$inst getName]) [[$inst getMaster] getName]
}

# Repair
global_route -start_incremental
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin 0.03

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

# Nets whose pins changed lose their wires
set stripped 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr stripped
    }
  }
}
puts "ECO nets stripped: $stripped"
global_route -end_incremental

route_detailed 5_3 10 1

save_stage 5_3_eco.odb
