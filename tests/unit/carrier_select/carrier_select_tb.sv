// Unit testbench of carrier_select: replays result streams and checks every output word
`timescale 1ns/1ps

module carrier_select_tb;

  import faenza_pkg::*;

  localparam int MAX_SETS = 4096;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int LATENCY = 16;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  carrier_result_t [1:0]  result;
  logic [3:0]             active_lanes;
  logic [15:0]            cfg_slot_enable;
  logic [15:0]            cfg_lock_threshold;
  logic [7:0]             cfg_hyst_margin;
  logic [31:0]            aud_data;
  logic                   aud_valid;
  logic                   aud_ready;
  logic                   ev_drop;

  carrier_select dut (.*);

  always #3.571 clk = ~clk;

  // vectors
  logic [31:0] counts [3];
  logic [71:0] sets [MAX_SETS];
  logic [39:0] results [16 * MAX_SETS];
  logic [35:0] expected [MAX_SETS];

  int set_count;
  int word_count;
  int drop_count;
  int errors = 0;
  int received = 0;
  int drops_seen = 0;
  int cycle = 0;
  bit stall = 1'b0;
  bit drain = 1'b0;
  bit pulse_pending = 1'b0;
  int pulse_cycle = -1;
  int ready_percent = 70;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog at cycle %0d, %0d of %0d words", cycle, received, word_count);
      $finish;
    end
  end

  // back-pressure
  always @(posedge clk) begin
    if (stall) begin
      aud_ready <= (cycle == pulse_cycle);
    end else if (drain) begin
      aud_ready <= 1'b1;
    end else begin
      aud_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  task automatic fail(string message);
    if (errors < 20) begin
      $display("BENCH FAIL %s", message);
    end
    errors++;
  endtask

  // latency from the first valid result of a set to its word at an empty queue
  int start_cycle [MAX_SETS];
  int started = 0;
  int window = 0;
  bit valid_before = 1'b0;

  always @(posedge clk) begin
    valid_before <= aud_valid;
    if (!rst_n) begin
      window <= 0;
    end else begin
      if (window != 0) begin
        window <= window - 1;
      end else if (result[0].valid || result[1].valid) begin
        start_cycle[started] = cycle;
        started++;
        // ready is set one edge ahead of the edge at which the word meets the queue
        if (pulse_pending) begin
          pulse_cycle = cycle + LATENCY - 2;
          pulse_pending = 1'b0;
        end
        window <= 7;
      end
    end
  end

  // output check
  logic [31:0] held_data;
  logic        held = 1'b0;
  int          first_lane [64];

  always @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      if (aud_valid !== 1'b0) begin
        fail($sformatf("aud_valid is %b in reset", aud_valid));
      end
    end else begin
      if (aud_valid && !valid_before && cycle - start_cycle[received + drops_seen] != LATENCY) begin
        fail($sformatf("word %0d after %0d cycles, expected %0d", received, cycle - start_cycle[received + drops_seen], LATENCY));
      end
      if (held && (aud_valid !== 1'b1 || aud_data !== held_data)) begin
        fail($sformatf("word %08x withdrawn before it was taken", held_data));
      end
      held <= aud_valid & ~aud_ready;
      held_data <= aud_data;
      if (ev_drop === 1'b1) begin
        drops_seen++;
      end
      if (aud_valid === 1'b1 && aud_ready === 1'b1) begin
        if (received >= word_count) begin
          fail($sformatf("unexpected word %08x", aud_data));
        end else begin
          if (aud_data !== expected[received][31:0]) begin
            fail($sformatf("word %0d is %08x, expected %08x", received, aud_data, expected[received][31:0]));
          end
          // selected lane of a near-equal pair must not move
          if (expected[received][32]) begin
            if (first_lane[aud_data[21:16]] < 0) begin
              first_lane[aud_data[21:16]] = int'(aud_data[23:22]);
            end else if (first_lane[aud_data[21:16]] != int'(aud_data[23:22])) begin
              fail($sformatf("channel %0d moved from lane %0d to lane %0d", aud_data[21:16], first_lane[aud_data[21:16]], aud_data[23:22]));
            end
          end
        end
        received++;
      end
    end
  end

  // Stimulus changes on the falling edge, so the unit samples it half a cycle later.
  task automatic idle();
    @(negedge clk);
    for (int p = 0; p < 2; p++) begin
      result[p].valid = 1'b0;
      result[p].lane = 2'($urandom());
      result[p].slot = 2'($urandom());
      result[p].channel = 6'($urandom());
      result[p].amp = 16'($urandom());
      result[p].inphase = 16'($urandom());
    end
  endtask

  task automatic drain_queue();
    drain = 1'b1;
    repeat (40) idle();
    drain = 1'b0;
  endtask

  task automatic play_set(int index);
    logic [7:0]  gap;
    logic [7:0]  flags;
    logic [5:0]  channel;
    logic [39:0] line;

    gap = sets[index][71:64];
    flags = sets[index][63:56];
    channel = sets[index][53:48];

    if (flags[2]) begin
      drain_queue();
      @(negedge clk);
      rst_n = 1'b0;
      repeat (3) idle();
      rst_n = 1'b1;
    end

    if (flags[0] && !stall) begin
      drain_queue();
      stall = 1'b1;
    end else if (!flags[0] && stall) begin
      repeat (40) idle();
      stall = 1'b0;
    end

    // take the head in the cycle in which this set's word meets the full queue
    pulse_pending = flags[3];

    repeat (int'(gap) - 1) idle();
    @(negedge clk);
    active_lanes = sets[index][43:40];
    cfg_slot_enable = sets[index][39:24];
    cfg_lock_threshold = sets[index][23:8];
    cfg_hyst_margin = sets[index][7:0];
    for (int p = 0; p < 2; p++) begin
      result[p] = '0;
    end

    for (int step = 0; step < 8; step++) begin
      @(negedge clk);
      for (int p = 0; p < 2; p++) begin
        line = results[16 * index + 8 * p + step];
        result[p].valid = line[36];
        result[p].lane = line[35:34];
        result[p].slot = line[33:32];
        result[p].channel = channel;
        result[p].amp = line[31:16];
        result[p].inphase = line[15:0];
      end
    end
  endtask

  initial begin
    string directory;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "tests/cases/unit/carrier_select";
    end
    $readmemh({directory, "/counts.hex"}, counts);
    $readmemh({directory, "/sets.hex"}, sets);
    $readmemh({directory, "/results.hex"}, results);
    $readmemh({directory, "/expected.hex"}, expected);
    set_count = counts[0];
    word_count = counts[1];
    drop_count = counts[2];
    if (set_count == 0 || set_count > MAX_SETS) begin
      $display("BENCH FAIL no vectors in %s", directory);
      $finish;
    end
    for (int channel = 0; channel < 64; channel++) begin
      first_lane[channel] = -1;
    end

    // reset with traffic on the result buses
    active_lanes = 4'hF;
    cfg_slot_enable = 16'hFFFF;
    cfg_lock_threshold = 16'd256;
    cfg_hyst_margin = 8'd48;
    repeat (5) idle();
    rst_n = 1'b1;
    repeat (5) idle();

    for (int index = 0; index < set_count; index++) begin
      if (index % 200 == 100) begin
        ready_percent = 25 + $urandom_range(70);
      end
      play_set(index);
    end
    stall = 1'b0;
    drain_queue();

    if (received != word_count) begin
      fail($sformatf("%0d words received, %0d expected", received, word_count));
    end
    if (drops_seen != drop_count) begin
      fail($sformatf("%0d drops seen, %0d expected", drops_seen, drop_count));
    end
    $display("carrier_select: %0d sets, %0d words, %0d drops, %0d errors", set_count, received, drops_seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
