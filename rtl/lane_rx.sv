// Lane receiver, one per lane, on the recovered lane clock.
// It hunts for two markers with consecutive numbers, then writes each I/Q
// pair of the frames from the marker numbered start_frame on into the deskew
// buffer while the core's run request is high. Every marker and every change
// of lock, writing or run state goes to the core as a report through a
// toggle handshake, with line errors and overflows merged in.
module lane_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] lane_data,
  input  logic        lane_ctrl,
  input  logic        run_req_async,
  input  logic [7:0]  start_frame,
  input  logic [8:0]  rd_ptr_gray_async,
  output logic        buf_wr_en,
  output logic [7:0]  buf_wr_addr,
  output logic [31:0] buf_wr_data,
  output logic [8:0]  wr_ptr_gray,
  output logic        report_req,
  output faenza_pkg::lane_report_t report_data,
  input  logic        report_ack_async
);

  import faenza_pkg::*;

  localparam logic [7:0] MARKER_CODE = 8'hBC;
  localparam logic [7:0] IDLE_CODE = 8'h1C;
  localparam logic [7:0] FRAME_WORDS = 8'd128;

  // input capture
  logic [15:0] word_q;
  logic        ctrl_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q <= {IDLE_CODE, 8'h00};
      ctrl_q <= 1'b1;
    end else begin
      word_q <= lane_data;
      ctrl_q <= lane_ctrl;
    end
  end

  // crossings from the core
  logic       run_sync;
  logic       ack_sync;
  logic [8:0] rd_gray_sync;

  sync_bits #(.WIDTH(1), .STAGES(2)) u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (run_req_async),
    .q     (run_sync)
  );

  sync_bits #(.WIDTH(1), .STAGES(2)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (report_ack_async),
    .q     (ack_sync)
  );

  sync_bits #(.WIDTH(9), .STAGES(2)) u_rd_ptr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rd_ptr_gray_async),
    .q     (rd_gray_sync)
  );

  // start frame capture
  // start_frame is stable from before run_req rises until after it falls, so
  // it is taken once, on the rising edge of the synchronized request.
  logic       run_prev;
  logic [7:0] start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_prev <= 1'b0;
      start_q <= '0;
    end else begin
      run_prev <= run_sync;
      if (run_sync && !run_prev) begin
        start_q <= start_frame;
      end
    end
  end

  // word decode
  logic       is_marker;
  logic       is_data;
  logic       is_bad;
  logic [7:0] marker_number;

  assign is_marker = ctrl_q && (word_q[15:8] == MARKER_CODE);
  assign is_data = !ctrl_q;
  assign is_bad = ctrl_q && (word_q[15:8] != MARKER_CODE) && (word_q[15:8] != IDLE_CODE);
  assign marker_number = word_q[7:0];

  // framing and lock
  logic       framed;
  logic       locked;
  logic [7:0] word_count;
  logic [7:0] frame_number;
  logic       frame_full;
  logic       sequence_ok;
  logic       line_error_event;

  assign frame_full = (word_count == FRAME_WORDS);
  assign sequence_ok = framed && frame_full && (marker_number == frame_number + 8'd1);
  assign line_error_event = locked && ((is_marker && !sequence_ok) || (is_data && frame_full) || is_bad);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed <= 1'b0;
      locked <= 1'b0;
      word_count <= '0;
      frame_number <= '0;
    end else if (is_marker) begin
      framed <= 1'b1;
      locked <= sequence_ok;
      word_count <= '0;
      frame_number <= marker_number;
    end else if (is_data && framed) begin
      if (frame_full) begin
        framed <= 1'b0;
        locked <= 1'b0;
      end else begin
        word_count <= word_count + 8'd1;
      end
    end else if (is_bad) begin
      framed <= 1'b0;
      locked <= 1'b0;
    end
  end

  // overflow test against the synchronized read pointer
  logic [8:0] rd_binary_sync;
  logic [8:0] wr_binary;
  logic       buffer_full;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      rd_binary_sync[i] = ^(rd_gray_sync >> i);
    end
  end

  assign buffer_full = (wr_binary[8] != rd_binary_sync[8]) && (wr_binary[7:0] == rd_binary_sync[7:0]);

  // write control
  logic halted;
  logic writing;
  logic start_hit;
  logic second_word;
  logic write_now;
  logic overflow_event;

  // start_q takes the new start frame in the cycle in which run_sync rises and
  // still holds the previous one then, so no start is taken in that cycle
  // (run_prev low). S is most of a frame ahead of the lane when the request
  // rises, so the marker numbered S comes later.
  assign start_hit = is_marker && sequence_ok && run_prev && (marker_number == start_q);
  assign second_word = is_data && framed && !frame_full && word_count[0];
  assign write_now = writing && run_sync && second_word;
  assign overflow_event = write_now && buffer_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halted <= 1'b0;
      writing <= 1'b0;
    end else begin
      halted <= run_sync && (halted || overflow_event || line_error_event);
      if (!run_sync || halted || overflow_event || line_error_event) begin
        writing <= 1'b0;
      end else if (start_hit) begin
        writing <= 1'b1;
      end
    end
  end

  // sample assembly
  // The second word goes to the SRAM straight from the input flop, so the
  // entry is written and the pointer steps at the same lane clock edge.
  logic [15:0] first_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_word <= '0;
    end else if (is_data && !word_count[0]) begin
      first_word <= word_q;
    end
  end

  assign buf_wr_en = write_now && !buffer_full;
  assign buf_wr_addr = wr_binary[7:0];
  assign buf_wr_data = {first_word, word_q};

  // write pointer
  gray_pointer #(.WIDTH(9)) u_wr_ptr (
    .clk    (clk),
    .rst_n  (rst_n),
    .step   (buf_wr_en),
    .binary (wr_binary),
    .gray   (wr_ptr_gray)
  );

  // stopped flag
  // Raised only two lane cycles after the last pointer move, so the stop
  // report cannot reach the core ahead of the final Gray step.
  logic [1:0] quiet_cycles;
  logic       stopped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_cycles <= 2'd2;
    end else if (buf_wr_en) begin
      quiet_cycles <= 2'd0;
    end else if (quiet_cycles != 2'd2) begin
      quiet_cycles <= quiet_cycles + 2'd1;
    end
  end

  assign stopped = !writing && (quiet_cycles == 2'd2);

  // report handshake
  logic pending_first;
  logic pending_marker;
  logic pending_error;
  logic pending_overflow;
  logic report_changed;
  logic report_free;
  logic report_send;

  assign report_changed = (locked != report_data.locked) || (stopped != report_data.stopped) || (run_sync != report_data.run_seen);
  assign report_free = (report_req == ack_sync);
  assign report_send = report_free && (pending_first || pending_marker || pending_error || pending_overflow || report_changed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_first <= 1'b1;
      pending_marker <= 1'b0;
      pending_error <= 1'b0;
      pending_overflow <= 1'b0;
      report_req <= 1'b0;
      report_data.overflow <= 1'b0;
      report_data.line_error <= 1'b0;
      report_data.run_seen <= 1'b0;
      report_data.stopped <= 1'b1;
      report_data.locked <= 1'b0;
      report_data.frame <= 8'h00;
    end else if (report_send) begin
      pending_first <= 1'b0;
      pending_marker <= is_marker;
      pending_error <= line_error_event;
      pending_overflow <= overflow_event;
      report_req <= !report_req;
      report_data.overflow <= pending_overflow;
      report_data.line_error <= pending_error;
      report_data.run_seen <= run_sync;
      report_data.stopped <= stopped;
      report_data.locked <= locked;
      report_data.frame <= frame_number;
    end else begin
      pending_marker <= pending_marker || is_marker;
      pending_error <= pending_error || line_error_event;
      pending_overflow <= pending_overflow || overflow_event;
    end
  end

endmodule
