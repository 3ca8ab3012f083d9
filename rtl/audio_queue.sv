// Output word queue with the head entry driving the stream port.
//
// Entry 0 is the head and drives the port straight from its flops. A word taken from the head
// moves every other entry down by one, and a new word goes into the first entry that is free
// after that move. The fill state is a thermometer code, so entry i holds a word when filled[i]
// is set.
module audio_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [31:0] push_data,
  output logic [31:0] head_data,
  output logic        head_valid,
  input  logic        head_ready,
  output logic        drop
);

  logic [DEPTH-1:0]       filled;
  logic [DEPTH-1:0][31:0] entry;
  logic [DEPTH-1:0][31:0] entry_above;
  logic [DEPTH:0]         filled_above;
  logic [DEPTH:0]         filled_below;
  logic [DEPTH-1:0]       hold_target;
  logic [DEPTH-1:0]       pop_target;
  logic [DEPTH-1:0]       take_push;
  logic                   pop;

  assign head_data = entry[0];
  assign head_valid = filled[0];
  assign pop = filled[0] & head_ready;

  // free entry for a new word, without and with a word leaving
  // Both are decoded from flops, so head_ready only selects between them late in the cycle.
  assign filled_above = {1'b0, filled};
  assign filled_below = {filled, 1'b1};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      hold_target[i] = ~filled[i] & filled_below[i];
      pop_target[i] = filled[i] & ~filled_above[i+1];
      take_push[i] = push & (pop ? pop_target[i] : hold_target[i]);
    end
  end

  // fill state, a full queue drops the new word unless the head leaves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
      drop <= 1'b0;
    end else begin
      drop <= push & filled[DEPTH-1] & ~pop;
      if (pop) begin
        if (!push) begin
          filled <= {1'b0, filled[DEPTH-1:1]};
        end
      end else if (push) begin
        filled <= {filled[DEPTH-2:0], 1'b1};
      end
    end
  end

  // entries, the last one keeps its stale word when it empties
  assign entry_above = {entry[DEPTH-1], entry[DEPTH-1:1]};

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (take_push[i]) begin
        entry[i] <= push_data;
      end else if (pop) begin
        entry[i] <= entry_above[i];
      end
    end
  end

endmodule
