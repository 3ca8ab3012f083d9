corner,bus,bit,launch,capture,launch_clock,capture_clock,clock_ns,rise_ns,fall_ns,delay_ns
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,0,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk0,2.4039,3.2490,3.1854,0.8451
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,1,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk0,2.4038,3.6234,3.4726,1.2196
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,2,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk0,2.4037,3.3772,3.2964,0.9735
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,3,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk0,2.4035,3.7248,3.5818,1.3213
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,4,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk0,2.4050,3.4383,3.3306,1.0333
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,5,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk0,2.4039,3.3061,3.2345,0.9023
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,6,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk0,2.4025,2.7926,2.7933,0.3908
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,7,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk0,2.4032,2.8261,2.8242,0.4229
slow,u_deskew_reader.g_pointer[0].u_rd_ptr,8,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk0,2.4050,3.2049,3.1507,0.7999
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,0,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk1,2.4169,3.2637,3.1984,0.8468
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,1,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk1,2.4013,2.8574,2.8507,0.4561
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,2,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk1,2.4173,3.4074,3.3159,0.9901
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,3,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk1,2.4171,2.8946,2.8850,0.4775
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,4,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk1,2.4172,3.3104,3.2393,0.8931
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,5,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk1,2.4171,2.9194,2.9067,0.5023
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,6,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk1,2.4014,3.5169,3.4081,1.1155
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,7,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk1,2.4010,3.3722,3.2744,0.9712
slow,u_deskew_reader.g_pointer[1].u_rd_ptr,8,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk1,2.4020,2.9506,2.9302,0.5485
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,0,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk2,2.6562,4.1032,3.9546,1.4470
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,1,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk2,2.6586,3.7125,3.6088,1.0539
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,2,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk2,2.6577,4.4744,4.2665,1.8168
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,3,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk2,2.6586,3.7413,3.6340,1.0828
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,4,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk2,2.6577,4.2605,4.0811,1.6028
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,5,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk2,2.6586,3.1571,3.1452,0.4985
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,6,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk2,2.6576,3.5307,3.4618,0.8731
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,7,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk2,2.6580,3.6837,3.5906,1.0257
slow,u_deskew_reader.g_pointer[2].u_rd_ptr,8,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk2,2.6730,4.6415,4.4026,1.9685
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,0,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk3,2.6339,3.4835,3.4244,0.8495
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,1,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk3,2.6128,3.9766,3.8145,1.3638
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,2,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk3,2.6490,4.2143,4.0277,1.5653
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,3,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk3,2.6490,4.5409,4.3312,1.8919
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,4,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk3,2.6488,4.1979,4.0196,1.5492
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,5,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk3,2.6488,3.3091,3.2982,0.6604
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,6,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk3,2.6125,3.3899,3.3408,0.7775
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,7,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk3,2.2761,3.6094,3.6315,1.3554
slow,u_deskew_reader.g_pointer[3].u_rd_ptr,8,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk3,2.6410,3.9071,3.7708,1.2662
slow,u_lane_rx0.u_wr_ptr,0,u_lane_rx0.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk0,core_clk,0.8892,2.5007,2.5584,1.6692
slow,u_lane_rx0.u_wr_ptr,1,u_lane_rx0.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk0,core_clk,0.8769,2.4687,2.5271,1.6502
slow,u_lane_rx0.u_wr_ptr,2,u_lane_rx0.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk0,core_clk,0.8692,2.5226,2.5771,1.7080
slow,u_lane_rx0.u_wr_ptr,3,u_lane_rx0.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk0,core_clk,0.8620,2.4712,2.5296,1.6676
slow,u_lane_rx0.u_wr_ptr,4,u_lane_rx0.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk0,core_clk,0.8724,2.4715,2.5293,1.6569
slow,u_lane_rx0.u_wr_ptr,5,u_lane_rx0.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk0,core_clk,0.8621,2.4768,2.5342,1.6722
slow,u_lane_rx0.u_wr_ptr,6,u_lane_rx0.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk0,core_clk,0.8768,2.5301,2.5846,1.7078
slow,u_lane_rx0.u_wr_ptr,7,u_lane_rx0.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk0,core_clk,0.8724,2.4864,2.5435,1.6710
slow,u_lane_rx0.u_wr_ptr,8,u_lane_rx0.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk0,core_clk,0.8966,2.6386,2.6845,1.7879
slow,u_lane_rx1.u_wr_ptr,0,u_lane_rx1.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk1,core_clk,1.6416,3.2788,3.3350,1.6934
slow,u_lane_rx1.u_wr_ptr,1,u_lane_rx1.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk1,core_clk,1.6791,3.3833,3.4404,1.7612
slow,u_lane_rx1.u_wr_ptr,2,u_lane_rx1.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk1,core_clk,1.6357,3.3003,3.3525,1.7168
slow,u_lane_rx1.u_wr_ptr,3,u_lane_rx1.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk1,core_clk,1.6447,3.2966,3.3515,1.7069
slow,u_lane_rx1.u_wr_ptr,4,u_lane_rx1.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk1,core_clk,1.6385,3.2985,3.3561,1.7176
slow,u_lane_rx1.u_wr_ptr,5,u_lane_rx1.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk1,core_clk,1.6684,3.3883,3.4440,1.7757
slow,u_lane_rx1.u_wr_ptr,6,u_lane_rx1.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk1,core_clk,1.6418,3.2634,3.3198,1.6780
slow,u_lane_rx1.u_wr_ptr,7,u_lane_rx1.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk1,core_clk,1.6412,3.2431,3.3022,1.6610
slow,u_lane_rx1.u_wr_ptr,8,u_lane_rx1.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk1,core_clk,1.6423,2.8476,2.8568,1.2145
slow,u_lane_rx2.u_wr_ptr,0,u_lane_rx2.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk2,core_clk,2.2409,4.5814,4.6706,2.4297
slow,u_lane_rx2.u_wr_ptr,1,u_lane_rx2.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk2,core_clk,2.1236,4.4060,4.4979,2.3744
slow,u_lane_rx2.u_wr_ptr,2,u_lane_rx2.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk2,core_clk,2.1324,4.4294,4.5206,2.3881
slow,u_lane_rx2.u_wr_ptr,3,u_lane_rx2.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk2,core_clk,2.1913,4.5297,4.6200,2.4287
slow,u_lane_rx2.u_wr_ptr,4,u_lane_rx2.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk2,core_clk,2.2396,4.4540,4.5451,2.3055
slow,u_lane_rx2.u_wr_ptr,5,u_lane_rx2.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk2,core_clk,2.1911,4.4954,4.5888,2.3976
slow,u_lane_rx2.u_wr_ptr,6,u_lane_rx2.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk2,core_clk,2.2393,4.6102,4.6902,2.4509
slow,u_lane_rx2.u_wr_ptr,7,u_lane_rx2.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk2,core_clk,2.1913,4.5089,4.6008,2.4095
slow,u_lane_rx2.u_wr_ptr,8,u_lane_rx2.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk2,core_clk,2.2403,4.7237,4.8025,2.5622
slow,u_lane_rx3.u_wr_ptr,0,u_lane_rx3.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk3,core_clk,1.9978,4.2599,4.3442,2.3464
slow,u_lane_rx3.u_wr_ptr,1,u_lane_rx3.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk3,core_clk,1.9977,4.2358,4.3245,2.3269
slow,u_lane_rx3.u_wr_ptr,2,u_lane_rx3.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk3,core_clk,2.0124,4.2644,4.3573,2.3449
slow,u_lane_rx3.u_wr_ptr,3,u_lane_rx3.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk3,core_clk,2.0124,4.2535,4.3466,2.3342
slow,u_lane_rx3.u_wr_ptr,4,u_lane_rx3.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk3,core_clk,2.0122,4.2816,4.3732,2.3610
slow,u_lane_rx3.u_wr_ptr,5,u_lane_rx3.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk3,core_clk,2.0351,4.4050,4.4910,2.4559
slow,u_lane_rx3.u_wr_ptr,6,u_lane_rx3.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk3,core_clk,2.0356,4.3686,4.4570,2.4214
slow,u_lane_rx3.u_wr_ptr,7,u_lane_rx3.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk3,core_clk,2.0011,4.2791,4.3652,2.3641
slow,u_lane_rx3.u_wr_ptr,8,u_lane_rx3.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk3,core_clk,2.0431,4.4921,4.5688,2.5257
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,0,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk0,1.0366,1.3343,1.3125,0.2977
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,1,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk0,1.0365,1.3948,1.3493,0.3582
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,2,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk0,1.0352,1.3769,1.3477,0.3417
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,3,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk0,1.0363,1.4828,1.4327,0.4466
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,4,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk0,1.0364,1.3697,1.3359,0.3333
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,5,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk0,1.0353,1.3492,1.3236,0.3139
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,6,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk0,1.0352,1.1987,1.1988,0.1635
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,7,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk0,1.0359,1.2122,1.2119,0.1763
fast,u_deskew_reader.g_pointer[0].u_rd_ptr,8,u_deskew_reader.g_pointer[0].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx0.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk0,1.0363,1.3275,1.3072,0.2912
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,0,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk1,1.0280,1.3246,1.3020,0.2966
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,1,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk1,1.0292,1.2150,1.2123,0.1858
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,2,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk1,1.0283,1.3701,1.3402,0.3418
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,3,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk1,1.0281,1.2230,1.2196,0.1949
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,4,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk1,1.0283,1.3452,1.3199,0.3169
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,5,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk1,1.0282,1.2308,1.2262,0.2026
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,6,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk1,1.0292,1.4205,1.3825,0.3913
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,7,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk1,1.0289,1.3429,1.3121,0.3140
fast,u_deskew_reader.g_pointer[1].u_rd_ptr,8,u_deskew_reader.g_pointer[1].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx1.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk1,1.0298,1.2534,1.2453,0.2236
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,0,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk2,1.1922,1.6815,1.6297,0.4892
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,1,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk2,1.1945,1.5435,1.5083,0.3490
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,2,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk2,1.1936,1.7926,1.7187,0.5991
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,3,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk2,1.1945,1.5587,1.5227,0.3642
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,4,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk2,1.1936,1.7156,1.6524,0.5221
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,5,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk2,1.1945,1.3966,1.3922,0.2021
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,6,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk2,1.1935,1.5159,1.4914,0.3224
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,7,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk2,1.1939,1.5462,1.5129,0.3523
fast,u_deskew_reader.g_pointer[2].u_rd_ptr,8,u_deskew_reader.g_pointer[2].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx2.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk2,1.2123,1.8382,1.7511,0.6259
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,0,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[0]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[9]$_DFF_PN0_,core_clk,lane_clk3,1.1698,1.4789,1.4580,0.3091
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,1,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[1]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[10]$_DFF_PN0_,core_clk,lane_clk3,1.1595,1.5801,1.5334,0.4205
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,2,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[2]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[11]$_DFF_PN0_,core_clk,lane_clk3,1.1840,1.6632,1.6050,0.4792
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,3,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[3]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[12]$_DFF_PN0_,core_clk,lane_clk3,1.1840,1.8139,1.7402,0.6299
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,4,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[4]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[13]$_DFF_PN0_,core_clk,lane_clk3,1.1838,1.6579,1.5996,0.4741
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,5,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[5]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[14]$_DFF_PN0_,core_clk,lane_clk3,1.1838,1.4436,1.4390,0.2598
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,6,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[6]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[15]$_DFF_PN0_,core_clk,lane_clk3,1.1593,1.4419,1.4243,0.2827
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,7,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[7]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[16]$_DFF_PN0_,core_clk,lane_clk3,0.9900,1.5436,1.5466,0.5566
fast,u_deskew_reader.g_pointer[3].u_rd_ptr,8,u_deskew_reader.g_pointer[3].u_rd_ptr.gray[8]$_DFFE_PN0P_,u_lane_rx3.u_rd_ptr_sync.stage_q[17]$_DFF_PN0_,core_clk,lane_clk3,1.1759,1.5809,1.5426,0.4050
fast,u_lane_rx0.u_wr_ptr,0,u_lane_rx0.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk0,core_clk,0.3857,1.0709,1.0796,0.6939
fast,u_lane_rx0.u_wr_ptr,1,u_lane_rx0.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk0,core_clk,0.3752,1.0537,1.0633,0.6881
fast,u_lane_rx0.u_wr_ptr,2,u_lane_rx0.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk0,core_clk,0.3657,1.0642,1.0719,0.7062
fast,u_lane_rx0.u_wr_ptr,3,u_lane_rx0.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk0,core_clk,0.3566,1.0408,1.0505,0.6938
fast,u_lane_rx0.u_wr_ptr,4,u_lane_rx0.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk0,core_clk,0.3697,1.0507,1.0599,0.6902
fast,u_lane_rx0.u_wr_ptr,5,u_lane_rx0.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk0,core_clk,0.3567,1.0427,1.0516,0.6949
fast,u_lane_rx0.u_wr_ptr,6,u_lane_rx0.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk0,core_clk,0.3752,1.0735,1.0815,0.7063
fast,u_lane_rx0.u_wr_ptr,7,u_lane_rx0.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk0,core_clk,0.3697,1.0546,1.0644,0.6947
fast,u_lane_rx0.u_wr_ptr,8,u_lane_rx0.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk0,core_clk,0.3909,1.1332,1.1362,0.7454
fast,u_lane_rx1.u_wr_ptr,0,u_lane_rx1.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk1,core_clk,0.6770,1.3708,1.3792,0.7022
fast,u_lane_rx1.u_wr_ptr,1,u_lane_rx1.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk1,core_clk,0.6833,1.4101,1.4188,0.7355
fast,u_lane_rx1.u_wr_ptr,2,u_lane_rx1.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk1,core_clk,0.6705,1.3714,1.3800,0.7095
fast,u_lane_rx1.u_wr_ptr,3,u_lane_rx1.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk1,core_clk,0.6785,1.3761,1.3853,0.7068
fast,u_lane_rx1.u_wr_ptr,4,u_lane_rx1.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk1,core_clk,0.6523,1.3567,1.3657,0.7134
fast,u_lane_rx1.u_wr_ptr,5,u_lane_rx1.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk1,core_clk,0.6748,1.4058,1.4147,0.7399
fast,u_lane_rx1.u_wr_ptr,6,u_lane_rx1.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk1,core_clk,0.6772,1.3662,1.3743,0.6971
fast,u_lane_rx1.u_wr_ptr,7,u_lane_rx1.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk1,core_clk,0.6749,1.3578,1.3670,0.6921
fast,u_lane_rx1.u_wr_ptr,8,u_lane_rx1.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[1].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk1,core_clk,0.6777,1.1822,1.1796,0.5046
fast,u_lane_rx2.u_wr_ptr,0,u_lane_rx2.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk2,core_clk,0.9035,1.9068,1.9215,1.0180
fast,u_lane_rx2.u_wr_ptr,1,u_lane_rx2.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk2,core_clk,0.8354,1.8143,1.8297,0.9942
fast,u_lane_rx2.u_wr_ptr,2,u_lane_rx2.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk2,core_clk,0.8430,1.8285,1.8433,1.0003
fast,u_lane_rx2.u_wr_ptr,3,u_lane_rx2.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk2,core_clk,0.8900,1.8937,1.9078,1.0178
fast,u_lane_rx2.u_wr_ptr,4,u_lane_rx2.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk2,core_clk,0.9242,1.8688,1.8839,0.9597
fast,u_lane_rx2.u_wr_ptr,5,u_lane_rx2.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk2,core_clk,0.8899,1.8829,1.8980,1.0081
fast,u_lane_rx2.u_wr_ptr,6,u_lane_rx2.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk2,core_clk,0.9240,1.9187,1.9296,1.0057
fast,u_lane_rx2.u_wr_ptr,7,u_lane_rx2.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk2,core_clk,0.8900,1.8873,1.9018,1.0118
fast,u_lane_rx2.u_wr_ptr,8,u_lane_rx2.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[2].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk2,core_clk,0.9030,1.9673,1.9774,1.0744
fast,u_lane_rx3.u_wr_ptr,0,u_lane_rx3.u_wr_ptr.gray[0]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[27]$_DFF_PN0_,lane_clk3,core_clk,0.8163,1.7749,1.7886,0.9724
fast,u_lane_rx3.u_wr_ptr,1,u_lane_rx3.u_wr_ptr.gray[1]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[28]$_DFF_PN0_,lane_clk3,core_clk,0.8162,1.7685,1.7825,0.9663
fast,u_lane_rx3.u_wr_ptr,2,u_lane_rx3.u_wr_ptr.gray[2]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[29]$_DFF_PN0_,lane_clk3,core_clk,0.8027,1.7694,1.7842,0.9815
fast,u_lane_rx3.u_wr_ptr,3,u_lane_rx3.u_wr_ptr.gray[3]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[30]$_DFF_PN0_,lane_clk3,core_clk,0.8028,1.7665,1.7807,0.9780
fast,u_lane_rx3.u_wr_ptr,4,u_lane_rx3.u_wr_ptr.gray[4]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[31]$_DFF_PN0_,lane_clk3,core_clk,0.8026,1.7739,1.7892,0.9866
fast,u_lane_rx3.u_wr_ptr,5,u_lane_rx3.u_wr_ptr.gray[5]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[32]$_DFF_PN0_,lane_clk3,core_clk,0.8258,1.8340,1.8486,1.0228
fast,u_lane_rx3.u_wr_ptr,6,u_lane_rx3.u_wr_ptr.gray[6]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_,lane_clk3,core_clk,0.8262,1.8239,1.8371,1.0109
fast,u_lane_rx3.u_wr_ptr,7,u_lane_rx3.u_wr_ptr.gray[7]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[34]$_DFF_PN0_,lane_clk3,core_clk,0.8192,1.7839,1.7973,0.9781
fast,u_lane_rx3.u_wr_ptr,8,u_lane_rx3.u_wr_ptr.gray[8]$_DFFE_PN0P_,u_deskew_reader.g_monitor[3].u_monitor.u_wr_ptr_sync.stage_q[35]$_DFF_PN0_,lane_clk3,core_clk,0.8285,1.8759,1.8849,1.0564
