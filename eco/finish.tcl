# ECO 2: the final database, the DEF for the GDS and the netlist, as flow/finish.tcl writes them
# for release 2.0. Fill and the power grid are release 2.0's: the ECO adds, moves and removes no
# cell or supply shape, so neither filler placement nor the grid spacing repair runs again.

source flow/setup.tcl
set ::clock_tree_built 1
load_stage 7_2_eco.odb
set block [ord::get_db_block]
check_placement -verbose
save_stage 6_final.odb

# The DEF for the GDS leaves out the keep-out's routing obstructions; the database keeps them.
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
