# Global placement

source flow/setup.tcl
load_stage 2_5_pdn.odb
set_routing_layers -signal Metal2-Metal5
set block [ord::get_db_block]
source flow/spares.tcl

# Lane registers in their channel
# Each lane enters the channel between its buffer pair on the west edge, and the pair's pins face
# that channel. Left free, the placer put part of each lane's registers on the far side of its
# buffer (run eco_rounds: 30 lane 2 registers at y 1,094 to 1,160 um, under EB2, and the rest in
# the channel above it). The placer's wire model goes straight across a macro, the router goes
# round its east end, so those nets and clock leaves came out about 1,000 um longer than placed:
# the lane clock skews of 0.52 to 0.64 ns at the slow corner and the leaf slew buffers behind them.
# After global placement, each lane register and each gate of its input cone (traced back to a
# register, port or macro) that lies within the buffer's x span but outside the channel moves
# into the channel near its x (the spreading rule below); detailed placement legalizes them. A placement region was
# tried first: this placer diverged on it (GPL-0305, a region's fixed area counted as 263,041
# um2 against its 63,674).
proc macro_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc is_register {inst} {
  return [regexp {^sg13g2_(s?df|dl|sdf)} [[$inst getMaster] getName]]
}
# Gates of the input cones of the given registers
proc input_cone {registers} {
  set cone {}
  set seen {}
  set nets {}
  foreach inst $registers {
    dict set seen [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[[$inst getMaster] isBlock] || [is_register $inst] || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
      }
      lappend cone $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $cone
}
# Target density 0.60, below the 0.65 that the pipeline regions were sized for.
global_placement -density 0.60 -timing_driven -routability_driven

set core [$block getCoreArea]
set row_height [um 3.78]
set site_width [um 0.48]
# Moved cells are spread along the channel in columns of 25 um, none filled past the global
# placement's density of 0.60. Keeping the placer's x alone piled them where it had left them:
# run release11 moved 567 of lanes 2 and 3's cells into the north channel, and detailed placement
# packed x = 250 to 400 um to densities of 0.86 to 0.97 at placement (0.97 at global route),
# where the router then detoured lane_clk2's tree by more than 1 ns.
set column_width [um 25.0]
set column_density 0.60
foreach {lower upper lanes} {u_buffer0.u_macro u_buffer1.u_macro {0 1} u_buffer2.u_macro u_buffer3.u_macro {2 3}} {
  set bottom [expr {[lindex [macro_box $lower] 3] + $row_height}]
  set top [expr {[lindex [macro_box $upper] 1] - 2 * $row_height}]
  set left [lindex [macro_box $lower] 0]
  set right [lindex [macro_box $lower] 2]
  set registers {}
  foreach inst [$block getInsts] {
    foreach lane $lanes {
      if {[string match "u_lane_rx$lane.*" [$inst getName]]} {
        lappend registers $inst
      }
    }
  }
  set cone [input_cone $registers]
  set rows [expr {($top - $bottom) / $row_height + 1}]
  set channel_top [expr {$bottom + $rows * $row_height}]
  set columns [expr {int(ceil(double($right - $left) / $column_width))}]
  # Room left in each column by the cells that the placer already put in the channel
  for {set c 0} {$c < $columns} {incr c} {
    set column_left [expr {$left + $c * $column_width}]
    set column_right [expr {min($column_left + $column_width, $right)}]
    set room($c) [expr {double($column_right - $column_left) * ($channel_top - $bottom) * $column_density}]
    set used($c) 0
  }
  set to_move {}
  foreach inst [concat $registers $cone] {
    lassign [$inst getLocation] x y
    if {$x < $right && ($y < $bottom || $y > $top)} {
      lappend to_move [list $x [$inst getName] $inst]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $left && $x < $right && $y >= $bottom && $y <= $top} {
      set c [expr {min(($x - $left) / $column_width, $columns - 1)}]
      set room($c) [expr {$room($c) - double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
  }
  # In order of x, each cell goes to the nearest column with room for it, the nearer west one
  # first on a tie; if none has room, to the column with the most.
  set moved 0
  set spilled 0
  foreach item [lsort -real -index 0 [lsort -index 1 $to_move]] {
    lassign $item x name inst
    set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    set home [expr {max(0, min(($x - $left) / $column_width, $columns - 1))}]
    set chosen -1
    for {set d 0} {$d < $columns && $chosen < 0} {incr d} {
      foreach c [list [expr {$home - $d}] [expr {$home + $d}]] {
        if {$c >= 0 && $c < $columns && $room($c) >= $area} {
          set chosen $c
          break
        }
      }
    }
    if {$chosen < 0} {
      set chosen 0
      for {set c 1} {$c < $columns} {incr c} {
        if {$room($c) > $room($chosen)} {
          set chosen $c
        }
      }
    }
    if {$chosen != $home} {
      incr spilled
    }
    set room($chosen) [expr {$room($chosen) - $area}]
    # Within its column, each cell takes the next of a spread of rows and sites, so that
    # legalization has no pile to undo.
    set sites [expr {max(1, ($column_width - [[$inst getMaster] getWidth]) / $site_width)}]
    set k $used($chosen)
    incr used($chosen)
    set new_x [expr {$left + $chosen * $column_width + (($k * 5) % $sites) * $site_width}]
    set new_x [expr {min($new_x, $right - [[$inst getMaster] getWidth])}]
    $inst setLocation $new_x [expr {$bottom + (($k * 7) % $rows) * $row_height}]
    incr moved
  }
  puts "Lanes $lanes: [llength $registers] registers and [llength $cone] gates, $moved moved into the channel, $spilled of them away from their own column"
}

save_stage 3_1_global_place.odb
