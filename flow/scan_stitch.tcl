# Scan chains stitched by location after global placement

source flow/setup.tcl
load_stage 3_1_global_place.odb
set block [ord::get_db_block]
set chain_count 8
set band_height [um 60.0]

proc pin_of {inst name} {
  return [$inst findITerm $name]
}

proc net_of {inst name} {
  return [[pin_of $inst $name] getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The domain of a register is the port clock behind its clock mux, through buffers and gates.
proc clock_domain {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_mux2_* $master]} {
      set net [net_of $inst A0]
    } elseif {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
      set net [net_of $inst CLK]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [net_of $inst A]
    } else {
      break
    }
  }
  error "no clock port found behind net [$net getName]"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops and their domains
set flops {}
foreach inst [$block getInsts] {
  if {[pin_of $inst SCE] ne "NULL" && [pin_of $inst SCD] ne "NULL"} {
    lappend flops $inst
    set domain($inst) [clock_domain [net_of $inst CLK]]
  }
}
set flop_count [llength $flops]
puts "scan flops: $flop_count"

# Register pairs that must stay together
# A flop whose Q feeds only the D input of one other flop of its domain (a synchronizer stage or a
# plain shift) is followed by that flop in the chain. A chain then never ends on a synchronizer's
# first stage, and the stage gains no load beyond the next one.
foreach inst $flops {
  set next_of($inst) ""
  set has_previous($inst) 0
}
foreach inst $flops {
  set q [net_of $inst Q]
  if {$q eq "NULL" || [llength [$q getBTerms]]} {
    continue
  }
  set loads {}
  foreach iterm [$q getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set other [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![info exists domain($other)] || $domain($other) ne $domain($inst)} {
    continue
  }
  if {$has_previous($other) || $other eq $inst} {
    continue
  }
  set next_of($inst) $other
  set has_previous($other) 1
}

# Units: runs of linked flops, each led by a flop with no predecessor. A closed ring of links is
# broken at an arbitrary flop.
set units {}
set heads {}
foreach inst $flops {
  if {!$has_previous($inst)} {
    lappend heads $inst
  }
}
foreach start [concat $heads $flops] {
  if {[info exists used($start)]} {
    continue
  }
  set unit {}
  set inst $start
  while {$inst ne "" && ![info exists used($inst)]} {
    set used($inst) 1
    lappend unit $inst
    set inst $next_of($inst)
  }
  lappend units $unit
}

puts "units: [llength $units] for $flop_count flops"

# Order by domain, each in a serpentine of horizontal bands over the die. The core units are cut
# into runs that alternate with the other domains, so that every change of domain along a chain
# is a crossing with core_clk, which the functional constraints already bound.
proc serpentine {units} {
  set keyed {}
  foreach unit $units {
    lassign [location [lindex $unit 0]] x y
    set band [expr {$y / $::band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $unit]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $entry 2}]
}

set core_clock core_clk
foreach unit $units {
  lappend by_domain($domain([lindex $unit 0])) $unit
}
set others [lsort [lsearch -all -inline -not [array names by_domain] $core_clock]]
set core_units [serpentine $by_domain($core_clock)]
set core_runs [expr {max(1, [llength $others] - 1)}]
set ordered {}
for {set run 0} {$run < [llength $others]} {incr run} {
  lappend ordered {*}[serpentine $by_domain([lindex $others $run])]
  if {$run < $core_runs} {
    set first [expr {$run * [llength $core_units] / $core_runs}]
    set last [expr {($run + 1) * [llength $core_units] / $core_runs - 1}]
    lappend ordered {*}[lrange $core_units $first $last]
  }
}
if {![llength $others]} {
  set ordered $core_units
}

# Balanced chains: each closes once it reaches its share of the flops.
set chains {}
set chain {}
set taken 0
set index 0
foreach unit $ordered {
  set share [expr {round(double($flop_count) * ($index + 1) / $chain_count)}]
  if {[llength $chain] && $taken + [llength $unit] / 2.0 > $share && $index < $chain_count - 1} {
    lappend chains $chain
    set chain {}
    incr index
  }
  lappend chain {*}$unit
  incr taken [llength $unit]
}
lappend chains $chain

# Stitching
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set lockup_count 0

set index -1
foreach chain $chains {
  incr index
  set scan_input [$block findBTerm "scan_in\[$index\]"]
  set previous_net [$scan_input getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_input connect $previous_net
  }
  set previous ""
  foreach inst $chain {
    [pin_of $inst SCE] connect $scan_enable

    # Lockup latch between domains, open while the launching clock is low, so that the value it
    # passes on is held for half a cycle past the launching edge.
    if {$previous ne "" && $domain($previous) ne $domain($inst)} {
      set name "scan_lockup_${index}_$lockup_count"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      lassign [location $previous] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      [pin_of $latch D] connect $previous_net
      [pin_of $latch GATE_N] connect [net_of $previous CLK]
      set tie_net [odb::dbNet_create $block "${name}_reset_n"]
      [pin_of $tie L_HI] connect $tie_net
      [pin_of $latch RESET_B] connect $tie_net
      set previous_net [odb::dbNet_create $block "${name}_q"]
      [pin_of $latch Q] connect $previous_net
      incr lockup_count
    }

    [pin_of $inst SCD] connect $previous_net
    set previous_net [net_of $inst Q]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [pin_of $inst Q] connect $previous_net
    }
    set previous $inst
  }

  # The chain's last Q drives scan_out in place of the tie cell that the RTL left there.
  set scan_output [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_output getNet]
  $scan_output disconnect
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set tie_inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$tie_inst getMaster] getName]]} {
        odb::dbInst_destroy $tie_inst
      }
    }
    if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
      odb::dbNet_destroy $old_net
    }
  }
  $scan_output connect $previous_net
  puts "chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
puts "lockup latches: $lockup_count"

save_stage 3_2_scan_stitch.odb
