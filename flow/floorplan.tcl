# Outline, rows, tracks and the northeast keep-out

source flow/setup.tcl
load_stage 1_synth.odb
set block [ord::get_db_block]

# Tie cells
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# Synthesis buffers
# ABC leaves about one buffer per gate here. They go now, and repair_design puts back only those
# that the placed wires need.
remove_buffers

# Outline
# Landscape 1.4:1. The outline of run wire_model (2,307.36 x 1,648.08 um, 52% of that run's
# routed area) left run release's routed cells and macros (1,879,692 um2) at 50.56%, under the
# project's 51%. This die, 3,733,338 um2 (1.4001:1), is the one nearest 1.4:1 with whole sites and
# rows just inside the low end of the specification's die-area goal (3,730,000 to 3,877,000 um2):
# 51.51% of run release's area. The core, inside its margins, holds exactly 4,721 sites by 426 rows.
set die_width 2286.24
set die_height 1632.96
set core_margin_x 10.08
set core_margin_y 11.34
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# Tracks
# The platform's tracks miss the cells' pin grid. These pitches follow the site (0.48 um) and the
# row (3.78 um = 9 x 0.42 um), which made routing faster.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Keep-out
# The northeast 150 x 150 um of the die is the SoC's process and temperature monitor. Nothing may
# be placed or drawn there on any layer, TopMetal2 included.
set keepout_size 150.0
set keepout [list [um [expr {$die_width - $keepout_size}]] [um [expr {$die_height - $keepout_size}]] \
  [um $die_width] [um $die_height]]
set keepout_blockage [odb::dbBlockage_create $block {*}$keepout]
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$keepout
  }
}

# Rows end at the keep-out, so that the Metal1 rails stop there too.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout 1] || [$box xMax] <= [lindex $keepout 0]} {
    continue
  }
  set site [$row getSite]
  set origin [$row getOrigin]
  set sites [expr {([lindex $keepout 0] - [lindex $origin 0]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

save_stage 2_1_floorplan.odb
