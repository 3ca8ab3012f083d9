corner,bus,bit,launch,capture,launch_clock,capture_clock,clock_ns,rise_ns,fall_ns,delay_ns,distance_um,cells,wire_um,layers,nets_um,branches
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,0,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk0,2.2799,2.6736,2.6738,0.3939,23.4,-,16.9,"Metal2=6.3,Metal3=10.6",39.9,3
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,1,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk0,2.2801,2.6659,2.6666,0.3864,16.8,-,3.7,"Metal2=0.8,Metal3=2.9",21.5,3
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,2,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk0,2.2803,2.6987,2.6965,0.4183,23.3,-,15.8,"Metal2=14.3,Metal3=1.4",60.5,3
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,3,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk0,2.3167,2.8360,2.8209,0.5193,137.2,-,160.7,"Metal2=10.9,Metal3=149.8",187.8,3
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,4,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk0,2.3154,2.7677,2.7619,0.4523,35.5,-,51.1,"Metal2=5.5,Metal3=45.6",88.6,3
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,5,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk0,2.3168,2.7866,2.7780,0.4698,41.3,-,68.3,"Metal2=12.7,Metal3=55.7",107.8,3
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,6,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk0,2.3024,2.8010,2.7888,0.4986,86.8,-,104.5,"Metal2=11.3,Metal3=93.1",137.2,3
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,7,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk0,2.3032,2.7400,2.7360,0.4368,51.7,-,69.7,"Metal2=9.3,Metal3=60.4",72.6,3
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,8,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk0,2.3173,2.7870,2.7770,0.4697,27.8,-,46.4,"Metal2=4.6,Metal3=41.8",56.2,4
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,0,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk1,2.2785,2.6981,2.6963,0.4195,22.6,-,10.7,"Metal2=2.1,Metal3=8.6",44.8,3
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,1,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk1,2.2786,2.6871,2.6864,0.4085,23.0,-,9.5,"Metal2=0.4,Metal3=9.1",35.8,3
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,2,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk1,2.2788,2.7044,2.7019,0.4257,16.8,-,3.3,"Metal2=0.4,Metal3=2.9",58.5,3
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,3,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk1,2.2816,2.7269,2.7221,0.4453,19.2,-,5.7,Metal3=5.7,85.9,3
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,4,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk1,2.2797,2.7061,2.7035,0.4264,40.1,-,37.6,"Metal2=25.1,Metal3=12.5",73.6,3
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,5,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk1,2.2795,2.6962,2.6947,0.4168,28.7,-,14.0,"Metal2=2.5,Metal3=11.5",55.7,3
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,6,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk1,2.2797,2.7035,2.7009,0.4237,43.6,-,41.9,"Metal2=16.9,Metal3=25.0",61.7,3
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,7,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk1,2.2795,2.6874,2.6868,0.4079,34.5,-,20.6,"Metal2=3.4,Metal3=17.2",49.1,3
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,8,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk1,2.2800,2.7636,2.7520,0.4836,54.2,-,40.7,Metal3=40.7,81.1,4
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,0,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk2,2.3535,2.7767,2.7746,0.4232,65.3,-,52.6,"Metal2=1.3,Metal3=51.4",83.2,3
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,1,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk2,2.3549,2.7613,2.7612,0.4064,62.9,-,51.1,"Metal2=1.3,Metal3=49.8",84.2,2
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,2,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk2,2.3547,2.9226,2.9002,0.5679,84.9,-,79.1,"Metal2=11.4,Metal3=67.7",194.9,3
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,3,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk2,2.3535,2.7881,2.7842,0.4346,73.4,-,60.8,"Metal2=0.8,Metal3=59.9",75.7,3
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,4,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk2,2.3595,2.8725,2.8587,0.5130,89.2,-,94.5,"Metal2=2.1,Metal3=88.2,Metal4=4.2",119.7,3
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,5,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk2,2.3511,2.7687,2.7673,0.4176,57.5,-,42.8,"Metal2=2.9,Metal3=39.8",62.3,2
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,6,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk2,2.3511,2.7517,2.7514,0.4006,22.1,-,8.6,"Metal2=0.4,Metal3=8.2",42.8,3
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,7,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk2,2.3515,2.7890,2.7853,0.4375,56.1,-,41.3,"Metal2=2.9,Metal3=38.4",78.4,3
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,8,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk2,2.3515,2.8366,2.8248,0.4851,54.2,-,39.4,"Metal2=1.7,Metal3=37.7",81.1,4
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,0,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk3,2.3381,2.8107,2.8019,0.4726,47.9,-,64.6,"Metal2=35.0,Metal3=29.6",101.3,3
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,1,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk3,2.3229,2.7423,2.7401,0.4194,46.1,-,31.4,"Metal2=25.6,Metal3=5.8",74.1,3
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,2,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk3,2.3229,2.7371,2.7360,0.4141,16.8,-,3.3,"Metal2=0.4,Metal3=2.9",51.9,3
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,3,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk3,2.3390,2.8183,2.8085,0.4793,24.7,-,34.0,"Metal2=25.4,Metal3=8.6",92.5,3
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,4,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk3,2.3390,2.7981,2.7915,0.4590,39.4,-,38.8,"Metal2=34.5,Metal3=4.3",81.6,3
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,5,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk3,2.3198,2.7277,2.7264,0.4078,39.4,-,32.3,"Metal2=29.5,Metal3=2.9",53.0,3
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,6,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk3,2.3220,2.6936,2.6970,0.3750,16.8,-,7.9,"Metal2=5.0,Metal3=2.9",28.4,2
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,7,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk3,2.3216,2.7572,2.7534,0.4356,19.7,-,7.0,"Metal2=1.3,Metal3=5.8",56.9,4
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,8,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk3,2.3215,2.7866,2.7782,0.4651,21.1,-,11.3,"Metal2=4.6,Metal3=6.7",64.8,4
slow,u_lane_rx0.u_wr_ptr,0,u_lane_rx0.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk0,core_clk,0.9884,1.4079,1.4058,0.4195,53.3,-,40.6,"Metal2=0.8,Metal3=39.8",74.0,2
slow,u_lane_rx0.u_wr_ptr,1,u_lane_rx0.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk0,core_clk,0.9868,1.3409,1.3451,0.3583,21.5,-,12.1,Metal2=12.1,23.1,2
slow,u_lane_rx0.u_wr_ptr,2,u_lane_rx0.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk0,core_clk,0.9868,1.3848,1.3845,0.3979,69.5,-,57.5,"Metal2=7.1,Metal3=50.4",65.2,2
slow,u_lane_rx0.u_wr_ptr,3,u_lane_rx0.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk0,core_clk,0.9903,1.3953,1.3946,0.4050,28.6,-,16.9,Metal2=16.9,74.5,2
slow,u_lane_rx0.u_wr_ptr,4,u_lane_rx0.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk0,core_clk,0.9903,1.3591,1.3620,0.3717,15.3,-,21.4,"Metal2=8.0,Metal3=13.4",31.7,2
slow,u_lane_rx0.u_wr_ptr,5,u_lane_rx0.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk0,core_clk,0.9856,1.9744,2.0002,1.0146,32.0,sg13g2_dlygate4sd3_1,13.6,"Metal2=9.7,Metal3=3.8",29.8,2
slow,u_lane_rx0.u_wr_ptr,6,u_lane_rx0.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk0,core_clk,0.9868,1.3930,1.3919,0.4062,65.2,-,61.4,"Metal2=15.8,Metal3=45.6",84.5,2
slow,u_lane_rx0.u_wr_ptr,7,u_lane_rx0.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk0,core_clk,0.9855,1.4216,1.4172,0.4361,28.1,-,15.7,Metal2=15.7,98.0,2
slow,u_lane_rx0.u_wr_ptr,8,u_lane_rx0.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk0,core_clk,0.9856,1.4394,1.4314,0.4538,29.0,-,19.4,"Metal2=17.5,Metal3=1.9",51.8,4
slow,u_lane_rx1.u_wr_ptr,0,u_lane_rx1.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk1,core_clk,0.9024,1.2751,1.2773,0.3749,25.1,-,44.3,"Metal2=22.7,Metal3=21.6",46.6,2
slow,u_lane_rx1.u_wr_ptr,1,u_lane_rx1.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk1,core_clk,0.9024,1.2685,1.2713,0.3689,21.0,-,6.8,Metal2=6.8,29.2,2
slow,u_lane_rx1.u_wr_ptr,2,u_lane_rx1.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk1,core_clk,0.9157,1.3141,1.3139,0.3985,36.8,-,67.5,"Metal2=28.6,Metal3=38.9",68.9,2
slow,u_lane_rx1.u_wr_ptr,3,u_lane_rx1.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk1,core_clk,0.9161,1.2977,1.2991,0.3830,7.1,-,24.8,"Metal2=7.6,Metal3=17.3",43.1,2
slow,u_lane_rx1.u_wr_ptr,4,u_lane_rx1.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk1,core_clk,0.9159,1.2758,1.2795,0.3636,15.8,-,21.5,"Metal2=3.8,Metal3=17.8",28.1,2
slow,u_lane_rx1.u_wr_ptr,5,u_lane_rx1.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk1,core_clk,0.9160,1.2820,1.2850,0.3690,11.9,-,32.5,"Metal2=15.2,Metal3=17.3",34.2,2
slow,u_lane_rx1.u_wr_ptr,6,u_lane_rx1.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk1,core_clk,0.9162,1.2770,1.2805,0.3643,16.8,-,4.1,"Metal2=1.3,Metal3=2.9",33.1,2
slow,u_lane_rx1.u_wr_ptr,7,u_lane_rx1.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk1,core_clk,0.9058,1.2675,1.2711,0.3653,14.8,-,5.8,"Metal2=2.9,Metal3=2.9",23.5,2
slow,u_lane_rx1.u_wr_ptr,8,u_lane_rx1.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk1,core_clk,0.9114,1.3904,1.3793,0.4790,16.7,-,3.9,Metal2=3.9,69.3,4
slow,u_lane_rx2.u_wr_ptr,0,u_lane_rx2.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk2,core_clk,1.0617,1.4786,1.4764,0.4169,60.2,-,58.6,"Metal2=49.0,Metal3=9.6",76.5,2
slow,u_lane_rx2.u_wr_ptr,1,u_lane_rx2.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk2,core_clk,1.0661,1.4620,1.4619,0.3960,49.4,-,36.1,"Metal2=2.9,Metal3=33.1",56.6,2
slow,u_lane_rx2.u_wr_ptr,2,u_lane_rx2.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk2,core_clk,1.0833,1.5219,1.5179,0.4386,49.3,-,80.3,"Metal2=47.2,Metal3=33.1",82.4,2
slow,u_lane_rx2.u_wr_ptr,3,u_lane_rx2.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk2,core_clk,1.0608,1.4621,1.4615,0.4014,42.2,-,35.3,"Metal2=6.0,Metal3=2.9,Metal4=26.5",59.0,2
slow,u_lane_rx2.u_wr_ptr,4,u_lane_rx2.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk2,core_clk,1.0608,1.4684,1.4724,0.4116,14.5,-,15.2,"Metal2=2.9,Metal3=7.7,Metal4=4.6",66.8,2
slow,u_lane_rx2.u_wr_ptr,5,u_lane_rx2.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk2,core_clk,1.0723,1.4916,1.4892,0.4193,49.3,-,43.3,"Metal2=32.9,Metal3=2.4,Metal4=8.0",74.3,2
slow,u_lane_rx2.u_wr_ptr,6,u_lane_rx2.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk2,core_clk,1.0725,1.6523,1.6475,0.5798,64.7,sg13g2_buf_1,92.8,"Metal2=49.6,Metal3=43.2",110.8,2
slow,u_lane_rx2.u_wr_ptr,7,u_lane_rx2.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk2,core_clk,1.0579,2.0446,2.0782,1.0203,25.0,sg13g2_dlygate4sd3_1,19.6,"Metal2=11.0,Metal3=8.6",25.2,2
slow,u_lane_rx2.u_wr_ptr,8,u_lane_rx2.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk2,core_clk,1.0548,1.5594,1.5462,0.5047,138.6,-,161.3,"Metal2=13.4,Metal3=145.7,Metal4=2.2",170.9,2
slow,u_lane_rx3.u_wr_ptr,0,u_lane_rx3.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk3,core_clk,0.9230,1.3028,1.3042,0.3812,22.4,-,9.2,Metal2=9.2,54.7,2
slow,u_lane_rx3.u_wr_ptr,1,u_lane_rx3.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk3,core_clk,0.9233,1.9088,1.9348,1.0116,27.7,sg13g2_dlygate4sd3_1,13.5,"Metal2=11.1,Metal3=2.4",35.6,2
slow,u_lane_rx3.u_wr_ptr,2,u_lane_rx3.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk3,core_clk,0.9232,1.2897,1.2926,0.3694,15.8,-,5.7,"Metal2=3.8,Metal3=1.9",30.1,2
slow,u_lane_rx3.u_wr_ptr,3,u_lane_rx3.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk3,core_clk,0.9224,1.3027,1.3041,0.3817,20.6,-,5.8,"Metal2=2.5,Metal3=3.3",43.9,2
slow,u_lane_rx3.u_wr_ptr,4,u_lane_rx3.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk3,core_clk,0.9232,1.9109,1.9363,1.0131,16.7,sg13g2_dlygate4sd3_1,18.3,"Metal2=11.1,Metal3=7.2",33.6,2
slow,u_lane_rx3.u_wr_ptr,5,u_lane_rx3.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk3,core_clk,0.9228,1.9081,1.9354,1.0126,23.4,sg13g2_dlygate4sd3_1,21.2,"Metal2=14.5,Metal3=6.7",40.2,2
slow,u_lane_rx3.u_wr_ptr,6,u_lane_rx3.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk3,core_clk,0.9252,1.3191,1.3192,0.3940,18.2,-,5.6,"Metal2=1.3,Metal3=4.3",54.3,2
slow,u_lane_rx3.u_wr_ptr,7,u_lane_rx3.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk3,core_clk,0.9227,1.3089,1.3097,0.3869,16.8,-,16.3,"Metal2=3.8,Metal3=12.5",40.1,2
slow,u_lane_rx3.u_wr_ptr,8,u_lane_rx3.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk3,core_clk,0.9278,1.3382,1.3375,0.4105,62.2,-,47.5,"Metal2=10.5,Metal3=37.0",63.2,2
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,0,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk0,1.0225,1.1872,1.1869,0.1647,23.4,-,16.9,"Metal2=6.3,Metal3=10.6",39.9,3
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,1,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk0,1.0228,1.1850,1.1847,0.1622,16.8,-,3.7,"Metal2=0.8,Metal3=2.9",21.5,3
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,2,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk0,1.0230,1.1984,1.1975,0.1755,23.3,-,15.8,"Metal2=14.3,Metal3=1.4",60.5,3
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,3,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk0,1.0557,1.2648,1.2594,0.2092,137.2,-,160.7,"Metal2=10.9,Metal3=149.8",187.8,3
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,4,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk0,1.0543,1.2411,1.2388,0.1867,35.5,-,51.1,"Metal2=5.5,Metal3=45.6",88.6,3
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,5,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk0,1.0557,1.2485,1.2453,0.1928,41.3,-,68.3,"Metal2=12.7,Metal3=55.7",107.8,3
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,6,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk0,1.0445,1.2469,1.2424,0.2024,86.8,-,104.5,"Metal2=11.3,Metal3=93.1",137.2,3
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,7,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk0,1.0447,1.2269,1.2253,0.1822,51.7,-,69.7,"Metal2=9.3,Metal3=60.4",72.6,3
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,8,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk0,1.0562,1.2551,1.2507,0.1989,27.8,-,46.4,"Metal2=4.6,Metal3=41.8",56.2,4
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,0,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk1,1.0211,1.1970,1.1962,0.1759,22.6,-,10.7,"Metal2=2.1,Metal3=8.6",44.8,3
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,1,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk1,1.0212,1.1933,1.1930,0.1721,23.0,-,9.5,"Metal2=0.4,Metal3=9.1",35.8,3
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,2,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk1,1.0214,1.1995,1.1984,0.1781,16.8,-,3.3,"Metal2=0.4,Metal3=2.9",58.5,3
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,3,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk1,1.0239,1.2082,1.2063,0.1844,19.2,-,5.7,Metal3=5.7,85.9,3
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,4,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk1,1.0223,1.2008,1.1997,0.1785,40.1,-,37.6,"Metal2=25.1,Metal3=12.5",73.6,3
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,5,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk1,1.0221,1.1970,1.1963,0.1749,28.7,-,14.0,"Metal2=2.5,Metal3=11.5",55.7,3
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,6,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk1,1.0223,1.2000,1.1990,0.1776,43.6,-,41.9,"Metal2=16.9,Metal3=25.0",61.7,3
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,7,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk1,1.0221,1.1941,1.1938,0.1720,34.5,-,20.6,"Metal2=3.4,Metal3=17.2",49.1,3
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,8,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk1,1.0226,1.2253,1.2202,0.2027,54.2,-,40.7,Metal3=40.7,81.1,4
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,0,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk2,1.0811,1.2553,1.2546,0.1742,65.3,-,52.6,"Metal2=1.3,Metal3=51.4",83.2,3
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,1,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk2,1.0770,1.2438,1.2437,0.1668,62.9,-,51.1,"Metal2=1.3,Metal3=49.8",84.2,2
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,2,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk2,1.0768,1.3013,1.2934,0.2244,84.9,-,79.1,"Metal2=11.4,Metal3=67.7",194.9,3
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,3,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk2,1.0811,1.2601,1.2581,0.1790,73.4,-,60.8,"Metal2=0.8,Metal3=59.9",75.7,3
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,4,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk2,1.0801,1.2868,1.2818,0.2068,89.2,-,94.5,"Metal2=2.1,Metal3=88.2,Metal4=4.2",119.7,3
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,5,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk2,1.0788,1.2491,1.2486,0.1703,57.5,-,42.8,"Metal2=2.9,Metal3=39.8",62.3,2
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,6,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk2,1.0788,1.2456,1.2452,0.1668,22.1,-,8.6,"Metal2=0.4,Metal3=8.2",42.8,3
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,7,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk2,1.0792,1.2609,1.2594,0.1817,56.1,-,41.3,"Metal2=2.9,Metal3=38.4",78.4,3
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,8,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk2,1.0792,1.2819,1.2768,0.2027,54.2,-,39.4,"Metal2=1.7,Metal3=37.7",81.1,4
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,0,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk3,1.0595,1.2530,1.2498,0.1935,47.9,-,64.6,"Metal2=35.0,Metal3=29.6",101.3,3
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,1,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk3,1.0558,1.2290,1.2278,0.1732,46.1,-,31.4,"Metal2=25.6,Metal3=5.8",74.1,3
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,2,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk3,1.0558,1.2295,1.2290,0.1737,16.8,-,3.3,"Metal2=0.4,Metal3=2.9",51.9,3
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,3,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk3,1.0605,1.2559,1.2524,0.1954,24.7,-,34.0,"Metal2=25.4,Metal3=8.6",92.5,3
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,4,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk3,1.0605,1.2494,1.2469,0.1889,39.4,-,38.8,"Metal2=34.5,Metal3=4.3",81.6,3
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,5,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk3,1.0534,1.2230,1.2220,0.1696,39.4,-,32.3,"Metal2=29.5,Metal3=2.9",53.0,3
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,6,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk3,1.0548,1.2096,1.2109,0.1561,16.8,-,7.9,"Metal2=5.0,Metal3=2.9",28.4,2
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,7,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk3,1.0545,1.2355,1.2338,0.1810,19.7,-,7.0,"Metal2=1.3,Metal3=5.8",56.9,4
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,8,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk3,1.0544,1.2507,1.2467,0.1963,21.1,-,11.3,"Metal2=4.6,Metal3=6.7",64.8,4
fast,u_lane_rx0.u_wr_ptr,0,u_lane_rx0.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk0,core_clk,0.4023,0.5732,0.5721,0.1709,53.3,-,40.6,"Metal2=0.8,Metal3=39.8",74.0,2
fast,u_lane_rx0.u_wr_ptr,1,u_lane_rx0.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk0,core_clk,0.4039,0.5533,0.5546,0.1507,21.5,-,12.1,Metal2=12.1,23.1,2
fast,u_lane_rx0.u_wr_ptr,2,u_lane_rx0.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk0,core_clk,0.4040,0.5681,0.5677,0.1641,69.5,-,57.5,"Metal2=7.1,Metal3=50.4",65.2,2
fast,u_lane_rx0.u_wr_ptr,3,u_lane_rx0.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk0,core_clk,0.4073,0.5735,0.5729,0.1662,28.6,-,16.9,Metal2=16.9,74.5,2
fast,u_lane_rx0.u_wr_ptr,4,u_lane_rx0.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk0,core_clk,0.4073,0.5615,0.5624,0.1551,15.3,-,21.4,"Metal2=8.0,Metal3=13.4",31.7,2
fast,u_lane_rx0.u_wr_ptr,5,u_lane_rx0.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk0,core_clk,0.4028,0.8220,0.8258,0.4230,32.0,sg13g2_dlygate4sd3_1,13.6,"Metal2=9.7,Metal3=3.8",29.8,2
fast,u_lane_rx0.u_wr_ptr,6,u_lane_rx0.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk0,core_clk,0.4039,0.5708,0.5701,0.1669,65.2,-,61.4,"Metal2=15.8,Metal3=45.6",84.5,2
fast,u_lane_rx0.u_wr_ptr,7,u_lane_rx0.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk0,core_clk,0.4027,0.5799,0.5781,0.1772,28.1,-,15.7,Metal2=15.7,98.0,2
fast,u_lane_rx0.u_wr_ptr,8,u_lane_rx0.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk0,core_clk,0.4028,0.5956,0.5919,0.1929,29.0,-,19.4,"Metal2=17.5,Metal3=1.9",51.8,4
fast,u_lane_rx1.u_wr_ptr,0,u_lane_rx1.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk1,core_clk,0.3849,0.5408,0.5414,0.1565,25.1,-,44.3,"Metal2=22.7,Metal3=21.6",46.6,2
fast,u_lane_rx1.u_wr_ptr,1,u_lane_rx1.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk1,core_clk,0.3849,0.5381,0.5389,0.1541,21.0,-,6.8,Metal2=6.8,29.2,2
fast,u_lane_rx1.u_wr_ptr,2,u_lane_rx1.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk1,core_clk,0.3928,0.5572,0.5568,0.1644,36.8,-,67.5,"Metal2=28.6,Metal3=38.9",68.9,2
fast,u_lane_rx1.u_wr_ptr,3,u_lane_rx1.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk1,core_clk,0.3943,0.5530,0.5533,0.1589,7.1,-,24.8,"Metal2=7.6,Metal3=17.3",43.1,2
fast,u_lane_rx1.u_wr_ptr,4,u_lane_rx1.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk1,core_clk,0.3930,0.5442,0.5454,0.1524,15.8,-,21.5,"Metal2=3.8,Metal3=17.8",28.1,2
fast,u_lane_rx1.u_wr_ptr,5,u_lane_rx1.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk1,core_clk,0.3942,0.5478,0.5486,0.1544,11.9,-,32.5,"Metal2=15.2,Metal3=17.3",34.2,2
fast,u_lane_rx1.u_wr_ptr,6,u_lane_rx1.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk1,core_clk,0.3944,0.5460,0.5471,0.1527,16.8,-,4.1,"Metal2=1.3,Metal3=2.9",33.1,2
fast,u_lane_rx1.u_wr_ptr,7,u_lane_rx1.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk1,core_clk,0.3857,0.5375,0.5386,0.1528,14.8,-,5.8,"Metal2=2.9,Metal3=2.9",23.5,2
fast,u_lane_rx1.u_wr_ptr,8,u_lane_rx1.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk1,core_clk,0.3885,0.5889,0.5840,0.2004,16.7,-,3.9,Metal2=3.9,69.3,4
fast,u_lane_rx2.u_wr_ptr,0,u_lane_rx2.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk2,core_clk,0.4252,0.5955,0.5944,0.1704,60.2,-,58.6,"Metal2=49.0,Metal3=9.6",76.5,2
fast,u_lane_rx2.u_wr_ptr,1,u_lane_rx2.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk2,core_clk,0.4306,0.5941,0.5937,0.1635,49.4,-,36.1,"Metal2=2.9,Metal3=33.1",56.6,2
fast,u_lane_rx2.u_wr_ptr,2,u_lane_rx2.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk2,core_clk,0.4422,0.6212,0.6192,0.1790,49.3,-,80.3,"Metal2=47.2,Metal3=33.1",82.4,2
fast,u_lane_rx2.u_wr_ptr,3,u_lane_rx2.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk2,core_clk,0.4213,0.5867,0.5861,0.1654,42.2,-,35.3,"Metal2=6.0,Metal3=2.9,Metal4=26.5",59.0,2
fast,u_lane_rx2.u_wr_ptr,4,u_lane_rx2.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk2,core_clk,0.4231,0.5923,0.5936,0.1705,14.5,-,15.2,"Metal2=2.9,Metal3=7.7,Metal4=4.6",66.8,2
fast,u_lane_rx2.u_wr_ptr,5,u_lane_rx2.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk2,core_clk,0.4338,0.6053,0.6041,0.1715,49.3,-,43.3,"Metal2=32.9,Metal3=2.4,Metal4=8.0",74.3,2
fast,u_lane_rx2.u_wr_ptr,6,u_lane_rx2.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk2,core_clk,0.4340,0.6660,0.6645,0.2320,64.7,sg13g2_buf_1,92.8,"Metal2=49.6,Metal3=43.2",110.8,2
fast,u_lane_rx2.u_wr_ptr,7,u_lane_rx2.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk2,core_clk,0.4198,0.8404,0.8468,0.4270,25.0,sg13g2_dlygate4sd3_1,19.6,"Metal2=11.0,Metal3=8.6",25.2,2
fast,u_lane_rx2.u_wr_ptr,8,u_lane_rx2.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk2,core_clk,0.4188,0.6195,0.6150,0.2007,138.6,-,161.3,"Metal2=13.4,Metal3=145.7,Metal4=2.2",170.9,2
fast,u_lane_rx3.u_wr_ptr,0,u_lane_rx3.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk3,core_clk,0.3941,0.5519,0.5522,0.1581,22.4,-,9.2,Metal2=9.2,54.7,2
fast,u_lane_rx3.u_wr_ptr,1,u_lane_rx3.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk3,core_clk,0.3935,0.8116,0.8155,0.4219,27.7,sg13g2_dlygate4sd3_1,13.5,"Metal2=11.1,Metal3=2.4",35.6,2
fast,u_lane_rx3.u_wr_ptr,2,u_lane_rx3.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk3,core_clk,0.3935,0.5470,0.5478,0.1543,15.8,-,5.7,"Metal2=3.8,Metal3=1.9",30.1,2
fast,u_lane_rx3.u_wr_ptr,3,u_lane_rx3.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk3,core_clk,0.3934,0.5515,0.5518,0.1584,20.6,-,5.8,"Metal2=2.5,Metal3=3.3",43.9,2
fast,u_lane_rx3.u_wr_ptr,4,u_lane_rx3.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk3,core_clk,0.3935,0.8124,0.8159,0.4224,16.7,sg13g2_dlygate4sd3_1,18.3,"Metal2=11.1,Metal3=7.2",33.6,2
fast,u_lane_rx3.u_wr_ptr,5,u_lane_rx3.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk3,core_clk,0.3939,0.8123,0.8166,0.4227,23.4,sg13g2_dlygate4sd3_1,21.2,"Metal2=14.5,Metal3=6.7",40.2,2
fast,u_lane_rx3.u_wr_ptr,6,u_lane_rx3.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk3,core_clk,0.3951,0.5575,0.5572,0.1624,18.2,-,5.6,"Metal2=1.3,Metal3=4.3",54.3,2
fast,u_lane_rx3.u_wr_ptr,7,u_lane_rx3.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk3,core_clk,0.3938,0.5538,0.5539,0.1600,16.8,-,16.3,"Metal2=3.8,Metal3=12.5",40.1,2
fast,u_lane_rx3.u_wr_ptr,8,u_lane_rx3.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk3,core_clk,0.3964,0.5638,0.5636,0.1674,62.2,-,47.5,"Metal2=10.5,Metal3=37.0",63.2,2
