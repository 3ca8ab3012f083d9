# Rebuffer chains
# Setup repair can string dozens of single-fanout rebuffer* cells in series on one path and then
# fail on it (run release10 at the tree's repair: two chains of 46 and 39 cells, and -1.87 ns
# once hold buffers followed). Every chain of ten or more is taken out and setup is repaired
# again without buffering.

proc rebuffer_chains {min_length} {
  set next [dict create]
  set has_prev [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set sinks [list]
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend sinks [[$load getInst] getName]
        }
      }
      if {[llength $sinks] == 1 && [string match rebuffer* [lindex $sinks 0]]} {
        dict set next $name [lindex $sinks 0]
        dict set has_prev [lindex $sinks 0] 1
      }
    }
  }

  set chains [list]
  foreach name [lsort [dict keys $next]] {
    if {[dict exists $has_prev $name]} {
      continue
    }
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $min_length} {
      lappend chains $chain
    }
  }
  return $chains
}

# estimate: the stage's parasitics command; args: its setup repair options
proc break_rebuffer_chains {estimate args} {
  set chains [rebuffer_chains 10]
  set names [concat {*}$chains]
  puts "rebuffer chains of ten or more: [llength $chains], [llength $names] cells"
  # remove_buffers with no name strips every buffer, the clock trees too
  if {[llength $names] == 0} {
    return
  }
  remove_buffers {*}$names
  {*}$estimate
  repair_timing -setup {*}$args -skip_buffering
}
