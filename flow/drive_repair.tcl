# Stronger drivers for nets over the capacitance or slew limit on extracted parasitics
# repair_design judges a routed net by its Steiner estimate, which falls short of the detailed
# route's wire: on the channel_mouths route it left 394 capacitance pins over 300 fF (up to 400 fF,
# mostly flops and placement buffers) and 92 slew pins over their limit (up to 3.98 ns against
# 2.51 ns) that it counted as repaired. A trial that put a buffer among the far half of each such
# net's loads left the long wire on the old driver: after routing, two buf_1 placement buffers
# drove 0.42 and 0.49 pF at 2.6 and 3.1 ns of slew on a path that missed setup by 1.42 ns.
# Here the driver of every net that the timer, on the extracted parasitics, still finds over a
# limit at any corner becomes stronger: the largest size of its own cell that the flow may use,
# or, where there is none or the driver is a macro, a buf_8 beside it that takes all its loads.
# Clock nets are left to the tree's own repairs. Returns the nets that changed.

source flow/clock_procs.tcl

# Cells that the flow does not use (as load_stage in flow/setup.tcl sets them)
set ::drive_repair_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc violating_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text \n] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    set pin [sta::find_pin [lindex $line 0]]
    if {$pin eq "NULL" || $pin eq ""} {
      error "violating pin [lindex $line 0] is not in the netlist"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return [by_name $nets]
}

# The largest usable size of a cell's own family (NAME_N), or "" if it is the largest already
proc largest_size {master_name} {
  if {![regexp {^(.*)_([0-9]+)$} $master_name -> family size]} {
    return ""
  }
  set best ""
  set best_size $size
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $name -> other]
          && $other > $best_size && $name ni $::drive_repair_dont_use} {
        set best $name
        set best_size $other
      }
    }
  }
  return $best
}

proc drive_repair {} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set resized 0
  set buffered 0
  set changed {}
  foreach net [violating_nets] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
      puts "[$net getName]: driven by a port or by nothing, left as it is"
      continue
    }
    set inst [$driver getInst]
    if {[sta::is_clock [instance_pin $inst [[$driver getMTerm] getName]]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set stronger [expr {[[$inst getMaster] isBlock] ? "" : [largest_size $master]}]
    if {$stronger ne ""} {
      replace_cell [$inst getName] $stronger
      incr resized
      lappend changed $net
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [instance_pin [$iterm getInst] [[$iterm getMTerm] getName]]
      }
    }
    if {![llength $loads]} {
      continue
    }
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list [to_um $x] [to_um $y]] \
      -buffer_name drive_$buffered -net_name drive_${buffered}_net
    set new_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
    if {$new_net eq $net} {
      error "no buffer was put after the driver of [$net getName]"
    }
    lappend changed $net $new_net
    incr buffered
  }
  puts "Drive repair: $resized drivers resized, $buffered buffers after a driver"
  return $changed
}
