# Post-route repair on extracted parasitics
# SRAM clock arrivals, clock leaf slew, slew and capacitance, setup and hold are repaired on the
# detailed route's own parasitics, and antenna diodes go in on its wires; only the new and resized
# cells move, and every net whose pins changed loses its wires. flow/eco_route.tcl routes those
# nets again in a session of its own.

source flow/setup.tcl
source flow/routed.tcl
set ::clock_tree_built 1
# A round repairs ECO_INPUT (a routed stage with its extracted parasitics) into ECO_STAGE.
set eco_input $::env(ECO_INPUT)
set eco_stage $::env(ECO_STAGE)
load_stage $eco_input.odb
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
# reach their pins (RSZ-0074 in rebuffering, GRT-0703), so no global route is open here: the
# routing session routes the changed nets afterwards.
# The estimates take the correlated wire model of flow/wire_rc.tcl (1.3 times the platform's
# capacitance, per corner).
estimate_parasitics -placement
read_extracted $flow_build/$eco_input
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair
# Only moves that leave every unchanged cell on its nets: new buffers and resized cells. Removing
# a buffer, swapping a cell's input pins or cloning a gate would move pins between nets while
# their old wires stay.
source flow/macro_clocks.tcl
set clock_nets [macro_clock_feeds {core_clk 0.6 lane_clk0 0.5 lane_clk1 0.5 lane_clk2 0.5 lane_clk3 0.5}]
# The specification allows 150 ps of clock slew at the typical corner; 160 ps at the slow corner
# leaves margin for the corner's difference.
source flow/clock_leaves.tcl
lappend clock_nets {*}[clock_leaf_buffers 0.160 40]
# A clock buffer moved to another net leaves both nets' extracted figures without its pin, and
# repair_design then stopped with EST-0104 (inconsistent parasitics state) on the closure run's
# second round. The estimates are made again and the extraction read back over them.
estimate_parasitics -placement
read_extracted $flow_build/$eco_input
# A 20% margin on slew and capacitance: the nets that this round changes are judged on estimates,
# and on run eco_rounds the second round's fanout buffers drove up to 618 fF once routed.
repair_design -slew_margin 20 -cap_margin 20
puts "After repair_design: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance, [sta::max_fanout_violation_count] fanout violations"
sta::redirect_file_begin $flow_build/${eco_stage}_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
source flow/drive_repair.tcl
drive_repair
puts "After drive repair: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance, [sta::max_fanout_violation_count] fanout violations"
# Setup by resizing alone. A buffer that the repair puts into an extracted net replaces that
# net's routed capacitance by two estimates, so every split looks like a gain: on run eco_rounds
# the two rounds strung 29 and 27 sg13g2_buf_1 in series on two paths, and the second chain made
# the worst path at sign-off (-1.606 ns).
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_passes 20 -sequence "sizeup" \
  -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
# Hold is repaired at the slow and fast corners only. At a margin of 0.03 ns, run eco_rounds
# read -0.016 ns at the typical corner and -0.126 ns at the slow one, where the rerouting after
# the repair lengthened nets; the margin is now 0.05 ns.
repair_timing -hold -hold_margin 0.05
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
# neither guides nor wires on the channel_mouths route (opens at sign-off): the incremental global
# route never took them. The routing session runs the global router in full instead.
set nets $clock_nets
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets $net
    }
  }
}
proc strip_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
strip_wires [by_name $nets]

# Antennas of the detailed route
# The detailed route leaves nets over the antenna ratio (386 on the channel_mouths route), and the
# repair's rerouting adds few. Diodes go in here, on the wires as routed, so that their nets are
# routed once with the rest; an antenna round after the routing session would begin the router
# again from its first pass. Nets that lost their wires above are not judged here.
foreach inst [$block getInsts] {
  set before([$inst getName]) 1
}
repair_antennas sg13g2_antennanp -ratio_margin 30 -iterations 1
set diodes 0
foreach inst [$block getInsts] {
  if {![info exists before([$inst getName])]} {
    incr diodes
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
}
global_connect
check_placement -verbose
puts "Antenna diodes: $diodes"
set nets [by_name $nets]
strip_wires $nets

set stream [open $flow_build/${eco_stage}_nets.txt w]
foreach net $nets {
  puts $stream [$net getName]
}
close $stream
puts "ECO nets to route: [llength $nets]"

save_stage ${eco_stage}_repaired.odb
