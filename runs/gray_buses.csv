# Gray pointer buses, launch register clock pin to first synchronizer stage D pin
# run closure
# database build/flow/6_final.odb
# commit bb0668a with local changes
# slow parasitics build/signoff/full/parasitics/slow_1p08V_125C.spef
# fast parasitics build/signoff/full/parasitics/fast_1p32V_m40C.spef
# session spef fast_1p32V_m40C.spef; clocks propagated
# session spef slow_1p08V_125C.spef; clocks propagated
# limits: delay 5.0 ns, spread 1.5 ns at each corner
bus,kind,launch_clock,capture_clock,corner,bits,longest_ns,longest_bit,spread_ns,result
u_deskew_reader.g_pointer[0].u_rd_ptr,"read pointer, lane 0",core_clk,lane_clk0,slow,9,0.649,6,0.223,PASS
u_deskew_reader.g_pointer[0].u_rd_ptr,"read pointer, lane 0",core_clk,lane_clk0,fast,9,0.257,6,0.080,PASS
u_deskew_reader.g_pointer[1].u_rd_ptr,"read pointer, lane 1",core_clk,lane_clk1,slow,9,0.741,5,0.342,PASS
u_deskew_reader.g_pointer[1].u_rd_ptr,"read pointer, lane 1",core_clk,lane_clk1,fast,9,0.273,5,0.106,PASS
u_deskew_reader.g_pointer[2].u_rd_ptr,"read pointer, lane 2",core_clk,lane_clk2,slow,9,0.792,1,0.412,PASS
u_deskew_reader.g_pointer[2].u_rd_ptr,"read pointer, lane 2",core_clk,lane_clk2,fast,9,0.293,1,0.132,PASS
u_deskew_reader.g_pointer[3].u_rd_ptr,"read pointer, lane 3",core_clk,lane_clk3,slow,9,0.811,6,0.287,PASS
u_deskew_reader.g_pointer[3].u_rd_ptr,"read pointer, lane 3",core_clk,lane_clk3,fast,9,0.302,6,0.089,PASS
u_lane_rx0.u_wr_ptr,"write pointer, lane 0",lane_clk0,core_clk,slow,9,0.462,8,0.079,PASS
u_lane_rx0.u_wr_ptr,"write pointer, lane 0",lane_clk0,core_clk,fast,9,0.195,8,0.037,PASS
u_lane_rx1.u_wr_ptr,"write pointer, lane 1",lane_clk1,core_clk,slow,9,1.024,6,0.643,PASS
u_lane_rx1.u_wr_ptr,"write pointer, lane 1",lane_clk1,core_clk,fast,9,0.425,6,0.268,PASS
u_lane_rx2.u_wr_ptr,"write pointer, lane 2",lane_clk2,core_clk,slow,9,0.619,7,0.207,PASS
u_lane_rx2.u_wr_ptr,"write pointer, lane 2",lane_clk2,core_clk,fast,9,0.244,7,0.078,PASS
u_lane_rx3.u_wr_ptr,"write pointer, lane 3",lane_clk3,core_clk,slow,9,1.026,4,0.642,PASS
u_lane_rx3.u_wr_ptr,"write pointer, lane 3",lane_clk3,core_clk,fast,9,0.426,4,0.269,PASS
# GRAY PASS
