corner,bus,bit,launch,capture,launch_clock,capture_clock,clock_ns,rise_ns,fall_ns,delay_ns,distance_um,cells,wire_um,layers,nets_um,branches
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,0,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk0,2.6604,3.1783,3.1789,0.5185,23.2,sg13g2_buf_1,26.9,"Metal2=16.4,Metal3=10.6",33.5,3
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,1,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk0,2.6607,3.1883,3.1874,0.5277,21.2,sg13g2_buf_1,11.4,Metal2=11.4,47.9,3
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,2,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk0,2.6612,3.2309,3.2267,0.5697,27.4,sg13g2_buf_1,43.4,"Metal2=22.3,Metal3=21.1",72.7,3
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,3,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk0,2.6862,3.2485,3.2274,0.5622,133.4,-,147.7,"Metal2=3.8,Metal3=143.9",192.8,3
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,4,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk0,2.6853,3.0890,3.0939,0.4085,31.9,-,48.1,"Metal2=2.5,Metal3=45.6",59.1,3
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,5,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk0,2.6863,3.2960,3.2869,0.6097,41.5,sg13g2_buf_1,63.7,"Metal2=6.3,Metal3=57.4",112.6,3
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,6,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk0,2.6627,3.3121,3.2967,0.6495,87.0,sg13g2_buf_1,111.8,"Metal2=16.9,Metal3=94.9",129.4,2
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,7,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk0,2.6635,3.1179,3.1115,0.4544,51.7,-,84.1,"Metal2=26.0,Metal3=58.1",86.5,3
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,8,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk0,2.6861,3.1766,3.1638,0.4905,27.8,-,62.9,"Metal2=20.3,Metal3=42.6",69.7,4
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,0,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk1,2.6584,3.0863,3.0837,0.4279,22.6,-,12.4,"Metal2=3.8,Metal3=8.6",57.3,3
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,1,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk1,2.6584,3.3824,3.3436,0.7240,22.8,-,10.4,"Metal2=0.8,Metal3=9.6",646.7,3
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,2,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk1,2.6587,3.3559,3.3220,0.6973,17.0,-,4.7,"Metal2=0.8,Metal3=3.8",563.2,3
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,3,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk1,2.6638,3.1262,3.1191,0.4624,19.2,-,6.5,"Metal2=1.3,Metal3=5.3",95.5,3
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,4,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk1,2.6594,3.0986,3.0942,0.4392,40.1,-,33.4,"Metal2=19.4,Metal3=13.9",68.7,3
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,5,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk1,2.6592,3.4001,3.3559,0.7409,28.5,-,17.0,"Metal2=5.0,Metal3=11.9",773.2,3
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,6,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk1,2.6594,3.3694,3.3324,0.7099,43.4,-,32.6,"Metal2=6.3,Metal3=26.3",627.3,5
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,7,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk1,2.6592,3.0900,3.0871,0.4308,34.5,-,21.0,"Metal2=4.7,Metal3=16.3",52.8,3
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,8,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk1,2.6597,3.0585,3.0636,0.4039,54.0,-,44.7,"Metal2=3.5,Metal3=41.2",58.5,3
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,0,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk2,2.5799,3.0051,3.0026,0.4252,65.3,-,53.5,"Metal2=2.1,Metal3=51.4",84.4,3
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,1,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk2,2.5843,3.3765,3.3098,0.7922,62.6,sg13g2_buf_4,66.9,"Metal2=8.8,Metal3=55.6,Metal4=2.5",1580.7,4
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,2,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk2,2.5840,3.1510,3.1537,0.5698,85.1,sg13g2_buf_8,75.4,"Metal2=10.1,Metal3=65.3",87.7,2
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,3,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk2,2.5801,3.3045,3.2523,0.7245,73.2,sg13g2_buf_4,83.6,"Metal2=2.9,Metal3=60.9,Metal4=19.7",886.6,3
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,4,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk2,2.5892,3.0022,3.0066,0.4174,89.0,-,75.7,"Metal2=4.2,Metal3=71.5",75.7,2
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,5,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk2,2.5799,3.3137,3.2602,0.7338,53.5,sg13g2_buf_4,61.4,"Metal2=13.9,Metal3=47.5",900.8,2
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,6,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk2,2.5776,2.9753,2.9804,0.4028,25.6,-,15.4,"Metal2=6.7,Metal3=8.6",36.7,3
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,7,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk2,2.5781,2.9871,2.9914,0.4132,55.9,-,42.7,"Metal2=3.4,Metal3=39.3",67.7,2
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,8,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk2,2.5781,2.9642,2.9708,0.3927,53.9,-,45.0,"Metal2=6.8,Metal3=38.2",50.1,1
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,0,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk3,2.5698,3.1340,3.1298,0.5642,47.6,sg13g2_buf_1,32.0,"Metal2=7.1,Metal3=25.0",84.5,2
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,1,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk3,2.5550,3.2276,3.1968,0.6726,45.9,-,41.9,"Metal2=32.3,Metal3=9.6",542.8,3
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,2,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk3,2.5546,3.1187,3.1146,0.5641,17.0,sg13g2_buf_1,11.0,"Metal2=7.6,Metal3=3.4",61.6,3
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,3,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk3,2.5694,3.1371,3.1328,0.5677,24.4,sg13g2_buf_1,27.5,"Metal2=21.8,Metal3=5.8",86.0,2
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,4,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk3,2.5705,3.1358,3.1315,0.5652,39.1,sg13g2_buf_1,51.9,"Metal2=19.0,Metal3=14.9,Metal4=18.1",83.0,2
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,5,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk3,2.5514,3.0785,3.0780,0.5271,37.3,sg13g2_buf_1,37.3,"Metal2=33.4,Metal3=3.8",40.0,3
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,6,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk3,2.5539,3.3648,3.3286,0.8109,19.9,sg13g2_buf_2,10.9,Metal2=10.9,642.1,2
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,7,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk3,2.5539,3.2739,3.2350,0.7200,19.4,-,5.8,Metal3=5.8,680.9,4
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,8,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk3,2.5534,3.3347,3.2853,0.7813,20.8,-,8.4,"Metal2=5.0,Metal3=3.4",868.9,5
slow,u_lane_rx0.u_wr_ptr,0,u_lane_rx0.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk0,core_clk,1.0620,1.4633,1.4631,0.4013,53.3,-,39.8,Metal3=39.8,73.4,2
slow,u_lane_rx0.u_wr_ptr,1,u_lane_rx0.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk0,core_clk,1.0571,1.4526,1.4527,0.3956,21.5,-,12.9,Metal2=12.9,72.2,2
slow,u_lane_rx0.u_wr_ptr,2,u_lane_rx0.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk0,core_clk,1.0574,1.4599,1.4593,0.4025,69.5,-,56.1,"Metal2=7.6,Metal3=48.5",82.3,2
slow,u_lane_rx0.u_wr_ptr,3,u_lane_rx0.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk0,core_clk,1.0542,1.4395,1.4407,0.3865,28.6,-,16.9,Metal2=16.9,58.9,2
slow,u_lane_rx0.u_wr_ptr,4,u_lane_rx0.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk0,core_clk,1.0553,1.4506,1.4508,0.3955,15.3,-,17.9,"Metal2=5.5,Metal3=12.5",50.9,2
slow,u_lane_rx0.u_wr_ptr,5,u_lane_rx0.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk0,core_clk,1.0542,1.4793,1.4764,0.4251,32.0,-,18.9,"Metal2=12.2,Metal3=6.7",84.5,2
slow,u_lane_rx0.u_wr_ptr,6,u_lane_rx0.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk0,core_clk,1.0538,1.4632,1.4617,0.4094,65.2,-,54.8,"Metal2=2.9,Metal3=51.8",82.7,2
slow,u_lane_rx0.u_wr_ptr,7,u_lane_rx0.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk0,core_clk,1.0543,1.4688,1.4667,0.4145,28.1,-,17.6,"Metal2=15.7,Metal3=1.9",82.3,2
slow,u_lane_rx0.u_wr_ptr,8,u_lane_rx0.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk0,core_clk,1.0568,1.5185,1.5095,0.4616,29.0,-,16.7,Metal2=16.7,67.8,4
slow,u_lane_rx1.u_wr_ptr,0,u_lane_rx1.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk1,core_clk,0.9129,1.3093,1.3094,0.3965,25.1,-,43.7,"Metal2=31.2,Metal3=12.5",56.4,2
slow,u_lane_rx1.u_wr_ptr,1,u_lane_rx1.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk1,core_clk,0.9129,1.9075,1.9335,1.0206,21.0,sg13g2_dlygate4sd3_1,12.5,"Metal2=7.7,Metal3=4.8",39.1,2
slow,u_lane_rx1.u_wr_ptr,2,u_lane_rx1.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk1,core_clk,0.9070,1.3218,1.3199,0.4148,36.8,-,49.9,"Metal2=11.0,Metal3=38.9",57.2,2
slow,u_lane_rx1.u_wr_ptr,3,u_lane_rx1.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk1,core_clk,0.9073,1.3156,1.3143,0.4083,7.1,-,23.0,"Metal2=4.7,Metal3=18.2",59.2,2
slow,u_lane_rx1.u_wr_ptr,4,u_lane_rx1.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk1,core_clk,0.9092,1.3114,1.3108,0.4022,20.6,-,7.5,"Metal2=4.6,Metal3=2.9",56.0,2
slow,u_lane_rx1.u_wr_ptr,5,u_lane_rx1.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk1,core_clk,0.9071,1.2906,1.2918,0.3848,11.9,-,24.5,"Metal2=6.3,Metal3=18.2",54.2,2
slow,u_lane_rx1.u_wr_ptr,6,u_lane_rx1.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk1,core_clk,0.9093,1.9084,1.9330,1.0237,16.8,sg13g2_dlygate4sd3_1,7.3,Metal2=7.3,35.0,2
slow,u_lane_rx1.u_wr_ptr,7,u_lane_rx1.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk1,core_clk,0.9096,1.3009,1.3012,0.3916,14.8,-,5.8,"Metal2=2.9,Metal3=2.9",45.3,2
slow,u_lane_rx1.u_wr_ptr,8,u_lane_rx1.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk1,core_clk,0.9097,1.4061,1.3925,0.4965,16.7,-,3.9,"Metal2=2.9,Metal3=1.0",76.9,4
slow,u_lane_rx2.u_wr_ptr,0,u_lane_rx2.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk2,core_clk,1.1341,1.5453,1.5438,0.4112,58.9,-,44.9,"Metal2=42.5,Metal3=2.4",68.1,2
slow,u_lane_rx2.u_wr_ptr,1,u_lane_rx2.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk2,core_clk,1.1374,1.5792,1.5743,0.4419,49.4,-,34.6,"Metal2=2.9,Metal3=31.7",84.8,2
slow,u_lane_rx2.u_wr_ptr,2,u_lane_rx2.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk2,core_clk,1.1447,1.5732,1.5707,0.4285,49.3,-,69.9,"Metal2=10.9,Metal3=27.8,Metal4=31.1",77.0,2
slow,u_lane_rx2.u_wr_ptr,3,u_lane_rx2.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk2,core_clk,1.1483,1.7402,1.7268,0.5919,42.2,sg13g2_buf_1,79.8,"Metal2=24.8,Metal3=33.6,Metal4=21.4",79.8,2
slow,u_lane_rx2.u_wr_ptr,4,u_lane_rx2.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk2,core_clk,1.1314,1.7486,1.7405,0.6171,14.5,sg13g2_buf_1,145.4,"Metal2=8.5,Metal3=33.6,Metal4=29.0,Metal5=74.4",175.8,1
slow,u_lane_rx2.u_wr_ptr,5,u_lane_rx2.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk2,core_clk,1.1513,1.5734,1.5708,0.4221,49.3,-,53.0,"Metal2=41.0,Metal3=12.0",74.6,2
slow,u_lane_rx2.u_wr_ptr,6,u_lane_rx2.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk2,core_clk,1.1511,1.5673,1.5653,0.4163,65.0,-,51.9,Metal2=51.9,90.0,2
slow,u_lane_rx2.u_wr_ptr,7,u_lane_rx2.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk2,core_clk,1.1318,1.7509,1.7428,0.6191,25.0,sg13g2_buf_1,124.0,"Metal2=30.8,Metal3=37.0,Metal4=29.8,Metal5=26.4",128.7,2
slow,u_lane_rx2.u_wr_ptr,8,u_lane_rx2.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk2,core_clk,1.1320,1.6699,1.6518,0.5378,138.6,-,156.3,"Metal2=10.5,Metal3=145.8",175.3,2
slow,u_lane_rx3.u_wr_ptr,0,u_lane_rx3.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk3,core_clk,0.9719,1.3637,1.3641,0.3922,22.4,-,8.9,Metal2=8.9,51.5,2
slow,u_lane_rx3.u_wr_ptr,1,u_lane_rx3.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk3,core_clk,0.9655,1.4852,1.4797,0.5197,27.7,sg13g2_buf_1,22.8,"Metal2=13.7,Metal3=9.1",47.5,2
slow,u_lane_rx3.u_wr_ptr,2,u_lane_rx3.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk3,core_clk,0.9682,1.3615,1.3629,0.3947,15.8,-,4.9,"Metal2=2.9,Metal3=1.9",52.2,2
slow,u_lane_rx3.u_wr_ptr,3,u_lane_rx3.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk3,core_clk,0.9655,1.3615,1.3613,0.3960,20.6,-,5.8,"Metal2=2.9,Metal3=2.9",66.2,2
slow,u_lane_rx3.u_wr_ptr,4,u_lane_rx3.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk3,core_clk,0.9655,1.9666,1.9910,1.0255,16.7,sg13g2_dlygate4sd3_1,14.3,"Metal2=4.2,Metal3=10.1",28.6,2
slow,u_lane_rx3.u_wr_ptr,5,u_lane_rx3.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk3,core_clk,0.9719,1.3657,1.3659,0.3939,23.4,-,8.2,"Metal2=6.3,Metal3=1.9",53.2,2
slow,u_lane_rx3.u_wr_ptr,6,u_lane_rx3.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk3,core_clk,0.9716,1.3645,1.3647,0.3931,18.2,-,4.7,"Metal2=0.4,Metal3=4.3",51.8,2
slow,u_lane_rx3.u_wr_ptr,7,u_lane_rx3.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk3,core_clk,0.9656,1.3491,1.3502,0.3846,16.8,-,5.8,"Metal2=2.5,Metal3=3.3",41.9,2
slow,u_lane_rx3.u_wr_ptr,8,u_lane_rx3.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk3,core_clk,0.9727,1.4035,1.4008,0.4308,64.6,-,57.5,"Metal2=17.8,Metal3=39.8",75.9,2
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,0,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk0,1.1922,1.4057,1.4067,0.2144,23.2,sg13g2_buf_1,26.9,"Metal2=16.4,Metal3=10.6",33.5,3
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,1,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk0,1.1925,1.4083,1.4087,0.2162,21.2,sg13g2_buf_1,11.4,Metal2=11.4,47.9,3
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,2,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk0,1.1930,1.4246,1.4239,0.2316,27.4,sg13g2_buf_1,43.4,"Metal2=22.3,Metal3=21.1",72.7,3
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,3,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk0,1.2294,1.4525,1.4450,0.2231,133.4,-,147.7,"Metal2=3.8,Metal3=143.9",192.8,3
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,4,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk0,1.2286,1.3973,1.3993,0.1707,31.9,-,48.1,"Metal2=2.5,Metal3=45.6",59.1,3
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,5,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk0,1.2295,1.4746,1.4723,0.2451,41.5,sg13g2_buf_1,63.7,"Metal2=6.3,Metal3=57.4",112.6,3
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,6,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk0,1.2082,1.4654,1.4611,0.2571,87.0,sg13g2_buf_1,111.8,"Metal2=16.9,Metal3=94.9",129.4,2
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,7,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk0,1.2095,1.3974,1.3950,0.1878,51.7,-,84.1,"Metal2=26.0,Metal3=58.1",86.5,3
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,8,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk0,1.2292,1.4348,1.4295,0.2056,27.8,-,62.9,"Metal2=20.3,Metal3=42.6",69.7,4
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,0,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk1,1.1936,1.3723,1.3712,0.1786,22.6,-,12.4,"Metal2=3.8,Metal3=8.6",57.3,3
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,1,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk1,1.1937,1.4649,1.4509,0.2712,22.8,-,10.4,"Metal2=0.8,Metal3=9.6",646.7,3
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,2,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk1,1.1939,1.4584,1.4463,0.2645,17.0,-,4.7,"Metal2=0.8,Metal3=3.8",563.2,3
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,3,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk1,1.1975,1.3871,1.3844,0.1895,19.2,-,6.5,"Metal2=1.3,Metal3=5.3",95.5,3
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,4,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk1,1.1947,1.3771,1.3754,0.1824,40.1,-,33.4,"Metal2=19.4,Metal3=13.9",68.7,3
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,5,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk1,1.1945,1.4677,1.4524,0.2732,28.5,-,17.0,"Metal2=5.0,Metal3=11.9",773.2,3
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,6,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk1,1.1947,1.4619,1.4481,0.2672,43.4,-,32.6,"Metal2=6.3,Metal3=26.3",627.3,5
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,7,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk1,1.1945,1.3740,1.3728,0.1795,34.5,-,21.0,"Metal2=4.7,Metal3=16.3",52.8,3
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,8,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk1,1.1949,1.3619,1.3638,0.1689,54.0,-,44.7,"Metal2=3.5,Metal3=41.2",58.5,3
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,0,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk2,1.1868,1.3620,1.3607,0.1752,65.3,-,53.5,"Metal2=2.1,Metal3=51.4",84.4,3
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,1,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk2,1.1845,1.4779,1.4556,0.2934,62.6,sg13g2_buf_4,66.9,"Metal2=8.8,Metal3=55.6,Metal4=2.5",1580.7,4
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,2,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk2,1.1843,1.4200,1.4215,0.2372,85.1,sg13g2_buf_8,75.4,"Metal2=10.1,Metal3=65.3",87.7,2
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,3,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk2,1.1869,1.4644,1.4446,0.2775,73.2,sg13g2_buf_4,83.6,"Metal2=2.9,Metal3=60.9,Metal4=19.7",886.6,3
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,4,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk2,1.1873,1.3578,1.3595,0.1722,89.0,-,75.7,"Metal2=4.2,Metal3=71.5",75.7,2
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,5,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk2,1.1868,1.4644,1.4447,0.2776,53.5,sg13g2_buf_4,61.4,"Metal2=13.9,Metal3=47.5",900.8,2
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,6,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk2,1.1847,1.3511,1.3531,0.1684,25.6,-,15.4,"Metal2=6.7,Metal3=8.6",36.7,3
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,7,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk2,1.1852,1.3560,1.3575,0.1723,55.9,-,42.7,"Metal2=3.4,Metal3=39.3",67.7,2
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,8,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk2,1.1852,1.3456,1.3484,0.1631,53.9,-,45.0,"Metal2=6.8,Metal3=38.2",50.1,1
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,0,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk3,1.1687,1.3970,1.3965,0.2283,47.6,sg13g2_buf_1,32.0,"Metal2=7.1,Metal3=25.0",84.5,2
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,1,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk3,1.1654,1.4241,1.4124,0.2587,45.9,-,41.9,"Metal2=32.3,Metal3=9.6",542.8,3
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,2,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk3,1.1650,1.3949,1.3945,0.2299,17.0,sg13g2_buf_1,11.0,"Metal2=7.6,Metal3=3.4",61.6,3
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,3,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk3,1.1683,1.3974,1.3967,0.2291,24.4,sg13g2_buf_1,27.5,"Metal2=21.8,Metal3=5.8",86.0,2
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,4,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk3,1.1694,1.3986,1.3980,0.2292,39.1,sg13g2_buf_1,51.9,"Metal2=19.0,Metal3=14.9,Metal4=18.1",83.0,2
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,5,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk3,1.1617,1.3783,1.3787,0.2170,37.3,sg13g2_buf_1,37.3,"Metal2=33.4,Metal3=3.8",40.0,3
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,6,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk3,1.1644,1.4669,1.4556,0.3025,19.9,sg13g2_buf_2,10.9,Metal2=10.9,642.1,2
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,7,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk3,1.1644,1.4318,1.4177,0.2674,19.4,-,5.8,Metal3=5.8,680.9,4
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,8,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk3,1.1639,1.4528,1.4349,0.2889,20.8,-,8.4,"Metal2=5.0,Metal3=3.4",868.9,5
fast,u_lane_rx0.u_wr_ptr,0,u_lane_rx0.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk0,core_clk,0.4278,0.5926,0.5923,0.1648,53.3,-,39.8,Metal3=39.8,73.4,2
fast,u_lane_rx0.u_wr_ptr,1,u_lane_rx0.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk0,core_clk,0.4249,0.5878,0.5876,0.1629,21.5,-,12.9,Metal2=12.9,72.2,2
fast,u_lane_rx0.u_wr_ptr,2,u_lane_rx0.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk0,core_clk,0.4252,0.5907,0.5902,0.1655,69.5,-,56.1,"Metal2=7.6,Metal3=48.5",82.3,2
fast,u_lane_rx0.u_wr_ptr,3,u_lane_rx0.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk0,core_clk,0.4229,0.5826,0.5828,0.1598,28.6,-,16.9,Metal2=16.9,58.9,2
fast,u_lane_rx0.u_wr_ptr,4,u_lane_rx0.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk0,core_clk,0.4235,0.5866,0.5864,0.1631,15.3,-,17.9,"Metal2=5.5,Metal3=12.5",50.9,2
fast,u_lane_rx0.u_wr_ptr,5,u_lane_rx0.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk0,core_clk,0.4235,0.5968,0.5953,0.1733,32.0,-,18.9,"Metal2=12.2,Metal3=6.7",84.5,2
fast,u_lane_rx0.u_wr_ptr,6,u_lane_rx0.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk0,core_clk,0.4231,0.5909,0.5901,0.1679,65.2,-,54.8,"Metal2=2.9,Metal3=51.8",82.7,2
fast,u_lane_rx0.u_wr_ptr,7,u_lane_rx0.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk0,core_clk,0.4235,0.5930,0.5919,0.1695,28.1,-,17.6,"Metal2=15.7,Metal3=1.9",82.3,2
fast,u_lane_rx0.u_wr_ptr,8,u_lane_rx0.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk0,core_clk,0.4247,0.6196,0.6155,0.1949,29.0,-,16.7,Metal2=16.7,67.8,4
fast,u_lane_rx1.u_wr_ptr,0,u_lane_rx1.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk1,core_clk,0.3891,0.5526,0.5523,0.1634,25.1,-,43.7,"Metal2=31.2,Metal3=12.5",56.4,2
fast,u_lane_rx1.u_wr_ptr,1,u_lane_rx1.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk1,core_clk,0.3891,0.8100,0.8139,0.4248,21.0,sg13g2_dlygate4sd3_1,12.5,"Metal2=7.7,Metal3=4.8",39.1,2
fast,u_lane_rx1.u_wr_ptr,2,u_lane_rx1.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk1,core_clk,0.3880,0.5577,0.5567,0.1698,36.8,-,49.9,"Metal2=11.0,Metal3=38.9",57.2,2
fast,u_lane_rx1.u_wr_ptr,3,u_lane_rx1.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk1,core_clk,0.3883,0.5558,0.5550,0.1675,7.1,-,23.0,"Metal2=4.7,Metal3=18.2",59.2,2
fast,u_lane_rx1.u_wr_ptr,4,u_lane_rx1.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk1,core_clk,0.3895,0.5547,0.5542,0.1653,20.6,-,7.5,"Metal2=4.6,Metal3=2.9",56.0,2
fast,u_lane_rx1.u_wr_ptr,5,u_lane_rx1.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk1,core_clk,0.3880,0.5472,0.5474,0.1594,11.9,-,24.5,"Metal2=6.3,Metal3=18.2",54.2,2
fast,u_lane_rx1.u_wr_ptr,6,u_lane_rx1.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk1,core_clk,0.3895,0.8116,0.8149,0.4254,16.8,sg13g2_dlygate4sd3_1,7.3,Metal2=7.3,35.0,2
fast,u_lane_rx1.u_wr_ptr,7,u_lane_rx1.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk1,core_clk,0.3912,0.5530,0.5529,0.1618,14.8,-,5.8,"Metal2=2.9,Metal3=2.9",45.3,2
fast,u_lane_rx1.u_wr_ptr,8,u_lane_rx1.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk1,core_clk,0.3912,0.5978,0.5921,0.2066,16.7,-,3.9,"Metal2=2.9,Metal3=1.0",76.9,4
fast,u_lane_rx2.u_wr_ptr,0,u_lane_rx2.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk2,core_clk,0.4498,0.6182,0.6174,0.1685,58.9,-,44.9,"Metal2=42.5,Metal3=2.4",68.1,2
fast,u_lane_rx2.u_wr_ptr,1,u_lane_rx2.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk2,core_clk,0.4530,0.6326,0.6306,0.1796,49.4,-,34.6,"Metal2=2.9,Metal3=31.7",84.8,2
fast,u_lane_rx2.u_wr_ptr,2,u_lane_rx2.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk2,core_clk,0.4531,0.6275,0.6260,0.1744,49.3,-,69.9,"Metal2=10.9,Metal3=27.8,Metal4=31.1",77.0,2
fast,u_lane_rx2.u_wr_ptr,3,u_lane_rx2.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk2,core_clk,0.4621,0.6957,0.6911,0.2336,42.2,sg13g2_buf_1,79.8,"Metal2=24.8,Metal3=33.6,Metal4=21.4",79.8,2
fast,u_lane_rx2.u_wr_ptr,4,u_lane_rx2.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk2,core_clk,0.4439,0.6861,0.6840,0.2422,14.5,sg13g2_buf_1,145.4,"Metal2=8.5,Metal3=33.6,Metal4=29.0,Metal5=74.4",175.8,1
fast,u_lane_rx2.u_wr_ptr,5,u_lane_rx2.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk2,core_clk,0.4650,0.6376,0.6363,0.1726,49.3,-,53.0,"Metal2=41.0,Metal3=12.0",74.6,2
fast,u_lane_rx2.u_wr_ptr,6,u_lane_rx2.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk2,core_clk,0.4647,0.6350,0.6339,0.1702,65.0,-,51.9,Metal2=51.9,90.0,2
fast,u_lane_rx2.u_wr_ptr,7,u_lane_rx2.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk2,core_clk,0.4418,0.6857,0.6834,0.2439,25.0,sg13g2_buf_1,124.0,"Metal2=30.8,Metal3=37.0,Metal4=29.8,Metal5=26.4",128.7,2
fast,u_lane_rx2.u_wr_ptr,8,u_lane_rx2.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk2,core_clk,0.4487,0.6600,0.6538,0.2113,138.6,-,156.3,"Metal2=10.5,Metal3=145.8",175.3,2
fast,u_lane_rx3.u_wr_ptr,0,u_lane_rx3.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk3,core_clk,0.4077,0.5695,0.5694,0.1618,22.4,-,8.9,Metal2=8.9,51.5,2
fast,u_lane_rx3.u_wr_ptr,1,u_lane_rx3.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk3,core_clk,0.4028,0.6129,0.6111,0.2101,27.7,sg13g2_buf_1,22.8,"Metal2=13.7,Metal3=9.1",47.5,2
fast,u_lane_rx3.u_wr_ptr,2,u_lane_rx3.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk3,core_clk,0.3984,0.5599,0.5601,0.1617,15.8,-,4.9,"Metal2=2.9,Metal3=1.9",52.2,2
fast,u_lane_rx3.u_wr_ptr,3,u_lane_rx3.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk3,core_clk,0.4028,0.5661,0.5657,0.1633,20.6,-,5.8,"Metal2=2.9,Metal3=2.9",66.2,2
fast,u_lane_rx3.u_wr_ptr,4,u_lane_rx3.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk3,core_clk,0.4028,0.8260,0.8293,0.4265,16.7,sg13g2_dlygate4sd3_1,14.3,"Metal2=4.2,Metal3=10.1",28.6,2
fast,u_lane_rx3.u_wr_ptr,5,u_lane_rx3.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk3,core_clk,0.4078,0.5703,0.5701,0.1625,23.4,-,8.2,"Metal2=6.3,Metal3=1.9",53.2,2
fast,u_lane_rx3.u_wr_ptr,6,u_lane_rx3.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk3,core_clk,0.4074,0.5695,0.5693,0.1621,18.2,-,4.7,"Metal2=0.4,Metal3=4.3",51.8,2
fast,u_lane_rx3.u_wr_ptr,7,u_lane_rx3.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk3,core_clk,0.4029,0.5621,0.5622,0.1593,16.8,-,5.8,"Metal2=2.5,Metal3=3.3",41.9,2
fast,u_lane_rx3.u_wr_ptr,8,u_lane_rx3.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk3,core_clk,0.4074,0.5822,0.5811,0.1748,64.6,-,57.5,"Metal2=17.8,Metal3=39.8",75.9,2
