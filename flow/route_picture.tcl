# Layout picture of a stage, with the global router's congestion markers when asked for

read_db $::env(FLOW_BUILD)/$::env(PICTURE_STAGE).odb
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
if {[info exists ::env(PICTURE_CONGESTION)]} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::select_marker_category "Global route"
}
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]] -width $::env(PICTURE_WIDTH) $::env(PICTURE)
