# Spare cell groups
#
# Groups of spare gates and flops, placed and fixed before global placement so that a later fix
# can be made in metal alone. Each group holds the kinds that a functional fix usually needs: the
# NOR2B and A21O of ECO 1, NAND2, NOR2, O21AI, A21OI, inverters, two muxes, a buffer for a long net,
# and two flops with reset. Every input is tied low through the group's own tie cells, eight pins
# a tie at most, so the flops sit in reset with their clocks held low, outside every clock tree
# and scan chain. Outputs are left open.
#
# Groups start on a grid over the core and drop where the grid point falls on a macro. Holes in
# the cover are then filled with further groups until every free site is within spare_reach of a
# group, measured Manhattan to the group's outline.

set spare_reach 145.0
set spare_columns 14
set spare_rows 9
set spare_clearance 10.0

# Group make-up, two rows of cells
set spare_layout {
  {dfrbp_1 dfrbp mux2_1 mux buf_8 buf a21o_1 a21o nor2b_1 nor2b nand2_1 nand nor2_1 nor inv_1 inv o21ai_1 o21ai}
  {dfrbp_1 dfrbp mux2_1 mux inv_4 inv a21o_1 a21o nor2b_1 nor2b nand2_1 nand nor2_1 nor inv_1 inv a21oi_1 a21oi}
}

set block [ord::get_db_block]
set db [ord::get_db]
set site_width [um 0.48]
set row_height [um 3.78]
set tie_master [$db findMaster sg13g2_tielo]

# Width of a group: its wider row, with the tie cells shared out between the rows
set group_pins 0
set row_widths {}
foreach row_cells $spare_layout {
  set width 0
  foreach {master_name kind} $row_cells {
    set master [$db findMaster sg13g2_$master_name]
    incr width [$master getWidth]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        incr group_pins
      }
    }
  }
  lappend row_widths $width
}
set group_ties [expr {int(ceil($group_pins / 8.0))}]
set group_width 0
foreach width $row_widths row {0 1} {
  set ties_here [expr {($group_ties - $row + 1) / 2}]
  set group_width [expr {max($group_width, $width + $ties_here * [$tie_master getWidth])}]
}

# Free ground: row segments, less blockages and macros
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set clearance [um $spare_clearance]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}
proc overlaps_any {x1 y1 x2 y2 boxes} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 1
    }
  }
  return 0
}
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set segments [lsort -integer -index 0 $segments]
foreach segment $segments {
  lappend segments_at([lindex $segment 0]) $segment
}

# Nearest free place for a group's lower left corner, for a wanted centre
set groups {}
proc place_group {cx cy} {
  global segments segments_at row_height site_width group_width obstacles groups
  set best ""
  set best_cost 0
  foreach segment $segments {
    lassign $segment y x1 x2
    if {abs($y + $row_height - $cy) > [um 150.0]} {
      continue
    }
    set upper_y [expr {$y + $row_height}]
    if {![info exists segments_at($upper_y)]} {
      continue
    }
    foreach upper $segments_at($upper_y) {
      lassign $upper - ux1 ux2
      set lo [expr {max($x1, $ux1)}]
      set hi [expr {min($x2, $ux2) - $group_width}]
      if {$hi < $lo} {
        continue
      }
      # Along the row, in steps of 10 um either side of the wanted centre
      foreach step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -8 8 -10 10 -12 12 -15 15} {
        set x [expr {min(max($cx - $group_width / 2 + $step * [um 10.0], $lo), $hi)}]
        set x [expr {$lo + (($x - $lo) / $site_width) * $site_width}]
        set cost [expr {abs($x + $group_width / 2 - $cx) + abs($y + $row_height - $cy)}]
        if {$best ne "" && $cost >= $best_cost} {
          continue
        }
        set box [list $x $y [expr {$x + $group_width}] [expr {$y + 2 * $row_height}]]
        if {[overlaps_any {*}$box $obstacles] || [overlaps_any {*}$box $groups]} {
          continue
        }
        set best $box
        set best_cost $cost
      }
    }
  }
  return $best
}

# Grid
set core [$block getCoreArea]
set pitch_x [expr {([$core xMax] - [$core xMin]) / $spare_columns}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / $spare_rows}]
for {set j 0} {$j < $spare_rows} {incr j} {
  for {set i 0} {$i < $spare_columns} {incr i} {
    set cx [expr {[$core xMin] + int(($i + 0.5) * $pitch_x)}]
    set cy [expr {[$core yMin] + int(($j + 0.5) * $pitch_y)}]
    if {[overlaps_any $cx $cy [expr {$cx + 1}] [expr {$cy + 1}] $obstacles]} {
      continue
    }
    set box [place_group $cx $cy]
    if {$box ne ""} {
      lappend groups $box
    }
  }
}
puts "spare groups on the grid: [llength $groups]"

# Cover
# A point every 4 um along every row stands for the cells to come, wherever a cell may go, the
# bands beside the macros' pin edges included. Each keeps its distance to the nearest group.
set open_ground {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend open_ground [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend open_ground [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set sample_count 0
foreach segment $segments {
  lassign $segment y x1 x2
  for {set x $x1} {$x + $site_width <= $x2} {incr x [um 4.0]} {
    if {![overlaps_any $x $y [expr {$x + $site_width}] [expr {$y + $row_height}] $open_ground]} {
      set sample_x($sample_count) [expr {$x + $site_width / 2}]
      set sample_y($sample_count) [expr {$y + $row_height / 2}]
      set nearest($sample_count) 1e12
      incr sample_count
    }
  }
}
proc cover_group {box} {
  global sample_count sample_x sample_y nearest
  lassign $box x1 y1 x2 y2
  for {set i 0} {$i < $sample_count} {incr i} {
    set x $sample_x($i)
    set y $sample_y($i)
    set d [expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}]
    if {$d < $nearest($i)} {
      set nearest($i) $d
    }
  }
}
foreach box $groups {
  cover_group $box
}
set skipped 0
set reach [um $spare_reach]
while 1 {
  set worst 0
  set worst_index -1
  for {set i 0} {$i < $sample_count} {incr i} {
    if {$nearest($i) > $worst && ![info exists unplaceable($i)]} {
      set worst $nearest($i)
      set worst_index $i
    }
  }
  if {$worst <= $reach} {
    break
  }
  set x $sample_x($worst_index)
  set y $sample_y($worst_index)
  set box [place_group $x $y]
  if {$box eq ""} {
    # A sliver too narrow for a group, such as the gap between a halo and the keep-out
    puts [format "spare cover: no place for a group near (%.0f, %.0f), %.0f um from the nearest" \
      [to_um $x] [to_um $y] [to_um $worst]]
    set unplaceable($worst_index) 1
    incr skipped
    continue
  }
  lappend groups $box
  cover_group $box
  puts [format "spare group added for a hole of %.0f um at (%.0f, %.0f)" [to_um $worst] [to_um $x] [to_um $y]]
}
set farthest 0
for {set i 0} {$i < $sample_count} {incr i} {
  set farthest [expr {max($farthest, $nearest($i))}]
}
puts [format "spare groups: %d, %d points of free ground, the farthest %.0f um from a group, %d with no room for a group" \
  [llength $groups] $sample_count [to_um $farthest] $skipped]

# Cells
# dont_touch goes on once the pins are connected, since odb refuses to connect a dont_touch cell.
set held {}
set held_nets {}
set low_net_count 0
set index 0
foreach box [lsort -integer -index 0 [lsort -integer -index 1 $groups]] {
  set group [format "spare_g%03d" $index]
  lassign $box gx gy
  set row_y $gy
  set pins {}
  set row_ends {}
  set row_orients {}
  foreach row_cells $spare_layout {
    set orient [lindex [lindex $segments_at($row_y) 0] 3]
    set x $gx
    foreach {master_name kind} $row_cells {
      set master [$db findMaster sg13g2_$master_name]
      set number 0
      while {[$block findInst ${group}_$kind$number] ne "NULL"} {
        incr number
      }
      set inst [odb::dbInst_create $block $master ${group}_$kind$number]
      $inst setOrient $orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      lappend held $inst
      incr x [$master getWidth]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          lappend pins $iterm
        }
      }
    }
    lappend row_ends [list $x $row_y $orient]
    incr row_y $row_height
  }

  # Tie cells, eight pins each, at the rows' ends in turn
  for {set first 0} {$first < [llength $pins]} {incr first 8} {
    set row [expr {($first / 8) % 2}]
    lassign [lindex $row_ends $row] x y orient
    set tie [odb::dbInst_create $block $tie_master tie_${group}_$low_net_count]
    $tie setOrient $orient
    $tie setLocation $x $y
    $tie setPlacementStatus FIRM
    lappend held $tie
    lset row_ends $row 0 [expr {$x + [$tie_master getWidth]}]
    set net [odb::dbNet_create $block tie_${group}_${low_net_count}_low]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $pins $first [expr {$first + 7}]] {
      $iterm connect $net
    }
    lappend held_nets $net
    incr low_net_count
  }
  incr index
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
puts "spare cells placed in $index groups, $low_net_count tie cells"
