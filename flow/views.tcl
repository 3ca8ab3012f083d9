# Hand-off views of the routed block: one session for each corner, and one for the shift SDC

source flow/setup.tcl
source flow/routed.tcl
set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $flow_build/views
file mkdir $views
read_db $flow_build/6_final.odb
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $views/faenza_ocr_$mode.sdc
if {$mode ne "func"} {
  exit
}

# Parasitics
write_extracted $views/faenza_ocr
read_spef $views/faenza_ocr_$corner.spef

# Timing model
# The clock ports' driving cell would be counted into every arc of the model, so it goes.
set_drive 0 [get_ports {core_clk lane_clk* pclk scan_clk}]
write_timing_model -library_name faenza_ocr_$corner -cell_name faenza_ocr $views/faenza_ocr_$corner.lib

# Abstract and netlist, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/faenza_ocr.lef
  set fill {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match sg13g2_fill_* [$master getName]]} {
        lappend fill [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fill $views/faenza_ocr.v
}
