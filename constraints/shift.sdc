# Faenza-OCR scan shift mode

source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Shift mode: every clock mux passes scan_clk and every scan flop takes its SCD input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Tester ports
# The tester drives and strobes every data port on scan_clk while the chains shift.
set tester_outside [at_mean_arrival scan_clk]
set tester_inputs [get_ports {lane_data* lane_ctrl* aud_ready paddr* psel penable pwrite pwdata* scan_in*}]
set_input_delay {*}$tester_outside -max 10.0 $tester_inputs
set_input_delay {*}$tester_outside -min 0.0 $tester_inputs
set_output_delay {*}$tester_outside -max 10.0 [all_outputs]
set_output_delay {*}$tester_outside -min 0.0 [all_outputs]

# Resets
# In test mode the reset ports reach the flops directly, and the tester holds them released while it
# shifts, so only their wire delay is bounded.
set reset_ports [get_ports {core_rst_n lane_rst_n* presetn}]
set_max_delay 5.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
