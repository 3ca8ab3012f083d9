// Core-side state of one lane: pointer and report crossings, reset flag and timeout.
// Reports are taken through the toggle handshake and applied three cycles
// later, and only if the lane reset flag is still high, so a report register
// caught while the lane was being reset never reaches the alignment state.
// A lane that sends nothing for TIMEOUT_CYCLES is taken out, and it comes
// back only after a stop report followed by a later locked report.
module lane_monitor #(
  parameter int TIMEOUT_CYCLES = 5840
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [8:0]  wr_ptr_gray_async,
  output logic [8:0]  wr_ptr_gray_sync,
  input  logic        report_req_async,
  input  faenza_pkg::lane_report_t report_data,
  output logic        report_ack,
  input  logic        lane_rst_n_async,
  input  logic        enabled,
  input  logic        stop_clear,
  input  logic        stop_open,
  output logic        in_reset,
  output logic        reset_event,
  output logic        locked,
  output logic [7:0]  frame,
  output logic        stop_seen,
  output logic        timed_out,
  output logic        timeout_event,
  output logic        error_event,
  output logic        overflow_event,
  output logic        unlock_event
);

  import faenza_pkg::*;

  // write pointer, four stages
  // Two stages more than the reset flag, so a lane reset is always seen
  // before the pointer jump that it causes.
  sync_bits #(.WIDTH(9), .STAGES(4)) u_wr_ptr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_ptr_gray_async),
    .q     (wr_ptr_gray_sync)
  );

  // lane reset as data
  logic lane_up;
  logic lane_up_prev;

  sync_bits #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b0)) u_reset_flag_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (lane_rst_n_async),
    .q     (lane_up)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_up_prev <= 1'b0;
    end else begin
      lane_up_prev <= lane_up;
    end
  end

  assign reset_event = lane_up_prev && !lane_up;

  // report handshake
  logic          req_sync;
  logic          report_take;
  logic [2:0]    take_delay;
  logic          apply;
  lane_report_t  report_q;

  sync_bits #(.WIDTH(1), .STAGES(2)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (report_req_async),
    .q     (req_sync)
  );

  assign report_take = req_sync ^ report_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_ack <= 1'b0;
      report_q <= '0;
      take_delay <= '0;
    end else begin
      report_ack <= req_sync;
      if (report_take) begin
        report_q <= report_data;
      end
      take_delay <= {take_delay[1:0], report_take};
    end
  end

  assign apply = take_delay[2] && lane_up;

  // reset state
  // Set after core reset too, because the pointer and lock state of the lane
  // are unknown until it reports.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else if (!lane_up) begin
      in_reset <= 1'b1;
    end else if (apply) begin
      in_reset <= 1'b0;
    end
  end

  // silence timeout
  logic [12:0] silent_cycles;
  logic        silence_limit;

  assign silence_limit = (silent_cycles == 13'(TIMEOUT_CYCLES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      silent_cycles <= '0;
    end else if (apply || !enabled || timed_out) begin
      silent_cycles <= '0;
    end else if (!silence_limit) begin
      silent_cycles <= silent_cycles + 13'd1;
    end
  end

  assign timeout_event = enabled && !timed_out && silence_limit && !apply;

  // timeout and rejoin
  logic rejoin_armed;
  logic report_stopped;

  assign report_stopped = report_q.stopped && !report_q.run_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timed_out <= 1'b0;
      rejoin_armed <= 1'b0;
    end else if (!enabled) begin
      timed_out <= 1'b0;
      rejoin_armed <= 1'b0;
    end else if (timeout_event) begin
      timed_out <= 1'b1;
      rejoin_armed <= 1'b0;
    end else if (timed_out && apply) begin
      if (!report_stopped) begin
        rejoin_armed <= 1'b0;
      end else if (!rejoin_armed) begin
        rejoin_armed <= 1'b1;
      end else if (report_q.locked) begin
        timed_out <= 1'b0;
        rejoin_armed <= 1'b0;
      end
    end
  end

  // lock, frame and stop state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      frame <= '0;
      stop_seen <= 1'b0;
    end else begin
      if (!lane_up || timeout_event) begin
        locked <= 1'b0;
      end else if (apply && (!timed_out || (rejoin_armed && report_stopped))) begin
        locked <= report_q.locked;
      end
      if (apply) begin
        frame <= report_q.frame;
      end
      if (stop_clear || !lane_up) begin
        stop_seen <= 1'b0;
      end else if (apply && stop_open && report_stopped) begin
        stop_seen <= 1'b1;
      end
    end
  end

  // report events
  assign error_event = apply && report_q.line_error;
  assign overflow_event = apply && report_q.overflow;
  assign unlock_event = apply && !report_q.locked;

endmodule
