// Unit testbench: four lane receivers, their buffers and the deskew reader
`timescale 1ns / 1fs

module tb_lanes;

  import faenza_pkg::*;

  localparam real CORE_PERIOD = 7.142;
  localparam real LANE_PERIOD = 65.097;
  localparam real WORD_NS = 1.0e3 / 15.36;
  localparam real FRAME_NS = 1.0e6 / 96.0;
  localparam real START_NS = 2000.0;
  localparam int FRAME_BASE = 250;
  localparam int TIMEOUT_CYCLES = 5840;

  // lane settings: clock offset, skew in words, clock phase
  real lane_ppm [4] = '{100.0, -100.0, 0.0, 50.0};
  real lane_skew [4] = '{61.0, 37.0, 96.0, 0.0};
  real lane_phase [4] = '{3.1, 17.9, 40.2, 55.5};

  // clocks and resets
  logic       core_clk = 1'b0;
  logic       core_rst_raw_n = 1'b0;
  logic       core_rst_n;
  logic [3:0] lane_clk;
  logic [3:0] lane_clock_on = 4'hF;
  logic [3:0] lane_rst_raw_n = 4'h0;
  logic [3:0] lane_rst_n;
  logic [3:0] error_request = 4'h0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_raw_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  // core side
  logic [3:0][8:0]  wr_ptr_gray;
  logic [3:0][8:0]  rd_ptr_gray;
  logic [3:0]       report_req;
  lane_report_t [3:0] report_data;
  logic [3:0]       report_ack;
  logic [3:0]       run_req;
  logic [7:0]       start_frame;
  logic             buf_rd_en;
  logic [3:0][7:0]  buf_rd_addr;
  logic [3:0][31:0] buf_rd_data;
  logic [3:0][31:0] composite;
  logic             cfg_valid = 1'b0;
  logic             cfg_run_enable = 1'b0;
  logic [3:0]       cfg_lane_enable = 4'hF;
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

  // lanes
  int  source_frame [4];
  int  source_word [4];
  int  lane_writes [4];
  real lane_reset_time [4] = '{-1.0, -1.0, -1.0, -1.0};
  real core_reset_time = -1.0;
  int  errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 12) begin
      $display("%0t ERROR %s", $realtime, message);
    end
  endtask

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        clk = 1'b0;
    logic [15:0] data;
    logic        ctrl;
    logic        wr_en;
    logic [7:0]  wr_addr;
    logic [31:0] wr_data;
    logic [7:0]  lane_start;

    initial begin
      #(lane_phase[lane]);
      forever begin
        #(LANE_PERIOD * (1.0 + lane_ppm[lane] * 1.0e-6) / 2.0);
        if (lane_clock_on[lane]) begin
          clk = ~clk;
        end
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
      .error_request (error_request[lane]),
      .data          (data),
      .ctrl          (ctrl),
      .frame_index   (source_frame[lane])
    );

    assign source_word[lane] = u_source.word_index;

`ifdef BROKEN_START
    // deliberately broken: lane 1 starts one frame late
    assign lane_start = (lane == 1) ? start_frame + 8'd1 : start_frame;
`else
    assign lane_start = start_frame;
`endif

    lane_rx u_lane (
      .clk               (clk),
      .rst_n             (lane_rst_n[lane]),
      .lane_data         (data),
      .lane_ctrl         (ctrl),
      .run_req_async     (run_req[lane]),
      .start_frame       (lane_start),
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

    // buffer occupancy: every read entry was written and not yet consumed,
    // and no unread entry is overwritten
    bit  entry_valid [256];
    real entry_time [256];
    logic [8:0] rd_binary_prev = '0;
    logic [8:0] rd_binary;

    always @(posedge clk) begin
      if (wr_en) begin
        if (entry_valid[wr_addr] && entry_time[wr_addr] > lane_reset_time[lane] && entry_time[wr_addr] > core_reset_time) begin
          fail($sformatf("lane %0d overwrites unread entry %0d", lane, wr_addr));
        end
        entry_valid[wr_addr] = 1'b1;
        entry_time[wr_addr] = $realtime;
        lane_writes[lane]++;
      end
    end

    always_comb begin
      for (int i = 0; i < 9; i++) begin
        rd_binary[i] = ^(rd_ptr_gray[lane] >> i);
      end
    end

    always @(posedge core_clk) begin
      if (buf_rd_en && active_lanes[lane] && aligned) begin
        if (!entry_valid[buf_rd_addr[lane]]) begin
          fail($sformatf("lane %0d reads empty entry %0d", lane, buf_rd_addr[lane]));
        end else if ((entry_time[buf_rd_addr[lane]] < lane_reset_time[lane] && $realtime > lane_reset_time[lane] + 10.0 * CORE_PERIOD) || entry_time[buf_rd_addr[lane]] < core_reset_time) begin
          fail($sformatf("lane %0d reads entry %0d written before a reset", lane, buf_rd_addr[lane]));
        end
      end
      if (rd_binary != rd_binary_prev) begin
        if (core_rst_n && rd_binary != rd_binary_prev + 9'd1) begin
          fail($sformatf("lane %0d read pointer jumps %0d -> %0d", lane, rd_binary_prev, rd_binary));
        end
        entry_valid[rd_binary_prev[7:0]] = 1'b0;
        rd_binary_prev = rd_binary;
      end
    end

    // Gray buses and report payload
    logic [8:0]   wr_gray_prev = '0;
    logic         req_prev = 1'b0;
    lane_report_t data_prev = '0;

    always @(posedge clk) begin
      #0.1;
      if (lane_rst_n[lane] && $countones(wr_ptr_gray[lane] ^ wr_gray_prev) > 1) begin
        fail($sformatf("lane %0d write pointer moves more than one Gray step", lane));
      end
      if (lane_rst_n[lane] && report_data[lane] != data_prev && report_req[lane] == req_prev) begin
        fail($sformatf("lane %0d report payload changes without a request", lane));
      end
      wr_gray_prev = wr_ptr_gray[lane];
      req_prev = report_req[lane];
      data_prev = report_data[lane];
    end
  end

  // deskew reader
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
    .cfg_run_enable    (cfg_run_enable),
    .cfg_lane_enable   (cfg_lane_enable),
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

  // simple scheduler: a set at every 18-cycle frame with a set waiting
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

  // set checker
  // Every set read in RUN must hold the same frame and channel from every
  // active lane, follow the previous set of its alignment, start at channel
  // 0 and be no more than two frames older than the frames on the lines.
  typedef struct {
    bit         valid;
    bit         aligned;
    logic [5:0] channel;
    logic [3:0] lanes;
    int         epoch;
  } set_record_t;

  set_record_t set_pipe [3];
  int   epoch = 0;
  int   checked_epoch = -1;
  logic [7:0] last_frame;
  logic [5:0] last_channel;
  int   sets_total = 0;
  int   sets_by_mask [16];
  int   stray_sets = 0;
  int   max_lag = 0;

  function automatic int line_frame();
    return (int'($floor(($realtime - START_NS) / FRAME_NS)) + FRAME_BASE) % 256;
  endfunction

  task automatic check_set(input set_record_t record);
    logic [7:0]  frame;
    logic [5:0]  channel;
    logic [15:0] i_word;
    logic [15:0] q_word;
    bit          first;
    int          lag;
    first = 1'b1;
    frame = '0;
    channel = '0;
    if (!record.aligned) begin
      stray_sets++;
      if (composite != '0) begin
        fail("set read outside RUN has a non-zero composite");
      end
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      i_word = composite[lane][31:16];
      q_word = composite[lane][15:0];
      if (!record.lanes[lane]) begin
        if (composite[lane] != '0) begin
          fail($sformatf("inactive lane %0d composite %h", lane, composite[lane]));
        end
        continue;
      end
      if (i_word[7:6] != 2'b10 || q_word[7:6] != 2'b01 || q_word[13] != 1'b1 || q_word[15:14] != 2'(lane) || i_word[5:0] != q_word[5:0] || i_word[12:8] != q_word[12:8]) begin
        fail($sformatf("lane %0d composite %h is not one sample of this lane", lane, composite[lane]));
        continue;
      end
      if (first) begin
        frame = i_word[15:8];
        channel = i_word[5:0];
        first = 1'b0;
      end else if (i_word[15:8] != frame || i_word[5:0] != channel) begin
        fail($sformatf("lane %0d holds frame %0d channel %0d, lane set holds frame %0d channel %0d", lane, i_word[15:8], i_word[5:0], frame, channel));
      end
    end
    if (first) begin
      fail("aligned set with no active lane");
      return;
    end
    if (channel != record.channel) begin
      fail($sformatf("set channel label %0d, sample channel %0d", record.channel, channel));
    end
    if (record.epoch != checked_epoch) begin
      if (channel != 6'd0) begin
        fail($sformatf("first set after alignment is channel %0d", channel));
      end
    end else if ({frame, channel} != ((channel == 6'd0) ? {last_frame + 8'd1, 6'd0} : {last_frame, last_channel + 6'd1})) begin
      fail($sformatf("set frame %0d channel %0d does not follow frame %0d channel %0d", frame, channel, last_frame, last_channel));
    end
    lag = (line_frame() - int'(frame) + 256) % 256;
    if (lag > max_lag) begin
      max_lag = lag;
    end
    if (lag > 2) begin
      fail($sformatf("set frame %0d is %0d frames old (stale)", frame, lag));
    end
    checked_epoch = record.epoch;
    last_frame = frame;
    last_channel = channel;
    sets_total++;
    sets_by_mask[record.lanes]++;
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 3; i++) begin
        set_pipe[i].valid = 1'b0;
      end
    end else begin
      if (set_pipe[2].valid) begin
        check_set(set_pipe[2]);
      end
      set_pipe[2] = set_pipe[1];
      set_pipe[1] = set_pipe[0];
      set_pipe[0].valid = set_start;
      set_pipe[0].aligned = aligned;
      set_pipe[0].channel = set_channel;
      set_pipe[0].lanes = active_lanes;
      set_pipe[0].epoch = epoch;
    end
    if (ev_realign || !core_rst_n) begin
      epoch++;
    end
  end

  // event counts and interface rules
  int realigns = 0;
  int line_errors = 0;
  int overflows = 0;
  int timeouts = 0;
  logic [7:0] start_prev = '0;
  logic [3:0] run_prev = '0;
  int         excluded_run_cycles = 0;
  bit         overflow_allowed = 1'b0;

  always @(posedge core_clk) begin
    realigns += int'(ev_realign);
    line_errors += int'(ev_line_error);
    overflows += int'(ev_overflow);
    timeouts += int'(ev_timeout);
    if (ev_overflow && !overflow_allowed) begin
      fail("buffer overflow reported");
    end
    if (core_rst_n && start_frame != start_prev && (run_req != '0 || run_prev != '0)) begin
      fail("start_frame changes while a run request is high");
    end
    // allow the two cycles that the request register and the lane mask take
    if ((run_req & (lane_timed_out | ~cfg_lane_enable)) != '0) begin
      excluded_run_cycles++;
    end else begin
      excluded_run_cycles = 0;
    end
    if (excluded_run_cycles > 2) begin
      fail($sformatf("run request %b for a timed-out or disabled lane", run_req));
    end
    start_prev = start_frame;
    run_prev = run_req;
  end

  // DR-2 case: a lane sees the run request drop at the edge where it
  // decides to write a completed sample
  int drop_hits = 0;

  always @(posedge lane_clk[1]) begin
    if (g_lane[1].u_lane.write_now && !g_lane[1].u_lane.buffer_full && g_lane[1].u_lane.run_sync && !g_lane[1].u_lane.u_run_sync.stage_q[0]) begin
      drop_hits++;
    end
  end

  // wait tasks
  task automatic wait_sets(input int count, input logic [3:0] mask, input real limit_us);
    int  start_count;
    real deadline;
    start_count = sets_by_mask[mask];
    deadline = $realtime + limit_us * 1000.0;
    while (sets_by_mask[mask] - start_count < count) begin
      @(posedge core_clk);
      if ($realtime > deadline) begin
        fail($sformatf("only %0d of %0d sets with lanes %b in %0.0f us", sets_by_mask[mask] - start_count, count, mask, limit_us));
        return;
      end
    end
  endtask

  task automatic wait_event(ref int counter, input int start_count, input string name, input real limit_us);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (counter == start_count) begin
      @(posedge core_clk);
      if ($realtime > deadline) begin
        fail($sformatf("no %s within %0.0f us", name, limit_us));
        return;
      end
    end
  endtask

  task automatic set_config(input logic run_enable, input logic [3:0] lanes);
    @(negedge core_clk);
    cfg_run_enable = run_enable;
    cfg_lane_enable = lanes;
  endtask

  // One lane clock stops at a given word of its frame until the lane times
  // out, the other lanes go on, then the clock comes back and the lane
  // rejoins through a realignment.
  task automatic clock_stop_return(input int lane, input int stop_word, input logic [3:0] lanes, input real overflow_grace_ns);
    logic [3:0] others;
    real        stopped_at;
    real        returned_at;
    int         timeout_mark;
    int         writes_mark;

    others = lanes & ~(4'b0001 << lane);
    wait (source_word[lane] == stop_word);
    #(stop_delay);

    // With 96 words of skew the leading buffers fill about three frames
    // after the stop, ahead of the four-frame timeout, so an overflow and
    // realignment can come first.
    stopped_at = $realtime;
    timeout_mark = timeouts;
    overflow_allowed = 1'b1;
    lane_clock_on[lane] = 1'b0;
    wait_event(timeouts, timeout_mark, "timeout", 60.0);
    $display("%0t lane %0d timed out %0.1f us after its clock stopped at word %0d", $realtime, lane, ($realtime - stopped_at) / 1000.0, stop_word);
    if (($realtime - stopped_at) < TIMEOUT_CYCLES * CORE_PERIOD - FRAME_NS || !lane_timed_out[lane]) begin
      fail("timeout too early or not shown");
    end

    // An overflow report formed just before the lanes saw the timeout
    // realignment can still arrive after it.
    #(overflow_grace_ns);
    overflow_allowed = 1'b0;
    wait_sets(320, others, 120.0);

    // The clock comes back in mid-frame. For its first two edges the lane
    // still sees the old run request, so it may finish the sample it held
    // and write one more, which are never read. After that it must not
    // write until it has rejoined.
    writes_mark = lane_writes[lane];
    lane_clock_on[lane] = 1'b1;
    returned_at = $realtime;
    repeat (3) @(posedge lane_clk[lane]);
    #1.0;
    $display("%0t lane %0d wrote %0d samples in the first three cycles after its clock returned", $realtime, lane, lane_writes[lane] - writes_mark);
    if (lane_writes[lane] - writes_mark > 2) begin
      fail($sformatf("lane %0d wrote more than two samples on stale state", lane));
    end
    writes_mark = lane_writes[lane];
    while (lane_timed_out[lane] && $realtime < returned_at + 80000.0) begin
      @(posedge core_clk);
      if (run_req[lane]) begin
        fail($sformatf("run request for lane %0d while it is timed out", lane));
      end
      if (lane_writes[lane] != writes_mark) begin
        fail($sformatf("lane %0d writes while it is timed out", lane));
        writes_mark = lane_writes[lane];
      end
    end
    $display("%0t lane %0d rejoined %0.1f us after its clock returned", $realtime, lane, ($realtime - returned_at) / 1000.0);
    if (lane_timed_out[lane]) begin
      fail($sformatf("lane %0d did not rejoin", lane));
    end
    wait_sets(320, lanes, 120.0);
  endtask

  // scenarios
  string test;
  real   mark;
  int    count_mark;
  int    writes_mark;

  // lane settings and stop points from the command line
  int first_lane = 1;
  int second_lane = 3;
  int first_word = 60;
  int second_word = 60;
  real stop_delay = 0.0;

  initial begin
    real value;
    string name;
    // Skews and offsets of the top-level lane_down run. Word 61 puts the
    // realignment at the rejoin of lane 3 on the cycle in which a set is
    // decided, which a set started as RUN is left fails.
    if ($value$plusargs("TEST=%s", name) && name == "clock_stop_twice") begin
      lane_skew = '{0.0, 96.0, 48.0, 24.0};
      lane_ppm = '{100.0, -100.0, 100.0, -100.0};
      first_word = 61;
      second_word = 61;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if ($value$plusargs($sformatf("SKEW%0d=%%f", lane), value)) begin
        lane_skew[lane] = value;
      end
      if ($value$plusargs($sformatf("PPM%0d=%%f", lane), value)) begin
        lane_ppm[lane] = value;
      end
    end
    void'($value$plusargs("FIRST=%d", first_lane));
    void'($value$plusargs("SECOND=%d", second_lane));
    void'($value$plusargs("FIRST_WORD=%d", first_word));
    void'($value$plusargs("SECOND_WORD=%d", second_word));
    void'($value$plusargs("STOP_DELAY=%f", stop_delay));
  end

  initial begin
    $timeformat(-6, 3, " us", 12);
    if (!$value$plusargs("TEST=%s", test)) begin
      test = "normal";
    end
    #100.0;
    core_rst_raw_n = 1'b1;
    lane_rst_raw_n = 4'hF;
    #400.0;
    @(negedge core_clk);
    cfg_valid = 1'b1;
    cfg_run_enable = 1'b1;

    // first alignment
    wait_sets(64, 4'hF, 120.0);
    $display("%0t aligned, start frame %0d", $realtime, start_frame);

    case (test)
      "normal": begin
        mark = $realtime;
        count_mark = sets_by_mask[4'hF];
        wait_sets(640, 4'hF, 150.0);
        $display("%0t %0d sets in %0.2f frames", $realtime, sets_by_mask[4'hF] - count_mark, ($realtime - mark) / FRAME_NS);
        if (($realtime - mark) / FRAME_NS > 10.2) begin
          fail("sets do not keep up with the lanes");
        end
        if (realigns != 0 || line_errors != 0 || timeouts != 0) begin
          fail("unexpected realignment, line error or timeout");
        end
      end

      "line_error": begin
        wait_sets(200, 4'hF, 50.0);
        count_mark = realigns;
        error_request[2] = ~error_request[2];
        wait_event(realigns, count_mark, "realignment", 20.0);
        wait_sets(320, 4'hF, 120.0);
        if (line_errors != 1) begin
          fail($sformatf("%0d line errors counted, 1 expected", line_errors));
        end
      end

      "lane_reset": begin
        wait_sets(200, 4'hF, 50.0);
        @(posedge lane_clk[1]);
        #20.0;
        count_mark = realigns;
        lane_reset_time[1] = $realtime;
        lane_rst_raw_n[1] = 1'b0;
        #300.0;
        lane_rst_raw_n[1] = 1'b1;
        wait_event(realigns, count_mark, "realignment", 20.0);
        wait_sets(320, 4'hF, 120.0);
      end

      "core_reset": begin
        wait_sets(200, 4'hF, 50.0);
        #13.0;
        core_reset_time = $realtime;
        core_rst_raw_n = 1'b0;
        #100.0;
        core_rst_raw_n = 1'b1;
        wait_sets(320, 4'hF, 150.0);
      end

      "run_drop": begin
        for (int offset = 0; offset < 4; offset++) begin
          for (int attempt = 0; attempt < 2; attempt++) begin
            wait_sets(100, 4'hF, 120.0);
            do begin
              @(posedge lane_clk[1]);
              #0.5;
            end while (!(g_lane[1].ctrl == 1'b0 && g_lane[1].data[7:6] == 2'b01));
            #(5.0 + 12.0 * offset + 6.0 * attempt);
            cfg_run_enable = 1'b0;
            #1500.0;
            cfg_run_enable = 1'b1;
          end
        end
        wait_sets(320, 4'hF, 120.0);
        $display("%0t run request dropped at a sample write %0d times", $realtime, drop_hits);
        if (drop_hits == 0) begin
          fail("the run request never dropped in a sample-write cycle");
        end
      end

      "lane_disable": begin
        wait_sets(200, 4'hF, 50.0);
        set_config(1'b1, 4'b0111);
        wait_sets(320, 4'b0111, 120.0);
        set_config(1'b1, 4'b1111);
        wait_sets(320, 4'b1111, 120.0);
      end

      "clock_stop": begin
        wait_sets(200, 4'hF, 50.0);
        clock_stop_return(2, 60, 4'hF, 0.0);
      end

      // Two clock stops in one run: the second lane stops after the first
      // one has rejoined, so the rejoined lane must stay aligned with the
      // others through the overflow, timeout and realignments that follow.
      "clock_stop_twice": begin
        wait_sets(200, 4'hF, 50.0);
        clock_stop_return(first_lane, first_word, 4'hF, 1000.0);
        clock_stop_return(second_lane, second_word, 4'hF, 1000.0);
      end

      // A clock that stops for less than the timeout while a realignment
      // starts: the core must wait for the stop report of that lane rather
      // than flush to a pointer that can still move when the clock returns.
      "clock_pause": begin
        wait_sets(200, 4'hF, 50.0);
        do begin
          @(posedge lane_clk[2]);
          #0.5;
        end while (!(g_lane[2].ctrl == 1'b0 && g_lane[2].data[7:6] == 2'b10));
        #10.0;
        lane_clock_on[2] = 1'b0;
        @(negedge core_clk);
        cfg_run_enable = 1'b0;
        #1000.0;
        cfg_run_enable = 1'b1;
        #3000.0;
        lane_clock_on[2] = 1'b1;
        wait_sets(320, 4'hF, 150.0);
        if (timeouts != 0) begin
          fail("timeout after a short clock stop");
        end
      end

      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase

    $display("lanes %s: %0d sets (%0d outside RUN), %0d realignments, %0d line errors, %0d overflows, %0d timeouts, largest lag %0d frames, writes %0d %0d %0d %0d",
             test, sets_total, stray_sets, realigns, line_errors, overflows, timeouts, max_lag, lane_writes[0], lane_writes[1], lane_writes[2], lane_writes[3]);
    if (errors != 0) begin
      $display("FAIL lanes %s: %0d errors", test, errors);
      $fatal(1, "lanes %s failed", test);
    end
    $display("PASS lanes %s", test);
    $finish;
  end

  initial begin
    #3.0e6;
    $display("FAIL lanes %s: time limit", test);
    $fatal(1, "time limit");
  end

endmodule
