// Synchronous AM detection with the tracked carrier level as AGC reference.
//
// The audio is (inphase - amp) / amp in Q2.14. We shift the difference up by the leading zeros of
// the amplitude, which leaves only the reciprocal of the amplitude mantissa to apply, and that
// comes from a table. The product is formed in two halves, summed and saturated, and the word is
// ready three cycles after start.
module am_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        locked,
  input  logic [15:0] amp,
  input  logic [15:0] inphase,
  input  logic [1:0]  lane,
  input  logic [5:0]  channel,
  output logic        done,
  output logic [31:0] word
);

  // stage tokens
  logic [2:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[1:0], start};
    end
  end

  assign done = stage[2];

  // normalize
  logic [15:0] normal;
  logic [3:0]  leading_zeros;

  always_comb begin
    normal = amp;
    leading_zeros = 4'd0;
    if (normal[15:8] == 8'd0) begin
      normal = normal << 8;
      leading_zeros[3] = 1'b1;
    end
    if (normal[15:12] == 4'd0) begin
      normal = normal << 4;
      leading_zeros[2] = 1'b1;
    end
    if (normal[15:14] == 2'd0) begin
      normal = normal << 2;
      leading_zeros[1] = 1'b1;
    end
    if (normal[15] == 1'b0) begin
      normal = normal << 1;
      leading_zeros[0] = 1'b1;
    end
  end

  logic [7:0] reciprocal_value;

  reciprocal_table u_reciprocal (
    .index (normal[14:9]),
    .value (reciprocal_value)
  );

  // stage 1: difference, shift, reciprocal and word fields
  // Without a locked carrier the difference is forced to zero, so the audio comes out as 0.
  logic signed [17:0] difference;
  logic [3:0]         shift;
  logic [7:0]         reciprocal;
  logic [7:0]         quality;
  logic [1:0]         word_lane;
  logic [5:0]         word_channel;

  always_ff @(posedge clk) begin
    if (start) begin
      difference <= locked ? ($signed({{2{inphase[15]}}, inphase}) - $signed({2'b00, amp})) : 18'sd0;
      shift <= leading_zeros;
      reciprocal <= reciprocal_value;
      quality <= locked ? {1'b1, ~leading_zeros, normal[14:12]} : 8'd0;
      word_lane <= locked ? lane : 2'd0;
      word_channel <= channel;
    end
  end

  // stage 2: difference shifted by the leading zeros
  // The shift is clamped to 18 bits. A clamped value gives at least 2^17 * 129 / 512 in
  // magnitude, beyond the audio range, so the clamp never changes a word.
  logic signed [17:0] shifted;
  logic               clamped;
  logic signed [17:0] scaled;

  always_comb begin
    shifted = difference;
    clamped = 1'b0;
    if (shift[3]) begin
      clamped = clamped | (shifted[17:9] != {9{shifted[17]}});
      shifted = shifted <<< 8;
    end
    if (shift[2]) begin
      clamped = clamped | (shifted[17:13] != {5{shifted[17]}});
      shifted = shifted <<< 4;
    end
    if (shift[1]) begin
      clamped = clamped | (shifted[17:15] != {3{shifted[17]}});
      shifted = shifted <<< 2;
    end
    if (shift[0]) begin
      clamped = clamped | (shifted[17:16] != {2{shifted[17]}});
      shifted = shifted <<< 1;
    end
    if (clamped) begin
      shifted = {difference[17], {17{~difference[17]}}};
    end
  end

  always_ff @(posedge clk) begin
    if (stage[0]) begin
      scaled <= shifted;
    end
  end

  // stage 3: partial products
  logic signed [21:0] product_high;
  logic signed [21:0] product_low;

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      product_high <= scaled * $signed({1'b0, reciprocal[7:4]});
      product_low <= scaled * $signed({1'b0, reciprocal[3:0]});
    end
  end

  // product sum and saturation
  logic signed [25:0] product;
  logic [15:0]        audio;

  assign product = (product_high <<< 4) + 26'(product_low);
  assign audio = (product[25] != product[24]) ? {product[25], {15{~product[25]}}} : product[24:9];

  assign word = {quality, word_lane, word_channel, audio};

endmodule
