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

  // Functional clocks, held low while the chains shift
  localparam real CORE_HALF_PERIOD = 3.571;
  localparam real PCLK_HALF_PERIOD = 10.0;
  localparam real LANE_HALF_PERIOD = 32.5485;

  bit functional_clocks = 1'b0;

  always #(CORE_HALF_PERIOD) if (functional_clocks) core_clk = ~core_clk;
  always #(PCLK_HALF_PERIOD) if (functional_clocks) pclk = ~pclk;
  always #(LANE_HALF_PERIOD) if (functional_clocks) {lane_clk0, lane_clk2} = ~{lane_clk0, lane_clk2};
  always #(LANE_HALF_PERIOD * 1.0001) if (functional_clocks) {lane_clk1, lane_clk3} = ~{lane_clk1, lane_clk3};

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
    if ($test$plusargs("return")) begin
      functional_return();
    end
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

  // Return to functional mode
  // The chains are left holding the pattern, so every flop without a reset
  // starts functional mode from shifted data, as it would after a test. The
  // SRAMs stay empty boxes here, so no check may depend on memory contents.
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] ADDR_CNT_SETS    = 12'h080;
  localparam logic [11:0] ADDR_CNT_REALIGN = 12'h08C;

  int return_errors;

  task automatic return_fail(string text);
    $display("SCAN RETURN FAIL: %s", text);
    return_errors++;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    int waits;
    @(negedge pclk);
    paddr = address;
    pwrite = 1'b0;
    psel = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    #1;
    while (pready !== 1'b1 && waits < 64) begin
      @(negedge pclk);
      #1;
      waits++;
    end
    value = prdata;
    if (pready !== 1'b1) begin
      return_fail($sformatf("read of %03h not answered in %0d cycles", address, waits));
    end else if (pslverr !== 1'b0) begin
      return_fail($sformatf("read of %03h gave pslverr", address));
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected) begin
      return_fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, value, expected));
    end
  endtask

  // Reset release in the order of the integration notes: lanes first,
  // core_rst_n 50 ns later and presetn 50 ns after that. The reads end well
  // inside the lane timeout of 5,840 core cycles, after which the idle lanes
  // would time out and realign.
  task automatic functional_return();
    logic [31:0] id_expected;
    logic [31:0] value;
    int          polls;
    real         released_at;

    return_errors = 0;
    id_expected = 32'h4F43_0103;
    void'($value$plusargs("id=%h", id_expected));
    {lane_ctrl0, lane_ctrl1, lane_ctrl2, lane_ctrl3} = 4'hF;
    {lane_data0, lane_data1, lane_data2, lane_data3} = {4{16'h1C00}};

    #(HALF_PERIOD);
    scan_en = 1'b0;
    #(HALF_PERIOD);
    test_mode = 1'b0;
    functional_clocks = 1'b1;
    #200;

    {lane_rst_n0, lane_rst_n1, lane_rst_n2, lane_rst_n3} = 4'h0;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    #500;
    {lane_rst_n0, lane_rst_n1, lane_rst_n2, lane_rst_n3} = 4'hF;
    #50;
    core_rst_n = 1'b1;
    #50;
    @(negedge pclk);
    presetn = 1'b1;
    released_at = $realtime;

    polls = 0;
    do begin
      apb_read(ADDR_STATUS, value);
      polls++;
    end while (value[1:0] !== 2'b11 && polls < 200 && return_errors == 0);
    if (value[1:0] !== 2'b11) begin
      return_fail($sformatf("STATUS %08h, the core never showed alive and cleared", value));
    end
    $display("STATUS %08h, core alive and cleared %0.2f us after presetn", value, ($realtime - released_at) / 1000.0);

    apb_read(ADDR_ID, value);
    $display("ID %08h", value);
    if (value !== id_expected) begin
      return_fail($sformatf("ID reads %08h, expected %08h", value, id_expected));
    end
    apb_read(ADDR_CNT_REALIGN, value);
    $display("CNT_REALIGN %08h", value);
    if (value !== 32'h0) begin
      return_fail($sformatf("CNT_REALIGN reads %08h, expected 0 after the reset", value));
    end

    expect_register(ADDR_CTRL, 32'h0000_00F0, "CTRL");
    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS");
    for (int index = 0; index < 6; index++) begin
      expect_register(ADDR_CNT_SETS + 12'(4 * index), 32'h0, $sformatf("counter %0d", index));
    end
    if (irq !== 1'b0 || aud_valid !== 1'b0) begin
      return_fail($sformatf("irq %b and aud_valid %b after the reset", irq, aud_valid));
    end

    if (return_errors == 0) begin
      $display("SCAN RETURN PASS: functional mode after the shift, ID %08h, counters 0", id_expected);
    end else begin
      $display("SCAN RETURN FAIL: %0d errors", return_errors);
    end
  endtask

endmodule
