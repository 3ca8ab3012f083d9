// Faenza-OCR top: four lane receivers and elastic buffers, deskew reader,
// scheduler, carrier pipelines with track memories, selection and the APB
// register bank. Every domain clock passes a clock mux that selects scan_clk
// in test mode, and every reset is released through its own domain's synchronizer.
module faenza_ocr #(
  parameter int NUM_PIPES = 2
) (
  input  logic        lane_clk0,
  input  logic        lane_rst_n0,
  input  logic [15:0] lane_data0,
  input  logic        lane_ctrl0,
  input  logic        lane_clk1,
  input  logic        lane_rst_n1,
  input  logic [15:0] lane_data1,
  input  logic        lane_ctrl1,
  input  logic        lane_clk2,
  input  logic        lane_rst_n2,
  input  logic [15:0] lane_data2,
  input  logic        lane_ctrl2,
  input  logic        lane_clk3,
  input  logic        lane_rst_n3,
  input  logic [15:0] lane_data3,
  input  logic        lane_ctrl3,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [31:0] aud_data,
  output logic        aud_valid,
  input  logic        aud_ready,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import faenza_pkg::*;

  // clocks
  logic core_clock;
  logic pclock;
  logic [3:0] lane_clock;

  clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  clock_mux u_pclk_mux (
    .clk_func  (pclk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (pclock)
  );

  clock_mux u_lane_clock_mux0 (
    .clk_func  (lane_clk0),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lane_clock[0])
  );

  clock_mux u_lane_clock_mux1 (
    .clk_func  (lane_clk1),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lane_clock[1])
  );

  clock_mux u_lane_clock_mux2 (
    .clk_func  (lane_clk2),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lane_clock[2])
  );

  clock_mux u_lane_clock_mux3 (
    .clk_func  (lane_clk3),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lane_clock[3])
  );

  // resets
  logic core_reset_n;
  logic preset_n;
  logic [3:0] lane_reset_n;
  logic [3:0] lane_rst_n_port;

  reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_preset_sync (
    .clk       (pclock),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (preset_n)
  );

  reset_sync u_lane_reset_sync0 (
    .clk       (lane_clock[0]),
    .rst_in_n  (lane_rst_n0),
    .test_mode (test_mode),
    .rst_out_n (lane_reset_n[0])
  );

  reset_sync u_lane_reset_sync1 (
    .clk       (lane_clock[1]),
    .rst_in_n  (lane_rst_n1),
    .test_mode (test_mode),
    .rst_out_n (lane_reset_n[1])
  );

  reset_sync u_lane_reset_sync2 (
    .clk       (lane_clock[2]),
    .rst_in_n  (lane_rst_n2),
    .test_mode (test_mode),
    .rst_out_n (lane_reset_n[2])
  );

  reset_sync u_lane_reset_sync3 (
    .clk       (lane_clock[3]),
    .rst_in_n  (lane_rst_n3),
    .test_mode (test_mode),
    .rst_out_n (lane_reset_n[3])
  );

  assign lane_rst_n_port = {lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};

  // lane receivers and elastic buffers
  logic [3:0]       run_req;
  logic [7:0]       start_frame;
  logic [3:0][8:0]  rd_ptr_gray;
  logic [3:0][8:0]  wr_ptr_gray;
  logic [3:0]       buf_wr_en;
  logic [3:0][7:0]  buf_wr_addr;
  logic [3:0][31:0] buf_wr_data;
  logic             buf_rd_en;
  logic [3:0][7:0]  buf_rd_addr;
  logic [3:0][31:0] buf_rd_data;
  logic [3:0]       report_req;
  lane_report_t [3:0] report_data;
  logic [3:0]       report_ack;
  logic [3:0][15:0] lane_data;
  logic [3:0]       lane_ctrl;

  assign lane_data = {lane_data3, lane_data2, lane_data1, lane_data0};
  assign lane_ctrl = {lane_ctrl3, lane_ctrl2, lane_ctrl1, lane_ctrl0};

  lane_rx u_lane_rx0 (
    .clk               (lane_clock[0]),
    .rst_n             (lane_reset_n[0]),
    .lane_data         (lane_data[0]),
    .lane_ctrl         (lane_ctrl[0]),
    .run_req_async     (run_req[0]),
    .start_frame       (start_frame),
    .rd_ptr_gray_async (rd_ptr_gray[0]),
    .buf_wr_en         (buf_wr_en[0]),
    .buf_wr_addr       (buf_wr_addr[0]),
    .buf_wr_data       (buf_wr_data[0]),
    .wr_ptr_gray       (wr_ptr_gray[0]),
    .report_req        (report_req[0]),
    .report_data       (report_data[0]),
    .report_ack_async  (report_ack[0])
  );

  sram_2p_256x32 u_buffer0 (
    .wr_clk    (lane_clock[0]),
    .wr_en     (buf_wr_en[0]),
    .wr_addr   (buf_wr_addr[0]),
    .wr_data   (buf_wr_data[0]),
    .rd_clk    (core_clock),
    .rd_en     (buf_rd_en),
    .rd_addr   (buf_rd_addr[0]),
    .rd_data   (buf_rd_data[0]),
    .test_mode (test_mode)
  );

  lane_rx u_lane_rx1 (
    .clk               (lane_clock[1]),
    .rst_n             (lane_reset_n[1]),
    .lane_data         (lane_data[1]),
    .lane_ctrl         (lane_ctrl[1]),
    .run_req_async     (run_req[1]),
    .start_frame       (start_frame),
    .rd_ptr_gray_async (rd_ptr_gray[1]),
    .buf_wr_en         (buf_wr_en[1]),
    .buf_wr_addr       (buf_wr_addr[1]),
    .buf_wr_data       (buf_wr_data[1]),
    .wr_ptr_gray       (wr_ptr_gray[1]),
    .report_req        (report_req[1]),
    .report_data       (report_data[1]),
    .report_ack_async  (report_ack[1])
  );

  sram_2p_256x32 u_buffer1 (
    .wr_clk    (lane_clock[1]),
    .wr_en     (buf_wr_en[1]),
    .wr_addr   (buf_wr_addr[1]),
    .wr_data   (buf_wr_data[1]),
    .rd_clk    (core_clock),
    .rd_en     (buf_rd_en),
    .rd_addr   (buf_rd_addr[1]),
    .rd_data   (buf_rd_data[1]),
    .test_mode (test_mode)
  );

  lane_rx u_lane_rx2 (
    .clk               (lane_clock[2]),
    .rst_n             (lane_reset_n[2]),
    .lane_data         (lane_data[2]),
    .lane_ctrl         (lane_ctrl[2]),
    .run_req_async     (run_req[2]),
    .start_frame       (start_frame),
    .rd_ptr_gray_async (rd_ptr_gray[2]),
    .buf_wr_en         (buf_wr_en[2]),
    .buf_wr_addr       (buf_wr_addr[2]),
    .buf_wr_data       (buf_wr_data[2]),
    .wr_ptr_gray       (wr_ptr_gray[2]),
    .report_req        (report_req[2]),
    .report_data       (report_data[2]),
    .report_ack_async  (report_ack[2])
  );

  sram_2p_256x32 u_buffer2 (
    .wr_clk    (lane_clock[2]),
    .wr_en     (buf_wr_en[2]),
    .wr_addr   (buf_wr_addr[2]),
    .wr_data   (buf_wr_data[2]),
    .rd_clk    (core_clock),
    .rd_en     (buf_rd_en),
    .rd_addr   (buf_rd_addr[2]),
    .rd_data   (buf_rd_data[2]),
    .test_mode (test_mode)
  );

  lane_rx u_lane_rx3 (
    .clk               (lane_clock[3]),
    .rst_n             (lane_reset_n[3]),
    .lane_data         (lane_data[3]),
    .lane_ctrl         (lane_ctrl[3]),
    .run_req_async     (run_req[3]),
    .start_frame       (start_frame),
    .rd_ptr_gray_async (rd_ptr_gray[3]),
    .buf_wr_en         (buf_wr_en[3]),
    .buf_wr_addr       (buf_wr_addr[3]),
    .buf_wr_data       (buf_wr_data[3]),
    .wr_ptr_gray       (wr_ptr_gray[3]),
    .report_req        (report_req[3]),
    .report_data       (report_data[3]),
    .report_ack_async  (report_ack[3])
  );

  sram_2p_256x32 u_buffer3 (
    .wr_clk    (lane_clock[3]),
    .wr_en     (buf_wr_en[3]),
    .wr_addr   (buf_wr_addr[3]),
    .wr_data   (buf_wr_data[3]),
    .rd_clk    (core_clock),
    .rd_en     (buf_rd_en),
    .rd_addr   (buf_rd_addr[3]),
    .rd_data   (buf_rd_data[3]),
    .test_mode (test_mode)
  );

  // register bank and its core-domain side
  config_t     cfg_payload;
  config_t     cfg;
  logic        cfg_req;
  logic        cfg_ack;
  logic        cfg_valid;
  status_t     stat_payload;
  logic        stat_req;
  logic        stat_ack;
  window_req_t win_payload;
  logic        win_req;
  logic        win_ack;
  track_word_t win_rdata;
  logic        core_alive;
  logic        win_req_core;
  window_req_t win_cmd;
  logic        win_done;
  track_word_t win_rdata_core;

  apb_regs u_apb_regs (
    .clk              (pclock),
    .rst_n            (preset_n),
    .paddr            (paddr),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .irq              (irq),
    .cfg_req          (cfg_req),
    .cfg_payload      (cfg_payload),
    .cfg_ack_async    (cfg_ack),
    .stat_req_async   (stat_req),
    .stat_payload     (stat_payload),
    .stat_ack         (stat_ack),
    .win_req          (win_req),
    .win_payload      (win_payload),
    .win_ack_async    (win_ack),
    .win_rdata        (win_rdata),
    .core_alive_async (core_alive)
  );

  // core status and events
  logic        clear_done;
  logic        aligned;
  logic        drained;
  logic [3:0]  lane_locked;
  logic [3:0]  lane_timed_out;
  logic        set_start;
  logic [2:0]  ev_line_error;
  logic [2:0]  ev_overflow;
  logic        ev_realign;
  logic [2:0]  ev_timeout;
  logic        ev_drop;

  core_regs u_core_regs (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .cfg_req_async  (cfg_req),
    .cfg_payload    (cfg_payload),
    .cfg_ack        (cfg_ack),
    .stat_req       (stat_req),
    .stat_payload   (stat_payload),
    .stat_ack_async (stat_ack),
    .win_req_async  (win_req),
    .win_payload    (win_payload),
    .win_ack        (win_ack),
    .win_rdata      (win_rdata),
    .core_alive     (core_alive),
    .cfg            (cfg),
    .cfg_valid      (cfg_valid),
    .win_req_core   (win_req_core),
    .win_cmd        (win_cmd),
    .win_done       (win_done),
    .win_rdata_core (win_rdata_core),
    .clear_done     (clear_done),
    .aligned        (aligned),
    .drained        (drained),
    .lane_locked    (lane_locked),
    .lane_timed_out (lane_timed_out),
    .ev_set         (set_start),
    .ev_line_error  (ev_line_error),
    .ev_overflow    (ev_overflow),
    .ev_realign     (ev_realign),
    .ev_timeout     (ev_timeout),
    .ev_drop        (ev_drop)
  );

  // deskew reader
  logic             set_ready;
  logic [5:0]       set_channel;
  logic [3:0]       active_lanes;
  logic [3:0][31:0] composite;

  deskew_reader u_deskew_reader (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .wr_ptr_gray_async (wr_ptr_gray),
    .rd_ptr_gray       (rd_ptr_gray),
    .report_req_async  (report_req),
    .report_data       (report_data),
    .report_ack        (report_ack),
    .lane_rst_n_async  (lane_rst_n_port),
    .run_req           (run_req),
    .start_frame       (start_frame),
    .buf_rd_en         (buf_rd_en),
    .buf_rd_addr       (buf_rd_addr),
    .buf_rd_data       (buf_rd_data),
    .composite         (composite),
    .cfg_valid         (cfg_valid),
    .cfg_run_enable    (cfg.run_enable),
    .cfg_lane_enable   (cfg.lane_enable),
    .clear_done        (clear_done),
    .set_ready         (set_ready),
    .set_start         (set_start),
    .set_channel       (set_channel),
    .active_lanes      (active_lanes),
    .aligned           (aligned),
    .lane_locked       (lane_locked),
    .lane_timed_out    (lane_timed_out),
    .ev_line_error     (ev_line_error),
    .ev_overflow       (ev_overflow),
    .ev_realign        (ev_realign),
    .ev_timeout        (ev_timeout)
  );

  // scheduler and track memories
  logic [1:0]       ctx_valid;
  logic [1:0]       ctx_lane_odd;
  logic [1:0][1:0]  ctx_slot;
  logic [1:0]       ctx_pass2;
  logic [1:0][5:0]  ctx_channel;
  logic [1:0]       pipe_clock_en;
  logic [3:0]       track_en;
  logic [3:0]       track_write;
  logic [3:0][7:0]  track_addr;
  logic [3:0][63:0] track_wdata;
  logic [3:0][63:0] track_rdata;
  logic [3:0][63:0] track_q;
  logic [1:0]       wb_valid;
  logic [1:0]       wb_lane_odd;
  logic [1:0][7:0]  wb_addr;
  logic [1:0][63:0] wb_data;
  logic [4:0]       frame_cycle;

  scheduler u_scheduler (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .cfg_valid       (cfg_valid),
    .cfg_hold        (cfg.hold),
    .cfg_slot_enable (cfg.slot_enable),
    .cfg_slot_freq   (cfg.slot_freq),
    .active_lanes    (active_lanes),
    .set_ready       (set_ready),
    .set_channel     (set_channel),
    .set_start       (set_start),
    .clear_done      (clear_done),
    .drained         (drained),
    .frame_cycle     (frame_cycle),
    .ctx_valid       (ctx_valid),
    .ctx_lane_odd    (ctx_lane_odd),
    .ctx_slot        (ctx_slot),
    .ctx_pass2       (ctx_pass2),
    .ctx_channel     (ctx_channel),
    .pipe_clock_en   (pipe_clock_en),
    .track_en        (track_en),
    .track_write     (track_write),
    .track_addr      (track_addr),
    .track_wdata     (track_wdata),
    .wb_valid        (wb_valid),
    .wb_lane_odd     (wb_lane_odd),
    .wb_addr         (wb_addr),
    .wb_data         (wb_data),
    .track_q         (track_q),
    .win_req         (win_req_core),
    .win_cmd         (win_cmd),
    .win_done        (win_done),
    .win_rdata       (win_rdata_core)
  );

  sram_1p_256x64 u_track0 (
    .clk       (core_clock),
    .en        (track_en[0]),
    .write     (track_write[0]),
    .addr      (track_addr[0]),
    .wr_data   (track_wdata[0]),
    .rd_data   (track_rdata[0]),
    .test_mode (test_mode)
  );

  sram_1p_256x64 u_track1 (
    .clk       (core_clock),
    .en        (track_en[1]),
    .write     (track_write[1]),
    .addr      (track_addr[1]),
    .wr_data   (track_wdata[1]),
    .rd_data   (track_rdata[1]),
    .test_mode (test_mode)
  );

  sram_1p_256x64 u_track2 (
    .clk       (core_clock),
    .en        (track_en[2]),
    .write     (track_write[2]),
    .addr      (track_addr[2]),
    .wr_data   (track_wdata[2]),
    .rd_data   (track_rdata[2]),
    .test_mode (test_mode)
  );

  sram_1p_256x64 u_track3 (
    .clk       (core_clock),
    .en        (track_en[3]),
    .write     (track_write[3]),
    .addr      (track_addr[3]),
    .wr_data   (track_wdata[3]),
    .rd_data   (track_rdata[3]),
    .test_mode (test_mode)
  );

  // carrier pipelines, pipeline p serves lanes 2p and 2p+1
  logic [1:0] pipe_clock;
  carrier_result_t [1:0] result;

  clock_gate u_pipe_clock_gate0 (
    .clk         (core_clock),
    .enable      (pipe_clock_en[0]),
    .test_enable (test_mode),
    .clk_gated   (pipe_clock[0])
  );

  carrier_pipe #(
    .PIPE (0)
  ) u_carrier_pipe0 (
    .clk               (pipe_clock[0]),
    .rst_n             (core_reset_n),
    .ctx_valid         (ctx_valid[0]),
    .ctx_lane_odd      (ctx_lane_odd[0]),
    .ctx_slot          (ctx_slot[0]),
    .ctx_pass2         (ctx_pass2[0]),
    .ctx_channel       (ctx_channel[0]),
    .track_rdata       (track_rdata[1:0]),
    .track_q           (track_q[1:0]),
    .composite         (composite[1:0]),
    .cfg_loop_kp_shift (cfg.loop_kp_shift),
    .cfg_loop_ki_shift (cfg.loop_ki_shift),
    .cfg_amp_ka_shift  (cfg.amp_ka_shift),
    .wb_valid          (wb_valid[0]),
    .wb_lane_odd       (wb_lane_odd[0]),
    .wb_addr           (wb_addr[0]),
    .wb_data           (wb_data[0]),
    .result            (result[0])
  );

  clock_gate u_pipe_clock_gate1 (
    .clk         (core_clock),
    .enable      (pipe_clock_en[1]),
    .test_enable (test_mode),
    .clk_gated   (pipe_clock[1])
  );

  carrier_pipe #(
    .PIPE (1)
  ) u_carrier_pipe1 (
    .clk               (pipe_clock[1]),
    .rst_n             (core_reset_n),
    .ctx_valid         (ctx_valid[1]),
    .ctx_lane_odd      (ctx_lane_odd[1]),
    .ctx_slot          (ctx_slot[1]),
    .ctx_pass2         (ctx_pass2[1]),
    .ctx_channel       (ctx_channel[1]),
    .track_rdata       (track_rdata[3:2]),
    .track_q           (track_q[3:2]),
    .composite         (composite[3:2]),
    .cfg_loop_kp_shift (cfg.loop_kp_shift),
    .cfg_loop_ki_shift (cfg.loop_ki_shift),
    .cfg_amp_ka_shift  (cfg.amp_ka_shift),
    .wb_valid          (wb_valid[1]),
    .wb_lane_odd       (wb_lane_odd[1]),
    .wb_addr           (wb_addr[1]),
    .wb_data           (wb_data[1]),
    .result            (result[1])
  );

  // selection and audio stream
  carrier_select u_carrier_select (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .result             (result),
    .active_lanes       (active_lanes),
    .cfg_slot_enable    (cfg.slot_enable),
    .cfg_lock_threshold (cfg.lock_threshold),
    .cfg_hyst_margin    (cfg.hyst_margin),
    .aud_data           (aud_data),
    .aud_valid          (aud_valid),
    .aud_ready          (aud_ready),
    .ev_drop            (ev_drop)
  );

  // Scan chains are stitched after placement; the outputs are tied low
  // until then and scan_in and scan_en are read only by the inserted chains.
  assign scan_out = 8'h00;

endmodule
