# Constraint checks of one sign-off mode on the placed design

source flow/setup.tcl
set mode $::env(CHECK_MODE)
read_db $flow_build/3_3_detail_place.odb
read_sdc constraints/$mode.sdc
source flow/wire_rc.tcl
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
puts $report

# Endpoints and ports that check_setup lists but that a set_max_delay bounds are kept out. What is
# left must be timed in the other mode, which the make recipe compares. The spare flops' clocks
# are tied low, so their clock pins are the only unclocked register pins allowed. Any other
# warning fails.
set open {}
set other 0
set section ""
set spare_clocks 0
foreach line [split $report \n] {
  if {[regexp {unconstrained endpoints|missing set_output_delay} $line]} {
    set section to
  } elseif {[regexp {missing set_input_delay} $line]} {
    set section from
  } elseif {[regexp {unclocked register/latch pins} $line]} {
    set section unclocked
  } elseif {[regexp {^Warning} $line]} {
    set section ""
    incr other
  } elseif {$section eq "unclocked" && [string trim $line] ne ""} {
    set name [string trim $line]
    set tied 0
    if {[regexp {^spare_g\d+_dfrbp\d+/CLK$} $name]} {
      set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {$tied} {
      incr spare_clocks
    } else {
      puts "unclocked: $name"
      incr other
    }
  } elseif {$section ne "" && [string trim $line] ne ""} {
    set name [string trim $line]
    set object [get_pins -quiet $name]
    if {![llength $object]} {
      set object [get_ports -quiet $name]
    }
    if {![llength [find_timing_paths -$section $object]]} {
      lappend open $name
    }
  }
}
set stream [open $flow_build/unconstrained_$mode.txt w]
puts -nonewline $stream [join [lsort $open] \n]
close $stream
puts "$mode: [llength $open] endpoints unconstrained here, $spare_clocks spare flop clocks tied, $other other check_setup warnings"
if {$other} {
  error "check_setup reports problems in mode $mode"
}
