// Realignments counted for one lane reset: four receivers, the deskew reader and the register bank
`timescale 1ns / 1fs

module tb_lane_reset_count;

  import faenza_pkg::*;

  localparam real CORE_PERIOD = 7.142;
  localparam real PCLK_HALF_PERIOD = 10.0;
  localparam real LANE_PERIOD = 65.097;
  localparam real WORD_NS = 1.0e3 / 15.36;
  localparam real FRAME_NS = 1.0e6 / 96.0;
  localparam real START_NS = 2000.0;
  localparam int TIMEOUT_CYCLES = 5840;

  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_CNT_SETS    = 12'h080;
  localparam logic [11:0] ADDR_CNT_REALIGN = 12'h08C;
  localparam logic [11:0] ADDR_CNT_TIMEOUT = 12'h090;

  // lane settings: clock offset, skew in words, clock phase
  real lane_ppm [4] = '{100.0, -100.0, 0.0, 50.0};
  real lane_skew [4] = '{61.0, 37.0, 96.0, 0.0};
  real lane_phase [4] = '{3.1, 17.9, 40.2, 55.5};

  // clocks and resets
  // Every reset starts high and falls at 1 ns, so the flops see an edge.
  logic       core_clk = 1'b0;
  logic       pclk = 1'b0;
  logic       core_rst_raw_n = 1'b1;
  logic       presetn_raw = 1'b1;
  logic [3:0] lane_rst_raw_n = 4'hF;
  logic       core_rst_n;
  logic       apb_rst_n;
  logic [3:0] lane_clk;
  logic [3:0] lane_rst_n;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(PCLK_HALF_PERIOD) pclk = ~pclk;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_raw_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn_raw),
    .test_mode (1'b0),
    .rst_out_n (apb_rst_n)
  );

  // lane side
  logic [3:0][8:0]    wr_ptr_gray;
  logic [3:0][8:0]    rd_ptr_gray;
  logic [3:0]         report_req;
  lane_report_t [3:0] report_data;
  logic [3:0]         report_ack;
  logic [3:0]         run_req;
  logic [7:0]         start_frame;
  logic               buf_rd_en;
  logic [3:0][7:0]    buf_rd_addr;
  logic [3:0][31:0]   buf_rd_data;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        clk = 1'b0;
    logic [15:0] data;
    logic        ctrl;
    logic        wr_en;
    logic [7:0]  wr_addr;
    logic [31:0] wr_data;
    int          frame_index;

    initial begin
      #(lane_phase[lane]);
      forever begin
        #(LANE_PERIOD * (1.0 + lane_ppm[lane] * 1.0e-6) / 2.0);
        clk = ~clk;
      end
    end

    assign lane_clk[lane] = clk;

    reset_sync u_reset (
      .clk       (clk),
      .rst_in_n  (lane_rst_raw_n[lane]),
      .test_mode (1'b0),
      .rst_out_n (lane_rst_n[lane])
    );

    lane_source #(.LANE(lane)) u_source (
      .clk           (clk),
      .skew_ns       (START_NS + lane_skew[lane] * WORD_NS),
      .error_request (1'b0),
      .data          (data),
      .ctrl          (ctrl),
      .frame_index   (frame_index)
    );

    lane_rx u_lane (
      .clk               (clk),
      .rst_n             (lane_rst_n[lane]),
      .lane_data         (data),
      .lane_ctrl         (ctrl),
      .run_req_async     (run_req[lane]),
      .start_frame       (start_frame),
      .rd_ptr_gray_async (rd_ptr_gray[lane]),
      .buf_wr_en         (wr_en),
      .buf_wr_addr       (wr_addr),
      .buf_wr_data       (wr_data),
      .wr_ptr_gray       (wr_ptr_gray[lane]),
      .report_req        (report_req[lane]),
      .report_data       (report_data[lane]),
      .report_ack_async  (report_ack[lane])
    );

    buffer_model u_buffer (
      .wr_clk  (clk),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .rd_clk  (core_clk),
      .rd_en   (buf_rd_en),
      .rd_addr (buf_rd_addr[lane]),
      .rd_data (buf_rd_data[lane])
    );
  end

  // core side
  logic [3:0][31:0] composite;
  logic             clear_done;
  logic             set_ready;
  logic             set_start;
  logic [5:0]       set_channel;
  logic [3:0]       active_lanes;
  logic             aligned;
  logic [3:0]       lane_locked;
  logic [3:0]       lane_timed_out;
  logic             ev_line_error;
  logic             ev_overflow;
  logic             ev_realign;
  logic             ev_timeout;
  config_t          cfg;
  logic             cfg_valid;

  deskew_reader #(.TIMEOUT_CYCLES(TIMEOUT_CYCLES)) u_reader (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .wr_ptr_gray_async (wr_ptr_gray),
    .rd_ptr_gray       (rd_ptr_gray),
    .report_req_async  (report_req),
    .report_data       (report_data),
    .report_ack        (report_ack),
    .lane_rst_n_async  (lane_rst_raw_n),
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

  // scheduler stand-in
  // The clear takes the scheduler's 256 cycles after the first configuration
  // copy, and a set starts at every 18-cycle frame with a set waiting.
  logic [4:0] frame_cycle;
  logic [8:0] clear_count;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_cycle <= '0;
      set_start <= 1'b0;
      clear_count <= '0;
    end else begin
      frame_cycle <= (frame_cycle == 5'd17) ? 5'd0 : frame_cycle + 5'd1;
      set_start <= (frame_cycle == 5'd17) && set_ready && clear_done && cfg_valid;
      if (cfg_valid && !clear_done) begin
        clear_count <= clear_count + 9'd1;
      end
    end
  end

  assign clear_done = clear_count[8];

  // register bank
  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        cfg_req;
  config_t     cfg_payload;
  logic        cfg_ack;
  logic        stat_req;
  status_t     stat_payload;
  logic        stat_ack;
  logic        win_req;
  window_req_t win_payload;
  logic        win_ack;
  track_word_t win_rdata;
  logic        core_alive;
  logic        win_req_core;
  window_req_t win_cmd;

  apb_master u_master (
    .pclk    (pclk),
    .paddr   (paddr),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  apb_regs u_bank (
    .clk              (pclk),
    .rst_n            (apb_rst_n),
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

  core_regs u_core (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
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
    .win_done       (1'b0),
    .win_rdata_core ('0),
    .clear_done     (clear_done),
    .aligned        (aligned),
    .drained        (1'b1),
    .lane_locked    (lane_locked),
    .lane_timed_out (lane_timed_out),
    .ev_set         (set_start),
    .ev_line_error  (ev_line_error),
    .ev_overflow    (ev_overflow),
    .ev_realign     (ev_realign),
    .ev_timeout     (ev_timeout),
    .ev_drop        (1'b0)
  );

  int errors = 0;

  task automatic fail(string text);
    $display("%0t ERROR %s", $realtime, text);
    errors++;
  endtask

  // event trace
  int  realign_pulses = 0;
  real realign_times [$];
  int  timeout_pulses = 0;
  int  narrow_sets = 0;

  always @(posedge core_clk) begin
    if (ev_realign === 1'b1) begin
      realign_pulses++;
      realign_times.push_back($realtime);
    end
    if (ev_timeout === 1'b1) begin
      timeout_pulses++;
    end
    if (set_start && aligned && active_lanes != 4'hF) begin
      narrow_sets++;
    end
    if (ev_overflow === 1'b1 || ev_line_error === 1'b1) begin
      fail("overflow or line error, which the lane reset must not cause");
    end
  end

  // APB
  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic error;
    int   waits;
    u_master.transfer(1'b0, address, '0, value, error, waits);
    if (error) begin
      fail($sformatf("read of %03h gave pslverr", address));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic        error;
    int          waits;
    u_master.transfer(1'b1, address, value, unused, error, waits);
    if (error) begin
      fail($sformatf("write of %03h gave pslverr", address));
    end
  endtask

  // STATUS with the core ready, aligned and all four lanes locked
  task automatic wait_running(input real limit_us, input string step);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    do begin
      #500;
      read_register(ADDR_STATUS, status);
      if ($realtime > deadline) begin
        $fatal(1, "FAIL tb_lane_reset_count: %s: STATUS %08h after %0.0f us", step, status, limit_us);
      end
    end while (status[2:1] != 2'b11 || status[11:8] != 4'hF || !aligned || active_lanes != 4'hF);
  endtask

  // One reset of one lane in mid-traffic. The counts are taken from the
  // realignment pulses and, over APB, from CNT_REALIGN and CNT_TIMEOUT, from
  // before the assertion until several frames after all four lanes run again.
  task automatic lane_reset_case(input int lane, input real hold_ns, input logic release_after_stop,
                                 input int expected_realigns, input int expected_timeouts,
                                 input int expected_narrow_sets);
    logic [31:0] realign_before;
    logic [31:0] realign_after;
    logic [31:0] timeout_before;
    logic [31:0] timeout_after;
    int          pulses_before;
    int          timeouts_before;
    int          narrow_before;
    real         asserted_at;
    real         released_at;
    real         running_at;
    int          at_assertion;
    int          held;
    int          after_release;
    string       state_at_release;
    string       name;

    name = $sformatf("lane %0d reset held %0.0f ns", lane, hold_ns);
    read_register(ADDR_CNT_REALIGN, realign_before);
    read_register(ADDR_CNT_TIMEOUT, timeout_before);
    pulses_before = realign_pulses;
    timeouts_before = timeout_pulses;
    narrow_before = narrow_sets;
    realign_times.delete();

    @(posedge lane_clk[lane]);
    #5;
    asserted_at = $realtime;
    lane_rst_raw_n[lane] = 1'b0;
    #(hold_ns);
    lane_rst_raw_n[lane] = 1'b1;
    released_at = $realtime;
    state_at_release = u_reader.state.name();
    if (expected_timeouts == 0 && aligned) begin
      fail($sformatf("%s: still aligned at the release", name));
    end

    wait_running(80.0 + hold_ns / 1000.0, name);
    running_at = $realtime;
    #(5.0 * FRAME_NS);
    read_register(ADDR_CNT_REALIGN, realign_after);
    read_register(ADDR_CNT_TIMEOUT, timeout_after);

    // trace
    at_assertion = 0;
    held = 0;
    after_release = 0;
    foreach (realign_times[index]) begin
      if (realign_times[index] - asserted_at < 10.0 * CORE_PERIOD) begin
        at_assertion++;
      end else if (realign_times[index] < released_at) begin
        held++;
      end else begin
        after_release++;
      end
      $display("  %s: realignment pulse %0.3f us after the assertion", name, (realign_times[index] - asserted_at) / 1000.0);
    end
    $display("%s: %0d realignment at the assertion, %0d while held, %0d after the release (released in %s); running again %0.1f us after the release; CNT_REALIGN %0d to %0d, CNT_TIMEOUT %0d to %0d; %0d sets without lane %0d",
             name, at_assertion, held, after_release, state_at_release, (running_at - released_at) / 1000.0,
             realign_before[15:0], realign_after[15:0], timeout_before[15:0], timeout_after[15:0],
             narrow_sets - narrow_before, lane);

    // checks
    if (realign_pulses - pulses_before != expected_realigns || 32'(realign_after - realign_before) != 32'(expected_realigns)) begin
      fail($sformatf("%s gave %0d realignment pulses and CNT_REALIGN +%0d, expected %0d", name,
                     realign_pulses - pulses_before, realign_after - realign_before, expected_realigns));
    end
    if (release_after_stop && state_at_release == "STOP") begin
      fail($sformatf("%s: released while the core was still in STOP", name));
    end
    if (at_assertion != 1) begin
      fail($sformatf("%s: %0d realignments within ten core cycles of the assertion, expected 1", name, at_assertion));
    end
    if (timeout_pulses - timeouts_before != expected_timeouts || 32'(timeout_after - timeout_before) != 32'(expected_timeouts)) begin
      fail($sformatf("%s gave %0d timeouts, CNT_TIMEOUT +%0d, expected %0d", name, timeout_pulses - timeouts_before,
                     timeout_after - timeout_before, expected_timeouts));
    end
    if ((narrow_sets - narrow_before == 0) != (expected_narrow_sets == 0)) begin
      fail($sformatf("%s: %0d sets ran without the lane", name, narrow_sets - narrow_before));
    end
  endtask

  initial begin
    #2.0e6;
    $fatal(1, "FAIL tb_lane_reset_count: time limit");
  end

  // sequence
  // Resets released in the order of the integration notes: lanes, then the
  // core 50 ns later and the register bank 50 ns after that.
  logic [31:0] value;

  initial begin
    $timeformat(-6, 3, " us", 12);
    #1;
    lane_rst_raw_n = 4'h0;
    core_rst_raw_n = 1'b0;
    presetn_raw = 1'b0;
    #200;
    lane_rst_raw_n = 4'hF;
    #50;
    core_rst_raw_n = 1'b1;
    #50;
    presetn_raw = 1'b1;

    do begin
      #200;
      read_register(ADDR_STATUS, value);
    end while (!value[1] && $realtime < 20000.0);
    if (!value[1]) begin
      $fatal(1, "FAIL tb_lane_reset_count: the core never showed the track clear done");
    end
    write_register(ADDR_CTRL, 32'h0000_00F1);
    wait_running(150.0, "first alignment");
    #(3.0 * FRAME_NS);
    read_register(ADDR_CNT_REALIGN, value);
    if (value !== 32'h0 || realign_pulses != 0) begin
      fail($sformatf("CNT_REALIGN %08h and %0d pulses after the first alignment, expected 0", value, realign_pulses));
    end

    // Shorter than the timeout: the core stops every lane and waits for the
    // reset lane to lock again, so nothing runs without it. The core stays in
    // STOP for up to a frame, which would absorb a realignment at the
    // release, so the 20 us reset is released while the core waits in FLUSH.
    lane_reset_case(1, 1500.0, 1'b0, 1, 0, 0);
    lane_reset_case(2, 30.0, 1'b0, 1, 0, 0);
    lane_reset_case(0, 20000.0, 1'b1, 1, 0, 0);

    // Longer than the timeout: the lane times out, the others go on without
    // it, and it rejoins after its release.
    lane_reset_case(3, 50000.0, 1'b1, 3, 1, 1);

    errors += u_master.errors;
    if (errors != 0) begin
      $fatal(1, "FAIL tb_lane_reset_count: %0d errors", errors);
    end
    $display("PASS tb_lane_reset_count: one realignment for a lane reset shorter than the timeout");
    $finish;
  end

endmodule
