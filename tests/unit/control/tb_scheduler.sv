// Scheduler testbench: frame pattern, track port owners, clear and window grants

module tb_scheduler;

  import faenza_pkg::*;
  import control_tb_pkg::*;

  localparam real CORE_HALF_PERIOD = 3.571;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CORE_HALF_PERIOD) clk = ~clk;

  // stimulus
  logic        cfg_valid = 1'b0;
  logic        cfg_hold = 1'b0;
  logic [15:0] cfg_slot_enable = 16'hFFFF;
  logic [63:0] cfg_slot_freq = {16'h1400, 16'h06AB, 16'hF955, 16'hEC00};
  logic [3:0]  active_lanes = 4'hF;
  logic        set_ready = 1'b0;
  logic [5:0]  set_channel = '0;
  logic        win_req = 1'b0;
  window_req_t win_cmd = '0;

  // scheduler outputs
  logic        set_start;
  logic        clear_done;
  logic        drained;
  logic [4:0]  frame_cycle;
  logic [1:0]      ctx_valid;
  logic [1:0]      ctx_lane_odd;
  logic [1:0][1:0] ctx_slot;
  logic [1:0]      ctx_pass2;
  logic [1:0][5:0] ctx_channel;
  logic [1:0]      pipe_clock_en;
  logic [3:0]       track_en;
  logic [3:0]       track_write;
  logic [3:0][7:0]  track_addr;
  logic [3:0][63:0] track_wdata;
  logic [3:0][63:0] track_rdata;
  logic [1:0]       wb_valid;
  logic [1:0]       wb_lane_odd;
  logic [1:0][7:0]  wb_addr;
  logic [1:0][63:0] wb_data;
  logic [3:0][63:0] track_q;
  logic             win_done;
  track_word_t      win_rdata;
  int               pipe_errors [2];

  scheduler u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_valid       (cfg_valid),
    .cfg_hold        (cfg_hold),
    .cfg_slot_enable (cfg_slot_enable),
    .cfg_slot_freq   (cfg_slot_freq),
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
    .win_req         (win_req),
    .win_cmd         (win_cmd),
    .win_done        (win_done),
    .win_rdata       (win_rdata)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_memory
    track_memory_model u_memory (
      .clk     (clk),
      .en      (track_en[lane]),
      .write   (track_write[lane]),
      .addr    (track_addr[lane]),
      .wr_data (track_wdata[lane]),
      .rd_data (track_rdata[lane])
    );
  end

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_pipe
    pipe_model u_pipe (
      .clk          (clk),
      .rst_n        (rst_n),
      .clock_en     (pipe_clock_en[pipe]),
      .ctx_valid    (ctx_valid[pipe]),
      .ctx_lane_odd (ctx_lane_odd[pipe]),
      .ctx_slot     (ctx_slot[pipe]),
      .ctx_pass2    (ctx_pass2[pipe]),
      .ctx_channel  (ctx_channel[pipe]),
      .track_rdata  (track_rdata[2*pipe +: 2]),
      .track_q      (track_q[2*pipe +: 2]),
      .wb_valid     (wb_valid[pipe]),
      .wb_lane_odd  (wb_lane_odd[pipe]),
      .wb_addr      (wb_addr[pipe]),
      .wb_data      (wb_data[pipe]),
      .errors       (pipe_errors[pipe])
    );
  end

  function automatic track_word_t memory_word(int lane, logic [7:0] addr);
    case (lane)
      0: return g_memory[0].u_memory.mem[addr];
      1: return g_memory[1].u_memory.mem[addr];
      2: return g_memory[2].u_memory.mem[addr];
      default: return g_memory[3].u_memory.mem[addr];
    endcase
  endfunction

  // stand-in for the deskew reader's channel counter
  always @(posedge clk) begin
    if (set_start) begin
      set_channel <= set_channel + 6'd1;
    end
  end

  // frame model and checks, evaluated mid-cycle
  int          errors = 0;
  longint      cycle_count = 0;
  int          expect_cycle = 1;
  logic        model_set_now = 1'b0;
  logic        model_decide = 1'b0;
  logic [5:0]  model_channel = '0;
  logic [5:0]  decide_channel = '0;
  logic [15:0] model_mask = '0;
  logic [15:0] decide_mask = '0;
  logic        ready_at_end = 1'b0;
  logic        frame_seen = 1'b0;
  int          clear_next [4] = '{0, 0, 0, 0};
  logic        clear_done_prev = 1'b0;
  int          sets_started = 0;
  longint      last_set_cycle [64];

  // window bookkeeping
  logic        request_seen = 1'b0;
  logic        window_open = 1'b0;
  longint      request_cycle = 0;
  window_req_t request_cmd;
  longint      access_cycle = 0;
  int          access_frame_cycle = 0;
  track_word_t expect_rdata = '0;
  int          deferrals = 0;
  int          deferral_cycles [18];

  initial begin
    for (int index = 0; index < 64; index++) begin
      last_set_cycle[index] = -1;
    end
    for (int index = 0; index < 18; index++) begin
      deferral_cycles[index] = 0;
    end
  end

  function automatic logic [15:0] expand_lanes(logic [3:0] lanes);
    logic [15:0] mask;
    for (int lane = 0; lane < 4; lane++) begin
      mask[4*lane +: 4] = {4{lanes[lane]}};
    end
    return mask;
  endfunction

  task automatic fail(string text);
    $error("cycle %0d frame cycle %0d: %s", cycle_count, frame_cycle, text);
    errors++;
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      int          cycle;
      logic        odd;
      logic [1:0]  slot;
      logic        pass2;
      logic        issue;
      logic        expect_valid;

      cycle_count++;
      cycle = int'(frame_cycle);

      if (cycle != expect_cycle) begin
        fail($sformatf("frame cycle %0d, expected %0d", cycle, expect_cycle));
      end
      expect_cycle = (cycle + 1) % 18;

      // set start and drained
      if (cycle == 0) begin
        if (set_start != model_decide) begin
          fail($sformatf("set_start %0d, expected %0d", set_start, model_decide));
        end
        model_set_now = model_decide;
        model_channel = decide_channel;
        model_mask    = decide_mask;
        if (frame_seen && drained != !ready_at_end) begin
          fail($sformatf("drained %0d with set_ready %0d at the frame start", drained, ready_at_end));
        end
        if (model_set_now) begin
          sets_started++;
          last_set_cycle[model_channel] = cycle_count;
        end
      end else if (set_start) begin
        fail("set_start outside frame cycle 0");
      end

      // context issue
      for (int pipe = 0; pipe < 2; pipe++) begin
        issue = context_at(cycle, odd, slot, pass2);
        expect_valid = model_set_now & issue & model_mask[4*(2*pipe + int'(odd)) + int'(slot)];
        if (ctx_valid[pipe] != expect_valid) begin
          fail($sformatf("pipe %0d ctx_valid %0d, expected %0d", pipe, ctx_valid[pipe], expect_valid));
        end
        if (expect_valid && (ctx_lane_odd[pipe] != odd || ctx_slot[pipe] != slot
                             || ctx_pass2[pipe] != pass2 || ctx_channel[pipe] != model_channel)) begin
          fail($sformatf("pipe %0d context odd %0d slot %0d pass2 %0d channel %0d", pipe,
                         ctx_lane_odd[pipe], ctx_slot[pipe], ctx_pass2[pipe], ctx_channel[pipe]));
        end
      end

      // window request tracking
      if (win_req && !request_seen) begin
        request_seen  = 1'b1;
        window_open   = 1'b1;
        request_cycle = cycle_count;
        request_cmd   = win_cmd;
      end else if (!win_req) begin
        request_seen = 1'b0;
      end

      // track port owners
      for (int lane = 0; lane < 4; lane++) begin
        logic lane_odd;
        logic wb_here;
        logic expect_pass;
        logic expect_window;
        logic slot_open;
        logic deferred;

        lane_odd = lane[0];
        wb_here  = wb_valid[lane/2] && wb_lane_odd[lane/2] == lane_odd;
        issue    = context_at(cycle, odd, slot, pass2);
        expect_pass = model_set_now && issue && odd == lane_odd && model_mask[4*lane + int'(slot)];

        slot_open = request_cmd.write ? window_write_cycle(lane_odd, cycle)
                                      : window_read_cycle(lane_odd, cycle);
        deferred  = request_cmd.write && model_set_now && model_channel == request_cmd.channel;
        expect_window = window_open && cycle_count > request_cycle && clear_done_prev
                        && request_cmd.lane == 2'(lane) && slot_open && !deferred;
        if (window_open && cycle_count > request_cycle && clear_done_prev
            && request_cmd.lane == 2'(lane) && slot_open && deferred) begin
          deferrals++;
          deferral_cycles[cycle]++;
        end

        if (wb_here) begin
          if (!writeback_cycle(lane_odd, cycle)) begin
            fail($sformatf("lane %0d write-back outside its cycles", lane));
          end
          if (expect_pass || expect_window) begin
            fail($sformatf("lane %0d write-back collides with another owner", lane));
          end
          if (!(track_en[lane] && track_write[lane] && track_addr[lane] == wb_addr[lane/2]
                && track_wdata[lane] == wb_data[lane/2])) begin
            fail($sformatf("lane %0d write-back not on the port", lane));
          end
        end else if (expect_pass) begin
          if (!(track_en[lane] && !track_write[lane] && track_addr[lane] == {model_channel, slot})) begin
            fail($sformatf("lane %0d missing pass read, en %0d write %0d addr %h", lane,
                           track_en[lane], track_write[lane], track_addr[lane]));
          end
        end else if (expect_window) begin
          if (!(track_en[lane] && track_write[lane] == request_cmd.write
                && track_addr[lane] == {request_cmd.channel, request_cmd.slot}
                && (!request_cmd.write || track_wdata[lane] == request_cmd.data))) begin
            fail($sformatf("lane %0d window access missing in an open cycle", lane));
          end
          window_open        = 1'b0;
          access_cycle       = cycle_count;
          access_frame_cycle = cycle;
          expect_rdata       = memory_word(lane, track_addr[lane]);
        end else if (!clear_done && track_en[lane]) begin
          if (!(track_write[lane] && track_addr[lane] == 8'(clear_next[lane])
                && track_wdata[lane] == clear_word(cfg_slot_freq, track_addr[lane][1:0]))) begin
            fail($sformatf("lane %0d clear write wrong at %0d", lane, clear_next[lane]));
          end
          clear_next[lane]++;
        end else if (track_en[lane]) begin
          fail($sformatf("lane %0d unexpected access, write %0d addr %h", lane, track_write[lane],
                         track_addr[lane]));
        end

        if (!clear_done && clear_next[lane] > 0 && clear_next[lane] < 256 && !track_en[lane]) begin
          fail($sformatf("lane %0d clear interrupted at %0d", lane, clear_next[lane]));
        end
      end

      // clear completion
      if (clear_done && !clear_done_prev) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (clear_next[lane] != 256) begin
            fail($sformatf("lane %0d clear wrote %0d words", lane, clear_next[lane]));
          end
          for (int addr = 0; addr < 256; addr++) begin
            if (memory_word(lane, 8'(addr)) != clear_word(cfg_slot_freq, 2'(addr))) begin
              fail($sformatf("lane %0d address %0d not cleared", lane, addr));
            end
          end
        end
      end
      clear_done_prev = clear_done;

      // window completion
      if (win_done) begin
        longint latency;
        latency = request_cmd.write ? 1 : 3;
        if (window_open || cycle_count != access_cycle + latency) begin
          fail("win_done without a matching access");
        end
        if (!request_cmd.write && win_rdata != expect_rdata) begin
          fail($sformatf("window read %h, expected %h", win_rdata, expect_rdata));
        end
      end

      // start decision for the next frame
      if (cycle == 17) begin
        model_decide   = set_ready & ~cfg_hold & clear_done & cfg_valid;
        decide_channel = set_channel;
        decide_mask    = cfg_slot_enable & expand_lanes(active_lanes);
        ready_at_end   = set_ready;
        frame_seen     = 1'b1;
      end
    end
  end

  // stimulus changes just after a rising edge, clear of the checks
  task automatic tick(int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  // window access from the test
  task automatic window_access(input logic write, input int lane, input logic [5:0] channel,
                               input logic [1:0] slot, input track_word_t data,
                               output track_word_t rdata);
    tick(1);
    win_req         = 1'b1;
    win_cmd.write   = write;
    win_cmd.lane    = 2'(lane);
    win_cmd.channel = channel;
    win_cmd.slot    = slot;
    win_cmd.data    = data;
    do begin
      @(negedge clk);
    end while (!win_done);
    rdata = win_rdata;
    tick(1);
    win_req = 1'b0;
  endtask

  task automatic wait_frame_cycle(int cycle);
    do begin
      @(negedge clk);
    end while (int'(frame_cycle) != cycle);
  endtask

  // test sequence
  int          coverage [4][18][3];
  track_word_t word;
  track_word_t readback;

  initial begin
    tick(5);
    @(negedge clk);
    #1 rst_n = 1'b1;

    // no clear and no set before the configuration arrives
    set_ready = 1'b1;
    tick(100);
    if (clear_done || clear_next[0] != 0 || sets_started != 0) begin
      fail("activity before cfg_valid");
    end

    // clear, then sets begin
    cfg_valid = 1'b1;
    wait (clear_done);
    if (sets_started != 0) begin
      fail("set started during the clear");
    end
    tick(200);
    if (sets_started < 8) begin
      fail($sformatf("only %0d sets after the clear", sets_started));
    end
    $display("clear and set start: %0d sets, %0d errors", sets_started, errors);

    // random traffic with enables, hold and windows changing at any cycle
    for (int step = 0; step < 400; step++) begin
      tick($urandom_range(0, 20));
      set_ready       = ($urandom_range(0, 9) < 7);
      cfg_hold        = ($urandom_range(0, 9) == 0);
      active_lanes    = 4'($urandom_range(0, 15));
      cfg_slot_enable = 16'($urandom);
      if ($urandom_range(0, 3) == 0) begin
        word = {$urandom, $urandom};
        window_access(1'($urandom_range(0, 1)), $urandom_range(0, 3), 6'($urandom_range(0, 63)),
                      2'($urandom_range(0, 3)), word, readback);
      end
    end
    $display("random traffic: %0d sets, %0d errors", sets_started, errors);

    // window reads at every offset with the pipelines idle
    set_ready       = 1'b0;
    cfg_hold        = 1'b0;
    active_lanes    = 4'hF;
    cfg_slot_enable = 16'hFFFF;
    tick(40);
    for (int lane = 0; lane < 4; lane++) begin
      for (int offset = 0; offset < 18; offset++) begin
        wait_frame_cycle(offset);
        window_access(1'b0, lane, 6'($urandom_range(0, 63)), 2'($urandom_range(0, 3)), '0, readback);
      end
    end
    $display("idle window reads: %0d errors", errors);

    // window writes at every offset of a set of the same, the next and another channel
    set_ready = 1'b1;
    tick(40);
    for (int lane = 0; lane < 4; lane++) begin
      for (int offset = 0; offset < 18; offset++) begin
        for (int target = 0; target < 3; target++) begin
          logic [5:0] channel;
          logic [1:0] slot;

          wait_frame_cycle(offset);
          case (target)
            0: channel = model_channel;
            1: channel = model_channel + 6'd1;
            default: channel = model_channel + 6'd32;
          endcase
          slot = 2'($urandom_range(0, 3));
          word = {$urandom, $urandom};
          window_access(1'b1, lane, channel, slot, word, readback);

          // the next set of this channel must use the new word in both passes
          wait (last_set_cycle[channel] > access_cycle);
          tick(40);
          window_access(1'b0, lane, channel, slot, '0, readback);
          if (readback != track_update(word)) begin
            fail($sformatf("lane %0d channel %0d slot %0d: read %h after the next set, expected %h",
                           lane, channel, slot, readback, track_update(word)));
          end
          coverage[lane][offset][target]++;
        end
      end
    end
    $display("window writes at every offset: %0d deferred grant cycles, %0d errors", deferrals, errors);

    for (int lane = 0; lane < 4; lane++) begin
      for (int offset = 0; offset < 18; offset++) begin
        for (int target = 0; target < 3; target++) begin
          if (coverage[lane][offset][target] == 0) begin
            fail($sformatf("no window write for lane %0d offset %0d target %0d", lane, offset, target));
          end
        end
      end
    end
    if (deferrals == 0) begin
      fail("no window write was deferred");
    end

    // hold stops sets and drained follows the backlog
    cfg_hold = 1'b1;
    tick(100);
    begin
      int held;
      held = sets_started;
      tick(100);
      if (sets_started != held || drained) begin
        fail("set started or drained set under hold");
      end
    end
    cfg_hold  = 1'b0;
    set_ready = 1'b0;
    tick(40);
    if (!drained) begin
      fail("drained low with nothing waiting");
    end

    errors += pipe_errors[0] + pipe_errors[1];
    $display("sets %0d, deferred grant cycles by frame cycle %p", sets_started, deferral_cycles);
    if (errors == 0) begin
      $display("PASS tb_scheduler");
    end else begin
      $fatal(1, "FAIL tb_scheduler: %0d errors", errors);
    end
    $finish;
  end

endmodule
