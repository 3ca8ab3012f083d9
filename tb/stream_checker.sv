`timescale 1ns/1ps

// Audio word checks: model streams, channel order, sample delivery, planned lanes
module stream_checker (
  input  logic        core_clk,
  input  logic        aud_valid,
  input  logic        aud_ready,
  input  logic [31:0] aud_data,
  input  int          delivered0,
  input  int          delivered1,
  input  int          delivered2,
  input  int          delivered3,
  input  real         delivered_ns [4]
);

  localparam int CHANNELS = 64;
  localparam int MAX_FRAMES = 160;
  localparam int MAX_STREAMS = 64;
  localparam int STREAM_WORDS = 65536;

  // generated vectors
  logic [31:0] streams [STREAM_WORDS];
  logic [63:0] stream_index [MAX_STREAMS];
  logic [7:0]  lane_plan [16 * CHANNELS];

  initial begin
    for (int i = 0; i < MAX_STREAMS; i++) begin
      stream_index[i] = '1;
    end
    $readmemh("tests/cases/streams.hex", streams);
    $readmemh("tests/cases/stream_index.hex", stream_index);
    $readmemh("tests/cases/lane_plan.hex", lane_plan);
  end

  // delivery time of every sample, by lane and frame * 64 + channel
  real delivered_at [4][MAX_FRAMES * CHANNELS];

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < MAX_FRAMES * CHANNELS; i++) begin
        delivered_at[lane][i] = -1.0;
      end
    end
  end

  always @(delivered0) if (delivered0 >= 0 && delivered0 < MAX_FRAMES * CHANNELS) delivered_at[0][delivered0] = delivered_ns[0];
  always @(delivered1) if (delivered1 >= 0 && delivered1 < MAX_FRAMES * CHANNELS) delivered_at[1][delivered1] = delivered_ns[1];
  always @(delivered2) if (delivered2 >= 0 && delivered2 < MAX_FRAMES * CHANNELS) delivered_at[2][delivered2] = delivered_ns[2];
  always @(delivered3) if (delivered3 >= 0 && delivered3 < MAX_FRAMES * CHANNELS) delivered_at[3][delivered3] = delivered_ns[3];

  // Samples a lane has delivered past the newest one seen at aud_data. The
  // buffer can never hold more than that, so held_high bounds its fill from
  // the ports. Taken once one model stream is left, which fixes the frame.
  bit  held_watch;
  int  held_low [4] = '{default: 1 << 30};
  int  held_high [4] = '{default: -1};
  int  newest_index = -1;

  function automatic int delivered_of(input int lane);
    case (lane)
      0: return delivered0;
      1: return delivered1;
      2: return delivered2;
      default: return delivered3;
    endcase
  endfunction

  task automatic update_held(input bit at_word);
    int held;

    if (!held_watch || newest_index < 0) begin
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (mask[lane]) begin
        held = delivered_of(lane) - newest_index;
        if (held > held_high[lane]) begin
          held_high[lane] = held;
        end
        if (at_word && held < held_low[lane]) begin
          held_low[lane] = held;
        end
      end
    end
  endtask

  always @(delivered0, delivered1, delivered2, delivered3) update_held(1'b0);

  // controls set by the testbench
  int  errors;
  int  restarts_allowed;
  int  next_scenario = -1;
  int  next_mask = 4'hF;
  int  mask = 4'hF;
  int  other_mask = -1;
  bit  lane_check;
  bit  gaps_allowed;
  bit  tainted [CHANNELS];

  // state seen by the testbench
  int  words;
  real word_time [$];
  int  epochs;
  int  epoch_index = -1;
  int  epoch_start;
  real epoch_time;
  int  last_channel;
  int  gap_words;
  int  exact_words;
  int  unlocked_words;
  int  late_sets [4];
  int  candidates [$];
  int  candidate_start;
  int  pair_lane [CHANNELS];
  logic [31:0] last_word;

  task automatic fail(input string text);
    $display("BENCH FAIL: %s at %0t", text, $time);
    errors++;
  endtask

  function automatic int stream_scenario(input int id);
    return int'(stream_index[id][63:56]);
  endfunction

  function automatic int stream_start(input int id);
    return int'(stream_index[id][55:48]);
  endfunction

  function automatic int stream_frames(input int id);
    return int'(stream_index[id][47:40]);
  endfunction

  function automatic int stream_offset(input int id);
    return int'(stream_index[id][31:0]);
  endfunction

  function automatic bit sample_delivered(input int lane, input int index, input real now);
    if (index < 0 || index >= MAX_FRAMES * CHANNELS) begin
      return 1'b0;
    end
    return delivered_at[lane][index] >= 0.0 && delivered_at[lane][index] < now;
  endfunction

  // newest frame whose channel 0 every lane of the mask had delivered
  function automatic int newest_frame(input int lanes, input real now);
    for (int frame = MAX_FRAMES - 1; frame >= 0; frame--) begin
      bit all = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        if (lanes[lane] && !sample_delivered(lane, frame * CHANNELS, now)) begin
          all = 1'b0;
        end
      end
      if (all) begin
        return frame;
      end
    end
    return -1;
  endfunction

  // Arm the next epoch. A scenario number asks for model streams, -1 for
  // property checks only (the track words are then unknown to the model).
  task automatic expect_epoch(input int scenario, input int lanes, input int restarts = 1);
    next_scenario = scenario;
    next_mask = lanes;
    restarts_allowed = restarts;
  endtask

  task automatic clear_pairs();
    for (int c = 0; c < CHANNELS; c++) begin
      pair_lane[c] = -1;
    end
  endtask

  initial clear_pairs();

  task automatic start_epoch(input real now);
    int estimate;

    restarts_allowed--;
    epochs++;
    epoch_index = 0;
    epoch_time = now;
    mask = next_mask;
    clear_pairs();
    for (int c = 0; c < CHANNELS; c++) begin
      tainted[c] = 1'b0;
    end

    estimate = newest_frame(mask, now);
    epoch_start = estimate;
    candidates.delete();
    if (next_scenario >= 0) begin
      for (int id = 0; id < MAX_STREAMS; id++) begin
        if (stream_index[id] !== '1 && stream_scenario(id) == next_scenario
            && stream_start(id) <= estimate && stream_start(id) >= estimate - 2) begin
          candidates.push_back(id);
        end
      end
      if (candidates.size() == 0) begin
        fail($sformatf("no model stream of scenario %0d starts near frame %0d", next_scenario, estimate));
      end
    end
    $display("note: epoch %0d starts at %0t, frame %0d, lanes %h, %0d model streams",
             epochs, $time, estimate, mask, candidates.size());
  endtask

  // compare with every candidate stream still in the running
  task automatic check_model(input logic [31:0] word, input int channel);
    int survivors [$];
    logic [31:0] expected;
    bit compared;

    if (candidates.size() == 0 || tainted[channel]) begin
      return;
    end
    foreach (candidates[i]) begin
      int id = candidates[i];
      if (epoch_index < stream_frames(id) * CHANNELS) begin
        compared = 1'b1;
        expected = streams[stream_offset(id) + epoch_index];
        if (expected === word) begin
          survivors.push_back(id);
        end
      end
    end
    if (!compared) begin
      $display("note: model streams end after %0d words of epoch %0d", epoch_index, epochs);
      candidates.delete();
      return;
    end
    if (survivors.size() == 0) begin
      fail($sformatf("word %h (frame %0d channel %0d) differs from the model, expected %h",
                     word, epoch_start + epoch_index / CHANNELS, channel, expected));
      candidates.delete();
      return;
    end
    candidates = survivors;
    candidate_start = stream_start(candidates[0]);
    exact_words++;
  endtask

  // every lane of the set must have sent this sample before the word appeared
  task automatic check_delivery(input int channel, input real now);
    int frame;
    int start;

    start = candidates.size() == 1 ? candidate_start : epoch_start;
    frame = start + epoch_index / CHANNELS;
    for (int lane = 0; lane < 4; lane++) begin
      if (mask[lane] && !sample_delivered(lane, frame * CHANNELS + channel, now)) begin
        fail($sformatf("set of frame %0d channel %0d uses a sample that lane %0d had not delivered", frame, channel, lane));
        late_sets[lane]++;
      end
    end
    newest_index = candidates.size() == 1 ? frame * CHANNELS + channel : -1;
    update_held(1'b1);
  endtask

  // An equal-level pair must keep its lane within an epoch. Each
  // realignment moves the carrier phase against the NCO, so the choice is
  // recorded afresh six frames into every epoch.
  task automatic check_lane(input logic [31:0] word, input int channel);
    logic [7:0] plan;
    logic [7:0] alternate;
    int lane;
    bit pair;

    if (!lane_check || tainted[channel]) begin
      return;
    end
    plan = lane_plan[mask * CHANNELS + channel];
    alternate = other_mask >= 0 ? lane_plan[other_mask * CHANNELS + channel] : plan;
    lane = int'(word[23:22]);
    if (!plan[2] && !alternate[2]) begin
      return;
    end
    if (word[31:24] == 0) begin
      unlocked_words++;
      return;
    end
    pair = plan[3] || alternate[3];
    if (pair && (lane == int'(plan[1:0]) || lane == (int'(plan[1:0]) + 1) % 4)) begin
      if (epoch_index < 6 * CHANNELS) begin
        return;
      end
      if (pair_lane[channel] < 0) begin
        pair_lane[channel] = lane;
      end else if (pair_lane[channel] != lane) begin
        fail($sformatf("equal-level channel %0d moved from lane %0d to lane %0d", channel, pair_lane[channel], lane));
        pair_lane[channel] = lane;
      end
    end else if (lane != int'(plan[1:0]) && lane != int'(alternate[1:0])) begin
      fail($sformatf("channel %0d selected lane %0d, planned lane %0d", channel, lane, plan[1:0]));
    end
  endtask

  task automatic take(input logic [31:0] word, input real now);
    int channel;
    int expected_channel;

    channel = int'(word[21:16]);
    if (epoch_index < 0) begin
      if (restarts_allowed <= 0) begin
        fail($sformatf("word %h while no alignment was expected", word));
      end else if (channel != 0) begin
        fail($sformatf("first word %h after alignment is not channel 0", word));
      end
      start_epoch(now);
    end else begin
      expected_channel = (last_channel + 1) % CHANNELS;
      if (channel == 0 && restarts_allowed > 0 && (expected_channel != 0 || !continues(word))) begin
        start_epoch(now);
      end else if (channel == expected_channel) begin
        epoch_index++;
      end else if (gaps_allowed) begin
        gap_words += (channel - expected_channel + CHANNELS) % CHANNELS;
        epoch_index += (channel - expected_channel + CHANNELS) % CHANNELS + 1;
      end else begin
        fail($sformatf("word %h for channel %0d follows channel %0d", word, channel, last_channel));
        epoch_index++;
      end
    end
    last_channel = channel;
    last_word = word;

    check_model(word, channel);
    check_delivery(channel, now);
    check_lane(word, channel);
    words++;
    word_time.push_back(now);
  endtask

  // whether a channel-0 word still fits the running model stream
  function automatic bit continues(input logic [31:0] word);
    foreach (candidates[i]) begin
      int id = candidates[i];
      if (epoch_index + 1 < stream_frames(id) * CHANNELS && streams[stream_offset(id) + epoch_index + 1] === word) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // a transfer takes place at the next rising edge; ready is settled 2 ns after the falling edge
  always @(negedge core_clk) begin
    #2;
    if (aud_valid === 1'b1 && aud_ready === 1'b1) begin
      if ($isunknown(aud_data)) begin
        fail($sformatf("audio word %h has unknown bits", aud_data));
      end else begin
        take(aud_data, $realtime);
      end
    end
  end

endmodule
