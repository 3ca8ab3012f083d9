# Gray pointer buses, launch register clock pin to first synchronizer stage D pin
# database build/flow_noeco/6_final.odb
# commit 6900e6c with local changes
# slow parasitics build/signoff/full/parasitics/slow_1p08V_125C.spef
# fast parasitics build/signoff/full/parasitics/fast_1p32V_m40C.spef
# session spef fast_1p32V_m40C.spef; clocks propagated
# session spef slow_1p08V_125C.spef; clocks propagated
# limits: delay 5.0 ns, spread 1.5 ns at each corner
bus,kind,launch_clock,capture_clock,corner,bits,longest_ns,longest_bit,spread_ns,result
u_deskew_reader.g_pointer[0].u_rd_ptr,"read pointer, lane 0",core_clk,lane_clk0,slow,9,1.321,3,0.932,PASS
u_deskew_reader.g_pointer[0].u_rd_ptr,"read pointer, lane 0",core_clk,lane_clk0,fast,9,0.447,3,0.284,PASS
u_deskew_reader.g_pointer[1].u_rd_ptr,"read pointer, lane 1",core_clk,lane_clk1,slow,9,1.115,6,0.666,PASS
u_deskew_reader.g_pointer[1].u_rd_ptr,"read pointer, lane 1",core_clk,lane_clk1,fast,9,0.391,6,0.208,PASS
u_deskew_reader.g_pointer[2].u_rd_ptr,"read pointer, lane 2",core_clk,lane_clk2,slow,9,1.968,8,1.496,PASS
u_deskew_reader.g_pointer[2].u_rd_ptr,"read pointer, lane 2",core_clk,lane_clk2,fast,9,0.626,8,0.446,PASS
u_deskew_reader.g_pointer[3].u_rd_ptr,"read pointer, lane 3",core_clk,lane_clk3,slow,9,1.892,3,1.243,PASS
u_deskew_reader.g_pointer[3].u_rd_ptr,"read pointer, lane 3",core_clk,lane_clk3,fast,9,0.630,3,0.390,PASS
u_lane_rx0.u_wr_ptr,"write pointer, lane 0",lane_clk0,core_clk,slow,9,1.788,8,0.216,PASS
u_lane_rx0.u_wr_ptr,"write pointer, lane 0",lane_clk0,core_clk,fast,9,0.745,8,0.095,PASS
u_lane_rx1.u_wr_ptr,"write pointer, lane 1",lane_clk1,core_clk,slow,9,1.776,5,0.596,PASS
u_lane_rx1.u_wr_ptr,"write pointer, lane 1",lane_clk1,core_clk,fast,9,0.740,5,0.239,PASS
u_lane_rx2.u_wr_ptr,"write pointer, lane 2",lane_clk2,core_clk,slow,9,2.562,8,0.397,PASS
u_lane_rx2.u_wr_ptr,"write pointer, lane 2",lane_clk2,core_clk,fast,9,1.074,8,0.163,PASS
u_lane_rx3.u_wr_ptr,"write pointer, lane 3",lane_clk3,core_clk,slow,9,2.526,8,0.333,PASS
u_lane_rx3.u_wr_ptr,"write pointer, lane 3",lane_clk3,core_clk,fast,9,1.056,8,0.118,PASS
# GRAY PASS
