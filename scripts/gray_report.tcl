# Gray pointer bits from launch register to first synchronizer stage, one corner a session

set corner $::env(GRAY_CORNER)
set results $::env(GRAY_RESULTS)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Libraries of one corner
if {$corner eq "slow"} {
  set cell_lib sg13g2_stdcell_slow_1p08V_125C
  set sram_suffix slow_1p08V_125C
} elseif {$corner eq "fast"} {
  set cell_lib sg13g2_stdcell_fast_1p32V_m40C
  set sram_suffix fast_1p32V_m55C
} else {
  error "unknown corner $corner"
}
read_liberty $platform_dir/lib/$cell_lib.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_$sram_suffix.lib
}

# Design and parasitics
read_db $::env(GRAY_ODB)
if {[info exists ::env(GRAY_SPEF)] && $::env(GRAY_SPEF) ne ""} {
  read_spef $::env(GRAY_SPEF)

  # A net left out of the SPEF would be timed as bare pins.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [sta::redirect_string_end]
  set bare 0
  foreach name [lrange [split [string trim $unannotated] \n] 1 end] {
    set driver [get_pins -quiet [string trim $name]]
    if {![llength $driver]} {
      set driver [get_ports -quiet [string trim $name]]
    }
    if {[llength $driver] && [llength [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]]} {
      incr bare
    }
  }
  if {$bare} {
    error "$bare loaded nets have no parasitics in $::env(GRAY_SPEF)"
  }
  set parasitics "spef [file tail $::env(GRAY_SPEF)]"
} else {
  source $platform_dir/setRC.tcl
  set_routing_layers -signal Metal2-Metal5
  estimate_parasitics -placement
  set parasitics "estimate from placement"
}

# Launch registers
# Every Gray register of a gray_pointer instance; the bus is the instance, the bit its index.
set launches {}
foreach inst [get_cells *] {
  if {[regexp {\.u_(wr|rd)_ptr\.gray\[\d+\]} [get_full_name $inst]]} {
    lappend launches $inst
  }
}
if {![llength $launches]} {
  error "no Gray pointer registers found"
}

# Capture registers
# A Gray bit leaves its register as a plain net, perhaps buffered, so the capture register is the
# register whose D pin is reached from Q through buffers and inverters alone. Each register found
# comes with the hops walked to reach it, a driver and a load pin each.
proc follow {driver {walked {}}} {
  set found {}
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set inst [get_cells -of_objects $pin]
    set cell [get_lib_cells -quiet -of_objects $inst]
    if {$cell eq ""} {
      continue
    }
    set hops [concat $walked [list [list $driver $pin]]]
    if {[$cell is_buffer] || [$cell is_inverter]} {
      lappend found {*}[follow [get_pins -of_objects $inst -filter "direction == output"] $hops]
    } elseif {[get_property $pin lib_pin_name] eq "D"} {
      lappend found [list $inst $hops]
    }
  }
  return $found
}

set pairs {}
foreach launch $launches {
  set name [get_full_name $launch]
  if {![regexp {^(.*)\.gray\[(\d+)\]} $name -> bus bit]} {
    error "can't read the bus and bit of $name"
  }
  lappend pairs [list $bus $bit $launch [follow [get_pins -of_objects $launch -filter "lib_pin_name == Q"]]]
}

# Clocks
# The clock tree is taken as built once no leaf net of these registers drives more than 32 pins.
# Before that the clocks stay ideal, so the spread holds no launch clock skew.
set widest 0
foreach pair $pairs {
  foreach inst [list [lindex $pair 2] {*}[lmap found [lindex $pair 3] {lindex $found 0}]] {
    set clock_pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == CLK"]
    if {![llength $clock_pin]} {
      continue
    }
    set loads [llength [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == input"]]
    set widest [expr {max($widest, $loads)}]
  }
}
if {$widest <= 32} {
  set ::clock_tree_built 1
  set propagated 1
  set clocks "propagated"
} else {
  set propagated 0
  set clocks "ideal, no clock tree (a leaf net drives $widest pins)"
}
read_sdc constraints/func.sdc
puts "$corner: [llength $launches] Gray registers, parasitics: $parasitics, clocks: $clocks"

# Arrival of each bit
# The delay is the data arrival at the capture D pin less the clock arrival at the launch register,
# which is what set_max_delay -ignore_clock_latency bounds. Both transitions are kept for the spread.
# An ideal clock arrives at zero, whatever the pin property says.
proc clock_of {inst} {
  set names {}
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      foreach clock [get_property $pin clocks] {
        lappend names [get_full_name $clock]
      }
    }
  }
  if {[llength [lsort -unique $names]] != 1} {
    return ""
  }
  return [lindex $names 0]
}

proc arrival {from to transition} {
  set paths [find_timing_paths -from $from -${transition}_to $to -path_delay max -group_path_count 1 \
    -endpoint_path_count 1]
  if {![llength $paths]} {
    error "no $transition path from [get_full_name $from] to [get_full_name $to]"
  }
  return [sta::time_sta_ui [[[lindex $paths 0] path] arrival]]
}

# Wire of each bit
# Routed length by layer from each hop's driver to its load, leaving out branches to other loads
# (the scan chain, local logic), and the distance between the two registers. The router writes
# each segment as a path of its own, so the way from pin to pin is found by geometry. A segment
# counts its length less its width, about its centre line.
proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre {inst} {
  set box [[sta::sta_to_db_inst $inst] getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Shapes of a net's wire: layers, box, length
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        lappend shapes [list [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] $edges 0.0]
      } else {
        set length [to_um [expr {max([$box getDX], [$box getDY]) - min([$box getDX], [$box getDY])}]]
        lappend shapes [list [list [[$shape cget -layer] getName]] $edges $length]
      }
    }
  }
  return $shapes
}

proc hop_wire {driver load} {
  set net [[sta::sta_to_db_pin $driver] getNet]
  set shapes [wire_shapes $net]
  if {![llength $shapes]} {
    return {}
  }

  # Pins, as two more shapes at the end of the list
  foreach pin [list $driver $load] {
    set iterm [sta::sta_to_db_pin $pin]
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend layers [[$geometry getTechLayer] getName]
      }
    }
    set box [$iterm getBBox]
    lappend shapes [list [lsort -unique $layers] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0.0]
  }
  set count [llength $shapes]
  set start [expr {$count - 2}]
  set target [expr {$count - 1}]

  # Breadth-first from the driver over shapes that share a layer and touch. The routed net is a
  # tree, so the way found is the one that carries the signal.
  set reached [dict create $start $start]
  set queue [list $start]
  while {[llength $queue] && ![dict exists $reached $target]} {
    set queue [lassign $queue index]
    lassign [lindex $shapes $index] layers box
    lassign $box x1 y1 x2 y2
    for {set other 0} {$other < $count} {incr other} {
      if {[dict exists $reached $other]} {
        continue
      }
      lassign [lindex $shapes $other] other_layers other_box
      lassign $other_box u1 v1 u2 v2
      if {$u1 > $x2 || $x1 > $u2 || $v1 > $y2 || $y1 > $v2} {
        continue
      }
      foreach layer $layers {
        if {$layer in $other_layers} {
          dict set reached $other $index
          lappend queue $other
          break
        }
      }
    }
  }
  if {![dict exists $reached $target]} {
    error "no wire of [$net getName] joins [get_full_name $driver] to [get_full_name $load]"
  }

  set lengths {}
  for {set index [dict get $reached $target]} {$index != $start} {set index [dict get $reached $index]} {
    lassign [lindex $shapes $index] layers - length
    if {[llength $layers] == 1} {
      set lengths [add_length $lengths [lindex $layers 0] $length]
    }
  }
  return $lengths
}

proc add_length {lengths layer length} {
  if {[dict exists $lengths $layer]} {
    set length [expr {[dict get $lengths $layer] + $length}]
  }
  dict set lengths $layer $length
  return $lengths
}

set stream [open $results w]
puts $stream [join {corner bus bit launch capture launch_clock capture_clock clock_ns rise_ns fall_ns delay_ns
  distance_um cells wire_um layers nets_um branches note} \t]
foreach pair $pairs {
  lassign $pair bus bit launch captures
  set launch_clock [clock_of $launch]
  set crossing {}
  foreach found $captures {
    set capture_clock [clock_of [lindex $found 0]]
    if {$capture_clock ne "" && $capture_clock ne $launch_clock} {
      lappend crossing $found
    }
  }
  if {[llength $crossing] != 1} {
    puts $stream [join [list $corner $bus $bit [get_full_name $launch] - $launch_clock - - - - - - - - - - - \
      "[llength $crossing] capture registers in another domain"] \t]
    continue
  }
  lassign [lindex $crossing 0] capture hops
  set note "$parasitics; clocks $clocks"
  if {![string match *sync* [get_full_name $capture]]} {
    set note "capture register is not a synchronizer stage"
  }
  set clock_pin [get_pins -of_objects $launch -filter "lib_pin_name == CLK"]
  set d_pin [get_pins -of_objects $capture -filter "lib_pin_name == D"]
  set clock_time 0.0
  if {$propagated} {
    set clock_time [get_property $clock_pin arrival_max_rise]
  }
  set rise [arrival $clock_pin $d_pin rise]
  set fall [arrival $clock_pin $d_pin fall]
  set delay [expr {max($rise, $fall) - $clock_time}]

  lassign [centre $launch] launch_x launch_y
  lassign [centre $capture] capture_x capture_y
  set distance [expr {abs($launch_x - $capture_x) + abs($launch_y - $capture_y)}]
  set lengths {}
  set cells {}
  foreach hop $hops {
    lassign $hop driver load
    dict for {layer length} [hop_wire $driver $load] {
      set lengths [add_length $lengths $layer $length]
    }
    if {$load ne [lindex $hops end 1]} {
      lappend cells [get_name [get_lib_cells -of_objects [get_cells -of_objects $load]]]
    }
  }

  # The whole nets on the path, with their branches to other loads
  set nets_wire 0.0
  set branches 0
  foreach hop $hops {
    set net [[sta::sta_to_db_pin [lindex $hop 0]] getNet]
    foreach shape [wire_shapes $net] {
      set nets_wire [expr {$nets_wire + [lindex $shape 2]}]
    }
    incr branches [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 2}]
  }

  set wire 0.0
  set layers {}
  foreach layer [lsort [dict keys $lengths]] {
    set wire [expr {$wire + [dict get $lengths $layer]}]
    lappend layers "$layer=[format %.1f [dict get $lengths $layer]]"
  }
  if {![llength $layers]} {
    set layers -
  }
  if {![llength $cells]} {
    set cells -
  }
  puts $stream [join [list $corner $bus $bit [get_full_name $launch] [get_full_name $capture] \
    $launch_clock [clock_of $capture] [format %.4f $clock_time] [format %.4f $rise] [format %.4f $fall] \
    [format %.4f $delay] [format %.1f $distance] [join $cells ,] [format %.1f $wire] [join $layers ,] \
    [format %.1f $nets_wire] $branches $note] \t]
}
close $stream
puts "results in $results"
