// CNT_REALIGN at its 16-bit limit, read over APB
`timescale 1ns/1ps

module tb_counter_wrap;

  import faenza_pkg::*;

  localparam real PCLK_HALF_PERIOD = 10.0;
  localparam real CORE_HALF_PERIOD = 3.571;

  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] ADDR_CNT_SETS    = 12'h080;
  localparam logic [11:0] ADDR_CNT_REALIGN = 12'h08C;

  localparam int COUNTERS = 6;
  localparam int REALIGN_INDEX = 3;

  // clocks and resets
  logic pclk = 1'b0;
  logic core_clk = 1'b0;
  logic presetn_raw = 1'b0;
  logic core_rst_raw = 1'b0;
  logic apb_rst_n;
  logic core_rst_n;

  always #(PCLK_HALF_PERIOD) pclk = ~pclk;
  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn_raw),
    .test_mode (1'b0),
    .rst_out_n (apb_rst_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_raw),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  // APB
  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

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

  // crossings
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
  config_t     cfg;
  logic        cfg_valid;
  logic        win_req_core;
  window_req_t win_cmd;

  // core events
  logic ev_realign = 1'b0;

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

  // The core is cleared from the start, since the wrap does not depend on
  // the track clear.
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
    .clear_done     (1'b1),
    .aligned        (1'b0),
    .drained        (1'b1),
    .lane_locked    (4'h0),
    .lane_timed_out (4'h0),
    .ev_set         (1'b0),
    .ev_line_error  (1'b0),
    .ev_overflow    (1'b0),
    .ev_realign     (ev_realign),
    .ev_timeout     (1'b0),
    .ev_drop        (1'b0)
  );

  int errors = 0;

  task automatic fail(string text);
    $display("%0t ERROR %s", $realtime, text);
    errors++;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic error;
    int   waits;
    u_master.transfer(1'b0, address, '0, value, error, waits);
    if (error) begin
      fail($sformatf("read of %03h gave pslverr", address));
    end
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    for (int poll = 0; poll < 2000; poll++) begin
      read_register(ADDR_STATUS, status);
      if (status[1]) begin
        return;
      end
    end
    $fatal(1, "FAIL tb_counter_wrap: STATUS never showed the core ready");
  endtask

  // Realignment events as deskew_reader gives them, a single-cycle pulse
  // with at least one idle cycle between two.
  task automatic realign_events(int count);
    for (int index = 0; index < count; index++) begin
      @(posedge core_clk);
      #1;
      ev_realign = 1'b1;
      @(posedge core_clk);
      #1;
      ev_realign = 1'b0;
    end
  endtask

  // The snapshot is resent every few hundred nanoseconds, so 2 us after the
  // last event every counter reads its final value.
  task automatic expect_counters(input logic [15:0] realign_count, input string step);
    logic [31:0] value;
    #2000;
    for (int index = 0; index < COUNTERS; index++) begin
      logic [15:0] expected;
      expected = (index == REALIGN_INDEX) ? realign_count : 16'h0;
      read_register(ADDR_CNT_SETS + 12'(4 * index), value);
      if (value !== {16'h0, expected}) begin
        fail($sformatf("%s: %03h reads %08h, expected %08h", step, ADDR_CNT_SETS + 12'(4 * index), value,
                       {16'h0, expected}));
      end
    end
    read_register(ADDR_IRQ_STATUS, value);
    if (value !== 32'h0 || irq !== 1'b0) begin
      fail($sformatf("%s: IRQ_STATUS %08h, irq %b", step, value, irq));
    end
    read_register(ADDR_CNT_REALIGN, value);
    $display("%s: CNT_REALIGN %04h", step, value[15:0]);
  endtask

  initial begin
    #10ms;
    $fatal(1, "FAIL tb_counter_wrap: time limit");
  end

  // sequence
  initial begin
    #100;
    core_rst_raw = 1'b1;
    #50;
    presetn_raw = 1'b1;
    wait_core_ready();
    expect_counters(16'h0000, "after reset");

    realign_events(65535);
    if (u_core.cnt_realign !== 16'hFFFF) begin
      fail($sformatf("core counter %04h after 65,535 events", u_core.cnt_realign));
    end
    expect_counters(16'hFFFF, "after 65,535 events");

    realign_events(1);
    expect_counters(16'h0000, "after 65,536 events");

    realign_events(1);
    expect_counters(16'h0001, "after 65,537 events");

    errors += u_master.errors;
    if (errors != 0) begin
      $fatal(1, "FAIL tb_counter_wrap: %0d errors", errors);
    end
    $display("PASS tb_counter_wrap: CNT_REALIGN wraps from 0xFFFF to 0x0000");
    $finish;
  end

endmodule
