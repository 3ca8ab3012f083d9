# Clock arrival at the registers and at the SRAM clock pins, per clock and corner

# Latency of every register clock pin from the sign-off arrival procedures, which leave out clock
# gates and macros. Sourced by a stage after its parasitics are set.
proc report_clock_arrivals {} {
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  puts [format "%-10s %-6s %6s %8s %8s %8s %8s" clock corner sinks min_ns max_ns mean_ns skew_ns]
  dict for {clock pins} $arrivals {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict lappend times $corner [expr {$seconds * 1e9}]
      }
    }
    dict for {corner values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "%-10s %-6s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner [llength $values] \
        $low $high $mean [expr {$high - $low}]]
    }
  }
}

# Each SRAM clock pin against the registers that capture its read data: the read path binds, so
# the macro must be clocked no later than those registers.
proc report_macro_clocks {} {
  puts [format "%-20s %-6s %-6s %9s %9s %9s %9s" pin clock corner macro_ns capture_min capture_max slack_ns]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach port {A B} {
      set clock_pin [get_pins -quiet [$inst getName]/${port}_CLK]
      if {![llength $clock_pin] || ![llength [get_pins -quiet [$inst getName]/${port}_DOUT*]]} {
        continue
      }
      set paths [find_timing_paths -from $clock_pin -path_delay max -group_path_count 200 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      set slack 1e9
      set captures {}
      foreach path $paths {
        set slack [expr {min($slack, [get_property $path slack])}]
        set capture [get_property $path endpoint_clock_pin]
        if {$capture ne "NULL" && $capture ne ""} {
          lappend captures $capture
        }
      }
      set macro [::clock_arrival::at_vertex [lindex [[lindex $clock_pin 0] vertices] 0] rise 1]
      dict for {clock corners} $macro {
        dict for {corner seconds} $corners {
          set times {}
          foreach capture $captures {
            set arrival [::clock_arrival::at_vertex [lindex [$capture vertices] 0] rise 1]
            if {[dict exists $arrival $clock $corner]} {
              lappend times [expr {[dict get $arrival $clock $corner] * 1e9}]
            }
          }
          if {![llength $times]} {
            continue
          }
          puts [format "%-20s %-6s %-6s %9.3f %9.3f %9.3f %9.3f" [get_full_name $clock_pin] $clock $corner \
            [expr {$seconds * 1e9}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $slack]
        }
      }
    }
  }
}
