# Gray pointer buses, launch register clock pin to first synchronizer stage D pin
# run release13
# database build/flow/6_final.odb
# commit e390027 with local changes
# slow parasitics build/signoff/full/parasitics/slow_1p08V_125C.spef
# fast parasitics build/signoff/full/parasitics/fast_1p32V_m40C.spef
# session spef fast_1p32V_m40C.spef; clocks propagated
# session spef slow_1p08V_125C.spef; clocks propagated
# limits: delay 5.0 ns, spread 1.5 ns at each corner
bus,kind,launch_clock,capture_clock,corner,bits,longest_ns,longest_bit,spread_ns,result
u_deskew_reader.g_pointer[0].u_rd_ptr,"read pointer, lane 0",core_clk,lane_clk0,slow,9,0.489,4,0.102,PASS
u_deskew_reader.g_pointer[0].u_rd_ptr,"read pointer, lane 0",core_clk,lane_clk0,fast,9,0.199,4,0.038,PASS
u_deskew_reader.g_pointer[1].u_rd_ptr,"read pointer, lane 1",core_clk,lane_clk1,slow,9,0.470,5,0.078,PASS
u_deskew_reader.g_pointer[1].u_rd_ptr,"read pointer, lane 1",core_clk,lane_clk1,fast,9,0.192,5,0.041,PASS
u_deskew_reader.g_pointer[2].u_rd_ptr,"read pointer, lane 2",core_clk,lane_clk2,slow,9,0.557,8,0.151,PASS
u_deskew_reader.g_pointer[2].u_rd_ptr,"read pointer, lane 2",core_clk,lane_clk2,fast,9,0.222,8,0.056,PASS
u_deskew_reader.g_pointer[3].u_rd_ptr,"read pointer, lane 3",core_clk,lane_clk3,slow,9,0.463,8,0.077,PASS
u_deskew_reader.g_pointer[3].u_rd_ptr,"read pointer, lane 3",core_clk,lane_clk3,fast,9,0.196,8,0.047,PASS
u_lane_rx0.u_wr_ptr,"write pointer, lane 0",lane_clk0,core_clk,slow,9,0.452,8,0.093,PASS
u_lane_rx0.u_wr_ptr,"write pointer, lane 0",lane_clk0,core_clk,fast,9,0.192,8,0.041,PASS
u_lane_rx1.u_wr_ptr,"write pointer, lane 1",lane_clk1,core_clk,slow,9,0.486,8,0.108,PASS
u_lane_rx1.u_wr_ptr,"write pointer, lane 1",lane_clk1,core_clk,fast,9,0.203,8,0.043,PASS
u_lane_rx2.u_wr_ptr,"write pointer, lane 2",lane_clk2,core_clk,slow,9,0.526,3,0.156,PASS
u_lane_rx2.u_wr_ptr,"write pointer, lane 2",lane_clk2,core_clk,fast,9,0.207,3,0.058,PASS
u_lane_rx3.u_wr_ptr,"write pointer, lane 3",lane_clk3,core_clk,slow,9,0.461,8,0.101,PASS
u_lane_rx3.u_wr_ptr,"write pointer, lane 3",lane_clk3,core_clk,fast,9,0.195,8,0.047,PASS
# GRAY PASS
