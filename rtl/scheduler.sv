// Frame scheduler for the carrier pipelines and the track memories.
// A free-running 18-cycle frame counter paces everything. At frame cycle 17 we decide
// whether a sample set starts, and during the frame each pipeline receives its pass-1 and
// pass-2 contexts from fixed cycles. Each track memory port is shared by the context reads,
// the pipeline write-back, the register window and the clear that runs after a core reset,
// and each of them owns fixed cycles of the frame, so two of them never meet on one port.
module scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic        cfg_hold,
  input  logic [15:0] cfg_slot_enable,
  input  logic [63:0] cfg_slot_freq,
  input  logic [3:0]  active_lanes,
  input  logic        set_ready,
  input  logic [5:0]  set_channel,
  output logic        set_start,
  output logic        clear_done,
  output logic        drained,
  output logic [4:0]  frame_cycle,
  output logic [1:0]      ctx_valid,
  output logic [1:0]      ctx_lane_odd,
  output logic [1:0][1:0] ctx_slot,
  output logic [1:0]      ctx_pass2,
  output logic [1:0][5:0] ctx_channel,
  output logic [1:0]      pipe_clock_en,
  output logic [3:0]       track_en,
  output logic [3:0]       track_write,
  output logic [3:0][7:0]  track_addr,
  output logic [3:0][63:0] track_wdata,
  input  logic [1:0]       wb_valid,
  input  logic [1:0]       wb_lane_odd,
  input  logic [1:0][7:0]  wb_addr,
  input  logic [1:0][63:0] wb_data,
  input  logic [3:0][63:0] track_q,
  input  logic             win_req,
  input  faenza_pkg::window_req_t win_cmd,
  output logic             win_done,
  output faenza_pkg::track_word_t win_rdata
);

  import faenza_pkg::*;

  localparam logic [4:0] LAST_CYCLE = 5'(FRAME_CYCLES - 1);

  // frame counter
  logic       frame_end;
  logic [4:0] cycle_next;

  assign frame_end  = frame_cycle == LAST_CYCLE;
  assign cycle_next = frame_end ? 5'd0 : frame_cycle + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycle <= '0;
    end else begin
      frame_cycle <= cycle_next;
    end
  end

  // set start decision
  logic        start_set;
  logic        set_now;
  logic        set_prev;
  logic        set_now_next;
  logic        set_prev_next;
  logic [5:0]  channel_q;
  logic [5:0]  channel_next;
  logic [15:0] context_mask;
  logic [15:0] mask_next;
  logic [15:0] lane_mask;

  assign start_set = frame_end & set_ready & ~cfg_hold & clear_done & cfg_valid;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_mask[4*lane +: 4] = {4{active_lanes[lane]}};
    end
  end

  // The lane and slot enables are frozen for the whole set, so a context is
  // either valid in both passes or in neither.
  assign set_now_next  = frame_end ? start_set : set_now;
  assign set_prev_next = frame_end ? set_now : set_prev;
  assign channel_next  = start_set ? set_channel : channel_q;
  assign mask_next     = start_set ? (cfg_slot_enable & lane_mask) : context_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_start    <= 1'b0;
      set_now      <= 1'b0;
      set_prev     <= 1'b0;
      channel_q    <= '0;
      context_mask <= '0;
      drained      <= 1'b1;
    end else begin
      set_start    <= start_set;
      set_now      <= set_now_next;
      set_prev     <= set_prev_next;
      channel_q    <= channel_next;
      context_mask <= mask_next;
      if (frame_end) begin
        drained <= ~set_ready;
      end
    end
  end

  // context pattern of the next cycle
  logic       issue_next;
  logic       odd_next;
  logic       pass2_next;
  logic [1:0] slot_next;
  logic [1:0] valid_next;

  always_comb begin
    issue_next = 1'b1;
    odd_next   = 1'b0;
    pass2_next = cycle_next >= 5'd10;
    slot_next  = pass2_next ? 2'(cycle_next + 5'd2) : cycle_next[1:0];
    if (cycle_next < 5'd4) begin
      odd_next = 1'b0;
    end else if (cycle_next < 5'd8) begin
      odd_next = 1'b1;
    end else if (cycle_next < 5'd10) begin
      issue_next = 1'b0;
    end else if (cycle_next < 5'd14) begin
      odd_next = 1'b0;
    end else begin
      odd_next = 1'b1;
    end
  end

  always_comb begin
    for (int pipe = 0; pipe < 2; pipe++) begin
      valid_next[pipe] = set_now_next & issue_next & mask_next[{pipe[0], odd_next, slot_next}];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_valid    <= '0;
      ctx_lane_odd <= '0;
      ctx_slot     <= '0;
      ctx_pass2    <= '0;
      ctx_channel  <= '0;
    end else begin
      ctx_valid <= valid_next;
      for (int pipe = 0; pipe < 2; pipe++) begin
        ctx_lane_odd[pipe] <= odd_next;
        ctx_slot[pipe]     <= slot_next;
        ctx_pass2[pipe]    <= pass2_next;
        ctx_channel[pipe]  <= channel_next;
      end
    end
  end

  // track clear after reset
  logic       clear_run;
  logic [7:0] clear_addr;
  logic [15:0] clear_freq;
  track_word_t clear_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_run  <= 1'b0;
      clear_addr <= '0;
      clear_done <= 1'b0;
    end else if (clear_run) begin
      clear_addr <= clear_addr + 8'd1;
      if (&clear_addr) begin
        clear_run  <= 1'b0;
        clear_done <= 1'b1;
      end
    end else if (cfg_valid & ~clear_done) begin
      clear_run  <= 1'b1;
      clear_addr <= '0;
    end
  end

  // Every slot restarts at its own frequency. If all four started at the same
  // offset they would pull in the same carrier and never separate. The
  // integrator holds the frequency's fraction and starts at zero.
  assign clear_freq = cfg_slot_freq[16*clear_addr[1:0] +: 16];

  always_comb begin
    clear_word      = '0;
    clear_word.freq = clear_freq;
  end

  // window grant
  logic       win_issued;
  logic       win_wait_low;
  logic       win_pending;
  logic       win_defer;
  logic       win_slot_open;
  logic       win_grant;
  logic [3:0] grant_lane;

  assign win_pending = win_req & ~win_issued & ~win_wait_low & clear_done;

  // A write into the channel of the set in progress would land between its
  // two passes, so it waits for the window cycles of the next frame.
  assign win_defer = set_now_next & (channel_next == win_cmd.channel);

  // window cycles by lane parity
  logic even_write_open;
  logic even_read_open;
  logic odd_write_open;
  logic odd_read_open;

  always_comb begin
    even_write_open = 1'b0;
    even_read_open  = 1'b0;
    odd_write_open  = 1'b0;
    odd_read_open   = 1'b0;
    case (cycle_next)
      5'd0, 5'd1, 5'd2, 5'd3: begin
        odd_read_open = 1'b1;
      end
      5'd8, 5'd9: begin
        even_write_open = 1'b1;
        even_read_open  = 1'b1;
      end
      5'd12, 5'd13: begin
        odd_write_open = 1'b1;
        odd_read_open  = 1'b1;
      end
      5'd14, 5'd15, 5'd16, 5'd17: begin
        even_read_open = 1'b1;
      end
      default: ;
    endcase
  end

  always_comb begin
    if (win_cmd.write) begin
      win_slot_open = (win_cmd.lane[0] ? odd_write_open : even_write_open) & ~win_defer;
    end else begin
      win_slot_open = win_cmd.lane[0] ? odd_read_open : even_read_open;
    end
  end

  assign win_grant = win_pending & win_slot_open;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      grant_lane[lane] = win_grant & (win_cmd.lane == 2'(lane));
    end
  end

  // window access tracking
  logic       win_read_q;
  logic [1:0] win_lane_q;
  logic [2:0] win_stage;
  logic       win_finish;

  assign win_finish = (win_stage[0] & ~win_read_q) | win_stage[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_issued   <= 1'b0;
      win_wait_low <= 1'b0;
      win_read_q   <= 1'b0;
      win_lane_q   <= '0;
      win_stage    <= '0;
      win_done     <= 1'b0;
      win_rdata    <= '0;
    end else begin
      if (win_grant) begin
        win_issued <= 1'b1;
        win_read_q <= ~win_cmd.write;
        win_lane_q <= win_cmd.lane;
      end

      win_stage[0] <= win_grant;
      win_stage[1] <= win_stage[0] & win_read_q;
      win_stage[2] <= win_stage[1];

      // read data sits in the pipeline's stage-1 flops two cycles after the access
      if (win_stage[2]) begin
        win_rdata <= track_q[win_lane_q];
      end

      win_done <= win_finish;
      if (win_finish) begin
        win_issued   <= 1'b0;
        win_wait_low <= 1'b1;
      end else if (~win_req) begin
        win_wait_low <= 1'b0;
      end
    end
  end

  // registered port requests for reads and window accesses
  logic [3:0]      port_en;
  logic [3:0]      port_write;
  logic [3:0][7:0] port_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_en    <= '0;
      port_write <= '0;
      port_addr  <= '0;
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        port_en[lane]    <= (valid_next[lane/2] & (odd_next == lane[0])) | grant_lane[lane];
        port_write[lane] <= grant_lane[lane] & win_cmd.write;
        port_addr[lane]  <= grant_lane[lane] ? {win_cmd.channel, win_cmd.slot} : {channel_next, slot_next};
      end
    end
  end

  // track ports
  // The write-back comes straight from the pipeline's stage-12 flops, because
  // registering it here would push it out of its cycles in the frame.
  logic [3:0]  wb_hit;
  track_word_t port_wdata;

  assign port_wdata = clear_run ? clear_word : win_cmd.data;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      wb_hit[lane] = wb_valid[lane/2] & (wb_lane_odd[lane/2] == lane[0]);
      track_wdata[lane] = wb_hit[lane] ? wb_data[lane/2] : port_wdata;
      if (wb_hit[lane]) begin
        track_en[lane]    = 1'b1;
        track_write[lane] = 1'b1;
        track_addr[lane]  = wb_addr[lane/2];
      end else if (clear_run) begin
        track_en[lane]    = 1'b1;
        track_write[lane] = 1'b1;
        track_addr[lane]  = clear_addr;
      end else begin
        track_en[lane]    = port_en[lane];
        track_write[lane] = port_write[lane];
        track_addr[lane]  = port_addr[lane];
      end
    end
  end

  // pipeline clock enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_clock_en <= '1;
    end else begin
      for (int pipe = 0; pipe < 2; pipe++) begin
        pipe_clock_en[pipe] <= set_now_next | set_prev_next | ~clear_done
                               | (win_req & (win_cmd.lane[1] == pipe[0]));
      end
    end
  end

endmodule
