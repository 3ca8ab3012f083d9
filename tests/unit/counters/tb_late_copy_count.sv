// CNT_REALIGN after a core reset alone and a register bank reset alone in mid-traffic, with the
// configuration copy reaching the core after its 64-cycle stop window
`timescale 1ns / 1fs

module tb_late_copy_count;

  import faenza_pkg::*;

  localparam real CORE_PERIOD = 7.142;
  localparam real LANE_PERIOD = 65.097;
  localparam real WORD_NS = 1.0e3 / 15.36;
  localparam real FRAME_NS = 1.0e6 / 96.0;
  localparam real START_NS = 2000.0;

  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_CNT_REALIGN = 12'h08C;

  // lane settings: clock offset, skew in words, clock phase
  real lane_ppm [4] = '{-100.0, 100.0, 50.0, -50.0};
  real lane_skew [4] = '{20.0, 0.0, 96.0, 60.0};
  real lane_phase [4] = '{3.1, 17.9, 29.3, 44.6};

  // pclk runs at 8.33 MHz, a sixth of its 50 MHz, as an SoC may divide it.
  // The bank then sends the copy some 560 ns after the core's release, past
  // the core's stop window of 64 cycles (457 ns). At 50 MHz the copy comes
  // at about cycle 30, and release 1.2 counts nothing either. The shortest
  // core reset still keeps core_alive low for more than one pclk period.
  real pclk_period = 120.0;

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

  initial begin
    if ($value$plusargs("pclk_ns=%f", pclk_period)) begin
      $display("note: pclk period %0.1f ns", pclk_period);
    end
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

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

  deskew_reader u_reader (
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

  // core cycles since the core's synchronized reset released
  int  core_cycle = 0;
  int  copy_cycle = -1;
  int  window_cycle = -1;
  int  clear_cycle = -1;
  int  realign_cycles [$];
  bit  realign_cleared [$];
  int  realign_pulses = 0;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      core_cycle = 0;
      copy_cycle = -1;
      window_cycle = -1;
      clear_cycle = -1;
    end else begin
      core_cycle++;
      if (copy_cycle < 0 && cfg_valid === 1'b1) begin
        copy_cycle = core_cycle;
      end
      if (window_cycle < 0 && u_reader.state.name() != "STOP") begin
        window_cycle = core_cycle;
      end
      if (clear_cycle < 0 && clear_done === 1'b1) begin
        clear_cycle = core_cycle;
      end
      if (u_reader.realign === 1'b1) begin
        realign_cycles.push_back(core_cycle);
        realign_cleared.push_back(clear_done);
      end
    end
    if (ev_realign === 1'b1) begin
      realign_pulses++;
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
        $fatal(1, "FAIL tb_late_copy_count: %s: STATUS %08h after %0.0f us", step, status, limit_us);
      end
    end while (status[2:1] != 2'b11 || status[11:8] != 4'hF || !aligned || active_lanes != 4'hF);
  endtask

  function automatic string realign_trace();
    string text;
    text = "";
    foreach (realign_cycles[index]) begin
      text = {text, $sformatf(" %0d (clear_done %0d)", realign_cycles[index], realign_cleared[index])};
    end
    return realign_cycles.size() == 0 ? " none" : text;
  endfunction

  // Core reset alone, held 50 core cycles in mid-traffic. The counters
  // restart at 0, and neither the first copy's lane enables nor the
  // alignment that follows is a realignment. We release it at a falling pclk
  // edge, so the copy lands on the same core cycle in every run.
  task automatic core_reset_alone();
    logic [31:0] count;
    int          pulses_before;

    pulses_before = realign_pulses;
    realign_cycles.delete();
    realign_cleared.delete();
    #(2.0 * FRAME_NS);
    core_rst_raw_n = 1'b0;
    repeat (50) @(posedge core_clk);
    @(negedge pclk);
    core_rst_raw_n = 1'b1;
    wait_running(80.0, "core reset alone");
    #(3.0 * FRAME_NS);
    read_register(ADDR_CNT_REALIGN, count);

    $display("core reset alone: copy at core cycle %0d, stop window left at cycle %0d, clear done at cycle %0d; realignment triggers at cycle%s; %0d realignment pulses; CNT_REALIGN %0d",
             copy_cycle, window_cycle, clear_cycle, realign_trace(), realign_pulses - pulses_before, count[15:0]);
    if (copy_cycle < 0 || window_cycle < 0 || copy_cycle < window_cycle) begin
      fail($sformatf("core reset alone: the copy came at cycle %0d, inside the stop window that the core left at cycle %0d, so the case cannot show a count of the copy",
                     copy_cycle, window_cycle));
    end
    if (count[15:0] != 16'd0 || realign_pulses != pulses_before) begin
      fail($sformatf("CNT_REALIGN after a core reset alone in mid-traffic reads %0d (%0d pulses), expected 0",
                     count[15:0], realign_pulses - pulses_before));
    end
  endtask

  // Register bank reset alone, held 8 pclk cycles in mid-traffic. The core
  // runs on its old copy until the reset configuration arrives, whose clear
  // of run_enable is one realignment of a cleared core. The core's clear
  // stays done through a bank reset, so release 1.2 counts the same here.
  task automatic bank_reset_alone();
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] status;
    int          pulses_before;
    int          released_cycle;
    int          stop_cycle;
    bit          ran_on;

    read_register(ADDR_CNT_REALIGN, count_before);
    pulses_before = realign_pulses;
    realign_cycles.delete();
    realign_cleared.delete();
    @(negedge pclk);
    presetn_raw = 1'b0;
    repeat (8) @(negedge pclk);
    presetn_raw = 1'b1;
    @(posedge apb_rst_n);
    @(posedge core_clk);
    released_cycle = core_cycle;
    ran_on = aligned;
    stop_cycle = -1;
    repeat (1000) begin
      @(posedge core_clk);
      if (cfg.run_enable === 1'b0) begin
        stop_cycle = core_cycle;
        break;
      end
    end
    #(3.0 * FRAME_NS);
    read_register(ADDR_STATUS, status);
    read_register(ADDR_CNT_REALIGN, count_after);

    $display("bank reset alone: reset copy %0d core cycles after the bank left reset, still aligned at the release %0d; realignment triggers at cycle%s; %0d realignment pulses; CNT_REALIGN %0d to %0d",
             stop_cycle < 0 ? -1 : stop_cycle - released_cycle, ran_on, realign_trace(), realign_pulses - pulses_before, count_before[15:0], count_after[15:0]);
    if (status[2] !== 1'b0) begin
      fail($sformatf("still aligned after the bank reset, STATUS %08h", status));
    end
    if (16'(count_after[15:0] - count_before[15:0]) != 16'd1 || realign_pulses - pulses_before != 1) begin
      fail($sformatf("CNT_REALIGN after a register bank reset alone in mid-traffic moved by %0d (%0d pulses), expected 1",
                     16'(count_after[15:0] - count_before[15:0]), realign_pulses - pulses_before));
    end

    // running again
    write_register(ADDR_CTRL, 32'h0000_00F1);
    wait_running(80.0, "run after the bank reset");
  endtask

  initial begin
    #1.0e6;
    $fatal(1, "FAIL tb_late_copy_count: time limit");
  end

  // sequence
  // The bank leaves reset 1 us ahead of the core, so its first copy waits
  // for the core's release and the counts start at 0 on either release. With
  // the core first, release 1.2 would already count that copy here.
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
    presetn_raw = 1'b1;
    #1000;
    core_rst_raw_n = 1'b1;

    do begin
      #500;
      read_register(ADDR_STATUS, value);
    end while (!value[1] && $realtime < 20000.0);
    if (!value[1]) begin
      $fatal(1, "FAIL tb_late_copy_count: the core never showed the track clear done");
    end
    write_register(ADDR_CTRL, 32'h0000_00F1);
    wait_running(150.0, "first alignment");

    core_reset_alone();
    bank_reset_alone();

    errors += u_master.errors;
    if (errors != 0) begin
      $fatal(1, "FAIL tb_late_copy_count: %0d errors", errors);
    end
    $display("PASS tb_late_copy_count: CNT_REALIGN 0 after a core reset with a late copy, +1 after a bank reset");
    $finish;
  end

endmodule
