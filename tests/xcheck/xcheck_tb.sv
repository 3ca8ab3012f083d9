// Four-state reset check of the control outputs
`timescale 1ns/1ps
module xcheck_tb;

  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic [3:0] lane_clk = 4'b0;
  logic core_rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [3:0] lane_rst_n = 4'hF;
  logic [15:0] lane_data = 16'h1C00;
  logic aud_ready = 1'b1;
  logic [11:0] paddr = 12'h000;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = 32'h0;
  logic [31:0] aud_data;
  logic aud_valid;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic [7:0] scan_out;
  int errors = 0;
  int checked = 0;
  string skipped;

  always #3.571 core_clk = ~core_clk;
  always #10 pclk = ~pclk;
  always #32.5485 lane_clk[0] = ~lane_clk[0];
  always #32.5452 lane_clk[1] = ~lane_clk[1];
  always #32.5519 lane_clk[2] = ~lane_clk[2];
  always #32.5470 lane_clk[3] = ~lane_clk[3];

  faenza_ocr dut (
    .lane_clk0 (lane_clk[0]), .lane_rst_n0 (lane_rst_n[0]), .lane_data0 (lane_data), .lane_ctrl0 (1'b1),
    .lane_clk1 (lane_clk[1]), .lane_rst_n1 (lane_rst_n[1]), .lane_data1 (lane_data), .lane_ctrl1 (1'b1),
    .lane_clk2 (lane_clk[2]), .lane_rst_n2 (lane_rst_n[2]), .lane_data2 (lane_data), .lane_ctrl2 (1'b1),
    .lane_clk3 (lane_clk[3]), .lane_rst_n3 (lane_rst_n[3]), .lane_data3 (lane_data), .lane_ctrl3 (1'b1),
    .core_clk (core_clk), .core_rst_n (core_rst_n),
    .aud_data (aud_data), .aud_valid (aud_valid), .aud_ready (aud_ready),
    .pclk (pclk), .presetn (presetn), .paddr (paddr), .psel (psel), .penable (penable),
    .pwrite (pwrite), .pwdata (pwdata), .prdata (prdata), .pready (pready), .pslverr (pslverr), .irq (irq),
    .scan_clk (scan_clk), .test_mode (1'b0), .scan_en (1'b0), .scan_in (8'h00), .scan_out (scan_out)
  );

  // reset pulse, with one domain left out on request
  initial begin
    if (!$value$plusargs("skip_reset=%s", skipped)) skipped = "none";
    #20;
    if (skipped != "core") core_rst_n = 1'b0;
    if (skipped != "apb") presetn = 1'b0;
    if (skipped != "lane") lane_rst_n = 4'h0;
    #180;
    core_rst_n = 1'b1;
    presetn = 1'b1;
    lane_rst_n = 4'hF;
  end

  // control outputs after every domain has had ten cycles out of reset
  always @(posedge core_clk) begin
    if ($time > 1200) begin
      checked = checked + 1;
      if ($isunknown(aud_valid)) begin
        errors = errors + 1;
        if (errors < 5) $display("unknown aud_valid at %0t", $time);
      end
      if ($isunknown(scan_out)) begin
        errors = errors + 1;
        if (errors < 5) $display("unknown scan_out at %0t", $time);
      end
    end
  end

  always @(posedge pclk) begin
    if ($time > 1200) begin
      if ($isunknown({pready, pslverr, irq})) begin
        errors = errors + 1;
        if (errors < 5) $display("unknown APB control output at %0t: pready %b pslverr %b irq %b", $time, pready, pslverr, irq);
      end
    end
  end

  // one register read to see that the bank answers
  initial begin
    #2000;
    @(posedge pclk);
    paddr <= 12'h000;
    psel <= 1'b1;
    @(posedge pclk);
    penable <= 1'b1;
    @(posedge pclk);
    while (pready !== 1'b1 && $time < 4000) @(posedge pclk);
    if ($isunknown(prdata)) begin
      errors = errors + 1;
      $display("unknown prdata on a read of ID");
    end
    psel <= 1'b0;
    penable <= 1'b0;
  end

  initial begin
    #60000;
    if (checked == 0) errors = errors + 1;
    if (errors == 0) $display("XCHECK PASS %0d cycles", checked);
    else $display("XCHECK FAIL %0d unknown outputs", errors);
    $finish;
  end

endmodule
