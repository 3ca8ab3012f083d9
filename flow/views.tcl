# Hand-off views of the routed block: one session for each corner, and one for the shift SDC

source flow/setup.tcl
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
# The kit's extraction rules are nominal. The slow view takes 12% more capacitance and the fast one
# 12% less, the spread of the kit's other rule sets, which is also what sign-off uses.
set capacitance_scale(slow) 1.12
set capacitance_scale(fast) 0.88
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set nominal $views/faenza_ocr_nominal.spef
write_spef $nominal
set stream [open $nominal]
set text [read $stream]
close $stream
set text [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance_scale($corner) PF"]
set spef $views/faenza_ocr_$corner.spef
set stream [open $spef w]
puts -nonewline $stream $text
close $stream
file delete $nominal
read_spef $spef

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
