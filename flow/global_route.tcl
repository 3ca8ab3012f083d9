# SRAM antenna diodes, global route, repair on routed parasitics and antenna repair

source flow/setup.tcl
source flow/rebuffer_chains.tcl
set ::clock_tree_built 1
load_stage 4_4_shift_repair.odb
set block [ord::get_db_block]

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

proc add_diode {net x y} {
  set name "sram_diode_$::diode_count"
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr ::diode_count
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Diodes at the SRAMs
# The SRAM LEFs give their pins antenna gate and metal areas, so check_antennas judges the nets
# into them; the diodes are a margin on nets that cross the macro edge. Every SRAM input net gets
# a diode at the pin, and every gate that an SRAM output drives gets one beside it. Nets from tie
# cells are too short to need one.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}
        || [string match sg13g2_tie* [driver_master $net]]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $net {*}[center [$iterm getBBox]]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          add_diode $net {*}[center [[$load getInst] getBBox]]
        }
      }
    }
  }
}
puts "SRAM diodes: $diode_count"
global_connect
detailed_placement
check_placement -verbose

# Layers and capacity
# Clock nets route on Metal4 and Metal5 only. On all four layers they detoured through the crowded
# buffer channels, and lane 2's tree arrived 0.9 ns later than placed.
# Every layer keeps 10% back. Holding back 65% of Metal2 and 50% of Metal3 for the detailed router
# left 12,142 of overflow after five iterations, mostly where nets cross the macro rows beside the
# channels. With the clocks on two layers, 15% left 171 after 50 iterations, mostly at the east
# end of the lane 1 buffer and over the first pipeline.
# GLOBAL_ROUTE_ADJUSTMENTS (layer and fraction pairs) overrides the held-back capacity for a trial.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set adjustments {Metal2 0.10 Metal3 0.10 Metal4 0.10 Metal5 0.10}
if {[info exists ::env(GLOBAL_ROUTE_ADJUSTMENTS)]} {
  set adjustments $::env(GLOBAL_ROUTE_ADJUSTMENTS)
}
foreach {layer fraction} $adjustments {
  set_global_routing_layer_adjustment $layer $fraction
}

# A failed route is saved with its congestion markers for the layout viewer, then the stage stops.
pin_access
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $flow_build/5_1_congestion.rpt \
    -verbose} message]} {
  save_stage 5_1_global_route_failed.odb
  error $message
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on routed parasitics
# A 10% margin on slew and capacitance limits, for routes that come out longer than the model.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/5_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.03 -repair_tns 100
break_rebuffer_chains {estimate_parasitics -global_routing} -setup_margin 0.03 -repair_tns 100
repair_timing -hold -hold_margin 0.04
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/5_1_congestion_repair_timing.rpt

# Antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $flow_build/5_1_antennas.rpt

estimate_parasitics -global_routing
source flow/clock_report.tcl
report_clock_arrivals
report_macro_clocks
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 5_1_global_route.odb
