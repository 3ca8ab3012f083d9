// Binary and Gray pointer pair that moves one Gray step per enabled cycle
module gray_pointer #(
  parameter int WIDTH = 9
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             step,
  output logic [WIDTH-1:0] binary,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] binary_next;

  assign binary_next = binary + 1'b1;

  // The Gray value is a register of its own, so every bus bit leaving the
  // domain is a plain flop output.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      binary <= '0;
      gray <= '0;
    end else if (step) begin
      binary <= binary_next;
      gray <= binary_next ^ (binary_next >> 1);
    end
  end

endmodule
