// Notch for the two lanes of one carrier pipeline. Each valid pass-1 context
// hands over its rebuilt carrier as partial products at stage 9; we subtract
// it from the lane's running cancelled composite and keep it, negated, in the
// carrier store. A pass-2 context reads its own carrier from the store at
// stage 2 and adds it to the cancelled composite at stage 3.
module notch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0][31:0] composite,
  // rebuilt carrier, stage 9
  input  logic             carrier_valid,
  input  logic             carrier_lane_odd,
  input  logic [1:0]       carrier_slot,
  input  logic [23:0]      cos_high_product,
  input  logic [23:0]      cos_low_product,
  input  logic [23:0]      sin_high_product,
  input  logic [23:0]      sin_low_product,
  // pass-2 read, stage 2
  input  logic             read_lane_odd,
  input  logic [1:0]       read_slot,
  output logic [31:0]      notched
);

  localparam logic signed [32:0] HALF = 33'sd16384;

  logic [1:0][2:0]         recent_hits;
  logic signed [17:0]      cancelled_i [2];
  logic signed [17:0]      cancelled_q [2];
  logic signed [15:0]      store_i [2][4];
  logic signed [15:0]      store_q [2][4];

  logic                    first;
  logic [31:0]             lane_composite;
  logic signed [15:0]      composite_i;
  logic signed [15:0]      composite_q;
  logic signed [17:0]      base_i;
  logic signed [17:0]      base_q;
  logic signed [32:0]      product_i;
  logic signed [32:0]      product_q;
  logic signed [32:0]      cancel_sum_i;
  logic signed [32:0]      cancel_sum_q;
  logic signed [32:0]      negated_sum_i;
  logic signed [32:0]      negated_sum_q;
  logic                    read_cleared;
  logic                    own_lane_odd;
  logic signed [15:0]      own_store_i;
  logic signed [15:0]      own_store_q;
  logic signed [17:0]      own_i;
  logic signed [17:0]      own_q;

  // group start
  // Pass-1 contexts of one lane come in consecutive cycles and groups of the
  // same lane are at least 14 cycles apart, so a valid context with no hit of
  // its lane in the last three cycles starts a new set. We key on this rather
  // than on slot 0 because slot 0 may be disabled.
  assign first = ~|recent_hits[carrier_lane_odd];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_hits <= '0;
    end else begin
      recent_hits[0] <= {recent_hits[0][1:0], carrier_valid & ~carrier_lane_odd};
      recent_hits[1] <= {recent_hits[1][1:0], carrier_valid & carrier_lane_odd};
    end
  end

  // running cancelled composite
  assign lane_composite = carrier_lane_odd ? composite[1] : composite[0];
  assign composite_i = lane_composite[31:16];
  assign composite_q = lane_composite[15:0];
  assign base_i = first ? 18'(composite_i) : cancelled_i[carrier_lane_odd];
  assign base_q = first ? 18'(composite_q) : cancelled_q[carrier_lane_odd];

  assign product_i = {cos_high_product[23], cos_high_product, 8'h00};
  assign product_q = {sin_high_product[23], sin_high_product, 8'h00};

  // The carrier is kept negated and rounded as floor((2^14 - product) / 2^15),
  // so that the running sum takes it in one carry-save add with no second carry chain.
  // Both partial products go into each sum directly. A shared product sum
  // would put two carry chains in series.
  assign cancel_sum_i = {base_i, 15'h0000} + HALF - product_i - 33'(signed'(cos_low_product));
  assign cancel_sum_q = {base_q, 15'h0000} + HALF - product_q - 33'(signed'(sin_low_product));
  assign negated_sum_i = HALF - product_i - 33'(signed'(cos_low_product));
  assign negated_sum_q = HALF - product_q - 33'(signed'(sin_low_product));

  always_ff @(posedge clk) begin
    if (carrier_valid) begin
      cancelled_i[carrier_lane_odd] <= cancel_sum_i[32:15];
      cancelled_q[carrier_lane_odd] <= cancel_sum_q[32:15];
      for (int slot = 0; slot < 4; slot++) begin
        if (slot == int'(carrier_slot)) begin
          store_i[carrier_lane_odd][slot] <= negated_sum_i[30:15];
          store_q[carrier_lane_odd][slot] <= negated_sum_q[30:15];
        end else if (first) begin
          store_i[carrier_lane_odd][slot] <= '0;
          store_q[carrier_lane_odd][slot] <= '0;
        end
      end
    end
  end

  // pass-2 own carrier
  // The store entry is read a cycle early, so a clear by a new set's first
  // context in the same cycle is forwarded. A write to the entry cannot
  // coincide, because the pass-1 context of the slot wrote it three cycles
  // before.
  assign read_cleared = carrier_valid & first & (carrier_lane_odd == read_lane_odd) & (carrier_slot != read_slot);

  always_ff @(posedge clk) begin
    own_lane_odd <= read_lane_odd;
    own_store_i <= read_cleared ? '0 : store_i[read_lane_odd][read_slot];
    own_store_q <= read_cleared ? '0 : store_q[read_lane_odd][read_slot];
  end

  // pass-2 input
  assign own_i = cancelled_i[own_lane_odd] - 18'(own_store_i);
  assign own_q = cancelled_q[own_lane_odd] - 18'(own_store_q);

  assign notched[31:16] = saturate(own_i);
  assign notched[15:0] = saturate(own_q);

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule
