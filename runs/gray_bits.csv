corner,bus,bit,launch,capture,launch_clock,capture_clock,clock_ns,rise_ns,fall_ns,delay_ns,distance_um,cells,wire_um,layers,nets_um,branches
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,0,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk0,2.2688,2.6696,2.6691,0.4008,14.3,-,6.3,"Metal2=2.9,Metal3=3.4",41.0,3
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,1,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk0,2.2691,2.6631,2.6630,0.3940,20.6,-,6.7,"Metal2=3.4,Metal3=3.3",49.5,3
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,2,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk0,2.2693,2.6999,2.6967,0.4307,23.8,-,23.9,"Metal2=13.9,Metal3=10.1",69.8,3
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,3,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk0,2.2877,2.7345,2.7296,0.4468,12.8,-,29.3,"Metal2=13.5,Metal3=15.8",81.7,3
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,4,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk0,2.2877,2.6973,2.6967,0.4096,23.9,-,8.7,"Metal2=6.3,Metal3=2.4",41.0,3
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,5,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk0,2.2880,2.7172,2.7144,0.4292,43.6,-,38.5,"Metal2=33.7,Metal3=4.8",78.4,3
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,6,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk0,2.2919,2.7693,2.7673,0.4774,66.4,-,52.8,"Metal2=2.5,Metal3=50.3",157.3,3
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,7,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk0,2.2866,2.7156,2.7126,0.4290,16.7,-,39.9,"Metal2=9.7,Metal3=30.2",64.1,3
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,8,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk0,2.2866,2.7772,2.7641,0.4906,12.8,-,27.2,"Metal2=11.4,Metal3=15.8",83.7,4
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,0,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk1,2.2831,2.7205,2.7167,0.4374,16.8,-,4.1,"Metal2=1.3,Metal3=2.9",57.2,3
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,1,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk1,2.2887,2.6891,2.6895,0.4008,27.2,-,11.9,"Metal2=6.2,Metal3=5.7",33.7,3
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,2,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk1,2.2892,2.7215,2.7183,0.4323,24.5,-,11.0,"Metal2=0.4,Metal3=10.6",53.9,3
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,3,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk1,2.2828,2.7198,2.7161,0.4370,53.7,-,68.6,"Metal2=26.8,Metal3=41.8",85.6,3
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,4,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk1,2.2857,2.7117,2.7093,0.4260,51.2,-,41.1,"Metal2=11.3,Metal3=29.8",58.2,3
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,5,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk1,2.2857,2.7154,2.7128,0.4297,54.7,-,39.9,"Metal2=2.5,Metal3=37.4",74.6,3
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,6,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk1,2.2887,2.6841,2.6845,0.3958,16.8,-,4.1,"Metal2=1.7,Metal3=2.4",31.9,3
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,7,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk1,2.2870,2.7194,2.7164,0.4324,48.8,-,37.9,"Metal2=11.0,Metal3=26.9",69.1,3
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,8,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk1,2.2895,2.7408,2.7340,0.4513,40.3,-,30.1,"Metal2=7.6,Metal3=22.6",64.7,4
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,0,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk2,2.2803,2.7154,2.7114,0.4351,16.8,-,4.1,"Metal2=1.3,Metal3=2.9",83.2,3
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,1,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk2,2.2803,2.6842,2.6886,0.4082,48.1,-,34.0,"Metal2=10.5,Metal3=23.5",61.3,2
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,2,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk2,2.2924,2.7541,2.7476,0.4617,50.8,-,36.9,"Metal2=2.9,Metal3=34.0",88.9,3
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,3,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk2,2.2803,2.6885,2.6870,0.4082,33.5,-,18.8,"Metal2=2.9,Metal3=15.8",51.6,3
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,4,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk2,2.2805,2.7365,2.7301,0.4560,65.6,-,50.8,"Metal3=40.3,Metal4=10.5",95.8,3
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,5,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk2,2.2641,2.7016,2.6980,0.4375,72.0,-,61.9,"Metal2=3.8,Metal3=58.1",94.4,2
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,6,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk2,2.2803,2.6906,2.6893,0.4103,41.7,-,26.9,"Metal2=2.9,Metal3=24.0",68.9,3
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,7,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk2,2.2640,2.7355,2.7271,0.4715,75.8,-,61.0,"Metal2=2.5,Metal3=48.5,Metal4=0.4,Metal5=9.6",117.6,3
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,8,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk2,2.2638,2.7913,2.7736,0.5274,85.9,-,79.5,"Metal2=11.3,Metal3=68.2",137.0,4
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,0,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk3,2.2940,2.7999,2.7865,0.5059,17.2,-,3.4,Metal2=3.4,138.7,3
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,1,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk3,2.2921,2.6957,2.6950,0.4037,16.8,-,3.3,"Metal2=0.4,Metal3=2.9",50.4,3
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,2,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk3,2.2911,2.7440,2.7386,0.4529,34.4,-,58.4,"Metal2=17.6,Metal3=40.8",78.1,3
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,3,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk3,2.2944,2.7422,2.7371,0.4478,15.7,-,30.1,"Metal2=18.1,Metal3=12.0",79.6,3
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,4,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk3,2.2914,2.7212,2.7189,0.4299,20.1,-,6.2,"Metal2=3.4,Metal3=2.8",61.4,3
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,5,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk3,2.2919,2.6849,2.6850,0.3931,17.3,-,3.8,"Metal2=0.4,Metal3=3.4",37.7,3
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,6,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk3,2.2919,2.6836,2.6847,0.3929,27.7,-,34.5,"Metal2=7.1,Metal3=27.4",40.0,2
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,7,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk3,2.2954,2.7552,2.7479,0.4598,37.9,-,33.7,"Metal2=5.9,Metal3=24.8,Metal4=2.9",77.8,4
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,8,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk3,2.2958,2.7949,2.7816,0.4990,34.5,-,56.0,"Metal2=11.8,Metal3=44.2",81.7,4
slow,u_lane_rx0.u_wr_ptr,0,u_lane_rx0.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk0,core_clk,1.0038,1.6558,1.6810,0.6771,42.5,sg13g2_dlygate4sd1_1,33.0,"Metal2=14.8,Metal3=18.2",67.9,2
slow,u_lane_rx0.u_wr_ptr,1,u_lane_rx0.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk0,core_clk,1.0006,1.6905,1.7136,0.7130,60.4,sg13g2_dlygate4sd1_1,63.4,"Metal2=19.7,Metal3=43.6",87.0,2
slow,u_lane_rx0.u_wr_ptr,2,u_lane_rx0.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk0,core_clk,1.0005,1.6647,1.6895,0.6890,55.6,sg13g2_dlygate4sd1_1,52.2,"Metal2=15.2,Metal3=37.0",72.5,2
slow,u_lane_rx0.u_wr_ptr,3,u_lane_rx0.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk0,core_clk,1.0023,1.7155,1.7357,0.7334,98.3,sg13g2_dlygate4sd1_1,107.4,"Metal2=18.7,Metal3=88.7",123.7,2
slow,u_lane_rx0.u_wr_ptr,4,u_lane_rx0.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk0,core_clk,1.0019,1.6963,1.7192,0.7172,78.2,sg13g2_dlygate4sd1_1,79.3,"Metal2=14.0,Metal3=65.3",115.0,2
slow,u_lane_rx0.u_wr_ptr,5,u_lane_rx0.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk0,core_clk,0.9941,1.6474,1.6728,0.6787,16.8,sg13g2_dlygate4sd1_1,14.3,"Metal2=7.6,Metal3=6.7",52.0,2
slow,u_lane_rx0.u_wr_ptr,6,u_lane_rx0.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk0,core_clk,0.9938,1.6594,1.6842,0.6904,79.6,sg13g2_dlygate4sd1_1,77.4,"Metal2=14.5,Metal3=62.9",83.3,2
slow,u_lane_rx0.u_wr_ptr,7,u_lane_rx0.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk0,core_clk,0.9940,1.5139,1.5083,0.5198,22.0,sg13g2_buf_1,17.8,"Metal2=13.9,Metal3=3.8",41.7,2
slow,u_lane_rx0.u_wr_ptr,8,u_lane_rx0.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk0,core_clk,1.0027,1.4919,1.4791,0.4892,67.9,-,56.5,"Metal2=22.4,Metal3=34.0",87.5,4
slow,u_lane_rx1.u_wr_ptr,0,u_lane_rx1.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk1,core_clk,0.9059,1.3211,1.3192,0.4152,33.2,-,62.2,"Metal2=39.7,Metal3=22.5",76.2,2
slow,u_lane_rx1.u_wr_ptr,1,u_lane_rx1.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk1,core_clk,0.9111,1.2794,1.2823,0.3711,17.2,-,11.5,"Metal2=7.1,Metal3=4.3",29.6,2
slow,u_lane_rx1.u_wr_ptr,2,u_lane_rx1.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk1,core_clk,0.9061,1.2895,1.2908,0.3847,28.6,-,49.3,"Metal2=17.6,Metal3=31.6",55.5,2
slow,u_lane_rx1.u_wr_ptr,3,u_lane_rx1.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk1,core_clk,0.9062,1.2945,1.2953,0.3890,28.1,-,13.4,"Metal2=10.5,Metal3=2.9",51.3,2
slow,u_lane_rx1.u_wr_ptr,4,u_lane_rx1.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk1,core_clk,0.9064,1.2669,1.2705,0.3641,14.3,-,6.3,"Metal2=2.9,Metal3=3.4",31.1,2
slow,u_lane_rx1.u_wr_ptr,5,u_lane_rx1.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk1,core_clk,0.9049,1.3229,1.3206,0.4180,35.4,-,59.4,"Metal2=17.6,Metal3=41.8",59.8,2
slow,u_lane_rx1.u_wr_ptr,6,u_lane_rx1.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk1,core_clk,0.9061,1.2734,1.2762,0.3702,18.6,-,9.2,"Metal2=6.3,Metal3=2.9",31.8,2
slow,u_lane_rx1.u_wr_ptr,7,u_lane_rx1.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk1,core_clk,0.9049,1.2685,1.2717,0.3668,14.8,-,5.8,"Metal2=2.9,Metal3=2.9",26.9,2
slow,u_lane_rx1.u_wr_ptr,8,u_lane_rx1.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk1,core_clk,0.9049,1.3601,1.3523,0.4552,16.7,-,4.7,"Metal2=3.4,Metal3=1.4",57.6,4
slow,u_lane_rx2.u_wr_ptr,0,u_lane_rx2.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk2,core_clk,1.0762,1.4817,1.4812,0.4055,49.9,-,36.1,"Metal2=33.7,Metal3=2.4",59.3,2
slow,u_lane_rx2.u_wr_ptr,1,u_lane_rx2.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk2,core_clk,1.0759,1.4755,1.4755,0.3996,28.1,-,45.8,"Metal2=12.7,Metal3=33.1",50.0,2
slow,u_lane_rx2.u_wr_ptr,2,u_lane_rx2.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk2,core_clk,1.0978,1.5827,1.5721,0.4849,58.9,-,50.8,"Metal2=41.2,Metal3=9.6",125.8,2
slow,u_lane_rx2.u_wr_ptr,3,u_lane_rx2.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk2,core_clk,1.0759,1.4794,1.4789,0.4035,50.8,-,38.7,Metal2=38.7,59.8,2
slow,u_lane_rx2.u_wr_ptr,4,u_lane_rx2.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk2,core_clk,1.0723,1.4843,1.4832,0.4120,24.7,-,33.9,"Metal2=15.7,Metal3=18.2",65.3,2
slow,u_lane_rx2.u_wr_ptr,5,u_lane_rx2.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk2,core_clk,1.0956,1.5108,1.5089,0.4152,48.9,-,69.3,"Metal2=10.5,Metal3=34.4,Metal4=24.4",71.4,2
slow,u_lane_rx2.u_wr_ptr,6,u_lane_rx2.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk2,core_clk,1.0955,1.4948,1.4945,0.3992,40.4,-,26.6,Metal2=26.6,52.7,2
slow,u_lane_rx2.u_wr_ptr,7,u_lane_rx2.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk2,core_clk,1.0966,1.4984,1.4980,0.4018,18.6,-,9.6,"Metal2=7.2,Metal3=2.4",51.3,2
slow,u_lane_rx2.u_wr_ptr,8,u_lane_rx2.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk2,core_clk,1.0748,1.5799,1.5672,0.5050,121.4,-,142.9,"Metal2=10.5,Metal3=132.4",149.6,2
slow,u_lane_rx3.u_wr_ptr,0,u_lane_rx3.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk3,core_clk,0.9439,1.3299,1.3308,0.3869,16.8,-,4.1,"Metal2=1.3,Metal3=2.9",48.0,2
slow,u_lane_rx3.u_wr_ptr,1,u_lane_rx3.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk3,core_clk,0.9435,1.9238,1.9497,1.0063,20.6,sg13g2_dlygate4sd3_1,8.1,"Metal2=6.2,Metal3=1.9",26.0,2
slow,u_lane_rx3.u_wr_ptr,2,u_lane_rx3.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk3,core_clk,0.9438,1.3869,1.3816,0.4431,104.0,-,88.9,"Metal2=5.9,Metal3=83.0",102.6,2
slow,u_lane_rx3.u_wr_ptr,3,u_lane_rx3.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk3,core_clk,0.9434,1.3491,1.3478,0.4057,25.4,-,10.6,"Metal2=2.9,Metal3=7.7",59.5,2
slow,u_lane_rx3.u_wr_ptr,4,u_lane_rx3.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk3,core_clk,0.9431,1.3265,1.3275,0.3844,20.1,-,6.2,"Metal2=3.8,Metal3=2.4",39.6,2
slow,u_lane_rx3.u_wr_ptr,5,u_lane_rx3.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk3,core_clk,0.9440,1.3140,1.3164,0.3724,18.2,-,7.3,"Metal2=2.9,Metal3=4.3",37.3,2
slow,u_lane_rx3.u_wr_ptr,6,u_lane_rx3.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk3,core_clk,0.9439,1.3113,1.3140,0.3701,36.7,-,21.9,"Metal2=18.1,Metal3=3.8",39.7,2
slow,u_lane_rx3.u_wr_ptr,7,u_lane_rx3.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk3,core_clk,0.9435,1.3280,1.3289,0.3854,23.5,-,10.9,"Metal2=1.3,Metal3=9.6",51.1,2
slow,u_lane_rx3.u_wr_ptr,8,u_lane_rx3.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk3,core_clk,0.9396,1.5145,1.4896,0.5749,129.0,-,129.8,"Metal2=21.4,Metal3=108.4",161.6,4
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,0,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk0,1.0194,1.1862,1.1856,0.1668,14.3,-,6.3,"Metal2=2.9,Metal3=3.4",41.0,3
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,1,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk0,1.0197,1.1845,1.1839,0.1648,20.6,-,6.7,"Metal2=3.4,Metal3=3.3",49.5,3
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,2,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk0,1.0198,1.1992,1.1980,0.1795,23.8,-,23.9,"Metal2=13.9,Metal3=10.1",69.8,3
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,3,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk0,1.0383,1.2233,1.2213,0.1849,12.8,-,29.3,"Metal2=13.5,Metal3=15.8",81.7,3
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,4,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk0,1.0383,1.2108,1.2104,0.1724,23.9,-,8.7,"Metal2=6.3,Metal3=2.4",41.0,3
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,5,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk0,1.0380,1.2174,1.2162,0.1793,43.6,-,38.5,"Metal2=33.7,Metal3=4.8",78.4,3
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,6,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk0,1.0431,1.2375,1.2363,0.1944,66.4,-,52.8,"Metal2=2.5,Metal3=50.3",157.3,3
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,7,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk0,1.0345,1.2138,1.2126,0.1793,16.7,-,39.9,"Metal2=9.7,Metal3=30.2",64.1,3
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,8,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk0,1.0346,1.2398,1.2343,0.2052,12.8,-,27.2,"Metal2=11.4,Metal3=15.8",83.7,4
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,0,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk1,1.0304,1.2118,1.2103,0.1815,16.8,-,4.1,"Metal2=1.3,Metal3=2.9",57.2,3
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,1,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk1,1.0344,1.2036,1.2037,0.1692,27.2,-,11.9,"Metal2=6.2,Metal3=5.7",33.7,3
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,2,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk1,1.0349,1.2148,1.2135,0.1799,24.5,-,11.0,"Metal2=0.4,Metal3=10.6",53.9,3
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,3,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk1,1.0300,1.2119,1.2104,0.1819,53.7,-,68.6,"Metal2=26.8,Metal3=41.8",85.6,3
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,4,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk1,1.0327,1.2109,1.2098,0.1782,51.2,-,41.1,"Metal2=11.3,Metal3=29.8",58.2,3
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,5,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk1,1.0327,1.2120,1.2109,0.1793,54.7,-,39.9,"Metal2=2.5,Metal3=37.4",74.6,3
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,6,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk1,1.0345,1.2020,1.2022,0.1677,16.8,-,4.1,"Metal2=1.7,Metal3=2.4",31.9,3
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,7,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk1,1.0339,1.2141,1.2129,0.1802,48.8,-,37.9,"Metal2=11.0,Metal3=26.9",69.1,3
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,8,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk1,1.0352,1.2274,1.2240,0.1922,40.3,-,30.1,"Metal2=7.6,Metal3=22.6",64.7,4
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,0,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk2,1.0394,1.2179,1.2162,0.1786,16.8,-,4.1,"Metal2=1.3,Metal3=2.9",83.2,3
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,1,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk2,1.0394,1.2081,1.2097,0.1703,48.1,-,34.0,"Metal2=10.5,Metal3=23.5",61.3,2
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,2,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk2,1.0484,1.2376,1.2352,0.1892,50.8,-,36.9,"Metal2=2.9,Metal3=34.0",88.9,3
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,3,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk2,1.0393,1.2088,1.2077,0.1695,33.5,-,18.8,"Metal2=2.9,Metal3=15.8",51.6,3
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,4,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk2,1.0396,1.2272,1.2248,0.1877,65.6,-,50.8,"Metal3=40.3,Metal4=10.5",95.8,3
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,5,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk2,1.0362,1.2140,1.2126,0.1778,72.0,-,61.9,"Metal2=3.8,Metal3=58.1",94.4,2
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,6,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk2,1.0393,1.2096,1.2088,0.1703,41.7,-,26.9,"Metal2=2.9,Metal3=24.0",68.9,3
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,7,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk2,1.0361,1.2293,1.2261,0.1931,75.8,-,61.0,"Metal2=2.5,Metal3=48.5,Metal4=0.4,Metal5=9.6",117.6,3
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,8,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk2,1.0360,1.2532,1.2461,0.2172,85.9,-,79.5,"Metal2=11.3,Metal3=68.2",137.0,4
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,0,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk3,1.0541,1.2573,1.2526,0.2032,17.2,-,3.4,Metal2=3.4,138.7,3
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,1,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk3,1.0542,1.2221,1.2214,0.1678,16.8,-,3.3,"Metal2=0.4,Metal3=2.9",50.4,3
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,2,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk3,1.0511,1.2382,1.2361,0.1872,34.4,-,58.4,"Metal2=17.6,Metal3=40.8",78.1,3
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,3,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk3,1.0545,1.2398,1.2378,0.1853,15.7,-,30.1,"Metal2=18.1,Metal3=12.0",79.6,3
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,4,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk3,1.0513,1.2302,1.2291,0.1789,20.1,-,6.2,"Metal2=3.4,Metal3=2.8",61.4,3
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,5,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk3,1.0541,1.2185,1.2180,0.1644,17.3,-,3.8,"Metal2=0.4,Metal3=3.4",37.7,3
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,6,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk3,1.0540,1.2158,1.2162,0.1622,27.7,-,34.5,"Metal2=7.1,Metal3=27.4",40.0,2
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,7,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk3,1.0586,1.2481,1.2453,0.1895,37.9,-,33.7,"Metal2=5.9,Metal3=24.8,Metal4=2.9",77.8,4
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,8,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk3,1.0590,1.2673,1.2617,0.2083,34.5,-,56.0,"Metal2=11.8,Metal3=44.2",81.7,4
fast,u_lane_rx0.u_wr_ptr,0,u_lane_rx0.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk0,core_clk,0.4148,0.6753,0.6867,0.2719,42.5,sg13g2_dlygate4sd1_1,33.0,"Metal2=14.8,Metal3=18.2",67.9,2
fast,u_lane_rx0.u_wr_ptr,1,u_lane_rx0.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk0,core_clk,0.4105,0.6830,0.6935,0.2831,60.4,sg13g2_dlygate4sd1_1,63.4,"Metal2=19.7,Metal3=43.6",87.0,2
fast,u_lane_rx0.u_wr_ptr,2,u_lane_rx0.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk0,core_clk,0.4104,0.6747,0.6859,0.2756,55.6,sg13g2_dlygate4sd1_1,52.2,"Metal2=15.2,Metal3=37.0",72.5,2
fast,u_lane_rx0.u_wr_ptr,3,u_lane_rx0.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk0,core_clk,0.4120,0.6933,0.7032,0.2912,98.3,sg13g2_dlygate4sd1_1,107.4,"Metal2=18.7,Metal3=88.7",123.7,2
fast,u_lane_rx0.u_wr_ptr,4,u_lane_rx0.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk0,core_clk,0.4116,0.6862,0.6967,0.2851,78.2,sg13g2_dlygate4sd1_1,79.3,"Metal2=14.0,Metal3=65.3",115.0,2
fast,u_lane_rx0.u_wr_ptr,5,u_lane_rx0.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk0,core_clk,0.4078,0.6686,0.6800,0.2722,16.8,sg13g2_dlygate4sd1_1,14.3,"Metal2=7.6,Metal3=6.7",52.0,2
fast,u_lane_rx0.u_wr_ptr,6,u_lane_rx0.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk0,core_clk,0.4076,0.6727,0.6839,0.2763,79.6,sg13g2_dlygate4sd1_1,77.4,"Metal2=14.5,Metal3=62.9",83.3,2
fast,u_lane_rx0.u_wr_ptr,7,u_lane_rx0.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk0,core_clk,0.4078,0.6181,0.6163,0.2102,22.0,sg13g2_buf_1,17.8,"Metal2=13.9,Metal3=3.8",41.7,2
fast,u_lane_rx0.u_wr_ptr,8,u_lane_rx0.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk0,core_clk,0.4121,0.6172,0.6118,0.2051,67.9,-,56.5,"Metal2=22.4,Metal3=34.0",87.5,4
fast,u_lane_rx1.u_wr_ptr,0,u_lane_rx1.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk1,core_clk,0.3835,0.5534,0.5523,0.1699,33.2,-,62.2,"Metal2=39.7,Metal3=22.5",76.2,2
fast,u_lane_rx1.u_wr_ptr,1,u_lane_rx1.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk1,core_clk,0.3889,0.5429,0.5437,0.1548,17.2,-,11.5,"Metal2=7.1,Metal3=4.3",29.6,2
fast,u_lane_rx1.u_wr_ptr,2,u_lane_rx1.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk1,core_clk,0.3834,0.5425,0.5427,0.1593,28.6,-,49.3,"Metal2=17.6,Metal3=31.6",55.5,2
fast,u_lane_rx1.u_wr_ptr,3,u_lane_rx1.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk1,core_clk,0.3835,0.5441,0.5441,0.1606,28.1,-,13.4,"Metal2=10.5,Metal3=2.9",51.3,2
fast,u_lane_rx1.u_wr_ptr,4,u_lane_rx1.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk1,core_clk,0.3837,0.5351,0.5362,0.1525,14.3,-,6.3,"Metal2=2.9,Metal3=3.4",31.1,2
fast,u_lane_rx1.u_wr_ptr,5,u_lane_rx1.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk1,core_clk,0.3828,0.5538,0.5526,0.1710,35.4,-,59.4,"Metal2=17.6,Metal3=41.8",59.8,2
fast,u_lane_rx1.u_wr_ptr,6,u_lane_rx1.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk1,core_clk,0.3836,0.5374,0.5382,0.1546,18.6,-,9.2,"Metal2=6.3,Metal3=2.9",31.8,2
fast,u_lane_rx1.u_wr_ptr,7,u_lane_rx1.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk1,core_clk,0.3829,0.5353,0.5363,0.1534,14.8,-,5.8,"Metal2=2.9,Metal3=2.9",26.9,2
fast,u_lane_rx1.u_wr_ptr,8,u_lane_rx1.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk1,core_clk,0.3828,0.5761,0.5723,0.1932,16.7,-,4.7,"Metal2=3.4,Metal3=1.4",57.6,4
fast,u_lane_rx2.u_wr_ptr,0,u_lane_rx2.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk2,core_clk,0.4293,0.5956,0.5950,0.1662,49.9,-,36.1,"Metal2=33.7,Metal3=2.4",59.3,2
fast,u_lane_rx2.u_wr_ptr,1,u_lane_rx2.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk2,core_clk,0.4303,0.5947,0.5944,0.1644,28.1,-,45.8,"Metal2=12.7,Metal3=33.1",50.0,2
fast,u_lane_rx2.u_wr_ptr,2,u_lane_rx2.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk2,core_clk,0.4507,0.6449,0.6409,0.1942,58.9,-,50.8,"Metal2=41.2,Metal3=9.6",125.8,2
fast,u_lane_rx2.u_wr_ptr,3,u_lane_rx2.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk2,core_clk,0.4303,0.5957,0.5952,0.1654,50.8,-,38.7,Metal2=38.7,59.8,2
fast,u_lane_rx2.u_wr_ptr,4,u_lane_rx2.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk2,core_clk,0.4194,0.5876,0.5868,0.1682,24.7,-,33.9,"Metal2=15.7,Metal3=18.2",65.3,2
fast,u_lane_rx2.u_wr_ptr,5,u_lane_rx2.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk2,core_clk,0.4504,0.6211,0.6200,0.1706,48.9,-,69.3,"Metal2=10.5,Metal3=34.4,Metal4=24.4",71.4,2
fast,u_lane_rx2.u_wr_ptr,6,u_lane_rx2.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk2,core_clk,0.4504,0.6150,0.6147,0.1646,40.4,-,26.6,Metal2=26.6,52.7,2
fast,u_lane_rx2.u_wr_ptr,7,u_lane_rx2.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk2,core_clk,0.4493,0.6147,0.6143,0.1654,18.6,-,9.6,"Metal2=7.2,Metal3=2.4",51.3,2
fast,u_lane_rx2.u_wr_ptr,8,u_lane_rx2.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk2,core_clk,0.4294,0.6297,0.6253,0.2003,121.4,-,142.9,"Metal2=10.5,Metal3=132.4",149.6,2
fast,u_lane_rx3.u_wr_ptr,0,u_lane_rx3.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk3,core_clk,0.4000,0.5598,0.5599,0.1598,16.8,-,4.1,"Metal2=1.3,Metal3=2.9",48.0,2
fast,u_lane_rx3.u_wr_ptr,1,u_lane_rx3.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk3,core_clk,0.4011,0.8176,0.8214,0.4203,20.6,sg13g2_dlygate4sd3_1,8.1,"Metal2=6.2,Metal3=1.9",26.0,2
fast,u_lane_rx3.u_wr_ptr,2,u_lane_rx3.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk3,core_clk,0.3999,0.5801,0.5780,0.1802,104.0,-,88.9,"Metal2=5.9,Metal3=83.0",102.6,2
fast,u_lane_rx3.u_wr_ptr,3,u_lane_rx3.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk3,core_clk,0.4010,0.5675,0.5668,0.1665,25.4,-,10.6,"Metal2=2.9,Metal3=7.7",59.5,2
fast,u_lane_rx3.u_wr_ptr,4,u_lane_rx3.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk3,core_clk,0.4007,0.5598,0.5599,0.1592,20.1,-,6.2,"Metal2=3.8,Metal3=2.4",39.6,2
fast,u_lane_rx3.u_wr_ptr,5,u_lane_rx3.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk3,core_clk,0.4011,0.5558,0.5565,0.1554,18.2,-,7.3,"Metal2=2.9,Metal3=4.3",37.3,2
fast,u_lane_rx3.u_wr_ptr,6,u_lane_rx3.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk3,core_clk,0.4011,0.5550,0.5557,0.1546,36.7,-,21.9,"Metal2=18.1,Metal3=3.8",39.7,2
fast,u_lane_rx3.u_wr_ptr,7,u_lane_rx3.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk3,core_clk,0.4011,0.5606,0.5607,0.1597,23.5,-,10.9,"Metal2=1.3,Metal3=9.6",51.1,2
fast,u_lane_rx3.u_wr_ptr,8,u_lane_rx3.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk3,core_clk,0.3971,0.6299,0.6203,0.2328,129.0,-,129.8,"Metal2=21.4,Metal3=108.4",161.6,4
