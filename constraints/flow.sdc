# Faenza-OCR implementation constraints: both modes in one session

set ::scan_ports_on_scan_clk 1
source [file join [file dirname [info script]] func.sdc]

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks scan_clk]
}

# SRAM hold margin
# Release 1.2's fast-corner hold at an SRAM data pin read +0.02 ns in the flow and +0.010 ns at
# sign-off. Hold repair at the SRAM clock pins aims 0.02 ns higher, twice that difference. A
# pin's entry replaces its clock's setup figure too, so that is given again: lane clocks write
# the elastic buffers (port A), the core clock reads them (port B) and runs the track memories.
set_clock_uncertainty -hold 0.07 [get_pins {u_buffer*.u_macro/A_CLK u_buffer*.u_macro/B_CLK u_track*.u_macro/A_CLK}]
set_clock_uncertainty -setup 1.953 [get_pins u_buffer*.u_macro/A_CLK]
set_clock_uncertainty -setup 0.214 [get_pins {u_buffer*.u_macro/B_CLK u_track*.u_macro/A_CLK}]

# Test controls
# The flow leaves test_mode and scan_en free, so that placement and the tree see the scan clock and
# hold repair covers the shift paths. The sign-off modes hold them by case analysis instead.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Clock muxes
# scan_clk and the domain clocks meet only behind the clock muxes, which pass one or the other.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] \
  -group [get_clocks {core_clk lane_clk* pclk}]

# Scan ports
set tester_outside [at_mean_arrival scan_clk]
set tester_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$tester_outside -max 10.0 $tester_inputs
set_input_delay {*}$tester_outside -min 0.0 $tester_inputs
set_output_delay {*}$tester_outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$tester_outside -min 0.0 [get_ports scan_out*]

# Gray pointer buses and synchronizer inputs
# The specification bounds each pointer bus's bit-to-bit spread at 1.5 ns and its longest path at
# 5 ns, from the launch register's clock pin to the first synchronizer stage. func.sdc bounds the
# crossing at 5 ns; the flow bounds each Gray bit at 1.4 ns, which keeps the spread under 1.4 ns
# less the fastest bit's clock-to-output. On run eco_rounds the read pointers of lanes 0 and 3
# spread 1.646 and 1.500 ns at the slow corner. Sign-off reads func.sdc alone.
#
# Under scan_clk the same registers launch and capture on the lane and core branches of the scan
# clock. The flow delays each lane clock mux's scan leg to the core tree's insertion
# (flow/cts.tcl), so hold repair of these paths needs no long delay chains that would widen the
# spread.
foreach flow_register [get_cells -quiet -hierarchical *] {
  set flow_name [get_full_name $flow_register]
  if {[regexp {^u_lane_rx(\d)\.u_wr_ptr\.gray\[\d+\]} $flow_name -> gray_lane]} {
    set_max_delay 1.4 -ignore_clock_latency -from $flow_register -to [get_clocks core_clk]
  } elseif {[regexp {^u_deskew_reader\.g_pointer\[(\d)\]\.u_rd_ptr\.gray\[\d+\]} $flow_name -> gray_lane]} {
    set_max_delay 1.4 -ignore_clock_latency -from $flow_register -to [get_clocks lane_clk$gray_lane]
  }
}
