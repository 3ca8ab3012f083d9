# Fill, final database, DEF and netlist

source flow/setup.tcl
set ::clock_tree_built 1
load_stage 5_8_route_fix.odb
set block [ord::get_db_block]

# Plain fill only: the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Power grid spacing beside the keep-out (flow/grid_spacing.tcl). The repair runs on the routed
# database, where it reaches only the grid's own shapes.
source flow/grid_spacing.tcl
puts "TopMetal1 grid pieces trimmed: [grid_spacing_repair TopMetal1 1.64]"

save_stage 6_final.odb

# The DEF for the GDS leaves out the keep-out's routing obstructions, as the stock flow does, so
# that they can't reach the layout. The database keeps them.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $flow_build/6_final.def

set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters $flow_build/6_final.v
