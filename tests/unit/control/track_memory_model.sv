// Behavioural track memory for the control testbenches
module track_memory_model (
  input  logic        clk,
  input  logic        en,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  logic [63:0] mem [256];

  // The output is scrambled on a write, so nothing may rely on it holding.
  always_ff @(posedge clk) begin
    if (en) begin
      if (write) begin
        mem[addr] <= wr_data;
        rd_data   <= ~wr_data;
      end else begin
        rd_data <= mem[addr];
      end
    end
  end

endmodule
