# Last setup repair on the routed database: weak drivers on the failing paths sized up in place
# On run release the second repair round's changes left the write data of the track memories at
# -0.364 ns (sign-off and the flow's own extraction agreed): on each path a sg13g2_buf_1 or
# sg13g2_inv_1 drove about 190 to 250 fF of routed wire and took 1.1 to 1.9 ns. The repair round
# of flow/eco.tcl, run on that database, stopped with a segmentation fault inside the global
# router's callback when its resizer swapped a cell (grt::GlobalRouter::addDirtyNet), so this stage
# does the one move that those paths need, itself: every buffer or inverter of drive 1 or 2 on a
# path with less than 0.05 ns of setup slack, whose output net carries more than 80 fF, becomes
# the drive-4 cell (drive 8 above 180 fF), for up to four passes. Only those cells move in
# legalisation, their nets lose their wires, and the global and detailed routers route them while
# every other wire stays (as in flow/route_fix.tcl).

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
        $target $load [expr {[get_property $path slack] * 1e9}]]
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
set sized [lsort -unique $sized]
puts "cells sized: [llength $sized]"
report_worst_slack -max
report_worst_slack -min
if {![llength $sized]} {
  close [open $flow_build/${stage}_drc.rpt w]
  save_stage $stage.odb
  return
}

# Only the sized cells move
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $sized} {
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
foreach inst $sized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets $net
    }
  }
}
foreach net [lsort -unique $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets rerouted: [llength [lsort -unique $nets]]"
pin_access
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $flow_build/${stage}_congestion.rpt
route_detailed $stage 16 2
check_unrouted $stage
save_stage $stage.odb
