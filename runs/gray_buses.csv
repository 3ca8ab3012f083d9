# Gray pointer buses, launch register clock pin to first synchronizer stage D pin
# run release
# database build/flow/6_final.odb
# commit 9f63aa0 with local changes
# slow parasitics build/signoff/full/parasitics/slow_1p08V_125C.spef
# fast parasitics build/signoff/full/parasitics/fast_1p32V_m40C.spef
# session spef fast_1p32V_m40C.spef; clocks propagated
# session spef slow_1p08V_125C.spef; clocks propagated
# limits: delay 5.0 ns, spread 1.5 ns at each corner
bus,kind,launch_clock,capture_clock,corner,bits,longest_ns,longest_bit,spread_ns,result
u_deskew_reader.g_pointer[0].u_rd_ptr,"read pointer, lane 0",core_clk,lane_clk0,slow,9,0.519,3,0.170,PASS
u_deskew_reader.g_pointer[0].u_rd_ptr,"read pointer, lane 0",core_clk,lane_clk0,fast,9,0.209,3,0.080,PASS
u_deskew_reader.g_pointer[1].u_rd_ptr,"read pointer, lane 1",core_clk,lane_clk1,slow,9,0.484,8,0.077,PASS
u_deskew_reader.g_pointer[1].u_rd_ptr,"read pointer, lane 1",core_clk,lane_clk1,fast,9,0.203,8,0.032,PASS
u_deskew_reader.g_pointer[2].u_rd_ptr,"read pointer, lane 2",core_clk,lane_clk2,slow,9,0.568,2,0.171,PASS
u_deskew_reader.g_pointer[2].u_rd_ptr,"read pointer, lane 2",core_clk,lane_clk2,fast,9,0.224,2,0.058,PASS
u_deskew_reader.g_pointer[3].u_rd_ptr,"read pointer, lane 3",core_clk,lane_clk3,slow,9,0.479,3,0.125,PASS
u_deskew_reader.g_pointer[3].u_rd_ptr,"read pointer, lane 3",core_clk,lane_clk3,fast,9,0.196,8,0.046,PASS
u_lane_rx0.u_wr_ptr,"write pointer, lane 0",lane_clk0,core_clk,slow,9,1.015,5,0.659,PASS
u_lane_rx0.u_wr_ptr,"write pointer, lane 0",lane_clk0,core_clk,fast,9,0.423,5,0.272,PASS
u_lane_rx1.u_wr_ptr,"write pointer, lane 1",lane_clk1,core_clk,slow,9,0.479,8,0.123,PASS
u_lane_rx1.u_wr_ptr,"write pointer, lane 1",lane_clk1,core_clk,fast,9,0.200,8,0.051,PASS
u_lane_rx2.u_wr_ptr,"write pointer, lane 2",lane_clk2,core_clk,slow,9,1.020,7,0.617,PASS
u_lane_rx2.u_wr_ptr,"write pointer, lane 2",lane_clk2,core_clk,fast,9,0.427,7,0.261,PASS
u_lane_rx3.u_wr_ptr,"write pointer, lane 3",lane_clk3,core_clk,slow,9,1.013,4,0.647,PASS
u_lane_rx3.u_wr_ptr,"write pointer, lane 3",lane_clk3,core_clk,fast,9,0.423,5,0.270,PASS
# GRAY PASS
