# Placed timing in the functional mode, slow corner, ideal clocks

source flow/setup.tcl
read_db $flow_build/3_3_detail_place.odb
read_sdc constraints/func.sdc
source flow/wire_rc.tcl
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_worst_slack -min
foreach clock {core_clk lane_clk0 pclk} {
  report_checks -path_group $clock -corner slow -group_path_count 15 -endpoint_path_count 1 -format end
}
report_checks -path_group core_clk -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
