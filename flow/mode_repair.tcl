# Repair in one sign-off mode alone, for the port budgets that flow.sdc sets otherwise

source flow/setup.tcl
source flow/rebuffer_chains.tcl
set ::clock_tree_built 1
set mode $::env(REPAIR_MODE)
read_db $flow_build/$::env(REPAIR_FROM).odb
read_sdc constraints/$mode.sdc
source flow/wire_rc.tcl
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set_routing_layers -signal Metal2-Metal5
estimate_parasitics -placement

# flow.sdc keeps func.sdc's bounds on the scan ports out and times the other ports on their own
# clocks, where shift.sdc times every port on scan_clk. Those paths are repaired here.
repair_timing -setup -setup_margin 0.03 -repair_tns 100 -max_passes 20
break_rebuffer_chains {estimate_parasitics -placement} -setup_margin 0.03 -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin 0.04

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage $::env(REPAIR_TO).odb
