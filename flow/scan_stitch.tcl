# Scan chains stitched by location after global placement

source flow/setup.tcl
load_stage 3_1_global_place.odb
set block [ord::get_db_block]
set chain_count 8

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

# Order by placement
# Each chain hop is a wire from one unit's last Q to the next unit's scan input. On run
# wire_model the chains followed a serpentine of 60 um bands over the whole die, so a band crossed
# the SRAM rows and the channels between flop groups: 3,171 of 5,871 hops were over 200 um and
# the longest 2,751 um, and sign-off found a scan input at 2.978 ns of slew. Now each run of a
# domain is a walk from unit to nearest unit: from the last unit's tail, the next unit is the
# nearest head among those left, found in bins of 50 um.
# The core units are cut into runs that alternate with the other domains, so that every change
# of domain along a chain is a crossing with core_clk, which the functional constraints already
# bound. A run starts at the unit nearest to the end of the run before it.
set bin_size [um 50.0]

# Head and tail locations of a unit
proc unit_ends {unit} {
  set head [lindex $unit 0]
  if {![info exists ::unit_ends($head)]} {
    set ::unit_ends($head) [concat [location $head] [location [lindex $unit end]]]
  }
  return $::unit_ends($head)
}

proc bin_add {binsVar unit} {
  upvar $binsVar bins
  lassign [unit_ends $unit] x y
  dict lappend bins "[expr {$x / $::bin_size}] [expr {$y / $::bin_size}]" $unit
}

# Removes and returns the unit whose head is nearest to (x, y), searching rings of bins outward
# until no bin further out can hold a nearer one
proc bin_take_nearest {binsVar x y} {
  upvar $binsVar bins
  set bx [expr {$x / $::bin_size}]
  set by [expr {$y / $::bin_size}]
  set best ""
  for {set ring 0} {$ring <= $::bin_rings} {incr ring} {
    if {$best ne "" && ($ring - 1) * $::bin_size > $best_distance} {
      break
    }
    for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
      if {abs($i - $bx) == $ring} {
        set rows {}
        for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
          lappend rows $j
        }
      } else {
        set rows [list [expr {$by - $ring}] [expr {$by + $ring}]]
      }
      foreach j $rows {
        if {![dict exists $bins "$i $j"]} {
          continue
        }
        foreach unit [dict get $bins "$i $j"] {
          lassign [unit_ends $unit] hx hy
          set distance [expr {abs($hx - $x) + abs($hy - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $unit
            set best_distance $distance
            set best_key "$i $j"
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "no unit left near ([to_um $x], [to_um $y]) um"
  }
  set rest [lsearch -all -inline -not -exact [dict get $bins $best_key] $best]
  if {[llength $rest]} {
    dict set bins $best_key $rest
  } else {
    dict unset bins $best_key
  }
  return $best
}

# A walk of count units (all when count is -1) from (x, y)
proc walk {binsVar x y count} {
  upvar $binsVar bins
  set ordered {}
  while {[dict size $bins] && ($count < 0 || [llength $ordered] < $count)} {
    set unit [bin_take_nearest bins $x $y]
    lappend ordered $unit
    lassign [unit_ends $unit] - - x y
  }
  return $ordered
}

set die [$block getDieArea]
set bin_rings [expr {max([$die dx], [$die dy]) / $bin_size + 1}]
set core_clock core_clk
foreach unit $units {
  lappend by_domain($domain([lindex $unit 0])) $unit
}
set others [lsort [lsearch -all -inline -not [array names by_domain] $core_clock]]
set core_bins [dict create]
foreach unit $by_domain($core_clock) {
  bin_add core_bins $unit
}
set core_runs [expr {max(1, [llength $others] - 1)}]
set core_left [llength $by_domain($core_clock)]

# The walk begins at the lower left corner of the die.
set x [$die xMin]
set y [$die yMin]
set ordered {}
for {set run 0} {$run < [llength $others]} {incr run} {
  set bins [dict create]
  foreach unit $by_domain([lindex $others $run]) {
    bin_add bins $unit
  }
  set part [walk bins $x $y -1]
  lappend ordered {*}$part
  lassign [unit_ends [lindex $part end]] - - x y
  if {$run < $core_runs} {
    set count [expr {$run == $core_runs - 1 ? -1 : $core_left / ($core_runs - $run)}]
    set part [walk core_bins $x $y $count]
    incr core_left -[llength $part]
    lappend ordered {*}$part
    lassign [unit_ends [lindex $part end]] - - x y
  }
}
if {![llength $others]} {
  set ordered [walk core_bins $x $y -1]
}
if {[llength $ordered] != [llength $units]} {
  error "[llength $ordered] units ordered of [llength $units]"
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
set hop_buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set hop_limit [um 300.0]
set hop_buffer_count 0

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

    # Hop buffers
    # A hop that can't be short, such as a change of domain or the end of a walk across a
    # channel, gets a buffer every 300 um along it, so that no scan input waits on a long wire
    # from a flop's Q or a lockup latch.
    if {$previous ne "" && [net_of $inst D] ne $previous_net} {
      lassign [location $previous] px py
      lassign [location $inst] x y
      set length [expr {abs($x - $px) + abs($y - $py)}]
      set pieces [expr {int(ceil(double($length) / $hop_limit))}]
      for {set piece 1} {$piece < $pieces} {incr piece} {
        set along [expr {$length * $piece / $pieces}]
        set step [expr {min($along, abs($x - $px))}]
        set bx [expr {$px + ($x > $px ? $step : -$step)}]
        set by [expr {$py + ($y > $py ? 1 : -1) * ($along - $step)}]
        set name "scan_hop_buffer_$hop_buffer_count"
        set buffer [odb::dbInst_create $block $hop_buffer_master $name]
        $buffer setLocation $bx $by
        $buffer setPlacementStatus PLACED
        [pin_of $buffer A] connect $previous_net
        set previous_net [odb::dbNet_create $block "${name}_x"]
        [pin_of $buffer X] connect $previous_net
        incr hop_buffer_count
      }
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
puts "lockup latches: $lockup_count, hop buffers: $hop_buffer_count"

# Hops
# A hop whose driver also feeds the flop's D pin rides on a functional net and adds no wire.
set hops {}
foreach inst $flops {
  set net [net_of $inst SCD]
  set driver [driver_of $net]
  if {$driver eq "NULL" || [net_of $inst D] eq $net} {
    continue
  }
  lassign [location [$driver getInst]] dx dy
  lassign [location $inst] x y
  lappend hops [list [to_um [expr {abs($dx - $x) + abs($dy - $y)}]] [[$driver getInst] getName] [$inst getName]]
}
set hops [lsort -real -decreasing -index 0 $hops]
set total 0.0
set long 0
foreach hop $hops {
  set total [expr {$total + [lindex $hop 0]}]
  if {[lindex $hop 0] > 200} {
    incr long
  }
}
puts [format "scan hops: %d, %.0f um in all, %d over 200 um" [llength $hops] $total $long]
foreach hop [lrange $hops 0 4] {
  puts [format "  %.1f um: %s to %s" {*}$hop]
}

save_stage 3_2_scan_stitch.odb
