# Gray pointer buses, launch register clock pin to first synchronizer stage D pin
# run release9
# database build/flow/6_final.odb
# commit 3296bb3 with local changes
# slow parasitics build/signoff/full/parasitics/slow_1p08V_125C.spef
# fast parasitics build/signoff/full/parasitics/fast_1p32V_m40C.spef
# session spef fast_1p32V_m40C.spef; clocks propagated
# session spef slow_1p08V_125C.spef; clocks propagated
# limits: delay 5.0 ns, spread 1.5 ns at each corner
bus,kind,launch_clock,capture_clock,corner,bits,longest_ns,longest_bit,spread_ns,result
u_deskew_reader.g_pointer[0].u_rd_ptr,"read pointer, lane 0",core_clk,lane_clk0,slow,9,0.482,2,0.211,PASS
u_deskew_reader.g_pointer[0].u_rd_ptr,"read pointer, lane 0",core_clk,lane_clk0,fast,9,0.197,2,0.094,PASS
u_deskew_reader.g_pointer[1].u_rd_ptr,"read pointer, lane 1",core_clk,lane_clk1,slow,9,0.494,4,0.123,PASS
u_deskew_reader.g_pointer[1].u_rd_ptr,"read pointer, lane 1",core_clk,lane_clk1,fast,9,0.201,4,0.064,PASS
u_deskew_reader.g_pointer[2].u_rd_ptr,"read pointer, lane 2",core_clk,lane_clk2,slow,9,0.583,0,0.280,PASS
u_deskew_reader.g_pointer[2].u_rd_ptr,"read pointer, lane 2",core_clk,lane_clk2,fast,9,0.241,0,0.116,PASS
u_deskew_reader.g_pointer[3].u_rd_ptr,"read pointer, lane 3",core_clk,lane_clk3,slow,9,0.491,8,0.108,PASS
u_deskew_reader.g_pointer[3].u_rd_ptr,"read pointer, lane 3",core_clk,lane_clk3,fast,9,0.205,8,0.045,PASS
u_lane_rx0.u_wr_ptr,"write pointer, lane 0",lane_clk0,core_clk,slow,9,1.017,5,0.651,PASS
u_lane_rx0.u_wr_ptr,"write pointer, lane 0",lane_clk0,core_clk,fast,9,0.424,5,0.278,PASS
u_lane_rx1.u_wr_ptr,"write pointer, lane 1",lane_clk1,core_clk,slow,9,0.476,8,0.117,PASS
u_lane_rx1.u_wr_ptr,"write pointer, lane 1",lane_clk1,core_clk,fast,9,0.201,8,0.047,PASS
u_lane_rx2.u_wr_ptr,"write pointer, lane 2",lane_clk2,core_clk,slow,9,0.437,8,0.066,PASS
u_lane_rx2.u_wr_ptr,"write pointer, lane 2",lane_clk2,core_clk,fast,9,0.178,8,0.033,PASS
u_lane_rx3.u_wr_ptr,"write pointer, lane 3",lane_clk3,core_clk,slow,9,0.468,2,0.125,PASS
u_lane_rx3.u_wr_ptr,"write pointer, lane 3",lane_clk3,core_clk,fast,9,0.196,8,0.053,PASS
# GRAY PASS
