// Deskew reader: aligns the four lane buffers and reads them in lockstep.
// On every realignment the run requests drop, each active lane must report
// that it has stopped, its read pointer is stepped up to its write pointer,
// and once every active lane is locked the start frame S (two frames past
// the largest reported frame number) goes out with new run requests. In RUN
// one set, an entry of every active buffer, is read per set_start.
module deskew_reader #(
  parameter int TIMEOUT_CYCLES = 5840
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0][8:0] wr_ptr_gray_async,
  output logic [3:0][8:0] rd_ptr_gray,
  input  logic [3:0]      report_req_async,
  input  faenza_pkg::lane_report_t [3:0] report_data,
  output logic [3:0]      report_ack,
  input  logic [3:0]      lane_rst_n_async,
  output logic [3:0]      run_req,
  output logic [7:0]      start_frame,
  output logic            buf_rd_en,
  output logic [3:0][7:0] buf_rd_addr,
  input  logic [3:0][31:0] buf_rd_data,
  output logic [3:0][31:0] composite,
  input  logic            cfg_valid,
  input  logic            cfg_run_enable,
  input  logic [3:0]      cfg_lane_enable,
  input  logic            clear_done,
  output logic            set_ready,
  input  logic            set_start,
  output logic [5:0]      set_channel,
  output logic [3:0]      active_lanes,
  output logic            aligned,
  output logic [3:0]      lane_locked,
  output logic [3:0]      lane_timed_out,
  output logic [2:0]      ev_line_error,
  output logic [2:0]      ev_overflow,
  output logic            ev_realign,
  output logic [2:0]      ev_timeout
);

  import faenza_pkg::*;

  typedef enum logic [2:0] {
    STOP,
    FLUSH,
    WAIT_LOCK,
    PICK,
    RUN
  } align_state_t;

  // A lane sees a dropped request within three lane cycles and its report
  // takes about eight core cycles to arrive, so stop reports applied in the
  // first 64 cycles of STOP may predate the drop and are not counted.
  localparam logic [5:0] SETTLE_CYCLES = 6'd63;

  align_state_t state;
  logic         stop_enter;
  logic [5:0]   settle_count;
  logic         stop_open;

  // per-lane core state
  logic [3:0][8:0] wr_gray_sync;
  logic [3:0]      in_reset;
  logic [3:0]      reset_event;
  logic [3:0]      frame_locked;
  logic [3:0][7:0] frame;
  logic [3:0]      stop_seen;
  logic [3:0]      timed_out;
  logic [3:0]      timeout_event;
  logic [3:0]      error_event;
  logic [3:0]      overflow_event;
  logic [3:0]      unlock_event;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_monitor
    lane_monitor #(.TIMEOUT_CYCLES(TIMEOUT_CYCLES)) u_monitor (
      .clk               (clk),
      .rst_n             (rst_n),
      .wr_ptr_gray_async (wr_ptr_gray_async[lane]),
      .wr_ptr_gray_sync  (wr_gray_sync[lane]),
      .report_req_async  (report_req_async[lane]),
      .report_data       (report_data[lane]),
      .report_ack        (report_ack[lane]),
      .lane_rst_n_async  (lane_rst_n_async[lane]),
      .enabled           (cfg_lane_enable[lane]),
      .stop_clear        (stop_enter),
      .stop_open         (stop_open),
      .in_reset          (in_reset[lane]),
      .reset_event       (reset_event[lane]),
      .locked            (frame_locked[lane]),
      .frame             (frame[lane]),
      .stop_seen         (stop_seen[lane]),
      .timed_out         (timed_out[lane]),
      .timeout_event     (timeout_event[lane]),
      .error_event       (error_event[lane]),
      .overflow_event    (overflow_event[lane]),
      .unlock_event      (unlock_event[lane])
    );
  end

  assign lane_locked = frame_locked;
  assign lane_timed_out = timed_out;

  // active lanes
  logic [3:0] active_next;
  logic       active_change;

  assign active_next = cfg_lane_enable & ~timed_out;
  assign active_change = (active_next != active_lanes);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_lanes <= '0;
    end else begin
      active_lanes <= active_next;
    end
  end

  // read pointers
  logic [3:0][8:0] rd_binary;
  logic [3:0]      rd_behind;
  logic [3:0]      rd_step;
  logic            run_state;
  logic            set_read;

  assign run_state = (state == RUN);
  assign set_read = set_start && run_state;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_pointer
    assign rd_behind[lane] = (rd_ptr_gray[lane] != wr_gray_sync[lane]);
    assign rd_step[lane] = active_lanes[lane] && (set_read || ((state == FLUSH) && !in_reset[lane] && rd_behind[lane]));

    gray_pointer #(.WIDTH(9)) u_rd_ptr (
      .clk    (clk),
      .rst_n  (rst_n),
      .step   (rd_step[lane]),
      .binary (rd_binary[lane]),
      .gray   (rd_ptr_gray[lane])
    );

    assign buf_rd_addr[lane] = rd_binary[lane][7:0];
  end

  assign buf_rd_en = set_start;

  // realignment triggers
  logic [3:0] lane_fault;
  logic       run_fault;
  logic       realign;

  assign lane_fault = active_lanes & (error_event | overflow_event | reset_event);
  assign run_fault = ((state == PICK) || run_state) && (!cfg_valid || !cfg_run_enable || |(active_lanes & unlock_event));
  assign realign = (state != STOP) && (|lane_fault || active_change || run_fault);
  assign stop_enter = realign;

  // stop settle window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (stop_enter) begin
      settle_count <= '0;
    end else if ((state == STOP) && !stop_open) begin
      settle_count <= settle_count + 6'd1;
    end
  end

  assign stop_open = (settle_count == SETTLE_CYCLES);

  // stage conditions
  logic all_stopped;
  logic all_flushed;
  logic all_locked;
  logic config_ready;

  assign all_stopped = &(~active_lanes | stop_seen | in_reset);
  assign all_flushed = &(~active_lanes | (~in_reset & ~rd_behind));
  assign all_locked = &(~active_lanes | frame_locked);
  assign config_ready = cfg_valid && cfg_run_enable && clear_done && |active_lanes;

  // start frame pick
  // Differences are taken against the lowest active lane, so the largest
  // frame number is found modulo 256. Inactive lanes get the most negative
  // difference and never win.
  logic [1:0]      pick_count;
  logic [1:0]      reference_lane;
  logic [7:0]      reference_frame;
  logic [3:0][7:0] frame_offset;
  logic [7:0]      pair_max_low;
  logic [7:0]      pair_max_high;
  logic [7:0]      offset_max;

  always_comb begin
    reference_lane = 2'd0;
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
      if (active_lanes[lane]) begin
        reference_lane = 2'(lane);
      end
    end
  end

  assign offset_max = ($signed(pair_max_low) > $signed(pair_max_high)) ? pair_max_low : pair_max_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_count <= '0;
      reference_frame <= '0;
      frame_offset <= '0;
      pair_max_low <= '0;
      pair_max_high <= '0;
      start_frame <= '0;
    end else if (state == PICK) begin
      pick_count <= pick_count + 2'd1;
      if (pick_count == 2'd0) begin
        reference_frame <= frame[reference_lane];
      end
      if (pick_count == 2'd1) begin
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          frame_offset[lane] <= active_lanes[lane] ? (frame[lane] - reference_frame) : 8'h80;
        end
      end
      if (pick_count == 2'd2) begin
        pair_max_low <= ($signed(frame_offset[0]) > $signed(frame_offset[1])) ? frame_offset[0] : frame_offset[1];
        pair_max_high <= ($signed(frame_offset[2]) > $signed(frame_offset[3])) ? frame_offset[2] : frame_offset[3];
      end
      if (pick_count == 2'd3) begin
        start_frame <= reference_frame + offset_max + 8'd2;
      end
    end else begin
      pick_count <= '0;
    end
  end

  // alignment state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STOP;
    end else if (realign) begin
      state <= STOP;
    end else begin
      case (state)
        STOP: begin
          if (stop_open && all_stopped) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (all_flushed) begin
            state <= WAIT_LOCK;
          end
        end
        WAIT_LOCK: begin
          if (all_locked && config_ready) begin
            state <= PICK;
          end
        end
        PICK: begin
          if (pick_count == 2'd3) begin
            state <= RUN;
          end
        end
        RUN: begin
          state <= RUN;
        end
        default: begin
          state <= STOP;
        end
      endcase
    end
  end

  // run requests
  // Raised one cycle after start_frame is loaded and dropped in the same
  // edge that leaves RUN.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_req <= '0;
      aligned <= 1'b0;
    end else begin
      run_req <= (run_state && !realign) ? active_lanes : 4'b0000;
      aligned <= run_state && !realign;
    end
  end

  // set control
  // set_ready is held low in the cycle of a realignment trigger. The set it
  // would start arrives one cycle later in STOP, where it must not step the
  // pointers, and a lane that is joining could then be read while empty.
  assign set_ready = run_state && !realign && |active_lanes && &(~active_lanes | (rd_behind & ~in_reset));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_channel <= '0;
    end else if (state == PICK) begin
      set_channel <= '0;
    end else if (set_read) begin
      set_channel <= set_channel + 6'd1;
    end
  end

  // composite path
  // Read data goes straight into the capture flops at the macro pins, and
  // the lane mask of the set is carried along to zero inactive lanes.
  logic [3:0][31:0] capture_q;
  logic [3:0]       read_lanes;
  logic [3:0]       capture_lanes;
  logic             capture_valid;
  logic             compose_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= '0;
    end else begin
      capture_q <= buf_rd_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_lanes <= '0;
      capture_lanes <= '0;
      capture_valid <= 1'b0;
      compose_valid <= 1'b0;
      composite <= '0;
    end else begin
      capture_valid <= set_start;
      compose_valid <= capture_valid;
      if (set_start) begin
        read_lanes <= set_read ? active_lanes : 4'b0000;
      end
      if (capture_valid) begin
        capture_lanes <= read_lanes;
      end
      if (compose_valid) begin
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          composite[lane] <= capture_lanes[lane] ? capture_q[lane] : 32'h0;
        end
      end
    end
  end

  // events
  // Line errors, overflows and timeouts go out as the number of lanes with
  // an event in the cycle, so that each lane's event counts. A realignment is
  // one event however many lanes caused it, and it counts once the track
  // clear after the core's reset is done. Before that the core has not
  // aligned since its reset, and the first configuration copy's lane enables
  // are no realignment.
  function automatic logic [2:0] lane_count(input logic [3:0] lanes);
    return 3'(lanes[0]) + 3'(lanes[1]) + 3'(lanes[2]) + 3'(lanes[3]);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_line_error <= '0;
      ev_overflow <= '0;
      ev_realign <= 1'b0;
      ev_timeout <= '0;
    end else begin
      ev_line_error <= lane_count(cfg_lane_enable & error_event);
      ev_overflow <= lane_count(cfg_lane_enable & overflow_event);
      ev_realign <= realign && clear_done;
      ev_timeout <= lane_count(timeout_event);
    end
  end

endmodule
