`timescale 1ns/1ps

// Top-level checks of the repairs since release 2.1; +test= selects the case
module repair_tb;

  // register map
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] SLOT_FREQ0 = 12'h024;
  localparam logic [11:0] TRACK_SEL = 12'h040;
  localparam logic [11:0] TRACK_WORD0 = 12'h044;
  localparam logic [11:0] TRACK_WORD1 = 12'h048;
  localparam logic [11:0] TRACK_CMD = 12'h04C;
  localparam logic [11:0] CNT_LINE_ERR = 12'h084;
  localparam logic [11:0] CNT_OVERFLOW = 12'h088;
  localparam logic [11:0] CNT_REALIGN = 12'h08C;
  localparam logic [11:0] CNT_TIMEOUT = 12'h090;

  // STATUS fields
  localparam logic [31:0] ALIVE = 32'h0000_0001;
  localparam logic [31:0] CLEAR_DONE = 32'h0000_0002;
  localparam logic [31:0] ALIGNED = 32'h0000_0004;
  localparam logic [31:0] LOCKED = 32'h0000_0F00;
  localparam logic [31:0] TIMED_OUT = 32'h0000_F000;
  localparam logic [31:0] CORE_FIELDS = 32'h0000_FF0E;

  localparam logic [15:0] SLOT_FREQ_RESET [4] = '{16'hEC00, 16'hF955, 16'h06AB, 16'h1400};

  localparam real FRAME_NS = 1.0e6 / 96.0;
  localparam int TIMEOUT_CYCLES = 5840;

  // clocks
  real core_period_ns = 7.142;
  logic core_clk = 1'b0;
  logic pclk = 1'b0;

  always begin
    #(core_period_ns / 2.0);
    core_clk = ~core_clk;
  end

  always begin
    #10.0;
    pclk = ~pclk;
  end

  // resets
  // Every reset starts high and falls at 1 ns, because the simulator applies
  // an asynchronous reset only at an edge, and a lane whose clock never runs
  // must still be cleared.
  logic core_rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [3:0] lane_rst_n = 4'hF;

  initial begin
    #1;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    lane_rst_n = 4'h0;
  end

  // design ports
  logic [3:0] lane_clk;
  logic [15:0] lane_data [4];
  logic [3:0] lane_ctrl;
  int delivered [4];
  real delivered_ns [4];
  logic [31:0] aud_data;
  logic aud_valid;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic [7:0] scan_out;

  faenza_ocr dut (
    .lane_clk0   (lane_clk[0]),
    .lane_rst_n0 (lane_rst_n[0]),
    .lane_data0  (lane_data[0]),
    .lane_ctrl0  (lane_ctrl[0]),
    .lane_clk1   (lane_clk[1]),
    .lane_rst_n1 (lane_rst_n[1]),
    .lane_data1  (lane_data[1]),
    .lane_ctrl1  (lane_ctrl[1]),
    .lane_clk2   (lane_clk[2]),
    .lane_rst_n2 (lane_rst_n[2]),
    .lane_data2  (lane_data[2]),
    .lane_ctrl2  (lane_ctrl[2]),
    .lane_clk3   (lane_clk[3]),
    .lane_rst_n3 (lane_rst_n[3]),
    .lane_data3  (lane_data[3]),
    .lane_ctrl3  (lane_ctrl[3]),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .aud_data    (aud_data),
    .aud_valid   (aud_valid),
    .aud_ready   (1'b1),
    .pclk        (pclk),
    .presetn     (presetn),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .irq         (irq),
    .scan_clk    (1'b0),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  lane_driver u_lane0 (.lane_rst_n(lane_rst_n[0]), .lane_clk(lane_clk[0]), .lane_data(lane_data[0]), .lane_ctrl(lane_ctrl[0]), .delivered(delivered[0]), .delivered_ns(delivered_ns[0]));
  lane_driver u_lane1 (.lane_rst_n(lane_rst_n[1]), .lane_clk(lane_clk[1]), .lane_data(lane_data[1]), .lane_ctrl(lane_ctrl[1]), .delivered(delivered[1]), .delivered_ns(delivered_ns[1]));
  lane_driver u_lane2 (.lane_rst_n(lane_rst_n[2]), .lane_clk(lane_clk[2]), .lane_data(lane_data[2]), .lane_ctrl(lane_ctrl[2]), .delivered(delivered[2]), .delivered_ns(delivered_ns[2]));
  lane_driver u_lane3 (.lane_rst_n(lane_rst_n[3]), .lane_clk(lane_clk[3]), .lane_data(lane_data[3]), .lane_ctrl(lane_ctrl[3]), .delivered(delivered[3]), .delivered_ns(delivered_ns[3]));

  // verdict
  string test_name = "none";
  int errors;
  string first_failure;

  task automatic fail(input string text);
    if (errors == 0) begin
      first_failure = text;
    end
    errors++;
    $display("error: %s at %0.1f ns", text, $realtime);
  endtask

  task automatic finish_test();
    if (errors == 0) begin
      $display("VERDICT PASS %s", test_name);
    end else begin
      $display("VERDICT FAIL %s: %s (%0d errors)", test_name, first_failure, errors);
    end
    $finish;
  endtask

  real limit_us = 10000.0;

  initial begin
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog after %0.0f us", limit_us));
    finish_test();
  end

  // APB master
  // Drives on the falling edge and samples 1 ns ahead of the rising edge
  // that ends the access phase. With chain set the select stays high, so the
  // next call's setup phase follows at once, two cycles a transfer.
  bit status_rule;
  string status_context;
  int status_reads;
  real access_end_ns;

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error, input bit chain = 1'b0);
    int waits;

    @(negedge pclk);
    paddr = address;
    pwrite = write;
    pwdata = data;
    psel = 1'b1;
    penable = 1'b0;

    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    forever begin
      #9;
      if (pready === 1'b1) begin
        break;
      end
      if (pready !== 1'b0) begin
        fail($sformatf("pready is %b at address %03h", pready, address));
      end
      waits++;
      if (waits > 400) begin
        fail($sformatf("access to %03h not answered in %0d cycles", address, waits));
        break;
      end
      @(negedge pclk);
    end
    read_data = prdata;
    error = pslverr;
    access_end_ns = $realtime + 1.0;

    if (!chain) begin
      @(negedge pclk);
      psel = 1'b0;
      penable = 1'b0;
    end

    if (!write && address == STATUS) begin
      status_reads++;
      if (status_rule && read_data[0] === 1'b0 && (read_data & CORE_FIELDS) != 0) begin
        fail($sformatf("STATUS reads %h%s: core_alive 0 with bits 1 to 3 or 8 to 15 set", read_data, status_context));
      end
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit chain = 1'b0);
    logic [31:0] unused;
    logic error;

    apb(1'b1, address, data, unused, error, chain);
    if (error !== 1'b0) begin
      fail($sformatf("write of %h to %03h gets pslverr", data, address));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input bit chain = 1'b0);
    logic error;

    apb(1'b0, address, '0, data, error, chain);
    if (error !== 1'b0) begin
      fail($sformatf("read of %03h gets pslverr", address));
    end
  endtask

  function automatic int counter_delta(input logic [31:0] earlier, input logic [31:0] later);
    return int'((later[15:0] - earlier[15:0]) & 16'hFFFF);
  endfunction

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real span_us, input string what);
    logic [31:0] status;
    real until_ns;

    until_ns = $realtime + span_us * 1000.0;
    forever begin
      reg_read(STATUS, status);
      if ((status & mask) == value) begin
        break;
      end
      if ($realtime > until_ns) begin
        fail($sformatf("%s: STATUS %h after %0.0f us", what, status, span_us));
        break;
      end
      #200;
    end
  endtask

  task automatic wait_cleared(input string what);
    wait_status(ALIVE | CLEAR_DONE, ALIVE | CLEAR_DONE, 20.0, what);
  endtask

  task automatic release_resets();
    #100;
    lane_rst_n = 4'hF;
    #50;
    core_rst_n = 1'b1;
    #50;
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  // track window
  task automatic track_read(input int lane, input int channel, input int slot, output logic [63:0] word, output logic error);
    logic [31:0] unused;
    logic [31:0] high;
    logic [31:0] low;

    reg_write(TRACK_SEL, 32'(lane << 8 | channel << 2 | slot), 1'b1);
    apb(1'b1, TRACK_CMD, 32'h1, unused, error, 1'b1);
    reg_read(TRACK_WORD0, high, 1'b1);
    reg_read(TRACK_WORD1, low);
    word = {high, low};
  endtask

  function automatic logic [63:0] cleared_word(input logic [15:0] frequency);
    return {16'h0000, frequency, 32'h0000_0000};
  endfunction

  // lanes
  task automatic configure_lanes(input int skew [4], input real ppm [4], input int number, input real phase [4]);
    u_lane0.configure(0, ppm[0], skew[0], number, phase[0]);
    u_lane1.configure(1, ppm[1], skew[1], number, phase[1]);
    u_lane2.configure(2, ppm[2], skew[2], number, phase[2]);
    u_lane3.configure(3, ppm[3], skew[3], number, phase[3]);
  endtask

  function automatic int frame_of(input int lane);
    case (lane)
      0: return u_lane0.frame;
      1: return u_lane1.frame;
      2: return u_lane2.frame;
      default: return u_lane3.frame;
    endcase
  endfunction

  function automatic bit in_frame_of(input int lane);
    case (lane)
      0: return u_lane0.in_frame;
      1: return u_lane1.in_frame;
      2: return u_lane2.in_frame;
      default: return u_lane3.in_frame;
    endcase
  endfunction

  function automatic real frame_start_of(input int lane, input int index);
    case (lane)
      0: return u_lane0.frame_start(index);
      1: return u_lane1.frame_start(index);
      2: return u_lane2.frame_start(index);
      default: return u_lane3.frame_start(index);
    endcase
  endfunction

  function automatic real fault_ns_of(input int lane);
    case (lane)
      0: return u_lane0.fault_ns;
      1: return u_lane1.fault_ns;
      2: return u_lane2.fault_ns;
      default: return u_lane3.fault_ns;
    endcase
  endfunction

  task automatic set_bad_control_frame(input int lane, input int index);
    case (lane)
      0: u_lane0.bad_control_frame = index;
      1: u_lane1.bad_control_frame = index;
      2: u_lane2.bad_control_frame = index;
      default: u_lane3.bad_control_frame = index;
    endcase
  endtask

  // Time at which the lane driver sends its next marker numbered number. The
  // marker goes out on the first lane clock edge at or after the frame start.
  int first_number;

  function automatic real marker_due_ns(input int lane, input int number);
    int base;
    int index;

    base = frame_of(lane) + (in_frame_of(lane) ? 1 : 0);
    index = base + ((number - first_number - base) % 256 + 256) % 256;
    return frame_start_of(lane, index);
  endfunction

  // lane receiver probes
  // Each receiver's writing flag is sampled at the falling lane clock edge.
  // When it has just risen, frame_number holds the marker that started it,
  // which must be the start frame that the deskew reader sent out.
  bit start_watch;
  bit [3:0] started;
  logic [7:0] start_marker [4];
  int early_starts;

  task automatic lane_started(input int lane, input logic [7:0] marker, input logic [7:0] start_q);
    started[lane] = 1'b1;
    start_marker[lane] = marker;
    if (start_watch && marker !== dut.start_frame) begin
      early_starts++;
      fail($sformatf("lane %0d began writing at marker %02h, start frame %02h (start_q %02h)",
                     lane, marker, dut.start_frame, start_q));
    end
  endtask

`define REPAIR_START_PROBE(n) \
  logic writing_seen``n = 1'b0; \
  always @(negedge lane_clk[n]) begin \
    if (dut.u_lane_rx``n``.writing === 1'b1 && !writing_seen``n) begin \
      lane_started(n, dut.u_lane_rx``n``.frame_number, dut.u_lane_rx``n``.start_q); \
    end \
    writing_seen``n = dut.u_lane_rx``n``.writing === 1'b1; \
  end

  `REPAIR_START_PROBE(0)
  `REPAIR_START_PROBE(1)
  `REPAIR_START_PROBE(2)
  `REPAIR_START_PROBE(3)

  // markers at the ports of lane 0
  int lane0_marker = -1;
  real lane0_marker_ns;

  always @(posedge lane_clk[0]) begin
    if (lane_ctrl[0] === 1'b1 && lane_data[0][15:8] === 8'hBC) begin
      lane0_marker = int'(lane_data[0][7:0]);
      lane0_marker_ns = $realtime;
    end
  end

  //--------------------------------------------------------------------
  // start_frame: a realignment whose new run requests reach a lane as it
  // decodes its marker of the previous start frame
  task automatic await_alignment(input string what, input bit full);
    real until_ns;

    until_ns = $realtime + 4.0 * FRAME_NS;
    while (dut.u_deskew_reader.aligned !== 1'b1) begin
      if ($realtime > until_ns) begin
        fail($sformatf("%s: no alignment within four frames", what));
        return;
      end
      @(negedge core_clk);
    end
    if (!full) begin
      return;
    end
    until_ns = $realtime + 2.0 * FRAME_NS;
    while (started != 4'hF) begin
      if ($realtime > until_ns || dut.u_deskew_reader.aligned !== 1'b1) begin
        fail($sformatf("%s: lanes %b of 1111 began writing after the alignment on start frame %02h",
                       what, started, dut.start_frame));
        return;
      end
      @(negedge core_clk);
    end
  endtask

  always @(posedge dut.u_deskew_reader.aligned) begin
    started = 4'h0;
  end

  // stop kinds: CTRL run_enable cleared, one lane disabled, register bank reset
  task automatic stop_run(input int kind, input int lane);
    case (kind)
      0: reg_write(CTRL, 32'hF0);
      1: reg_write(CTRL, 32'hF1 & ~(32'h10 << ((lane + 1) % 4)));
      default: begin
        @(negedge pclk);
        presetn = 1'b0;
        #60;
        @(negedge pclk);
        presetn = 1'b1;
      end
    endcase
  endtask

  task automatic test_start_frame();
    real ppm [4] = '{0.0, 0.0, 0.0, 0.0};
    real phase [4] = '{3.1, 17.9, 29.3, 44.6};
    string kinds [3] = '{"CTRL 0xF0", "CTRL lane off", "presetn"};
    int steps [3] = '{10, 20, 20};
    int picks;
    int skipped;
    int iteration;
    int marker;
    real stop_ns;
    real gap_ns;

    first_number = 200;
    configure_lanes('{0, 5, 9, 15}, ppm, first_number, phase);
    release_resets();
    wait_cleared("core alive and track clear");

    // first pick, 2.5 us after a marker of the leading lane
    @(posedge lane_clk[0]);
    marker = lane0_marker;
    while (lane0_marker == marker) begin
      @(posedge lane_clk[0]);
    end
    marker = lane0_marker;
    #(lane0_marker_ns + 2500.0 - $realtime);
    reg_write(CTRL, 32'hF1);
    start_watch = 1'b1;
    await_alignment("first alignment", 1'b0);
    $display("note: CTRL written 2.5 us after marker %02h of lane 0, start frame %02h", marker, dut.start_frame);
    if (dut.start_frame !== 8'(marker + 2)) begin
      fail($sformatf("first start frame %02h, expected %02h", dut.start_frame, 8'(marker + 2)));
    end

    // stop sweeps over the markers S-1 of lanes 1 to 3
    // A stop just ahead of a lagging lane's marker S-1 comes after the
    // leading lanes have sent theirs, so the core waits in STOP for their
    // marker S and raises the new run requests as the next lane decodes its
    // own marker S, the previous start frame.
    iteration = 0;
    picks = 0;
    skipped = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int lane = 1; lane < 4; lane++) begin
        for (int lead = 700; lead >= 300; lead -= steps[kind]) begin
          stop_ns = marker_due_ns(lane, int'(dut.start_frame) - 1) - real'(lead);
          if (stop_ns < $realtime + 20.0) begin
            skipped++;
            continue;
          end
          #(stop_ns - $realtime);
          stop_run(kind, lane);
          gap_ns = 500.0 + real'((iteration * 131) % 1000);
          #(gap_ns);
          if (dut.u_deskew_reader.aligned !== 1'b0) begin
            fail($sformatf("%s %0d ns ahead of lane %0d did not stop the run", kinds[kind], lead, lane));
          end
          reg_write(CTRL, 32'hF1);
          await_alignment($sformatf("%s %0d ns ahead of lane %0d", kinds[kind], lead, lane), 1'b0);
          picks++;
          iteration++;
        end
      end
      $display("note: %s sweep done, %0d realignments so far, %0d early lane starts", kinds[kind], picks, early_starts);
    end

    // a run left alone starts every lane on S
    #(2.0 * FRAME_NS);
    stop_run(0, 0);
    #1000;
    reg_write(CTRL, 32'hF1);
    await_alignment("final alignment", 1'b1);
    $display("note: final alignment on start frame %02h, lanes began at %02h %02h %02h %02h", dut.start_frame,
             start_marker[0], start_marker[1], start_marker[2], start_marker[3]);
    $display("note: %0d realignments checked, %0d stops skipped, %0d early lane starts", picks, skipped, early_starts);
    if (picks < 100) begin
      fail($sformatf("only %0d realignments checked", picks));
    end
  endtask

  //--------------------------------------------------------------------
  // clear_config: the track clear after a core reset uses the configuration
  // that the bank holds when the core returns
  int track_channels = 64;

  task automatic check_track_clear(input logic [15:0] frequency [4], input string what);
    logic [63:0] word;
    logic error;
    int wrong;

    wrong = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int channel = 0; channel < track_channels; channel++) begin
        for (int slot = 0; slot < 4; slot++) begin
          track_read(lane, channel, slot, word, error);
          if (error !== 1'b0) begin
            fail($sformatf("%s: TRACK_CMD read of lane %0d channel %0d slot %0d gets pslverr", what, lane, channel, slot));
          end else if (word !== cleared_word(frequency[slot])) begin
            wrong++;
            if (wrong <= 4) begin
              fail($sformatf("%s: track word lane %0d channel %0d slot %0d reads %h, expected %h",
                             what, lane, channel, slot, word, cleared_word(frequency[slot])));
            end
          end
        end
      end
    end
    $display("note: %s: %0d of %0d track words wrong", what, wrong, 16 * track_channels);
  endtask

  task automatic write_slot_freq(input logic [15:0] frequency [4]);
    for (int slot = 0; slot < 4; slot++) begin
      reg_write(SLOT_FREQ0 + 12'(4 * slot), 32'(frequency[slot]), slot < 3);
    end
  endtask

  task automatic test_clear_config();
    real delays [6] = '{20.0, 20.0, 300.0, 300.0, 3000.0, 3000.0};
    real holds [6] = '{200.0, 1200.0, 700.0, 200.0, 1200.0, 500.0};
    logic [15:0] earlier [4];
    logic [15:0] during [4];
    string what;

    void'($value$plusargs("channels=%d", track_channels));
    release_resets();
    wait_cleared("core alive and track clear");

    // new values, then a core reset with other values written during it
    for (int trial = 0; trial < 6; trial++) begin
      for (int slot = 0; slot < 4; slot++) begin
        earlier[slot] = 16'h1000 * 16'(trial + 1) + 16'h0111 * 16'(slot + 1);
        during[slot] = 16'h8000 | 16'(trial << 8) | 16'(slot << 4) | 16'h5;
      end
      what = $sformatf("reset %0.0f ns after the writes, held %0.0f ns", delays[trial], holds[trial]);
      write_slot_freq(earlier);
      #(access_end_ns + delays[trial] - $realtime);
      core_rst_n = 1'b0;
      fork
        begin
          #(holds[trial]);
          core_rst_n = 1'b1;
        end
        write_slot_freq(during);
      join
      wait_cleared(what);
      check_track_clear(during, what);
    end

    // core held in reset across a register bank reset
    for (int slot = 0; slot < 4; slot++) begin
      during[slot] = 16'h2468 + 16'h1111 * 16'(slot);
    end
    core_rst_n = 1'b0;
    #300;
    @(negedge pclk);
    presetn = 1'b0;
    #100;
    @(negedge pclk);
    presetn = 1'b1;
    #200;
    write_slot_freq(during);
    #500;
    core_rst_n = 1'b1;
    wait_cleared("core released after a register bank reset");
    check_track_clear(during, "core released after a register bank reset");
  endtask

  //--------------------------------------------------------------------
  // window_reset: a window write whose setup phase meets a short core reset
  task automatic test_window_reset();
    real widths [3] = '{2.5, 8.0, 17.0};
    logic [63:0] word;
    logic [63:0] written;
    logic [31:0] unused;
    logic error;
    int trial;
    int lane;
    int channel;
    int slot;
    int survived;
    int accepted;

    release_resets();
    wait_cleared("core alive and track clear");

    // reset start swept in 1 ns steps from the rising edge that opens the
    // setup phase to the one that ends the access phase
    trial = 0;
    survived = 0;
    accepted = 0;
    for (int width = 0; width < 3; width++) begin
      for (int offset = -10; offset < 30; offset++) begin
        lane = trial % 4;
        channel = (trial * 7) % 64;
        slot = (trial / 4) % 4;
        written = {16'h4000 | 16'(trial), 16'h2000 | 16'(trial), 16'h6000 | 16'(trial), 16'h0100 | 16'(trial)};
        wait_cleared($sformatf("trial %0d", trial));
        reg_write(TRACK_SEL, 32'(lane << 8 | channel << 2 | slot), 1'b1);
        reg_write(TRACK_WORD0, written[63:32], 1'b1);
        reg_write(TRACK_WORD1, written[31:0]);

        // The command's setup phase is driven at the next falling edge.
        @(negedge pclk);
        fork
          apb(1'b1, TRACK_CMD, 32'h2, unused, error);
          begin
            #(10.0 + real'(offset));
            core_rst_n = 1'b0;
            #(widths[width]);
            core_rst_n = 1'b1;
          end
        join
        if (error !== 1'b1) begin
          accepted++;
          fail($sformatf("trial %0d: %0.1f ns core reset %0d ns after psel rose, TRACK_CMD write ends without pslverr",
                         trial, widths[width], offset));
        end

        wait_cleared($sformatf("trial %0d", trial));
        #3000;
        track_read(lane, channel, slot, word, error);
        if (error !== 1'b0) begin
          fail($sformatf("trial %0d: TRACK_CMD read gets pslverr", trial));
        end else if (word !== cleared_word(SLOT_FREQ_RESET[slot])) begin
          survived++;
          fail($sformatf("trial %0d: %0.1f ns core reset %0d ns after psel rose, TRACK_CMD write done after the clear: lane %0d channel %0d slot %0d reads %h, expected %h",
                         trial, widths[width], offset, lane, channel, slot, word, cleared_word(SLOT_FREQ_RESET[slot])));
        end
        trial++;
      end
    end
    $display("note: %0d trials, %0d written words survived the clear, %0d commands without pslverr", trial, survived, accepted);
  endtask

  //--------------------------------------------------------------------
  // status_stale: STATUS reads around a core reset in a running core
  task automatic test_status_stale();
    real ppm [4] = '{100.0, -100.0, 50.0, -50.0};
    real phase [4] = '{3.1, 17.9, 29.3, 44.6};
    real phases [6] = '{1.5, 4.7, 8.3, 11.9, 15.1, 18.6};
    logic [31:0] data;
    logic error;
    real base_ns;
    int edge_number;

    first_number = 17;
    configure_lanes('{0, 20, 40, 60}, ppm, first_number, phase);
    release_resets();
    wait_cleared("core alive and track clear");
    reg_write(CTRL, 32'hF1);
    status_rule = 1'b1;

    // three reads back to back end at edges 2, 4, 6 or 3, 5, 7 after the assertion
    for (int trial = 0; trial < 12; trial++) begin
      wait_status(ALIGNED | LOCKED, ALIGNED | LOCKED, 100.0, "run in progress");
      #(1000.0 + 313.0 * trial);
      @(posedge pclk);
      base_ns = $realtime;
      fork
        begin
          #(phases[trial / 2]);
          core_rst_n = 1'b0;
          #400;
          core_rst_n = 1'b1;
        end
        begin
          #(20.0 * (2 + trial % 2) - 31.0);
          for (int read = 0; read < 3; read++) begin
            status_context = $sformatf(" in the read ending at edge %0d after a reset %0.1f ns past a pclk edge",
                                       2 + trial % 2 + 2 * read, phases[trial / 2]);
            apb(1'b0, STATUS, '0, data, error, read < 2);
            status_context = "";
            edge_number = int'((access_end_ns - base_ns) / 20.0);
            $display("note: reset %0.1f ns after a pclk edge, read ending at edge %0d: STATUS %h", phases[trial / 2], edge_number, data);
            if (edge_number != 2 + trial % 2 + 2 * read) begin
              fail($sformatf("STATUS read ended at edge %0d, planned for edge %0d", edge_number, 2 + trial % 2 + 2 * read));
            end
          end
        end
      join
    end
    $display("note: %0d STATUS reads checked", status_reads);
  endtask

  //--------------------------------------------------------------------
  // event_counts: each lane's timeout and line error counts
  task automatic test_event_counts();
    real ppm [4] = '{0.0, 0.0, 0.0, 0.0};
    real phase [4] = '{7.0, 7.0, 7.0, 7.0};
    logic [31:0] status;
    logic [31:0] line_errors;
    logic [31:0] realigns;
    logic [31:0] timeouts;
    logic [31:0] count;
    int groups [2] = '{4'b0110, 4'b1111};
    int index;
    real armed_ns;

    // four lanes enabled and no lane clock from power-up
    release_resets();
    repeat (TIMEOUT_CYCLES + 900) @(posedge core_clk);
    reg_read(STATUS, status);
    reg_read(CNT_TIMEOUT, timeouts);
    reg_read(CNT_REALIGN, realigns);
    $display("note: no lane clock: STATUS %h, CNT_TIMEOUT %0d, CNT_REALIGN %0d", status, timeouts[15:0], realigns[15:0]);
    if (status[15:12] !== 4'hF) begin
      fail($sformatf("no lane clock: STATUS.lane_timed_out %h, expected f", status[15:12]));
    end
    if (timeouts[15:0] !== 16'd4) begin
      fail($sformatf("no lane clock: CNT_TIMEOUT %0d after four lane timeouts, expected 4", timeouts[15:0]));
    end
    if (realigns[15:0] !== 16'd1) begin
      fail($sformatf("no lane clock: CNT_REALIGN %0d for four lanes timing out together, expected 1", realigns[15:0]));
    end

    // lanes identical and in phase, so their line errors meet in one lane cycle
    first_number = 90;
    configure_lanes('{0, 0, 0, 0}, ppm, first_number, phase);
    u_lane0.random_state = 32'h2545_F491;
    u_lane1.random_state = 32'h2545_F491;
    u_lane2.random_state = 32'h2545_F491;
    u_lane3.random_state = 32'h2545_F491;
    #1000;
    core_rst_n = 1'b0;
    #200;
    core_rst_n = 1'b1;
    wait_cleared("core alive and track clear after the core reset");
    reg_write(CTRL, 32'hF1);

    foreach (groups[group]) begin
      wait_status(ALIGNED | LOCKED | TIMED_OUT, ALIGNED | LOCKED, 100.0, "run in progress");
      reg_read(CNT_LINE_ERR, line_errors);
      reg_read(CNT_REALIGN, realigns);
      index = frame_of(0) + 2;
      armed_ns = $realtime;
      for (int lane = 0; lane < 4; lane++) begin
        if (groups[group][lane]) begin
          set_bad_control_frame(lane, index);
        end
      end
      #(3.0 * FRAME_NS);
      for (int lane = 0; lane < 4; lane++) begin
        if (groups[group][lane] && fault_ns_of(lane) < armed_ns) begin
          fail($sformatf("lane %0d never sent its bad control word", lane));
        end
      end
      reg_read(CNT_LINE_ERR, count);
      $display("note: lanes %b: bad control word in frame %0d, CNT_LINE_ERR +%0d", 4'(groups[group]), index, counter_delta(line_errors, count));
      if (counter_delta(line_errors, count) != $countones(4'(groups[group]))) begin
        fail($sformatf("lanes %b with a line error in the same lane cycle: CNT_LINE_ERR +%0d, expected +%0d",
                       4'(groups[group]), counter_delta(line_errors, count), $countones(4'(groups[group]))));
      end
      reg_read(CNT_REALIGN, count);
      if (counter_delta(realigns, count) != 1) begin
        fail($sformatf("lanes %b with a line error in the same lane cycle: CNT_REALIGN +%0d, expected +1",
                       4'(groups[group]), counter_delta(realigns, count)));
      end
    end
    reg_read(CNT_TIMEOUT, timeouts);
    reg_read(CNT_OVERFLOW, count);
    if (timeouts[15:0] !== 16'd0 || count[15:0] !== 16'd0) begin
      fail($sformatf("CNT_TIMEOUT %0d and CNT_OVERFLOW %0d with every lane running", timeouts[15:0], count[15:0]));
    end
  endtask

  //--------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
    $display("note: test %s", test_name);
    case (test_name)
      "start_frame": test_start_frame();
      "clear_config": test_clear_config();
      "window_reset": test_window_reset();
      "status_stale": test_status_stale();
      "event_counts": test_event_counts();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_test();
  end

endmodule
