// carrier_pipe unit testbench, checked against vectors from model/carrier.py
`timescale 1ns/1ps

module carrier_pipe_tb;

  localparam int PIPE = 1;
  localparam real PERIOD_NS = 7.142;
  localparam int MAX_SETS = 4096;
  localparam int MAX_CONTEXTS = 8 * MAX_SETS;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    ctx_valid;
  logic                    ctx_lane_odd;
  logic [1:0]              ctx_slot;
  logic                    ctx_pass2;
  logic [5:0]              ctx_channel;
  logic [1:0][63:0]        track_rdata;
  logic [1:0][63:0]        track_q;
  logic [1:0][31:0]        composite;
  logic [3:0]              kp_shift;
  logic [3:0]              ki_shift;
  logic [3:0]              ka_shift;
  logic                    wb_valid;
  logic                    wb_lane_odd;
  logic [7:0]              wb_addr;
  logic [63:0]             wb_data;
  faenza_pkg::carrier_result_t result;

  always #(PERIOD_NS / 2) clk = ~clk;

  carrier_pipe #(.PIPE(PIPE)) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ctx_valid         (ctx_valid),
    .ctx_lane_odd      (ctx_lane_odd),
    .ctx_slot          (ctx_slot),
    .ctx_pass2         (ctx_pass2),
    .ctx_channel       (ctx_channel),
    .track_rdata       (track_rdata),
    .track_q           (track_q),
    .composite         (composite),
    .cfg_loop_kp_shift (kp_shift),
    .cfg_loop_ki_shift (ki_shift),
    .cfg_amp_ka_shift  (ka_shift),
    .wb_valid          (wb_valid),
    .wb_lane_odd       (wb_lane_odd),
    .wb_addr           (wb_addr),
    .wb_data           (wb_data),
    .result            (result)
  );

  // vectors
  logic [31:0]             counts [3];
  logic [31:0]             set_control [MAX_SETS];
  logic [63:0]             set_composite [MAX_SETS];
  logic [63:0]             track_init [512];
  logic [79:0]             expect_wb [MAX_CONTEXTS];
  logic [47:0]             expect_result [MAX_CONTEXTS];
  string                   vectors;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "tests/cases/unit/carrier_pipe";
    end
    $readmemh({vectors, "/counts.hex"}, counts);
    $readmemh({vectors, "/set_control.hex"}, set_control);
    $readmemh({vectors, "/set_composite.hex"}, set_composite);
    $readmemh({vectors, "/track_init.hex"}, track_init);
    $readmemh({vectors, "/expect_wb.hex"}, expect_wb);
    $readmemh({vectors, "/expect_result.hex"}, expect_result);
  end

  // track memories and frame schedule
  logic [63:0]             memory [2][256];
  int                      cycle = 0;
  int                      frame_cycle = 0;
  int                      next_set = 0;
  int                      current_set = -1;
  int                      idle_left = 0;
  int                      wb_count = 0;
  int                      result_count = 0;
  int                      errors = 0;
  logic [1:0]              read_enable = '0;
  logic [1:0][7:0]         read_addr;
  logic [31:0]             control;

  initial begin
    #1;
    for (int index = 0; index < 512; index++) begin
      memory[index / 256][index % 256] = track_init[index];
    end
    idle_left = int'(set_control[0][31:28]) + 2;
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  // outputs of the cycle that just ended
  always @(posedge clk) begin
    logic [79:0] expected_wb;
    logic [47:0] expected_result;
    logic [41:0] seen_result;

    if (rst_n && wb_valid) begin
      if (wb_count >= int'(counts[1])) begin
        fail("write-back beyond the expected list");
      end else begin
        expected_wb = expect_wb[wb_count];
        if ({3'b000, wb_lane_odd, wb_addr, wb_data} != expected_wb[75:0]) begin
          fail($sformatf("write-back %0d: %019x, expected %019x", wb_count, {3'b000, wb_lane_odd, wb_addr, wb_data}, expected_wb[75:0]));
        end
        if (frame_cycle != 4 + 4 * int'(wb_lane_odd) + int'(wb_addr[1:0])) begin
          fail($sformatf("write-back of lane_odd %0d slot %0d outside its write slot", wb_lane_odd, wb_addr[1:0]));
        end
        if (read_enable[wb_lane_odd]) begin
          fail("write-back and read on one track memory");
        end
        memory[wb_lane_odd][wb_addr] = wb_data;
      end
      wb_count++;
    end

    if (rst_n && result.valid) begin
      seen_result = {result.lane, result.slot, result.channel, result.amp, result.inphase};
      if (result_count >= int'(counts[2])) begin
        fail("result beyond the expected list");
      end else begin
        expected_result = expect_result[result_count];
        if (seen_result != expected_result[41:0]) begin
          fail($sformatf("result %0d: %011x, expected %011x", result_count, seen_result, expected_result[41:0]));
        end
        if (frame_cycle != 3 + 4 * int'(result.lane[0]) + int'(result.slot)) begin
          fail($sformatf("result of lane %0d slot %0d in the wrong cycle", result.lane, result.slot));
        end
      end
      result_count++;
    end

    // SRAM read data, random when nothing was read
    for (int lane = 0; lane < 2; lane++) begin
      track_rdata[lane] <= read_enable[lane] ? memory[lane][read_addr[lane]] : {$urandom, $urandom};
    end
  end

  // inputs for the cycle that starts
  always @(posedge clk) begin
    int next_frame_cycle;
    int context_index;
    int lane_odd;
    int slot;
    next_frame_cycle = (frame_cycle + 1) % 18;
    frame_cycle <= next_frame_cycle;
    cycle <= cycle + 1;

    if (next_frame_cycle == 0) begin
      current_set = -1;
      if (rst_n && next_set < int'(counts[0])) begin
        if (idle_left == 0) begin
          current_set = next_set;
          next_set = next_set + 1;
          idle_left = (next_set < int'(counts[0])) ? int'(set_control[next_set][31:28]) : 0;
        end else begin
          idle_left = idle_left - 1;
        end
      end
    end

    // invalid contexts carry random fields
    ctx_valid <= 1'b0;
    ctx_lane_odd <= 1'($urandom);
    ctx_slot <= 2'($urandom);
    ctx_pass2 <= 1'($urandom);
    ctx_channel <= 6'($urandom);
    read_enable <= '0;

    if (current_set >= 0) begin
      control = set_control[current_set];
      context_index = -1;
      if (next_frame_cycle <= 7) begin
        context_index = next_frame_cycle;
      end else if (next_frame_cycle >= 10) begin
        context_index = next_frame_cycle - 10 + 8;
      end
      if (context_index >= 0) begin
        lane_odd = (context_index % 8) / 4;
        slot = context_index % 4;
        if (control[4 * lane_odd + slot]) begin
          ctx_valid <= 1'b1;
          ctx_lane_odd <= 1'(lane_odd);
          ctx_slot <= 2'(slot);
          ctx_pass2 <= context_index >= 8;
          ctx_channel <= control[27:22];
          read_enable[lane_odd] <= 1'b1;
          read_addr[lane_odd] <= {control[27:22], 2'(slot)};
        end
      end
    end

    // composite from cycle 3, loop gains from cycle 5 of the set (ka is read in stage 6)
    if (current_set >= 0 && next_frame_cycle == 3) begin
      composite <= set_composite[current_set];
    end
    if (current_set >= 0 && next_frame_cycle == 5) begin
      kp_shift <= set_control[current_set][21:18];
      ki_shift <= set_control[current_set][17:14];
      ka_shift <= set_control[current_set][13:10];
    end
  end

  // run
  initial begin
    composite = '0;
    kp_shift = 4'd7;
    ki_shift = 4'd10;
    ka_shift = 4'd8;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    wait (next_set == int'(counts[0]));
    repeat (3 * 18) @(posedge clk);
    if (wb_count != int'(counts[1])) begin
      fail($sformatf("%0d write-backs, expected %0d", wb_count, counts[1]));
    end
    if (result_count != int'(counts[2])) begin
      fail($sformatf("%0d results, expected %0d", result_count, counts[2]));
    end
    $display("%0d sets, %0d write-backs, %0d results, %0d errors", counts[0], wb_count, result_count, errors);
    if (errors != 0) begin
      $fatal(1, "BENCH FAIL %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "BENCH FAIL watchdog");
  end

endmodule
