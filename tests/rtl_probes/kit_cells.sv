// Functional models of the two kit cells that the RTL instantiates, from their Liberty functions

module sg13g2_mux2_2 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire S
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  logic enable_q;

  always_latch begin
    if (!CLK) begin
      enable_q = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule
