# ECO 2 timing: the new flops and every path through a rewired spare, in one sign-off mode
# (TIMING_MODE), at both corners on the routed database's own extraction. The stage fails when a
# setup or hold slack there falls under the post-route repair's margins (flow/eco.tcl), or when
# the whole block's worst slack of the mode is negative.

source flow/setup.tcl
source flow/routed.tcl
set ::clock_tree_built 1
set mode $::env(TIMING_MODE)
read_db $flow_build/7_2_eco.odb
read_sdc constraints/$mode.sdc
source flow/wire_rc.tcl
set prefix $flow_build/7_3_eco_$mode
write_extracted $prefix
read_extracted $prefix

set setup_margin 0.02
set hold_margin 0.05

# Pins of the spare cells that the edit used: an output that reaches another pin
set spare_pins {}
set flop_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match spare_g* $name]} {
    continue
  }
  set used {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      lappend used [$iterm getMTerm]
    }
  }
  foreach mterm $used {
    lappend spare_pins [get_pins $name/[$mterm getName]]
  }
  if {[llength $used] && [string match *dfrbp* $name]} {
    lappend flop_pins [get_pins $name/D]
  }
}
puts "rewired spares: [llength $spare_pins] output pins, [llength $flop_pins] flops"

set failed 0
puts [format "%-6s %-5s %-5s %9s %9s" mode corner side worst margin]
foreach corner {slow fast} {
  foreach side {max min} {
    set margin [expr {$side eq "max" ? $setup_margin : $hold_margin}]
    set worst 1e30
    foreach through [concat $spare_pins $flop_pins] {
      if {[lsearch $flop_pins $through] >= 0} {
        set paths [find_timing_paths -to $through -path_delay $side -scenes $corner]
      } else {
        set paths [find_timing_paths -through $through -path_delay $side -scenes $corner]
      }
      foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
    }
    if {$worst < $margin} {
      incr failed
    }
    puts [format "%-6s %-5s %-5s %9.3f %9.3f" $mode $corner $side $worst $margin]
    set scene [sta::find_scene $corner]
    set block_worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
    puts [format "%-6s %-5s %-5s %9.3f (whole block)" $mode $corner $side $block_worst]
    if {$block_worst < 0} {
      incr failed
    }
  }
}

# The worst path through each rewired flop, for the record
foreach pin $flop_pins {
  report_checks -to $pin -path_delay min -scenes fast -format full_clock_expanded -digits 3
  report_checks -to $pin -path_delay max -scenes slow -digits 3
}
foreach pin $flop_pins {
  set flop [get_cells -of_objects $pin]
  report_checks -from $flop -path_delay min -scenes fast -digits 3
}
file delete {*}[glob -nocomplain ${prefix}_*.spef]
if {$failed} {
  error "ECO timing: $failed figures under their margins in mode $mode"
}
