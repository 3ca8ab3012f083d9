// Carrier pipeline for lanes 2*PIPE and 2*PIPE+1, one carrier context a cycle.
// The NCO derotates the lane's composite (pass 1) or its notched composite
// (pass 2), and the amplitude and phase errors update the second-order loop.
// Pass 1 hands its rebuilt carrier to the notch and writes nothing. Pass 2
// sends its result to selection after stage 10 and drives the track write-back
// in stage 12.
module carrier_pipe #(parameter int PIPE = 0) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctx_valid,
  input  logic        ctx_lane_odd,
  input  logic [1:0]  ctx_slot,
  input  logic        ctx_pass2,
  input  logic [5:0]  ctx_channel,
  input  logic [1:0][63:0] track_rdata,
  output logic [1:0][63:0] track_q,
  input  logic [1:0][31:0] composite,
  input  logic [3:0]  cfg_loop_kp_shift, cfg_loop_ki_shift, cfg_amp_ka_shift,
  output logic        wb_valid,
  output logic        wb_lane_odd,
  output logic [7:0]  wb_addr,
  output logic [63:0] wb_data,
  output faenza_pkg::carrier_result_t result
);

  localparam logic [1:0] PIPE_LANE = 2'(PIPE);

  // context fields, index k registered at the end of stage k
  logic [9:0]              valid_q;
  logic [9:0]              pass2_q;
  logic [9:0]              lane_odd_q;
  logic [9:0][1:0]         slot_q;
  logic [9:0][5:0]         channel_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[8:0], ctx_valid};
    end
  end

  always_ff @(posedge clk) begin
    pass2_q <= {pass2_q[8:0], ctx_pass2};
    lane_odd_q <= {lane_odd_q[8:0], ctx_lane_odd};
    slot_q <= {slot_q[8:0], ctx_slot};
    channel_q <= {channel_q[8:0], ctx_channel};
  end

  // stage 1: capture at the macro pins
  always_ff @(posedge clk) begin
    track_q <= track_rdata;
  end

  // stage 2: NCO phase
  faenza_pkg::track_word_t word;
  logic [15:0]             theta_2;
  logic [15:0]             freq_2;
  logic [15:0]             integ_2;
  logic [15:0]             amp_2;

  assign word = lane_odd_q[1] ? track_q[1] : track_q[0];

  always_ff @(posedge clk) begin
    theta_2 <= word.phase + word.freq;
    freq_2 <= word.freq;
    integ_2 <= word.integ;
    amp_2 <= word.amp;
  end

  // stage 3: sine, cosine and input sample
  logic [14:0]             table_forward;
  logic [14:0]             table_mirror;
  logic [14:0]             sine_magnitude;
  logic [14:0]             cosine_magnitude;
  logic [31:0]             notched;
  logic [15:0]             sine_3;
  logic [15:0]             cosine_3;
  logic [31:0]             sample_next;
  logic [31:0]             sample_3;
  logic [31:0]             sample_inverted_3;
  logic [15:0]             theta_3;
  logic [15:0]             freq_3;
  logic [15:0]             integ_3;
  logic [15:0]             amp_3;

  sine_table u_sine_table (
    .index   (theta_2[13:6]),
    .forward (table_forward),
    .mirror  (table_mirror)
  );

  assign sine_magnitude = theta_2[14] ? table_mirror : table_forward;
  assign cosine_magnitude = theta_2[14] ? table_forward : table_mirror;

  assign sample_next = pass2_q[2] ? notched : composite[lane_odd_q[2]];

  // The sample drives all four products of stage 4, so the sine products
  // get their own copy to halve the load. The copy is held inverted, because
  // synthesis merges identical flops. Stage 7 does the same for the amplitude.
  // Negative half waves take the one's complement, which is free.
  always_ff @(posedge clk) begin
    sine_3 <= theta_2[15] ? ~{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
    cosine_3 <= (theta_2[15] ^ theta_2[14]) ? ~{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
    sample_3 <= sample_next;
    sample_inverted_3 <= ~sample_next;
    theta_3 <= theta_2;
    freq_3 <= freq_2;
    integ_3 <= integ_2;
    amp_3 <= amp_2;
  end

  // stage 4: derotation partial products
  // Each 16x16 product is split at the sine and cosine byte boundary, so a
  // stage holds a 16x8 product and the four are summed in stage 5.
  logic signed [15:0]      sample_i;
  logic signed [15:0]      sample_q;
  logic signed [15:0]      sine_sample_i;
  logic signed [15:0]      sine_sample_q;
  logic signed [7:0]       cos_high;
  logic signed [8:0]       cos_low;
  logic signed [7:0]       sin_high;
  logic signed [8:0]       sin_low;
  logic signed [23:0]      i_cos_high_4;
  logic signed [23:0]      i_cos_low_4;
  logic signed [23:0]      q_sin_high_4;
  logic signed [23:0]      q_sin_low_4;
  logic signed [23:0]      q_cos_high_4;
  logic signed [23:0]      q_cos_low_4;
  logic signed [23:0]      i_sin_high_4;
  logic signed [23:0]      i_sin_low_4;
  logic [15:0]             sine_4;
  logic [15:0]             cosine_4;
  logic [15:0]             theta_4;
  logic [15:0]             freq_4;
  logic [15:0]             integ_4;
  logic [15:0]             amp_4;

  assign sample_i = sample_3[31:16];
  assign sample_q = sample_3[15:0];
  assign sine_sample_i = ~sample_inverted_3[31:16];
  assign sine_sample_q = ~sample_inverted_3[15:0];
  assign cos_high = cosine_3[15:8];
  assign cos_low = {1'b0, cosine_3[7:0]};
  assign sin_high = sine_3[15:8];
  assign sin_low = {1'b0, sine_3[7:0]};

  always_ff @(posedge clk) begin
    i_cos_high_4 <= sample_i * cos_high;
    i_cos_low_4 <= sample_i * cos_low;
    q_sin_high_4 <= sine_sample_q * sin_high;
    q_sin_low_4 <= sine_sample_q * sin_low;
    q_cos_high_4 <= sample_q * cos_high;
    q_cos_low_4 <= sample_q * cos_low;
    i_sin_high_4 <= sine_sample_i * sin_high;
    i_sin_low_4 <= sine_sample_i * sin_low;
    sine_4 <= sine_3;
    cosine_4 <= cosine_3;
    theta_4 <= theta_3;
    freq_4 <= freq_3;
    integ_4 <= integ_3;
    amp_4 <= amp_3;
  end

  // stage 5: derotation sums, normalization shift
  logic [31:0]             derotated_i;
  logic [31:0]             derotated_q;
  logic [3:0]              norm_shift;
  logic signed [16:0]      y_i_5;
  logic signed [16:0]      y_q_5;
  logic [3:0]              norm_shift_5;
  logic [15:0]             sine_5;
  logic [15:0]             cosine_5;
  logic [15:0]             theta_5;
  logic [15:0]             freq_5;
  logic [15:0]             integ_5;
  logic [15:0]             amp_5;

  assign derotated_i = {i_cos_high_4, 8'h00} + 32'(i_cos_low_4) + {q_sin_high_4, 8'h00} + 32'(q_sin_low_4);
  assign derotated_q = {q_cos_high_4, 8'h00} + 32'(q_cos_low_4) - {i_sin_high_4, 8'h00} - 32'(i_sin_low_4);

  // The phase error is scaled by 2^(14 - lead) with lead the leading one of
  // the amplitude, held at 6 or more so that a fresh slot (amplitude 0) does
  // not get an unbounded gain.
  assign norm_shift = normalize_shift(amp_4);

  always_ff @(posedge clk) begin
    y_i_5 <= derotated_i[31:15];
    y_q_5 <= derotated_q[31:15];
    norm_shift_5 <= norm_shift;
    sine_5 <= sine_4;
    cosine_5 <= cosine_4;
    theta_5 <= theta_4;
    freq_5 <= freq_4;
    integ_5 <= integ_4;
    amp_5 <= amp_4;
  end

  // loop gains
  // The gains come from the core's configuration copy on the far side of the
  // die, so each pipeline registers its own copy. ka is used in stage 6 and kp
  // and ki in stage 7, so kp and ki are registered once more to keep all three
  // gains of a context from the configuration copy of the same cycle.
  logic [3:0]              kp_shift_q;
  logic [3:0]              ki_shift_q;
  logic [3:0]              ka_shift_q;
  logic [3:0]              kp_shift_6;
  logic [3:0]              ki_shift_6;

  always_ff @(posedge clk) begin
    kp_shift_q <= cfg_loop_kp_shift;
    ki_shift_q <= cfg_loop_ki_shift;
    ka_shift_q <= cfg_amp_ka_shift;
    kp_shift_6 <= kp_shift_q;
    ki_shift_6 <= ki_shift_q;
  end

  // stage 6: amplitude step and normalized phase error
  // The ka shift is done here, a stage ahead of its add, to keep it off the
  // path through the amplitude add and clamp of stage 7.
  logic signed [24:0]      scaled_q;
  logic signed [17:0]      amp_error;
  logic signed [15:0]      phase_error_6;
  logic signed [18:0]      amp_step_6;
  logic [15:0]             inphase_6;
  logic [15:0]             sine_6;
  logic [15:0]             cosine_6;
  logic [15:0]             theta_6;
  logic [15:0]             freq_6;
  logic [15:0]             integ_6;
  logic [15:0]             amp_6;

  assign scaled_q = 25'(y_q_5) <<< norm_shift_5;

  // Both operands are cast to 18 bits first. Without the casts y_i_5 is
  // zero-extended and every negative sample gives a wrong error.
  assign amp_error = 18'(y_i_5) - 18'(amp_5);

  always_ff @(posedge clk) begin
    phase_error_6 <= saturate_25(scaled_q);
    amp_step_6 <= signed'({amp_error, 1'b0}) >>> ka_shift_q;
    inphase_6 <= saturate_25(25'(y_i_5));
    sine_6 <= sine_5;
    cosine_6 <= cosine_5;
    theta_6 <= theta_5;
    freq_6 <= freq_5;
    integ_6 <= integ_5;
    amp_6 <= amp_5;
  end

  // stage 7: new amplitude, loop steps
  // Each gain is an arithmetic right shift rounded half up, so the bit below
  // the shifted value goes in as a carry. {freq, integ} is one 32-bit
  // frequency integrator, added here in its low half and in stage 8 in its
  // high half, and the proportional path goes to the phase in stage 8.
  logic signed [16:0]      phase_step;
  logic signed [28:0]      frequency_step;
  logic signed [19:0]      amp_sum;
  logic [16:0]             integ_sum;
  logic [15:0]             amp_next;
  logic [15:0]             amp_7;
  logic [14:0]             amp_inverted_7;
  logic [15:0]             integ_7;
  logic                    integ_carry_7;
  logic [11:0]             frequency_step_7;
  logic [16:0]             phase_step_7;
  logic [15:0]             theta_7;
  logic [15:0]             freq_7;
  logic [15:0]             inphase_7;
  logic [15:0]             sine_7;
  logic [15:0]             cosine_7;

  assign phase_step = signed'({phase_error_6, 1'b0}) >>> kp_shift_6;
  assign frequency_step = signed'({phase_error_6, 13'h0000}) >>> ki_shift_6;

  assign amp_sum = 20'(amp_6) + 20'(signed'(amp_step_6[18:1])) + 20'(amp_step_6[0]);
  assign integ_sum = 17'(integ_6) + 17'(frequency_step[16:1]) + 17'(frequency_step[0]);

  assign amp_next = amp_sum[19] ? 16'd0 : (amp_sum > 20'sd32767) ? 16'd32767 : amp_sum[15:0];

  // inverted copy for the sine rebuild, as in stage 3
  always_ff @(posedge clk) begin
    amp_7 <= amp_next;
    amp_inverted_7 <= ~amp_next[14:0];
    integ_7 <= integ_sum[15:0];
    integ_carry_7 <= integ_sum[16];
    frequency_step_7 <= frequency_step[28:17];
    phase_step_7 <= phase_step;
    theta_7 <= theta_6;
    freq_7 <= freq_6;
    inphase_7 <= inphase_6;
    sine_7 <= sine_6;
    cosine_7 <= cosine_6;
  end

  // stage 8: rebuild partial products, loop high half
  logic signed [15:0]      rebuild_amp;
  logic signed [15:0]      sine_rebuild_amp;
  logic signed [7:0]       rebuild_cos_high;
  logic signed [8:0]       rebuild_cos_low;
  logic signed [7:0]       rebuild_sin_high;
  logic signed [8:0]       rebuild_sin_low;
  logic signed [23:0]      cos_high_8;
  logic signed [23:0]      cos_low_8;
  logic signed [23:0]      sin_high_8;
  logic signed [23:0]      sin_low_8;
  logic [15:0]             phase_8;
  logic [15:0]             freq_8;
  logic [15:0]             integ_8;
  logic [15:0]             amp_8;
  logic [15:0]             inphase_8;

  assign rebuild_amp = {1'b0, amp_7[14:0]};
  assign sine_rebuild_amp = {1'b0, ~amp_inverted_7};
  assign rebuild_cos_high = cosine_7[15:8];
  assign rebuild_cos_low = {1'b0, cosine_7[7:0]};
  assign rebuild_sin_high = sine_7[15:8];
  assign rebuild_sin_low = {1'b0, sine_7[7:0]};

  always_ff @(posedge clk) begin
    cos_high_8 <= rebuild_amp * rebuild_cos_high;
    cos_low_8 <= rebuild_amp * rebuild_cos_low;
    sin_high_8 <= sine_rebuild_amp * rebuild_sin_high;
    sin_low_8 <= sine_rebuild_amp * rebuild_sin_low;
    phase_8 <= theta_7 + phase_step_7[16:1] + 16'(phase_step_7[0]);
    freq_8 <= freq_7 + 16'(signed'(frequency_step_7)) + 16'(integ_carry_7);
    integ_8 <= integ_7;
    amp_8 <= amp_7;
    inphase_8 <= inphase_7;
  end

  // stage 9: notch for pass 1, stage 2 and 3 read for pass 2
  logic [15:0]             phase_9;
  logic [15:0]             freq_9;
  logic [15:0]             integ_9;
  logic [15:0]             amp_9;
  logic [15:0]             inphase_9;

  notch u_notch (
    .clk              (clk),
    .rst_n            (rst_n),
    .composite        (composite),
    .carrier_valid    (valid_q[8] & ~pass2_q[8]),
    .carrier_lane_odd (lane_odd_q[8]),
    .carrier_slot     (slot_q[8]),
    .cos_high_product (cos_high_8),
    .cos_low_product  (cos_low_8),
    .sin_high_product (sin_high_8),
    .sin_low_product  (sin_low_8),
    .read_lane_odd    (lane_odd_q[1]),
    .read_slot        (slot_q[1]),
    .notched          (notched)
  );

  always_ff @(posedge clk) begin
    phase_9 <= phase_8;
    freq_9 <= freq_8;
    integ_9 <= integ_8;
    amp_9 <= amp_8;
    inphase_9 <= inphase_8;
  end

  // stage 10: result to selection
  logic                    result_valid;
  logic                    result_lane_odd;
  logic [1:0]              result_slot;
  logic [5:0]              result_channel;
  logic [15:0]             result_amp;
  logic [15:0]             result_inphase;
  logic [15:0]             phase_10;
  logic [15:0]             freq_10;
  logic [15:0]             integ_10;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_q[9] & pass2_q[9];
    end
  end

  always_ff @(posedge clk) begin
    result_lane_odd <= lane_odd_q[9];
    result_slot <= slot_q[9];
    result_channel <= channel_q[9];
    result_amp <= amp_9;
    result_inphase <= inphase_9;
    phase_10 <= phase_9;
    freq_10 <= freq_9;
    integ_10 <= integ_9;
  end

  assign result.valid = result_valid;
  assign result.lane = {PIPE_LANE[0], result_lane_odd};
  assign result.slot = result_slot;
  assign result.channel = result_channel;
  assign result.amp = result_amp;
  assign result.inphase = result_inphase;

  // stage 11: write-back registers, driven to the track memory in stage 12
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    wb_lane_odd <= result_lane_odd;
    wb_addr <= {result_channel, result_slot};
    wb_data <= {phase_10, freq_10, integ_10, result_amp};
  end

  function automatic logic [3:0] normalize_shift(input logic [15:0] amp);
    logic [3:0] shift;
    shift = 4'd8;
    for (int bit_index = 7; bit_index < 15; bit_index++) begin
      if (amp[bit_index]) begin
        shift = 4'(14 - bit_index);
      end
    end
    if (amp[15]) begin
      shift = 4'd0;
    end
    return shift;
  endfunction

  function automatic logic [15:0] saturate_25(input logic signed [24:0] value);
    if (value > 25'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -25'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule
