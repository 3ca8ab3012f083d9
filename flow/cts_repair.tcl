# Timing repair on the built trees, setup and hold at both corners

source flow/setup.tcl
source flow/rebuffer_chains.tcl
set ::clock_tree_built 1
load_stage 4_1_cts.odb
set_routing_layers -signal Metal2-Metal5
estimate_parasitics -placement

# Slew, capacitance and fanout of the nets that the tree changed
# A 10% margin on slew and capacitance limits, for routes that come out longer than the model.
repair_design -slew_margin 10 -cap_margin 10

# Setup, then hold
# flow.sdc times both modes in one session, so the shift paths get their hold buffers here too.
repair_timing -setup -setup_margin 0.05 -repair_tns 100
break_rebuffer_chains {estimate_parasitics -placement} -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.04

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

source flow/clock_report.tcl
report_clock_arrivals
report_macro_clocks
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 4_2_cts_repair.odb
