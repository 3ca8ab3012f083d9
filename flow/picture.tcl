# Layout picture of the placed design

read_db $::env(FLOW_BUILD)/3_3_detail_place.odb
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]] -width 800 $::env(PICTURE)
