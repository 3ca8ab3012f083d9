# Clock insertion delay and skew at every sink, one corner and mode a session

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set results $::env(CLOCK_RESULTS)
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
read_db $::env(CLOCK_ODB)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)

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
    error "$bare loaded nets have no parasitics in $::env(CLOCK_SPEF)"
  }
  set parasitics "spef [file tail $::env(CLOCK_SPEF)]"
} else {
  source $platform_dir/setRC.tcl
  set_routing_layers -signal Metal2-Metal5
  estimate_parasitics -placement
  set parasitics "estimate from placement"
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Sinks
# A sink is a register or macro clock pin that one clock reaches. Clock gates are left out, since
# their output is a clock and the registers behind them are counted instead.
proc drives_clock {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

set sinks {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    continue
  }
  if {[llength $clocks] > 1} {
    error "[get_full_name $pin] is reached by [llength $clocks] clocks in mode $mode"
  }
  set inst [get_cells -of_objects $pin]
  if {[drives_clock $inst]} {
    continue
  }
  set clock [get_full_name $clocks]
  lappend sinks $pin
  set clock_of($pin) $clock
  set macro_of($pin) [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
}
puts "$mode $corner: [llength $sinks] sinks, parasitics: $parasitics"

# Latency, late, rising edge
# It counts from the clock edge at the driver that the SDC puts in front of every input port.
proc latency {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# Leaf fanout
# Before the tree is built one net drives every register of a domain, so the largest leaf net
# shows whether there is a tree at all.
proc leaf_fanout {pin} {
  set net [get_nets -of_objects $pin]
  set name [get_full_name $net]
  if {![info exists ::net_loads($name)]} {
    set ::net_loads($name) [llength [get_pins -of_objects $net -filter "direction == input"]]
  }
  return $::net_loads($name)
}

set all {}
set registers {}
set macro_pins {}
set widest {}
foreach pin $sinks {
  set clock $clock_of($pin)
  set time [latency $pin]
  set arrival($pin) $time
  dict lappend all $clock $time
  if {$macro_of($pin)} {
    dict lappend macro_pins $clock $pin
  } else {
    dict lappend registers $clock $time
  }
  set fanout [leaf_fanout $pin]
  if {![dict exists $widest $clock] || $fanout > [lindex [dict get $widest $clock] 0]} {
    dict set widest $clock [list $fanout [get_full_name [get_nets -of_objects $pin]]]
  }
}

# Macro clock against its capture registers
# The registers that take a macro's read data are the endpoints of the paths that start at its
# clock pin. Positive offset means the macro is clocked after the earliest of them.
# Rows: clock (one a clock), macro (one an SRAM clock pin) and path (the insertion split of the
# earliest and latest sink: sinks holds the cell count, min_ns the wire delay, max_ns the cell
# delay, skew_ns the arrival and offset_ns the port's share).
set stream [open $results w]
puts $stream [join {kind mode corner clock name sinks macros min_ns max_ns skew_ns register_skew_ns offset_ns fanout note} \t]
set offsets {}
foreach clock [dict keys $all] {
  if {![dict exists $macro_pins $clock]} {
    continue
  }
  foreach pin [dict get $macro_pins $clock] {
    set paths [find_timing_paths -from $pin -path_delay max -group_path_count 1000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set captures {}
    foreach path $paths {
      set capture [get_property $path endpoint_clock_pin]
      if {$capture ne "" && $capture ne "NULL" && [info exists arrival($capture)]} {
        lappend captures $arrival($capture)
      }
    }
    if {![llength $captures]} {
      puts $stream [join [list macro $mode $corner $clock [get_full_name $pin] 0 1 \
        $arrival($pin) $arrival($pin) 0 - - - "no read data"] \t]
      continue
    }
    set earliest [tcl::mathfunc::min {*}$captures]
    set latest [tcl::mathfunc::max {*}$captures]
    set offset [expr {$arrival($pin) - $earliest}]
    dict lappend offsets $clock $offset
    puts $stream [join [list macro $mode $corner $clock [get_full_name $pin] [llength $captures] 1 \
      [format %.4f $earliest] [format %.4f $latest] [format %.4f [expr {$latest - $earliest}]] - \
      [format %.4f $offset] - [format "macro at %.4f" $arrival($pin)]] \t]
  }
}

# One row a clock
foreach clock [dict keys $all] {
  set times [dict get $all $clock]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set register_skew -
  if {[dict exists $registers $clock]} {
    set values [dict get $registers $clock]
    set register_skew [format %.4f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
  set offset -
  if {[dict exists $offsets $clock]} {
    set offset [format %.4f [tcl::mathfunc::max {*}[dict get $offsets $clock]]]
  }
  set macro_count 0
  if {[dict exists $macro_pins $clock]} {
    set macro_count [llength [dict get $macro_pins $clock]]
  }
  lassign [dict get $widest $clock] fanout net
  puts $stream [join [list clock $mode $corner $clock $clock [llength $times] $macro_count \
    [format %.4f $low] [format %.4f $high] [format %.4f [expr {$high - $low}]] $register_skew $offset \
    $fanout "$parasitics, widest leaf $net"] \t]
}

# Insertion split into wire and cell delay
# The clock path to the earliest and the latest sink of each clock, walked back from the sink:
# each net's share (driver output to load pin) counts as wire, each cell's (clock input to
# output) as cell. What lies ahead of the first cell (the port's driving cell and its wire)
# counts as port.
proc clock_input {inst before} {
  set best ""
  set best_time ""
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || abs($time) > 1e6 || $time > $before + 1e-6} {
      continue
    }
    if {$best_time eq "" || $time > $best_time} {
      set best $pin
      set best_time $time
    }
  }
  if {$best eq ""} {
    error "no clock input with an arrival on [get_full_name $inst]"
  }
  return $best
}

proc insertion_split {pin} {
  set wire 0.0
  set cell 0.0
  set levels 0
  set current $pin
  set time [latency $pin]
  while {1} {
    set net [get_nets -of_objects $current]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      if {![llength [get_ports -quiet -of_objects $net]]} {
        error "clock net [get_full_name $net] has no driver"
      }
      return [list $wire $cell $time $levels]
    }
    set driver_time [get_property $driver arrival_max_rise]
    set wire [expr {$wire + $time - $driver_time}]
    set input [clock_input [get_cells -of_objects $driver] $driver_time]
    set input_time [get_property $input arrival_max_rise]
    set cell [expr {$cell + $driver_time - $input_time}]
    incr levels
    set current $input
    set time $input_time
    if {$levels > 64} {
      error "clock path to [get_full_name $pin] is over 64 cells deep"
    }
  }
}

foreach clock [dict keys $all] {
  set earliest ""
  set latest ""
  foreach pin $sinks {
    if {$clock_of($pin) ne $clock} {
      continue
    }
    if {$earliest eq "" || $arrival($pin) < $arrival($earliest)} {
      set earliest $pin
    }
    if {$latest eq "" || $arrival($pin) > $arrival($latest)} {
      set latest $pin
    }
  }
  foreach {which pin} [list earliest $earliest latest $latest] {
    lassign [insertion_split $pin] wire cell port levels
    puts $stream [join [list path $mode $corner $clock [get_full_name $pin] $levels - \
      [format %.4f $wire] [format %.4f $cell] [format %.4f $arrival($pin)] - [format %.4f $port] - $which] \t]
  }
}
close $stream
puts "results in $results"
