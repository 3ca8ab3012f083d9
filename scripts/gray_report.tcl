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
# register whose D pin is reached from Q through buffers and inverters alone.
proc follow {net} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [get_cells -of_objects $pin]
    set cell [get_lib_cells -quiet -of_objects $inst]
    if {$cell eq ""} {
      continue
    }
    if {[$cell is_buffer] || [$cell is_inverter]} {
      set out [get_pins -of_objects $inst -filter "direction == output"]
      lappend found {*}[follow [get_nets -of_objects $out]]
    } elseif {[get_property $pin lib_pin_name] eq "D"} {
      lappend found $inst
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
  set q [get_pins -of_objects $launch -filter "lib_pin_name == Q"]
  lappend pairs [list $bus $bit $launch [follow [get_nets -of_objects $q]]]
}

# Clocks
# The clock tree is taken as built once no leaf net of these registers drives more than 32 pins.
# Before that the clocks stay ideal, so the spread holds no launch clock skew.
set widest 0
foreach pair $pairs {
  foreach inst [list [lindex $pair 2] {*}[lindex $pair 3]] {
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

set stream [open $results w]
puts $stream [join {corner bus bit launch capture launch_clock capture_clock clock_ns rise_ns fall_ns delay_ns note} \t]
foreach pair $pairs {
  lassign $pair bus bit launch captures
  set launch_clock [clock_of $launch]
  set crossing {}
  foreach capture $captures {
    set capture_clock [clock_of $capture]
    if {$capture_clock ne "" && $capture_clock ne $launch_clock} {
      lappend crossing $capture
    }
  }
  if {[llength $crossing] != 1} {
    puts $stream [join [list $corner $bus $bit [get_full_name $launch] - $launch_clock - - - - - \
      "[llength $crossing] capture registers in another domain"] \t]
    continue
  }
  set capture [lindex $crossing 0]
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
  puts $stream [join [list $corner $bus $bit [get_full_name $launch] [get_full_name $capture] \
    $launch_clock [clock_of $capture] [format %.4f $clock_time] [format %.4f $rise] [format %.4f $fall] \
    [format %.4f $delay] $note] \t]
}
close $stream
puts "results in $results"
