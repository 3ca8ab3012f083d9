# Faenza-OCR sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size 31,000 cells; this is a ceiling at twice that
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# every crossing and asynchronous input, Gray pointer buses included
[timing]
max_delay_ns = 5.0

# clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.214]

# 15.36 MHz plus 100 ppm
[[timing.clock]]
name = ["lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3"]
modes = ["func"]
period_ns = 65.097
uncertainty_ns = [0.05, 1.953]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift: every flop on the test clock
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# lane inputs, west edge, source-synchronous with their lane clock
[[timing.port]]
name = ["lane_data*", "lane_ctrl*"]
modes = ["func"]
input_ns = [0.0, 26.0]
against = "pin"

# audio stream, south edge, core_clk
[[timing.port]]
name = ["aud_data*", "aud_valid"]
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["aud_ready"]
modes = ["func"]
input_ns = [0.0, 3.2]

# APB3 and interrupt, south edge, pclk
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr", "irq"]
modes = ["func"]
output_ns = [0.0, 10.0]

# drivers and loads of every port, in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# sustained throughput: core cycles per sample set while sets are waiting
[[goal]]
figure = "bench_set_interval_cycles"
max = 18.0

# outline: landscape 1.4:1 at 52% utilization, from the routed cell area of the frozen RTL
# (1,161,007 um2 of standard cells without fill, 757,789 um2 of macros, run wire_model);
# a 2,307 x 1,648 um die; the bounds are the dies for 53% and 51%
[[goal]]
figure = "die_area_um2"
min = 3730000.0
max = 3877000.0
