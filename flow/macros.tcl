# Elastic buffers and track memories, placed from the core edges

source flow/setup.tcl
load_stage 2_1_floorplan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]

# Sizes, in um
set halo 20.0
set buffer_channel 100.0
set keepout_size 150.0
# Room for 220,000 um2 of pipeline cells between the two track memories of a pipeline.
set track_channel 281.0

proc find_macro {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "macro $name not found"
  }
  return $inst
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

# Snap to the site and row grid of the core, away from the nearer core edge so that the halo
# stays whole, and so that no sliver row is left beside a macro.
proc place_macro {inst x y orient} {
  set core [[ord::get_db_block] getCoreArea]
  set site_width 0.48
  set row_height 3.78
  set rows_from_bottom [expr {($y - [to_um [$core yMin]]) / $row_height}]
  if {$y < [to_um [expr {([$core yMin] + [$core yMax]) / 2}]]} {
    set rows_from_bottom [expr {ceil($rows_from_bottom - 1e-6)}]
  } else {
    set rows_from_bottom [expr {floor($rows_from_bottom + 1e-6)}]
  }
  set x [expr {[to_um [$core xMin]] + ceil(($x - [to_um [$core xMin]]) / $site_width - 1e-6) * $site_width}]
  set y [expr {[to_um [$core yMin]] + $rows_from_bottom * $row_height}]
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

set core_left [to_um [$core xMin]]
set core_bottom [to_um [$core yMin]]
set core_top [to_um [$core yMax]]

proc box_um {inst} {
  set box [$inst getBBox]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# Elastic buffers, west edge
# Each pair faces its channel: EB0 and EB2 are mirrored so that their pins look north. The inner
# macro of each pair is placed from the outer one as it landed on the row grid.
lassign [macro_size [find_macro u_buffer0.u_macro]] buffer_width buffer_height
set buffer_x [expr {$core_left + $halo}]
place_macro [find_macro u_buffer0.u_macro] $buffer_x [expr {$core_bottom + $halo}] MX
set eb1_y [expr {[lindex [box_um [find_macro u_buffer0.u_macro]] 3] + $buffer_channel}]
place_macro [find_macro u_buffer1.u_macro] $buffer_x $eb1_y R0
place_macro [find_macro u_buffer3.u_macro] $buffer_x [expr {$core_top - $halo - $buffer_height}] R0
set eb2_y [expr {[lindex [box_um [find_macro u_buffer3.u_macro]] 1] - $buffer_channel - $buffer_height}]
place_macro [find_macro u_buffer2.u_macro] $buffer_x $eb2_y MX

# Track memories, one column against the east edge
# The macros block Metal1 to Metal4, so the rows that they form stop every vertical wire. With
# the track memories 40 um east of the buffers, the inner rows ran almost across the core and the
# first global route overflowed by 57,817 (runs/floorplan_channel.rst). The column now stands
# against the east edge, clear of the keep-out, and leaves a channel of about 570 um between the
# two columns through which the pipelines reach the middle band.
lassign [macro_size [find_macro u_track0.u_macro]] track_width track_height
set core_right [to_um [$core xMax]]
set track_x [expr {$core_right - $keepout_size - $halo - $track_width}]
place_macro [find_macro u_track0.u_macro] $track_x [expr {$core_bottom + $halo}] MX
set tr1_y [expr {[lindex [box_um [find_macro u_track0.u_macro]] 3] + $track_channel}]
place_macro [find_macro u_track1.u_macro] $track_x $tr1_y R0
place_macro [find_macro u_track3.u_macro] $track_x [expr {$core_top - $halo - $track_height}] R0
set tr2_y [expr {[lindex [box_um [find_macro u_track3.u_macro]] 1] - $track_channel - $track_height}]
place_macro [find_macro u_track2.u_macro] $track_x $tr2_y MX

# Halos
# Hard blockages on the three sides without pins keep cells out of the strips along the core edge
# and between the macro columns, where Metal1 to Metal4 are cut off by the macros.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set lx [$box xMin]
  set ly [$box yMin]
  set ux [$box xMax]
  set uy [$box yMax]
  set h [um $halo]
  set sides [list [list [expr {$lx - $h}] [expr {$ly - $h}] $lx [expr {$uy + $h}]] \
    [list $ux [expr {$ly - $h}] [expr {$ux + $h}] [expr {$uy + $h}]]]
  if {[$inst getOrient] eq "MX"} {
    lappend sides [list $lx [expr {$ly - $h}] $ux $ly]
  } else {
    lappend sides [list $lx $uy $ux [expr {$uy + $h}]]
  }
  foreach side $sides {
    lassign $side x1 y1 x2 y2
    set x1 [expr {max($x1, [$core xMin])}]
    set y1 [expr {max($y1, [$core yMin])}]
    set x2 [expr {min($x2, [$core xMax])}]
    set y2 [expr {min($y2, [$core yMax])}]
    if {$x2 > $x1 && $y2 > $y1} {
      odb::dbBlockage_create $block $x1 $y1 $x2 $y2
    }
  }
}

# Channel mouths
# The macros block Metal1 to Metal4, so every vertical wire between a channel and the middle band
# turns round the inner corner of the macro row beside it. On the first routed pass the router's
# violations crowded there: 2,539 after six passes, 1,700 of them on Metal2, most within 175 um
# of the west end of track memory 1 and 100 um of the east end of elastic buffer 1, where the
# cells took half of the area and the tracks their pins need (runs/first_signoff.rst). These
# blockages keep cells off the four inner corners, so that the tracks there carry the wires
# that go round them. The lower corners are where the violations were; the upper ones mirror
# them.
set mouth_depth 100.0
set buffer_mouth 120.0
set track_mouth 160.0
proc mouth_blockage {x1 y1 x2 y2} {
  odb::dbBlockage_create [ord::get_db_block] [um $x1] [um $y1] [um $x2] [um $y2]
}
lassign [box_um [find_macro u_buffer1.u_macro]] - - eb_east eb1_top
mouth_blockage $eb_east [expr {$eb1_top - 20.0}] [expr {$eb_east + $buffer_mouth}] [expr {$eb1_top - 20.0 + $mouth_depth}]
lassign [box_um [find_macro u_buffer2.u_macro]] - eb2_bottom - -
mouth_blockage $eb_east [expr {$eb2_bottom + 20.0 - $mouth_depth}] [expr {$eb_east + $buffer_mouth}] [expr {$eb2_bottom + 20.0}]
lassign [box_um [find_macro u_track1.u_macro]] tr_west tr1_bottom - -
mouth_blockage [expr {$tr_west - $track_mouth}] [expr {$tr1_bottom - 40.0}] $tr_west [expr {$tr1_bottom - 40.0 + $mouth_depth}]
lassign [box_um [find_macro u_track2.u_macro]] - - - tr2_top
mouth_blockage [expr {$tr_west - $track_mouth}] [expr {$tr2_top + 40.0 - $mouth_depth}] $tr_west [expr {$tr2_top + 40.0}]

# Rows under macros and the keep-out
cut_rows

# NWell clearance at the pin edges
# Each SRAM's NWell overhangs its pin edge by 0.225 um. A cell's NWell runs from 1.74 um above
# its row's base to 0.39 um past its top, so a row beside that edge either overlaps the SRAM's
# well, which is then one well, or faces it with PWell. In the second case a gap under 1.8 um
# breaks NW.b1, since the deck sees two wells of different nets: on release 1.2 the first row
# over u_track2 stood 1.565 um off, and the GDS stage drew a bridge there. Such a row is cut over
# the macro's span and 1.8 um beyond each end.
set nwell_overhang 0.225
set nwell_space 1.8
set cut_rows_nwell 0
foreach inst [by_name [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_um $inst] mx1 my1 mx2 my2
  set north [expr {[$inst getOrient] eq "MX"}]
  set cut_x1 [expr {$mx1 - $nwell_space}]
  set cut_x2 [expr {$mx2 + $nwell_space}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rx1 [to_um [$box xMin]]
    set rx2 [to_um [$box xMax]]
    set ry [to_um [$box yMin]]
    if {$rx2 <= $cut_x1 || $rx1 >= $cut_x2} {
      continue
    }
    if {[$row getOrient] eq "R0"} {
      set well_low [expr {$ry + 1.74}]
      set well_high [expr {$ry + 3.78 + 0.39}]
    } else {
      set well_low [expr {$ry - 0.39}]
      set well_high [expr {$ry + 3.78 - 1.74}]
    }
    if {$north} {
      set gap [expr {$well_low - ($my2 + $nwell_overhang)}]
    } else {
      set gap [expr {($my1 - $nwell_overhang) - $well_high}]
    }
    if {$gap <= 0 || $gap >= $nwell_space} {
      continue
    }
    set site [$row getSite]
    set site_width [to_um [$site getWidth]]
    lassign [$row getOrigin] ox oy
    set name [$row getName]
    set orient [$row getOrient]
    set left_sites [expr {int(floor(($cut_x1 - $rx1) / $site_width + 1e-6))}]
    set right_start [expr {int(ceil(($cut_x2 - $rx1) / $site_width - 1e-6))}]
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $ox $oy $orient HORIZONTAL $left_sites [$site getWidth]
    }
    if {$right_start < $sites} {
      odb::dbRow_create $block ${name}_east $site [expr {$ox + $right_start * [$site getWidth]}] $oy \
        $orient HORIZONTAL [expr {$sites - $right_start}] [$site getWidth]
    }
    puts [format "NWell: row %s at %.2f um cut over %s, %.3f um from its well" $name $ry [$inst getName] $gap]
    incr cut_rows_nwell
  }
}
puts "NWell: $cut_rows_nwell rows cut"

save_stage 2_2_macros.odb
