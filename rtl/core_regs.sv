// Core side of the register bank: configuration copy, status snapshot, counters and track window.
// The three transfers to and from the pclk domain are four-phase handshakes. A payload register
// is loaded only while its request and the returned acknowledge are both low, and has no reset,
// so a reset of either domain can withdraw a request but never alter data already offered.
// The configuration copy is replaced as a whole, and cfg_valid rises with the first copy that the
// bank offers after it has seen the core alive.
module core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req_async,
  input  faenza_pkg::config_t cfg_payload,
  output logic        cfg_ack,
  output logic        stat_req,
  output faenza_pkg::status_t stat_payload,
  input  logic        stat_ack_async,
  input  logic        win_req_async,
  input  faenza_pkg::window_req_t win_payload,
  output logic        win_ack,
  output faenza_pkg::track_word_t win_rdata,
  output logic        core_alive,
  output faenza_pkg::config_t cfg,
  output logic        cfg_valid,
  output logic        win_req_core,
  output faenza_pkg::window_req_t win_cmd,
  input  logic        win_done,
  input  faenza_pkg::track_word_t win_rdata_core,
  input  logic        clear_done,
  input  logic        aligned,
  input  logic        drained,
  input  logic [3:0]  lane_locked,
  input  logic [3:0]  lane_timed_out,
  input  logic        ev_set,
  input  logic [2:0]  ev_line_error,
  input  logic [2:0]  ev_overflow,
  input  logic        ev_realign,
  input  logic [2:0]  ev_timeout,
  input  logic        ev_drop
);

  import faenza_pkg::*;

  // synchronizers
  logic cfg_req_sync;
  logic stat_ack_sync;
  logic win_req_sync;

  sync_bits #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b0)) u_cfg_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req_async),
    .q     (cfg_req_sync)
  );

  // Reset to 1 so that after a reset we wait for the real acknowledge to
  // read low before offering a new snapshot.
  sync_bits #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b1)) u_stat_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stat_ack_async),
    .q     (stat_ack_sync)
  );

  // Reset to 1 as well, so that the reset value is never taken for the low
  // request that arms the track window.
  sync_bits #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b1)) u_win_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (win_req_async),
    .q     (win_req_sync)
  );

  // core alive
  // Held low for 16 cycles after reset, so the pclk side sees even the
  // shortest core reset and resends the configuration. The delay also lets a
  // stale snapshot request in the pclk synchronizer die out before we offer
  // the next one.
  logic [3:0] alive_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive_count <= '0;
      core_alive  <= 1'b0;
    end else if (!core_alive) begin
      alive_count <= alive_count + 4'd1;
      if (&alive_count) begin
        core_alive <= 1'b1;
      end
    end
  end

  // configuration copy
  // A request is taken only once it has been seen low while the core is
  // alive. The bank withdraws a request while it sees the core not alive and
  // offers a fresh copy once it sees it alive, so a request raised before the
  // bank saw this reset is never the copy that sets cfg_valid and starts the
  // track clear.
  logic cfg_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_armed <= 1'b0;
    end else if (core_alive & ~cfg_req_sync) begin
      cfg_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg       <= '0;
      cfg_valid <= 1'b0;
      cfg_ack   <= 1'b0;
    end else if (cfg_armed & cfg_req_sync & ~cfg_ack) begin
      cfg       <= cfg_payload;
      cfg_valid <= 1'b1;
      cfg_ack   <= 1'b1;
    end else if (~cfg_req_sync & cfg_ack) begin
      cfg_ack <= 1'b0;
    end
  end

  // event counters
  // Line errors, overflows and timeouts come as the number of lanes that
  // reported one in the cycle (0 to 4), so each lane's event counts.
  logic [15:0] cnt_sets;
  logic [15:0] cnt_line_err;
  logic [15:0] cnt_overflow;
  logic [15:0] cnt_realign;
  logic [15:0] cnt_timeout;
  logic [15:0] cnt_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_sets     <= '0;
      cnt_line_err <= '0;
      cnt_overflow <= '0;
      cnt_realign  <= '0;
      cnt_timeout  <= '0;
      cnt_drop     <= '0;
    end else begin
      cnt_sets     <= cnt_sets + 16'(ev_set);
      cnt_line_err <= cnt_line_err + 16'(ev_line_error);
      cnt_overflow <= cnt_overflow + 16'(ev_overflow);
      cnt_realign  <= cnt_realign + 16'(ev_realign);
      cnt_timeout  <= cnt_timeout + 16'(ev_timeout);
      cnt_drop     <= cnt_drop + 16'(ev_drop);
    end
  end

  // status snapshot, sent again as soon as the last one is acknowledged
  status_t status_now;
  logic    stat_load;

  always_comb begin
    status_now.clear_done     = clear_done;
    status_now.aligned        = aligned;
    status_now.drained        = drained;
    status_now.lane_locked    = lane_locked;
    status_now.lane_timed_out = lane_timed_out;
    status_now.cnt_sets       = cnt_sets;
    status_now.cnt_line_err   = cnt_line_err;
    status_now.cnt_overflow   = cnt_overflow;
    status_now.cnt_realign    = cnt_realign;
    status_now.cnt_timeout    = cnt_timeout;
    status_now.cnt_drop       = cnt_drop;
  end

  assign stat_load = core_alive & ~stat_req & ~stat_ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_req <= 1'b0;
    end else if (stat_load) begin
      stat_req <= 1'b1;
    end else if (stat_req & stat_ack_sync) begin
      stat_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stat_load) begin
      stat_payload <= status_now;
    end
  end

  // track window
  // A request still high when reset ends was given up by the pclk side, so
  // it is served only after it has been seen low once. It is accepted only
  // while the track memories are cleared: the bank starts a command on its
  // delayed view of the core, so a request can reach a core that has just
  // left a short reset, and the bank ends that command with pslverr once it
  // sees the reset; such a request is then never done after the clear.
  logic win_armed;
  logic win_accept;

  assign win_accept = win_armed & clear_done & win_req_sync & ~win_req_core & ~win_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_armed    <= 1'b0;
      win_req_core <= 1'b0;
      win_ack      <= 1'b0;
      win_cmd      <= '0;
    end else begin
      if (~win_req_sync) begin
        win_armed <= 1'b1;
      end

      if (win_accept) begin
        win_cmd      <= win_payload;
        win_req_core <= 1'b1;
      end

      if (win_done) begin
        win_req_core <= 1'b0;
        win_ack      <= 1'b1;
      end else if (~win_req_sync & win_ack) begin
        win_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (win_done) begin
      win_rdata <= win_rdata_core;
    end
  end

endmodule
