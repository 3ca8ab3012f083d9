// Choice of one carrier per channel, its AM detection and the audio output queue.
//
// The first valid result of a set opens a window of eight cycles, which holds every result of the
// set. In the window we keep the strongest locked carrier of each pipeline and catch the carrier
// kept for this channel last time. After it closes, the kept carrier stays chosen unless the
// strongest one exceeds it by the hysteresis margin. The choice is stored per channel and the
// chosen carrier goes through the detector into the queue.
module carrier_select (
  input  logic        clk,
  input  logic        rst_n,
  input  faenza_pkg::carrier_result_t [1:0] result,
  input  logic [3:0]  active_lanes,
  input  logic [15:0] cfg_slot_enable,
  input  logic [15:0] cfg_lock_threshold,
  input  logic [7:0]  cfg_hyst_margin,
  output logic [31:0] aud_data,
  output logic        aud_valid,
  input  logic        aud_ready,
  output logic        ev_drop
);

  localparam int WINDOW_CYCLES = 8;

  // result capture
  logic [1:0]       in_valid;
  logic [1:0][1:0]  in_lane;
  logic [1:0][1:0]  in_slot;
  logic [1:0][5:0]  in_channel;
  logic [1:0][15:0] in_amp;
  logic [1:0][15:0] in_inphase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= {result[1].valid, result[0].valid};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      in_lane[p] <= result[p].lane;
      in_slot[p] <= result[p].slot;
      in_channel[p] <= result[p].channel;
      in_amp[p] <= result[p].amp;
      in_inphase[p] <= result[p].inphase;
    end
  end

  // set window
  logic [2:0] window_count;
  logic       window_first;
  logic       window_last;

  assign window_first = (in_valid != 2'b00) & (window_count == 3'd0);
  assign window_last = window_count == 3'(WINDOW_CYCLES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
    end else if (window_first | (window_count != 3'd0)) begin
      window_count <= window_count + 3'd1;
    end
  end

  logic [5:0] set_channel;

  always_ff @(posedge clk) begin
    if (window_first) begin
      set_channel <= in_valid[0] ? in_channel[0] : in_channel[1];
    end
  end

  // lock test
  logic [1:0] locked;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      locked[p] = in_valid[p] & cfg_slot_enable[{in_lane[p], in_slot[p]}] & active_lanes[in_lane[p]] & (in_amp[p] > cfg_lock_threshold);
    end
  end

  // choice store, one entry per channel
  logic [63:0]      choice_valid;
  logic [63:0][1:0] choice_lane;
  logic [63:0][1:0] choice_slot;
  logic             store_write;
  logic [1:0]       store_lane;
  logic [1:0]       store_slot;

  // choice lookup, registered beside the result
  // A store write can meet the first result of the next set when a channel comes back at once,
  // so the lookup takes the written entry in that case.
  logic [5:0] arriving_channel;
  logic       lookup_valid;
  logic [1:0] lookup_lane;
  logic [1:0] lookup_slot;

  assign arriving_channel = result[0].valid ? result[0].channel : result[1].channel;

  always_ff @(posedge clk) begin
    if (store_write & (set_channel == arriving_channel)) begin
      lookup_valid <= 1'b1;
      lookup_lane <= store_lane;
      lookup_slot <= store_slot;
    end else begin
      lookup_valid <= choice_valid[arriving_channel];
      lookup_lane <= choice_lane[arriving_channel];
      lookup_slot <= choice_slot[arriving_channel];
    end
  end

  // strongest locked carrier per pipeline
  // Ties go to the lower lane and then the lower slot, so the key carries their inverses below
  // the amplitude and the result order within the set does not matter.
  logic [1:0]       best_valid;
  logic [1:0][15:0] best_amp;
  logic [1:0][15:0] best_inphase;
  logic [1:0][1:0]  best_lane;
  logic [1:0][1:0]  best_slot;
  logic [1:0][19:0] in_key;
  logic [1:0][19:0] best_key;
  logic [1:0]       take;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      in_key[p] = {in_amp[p], ~in_lane[p], ~in_slot[p]};
      best_key[p] = {best_amp[p], ~best_lane[p], ~best_slot[p]};
      take[p] = locked[p] & (window_first | ~best_valid[p] | (in_key[p] > best_key[p]));
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      best_valid[p] <= take[p] | (best_valid[p] & ~window_first);
      if (take[p]) begin
        best_amp[p] <= in_amp[p];
        best_inphase[p] <= in_inphase[p];
        best_lane[p] <= in_lane[p];
        best_slot[p] <= in_slot[p];
      end
    end
  end

  // kept carrier of this channel, if it is locked in this set
  logic [1:0]  hit;
  logic        kept_found;
  logic [15:0] kept_amp;
  logic [15:0] kept_inphase;
  logic [1:0]  kept_lane;
  logic [1:0]  kept_slot;
  logic        hit_pipe;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      hit[p] = locked[p] & lookup_valid & (in_lane[p] == lookup_lane) & (in_slot[p] == lookup_slot);
    end
  end

  assign hit_pipe = ~hit[0];

  always_ff @(posedge clk) begin
    kept_found <= (hit != 2'b00) | (kept_found & ~window_first);
    if (hit != 2'b00) begin
      kept_amp <= in_amp[hit_pipe];
      kept_inphase <= in_inphase[hit_pipe];
      kept_lane <= in_lane[hit_pipe];
      kept_slot <= in_slot[hit_pipe];
    end
  end

  // decision stage tokens
  // The registers of one set are not held against the next one. Sets come at least 18 cycles
  // apart and a window opens at most 7 cycles into its set, so windows open at least 11 cycles
  // apart, and every register here is read by cycle 10 of its own window.
  logic [3:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[2:0], window_last};
    end
  end

  // decision 1: strongest of both pipelines, margin partial products
  logic        pick_first;
  logic        strong_valid;
  logic [15:0] strong_amp;
  logic [15:0] strong_inphase;
  logic [1:0]  strong_lane;
  logic [1:0]  strong_slot;
  logic [19:0] margin_high;
  logic [19:0] margin_low;

  assign pick_first = best_valid[0] & (~best_valid[1] | (best_key[0] > best_key[1]));

  always_ff @(posedge clk) begin
    if (stage[0]) begin
      strong_valid <= best_valid != 2'b00;
      strong_amp <= pick_first ? best_amp[0] : best_amp[1];
      strong_inphase <= pick_first ? best_inphase[0] : best_inphase[1];
      strong_lane <= pick_first ? best_lane[0] : best_lane[1];
      strong_slot <= pick_first ? best_slot[0] : best_slot[1];
      margin_high <= kept_amp * cfg_hyst_margin[7:4];
      margin_low <= kept_amp * cfg_hyst_margin[3:0];
    end
  end

  // decision 2: margin and excess over the kept amplitude
  logic [15:0]        margin;
  logic signed [16:0] excess;

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      margin <= 16'(({margin_high, 4'd0} + 24'(margin_low)) >> 8);
      excess <= $signed({1'b0, strong_amp}) - $signed({1'b0, kept_amp});
    end
  end

  // decision 3: keep or move, store the choice
  logic        stay;
  logic        chosen_valid;
  logic [15:0] chosen_amp;
  logic [15:0] chosen_inphase;
  logic [1:0]  chosen_lane;
  logic [5:0]  chosen_channel;

  assign stay = kept_found & (excess <= $signed({1'b0, margin}));

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      chosen_valid <= strong_valid;
      chosen_amp <= stay ? kept_amp : strong_amp;
      chosen_inphase <= stay ? kept_inphase : strong_inphase;
      chosen_lane <= store_lane;
      chosen_channel <= set_channel;
    end
  end

  assign store_write = stage[2] & strong_valid;
  assign store_lane = stay ? kept_lane : strong_lane;
  assign store_slot = stay ? kept_slot : strong_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice_valid <= '0;
    end else if (store_write) begin
      choice_valid[set_channel] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (store_write) begin
      choice_lane[set_channel] <= store_lane;
      choice_slot[set_channel] <= store_slot;
    end
  end

  // detection and output
  logic        word_done;
  logic [31:0] word;

  am_detector u_detector (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (stage[3]),
    .locked  (chosen_valid),
    .amp     (chosen_amp),
    .inphase (chosen_inphase),
    .lane    (chosen_lane),
    .channel (chosen_channel),
    .done    (word_done),
    .word    (word)
  );

  audio_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (word_done),
    .push_data  (word),
    .head_data  (aud_data),
    .head_valid (aud_valid),
    .head_ready (aud_ready),
    .drop       (ev_drop)
  );

endmodule
