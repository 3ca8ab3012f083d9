// Lane word source: frames at a common 96 kHz rate with random idles
module lane_source #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  real         skew_ns,
  input  logic        error_request,
  output logic [15:0] data,
  output logic        ctrl,
  output int          frame_index
);

  localparam real FRAME_NS = 1.0e6 / 96.0;
  localparam int FRAME_BASE = 250;

  int  word_index;
  real last_edge;
  real period;
  logic error_done;
  bit  resume_at_frame;

  initial begin
    data = 16'h1C00;
    ctrl = 1'b1;
    frame_index = -1;
    word_index = 128;
    last_edge = 0.0;
    period = 65.1;
    error_done = 1'b0;
    resume_at_frame = $test$plusargs("RESUME_AT_FRAME");
  end

  function automatic real frame_start(int index);
    return skew_ns + FRAME_NS * index;
  endfunction

  always @(posedge clk) begin
    real now;
    real slack;
    int  words_left;
    int  current;
    logic [7:0] number;
    logic [5:0] channel;
    now = $realtime;
    if (last_edge > 0.0 && now - last_edge < 200.0) begin
      period = now - last_edge;
    end

    // After a stopped clock the stream goes on in real time, so we rejoin
    // it at the word that is due now, in mid-frame.
    // With +RESUME_AT_FRAME the rest of that frame is sent as idles instead.
    if (last_edge > 0.0 && now - last_edge > 4.0 * period && now > skew_ns) begin
      current = int'($floor((now - skew_ns) / FRAME_NS));
      frame_index = current;
      word_index = resume_at_frame ? 128 : int'((now - frame_start(current)) / period) - 1;
      if (word_index < 0) begin
        word_index = 0;
      end
      if (word_index > 128) begin
        word_index = 128;
      end
    end
    last_edge = now;

    words_left = 128 - word_index;
    slack = (frame_start(frame_index + 1) - now) / period - words_left;
    number = 8'((frame_index + 1 + FRAME_BASE) % 256);

    if (error_request != error_done) begin
      error_done = error_request;
      ctrl <= 1'b1;
      data <= 16'h5A00;
    end else if (words_left == 0 && now >= frame_start(frame_index + 1)) begin
      frame_index = frame_index + 1;
      word_index = 0;
      ctrl <= 1'b1;
      data <= {8'hBC, number};
    end else if (words_left > 0 && frame_index >= 0 && !(slack > 3.0 && $urandom_range(99) < 20)) begin
      number = 8'((frame_index + FRAME_BASE) % 256);
      channel = 6'(word_index / 2);
      ctrl <= 1'b0;
      if (word_index % 2 == 0) begin
        data <= {number, 2'b10, channel};
      end else begin
        data <= {2'(LANE), 1'b1, number[4:0], 2'b01, channel};
      end
      word_index = word_index + 1;
    end else begin
      ctrl <= 1'b1;
      data <= {8'h1C, 8'($urandom_range(255))};
    end
  end

endmodule
