# ECO 1: fill into the free sites again, then the final database, the DEF for the GDS and the
# netlist, as flow/finish.tcl writes them for release 1.2. The power grid is release 1.2's: the
# ECO adds no supply shape, so the grid spacing repair of that stage is not run again.

source flow/setup.tcl
set ::clock_tree_built 1
load_stage 7_2_eco.odb
set block [ord::get_db_block]

# Plain fill only, as in release 1.2 (the kit's decap cells break M1.b)
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_masters
global_connect
check_placement -verbose
save_stage 6_final.odb

# The DEF for the GDS leaves out the keep-out's routing obstructions; the database keeps them.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $flow_build/6_final.def
write_verilog -remove_cells $fill_masters $flow_build/6_final.v
