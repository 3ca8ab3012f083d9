# Power grid: Metal1 rails, TopMetal1 straps as the supply pins, Metal5 straps over the SRAMs

source flow/setup.tcl
load_stage 2_4_scan_swap.odb
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# There is no ring: the keep-out would cut it, and the SoC's TopMetal2 straps land on ours instead.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The macros bring VDD!, VDDARRAY! and VSS! up on Metal4 columns, which the standard grid never
# touches. Metal5 straps across each macro join every column to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $macro_masters -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage 2_5_pdn.odb
