# Faenza-OCR functional mode

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 7.142 [get_ports core_clk]
set_clock_uncertainty -setup 0.214 [get_clocks core_clk]

# lane clocks, 15.36 MHz plus 100 ppm
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 65.097 [get_ports lane_clk$lane]
}
set_clock_uncertainty -setup 1.953 [get_clocks lane_clk*]

# pclk
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]

set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Functional mode: every clock mux passes its domain clock and every scan flop takes its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Lane inputs, timed from the lane clock at its pin
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports [list lane_data$lane* lane_ctrl$lane]]
  set_input_delay -clock lane_clk$lane -max 26.0 $lane_inputs
  set_input_delay -clock lane_clk$lane -min 0.0 $lane_inputs
}

# Audio stream
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 3.2 [get_ports aud_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports aud_ready]
set_output_delay {*}$core_outside -max 3.2 [get_ports {aud_data* aud_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {aud_data* aud_valid}]

# APB3
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr irq}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Scan ports
# In this mode scan_en holds every flop on its D input, so the chains carry nothing and the scan
# ports meet only scan multiplexer inputs and outputs of every domain. Like the asynchronous
# inputs they are bounded by their wire delay alone. The flow's own constraints time them on
# scan_clk instead, and leave these bounds out.
if {![info exists ::scan_ports_on_scan_clk]} {
  set_max_delay 5.0 -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
  set_max_delay 5.0 -ignore_clock_latency -to [get_ports scan_out*]
  set_false_path -hold -to [get_ports scan_out*]
}

# Scan lockup latches
# A lockup latch opens on the low phase of the domain that feeds it, after the bit has settled, so
# it never needs to borrow. Without this limit the timer hands the whole low phase on to the next
# domain and the crossing bound fails on a path that only shifts. The flow adds the latches after
# synthesis, so they may not exist yet.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
  set_max_time_borrow 0.0 $lockups
}

# Resets
# Every reset port is asserted asynchronously and released through a synchronizer in its own domain,
# so only its wire delay to those flops is bounded.
set reset_ports [get_ports {core_rst_n lane_rst_n* presetn}]
set_max_delay 5.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Clock-domain crossings
# Each crossing is a Gray pointer, a handshake or a held value behind a synchronizer, so the clocks are
# asynchronous and only the wire delay between domains is bounded. Hold is cut for the same reason.
foreach lane {0 1 2 3} {
  foreach {launch capture} [list lane_clk$lane core_clk core_clk lane_clk$lane] {
    set_max_delay 5.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}
foreach {launch capture} {pclk core_clk core_clk pclk} {
  set_max_delay 5.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# Track window read-back
# win_lane_q is loaded with the window grant, and win_rdata takes track_q[win_lane_q] three edges
# later, when win_stage[2] is high. No grant can come in between, so the select has three cycles.
# The testbench asserts that win_lane_q holds for the two cycles before every load.
set_multicycle_path 3 -setup -from [get_cells u_scheduler.win_lane_q*] -to [get_cells u_scheduler.win_rdata*]
set_multicycle_path 2 -hold -from [get_cells u_scheduler.win_lane_q*] -to [get_cells u_scheduler.win_rdata*]
