corner,bus,bit,launch,capture,launch_clock,capture_clock,clock_ns,rise_ns,fall_ns,delay_ns,distance_um,cells,wire_um,layers,nets_um,branches
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,0,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk0,2.4501,2.8534,2.8531,0.4033,25.4,-,10.6,"Metal2=4.4,Metal3=6.2",56.3,3
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,1,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk0,2.4255,2.8223,2.8231,0.3976,18.7,-,6.1,"Metal2=1.3,Metal3=4.8",30.4,3
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,2,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk0,2.4250,2.8806,2.8740,0.4556,43.6,-,31.7,"Metal2=9.3,Metal3=22.4",81.2,3
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,3,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk0,2.4255,2.8424,2.8404,0.4168,16.8,-,4.1,"Metal2=1.3,Metal3=2.9",53.7,3
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,4,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk0,2.4240,2.9132,2.9023,0.4892,20.3,-,36.3,"Metal2=19.5,Metal3=16.8",130.4,3
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,5,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk0,2.4239,2.8621,2.8583,0.4382,9.5,-,23.7,"Metal2=8.8,Metal3=14.9",64.3,3
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,6,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk0,2.4501,2.8302,2.8315,0.3814,16.3,-,4.4,Metal2=4.4,32.4,3
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,7,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk0,2.4227,2.8287,2.8278,0.4060,32.1,-,20.6,"Metal2=4.3,Metal3=16.3",42.8,3
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,8,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk0,2.4234,2.8107,2.8122,0.3888,20.6,-,14.0,"Metal2=2.9,Metal3=11.0",38.8,2
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,0,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk1,2.4514,2.8503,2.8497,0.3989,31.9,-,16.7,"Metal2=13.9,Metal3=2.9",42.4,3
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,1,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk1,2.4705,2.8842,2.8833,0.4137,22.9,-,15.5,"Metal2=12.7,Metal3=2.9",44.1,3
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,2,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk1,2.4514,2.8366,2.8375,0.3861,26.8,-,23.3,"Metal2=14.7,Metal3=8.6",31.9,3
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,3,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk1,2.4511,2.8298,2.8322,0.3811,23.9,-,11.2,"Metal2=8.8,Metal3=2.4",36.7,2
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,4,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk1,2.4690,2.8874,2.8857,0.4184,35.6,-,23.3,Metal2=23.3,60.4,3
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,5,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk1,2.3936,2.8634,2.8547,0.4698,80.1,-,70.5,"Metal2=7.3,Metal3=63.2",101.5,3
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,6,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk1,2.4512,2.8814,2.8790,0.4303,61.0,-,51.7,"Metal2=4.6,Metal3=47.0",77.6,3
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,7,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk1,2.4690,2.9076,2.9036,0.4386,42.5,-,29.1,"Metal2=14.7,Metal3=14.4",69.8,3
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,8,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk1,2.4508,2.8717,2.8698,0.4209,25.9,-,83.4,"Metal2=8.5,Metal3=74.9",91.1,2
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,0,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk2,2.4249,2.9496,2.9336,0.5247,84.9,-,92.3,"Metal2=9.2,Metal3=80.6,Metal4=2.5",138.4,3
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,1,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk2,2.4461,2.9506,2.9374,0.5045,56.5,-,43.9,"Metal2=8.4,Metal3=35.5",114.5,3
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,2,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk2,2.4217,2.8999,2.8898,0.4782,40.8,-,30.7,"Metal2=5.2,Metal3=25.4",108.6,3
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,3,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk2,2.4461,2.9143,2.9065,0.4681,46.0,-,32.1,"Metal2=3.8,Metal3=28.3",94.7,3
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,4,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk2,2.4246,2.9306,2.9172,0.5060,97.8,-,82.6,"Metal2=6.3,Metal3=76.3",132.6,3
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,5,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk2,2.4254,2.9035,2.8940,0.4781,65.7,-,55.1,"Metal2=7.1,Metal3=48.0",84.7,3
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,6,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk2,2.4254,2.8398,2.8384,0.4144,26.3,-,11.6,"Metal2=2.9,Metal3=8.6",41.1,3
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,7,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk2,2.4317,2.9208,2.9099,0.4891,61.0,-,54.2,"Metal2=5.9,Metal3=46.5,Metal4=1.7",103.3,3
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,8,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk2,2.4325,2.9899,2.9689,0.5574,115.2,-,111.2,"Metal2=9.9,Metal3=101.3",171.8,3
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,0,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk3,2.4384,2.8765,2.8727,0.4380,15.3,-,34.6,"Metal2=6.3,Metal3=28.3",62.6,3
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,1,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk3,2.4344,2.8735,2.8692,0.4391,19.6,-,9.9,"Metal2=8.0,Metal3=1.9",66.4,3
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,2,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk3,2.4344,2.8412,2.8408,0.4068,19.1,-,4.4,Metal2=4.4,39.3,3
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,3,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk3,2.4382,2.8769,2.8725,0.4386,30.0,-,15.7,Metal2=15.7,69.0,3
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,4,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk3,2.3939,2.8248,2.8221,0.4310,20.5,-,28.7,"Metal2=10.5,Metal3=18.2",50.7,3
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,5,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk3,2.4350,2.8852,2.8799,0.4503,40.9,-,44.9,"Metal2=25.7,Metal3=19.2",67.6,3
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,6,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk3,2.4311,2.8434,2.8423,0.4123,16.7,-,23.5,"Metal2=3.4,Metal3=20.1",44.7,3
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,7,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk3,2.4319,2.8633,2.8606,0.4314,15.3,-,5.8,"Metal2=3.4,Metal3=2.4",45.5,3
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,8,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk3,2.4355,2.8986,2.8904,0.4631,40.6,-,27.1,"Metal2=11.3,Metal3=15.8",46.5,4
slow,u_lane_rx0.u_wr_ptr,0,u_lane_rx0.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk0,core_clk,0.9670,1.3655,1.3650,0.3986,15.3,-,5.3,"Metal2=2.9,Metal3=2.4",45.9,2
slow,u_lane_rx0.u_wr_ptr,1,u_lane_rx0.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk0,core_clk,0.9669,1.3257,1.3292,0.3622,24.3,-,11.5,Metal2=11.5,28.1,2
slow,u_lane_rx0.u_wr_ptr,2,u_lane_rx0.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk0,core_clk,0.9677,1.3859,1.3835,0.4182,48.9,-,40.0,"Metal2=8.8,Metal3=31.2",92.6,2
slow,u_lane_rx0.u_wr_ptr,3,u_lane_rx0.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk0,core_clk,0.9679,1.3952,1.3921,0.4273,80.9,-,68.2,"Metal2=16.4,Metal3=51.8",97.3,2
slow,u_lane_rx0.u_wr_ptr,4,u_lane_rx0.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk0,core_clk,0.9684,1.3429,1.3450,0.3766,22.5,-,7.7,"Metal2=2.9,Metal3=4.8",38.5,2
slow,u_lane_rx0.u_wr_ptr,5,u_lane_rx0.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk0,core_clk,0.9689,1.3441,1.3460,0.3772,17.7,-,2.9,Metal2=2.9,36.0,2
slow,u_lane_rx0.u_wr_ptr,6,u_lane_rx0.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk0,core_clk,0.9690,1.3576,1.3582,0.3892,35.4,-,20.2,"Metal2=6.3,Metal3=13.9",47.0,2
slow,u_lane_rx0.u_wr_ptr,7,u_lane_rx0.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk0,core_clk,0.9669,1.3461,1.3475,0.3806,34.7,-,20.0,Metal2=20.0,50.4,2
slow,u_lane_rx0.u_wr_ptr,8,u_lane_rx0.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk0,core_clk,0.9669,1.4191,1.4117,0.4522,23.9,-,9.2,"Metal2=2.9,Metal3=6.2",52.3,4
slow,u_lane_rx1.u_wr_ptr,0,u_lane_rx1.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk1,core_clk,0.8488,1.2705,1.2680,0.4217,51.2,-,38.8,"Metal2=37.9,Metal3=1.0",73.0,2
slow,u_lane_rx1.u_wr_ptr,1,u_lane_rx1.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk1,core_clk,0.8581,1.2857,1.2826,0.4276,69.7,-,54.9,"Metal2=28.5,Metal3=26.4",87.8,2
slow,u_lane_rx1.u_wr_ptr,2,u_lane_rx1.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk1,core_clk,0.8583,1.2565,1.2563,0.3981,51.2,-,38.0,Metal2=38.0,69.7,2
slow,u_lane_rx1.u_wr_ptr,3,u_lane_rx1.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk1,core_clk,0.8580,1.2504,1.2508,0.3928,37.4,-,58.1,"Metal2=39.4,Metal3=18.7",66.1,2
slow,u_lane_rx1.u_wr_ptr,4,u_lane_rx1.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk1,core_clk,0.8574,1.2328,1.2351,0.3776,31.9,-,19.0,Metal2=19.0,41.5,2
slow,u_lane_rx1.u_wr_ptr,5,u_lane_rx1.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk1,core_clk,0.8585,1.2625,1.2618,0.4040,59.3,-,46.9,Metal2=46.9,75.0,2
slow,u_lane_rx1.u_wr_ptr,6,u_lane_rx1.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk1,core_clk,0.8535,1.2910,1.2869,0.4376,79.6,-,67.3,"Metal2=38.0,Metal3=29.3",80.6,2
slow,u_lane_rx1.u_wr_ptr,7,u_lane_rx1.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk1,core_clk,0.8560,1.2589,1.2583,0.4029,29.8,-,16.3,"Metal2=0.4,Metal3=15.8",46.5,2
slow,u_lane_rx1.u_wr_ptr,8,u_lane_rx1.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk1,core_clk,0.8541,1.3404,1.3287,0.4863,32.7,-,57.3,"Metal2=25.6,Metal3=31.7",86.2,4
slow,u_lane_rx2.u_wr_ptr,0,u_lane_rx2.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk2,core_clk,1.1339,1.5354,1.5348,0.4015,36.7,-,23.8,"Metal2=18.6,Metal3=5.2",54.0,2
slow,u_lane_rx2.u_wr_ptr,1,u_lane_rx2.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk2,core_clk,1.1349,1.5130,1.5150,0.3801,17.2,-,5.1,Metal2=5.1,34.4,2
slow,u_lane_rx2.u_wr_ptr,2,u_lane_rx2.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk2,core_clk,1.1351,1.5566,1.5543,0.4216,37.5,-,44.6,"Metal2=28.7,Metal3=15.8",73.7,2
slow,u_lane_rx2.u_wr_ptr,3,u_lane_rx2.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk2,core_clk,1.1333,1.6591,1.6423,0.5257,81.5,-,97.0,"Metal2=4.5,Metal3=92.5",163.9,2
slow,u_lane_rx2.u_wr_ptr,4,u_lane_rx2.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk2,core_clk,1.1336,1.5364,1.5356,0.4028,33.7,-,26.2,"Metal2=23.8,Metal3=2.4",55.0,2
slow,u_lane_rx2.u_wr_ptr,5,u_lane_rx2.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk2,core_clk,1.1303,1.5033,1.5056,0.3753,18.6,-,10.9,"Metal2=8.0,Metal3=2.9",24.7,2
slow,u_lane_rx2.u_wr_ptr,6,u_lane_rx2.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk2,core_clk,1.1303,1.5055,1.5076,0.3774,22.9,-,14.6,"Metal2=12.2,Metal3=2.4",30.1,2
slow,u_lane_rx2.u_wr_ptr,7,u_lane_rx2.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk2,core_clk,1.1338,1.5567,1.5543,0.4229,43.5,-,62.5,"Metal2=16.0,Metal3=46.5",66.7,2
slow,u_lane_rx2.u_wr_ptr,8,u_lane_rx2.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk2,core_clk,1.1372,1.6236,1.6111,0.4865,29.0,-,43.5,"Metal2=15.2,Metal3=28.3",73.9,4
slow,u_lane_rx3.u_wr_ptr,0,u_lane_rx3.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk3,core_clk,0.9209,1.2957,1.2977,0.3768,22.5,-,8.6,"Metal2=3.8,Metal3=4.8",32.9,2
slow,u_lane_rx3.u_wr_ptr,1,u_lane_rx3.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk3,core_clk,0.9246,1.3025,1.3042,0.3797,21.0,-,12.2,Metal2=12.2,40.7,2
slow,u_lane_rx3.u_wr_ptr,2,u_lane_rx3.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk3,core_clk,0.9171,1.3458,1.3428,0.4288,33.6,-,20.1,"Metal2=0.4,Metal3=19.7",99.2,2
slow,u_lane_rx3.u_wr_ptr,3,u_lane_rx3.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk3,core_clk,0.9245,1.3164,1.3167,0.3922,23.5,-,8.7,"Metal2=2.9,Metal3=5.8",53.7,2
slow,u_lane_rx3.u_wr_ptr,4,u_lane_rx3.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk3,core_clk,0.9206,1.3083,1.3091,0.3884,29.2,-,16.5,"Metal2=8.8,Metal3=7.7",40.3,2
slow,u_lane_rx3.u_wr_ptr,5,u_lane_rx3.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk3,core_clk,0.9366,1.3176,1.3197,0.3830,18.2,-,4.7,"Metal2=0.4,Metal3=4.3",31.1,2
slow,u_lane_rx3.u_wr_ptr,6,u_lane_rx3.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk3,core_clk,0.9238,1.2981,1.3002,0.3764,27.4,-,13.9,"Metal2=0.9,Metal3=13.0",28.2,2
slow,u_lane_rx3.u_wr_ptr,7,u_lane_rx3.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk3,core_clk,0.9366,1.3097,1.3126,0.3760,17.8,-,14.8,"Metal2=10.9,Metal3=3.8",30.7,2
slow,u_lane_rx3.u_wr_ptr,8,u_lane_rx3.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk3,core_clk,0.9354,1.3966,1.3889,0.4612,21.6,-,8.1,"Metal2=0.4,Metal3=7.7",41.6,4
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,0,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk0,1.0690,1.2362,1.2361,0.1672,25.4,-,10.6,"Metal2=4.4,Metal3=6.2",56.3,3
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,1,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk0,1.0649,1.2320,1.2322,0.1673,18.7,-,6.1,"Metal2=1.3,Metal3=4.8",30.4,3
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,2,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk0,1.0644,1.2519,1.2495,0.1875,43.6,-,31.7,"Metal2=9.3,Metal3=22.4",81.2,3
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,3,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk0,1.0650,1.2394,1.2386,0.1745,16.8,-,4.1,"Metal2=1.3,Metal3=2.9",53.7,3
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,4,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk0,1.0635,1.2620,1.2580,0.1985,20.3,-,36.3,"Metal2=19.5,Metal3=16.8",130.4,3
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,5,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk0,1.0635,1.2452,1.2436,0.1817,9.5,-,23.7,"Metal2=8.8,Metal3=14.9",64.3,3
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,6,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk0,1.0690,1.2288,1.2288,0.1598,16.3,-,4.4,Metal2=4.4,32.4,3
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,7,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk0,1.0635,1.2347,1.2343,0.1712,32.1,-,20.6,"Metal2=4.3,Metal3=16.3",42.8,3
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,8,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk0,1.0641,1.2242,1.2247,0.1606,20.6,-,14.0,"Metal2=2.9,Metal3=11.0",38.8,2
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,0,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk1,1.0696,1.2359,1.2351,0.1663,31.9,-,16.7,"Metal2=13.9,Metal3=2.9",42.4,3
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,1,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk1,1.0867,1.2595,1.2591,0.1728,22.9,-,15.5,"Metal2=12.7,Metal3=2.9",44.1,3
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,2,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk1,1.0696,1.2314,1.2312,0.1618,26.8,-,23.3,"Metal2=14.7,Metal3=8.6",31.9,3
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,3,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk1,1.0693,1.2261,1.2271,0.1577,23.9,-,11.2,"Metal2=8.8,Metal3=2.4",36.7,2
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,4,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk1,1.0854,1.2605,1.2598,0.1750,35.6,-,23.3,Metal2=23.3,60.4,3
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,5,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk1,1.0498,1.2421,1.2389,0.1923,80.1,-,70.5,"Metal2=7.3,Metal3=63.2",101.5,3
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,6,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk1,1.0694,1.2482,1.2471,0.1788,61.0,-,51.7,"Metal2=4.6,Metal3=47.0",77.6,3
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,7,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk1,1.0854,1.2675,1.2659,0.1820,42.5,-,29.1,"Metal2=14.7,Metal3=14.4",69.8,3
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,8,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk1,1.0701,1.2413,1.2406,0.1712,25.9,-,83.4,"Metal2=8.5,Metal3=74.9",91.1,2
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,0,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk2,1.0766,1.2878,1.2821,0.2112,84.9,-,92.3,"Metal2=9.2,Metal3=80.6,Metal4=2.5",138.4,3
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,1,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk2,1.0806,1.2837,1.2789,0.2030,56.5,-,43.9,"Metal2=8.4,Metal3=35.5",114.5,3
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,2,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk2,1.0742,1.2690,1.2653,0.1948,40.8,-,30.7,"Metal2=5.2,Metal3=25.4",108.6,3
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,3,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk2,1.0806,1.2719,1.2690,0.1912,46.0,-,32.1,"Metal2=3.8,Metal3=28.3",94.7,3
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,4,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk2,1.0763,1.2807,1.2759,0.2044,97.8,-,82.6,"Metal2=6.3,Metal3=76.3",132.6,3
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,5,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk2,1.0772,1.2722,1.2687,0.1950,65.7,-,55.1,"Metal2=7.1,Metal3=48.0",84.7,3
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,6,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk2,1.0771,1.2510,1.2504,0.1739,26.3,-,11.6,"Metal2=2.9,Metal3=8.6",41.1,3
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,7,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk2,1.0835,1.2826,1.2786,0.1991,61.0,-,54.2,"Metal2=5.9,Metal3=46.5,Metal4=1.7",103.3,3
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,8,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk2,1.0843,1.3061,1.2984,0.2218,115.2,-,111.2,"Metal2=9.9,Metal3=101.3",171.8,3
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,0,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk3,1.0844,1.2661,1.2646,0.1817,15.3,-,34.6,"Metal2=6.3,Metal3=28.3",62.6,3
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,1,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk3,1.0837,1.2657,1.2640,0.1820,19.6,-,9.9,"Metal2=8.0,Metal3=1.9",66.4,3
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,2,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk3,1.0837,1.2547,1.2544,0.1709,19.1,-,4.4,Metal2=4.4,39.3,3
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,3,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk3,1.0842,1.2657,1.2640,0.1815,30.0,-,15.7,Metal2=15.7,69.0,3
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,4,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk3,1.0555,1.2353,1.2342,0.1798,20.5,-,28.7,"Metal2=10.5,Metal3=18.2",50.7,3
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,5,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk3,1.0843,1.2706,1.2685,0.1863,40.9,-,44.9,"Metal2=25.7,Metal3=19.2",67.6,3
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,6,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk3,1.0819,1.2552,1.2547,0.1733,16.7,-,23.5,"Metal2=3.4,Metal3=20.1",44.7,3
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,7,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk3,1.0808,1.2604,1.2592,0.1795,15.3,-,5.8,"Metal2=3.4,Metal3=2.4",45.5,3
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,8,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk3,1.0849,1.2810,1.2770,0.1961,40.6,-,27.1,"Metal2=11.3,Metal3=15.8",46.5,4
fast,u_lane_rx0.u_wr_ptr,0,u_lane_rx0.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk0,core_clk,0.4084,0.5726,0.5721,0.1641,15.3,-,5.3,"Metal2=2.9,Metal3=2.4",45.9,2
fast,u_lane_rx0.u_wr_ptr,1,u_lane_rx0.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk0,core_clk,0.4084,0.5591,0.5602,0.1518,24.3,-,11.5,Metal2=11.5,28.1,2
fast,u_lane_rx0.u_wr_ptr,2,u_lane_rx0.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk0,core_clk,0.4092,0.5797,0.5785,0.1706,48.9,-,40.0,"Metal2=8.8,Metal3=31.2",92.6,2
fast,u_lane_rx0.u_wr_ptr,3,u_lane_rx0.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk0,core_clk,0.4078,0.5820,0.5804,0.1742,80.9,-,68.2,"Metal2=16.4,Metal3=51.8",97.3,2
fast,u_lane_rx0.u_wr_ptr,4,u_lane_rx0.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk0,core_clk,0.4083,0.5642,0.5647,0.1564,22.5,-,7.7,"Metal2=2.9,Metal3=4.8",38.5,2
fast,u_lane_rx0.u_wr_ptr,5,u_lane_rx0.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk0,core_clk,0.4087,0.5648,0.5653,0.1565,17.7,-,2.9,Metal2=2.9,36.0,2
fast,u_lane_rx0.u_wr_ptr,6,u_lane_rx0.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk0,core_clk,0.4088,0.5695,0.5695,0.1607,35.4,-,20.2,"Metal2=6.3,Metal3=13.9",47.0,2
fast,u_lane_rx0.u_wr_ptr,7,u_lane_rx0.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk0,core_clk,0.4084,0.5659,0.5662,0.1578,34.7,-,20.0,Metal2=20.0,50.4,2
fast,u_lane_rx0.u_wr_ptr,8,u_lane_rx0.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk0,core_clk,0.4084,0.6002,0.5966,0.1918,23.9,-,9.2,"Metal2=2.9,Metal3=6.2",52.3,4
fast,u_lane_rx1.u_wr_ptr,0,u_lane_rx1.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk1,core_clk,0.3505,0.5225,0.5210,0.1720,51.2,-,38.8,"Metal2=37.9,Metal3=1.0",73.0,2
fast,u_lane_rx1.u_wr_ptr,1,u_lane_rx1.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk1,core_clk,0.3601,0.5346,0.5330,0.1745,69.7,-,54.9,"Metal2=28.5,Metal3=26.4",87.8,2
fast,u_lane_rx1.u_wr_ptr,2,u_lane_rx1.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk1,core_clk,0.3596,0.5234,0.5231,0.1638,51.2,-,38.0,Metal2=38.0,69.7,2
fast,u_lane_rx1.u_wr_ptr,3,u_lane_rx1.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk1,core_clk,0.3600,0.5223,0.5222,0.1623,37.4,-,58.1,"Metal2=39.4,Metal3=18.7",66.1,2
fast,u_lane_rx1.u_wr_ptr,4,u_lane_rx1.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk1,core_clk,0.3646,0.5208,0.5214,0.1568,31.9,-,19.0,Metal2=19.0,41.5,2
fast,u_lane_rx1.u_wr_ptr,5,u_lane_rx1.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk1,core_clk,0.3598,0.5257,0.5251,0.1660,59.3,-,46.9,Metal2=46.9,75.0,2
fast,u_lane_rx1.u_wr_ptr,6,u_lane_rx1.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk1,core_clk,0.3598,0.5380,0.5361,0.1783,79.6,-,67.3,"Metal2=38.0,Metal3=29.3",80.6,2
fast,u_lane_rx1.u_wr_ptr,7,u_lane_rx1.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk1,core_clk,0.3643,0.5300,0.5295,0.1657,29.8,-,16.3,"Metal2=0.4,Metal3=15.8",46.5,2
fast,u_lane_rx1.u_wr_ptr,8,u_lane_rx1.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk1,core_clk,0.3604,0.5638,0.5586,0.2034,32.7,-,57.3,"Metal2=25.6,Metal3=31.7",86.2,4
fast,u_lane_rx2.u_wr_ptr,0,u_lane_rx2.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk2,core_clk,0.4535,0.6188,0.6182,0.1652,36.7,-,23.8,"Metal2=18.6,Metal3=5.2",54.0,2
fast,u_lane_rx2.u_wr_ptr,1,u_lane_rx2.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk2,core_clk,0.4511,0.6082,0.6087,0.1575,17.2,-,5.1,Metal2=5.1,34.4,2
fast,u_lane_rx2.u_wr_ptr,2,u_lane_rx2.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk2,core_clk,0.4513,0.6231,0.6219,0.1718,37.5,-,44.6,"Metal2=28.7,Metal3=15.8",73.7,2
fast,u_lane_rx2.u_wr_ptr,3,u_lane_rx2.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk2,core_clk,0.4530,0.6605,0.6545,0.2075,81.5,-,97.0,"Metal2=4.5,Metal3=92.5",163.9,2
fast,u_lane_rx2.u_wr_ptr,4,u_lane_rx2.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk2,core_clk,0.4533,0.6189,0.6182,0.1656,33.7,-,26.2,"Metal2=23.8,Metal3=2.4",55.0,2
fast,u_lane_rx2.u_wr_ptr,5,u_lane_rx2.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk2,core_clk,0.4488,0.6045,0.6052,0.1563,18.6,-,10.9,"Metal2=8.0,Metal3=2.9",24.7,2
fast,u_lane_rx2.u_wr_ptr,6,u_lane_rx2.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk2,core_clk,0.4488,0.6053,0.6058,0.1570,22.9,-,14.6,"Metal2=12.2,Metal3=2.4",30.1,2
fast,u_lane_rx2.u_wr_ptr,7,u_lane_rx2.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk2,core_clk,0.4535,0.6261,0.6248,0.1727,43.5,-,62.5,"Metal2=16.0,Metal3=46.5",66.7,2
fast,u_lane_rx2.u_wr_ptr,8,u_lane_rx2.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk2,core_clk,0.4586,0.6627,0.6573,0.2041,29.0,-,43.5,"Metal2=15.2,Metal3=28.3",73.9,4
fast,u_lane_rx3.u_wr_ptr,0,u_lane_rx3.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk3,core_clk,0.3889,0.5453,0.5458,0.1568,22.5,-,8.6,"Metal2=3.8,Metal3=4.8",32.9,2
fast,u_lane_rx3.u_wr_ptr,1,u_lane_rx3.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk3,core_clk,0.3926,0.5497,0.5501,0.1575,21.0,-,12.2,Metal2=12.2,40.7,2
fast,u_lane_rx3.u_wr_ptr,2,u_lane_rx3.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk3,core_clk,0.3833,0.5579,0.5563,0.1745,33.6,-,20.1,"Metal2=0.4,Metal3=19.7",99.2,2
fast,u_lane_rx3.u_wr_ptr,3,u_lane_rx3.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk3,core_clk,0.3926,0.5543,0.5541,0.1617,23.5,-,8.7,"Metal2=2.9,Metal3=5.8",53.7,2
fast,u_lane_rx3.u_wr_ptr,4,u_lane_rx3.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk3,core_clk,0.3887,0.5493,0.5493,0.1607,29.2,-,16.5,"Metal2=8.8,Metal3=7.7",40.3,2
fast,u_lane_rx3.u_wr_ptr,5,u_lane_rx3.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk3,core_clk,0.3985,0.5562,0.5566,0.1582,18.2,-,4.7,"Metal2=0.4,Metal3=4.3",31.1,2
fast,u_lane_rx3.u_wr_ptr,6,u_lane_rx3.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk3,core_clk,0.3922,0.5482,0.5488,0.1566,27.4,-,13.9,"Metal2=0.9,Metal3=13.0",28.2,2
fast,u_lane_rx3.u_wr_ptr,7,u_lane_rx3.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk3,core_clk,0.3985,0.5535,0.5544,0.1559,17.8,-,14.8,"Metal2=10.9,Metal3=3.8",30.7,2
fast,u_lane_rx3.u_wr_ptr,8,u_lane_rx3.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk3,core_clk,0.3976,0.5922,0.5884,0.1946,21.6,-,8.1,"Metal2=0.4,Metal3=7.7",41.6,4
