// Reciprocal of the normalized carrier amplitude, 256 / m for 64 intervals of m in [1, 2)
module reciprocal_table (
  input  logic [5:0] index,
  output logic [7:0] value
);

  // value at the middle of each interval, rounded, listed from entry 63 down to entry 0
  localparam logic [511:0] RECIPROCAL = {
    8'd129, 8'd130, 8'd131, 8'd132, 8'd133, 8'd134, 8'd135, 8'd136,
    8'd137, 8'd138, 8'd139, 8'd141, 8'd142, 8'd143, 8'd144, 8'd146,
    8'd147, 8'd148, 8'd150, 8'd151, 8'd152, 8'd154, 8'd155, 8'd157,
    8'd158, 8'd160, 8'd161, 8'd163, 8'd165, 8'd166, 8'd168, 8'd170,
    8'd172, 8'd173, 8'd175, 8'd177, 8'd179, 8'd181, 8'd183, 8'd185,
    8'd187, 8'd189, 8'd192, 8'd194, 8'd196, 8'd199, 8'd201, 8'd204,
    8'd206, 8'd209, 8'd211, 8'd214, 8'd217, 8'd220, 8'd223, 8'd226,
    8'd229, 8'd232, 8'd236, 8'd239, 8'd243, 8'd246, 8'd250, 8'd254
  };

  assign value = RECIPROCAL[8 * index +: 8];

endmodule
