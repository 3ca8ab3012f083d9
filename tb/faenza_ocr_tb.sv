`timescale 1ns/1ps

// Faenza-OCR top-level testbench; +test= selects the case
module faenza_ocr_tb;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] SLOT_ENABLE = 12'h014;
  localparam logic [11:0] LOCK_THRESHOLD = 12'h018;
  localparam logic [11:0] HYST_MARGIN = 12'h01C;
  localparam logic [11:0] LOOP_GAIN = 12'h020;
  localparam logic [11:0] SLOT_FREQ0 = 12'h024;
  localparam logic [11:0] TRACK_SEL = 12'h040;
  localparam logic [11:0] TRACK_WORD0 = 12'h044;
  localparam logic [11:0] TRACK_WORD1 = 12'h048;
  localparam logic [11:0] TRACK_CMD = 12'h04C;
  localparam logic [11:0] CNT_SETS = 12'h080;

  localparam int CNT_LINE_ERR = 1;
  localparam int CNT_OVERFLOW = 2;
  localparam int CNT_REALIGN = 3;
  localparam int CNT_TIMEOUT = 4;
  localparam int CNT_DROP = 5;
  // ID: [31:16] 'OC', [15:8] version 1, [7:0] revision 1 after ECO 1
  localparam logic [31:0] ID_VALUE = 32'h4F43_0101;

  localparam int CHANNELS = 64;
  localparam real FRAME_NS = 1.0e6 / 96.0;
  localparam real SET_NS = FRAME_NS / CHANNELS;

  // scenario numbers of the generated vectors
  localparam int BASE = 0;
  localparam int LANE2_OFF = 1;
  localparam int ALTERNATE = 2;
  localparam int RESET_VALUES = 3;

  // window trial table: first candidate start frame, first trial frame, frames
  localparam int WINDOW_CANDIDATE = 2;
  localparam int WINDOW_FIRST = 6;
  localparam int WINDOW_FRAMES = 20;

  // clocks
  real core_period_ns = 7.142;
  logic core_clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("note: core_clk period %0.3f ns", core_period_ns);
    end
  end

  always begin
    #(core_period_ns / 2.0);
    core_clk = ~core_clk;
  end

  always begin
    #10.0;
    pclk = ~pclk;
  end

  int core_cycles;
  always @(posedge core_clk) core_cycles++;

  // resets
  logic core_rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [3:0] lane_rst_n = 4'hF;

  // The simulator applies an asynchronous reset only at an edge, so every
  // reset starts high and falls at 1 ns, ahead of the first clock edge. A
  // domain that gets no clock edge in reset, such as a lane whose clock has
  // not started or the whole design in test mode, is then cleared as the
  // reset level would clear it in silicon.
  initial begin
    #1;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    lane_rst_n = 4'h0;
  end

  // test mode
  logic test_mode = 1'b0;
  logic scan_clk = 1'b0;
  bit scan_clock_on = 1'b0;
  int scan_cycles = 0;

  // 25 MHz, and every cycle ends low, so the clock always stops low
  always begin
    wait (scan_clock_on);
    #20.0;
    scan_clk = 1'b1;
    #20.0;
    scan_clk = 1'b0;
  end

  always @(posedge scan_clk) scan_cycles++;

  // the APB master follows the clock that the bank runs on
  logic bank_clk;

  assign bank_clk = test_mode ? scan_clk : pclk;

  // design ports
  logic [3:0] lane_clk;
  logic [15:0] lane_data [4];
  logic [3:0] lane_ctrl;
  int delivered [4];
  real delivered_ns [4];
  logic [31:0] aud_data;
  logic aud_valid;
  logic aud_ready;
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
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
    .aud_ready   (aud_ready),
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
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // bench units
  lane_driver u_lane0 (.lane_rst_n(lane_rst_n[0]), .lane_clk(lane_clk[0]), .lane_data(lane_data[0]), .lane_ctrl(lane_ctrl[0]), .delivered(delivered[0]), .delivered_ns(delivered_ns[0]));
  lane_driver u_lane1 (.lane_rst_n(lane_rst_n[1]), .lane_clk(lane_clk[1]), .lane_data(lane_data[1]), .lane_ctrl(lane_ctrl[1]), .delivered(delivered[1]), .delivered_ns(delivered_ns[1]));
  lane_driver u_lane2 (.lane_rst_n(lane_rst_n[2]), .lane_clk(lane_clk[2]), .lane_data(lane_data[2]), .lane_ctrl(lane_ctrl[2]), .delivered(delivered[2]), .delivered_ns(delivered_ns[2]));
  lane_driver u_lane3 (.lane_rst_n(lane_rst_n[3]), .lane_clk(lane_clk[3]), .lane_data(lane_data[3]), .lane_ctrl(lane_ctrl[3]), .delivered(delivered[3]), .delivered_ns(delivered_ns[3]));

  apb_master u_apb (
    .pclk    (bank_clk),
    .paddr   (paddr),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  stream_sink u_sink (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .aud_valid  (aud_valid),
    .aud_data   (aud_data),
    .aud_ready  (aud_ready)
  );

  stream_checker u_check (
    .core_clk   (core_clk),
    .aud_valid  (aud_valid),
    .aud_ready  (aud_ready),
    .aud_data   (aud_data),
    .delivered0 (delivered[0]),
    .delivered1 (delivered[1]),
    .delivered2 (delivered[2]),
    .delivered3 (delivered[3]),
    .delivered_ns (delivered_ns)
  );

  // lane clocks and markers at the design's ports
  localparam real WORD_NS = 1000.0 / 15.36;

  int  lane_edges [4];
  real first_edge_ns [4];
  real last_edge_ns [4];
  int  first_marker [4] = '{default: -1};
  real marker_ns [4][256];

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int number = 0; number < 256; number++) begin
        marker_ns[lane][number] = -1.0;
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_port_watch
    always @(posedge lane_clk[lane]) begin
      if (lane_edges[lane] == 0) begin
        first_edge_ns[lane] = $realtime;
      end
      last_edge_ns[lane] = $realtime;
      lane_edges[lane]++;
      if (lane_ctrl[lane] === 1'b1 && lane_data[lane][15:8] === 8'hBC && marker_ns[lane][lane_data[lane][7:0]] < 0.0) begin
        marker_ns[lane][lane_data[lane][7:0]] = $realtime;
        if (first_marker[lane] < 0) begin
          first_marker[lane] = int'(lane_data[lane][7:0]);
        end
      end
    end
  end

  // generated settings and window trial words
  logic [31:0] settings [64];
  logic [63:0] window_trials [4 * WINDOW_FRAMES * CHANNELS * 4];

  initial begin
    $readmemh("tests/cases/scenarios.hex", settings);
    $readmemh("tests/cases/window_trials.hex", window_trials);
  end

  // failures
  int errors;

  task automatic fail(input string text);
    $display("BENCH FAIL: %s at %0t", text, $time);
    errors++;
  endtask

  // FAENZA_RTL_PROBES comes only from tests/rtl_probes/run.sh, with tb/rtl_probes.sv bound into the RTL
  function automatic int total_errors();
`ifdef FAENZA_RTL_PROBES
    return errors + u_apb.errors + u_sink.errors + u_check.errors + rtl_probe_state::window_violations
           + rtl_probe_state::underflows.sum();
`else
    return errors + u_apb.errors + u_sink.errors + u_check.errors;
`endif
  endfunction

  // Every window read that the bank accepted must give one win_rdata load
  // that the probe has checked.
`ifdef FAENZA_RTL_PROBES
  task automatic check_window_probe();
    $display("note: window read-back, %0d reads accepted by the bank, %0d win_rdata loads checked",
             window_reads, rtl_probe_state::window_loads);
    if (rtl_probe_state::window_checkers != 1) begin
      fail($sformatf("the window read-back check stands %0d times in the design, expected once", rtl_probe_state::window_checkers));
    end
    if (window_reads > 0 && rtl_probe_state::window_loads == 0) begin
      fail("window reads ran, but the read-back check saw no load");
    end else if (rtl_probe_state::window_loads != window_reads) begin
      fail($sformatf("%0d win_rdata loads for %0d window reads", rtl_probe_state::window_loads, window_reads));
    end
  endtask
`endif

  task automatic finish_run();
    int count;

`ifdef FAENZA_RTL_PROBES
    check_window_probe();
`endif
    count = total_errors();
    $display("note: %0d words, %0d compared with the model, %0d epochs, %0d core cycles",
             u_check.words, u_check.exact_words, u_check.epochs, core_cycles);
    if (count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", count);
    end
    $finish;
  endtask

  // watchdog
  real watchdog_us = 1500.0;

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog after %0.0f us", watchdog_us));
    finish_run();
  end

  // no unknown APB outputs once the bank is out of reset
  bit apb_armed;

  always @(negedge pclk) begin
    if (apb_armed && presetn === 1'b1 && $isunknown({irq, pready, pslverr})) begin
      fail($sformatf("unknown APB output irq %b pready %b pslverr %b", irq, pready, pslverr));
    end
  end

  // register access
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    int waits;

    u_apb.transfer(1'b1, address, data, unused, error, waits);
    if (error !== 1'b0) begin
      fail($sformatf("write of %h to %03h gets pslverr", data, address));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    int waits;

    u_apb.transfer(1'b0, address, '0, data, error, waits);
    if (error !== 1'b0) begin
      fail($sformatf("read of %03h gets pslverr", address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    logic error;
    int waits;

    u_apb.transfer(1'b0, address, '0, data, error, waits);
    if (error !== 1'b0 || (data & mask) !== (value & mask)) begin
      fail($sformatf("%s: %03h reads %h (pslverr %b), expected %h under mask %h", what, address, data, error, value, mask));
    end
    if (waits != 0) begin
      fail($sformatf("%s: %03h took %0d wait cycles", what, address, waits));
    end
  endtask

  task automatic read_counters(output int counts [6]);
    logic [31:0] data;

    for (int i = 0; i < 6; i++) begin
      reg_read(CNT_SETS + 12'(4 * i), data);
      counts[i] = int'(data[15:0]);
    end
  endtask

  function automatic int delta(input int earlier, input int after);
    return (after - earlier + 65536) % 65536;
  endfunction

  task automatic read_status(output logic [31:0] data);
    reg_read(STATUS, data);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real limit_us, input string what);
    logic [31:0] data;
    real until_ns;

    until_ns = $realtime + limit_us * 1000.0;
    forever begin
      read_status(data);
      if ((data & mask) == value) begin
        break;
      end
      if ($realtime > until_ns) begin
        fail($sformatf("%s: STATUS %h after %0.0f us", what, data, limit_us));
        break;
      end
      #200;
    end
  endtask

  task automatic wait_index(input int index);
    while (u_check.epoch_index < index) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_epochs(input int count, input real limit_us, input string what);
    real until_ns;

    until_ns = $realtime + limit_us * 1000.0;
    while (u_check.epochs < count) begin
      @(negedge core_clk);
      if ($realtime > until_ns) begin
        fail($sformatf("%s: no alignment within %0.0f us", what, limit_us));
        break;
      end
    end
  endtask

  task automatic expect_audio(input real span_us, input string what);
    int start_words;

    start_words = u_check.words;
    #(span_us * 1000.0);
    if (u_check.words - start_words < int'(span_us * 1000.0 / SET_NS) / 2) begin
      fail($sformatf("%s: only %0d words in %0.0f us", what, u_check.words - start_words, span_us));
    end
  endtask

  // lanes
  task automatic configure_lanes(input int skew [4], input real ppm [4], input int number);
    u_lane0.configure(0, ppm[0], skew[0], number, 3.1);
    u_lane1.configure(1, ppm[1], skew[1], number, 17.9);
    u_lane2.configure(2, ppm[2], skew[2], number, 29.3);
    u_lane3.configure(3, ppm[3], skew[3], number, 44.6);
  endtask

  // driver state by lane number
  function automatic int markers_of(input int lane);
    case (lane)
      0: return u_lane0.markers_sent;
      1: return u_lane1.markers_sent;
      2: return u_lane2.markers_sent;
      default: return u_lane3.markers_sent;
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

  function automatic int relock_marker_of(input int lane);
    case (lane)
      0: return u_lane0.relock_marker;
      1: return u_lane1.relock_marker;
      2: return u_lane2.relock_marker;
      default: return u_lane3.relock_marker;
    endcase
  endfunction

  function automatic bit mid_frame(input int lane);
    case (lane)
      0: return u_lane0.in_frame && u_lane0.position >= 64;
      1: return u_lane1.in_frame && u_lane1.position >= 64;
      2: return u_lane2.in_frame && u_lane2.position >= 64;
      default: return u_lane3.in_frame && u_lane3.position >= 64;
    endcase
  endfunction

  task automatic lane_clock(input int lane, input bit on);
    case (lane)
      0: u_lane0.clock_on = on;
      1: u_lane1.clock_on = on;
      2: u_lane2.clock_on = on;
      default: u_lane3.clock_on = on;
    endcase
  endtask

  // A lane that lost its lock needs two markers with consecutive numbers
  // before it locks again. STATUS must show it unlocked from 1 us after the
  // event, which covers the report and snapshot delays, until the driver
  // presents the marker that can complete the pair.
  task automatic expect_unlocked(input int lane, input real since_ns, input int marker, input bit timed_out, input string what);
    logic [31:0] status;
    int polls;

    while ($realtime < since_ns + 1000.0) begin
      #100;
    end
    polls = 0;
    while (markers_of(lane) < marker) begin
      read_status(status);
      if (status[8 + lane] !== 1'b0) begin
        fail($sformatf("%s: lane %0d locked again before its second marker, STATUS %h", what, lane, status));
        break;
      end
      if (timed_out && status[12 + lane] !== 1'b1) begin
        fail($sformatf("%s: lane %0d rejoined before it locked again, STATUS %h", what, lane, status));
        break;
      end
      polls++;
      #100;
    end
    if (polls < 5) begin
      fail($sformatf("%s: only %0d STATUS reads before lane %0d could lock", what, polls, lane));
    end
  endtask

  // wait for an armed fault on a lane, then for its relock
  task automatic expect_fault_relock(input int lane, input real armed_ns, input string what);
    real until_ns;

    until_ns = $realtime + 3.0 * FRAME_NS;
    while (fault_ns_of(lane) < armed_ns) begin
      if ($realtime > until_ns) begin
        fail($sformatf("%s: lane %0d never sent its fault", what, lane));
        return;
      end
      #100;
    end
    expect_unlocked(lane, fault_ns_of(lane), relock_marker_of(lane), 1'b0, what);
  endtask

  // scenario settings, in the order the generator writes them
  task automatic program_scenario(input int scenario);
    reg_write(SLOT_ENABLE, settings[16 * scenario]);
    reg_write(LOCK_THRESHOLD, settings[16 * scenario + 1]);
    reg_write(HYST_MARGIN, settings[16 * scenario + 2]);
    reg_write(LOOP_GAIN, settings[16 * scenario + 3]);
    for (int slot = 0; slot < 4; slot++) begin
      reg_write(SLOT_FREQ0 + 12'(4 * slot), settings[16 * scenario + 4 + slot]);
    end
  endtask

  function automatic logic [31:0] run_word(input int lanes, input bit hold = 1'b0);
    return 32'(lanes << 4) | 32'(hold << 1) | 32'h1;
  endfunction

  task automatic release_resets();
    #100;
    lane_rst_n = 4'hF;
    #50;
    core_rst_n = 1'b1;
    u_sink.armed = 1'b1;
    #50;
    @(negedge pclk);
    presetn = 1'b1;
    apb_armed = 1'b1;
    wait_status(32'h3, 32'h3, 20.0, "core alive and track clear");
  endtask

  // resets, settings, run enable and the first aligned word
  task automatic bring_up(input int scenario, input int lanes);
    release_resets();
    start_run(scenario, lanes);
  endtask

  task automatic start_run(input int scenario, input int lanes);
    if (scenario != RESET_VALUES) begin
      program_scenario(scenario);
    end
    u_check.expect_epoch(scenario, lanes);
    reg_write(CTRL, run_word(lanes));
    wait_epochs(1, 80.0, "first alignment");
  endtask

  // A lane held in reset before its clock has started is cleared by the
  // reset level alone. Until the clock runs it has nothing to report, so
  // STATUS must show it unlocked while the core waits for it.
  task automatic expect_lane_waiting(input int lane, input real span_us);
    logic [31:0] status;
    real until_ns;

    until_ns = $realtime + span_us * 1000.0;
    while ($realtime < until_ns) begin
      read_status(status);
      if (status[8 + lane] !== 1'b0) begin
        fail($sformatf("lane %0d shows locked before its clock has started, STATUS %h", lane, status));
        break;
      end
      #200;
    end
  endtask

  // Reset values. LOCK_THRESHOLD and LOOP_GAIN come from the model's own
  // defaults, written by the generator as the reset-values scenario.
  task automatic check_reset_values(input string what);
    expect_register(ID, 32'hFFFF_FFFF, ID_VALUE, what);
    expect_register(CTRL, 32'h0000_00F3, 32'h0000_00F0, what);
    expect_register(IRQ_STATUS, 32'h0000_000F, 32'h0, what);
    expect_register(IRQ_ENABLE, 32'h0000_000F, 32'h1, what);
    expect_register(SLOT_ENABLE, 32'h0000_FFFF, settings[16 * RESET_VALUES], what);
    expect_register(LOCK_THRESHOLD, 32'h0000_FFFF, settings[16 * RESET_VALUES + 1], what);
    expect_register(HYST_MARGIN, 32'h0000_00FF, settings[16 * RESET_VALUES + 2], what);
    expect_register(LOOP_GAIN, 32'h000F_0F0F, settings[16 * RESET_VALUES + 3], what);
    for (int slot = 0; slot < 4; slot++) begin
      expect_register(SLOT_FREQ0 + 12'(4 * slot), 32'h0000_FFFF, settings[16 * RESET_VALUES + 4 + slot], what);
    end
    expect_register(TRACK_SEL, 32'h0000_03FF, 32'h0, what);
    expect_register(TRACK_WORD0, 32'hFFFF_FFFF, 32'h0, what);
    expect_register(TRACK_WORD1, 32'hFFFF_FFFF, 32'h0, what);
  endtask

  // track window
  int window_reads;

  task automatic track_access(input int lane, input int channel, input int slot, input bit write,
                              input logic [63:0] word, output logic [63:0] read_word, output logic error);
    logic [31:0] unused;
    logic [31:0] high;
    logic [31:0] low;
    int waits;

    reg_write(TRACK_SEL, 32'(lane << 8 | channel << 2 | slot));
    if (write) begin
      reg_write(TRACK_WORD0, word[63:32]);
      reg_write(TRACK_WORD1, word[31:0]);
    end
    u_apb.transfer(1'b1, TRACK_CMD, write ? 32'h2 : 32'h1, unused, error, waits);
    read_word = '0;
    if (!write && error === 1'b0) begin
      window_reads++;
      reg_read(TRACK_WORD0, high);
      reg_read(TRACK_WORD1, low);
      read_word = {high, low};
    end
  endtask

  function automatic int signed16(input logic [15:0] value);
    return int'($signed(value));
  endfunction

  //--------------------------------------------------------------------
  // workload: full load with skew and ppm offsets, hold, throughput
  task automatic test_workload();
    int counts [6];
    int final_counts [6];
    int first;
    real interval;
    real longest;
    logic [31:0] status;

    configure_lanes('{0, 96, 40, 72}, '{100.0, 100.0, -100.0, -100.0}, 254);
    u_check.held_watch = 1'b1;
`ifdef FAENZA_RTL_PROBES
    rtl_probe_state::buffer_watch_on = 1'b1;
`endif
    bring_up(BASE, 4'hF);
    read_counters(counts);

    wait_index(6 * CHANNELS);
    u_check.lane_check = 1'b1;

    // a hold of three frames may start only when drained
    wait_index(11 * CHANNELS);
    wait_status(32'h8, 32'h8, 20.0, "drained before the hold");
    reg_write(CTRL, run_word(4'hF, 1'b1));
    #(3.0 * FRAME_NS);
    reg_write(CTRL, run_word(4'hF));

    // mean interval over 256 sets of the backlog
    first = u_check.words + 16;
    while (u_check.words < first + 257) begin
      @(negedge core_clk);
    end
    interval = (u_check.word_time[first + 256] - u_check.word_time[first]) / 256.0 / core_period_ns;
    longest = 0.0;
    for (int i = first; i < first + 256; i++) begin
      if (u_check.word_time[i + 1] - u_check.word_time[i] > longest) begin
        longest = u_check.word_time[i + 1] - u_check.word_time[i];
      end
    end
    if (longest > 2.5 * 18.0 * core_period_ns) begin
      fail($sformatf("backlog ran out during the measurement, gap of %0.1f cycles", longest / core_period_ns));
    end
    $display("FIGURE set_interval_cycles %0.2f", interval);

    while (core_cycles < 48000) begin
      @(negedge core_clk);
    end
    read_counters(final_counts);
    for (int i = CNT_LINE_ERR; i <= CNT_DROP; i++) begin
      if (final_counts[i] != counts[i]) begin
        fail($sformatf("counter %0d moved from %0d to %0d under normal load", i, counts[i], final_counts[i]));
      end
    end
    if (delta(counts[0], final_counts[0]) < u_check.words - 64) begin
      fail($sformatf("CNT_SETS moved by %0d for %0d words", delta(counts[0], final_counts[0]), u_check.words));
    end
    read_status(status);
    if (status[2] !== 1'b1 || status[11:8] !== 4'hF || status[15:12] !== 4'h0) begin
      fail($sformatf("STATUS %h at the end of the workload", status));
    end
    expect_register(IRQ_STATUS, 32'hF, 32'h0, "no events under load");
    if (u_check.exact_words < 20 * CHANNELS) begin
      fail($sformatf("only %0d words compared with the model", u_check.exact_words));
    end
    if (u_check.unlocked_words != 0) begin
      fail($sformatf("%0d words without a locked carrier after warm-up", u_check.unlocked_words));
    end
    workload_results(interval, delta(counts[CNT_OVERFLOW], final_counts[CNT_OVERFLOW]));
    $display("FIGURE cycles %0d", core_cycles);
  endtask

  function automatic string signed_text(input real value);
    if (value < 0.0) begin
      return $sformatf("%0.3f", value);
    end
    return $sformatf("+%0.3f", value);
  endfunction

  // The workload's figures as one table, each against its bound. Clock
  // periods, skews, held samples, late sets and CNT_OVERFLOW are seen at the
  // ports in every build. Buffer fill, and overflows and underflows per lane,
  // need the RTL probes and show as "-" without them.
  task automatic workload_results(input real interval, input int overflow_count);
    real period_ns [4];
    real ppm [4];
    real skew_words [4];
    real latest;
    real earliest;
    real fastest;
    real slowest;
    real widest;
    int reference;
    string fill;
    string overflows;
    string underflows;

    // the frame that every lane sent first: the first one of the lane that started last
    latest = -1.0;
    reference = -1;
    for (int lane = 0; lane < 4; lane++) begin
      if (first_marker[lane] < 0) begin
        fail($sformatf("no marker seen on lane %0d", lane));
        return;
      end
      if (marker_ns[lane][first_marker[lane]] > latest) begin
        latest = marker_ns[lane][first_marker[lane]];
        reference = first_marker[lane];
      end
    end
    earliest = latest;
    for (int lane = 0; lane < 4; lane++) begin
      if (marker_ns[lane][reference] < 0.0) begin
        fail($sformatf("lane %0d never sent marker %0d", lane, reference));
        return;
      end
      if (marker_ns[lane][reference] < earliest) begin
        earliest = marker_ns[lane][reference];
      end
    end

    fastest = -1.0e9;
    slowest = 1.0e9;
    widest = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_edges[lane] < 1000) begin
        fail($sformatf("only %0d edges of lane_clk%0d", lane_edges[lane], lane));
        return;
      end
      period_ns[lane] = (last_edge_ns[lane] - first_edge_ns[lane]) / (lane_edges[lane] - 1);
      ppm[lane] = (WORD_NS / period_ns[lane] - 1.0) * 1.0e6;
      skew_words[lane] = (marker_ns[lane][reference] - earliest) / WORD_NS;
      fastest = ppm[lane] > fastest ? ppm[lane] : fastest;
      slowest = ppm[lane] < slowest ? ppm[lane] : slowest;
      widest = skew_words[lane] > widest ? skew_words[lane] : widest;
    end

    $display("result  skew and ppm run, frame %0d as sent by every lane", reference);
    $display("result  lane  period_ns  offset_ppm  skew_words  held_ports  late_sets  fill_rtl  overflows  underflows");
    for (int lane = 0; lane < 4; lane++) begin
`ifdef FAENZA_RTL_PROBES
      fill = $sformatf("%0d-%0d", rtl_probe_state::fill_low[lane], rtl_probe_state::fill_high[lane]);
      overflows = $sformatf("%0d", rtl_probe_state::overflows[lane]);
      underflows = $sformatf("%0d", rtl_probe_state::underflows[lane]);
`else
      fill = "-";
      overflows = "-";
      underflows = "-";
`endif
      $display("result  %4d  %9.4f  %10s  %10.1f  %10s  %9d  %8s  %9s  %10s", lane, period_ns[lane], signed_text(ppm[lane]), skew_words[lane],
               $sformatf("%0d-%0d", u_check.held_low[lane], u_check.held_high[lane]), u_check.late_sets[lane], fill, overflows, underflows);
    end
    $display("result  all   %0d core cycles, %0d sets checked, %0d of them against the model, set interval %0.2f cycles, CNT_OVERFLOW +%0d",
             core_cycles, u_check.words, u_check.exact_words, interval, overflow_count);
`ifndef FAENZA_RTL_PROBES
    $display("result  fill, overflows and underflows of each buffer are read inside the RTL, by tests/rtl_probes/run.sh");
`endif

    // bounds of the run
    if (fastest > 100.01 || slowest < -100.01) begin
      fail($sformatf("lane clock offsets of %s to %s ppm, outside +/-100 ppm", signed_text(slowest), signed_text(fastest)));
    end
    if (fastest < 99.99 || slowest > -99.99) begin
      fail($sformatf("lane clock offsets of %s to %s ppm do not reach both ends of +/-100 ppm", signed_text(slowest), signed_text(fastest)));
    end
    if (widest > 96.5 || widest < 95.5) begin
      fail($sformatf("largest skew %0.1f words, the run needs 96", widest));
    end
    if (core_cycles > 50000) begin
      fail($sformatf("%0d core cycles, over 50,000", core_cycles));
    end
    if (u_check.words == 0 || u_check.exact_words != u_check.words) begin
      fail($sformatf("%0d of %0d sets compared with the model", u_check.exact_words, u_check.words));
    end
    // judged as printed, to two decimals, because an exact 18 comes out of the division a hair over
    if (interval >= 18.005) begin
      fail($sformatf("set interval %0.2f core cycles, over 18", interval));
    end
    if (overflow_count != 0) begin
      fail($sformatf("CNT_OVERFLOW moved by %0d", overflow_count));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (u_check.held_high[lane] < 0 || u_check.held_low[lane] < 0 || u_check.held_high[lane] > 256) begin
        fail($sformatf("lane %0d held %0d to %0d samples past the newest word, the buffer holds 256",
                       lane, u_check.held_low[lane], u_check.held_high[lane]));
      end
`ifdef FAENZA_RTL_PROBES
      if (rtl_probe_state::buffer_watchers != 1 || rtl_probe_state::fill_reads[lane] == 0) begin
        fail($sformatf("buffer probe of lane %0d stands %0d times and saw %0d reads", lane, rtl_probe_state::buffer_watchers,
                       rtl_probe_state::fill_reads[lane]));
      end else if (rtl_probe_state::fill_low[lane] < 1 || rtl_probe_state::fill_high[lane] > 256
                   || rtl_probe_state::fill_high[lane] > u_check.held_high[lane]) begin
        fail($sformatf("buffer of lane %0d filled %0d to %0d, held at the ports up to %0d", lane, rtl_probe_state::fill_low[lane],
                       rtl_probe_state::fill_high[lane], u_check.held_high[lane]));
      end
      if (rtl_probe_state::overflows[lane] != 0) begin
        fail($sformatf("%0d overflows of the buffer of lane %0d", rtl_probe_state::overflows[lane], lane));
      end
`endif
    end
  endtask

  //--------------------------------------------------------------------
  // one lane reset in mid-traffic; the lane is the last one to deliver
  task automatic test_lane_reset(input int lane);
    int skew [4];
    real ppm [4];
    int counts [6];
    int final_counts [6];
    int epochs;
    logic [31:0] status;

    for (int i = 0; i < 4; i++) begin
      skew[(lane + 1 + i) % 4] = 30 * i;
      ppm[i] = (i % 2 == 0) ? 100.0 : -100.0;
    end
    skew[lane] = 96;
    configure_lanes(skew, ppm, 241);
    u_lane0.split_idles = 2;

    // the reset lane's clock starts a frame after the core is up
    lane_clock(lane, 1'b0);
    release_resets();
    expect_lane_waiting(lane, FRAME_NS / 1000.0);
    lane_clock(lane, 1'b1);
    start_run(BASE, 4'hF);
    wait_index(6 * CHANNELS);
    u_check.lane_check = 1'b1;

    wait_index(12 * CHANNELS + 20 + 7 * lane);
    read_counters(counts);
    epochs = u_check.epochs;
    u_check.expect_epoch(-1, 4'hF & ~(1 << lane), 2);
    u_check.other_mask = 4'hF;
    lane_rst_n[lane] = 1'b0;
    #1500;

    // release just before a marker, so the first word after the reset is one
    forever begin
      case (lane)
        0: @(negedge lane_clk[0]);
        1: @(negedge lane_clk[1]);
        2: @(negedge lane_clk[2]);
        default: @(negedge lane_clk[3]);
      endcase
      #1;
      if ((lane == 0 && u_lane0.word_is_marker) || (lane == 1 && u_lane1.word_is_marker)
          || (lane == 2 && u_lane2.word_is_marker) || (lane == 3 && u_lane3.word_is_marker)) begin
        break;
      end
    end
    lane_rst_n[lane] = 1'b1;
    expect_unlocked(lane, $realtime, markers_of(lane) + 2, 1'b0, "lane reset");

    wait_epochs(epochs + 1, 80.0, "realignment after the lane reset");
    #(10.0 * FRAME_NS);
    expect_audio(2.0 * FRAME_NS / 1000.0, "audio after the lane reset");
    read_counters(final_counts);
    if (delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]) < 1 || delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]) > 2) begin
      fail($sformatf("lane reset gave %0d realignments", delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN])));
    end
    if (final_counts[CNT_OVERFLOW] != 0) begin
      fail("overflow after the lane reset");
    end
    if (final_counts[CNT_LINE_ERR] != counts[CNT_LINE_ERR]) begin
      fail("lane reset counted as a line error");
    end
    read_status(status);
    if (status[2] !== 1'b1 || status[11:8] !== 4'hF) begin
      fail($sformatf("STATUS %h after the lane reset", status));
    end

    // The shortest reset the core must see is three core cycles. A 30 ns
    // pulse between two lane clock edges must still clear the receiver.
    read_counters(counts);
    epochs = u_check.epochs;
    u_check.expect_epoch(-1, 4'hF & ~(1 << lane), 2);
    case (lane)
      0: @(posedge lane_clk[0]);
      1: @(posedge lane_clk[1]);
      2: @(posedge lane_clk[2]);
      default: @(posedge lane_clk[3]);
    endcase
    #5;
    lane_rst_n[lane] = 1'b0;
    #30;
    lane_rst_n[lane] = 1'b1;
    expect_unlocked(lane, $realtime, markers_of(lane) + 2, 1'b0, "short lane reset");

    wait_epochs(epochs + 1, 80.0, "realignment after the short lane reset");
    #(8.0 * FRAME_NS);
    expect_audio(2.0 * FRAME_NS / 1000.0, "audio after the short lane reset");
    read_counters(final_counts);
    if (delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]) < 1 || delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]) > 2) begin
      fail($sformatf("short lane reset gave %0d realignments", delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN])));
    end
    if (final_counts[CNT_OVERFLOW] != 0 || final_counts[CNT_LINE_ERR] != counts[CNT_LINE_ERR]) begin
      fail("overflow or line error after the short lane reset");
    end
    read_status(status);
    if (status[2] !== 1'b1 || status[11:8] !== 4'hF) begin
      fail($sformatf("STATUS %h after the short lane reset", status));
    end

    // the same lane loses its clock
    lane_clock_stop(lane, 4'hF);
  endtask

  //--------------------------------------------------------------------
  // core reset in mid-traffic with a non-default configuration
  task automatic test_core_reset();
    int epochs;
    logic [31:0] unused;
    logic error;
    int waits;
    logic [63:0] word;
    int locked;
    int low;
    int high;
    logic [31:0] status;

    configure_lanes('{0, 50, 96, 20}, '{100.0, -100.0, 100.0, -100.0}, 242);
    bring_up(ALTERNATE, 4'hF);
    wait_index(6 * CHANNELS);
    u_check.lane_check = 1'b1;

    wait_index(8 * CHANNELS + 33);
    epochs = u_check.epochs;
    u_check.lane_check = 1'b0;
    u_check.expect_epoch(ALTERNATE, 4'hF);
    core_rst_n = 1'b0;
    repeat (50) @(posedge core_clk);

    // track access in the first pclk cycle after the release
    @(negedge pclk);
    core_rst_n = 1'b1;
    u_apb.transfer(1'b1, TRACK_CMD, 32'h1, unused, error, waits, 1'b1);
    if (error !== 1'b1) begin
      fail("TRACK_CMD right after the core reset does not get pslverr");
    end
    u_check.clear_pairs();

    wait_status(32'h3, 32'h3, 20.0, "core alive and track clear after core reset");
    track_access(0, 0, 0, 1'b0, '0, word, error);
    if (error !== 1'b0) begin
      fail("TRACK_CMD after the clear gets pslverr");
    end
    wait_epochs(epochs + 1, 80.0, "alignment after the core reset");
    // The counters restart at the core reset, and the alignment after it is
    // not a realignment.
    #(2000);
    expect_register(CNT_SETS + 12'(4 * CNT_REALIGN), 32'hFFFF, 32'h0, "CNT_REALIGN after a core reset in mid-traffic");
    expect_register(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a core reset in mid-traffic");
    wait_index(6 * CHANNELS);
    u_check.lane_check = 1'b1;

    // both carriers of a climax channel tracked by distinct slots
    wait_index(10 * CHANNELS);
    locked = 0;
    low = 32767;
    high = -32768;
    for (int slot = 0; slot < 4; slot++) begin
      track_access(3, 11, slot, 1'b0, '0, word, error);
      if (error !== 1'b0) begin
        fail("track read gets pslverr");
      end
      if (word[15:0] > settings[16 * ALTERNATE + 1][15:0]) begin
        locked++;
        if (signed16(word[47:32]) < low) low = signed16(word[47:32]);
        if (signed16(word[47:32]) > high) high = signed16(word[47:32]);
      end
    end
    if (locked < 2 || high - low < 2000) begin
      fail($sformatf("climax channel 11 on lane 3: %0d slots locked, frequencies %0d to %0d", locked, low, high));
    end
    expect_audio(2.0 * FRAME_NS / 1000.0, "audio after the core reset");
    read_status(status);
    if (status[2] !== 1'b1) begin
      fail($sformatf("STATUS %h after the core reset", status));
    end
    reset_in_transfer();
    dead_lane_core_first();
  endtask

  // Short core resets placed inside configuration transfers. Each round
  // writes new slot start frequencies and asserts core_rst_n one to four
  // pclk cycles after the last write, while a transfer may be in flight.
  // The bank resends the configuration once it sees the core back and the
  // clear waits for that copy, so every slot must restart at exactly its
  // SLOT_FREQn. The last round restores the scenario's frequencies.
  task automatic reset_in_transfer();
    logic [15:0] frequency [4];
    logic [63:0] word;
    logic [63:0] expected;
    logic error;
    int channels [4] = '{0, 1, 62, 63};
    int epochs;

    u_check.lane_check = 1'b0;
    reg_write(CTRL, 32'h0000_00F0);
    wait_status(32'h10, 32'h0, 5.0, "run_enable cleared");
    #(FRAME_NS);

    for (int round = 0; round < 8; round++) begin
      for (int slot = 0; slot < 4; slot++) begin
        frequency[slot] = round == 7 ? settings[16 * ALTERNATE + 4 + slot][15:0] : 16'(16'h0400 * (round + 1) + 16'h1111 * slot + 16'h0015 * round);
      end
      for (int slot = 0; slot < 4; slot++) begin
        reg_write(SLOT_FREQ0 + 12'(4 * slot), 32'(frequency[slot]));
      end
      repeat (1 + round % 4) @(negedge pclk);
      core_rst_n = 1'b0;
      repeat (3 + 2 * round) @(posedge core_clk);
      #1;
      core_rst_n = 1'b1;
      wait_status(32'h13, 32'h03, 20.0, "clear after a core reset in a configuration transfer");
      for (int slot = 0; slot < 4; slot++) begin
        expect_register(SLOT_FREQ0 + 12'(4 * slot), 32'hFFFF, 32'(frequency[slot]), "SLOT_FREQ after the core reset");
      end
      for (int lane = 0; lane < 4; lane++) begin
        foreach (channels[i]) begin
          for (int slot = 0; slot < 4; slot++) begin
            track_access(lane, channels[i], slot, 1'b0, '0, word, error);
            expected = {16'h0, frequency[slot], 32'h0};
            if (error !== 1'b0 || word !== expected) begin
              fail($sformatf("round %0d: cleared track word lane %0d channel %0d slot %0d is %h (pslverr %b), expected %h",
                             round, lane, channels[i], slot, word, error, expected));
            end
          end
        end
      end
    end

    // running again from the cleared tracks
    epochs = u_check.epochs;
    u_check.expect_epoch(-1, 4'hF);
    reg_write(CTRL, run_word(4'hF));
    wait_epochs(epochs + 1, 80.0, "alignment after the resets in transfers");
    expect_audio(2.0 * FRAME_NS / 1000.0, "audio after the resets in transfers");
  endtask

  //--------------------------------------------------------------------
  // register bank reset in mid-traffic
  task automatic test_apb_reset();
    logic [31:0] data;
    logic error;
    int waits;
    int start_words;
    logic [31:0] status;
    int counts [6];
    int final_counts [6];

    configure_lanes('{20, 0, 96, 60}, '{-100.0, 100.0, -100.0, 100.0}, 100);
    bring_up(ALTERNATE, 4'hF);
    wait_index(6 * CHANNELS);
    u_check.lane_check = 1'b1;
    wait_index(8 * CHANNELS + 17);

    // sets in flight may finish on the default settings
    read_counters(counts);
    u_check.candidates.delete();
    @(negedge pclk);
    presetn = 1'b0;
    repeat (8) begin
      @(negedge pclk);
      #1;
      if (pready !== 1'b0) begin
        fail($sformatf("pready is %b during presetn", pready));
      end
    end

    // read in the first pclk cycle after the release
    presetn = 1'b1;
    u_apb.transfer(1'b0, CTRL, '0, data, error, waits, 1'b1);
    if (error !== 1'b0 || data[7:0] !== 8'hF0) begin
      fail($sformatf("CTRL right after presetn reads %h, pslverr %b", data, error));
    end
    check_reset_values("after presetn");

    // the defaults disable the core
    #3000;
    start_words = u_check.words;
    #(2.0 * FRAME_NS);
    if (u_check.words != start_words) begin
      fail($sformatf("%0d words after presetn disabled the core", u_check.words - start_words));
    end
    read_status(status);
    if (status[2] !== 1'b0) begin
      fail($sformatf("still aligned after presetn, STATUS %h", status));
    end
    // The reset configuration clears run_enable: one realignment, counted
    // by the core, whose counters the bank reset does not clear.
    read_counters(final_counts);
    if (delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]) != 1) begin
      fail($sformatf("bank reset in mid-traffic gave %0d realignments", delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN])));
    end

    // new settings, three lanes
    u_check.expect_epoch(-1, 4'h7);
    program_scenario(BASE);
    reg_write(CTRL, run_word(4'h7));
    wait_epochs(2, 80.0, "alignment after presetn");
    #(6.0 * FRAME_NS);
    expect_audio(2.0 * FRAME_NS / 1000.0, "audio after presetn");
    causes_during_clear();
    run_clear_before_lock();
    reset_orders_together();
  endtask

  //--------------------------------------------------------------------
  // line errors on every lane one after another, then lost markers
  task automatic test_line_error();
    int counts [6];
    int final_counts [6];
    int epochs;
    int frame;
    int lanes [5] = '{1, 2, 3, 2, 0};
    real armed_ns;

    configure_lanes('{96, 10, 50, 80}, '{100.0, -100.0, -100.0, 100.0}, 7);
    bring_up(BASE, 4'hF);
    reg_write(IRQ_ENABLE, 32'h2);
    wait_index(6 * CHANNELS);
    u_check.lane_check = 1'b1;

    for (int fault = 0; fault < 5; fault++) begin
      wait_index(4 * CHANNELS);
      read_counters(counts);
      epochs = u_check.epochs;
      u_check.expect_epoch(-1, 4'hF, 2);
      armed_ns = $realtime;
      case (fault)
        0: u_lane1.bad_control_frame = u_lane1.frame + 1;
        1: u_lane2.dropped_frame = u_lane2.frame + 1;
        2: u_lane3.short_frame = u_lane3.frame + 1;
        3: u_lane2.bad_control_frame = u_lane2.frame + 1;
        default: u_lane0.long_frame = u_lane0.frame + 1;
      endcase
      expect_fault_relock(lanes[fault], armed_ns, $sformatf("line error %0d", fault));
      wait_epochs(epochs + 1, 80.0, "realignment after a line error");
      wait_index(2 * CHANNELS);
      read_counters(final_counts);
      if (delta(counts[CNT_LINE_ERR], final_counts[CNT_LINE_ERR]) < 1) begin
        fail($sformatf("line error %0d not counted", fault));
      end
      if (delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]) < 1) begin
        fail($sformatf("line error %0d gave no realignment count", fault));
      end
      if (final_counts[CNT_OVERFLOW] != 0) begin
        fail("overflow after a line error");
      end
      expect_register(IRQ_STATUS, 32'h2, 32'h2, "line error flag");
      if (irq !== 1'b1) begin
        fail("irq low with a line error enabled");
      end
      reg_write(IRQ_STATUS, 32'h2);
      expect_register(IRQ_STATUS, 32'h2, 32'h0, "line error flag cleared");
      #100;
      if (irq !== 1'b0) begin
        fail("irq high after clearing the line error");
      end
    end
    expect_audio(2.0 * FRAME_NS / 1000.0, "audio after the line errors");

    // lane 0 keeps its clock but loses its markers
    lane_markers_lost(4'hF);
  endtask

  // Lane 0 keeps its clock while its front end sends frames with an idle in
  // place of the marker. The first such frame breaks the lock, and from then
  // on the lane has nothing to report, so it must time out as a stopped lane
  // does, though not before 5,840 core cycles have passed since its last
  // marker. Once the markers are back it rejoins after its second one.
  task automatic lane_markers_lost(input int lanes);
    int counts [6];
    int final_counts [6];
    int epochs;
    int first;
    int marker;
    real silent_cycles;
    real returned_ns;
    int words;
    real until_ns;

    reg_write(IRQ_ENABLE, 32'h1);
    read_counters(counts);
    first = u_lane0.frame + 1;
    u_lane0.unmarked_frames = 1000;
    u_lane0.unmarked_frame = first;
    while (u_lane0.frame < first || !u_lane0.in_frame) begin
      @(negedge core_clk);
    end

    wait_status(32'h0000_1000, 32'h0000_1000, 6.0 * FRAME_NS / 1000.0, "lane 0 timeout without markers");
    silent_cycles = ($realtime - u_lane0.marker_ns) / core_period_ns;
    $display("note: lane 0 timed out %0.0f core cycles after its last marker", silent_cycles);
    if (silent_cycles < 5840.0) begin
      fail($sformatf("lane 0 timed out after only %0.0f core cycles without a marker", silent_cycles));
    end
    if (irq !== 1'b1) begin
      fail("irq low after the timeout of lane 0");
    end
    expect_register(IRQ_STATUS, 32'h3, 32'h3, "timeout and line error flags of lane 0");

    // Audio stopped at the line error and comes back only after the
    // timeout, so the new epoch is armed here.
    epochs = u_check.epochs;
    u_check.expect_epoch(-1, lanes & 4'hE);
    wait_epochs(epochs + 1, 80.0, "alignment without lane 0");
    read_counters(final_counts);
    if (delta(counts[CNT_TIMEOUT], final_counts[CNT_TIMEOUT]) != 1 || delta(counts[CNT_LINE_ERR], final_counts[CNT_LINE_ERR]) < 1
        || final_counts[CNT_OVERFLOW] != counts[CNT_OVERFLOW]) begin
      fail($sformatf("lost markers gave %0d timeouts, %0d line errors and %0d overflows", delta(counts[CNT_TIMEOUT], final_counts[CNT_TIMEOUT]),
                     delta(counts[CNT_LINE_ERR], final_counts[CNT_LINE_ERR]), delta(counts[CNT_OVERFLOW], final_counts[CNT_OVERFLOW])));
    end
    expect_audio(2.0 * FRAME_NS / 1000.0, "audio without lane 0");

    // markers return from the next frame
    marker = u_lane0.markers_sent + 2;
    returned_ns = $realtime;
    u_lane0.unmarked_frames = u_lane0.frame + 1 - first;
    expect_unlocked(0, returned_ns, marker, 1'b1, "lane 0 markers back");
    epochs = u_check.epochs;
    u_check.expect_epoch(-1, lanes, 2);
    u_check.other_mask = lanes & 4'hE;
    wait_epochs(epochs + 1, 120.0, "alignment with lane 0 back");
    wait_status(32'h0000_F004 | 32'(lanes << 8), 32'(lanes << 8) | 32'h4, 10.0 * FRAME_NS / 1000.0, "lane 0 back");
    reg_write(IRQ_STATUS, 32'h3);
    #100;
    if (irq !== 1'b0) begin
      fail("irq high after clearing the timeout of lane 0");
    end

    // aligned again, audio follows within four frames
    words = u_check.words;
    until_ns = $realtime + 4.0 * FRAME_NS;
    while (u_check.words == words && $realtime < until_ns) begin
      @(negedge core_clk);
    end
    expect_audio(3.0 * FRAME_NS / 1000.0, "audio with lane 0 back");
  endtask

  //--------------------------------------------------------------------
  // output back-pressure: queue fill, drops, their count and flag
  task automatic test_backpressure();
    int counts [6];
    int final_counts [6];
    int first;
    int gap_at;
    int queued;

    configure_lanes('{96, 0, 80, 96}, '{100.0, 100.0, -100.0, -100.0}, 30);
    bring_up(BASE, 4'hF);
    reg_write(IRQ_ENABLE, 32'h8);
    wait_index(6 * CHANNELS);
    u_check.lane_check = 1'b1;

    wait_index(8 * CHANNELS);
    read_counters(counts);
    u_check.gaps_allowed = 1'b1;
    first = u_check.words;
    u_sink.ready_level = 1'b0;
    #(40.0 * SET_NS);
    u_sink.ready_level = 1'b1;
    while (u_check.gap_words == 0) begin
      @(negedge core_clk);
    end
    gap_at = u_check.words - 1;
    queued = gap_at - first;
    $display("note: %0d words queued, %0d dropped", queued, u_check.gap_words);
    if (queued < 8 || queued > 9) begin
      fail($sformatf("%0d words came out of the queue after the stall", queued));
    end
    #2000;
    read_counters(final_counts);
    if (delta(counts[CNT_DROP], final_counts[CNT_DROP]) != u_check.gap_words) begin
      fail($sformatf("CNT_DROP moved by %0d, %0d words missing", delta(counts[CNT_DROP], final_counts[CNT_DROP]), u_check.gap_words));
    end
    if (delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]) != 0 || final_counts[CNT_OVERFLOW] != 0) begin
      fail("back-pressure caused a realignment or overflow");
    end
    expect_register(IRQ_STATUS, 32'hF, 32'h8, "drop flag");
    if (irq !== 1'b1) begin
      fail("irq low with the drop flag enabled");
    end
    reg_write(IRQ_ENABLE, 32'h0);
    #100;
    if (irq !== 1'b0) begin
      fail("irq high with no flag enabled");
    end
    reg_write(IRQ_STATUS, 32'h0);
    expect_register(IRQ_STATUS, 32'hF, 32'h8, "drop flag after writing 0");
    reg_write(IRQ_STATUS, 32'h8);
    expect_register(IRQ_STATUS, 32'hF, 32'h0, "drop flag after writing 1");
    reg_write(IRQ_ENABLE, 32'h8);
    #100;
    if (irq !== 1'b0) begin
      fail("irq high after clearing the drop flag");
    end

    // random ready at well over the set rate drops nothing
    u_sink.toggling = 1'b1;
    #(3.0 * FRAME_NS);
    u_sink.toggling = 1'b0;
    read_counters(counts);
    if (delta(final_counts[CNT_DROP], counts[CNT_DROP]) != 0) begin
      fail("words dropped with aud_ready toggling");
    end
    expect_audio(2.0 * FRAME_NS / 1000.0, "audio after back-pressure");
    hold_overflow();
  endtask

  // A hold past its limit overflows the buffer of lane 1, which leads the
  // others by 80 to 96 words. The lane must report it once a sample arrives
  // with 256 entries unread, so we count the samples lane 1 has delivered
  // past the read pointer when CNT_OVERFLOW moves. The report and the
  // snapshot take under 1 us, about six samples.
  task automatic hold_overflow();
    int counts [6];
    int final_counts [6];
    int epochs;
    int next_read;
    int offered;
    real hold_ns;
    logic [31:0] data;

    if (u_check.candidates.size() != 1) begin
      fail($sformatf("%0d model streams still match, the overflow check needs one", u_check.candidates.size()));
      return;
    end
    reg_write(IRQ_ENABLE, 32'h4);
    read_counters(counts);
    epochs = u_check.epochs;
    u_check.expect_epoch(-1, 4'hF);
    wait_status(32'h8, 32'h8, 20.0, "drained before the long hold");
    reg_write(CTRL, run_word(4'hF, 1'b1));
    hold_ns = $realtime;

    // sets in flight finish within a frame, then nothing is read
    #(FRAME_NS);
    next_read = u_check.candidate_start * CHANNELS + u_check.epoch_index + 1;
    forever begin
      reg_read(CNT_SETS + 12'(4 * CNT_OVERFLOW), data);
      if (int'(data[15:0]) != counts[CNT_OVERFLOW]) begin
        break;
      end
      if ($realtime > hold_ns + 5.0 * FRAME_NS) begin
        fail("no overflow in a hold of five frames");
        break;
      end
    end
    offered = u_lane1.delivered - next_read + 1;
    $display("note: overflow after %0.1f us of hold, lane 1 %0d samples past the read pointer",
             ($realtime - hold_ns) / 1000.0, offered);
    if (offered > 256 + 16) begin
      fail($sformatf("overflow seen only with %0d samples offered to a 256-entry buffer", offered));
    end
    if ($realtime < hold_ns + 3.0 * FRAME_NS) begin
      fail($sformatf("overflow after a hold of %0.1f us, within three frames", ($realtime - hold_ns) / 1000.0));
    end
    reg_write(CTRL, run_word(4'hF));

    // flag, interrupt, realignment
    expect_register(IRQ_STATUS, 32'h4, 32'h4, "overflow flag");
    if (irq !== 1'b1) begin
      fail("irq low with the overflow flag enabled");
    end
    reg_write(IRQ_STATUS, 32'h4);
    #100;
    if (irq !== 1'b0) begin
      fail("irq high after clearing the overflow flag");
    end
    wait_epochs(epochs + 1, 80.0, "alignment after the overflow");
    expect_audio(2.0 * FRAME_NS / 1000.0, "audio after the overflow");
    read_counters(final_counts);
    if (delta(counts[CNT_OVERFLOW], final_counts[CNT_OVERFLOW]) != 1 || delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]) < 1) begin
      fail($sformatf("long hold gave %0d overflows and %0d realignments", delta(counts[CNT_OVERFLOW], final_counts[CNT_OVERFLOW]),
                     delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN])));
    end
  endtask

  //--------------------------------------------------------------------
  // A reset in test mode, from the power-up state. The reset ports then
  // drive the flops directly and every domain runs on scan_clk, so a
  // synchronizer or handshake flop that the reset misses keeps its power-up
  // value into the first scan_clk edge. The core and the lanes are released
  // first and clocked with the bank still in reset. The core has no
  // configuration copy then, so it must stay idle, and its track clear can
  // start only once the bank has sent the copy after its own release.
  localparam int CORE_ALONE_CYCLES = 320;
  localparam int TRACK_CLEAR_CYCLES = 256;

  task automatic test_mode_reset();
    logic [31:0] data;
    logic error;
    int waits;
    int released;
    int cleared;

    // resets fall at 1 ns with no clock edge
    test_mode = 1'b1;
    #100;
    core_rst_n = 1'b1;
    lane_rst_n = 4'hF;
    #50;

    // core and lanes alone
    scan_clock_on = 1'b1;
    while (scan_cycles < CORE_ALONE_CYCLES) begin
      @(negedge scan_clk);
      if (aud_valid !== 1'b0) begin
        fail($sformatf("test mode: aud_valid is %b before the core has a configuration", aud_valid));
        break;
      end
      if ({irq, pready, pslverr, prdata} !== '0) begin
        fail($sformatf("test mode: irq %b pready %b pslverr %b prdata %h during presetn", irq, pready, pslverr, prdata));
        break;
      end
    end

    // bank release, then STATUS until the core is cleared and idle
    @(negedge scan_clk);
    presetn = 1'b1;
    released = scan_cycles;
    cleared = -1;
    forever begin
      u_apb.transfer(1'b0, STATUS, '0, data, error, waits);
      if (error !== 1'b0 || (data & 32'hFFFF_FF04) !== 32'h0) begin
        fail($sformatf("test mode: STATUS reads %h (pslverr %b) after the reset", data, error));
        break;
      end
      if (cleared < 0 && data[1] === 1'b1) begin
        cleared = scan_cycles - released;
      end
      if (data === 32'h0000_000B) begin
        break;
      end
      if (scan_cycles - released > 4 * TRACK_CLEAR_CYCLES) begin
        fail($sformatf("test mode: STATUS %h after %0d scan_clk cycles, never cleared and idle", data, scan_cycles - released));
        break;
      end
    end
    $display("note: test mode, STATUS shows the track clear done %0d scan_clk cycles after presetn", cleared);
    if (cleared >= 0 && cleared < TRACK_CLEAR_CYCLES) begin
      fail($sformatf("test mode: track clear done %0d scan_clk cycles after presetn, before a configuration copy and a clear could finish",
                     cleared));
    end

    // Every register at its reset value and no event. The core waited for
    // its copy longer than the 64-cycle stop window; the copy's lane
    // enables, from none to all four, arrive before the track clear and do
    // not count as a realignment.
    check_reset_values("test-mode reset");
    expect_register(IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS after the test-mode reset");
    for (int i = 0; i < 6; i++) begin
      expect_register(CNT_SETS + 12'(4 * i), 32'hFFFF, 32'h0, "counter after the test-mode reset");
    end
    if (irq !== 1'b0 || aud_valid !== 1'b0) begin
      fail($sformatf("test mode: irq %b aud_valid %b after the reset", irq, aud_valid));
    end

    // back to functional mode, through a reset
    scan_clock_on = 1'b0;
    #100;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    lane_rst_n = 4'h0;
    #10;
    test_mode = 1'b0;
  endtask

  //--------------------------------------------------------------------
  // Reset orders with the lanes sending and run_enable clear: core first,
  // register bank first, core alone and bank alone. After each, with no
  // set since, every counter reads 0 and ID reads the revision.
  task automatic expect_quiet_counters(input string what);
    #(2000);
    expect_register(ID, 32'hFFFF_FFFF, ID_VALUE, what);
    for (int i = 0; i < 6; i++) begin
      expect_register(CNT_SETS + 12'(4 * i), 32'hFFFF, 32'h0, $sformatf("%s, counter %0d", what, i));
    end
  endtask

  task automatic reset_orders();
    // core first, the bank 3 us (about 420 core cycles) later
    @(negedge pclk);
    presetn = 1'b0;
    core_rst_n = 1'b0;
    #100;
    core_rst_n = 1'b1;
    #3000;
    @(negedge pclk);
    presetn = 1'b1;
    wait_status(32'h3, 32'h3, 20.0, "core alive and track clear, core released first");
    expect_quiet_counters("core released ahead of the bank");

    // bank first, the core 3 us later
    @(negedge pclk);
    presetn = 1'b0;
    core_rst_n = 1'b0;
    #100;
    @(negedge pclk);
    presetn = 1'b1;
    #3000;
    core_rst_n = 1'b1;
    wait_status(32'h3, 32'h3, 20.0, "core alive and track clear, bank released first");
    expect_quiet_counters("bank released ahead of the core");

    // core alone
    core_rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    wait_status(32'h3, 32'h3, 20.0, "core alive and track clear after a core reset alone");
    expect_quiet_counters("core reset alone");

    // bank alone
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    wait_status(32'h3, 32'h3, 20.0, "core alive and track clear after a bank reset alone");
    expect_quiet_counters("bank reset alone");
  endtask

  //--------------------------------------------------------------------
  // register map, then track window writes at every offset of a set
  task automatic test_registers();
    logic [31:0] data;
    logic error;
    int waits;
    logic [11:0] unmapped [10] = '{12'h034, 12'h038, 12'h03C, 12'h050, 12'h07C, 12'h098, 12'h0FC, 12'h100, 12'h800, 12'hFFC};

    test_mode_reset();
    configure_lanes('{0, 96, 40, 72}, '{100.0, -100.0, 100.0, -100.0}, 180);
    release_resets();
    check_reset_values("reset");
    expect_register(STATUS, 32'h0000_FF03, 32'h0000_0003, "STATUS after reset");
    for (int i = 0; i < 6; i++) begin
      expect_register(CNT_SETS + 12'(4 * i), 32'hFFFF, 32'h0, "counter after reset");
    end

    // read-write fields
    reg_write(SLOT_ENABLE, 32'hFFFF_FFFF);
    expect_register(SLOT_ENABLE, 32'h0000_FFFF, 32'hFFFF, "SLOT_ENABLE ones");
    reg_write(SLOT_ENABLE, 32'h0000_A5C3);
    expect_register(SLOT_ENABLE, 32'h0000_FFFF, 32'hA5C3, "SLOT_ENABLE pattern");
    reg_write(LOCK_THRESHOLD, 32'hFFFF_5A3C);
    expect_register(LOCK_THRESHOLD, 32'h0000_FFFF, 32'h5A3C, "LOCK_THRESHOLD");
    reg_write(HYST_MARGIN, 32'hFFFF_FF96);
    expect_register(HYST_MARGIN, 32'h0000_00FF, 32'h96, "HYST_MARGIN");
    reg_write(LOOP_GAIN, 32'hFFFF_FFFF);
    expect_register(LOOP_GAIN, 32'h000F_0F0F, 32'h000F_0F0F, "LOOP_GAIN ones");
    reg_write(LOOP_GAIN, 32'h0005_0906);
    expect_register(LOOP_GAIN, 32'h000F_0F0F, 32'h0005_0906, "LOOP_GAIN pattern");
    for (int slot = 0; slot < 4; slot++) begin
      reg_write(SLOT_FREQ0 + 12'(4 * slot), 32'h0000_1111 * (slot + 3));
      expect_register(SLOT_FREQ0 + 12'(4 * slot), 32'h0000_FFFF, 32'h0000_1111 * (slot + 3), "SLOT_FREQ");
    end
    reg_write(TRACK_SEL, 32'hFFFF_FFFF);
    expect_register(TRACK_SEL, 32'h0000_03FF, 32'h3FF, "TRACK_SEL");
    reg_write(TRACK_WORD0, 32'hDEAD_BEEF);
    expect_register(TRACK_WORD0, 32'hFFFF_FFFF, 32'hDEAD_BEEF, "TRACK_WORD0");
    reg_write(TRACK_WORD1, 32'h0123_4567);
    expect_register(TRACK_WORD1, 32'hFFFF_FFFF, 32'h0123_4567, "TRACK_WORD1");
    reg_write(CTRL, 32'h0000_00A2);
    expect_register(CTRL, 32'h0000_00F3, 32'h0000_00A2, "CTRL");
    reg_write(IRQ_ENABLE, 32'h0000_000F);
    expect_register(IRQ_ENABLE, 32'h0000_000F, 32'hF, "IRQ_ENABLE");

    // read-only and write-one-to-clear
    reg_write(ID, 32'h0);
    expect_register(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_write(CNT_SETS + 12'(4 * CNT_DROP), 32'hFFFF);
    expect_register(CNT_SETS + 12'(4 * CNT_DROP), 32'hFFFF, 32'h0, "counter after a write");
    reg_write(IRQ_STATUS, 32'hF);
    expect_register(IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS after writing ones");
    if (irq !== 1'b0) begin
      fail("irq high with no event");
    end

    // unmapped addresses
    foreach (unmapped[i]) begin
      u_apb.transfer(1'b0, unmapped[i], '0, data, error, waits);
      if (error !== 1'b1 || data !== 32'h0) begin
        fail($sformatf("read of unmapped %03h gives %h, pslverr %b", unmapped[i], data, error));
      end
      u_apb.transfer(1'b1, unmapped[i], 32'hFFFF_FFFF, data, error, waits);
      if (error !== 1'b1) begin
        fail($sformatf("write to unmapped %03h gets no pslverr", unmapped[i]));
      end
    end

    // normal settings again, and traffic
    reg_write(CTRL, 32'h0000_00F0);
    reg_write(IRQ_ENABLE, 32'h1);
    program_scenario(BASE);
    u_check.expect_epoch(BASE, 4'hF);
    reg_write(CTRL, run_word(4'hF));
    wait_epochs(1, 80.0, "first alignment");
    wait_index(6 * CHANNELS);
    u_check.lane_check = 1'b1;
    window_trials_run();

    // the run stopped, then each reset order
    u_check.lane_check = 1'b0;
    reg_write(CTRL, 32'h0000_00F0);
    wait_status(32'h4, 32'h0, 5.0, "run stopped before the reset orders");
    reset_orders();
    id_back_to_back();
  endtask

  // Each trial writes one track word while the sets run, at a pclk offset
  // after the word two channels ahead of its own, and reads it back after
  // the next set of that channel. The read must show the word taken by
  // that set alone, or by the set before it as well when the write landed
  // ahead of it; a lost or half-used write gives neither.
  typedef struct {
    int channel;
    int frame;
  } trial_t;

  task automatic window_trials_run();
    trial_t pending [$];
    int start;
    int channel;
    int target;
    int last;
    int index;
    int frame;
    int skipped;
    logic [63:0] word;
    logic error;

    if (u_check.candidates.size() != 1) begin
      fail($sformatf("%0d model streams still match, window trials need one", u_check.candidates.size()));
      return;
    end
    start = u_check.candidate_start;
    if (start < WINDOW_CANDIDATE || start >= WINDOW_CANDIDATE + 4) begin
      fail($sformatf("no window trial words for start frame %0d", start));
      return;
    end
    skipped = 0;

    for (int trial = 0; trial < 64; trial++) begin
      channel = (9 * trial + 5) % CHANNELS;
      target = (channel + CHANNELS - 2) % CHANNELS;

      // read-backs that are due go first
      last = u_check.words;
      while (!(u_check.words > last && u_check.last_channel == target)) begin
        if (pending.size() > 0 && u_check.epoch_index >= trial_due(pending[0], start)) begin
          service_trials(pending, start, 1'b0);
          last = u_check.words;
        end else begin
          @(negedge core_clk);
        end
      end
      repeat (trial % 22) @(negedge pclk);

      index = u_check.epoch_index;
      index += (channel - index % CHANNELS + CHANNELS) % CHANNELS;
      frame = start + index / CHANNELS;
      if (frame - start < WINDOW_FIRST || frame - start >= WINDOW_FIRST + WINDOW_FRAMES) begin
        skipped++;
        continue;
      end
      u_check.tainted[channel] = 1'b1;
      track_access(channel % 4, channel, (channel / 4) % 4, 1'b1, trial_word(start, frame, channel, 3), word, error);
      if (error !== 1'b0) begin
        fail($sformatf("track window write to channel %0d gets pslverr", channel));
      end
      pending.push_back('{channel, frame});
    end
    service_trials(pending, start, 1'b1);
    if (skipped > 8) begin
      fail($sformatf("%0d window trials fell outside the generated frames", skipped));
    end
    $display("note: %0d window trials, %0d skipped", 64 - skipped, skipped);
  endtask

  function automatic logic [63:0] trial_word(input int start, input int frame, input int channel, input int outcome);
    int row;

    row = ((start - WINDOW_CANDIDATE) * WINDOW_FRAMES + frame - start - WINDOW_FIRST) * CHANNELS + channel;
    return window_trials[row * 4 + outcome];
  endfunction

  function automatic int trial_due(input trial_t trial, input int start);
    return (trial.frame + 1 - start) * CHANNELS + trial.channel + 3;
  endfunction

  task automatic service_trials(ref trial_t pending [$], input int start, input bit drain);
    trial_t trial;
    int due;
    logic [63:0] word;
    logic error;

    while (pending.size() > 0) begin
      trial = pending[0];
      due = trial_due(trial, start);
      if (u_check.epoch_index < due) begin
        if (!drain) begin
          return;
        end
        wait_index(due);
      end
      void'(pending.pop_front());
      if (u_check.epoch_index >= due + CHANNELS - 8) begin
        fail($sformatf("window trial on channel %0d read back too late", trial.channel));
        continue;
      end
      track_access(trial.channel % 4, trial.channel, (trial.channel / 4) % 4, 1'b0, '0, word, error);
      if (error !== 1'b0) begin
        fail($sformatf("track window read of channel %0d gets pslverr", trial.channel));
      end else if (word === trial_word(start, trial.frame, trial.channel, 2)) begin
        fail($sformatf("window write to channel %0d in frame %0d was lost: %h", trial.channel, trial.frame, word));
      end else if (word !== trial_word(start, trial.frame, trial.channel, 0) && word !== trial_word(start, trial.frame, trial.channel, 1)) begin
        fail($sformatf("window write to channel %0d in frame %0d reads back %h, expected %h or %h", trial.channel, trial.frame, word,
                       trial_word(start, trial.frame, trial.channel, 0), trial_word(start, trial.frame, trial.channel, 1)));
      end
    end
  endtask

  //--------------------------------------------------------------------
  // a disabled lane, then a lane clock that stops and comes back
  task automatic test_lane_down();
    int epochs;

    configure_lanes('{0, 96, 48, 24}, '{100.0, -100.0, 100.0, -100.0}, 244);
    bring_up(LANE2_OFF, 4'hB);
    wait_index(6 * CHANNELS);
    u_check.lane_check = 1'b1;
    wait_index(10 * CHANNELS);

    // lane 2 joins
    epochs = u_check.epochs;
    u_check.lane_check = 1'b0;
    u_check.expect_epoch(-1, 4'hF);
    reg_write(CTRL, run_word(4'hF));
    wait_epochs(epochs + 1, 80.0, "alignment with lane 2 enabled");

    // lane 2 starts from cleared tracks and must outgrow the kept carriers
    wait_index(16 * CHANNELS);
    u_check.lane_check = 1'b1;
    wait_index(18 * CHANNELS);

    // lane 1 clock stops in the middle of a frame
    lane_clock_stop(1, 4'hF);
  endtask

  // One lane clock stops in mid-frame until the lane times out, then comes
  // back. The lane must stay out, unlocked, until the driver has sent the
  // second marker after the return, because the first one ends its broken
  // frame early.
  task automatic lane_clock_stop(input int lane, input int lanes);
    int counts [6];
    int final_counts [6];
    int epochs;
    logic [31:0] bit_mask;
    real returned_ns;
    int marker;
    int words;
    real until_ns;

    read_counters(counts);
    epochs = u_check.epochs;
    u_check.expect_epoch(-1, lanes & ~(1 << lane));
    while (!mid_frame(lane)) begin
      @(negedge core_clk);
    end
    lane_clock(lane, 1'b0);
    bit_mask = 32'h1 << (12 + lane);
    wait_status(32'h0000_F000, bit_mask, 6.0 * FRAME_NS / 1000.0, $sformatf("lane %0d timeout", lane));
    if (irq !== 1'b1) begin
      fail("irq low after the lane timeout");
    end
    expect_register(IRQ_STATUS, 32'h1, 32'h1, "timeout flag");
    wait_epochs(epochs + 1, 80.0, $sformatf("alignment without lane %0d", lane));
    read_counters(final_counts);
    if (delta(counts[CNT_TIMEOUT], final_counts[CNT_TIMEOUT]) != 1) begin
      fail($sformatf("CNT_TIMEOUT moved by %0d", delta(counts[CNT_TIMEOUT], final_counts[CNT_TIMEOUT])));
    end
    expect_audio(3.0 * FRAME_NS / 1000.0, $sformatf("audio without lane %0d", lane));

    // the clock returns; the lane rejoins only through a realignment
    epochs = u_check.epochs;
    u_check.expect_epoch(-1, lanes, 2);
    u_check.other_mask = lanes & ~(1 << lane);
    marker = markers_of(lane) + 2;
    returned_ns = $realtime;
    lane_clock(lane, 1'b1);
    expect_unlocked(lane, returned_ns, marker, 1'b1, $sformatf("lane %0d clock back", lane));
    wait_epochs(epochs + 1, 120.0, $sformatf("alignment with lane %0d back", lane));
    wait_status(32'h0000_F004 | 32'(lanes << 8), 32'(lanes << 8) | 32'h4, 10.0 * FRAME_NS / 1000.0, $sformatf("lane %0d back", lane));
    reg_write(IRQ_STATUS, 32'h1);
    #100;
    if (irq !== 1'b0) begin
      fail("irq high after clearing the timeout");
    end

    // STATUS.aligned rises at the pick, up to three frames before frame S
    // reaches every buffer
    words = u_check.words;
    until_ns = $realtime + 4.0 * FRAME_NS;
    while (u_check.words == words && $realtime < until_ns) begin
      @(negedge core_clk);
    end
    expect_audio(4.0 * FRAME_NS / 1000.0, $sformatf("audio with lane %0d back", lane));

    // The timeout is four frames, so the leading buffers may overflow once
    // before it; the overflow realigns and the timeout follows.
    read_counters(final_counts);
    $display("note: %0d overflows, %0d timeouts, %0d realignments while lane %0d was down",
             delta(counts[CNT_OVERFLOW], final_counts[CNT_OVERFLOW]), delta(counts[CNT_TIMEOUT], final_counts[CNT_TIMEOUT]),
             delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]), lane);
    if (delta(counts[CNT_OVERFLOW], final_counts[CNT_OVERFLOW]) > 1) begin
      fail($sformatf("%0d overflows while lane %0d was down", delta(counts[CNT_OVERFLOW], final_counts[CNT_OVERFLOW]), lane));
    end
  endtask

  //--------------------------------------------------------------------
  // run_enable dropped near a sample completion, then enabled again
  task automatic test_run_drop();
    int counts [6];
    int final_counts [6];
    int epochs;

    configure_lanes('{0, 96, 40, 72}, '{-100.0, 100.0, 100.0, -100.0}, 60);
    bring_up(BASE, 4'hF);
    wait_index(6 * CHANNELS);
    u_check.lane_check = 1'b1;

    for (int round = 0; round < 5; round++) begin
      wait_index(4 * CHANNELS);
      read_counters(counts);
      epochs = u_check.epochs;
      u_check.expect_epoch(-1, 4'hF);

      // lane 1 is the last to deliver; step the drop across its sample time
      while (u_lane1.word_sample < 0) begin
        @(posedge lane_clk[1]);
      end
      #(round * 13.0);
      reg_write(CTRL, 32'h0000_00F0);
      #2000;
      reg_write(CTRL, run_word(4'hF));
      wait_epochs(epochs + 1, 80.0, "alignment after run_enable");
      read_counters(final_counts);
      if (delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]) != 1) begin
        fail($sformatf("run_enable drop gave %0d realignments", delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN])));
      end
    end
    wait_index(8 * CHANNELS);
    read_counters(final_counts);
    if (final_counts[CNT_OVERFLOW] != 0 || final_counts[CNT_LINE_ERR] != 0) begin
      fail("overflow or line error in the run_enable run");
    end
    lanes_off_and_on();
    all_lanes_down();
  endtask

  //--------------------------------------------------------------------
  // Realignment causes during the track clear. Every lane clock is stopped,
  // so after its stop window the core waits in FLUSH, where a cause takes
  // effect. A lane enable change and a lane reset inside the clear do not
  // count, the same two after it count once each, and two lane resets
  // inside one stop window count once.
  task automatic lane_pulse(input int lane);
    lane_rst_n[lane] = 1'b0;
    #30;
    lane_rst_n[lane] = 1'b1;
  endtask

  task automatic causes_during_clear();
    int counts [6];
    logic [31:0] status;

    u_check.lane_check = 1'b0;
    u_check.expect_epoch(-1, 4'hF, 0);
    @(negedge pclk);
    core_rst_n = 1'b0;
    presetn = 1'b0;
    lane_rst_n = 4'h0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_clock(lane, 1'b0);
    end
    #100;
    lane_rst_n = 4'hF;
    #50;
    core_rst_n = 1'b1;
    #50;
    @(negedge pclk);
    presetn = 1'b1;

    // inside the clear
    #600;
    reg_write(CTRL, 32'h0000_0030);
    #600;
    lane_pulse(1);
    read_status(status);
    if (status[1] !== 1'b0 || status[4] !== 1'b0) begin
      fail($sformatf("STATUS %h, the causes did not land inside the track clear", status));
    end
    wait_status(32'h13, 32'h03, 20.0, "track clear with every lane clock stopped");
    #1000;
    read_counters(counts);
    $display("note: CNT_REALIGN %0d after a lane enable change and a lane reset inside the track clear", counts[CNT_REALIGN]);
    if (counts[CNT_REALIGN] != 0) begin
      fail($sformatf("causes inside the track clear gave CNT_REALIGN %0d", counts[CNT_REALIGN]));
    end

    // after the clear
    reg_write(CTRL, 32'h0000_00F0);
    #1000;
    lane_pulse(2);
    #1000;
    read_counters(counts);
    $display("note: CNT_REALIGN %0d after the same two causes past the track clear", counts[CNT_REALIGN]);
    if (counts[CNT_REALIGN] != 2) begin
      fail($sformatf("a lane enable change and a lane reset after the track clear gave CNT_REALIGN %0d", counts[CNT_REALIGN]));
    end

    // one stop window
    lane_pulse(0);
    #100;
    lane_pulse(3);
    #1000;
    read_counters(counts);
    $display("note: CNT_REALIGN %0d after two lane resets 100 ns apart", counts[CNT_REALIGN]);
    if (counts[CNT_REALIGN] != 3) begin
      fail($sformatf("two lane resets 100 ns apart gave CNT_REALIGN %0d, expected 3", counts[CNT_REALIGN]));
    end
    if (counts[CNT_TIMEOUT] != 0 || counts[CNT_SETS] != 0) begin
      fail($sformatf("CNT_TIMEOUT %0d and CNT_SETS %0d with the lane clocks stopped", counts[CNT_TIMEOUT], counts[CNT_SETS]));
    end

    for (int lane = 0; lane < 4; lane++) begin
      lane_clock(lane, 1'b1);
    end
  endtask

  //--------------------------------------------------------------------
  // run_enable set and cleared before the lanes have locked. The core is
  // then in FLUSH or WAIT_LOCK, where a clear of run_enable is no cause.
  // Once aligned, the same clear counts once.
  task automatic run_clear_before_lock();
    int counts [6];
    int final_counts [6];
    int epochs;

    read_counters(counts);
    reg_write(CTRL, run_word(4'hF));
    #1000;
    reg_write(CTRL, 32'h0000_00F0);
    #(3.0 * FRAME_NS);
    read_counters(final_counts);
    $display("note: %0d realignments for run_enable cleared before lock", delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]));
    if (delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]) != 0) begin
      fail($sformatf("run_enable cleared before lock gave %0d realignments", delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN])));
    end

    counts = final_counts;
    epochs = u_check.epochs;
    u_check.expect_epoch(-1, 4'hF);
    reg_write(CTRL, run_word(4'hF));
    wait_epochs(epochs + 1, 80.0, "alignment before the run_enable clear");
    reg_write(CTRL, 32'h0000_00F0);
    wait_status(32'h4, 32'h0, 5.0, "run stopped");
    #1000;
    read_counters(final_counts);
    $display("note: %0d realignments for run_enable cleared while aligned", delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]));
    if (delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]) != 1) begin
      fail($sformatf("run_enable cleared while aligned gave %0d realignments", delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN])));
    end
  endtask

  //--------------------------------------------------------------------
  // More reset orders from a stopped run with every lane sending: core and
  // bank released together, the four lanes reset alone, and every domain
  // reset with the lanes released 20 us after the clear.
  task automatic reset_orders_together();
    int counts [6];

    u_check.expect_epoch(-1, 4'hF, 0);

    // core and bank together
    @(negedge pclk);
    presetn = 1'b0;
    core_rst_n = 1'b0;
    #100;
    @(negedge pclk);
    presetn = 1'b1;
    core_rst_n = 1'b1;
    wait_status(32'h3, 32'h3, 20.0, "core and bank released together");
    expect_quiet_counters("core and bank released together");

    // The four lanes alone make one cause on four active lanes. The core
    // leaves the stop after its reset only once every lane has sent a
    // marker, and a lane reset before then joins that stop uncounted.
    #(2.0 * FRAME_NS);
    lane_rst_n = 4'h0;
    #200;
    lane_rst_n = 4'hF;
    #(3.0 * FRAME_NS);
    read_counters(counts);
    $display("note: CNT_REALIGN %0d after a reset of the four lanes", counts[CNT_REALIGN]);
    if (counts[CNT_REALIGN] != 1) begin
      fail($sformatf("a reset of the four lanes with the run stopped gave CNT_REALIGN %0d", counts[CNT_REALIGN]));
    end

    // every domain, lanes last
    @(negedge pclk);
    presetn = 1'b0;
    core_rst_n = 1'b0;
    lane_rst_n = 4'h0;
    #100;
    @(negedge pclk);
    presetn = 1'b1;
    core_rst_n = 1'b1;
    wait_status(32'h3, 32'h3, 20.0, "core and bank released with the lanes in reset");
    #20000;
    lane_rst_n = 4'hF;
    expect_quiet_counters("lanes released after the clear");
  endtask

  //--------------------------------------------------------------------
  // Software disables every lane in a run and enables them again, first
  // 2 us apart, then in two back-to-back writes whose copies reach the core
  // inside one stop window.
  task automatic lanes_off_and_on();
    int counts [6];
    int final_counts [6];
    int epochs;

    u_check.lane_check = 1'b0;

    // apart
    read_counters(counts);
    u_check.candidates.delete();
    epochs = u_check.epochs;
    u_check.expect_epoch(-1, 4'hF);
    reg_write(CTRL, run_word(4'h0));
    #2000;
    reg_write(CTRL, run_word(4'hF));
    wait_epochs(epochs + 1, 80.0, "alignment after the lanes came back");
    read_counters(final_counts);
    $display("note: %0d realignments for the lanes off and on 2 us apart", delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]));
    if (delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]) != 2) begin
      fail($sformatf("lanes off and on 2 us apart gave %0d realignments", delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN])));
    end

    // back to back
    wait_index(2 * CHANNELS);
    read_counters(counts);
    epochs = u_check.epochs;
    u_check.expect_epoch(-1, 4'hF);
    reg_write(CTRL, run_word(4'h0));
    reg_write(CTRL, run_word(4'hF));
    wait_epochs(epochs + 1, 80.0, "alignment after back-to-back lane writes");
    read_counters(final_counts);
    $display("note: %0d realignments for the lanes off and on back to back", delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]));
    if (delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]) != 1) begin
      fail($sformatf("lanes off and on back to back gave %0d realignments", delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN])));
    end
  endtask

  //--------------------------------------------------------------------
  // Every lane clock stops in a run, so all four lanes time out, then lane 0
  // comes back alone. Timeouts that come while the core is stopping join
  // the first one's realignment. The return of lane 0 takes the active
  // lanes from none to one and counts once.
  task automatic all_lanes_down();
    int counts [6];
    int final_counts [6];
    int epochs;

    u_check.lane_check = 1'b0;
    u_check.expect_epoch(-1, 4'hF, 0);
    read_counters(counts);
    for (int lane = 0; lane < 4; lane++) begin
      lane_clock(lane, 1'b0);
    end
    wait_status(32'h0000_F000, 32'h0000_F000, 8.0 * FRAME_NS / 1000.0, "all four lanes timed out");
    #2000;
    read_counters(final_counts);
    $display("note: all lanes down, %0d timeouts, %0d realignments, %0d overflows",
             delta(counts[CNT_TIMEOUT], final_counts[CNT_TIMEOUT]), delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]),
             delta(counts[CNT_OVERFLOW], final_counts[CNT_OVERFLOW]));
    if (delta(counts[CNT_TIMEOUT], final_counts[CNT_TIMEOUT]) != 4 || delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]) < 1) begin
      fail("four stopped lane clocks must give four timeouts and at least one realignment");
    end

    // lane 0 alone
    counts = final_counts;
    epochs = u_check.epochs;
    u_check.expect_epoch(-1, 4'h1);
    lane_clock(0, 1'b1);
    wait_epochs(epochs + 1, 120.0, "alignment with lane 0 alone");
    read_counters(final_counts);
    $display("note: %0d realignments for lane 0 back alone", delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]));
    if (delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]) != 1) begin
      fail($sformatf("lane 0 rejoining with no lane active gave %0d realignments", delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN])));
    end
    expect_audio(2.0 * FRAME_NS / 1000.0, "audio from lane 0 alone");
  endtask

  //--------------------------------------------------------------------
  // The core released 3 us ahead of the bank with the lane 2 clock stopped.
  // The first copy's lane enables do not count. The timeout of lane 2 four
  // frames later counts once.
  task automatic dead_lane_core_first();
    int counts [6];

    u_check.lane_check = 1'b0;
    u_check.expect_epoch(-1, 4'hF, 0);
    @(negedge pclk);
    core_rst_n = 1'b0;
    presetn = 1'b0;
    lane_rst_n = 4'h0;
    lane_clock(2, 1'b0);
    #100;
    lane_rst_n = 4'hF;
    #50;
    core_rst_n = 1'b1;
    #3000;
    @(negedge pclk);
    presetn = 1'b1;
    wait_status(32'h3, 32'h3, 20.0, "core alive and track clear, lane 2 stopped");
    read_counters(counts);
    if (counts[CNT_REALIGN] != 0) begin
      fail($sformatf("CNT_REALIGN %0d after the track clear with no cause since", counts[CNT_REALIGN]));
    end

    wait_status(32'h0000_F000, 32'h0000_4000, 6.0 * FRAME_NS / 1000.0, "lane 2 timeout");
    #2000;
    read_counters(counts);
    $display("note: lane 2 stopped, core first: CNT_TIMEOUT %0d CNT_REALIGN %0d", counts[CNT_TIMEOUT], counts[CNT_REALIGN]);
    if (counts[CNT_TIMEOUT] != 1 || counts[CNT_REALIGN] != 1) begin
      fail($sformatf("lane 2 stopped gave CNT_TIMEOUT %0d and CNT_REALIGN %0d, expected 1 and 1", counts[CNT_TIMEOUT], counts[CNT_REALIGN]));
    end
    lane_clock(2, 1'b1);
  endtask

  //--------------------------------------------------------------------
  // APB transfers back to back around ID, with no idle cycle between them.
  // The master's own signals are driven here, at the falling edge as the
  // master does, because its transfer task always ends with an idle cycle.
  task automatic apb_phase(input bit write, input logic [11:0] address, input logic [31:0] data,
                           input logic [31:0] expected, input bit error, input string what);
    u_apb.busy = 1'b1;
    u_apb.paddr = address;
    u_apb.pwrite = write;
    u_apb.pwdata = data;
    u_apb.psel = 1'b1;
    u_apb.penable = 1'b0;
    @(negedge pclk);
    u_apb.penable = 1'b1;
    #1;
    while (pready !== 1'b1) begin
      @(negedge pclk);
      #1;
    end
    if (pslverr !== error || (!write && prdata !== expected)) begin
      fail($sformatf("%s: %03h gives %h pslverr %b, expected %h pslverr %b", what, address, prdata, pslverr, expected, error));
    end
    @(negedge pclk);
  endtask

  task automatic apb_idle();
    u_apb.psel = 1'b0;
    u_apb.penable = 1'b0;
    u_apb.busy = 1'b0;
  endtask

  task automatic id_back_to_back();
    wait (!u_apb.busy);
    @(negedge pclk);
    apb_phase(1'b0, ID, '0, ID_VALUE, 1'b0, "first ID read");
    apb_phase(1'b0, CTRL, '0, 32'h0000_00F0, 1'b0, "CTRL right after ID");
    apb_phase(1'b0, ID, '0, ID_VALUE, 1'b0, "ID right after CTRL");
    apb_phase(1'b0, ID, '1, ID_VALUE, 1'b0, "ID twice");
    apb_phase(1'b1, ID, '0, '0, 1'b0, "write of 0 to ID");
    apb_phase(1'b0, ID, '0, ID_VALUE, 1'b0, "ID right after a write to it");
    apb_phase(1'b1, ID, '1, '0, 1'b0, "write of ones to ID");
    apb_phase(1'b0, 12'h001, '0, 32'h0, 1'b1, "unaligned address next to ID");
    apb_phase(1'b0, ID, '0, ID_VALUE, 1'b0, "ID right after pslverr");
    apb_phase(1'b0, 12'h100, '0, 32'h0, 1'b1, "ID address with paddr[8] set");
    apb_phase(1'b0, IRQ_ENABLE, '0, 32'h1, 1'b0, "IRQ_ENABLE right after pslverr");
    apb_phase(1'b0, CNT_SETS, '0, 32'h0, 1'b0, "CNT_SETS right after IRQ_ENABLE");
    apb_phase(1'b0, ID, '0, ID_VALUE, 1'b0, "ID right after CNT_SETS");
    apb_idle();

    // refused TRACK_CMD
    core_rst_n = 1'b0;
    #400;
    @(negedge pclk);
    apb_phase(1'b1, TRACK_CMD, 32'h1, '0, 1'b1, "TRACK_CMD in a core reset");
    apb_phase(1'b0, ID, '0, ID_VALUE, 1'b0, "ID right after a refused TRACK_CMD");
    apb_idle();
    core_rst_n = 1'b1;
    wait_status(32'h3, 32'h3, 20.0, "core back for the track read");

    // stalled TRACK_CMD
    @(negedge pclk);
    apb_phase(1'b1, TRACK_CMD, 32'h1, '0, 1'b0, "TRACK_CMD read");
    window_reads++;
    apb_phase(1'b0, ID, '0, ID_VALUE, 1'b0, "ID right after a stalled TRACK_CMD");
    apb_idle();

    // first cycle after presetn
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    apb_phase(1'b0, ID, '0, ID_VALUE, 1'b0, "ID in the first cycle after presetn");
    apb_idle();
  endtask


  //--------------------------------------------------------------------
  initial begin
    string test;
    int lane;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("lane=%d", lane)) begin
      lane = 0;
    end
    $display("note: test %s", test);
    case (test)
      "workload": begin
        watchdog_us = 420.0;
        test_workload();
      end
      "lane_reset": test_lane_reset(lane);
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "line_error": test_line_error();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "lane_down": test_lane_down();
      "run_drop": test_run_drop();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
