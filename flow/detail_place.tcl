# Port buffers, electrical repair, timing repair and legal placement

source flow/setup.tcl
load_stage 3_2_scan_stitch.odb

# Tie cells
source flow/ties.tcl
share_ties 40.0

set_routing_layers -signal Metal2-Metal5
estimate_parasitics -placement

# Port buffers
buffer_ports

# Slew, capacitance and fanout
# A 10% margin on slew and capacitance limits, for routes that come out longer than the model.
repair_design -slew_margin 10 -cap_margin 10

# Setup
# Only the worst path of each group is repaired here, which keeps this stage within the CI budget.
# The rest waits for the repair after the clock tree.
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 0

detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

save_stage 3_3_detail_place.odb
