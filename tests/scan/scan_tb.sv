// Scan flush through every chain of a faenza_ocr netlist in shift mode
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 4096;
  localparam real HALF_PERIOD = 20.0;

  // Ports
  logic        aud_ready = 1'b0;
  logic        aud_valid;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        irq;
  logic        lane_clk0 = 1'b0;
  logic        lane_clk1 = 1'b0;
  logic        lane_clk2 = 1'b0;
  logic        lane_clk3 = 1'b0;
  logic        lane_ctrl0 = 1'b0;
  logic        lane_ctrl1 = 1'b0;
  logic        lane_ctrl2 = 1'b0;
  logic        lane_ctrl3 = 1'b0;
  logic        lane_rst_n0 = 1'b1;
  logic        lane_rst_n1 = 1'b1;
  logic        lane_rst_n2 = 1'b1;
  logic        lane_rst_n3 = 1'b1;
  logic        pclk = 1'b0;
  logic        penable = 1'b0;
  logic        pready;
  logic        presetn = 1'b1;
  logic        psel = 1'b0;
  logic        pslverr;
  logic        pwrite = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [31:0] aud_data;
  logic [15:0] lane_data0 = '0;
  logic [15:0] lane_data1 = '0;
  logic [15:0] lane_data2 = '0;
  logic [15:0] lane_data3 = '0;
  logic [11:0] paddr = '0;
  logic [31:0] prdata;
  logic [31:0] pwdata = '0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  faenza_ocr dut (.*);

  // Chain list from the tracer
  int length [CHAINS];
  int inverts [CHAINS];
  int cycles;

  function automatic string read_chains();
    string path;
    int stream;
    int index;
    int flops;
    int latches;
    int inverted;
    bit listed [CHAINS];

    if (!$value$plusargs("chains=%s", path)) begin
      return "no +chains=FILE";
    end
    stream = $fopen(path, "r");
    if (stream == 0) begin
      return $sformatf("can't open %s", path);
    end
    cycles = 0;
    while ($fscanf(stream, "%d %d %d %d\n", index, flops, latches, inverted) == 4) begin
      if (index < 0 || index >= CHAINS || flops < 1 || flops + MARGIN > MAX_CYCLES) begin
        return $sformatf("bad line in %s: %0d %0d %0d %0d", path, index, flops, latches, inverted);
      end
      length[index] = flops;
      inverts[index] = inverted;
      listed[index] = 1'b1;
      cycles = (flops + MARGIN > cycles) ? flops + MARGIN : cycles;
    end
    $fclose(stream);
    foreach (listed[chain]) begin
      if (!listed[chain]) begin
        return $sformatf("chain %0d missing from %s", chain, path);
      end
    end
    return "";
  endfunction

  // Patterns
  // Each chain gets its own pseudo-random stream, so a chain that shows another chain's bits, or
  // its own bits a cycle early or late, can't match by chance.
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  function automatic logic [31:0] next_state(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1d87_2b41 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        state = next_state(state);
        sent[chain][cycle] = state[31];
      end
    end
  end

  // Shift
  // The chains are sampled and driven while scan_clk is low, so bit n enters on rising edge n + 1
  // and leaves a chain of L flops after rising edge n + L.
  initial begin
    string problem;
    problem = read_chains();
    if (problem != "") begin
      $display("SCAN FAIL: %s", problem);
      $finish;
    end
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(HALF_PERIOD - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = sent[chain][cycle];
      end
      #1.0 scan_clk = 1'b1;
      #(HALF_PERIOD) scan_clk = 1'b0;
    end
    check();
    $finish;
  end

  // Check
  // On a mismatch the bench looks for the latency at which the stream does come out, plain or
  // inverted, to tell a short or long chain from a cut one.
  function automatic bit stream_matches(int chain, int delay, bit flip);
    if (cycles - delay < 16) begin
      return 1'b0;
    end
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ flip)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check();
    int errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit flip = inverts[chain] != 0;
      bit located = 1'b0;
      if (stream_matches(chain, length[chain], flip)) begin
        $display("chain %0d: %0d flops, pattern out after exactly %0d cycles", chain, length[chain], length[chain]);
        continue;
      end
      errors++;
      for (int delay = 0; delay < cycles && !located; delay++) begin
        for (int other = 0; other < 2 && !located; other++) begin
          if (stream_matches(chain, delay, other != 0)) begin
            if ((other != 0) != flip) begin
              $display("SCAN FAIL chain %0d: pattern out inverted after %0d cycles, expected %0d", chain, delay,
                       length[chain]);
            end else begin
              $display("SCAN FAIL chain %0d: pattern out after %0d cycles, expected %0d", chain, delay,
                       length[chain]);
            end
            located = 1'b1;
          end
        end
      end
      if (!located) begin
        for (int cycle = length[chain]; cycle < cycles; cycle++) begin
          if (seen[chain][cycle] !== (sent[chain][cycle - length[chain]] ^ flip)) begin
            $display("SCAN FAIL chain %0d: pattern never comes out, first wrong bit at cycle %0d", chain, cycle);
            break;
          end
        end
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", errors, CHAINS);
    end
  endtask

endmodule
