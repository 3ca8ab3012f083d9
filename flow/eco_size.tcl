# Last setup and hold repair on the routed database: weak drivers on the failing paths sized up in
# place, and a delay cell ahead of each hold endpoint under the margin
# On run release the second repair round's changes left the write data of the track memories at
# -0.364 ns (sign-off and the flow's own extraction agreed): on each path a sg13g2_buf_1 or
# sg13g2_inv_1 drove about 190 to 250 fF of routed wire and took 1.1 to 1.9 ns. The repair round
# of flow/eco.tcl, run on that database, stopped with a segmentation fault inside the global
# router's callback when its resizer swapped a cell (grt::GlobalRouter::addDirtyNet), so this stage
# does the moves itself. Every buffer or inverter of drive 1 or 2 on a path with less than 0.05 ns
# of setup slack, whose output net carries more than 80 fF, becomes the drive-4 cell (drive 8 above
# 180 fF), for up to four passes. On run release2 the routed lane 1 write data into elastic buffer
# 1 read -0.022 ns of hold at the fast corner, so each endpoint under 0.03 ns of hold slack with
# at least 0.5 ns of setup slack gets a sg13g2_dlygate4sd1_1 on its own branch of the net. Only
# the new and sized cells move in legalisation, their nets lose their wires, and the global and
# detailed routers route them while every other wire stays (as in flow/route_fix.tcl).

source flow/setup.tcl
source flow/routed.tcl
set ::clock_tree_built 1
set input $::env(SIZE_INPUT)
set stage $::env(SIZE_STAGE)
load_stage $input.odb
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.10
}
estimate_parasitics -placement
read_extracted $flow_build/$input
report_worst_slack -max
report_worst_slack -min

# Pin and wire capacitance of a pin's net at the slow corner, in fF
proc net_load {pin} {
  set net [get_nets -of_objects $pin]
  return [expr {[$net capacitance [sta::find_scene slow] max] * 1e15}]
}

set sized {}
for {set pass 0} {$pass < 4} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0.05]
  if {![llength $paths]} {
    break
  }
  set changed 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv)_([12])$} $master - kind drive]} {
        continue
      }
      set load [net_load $pin]
      if {$load <= 80} {
        continue
      }
      if {$inst in $sized} {
        continue
      }
      set target sg13g2_${kind}_[expr {$load > 180 ? 8 : 4}]
      $inst swapMaster [[ord::get_db] findMaster $target]
      lappend sized $inst
      puts [format "pass %d: %s %s -> %s, %.1f fF, path slack %.3f ns" $pass [$inst getName] $master \
        $target $load [get_property $path slack]]
      incr changed
    }
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
  read_extracted $flow_build/$input
  report_worst_slack -max
}
set sized [by_name $sized]
puts "cells sized: [llength $sized]"
report_worst_slack -max
report_worst_slack -min

# Hold endpoints under the margin
# Path ends are freed by the next timing query, so the endpoints are collected first.
set hold_margin 0.03
set setup_guard 0.5
set endpoints [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $hold_margin] {
  set pin [get_property $path endpoint]
  dict set endpoints [get_full_name $pin] $pin
}
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
set inserted {}
dict for {name pin} $endpoints {
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {$setup < $setup_guard} {
    puts [format "hold %s: %.3f ns, left alone with %.3f ns of setup slack" $name $hold $setup]
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set index [llength $inserted]
  set inst [odb::dbInst_create $block $delay_master hold_eco_$index]
  set branch [odb::dbNet_create $block hold_eco_net_$index]
  $iterm disconnect
  $iterm connect $branch
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $branch
  lassign [$iterm getAvgXY] - x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend inserted $inst
  puts [format "hold %s: %.3f ns, %.3f ns of setup slack, %s on its branch of %s" $name $hold $setup \
    [$inst getName] [$net getName]]
}
puts "delay cells inserted: [llength $inserted]"
estimate_parasitics -placement
read_extracted $flow_build/$input
report_worst_slack -max
report_worst_slack -min

set moved [concat $sized $inserted]
if {![llength $moved]} {
  close [open $flow_build/${stage}_drc.rpt w]
  save_stage $stage.odb
} else {
  # Only the new and sized cells move
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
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

  # Their nets lose their wires and are routed again, with antenna rounds
  set nets {}
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets $net
      }
    }
  }
  foreach net [by_name $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Nets rerouted: [llength [by_name $nets]]"
  pin_access
  global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $flow_build/${stage}_congestion.rpt
  route_detailed $stage 16 2
  check_unrouted $stage
  save_stage $stage.odb
}
