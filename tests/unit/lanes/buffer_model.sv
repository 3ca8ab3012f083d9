// Behavioural two-port 256x32 buffer with the macro's read timing
module buffer_model (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] memory [256];

  initial begin
    for (int i = 0; i < 256; i++) begin
      memory[i] = 32'hBAD0_0000 | i;
    end
  end

  always @(posedge wr_clk) begin
    if (wr_en) begin
      memory[wr_addr] <= wr_data;
    end
  end

  // Read data is valid only in the cycle after the read, so a capture one
  // cycle late picks up junk and fails the tag checks.
  always @(posedge rd_clk) begin
    if (rd_en) begin
      rd_data <= memory[rd_addr];
    end else begin
      rd_data <= $urandom();
    end
  end

endmodule
