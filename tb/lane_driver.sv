`timescale 1ns/1ps

// Lane front end: frames on a common 96 kHz grid, sent on the lane's own clock
module lane_driver (
  input  logic        lane_rst_n,
  output logic        lane_clk,
  output logic [15:0] lane_data,
  output logic        lane_ctrl,
  output int          delivered,
  output real         delivered_ns
);

  localparam int FRAMES = 96;
  localparam int CHANNELS = 64;
  localparam real WORD_NS = 1000.0 / 15.36;
  localparam real FRAME_NS = 1.0e6 / 96.0;

  logic [31:0] samples [FRAMES * 4 * CHANNELS];

  initial $readmemh("tests/cases/lane_samples.hex", samples);

  // settings
  int  lane;
  real period_ns = WORD_NS;
  real skew_ns;
  real origin_ns = 400.0;
  real clock_phase_ns;
  int  first_number;
  int  idle_percent = 15;
  int  split_idles;
  int  split_count;
  int unsigned random_state = 1;
  bit  clock_on = 1'b1;
  bit  configured;

  // one-off faults, by frame index
  int  bad_control_frame = -1;
  int  dropped_frame = -1;
  int  short_frame = -1;
  int  long_frame = -1;

  // frames sent with an idle in place of their marker
  int  unmarked_frame = -1;
  int  unmarked_frames;

  // After a fault the lane may lock again only once markers_sent reaches
  // relock_marker: two markers after a bad word, one after a bad marker,
  // which itself starts the new pair.
  real fault_ns = -1.0;
  int  relock_marker;
  bit  marker_fault;

  // sender state
  int  frame;
  int  position;
  bit  in_frame;
  bit  broken;
  int  word_sample = -1;
  bit  word_is_marker;
  int  markers_sent;
  real marker_ns = -1.0;

  task automatic configure(input int index, input real ppm, input int skew_words, input int number, input real phase_ns);
    lane = index;
    period_ns = WORD_NS / (1.0 + ppm * 1.0e-6);
    skew_ns = skew_words * WORD_NS;
    first_number = number;
    origin_ns = $realtime + 400.0;
    clock_phase_ns = $realtime + phase_ns;
    random_state = 32'h9E37_79B9 * (index + 1);
    configured = 1'b1;
  endtask

  function automatic int unsigned next_random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state >> 8;
  endfunction

  function automatic real frame_start(input int index);
    return origin_ns + skew_ns + index * FRAME_NS;
  endfunction

  // clock, kept exact over the run by counting edges from a real start time
  real edge_ns;
  initial begin
    lane_clk = 1'b0;
    lane_ctrl = 1'b1;
    lane_data = 16'h1C00;
    delivered = -1;
    wait (configured);
    edge_ns = clock_phase_ns;
    forever begin
      if (!clock_on && !lane_clk) begin
        wait (clock_on);
        edge_ns = $realtime;
        resume();
      end
      edge_ns += period_ns / 2.0;
      #(edge_ns - $realtime);
      lane_clk = ~lane_clk;
    end
  end

  // A returning clock finds the frame grid moved on, so the partly sent
  // frame is abandoned and sending restarts at the next frame start.
  task automatic resume();
    in_frame = 1'b0;
    frame = $rtoi((($realtime - origin_ns - skew_ns) / FRAME_NS)) + 1;
  endtask

  task automatic send_idle();
    lane_ctrl = 1'b1;
    lane_data = 16'h1C00 | 16'(next_random() & 8'hFF);
  endtask

  // next word, presented for the coming rising edge
  always @(negedge lane_clk) begin
    real next_edge_ns;
    real room;
    logic [31:0] sample;

    next_edge_ns = $realtime + period_ns / 2.0;
    word_sample = -1;
    word_is_marker = 1'b0;

    if (!in_frame) begin
      if (next_edge_ns >= frame_start(frame) && frame == dropped_frame) begin
        frame++;
        marker_fault = 1'b1;
        send_idle();
      end else if (next_edge_ns >= frame_start(frame) && frame >= unmarked_frame && frame < unmarked_frame + unmarked_frames) begin
        in_frame = 1'b1;
        position = 0;
        broken = 1'b1;
        marker_fault = 1'b1;
        send_idle();
      end else if (next_edge_ns >= frame_start(frame)) begin
        in_frame = 1'b1;
        position = 0;
        broken = 1'b0;
        lane_ctrl = 1'b1;
        lane_data = {8'hBC, 8'(first_number + frame)};
        word_is_marker = 1'b1;
        markers_sent++;
        marker_ns = $realtime;
        if (marker_fault) begin
          marker_fault = 1'b0;
          fault_ns = $realtime;
          relock_marker = markers_sent + 1;
        end
      end else begin
        send_idle();
      end
    end else begin
      room = (frame_start(frame + 1) - next_edge_ns) / period_ns - (128 - position);
      if (position[0] && split_count < split_idles && room > 3.0) begin
        split_count++;
        send_idle();
      end else if (room > 3.0 && next_random() % 100 < idle_percent) begin
        send_idle();
      end else if (frame == bad_control_frame && position == 40 && !broken) begin
        lane_ctrl = 1'b1;
        lane_data = 16'h5A00;
        broken = 1'b1;
        fault_ns = $realtime;
        relock_marker = markers_sent + 2;
      end else if (frame == long_frame && position == 128) begin
        lane_ctrl = 1'b0;
        lane_data = 16'h0BAD;
        fault_ns = $realtime;
        relock_marker = markers_sent + 2;
        in_frame = 1'b0;
        frame++;
      end else begin
        sample = samples[((frame % FRAMES) * 4 + lane) * CHANNELS + position / 2];
        lane_ctrl = 1'b0;
        lane_data = position[0] ? sample[15:0] : sample[31:16];
        if (position[0] && !broken) begin
          word_sample = frame * CHANNELS + position / 2;
        end
        split_count = 0;
        position++;
        if (frame == short_frame && position == 100) begin
          marker_fault = 1'b1;
          in_frame = 1'b0;
          frame++;
        end else if (position == 128 && frame != long_frame) begin
          in_frame = 1'b0;
          frame++;
        end
      end
    end
  end

  // a sample counts as delivered when its second word is taken out of reset
  always @(posedge lane_clk) begin
    if (word_sample >= 0 && lane_rst_n === 1'b1) begin
      delivered_ns = $realtime;
      delivered = word_sample;
    end
  end

endmodule
