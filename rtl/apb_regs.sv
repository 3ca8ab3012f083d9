// APB3 register bank in the pclk domain.
// Responses are registered, so an ordinary access completes with no wait state and the
// APB outputs stay low while the bank is in reset. The whole configuration is offered to the core
// after reset, after every write that changes it and whenever the core comes out of reset.
// A track command stalls the transfer until the core has done the access, or fails when the
// core is not ready or leaves that state meanwhile.
module apb_regs #(
  parameter logic [15:0] LOCK_THRESHOLD_RESET = 16'h0400,
  parameter logic [3:0]  LOOP_KP_RESET        = 4'd7,
  parameter logic [3:0]  LOOP_KI_RESET        = 4'd10,
  parameter logic [3:0]  AMP_KA_RESET         = 4'd8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  output logic        cfg_req,
  output faenza_pkg::config_t cfg_payload,
  input  logic        cfg_ack_async,
  input  logic        stat_req_async,
  input  faenza_pkg::status_t stat_payload,
  output logic        stat_ack,
  output logic        win_req,
  output faenza_pkg::window_req_t win_payload,
  input  logic        win_ack_async,
  input  faenza_pkg::track_word_t win_rdata,
  input  logic        core_alive_async
);

  import faenza_pkg::*;

  // register map
  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CTRL           = 12'h004;
  localparam logic [11:0] ADDR_STATUS         = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE     = 12'h010;
  localparam logic [11:0] ADDR_SLOT_ENABLE    = 12'h014;
  localparam logic [11:0] ADDR_LOCK_THRESHOLD = 12'h018;
  localparam logic [11:0] ADDR_HYST_MARGIN    = 12'h01C;
  localparam logic [11:0] ADDR_LOOP_GAIN      = 12'h020;
  localparam logic [11:0] ADDR_SLOT_FREQ0     = 12'h024;
  localparam logic [11:0] ADDR_SLOT_FREQ1     = 12'h028;
  localparam logic [11:0] ADDR_SLOT_FREQ2     = 12'h02C;
  localparam logic [11:0] ADDR_SLOT_FREQ3     = 12'h030;
  localparam logic [11:0] ADDR_TRACK_SEL      = 12'h040;
  localparam logic [11:0] ADDR_TRACK_WORD0    = 12'h044;
  localparam logic [11:0] ADDR_TRACK_WORD1    = 12'h048;
  localparam logic [11:0] ADDR_TRACK_CMD      = 12'h04C;
  localparam logic [11:0] ADDR_CNT_SETS       = 12'h080;
  localparam logic [11:0] ADDR_CNT_LINE_ERR   = 12'h084;
  localparam logic [11:0] ADDR_CNT_OVERFLOW   = 12'h088;
  localparam logic [11:0] ADDR_CNT_REALIGN    = 12'h08C;
  localparam logic [11:0] ADDR_CNT_TIMEOUT    = 12'h090;
  localparam logic [11:0] ADDR_CNT_DROP       = 12'h094;

  // [31:16] 'OC', [15:8] version 1, [7:0] revision: 0x03 in release 2.2, 0x02 in release 2.1,
  // 0x01 in releases 1.3 and 2.0, 0x00 in release 1.2
  localparam logic [31:0] ID_VALUE = 32'h4F43_0103;

  localparam logic [1:0] CMD_READ  = 2'd1;
  localparam logic [1:0] CMD_WRITE = 2'd2;

  // synchronizers
  logic cfg_ack_sync;
  logic stat_req_sync;
  logic win_ack_sync;
  logic alive_sync;

  // The acknowledge synchronizers reset to 1, so after a reset nothing new is
  // offered until the core's acknowledge has really been seen low.
  sync_bits #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b1)) u_cfg_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_ack_async),
    .q     (cfg_ack_sync)
  );

  sync_bits #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b0)) u_stat_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stat_req_async),
    .q     (stat_req_sync)
  );

  sync_bits #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b1)) u_win_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (win_ack_async),
    .q     (win_ack_sync)
  );

  sync_bits #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b0)) u_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_alive_async),
    .q     (alive_sync)
  );

  // registers
  logic            run_enable;
  logic            hold;
  logic [3:0]      lane_enable;
  logic [4:0]      irq_status;
  logic [4:0]      irq_enable;
  logic [15:0]     slot_enable;
  logic [15:0]     lock_threshold;
  logic [7:0]      hyst_margin;
  logic [3:0]      loop_kp_shift;
  logic [3:0]      loop_ki_shift;
  logic [3:0]      amp_ka_shift;
  logic [3:0][15:0] slot_freq;
  logic [9:0]      track_sel;
  logic [31:0]     track_word0;
  logic [31:0]     track_word1;
  status_t         snapshot;
  logic            status_fresh;

  // status as seen by software
  logic [31:0] status_value;
  logic        config_busy;
  logic        track_busy;
  logic        core_ready;

  // status_fresh falls one cycle after alive_sync, so every snapshot field
  // is gated with alive_sync as well: bits 1 to 3 and 8 to 15 read 0 in the
  // read that first shows core_alive 0.
  logic status_live;

  assign status_live = alive_sync & status_fresh;
  assign core_ready  = status_live & snapshot.clear_done;

  always_comb begin
    status_value        = '0;
    status_value[0]     = alive_sync;
    status_value[1]     = core_ready;
    status_value[2]     = status_live & snapshot.aligned;
    status_value[3]     = status_live & snapshot.drained;
    status_value[4]     = config_busy;
    status_value[5]     = track_busy;
    status_value[11:8]  = status_live ? snapshot.lane_locked : 4'h0;
    status_value[15:12] = status_live ? snapshot.lane_timed_out : 4'h0;
  end

  // read decode
  logic [31:0] read_value;
  logic        mapped;
  logic        config_addr;
  logic [31:0] write_mask;

  always_comb begin
    read_value  = '0;
    mapped      = 1'b1;
    config_addr = 1'b1;
    write_mask  = '0;
    case (paddr)
      ADDR_ID: begin
        read_value  = ID_VALUE;
        config_addr = 1'b0;
      end
      ADDR_CTRL: begin
        read_value = {24'h0, lane_enable, 2'b00, hold, run_enable};
        write_mask = 32'h0000_00F3;
      end
      ADDR_STATUS: begin
        read_value  = status_value;
        config_addr = 1'b0;
      end
      ADDR_IRQ_STATUS: begin
        read_value  = {27'h0, irq_status};
        config_addr = 1'b0;
      end
      ADDR_IRQ_ENABLE: begin
        read_value  = {27'h0, irq_enable};
        config_addr = 1'b0;
      end
      ADDR_SLOT_ENABLE: begin
        read_value = {16'h0, slot_enable};
        write_mask = 32'h0000_FFFF;
      end
      ADDR_LOCK_THRESHOLD: begin
        read_value = {16'h0, lock_threshold};
        write_mask = 32'h0000_FFFF;
      end
      ADDR_HYST_MARGIN: begin
        read_value = {24'h0, hyst_margin};
        write_mask = 32'h0000_00FF;
      end
      ADDR_LOOP_GAIN: begin
        read_value = {12'h0, amp_ka_shift, 4'h0, loop_ki_shift, 4'h0, loop_kp_shift};
        write_mask = 32'h000F_0F0F;
      end
      ADDR_SLOT_FREQ0: begin
        read_value = {16'h0, slot_freq[0]};
        write_mask = 32'h0000_FFFF;
      end
      ADDR_SLOT_FREQ1: begin
        read_value = {16'h0, slot_freq[1]};
        write_mask = 32'h0000_FFFF;
      end
      ADDR_SLOT_FREQ2: begin
        read_value = {16'h0, slot_freq[2]};
        write_mask = 32'h0000_FFFF;
      end
      ADDR_SLOT_FREQ3: begin
        read_value = {16'h0, slot_freq[3]};
        write_mask = 32'h0000_FFFF;
      end
      ADDR_TRACK_SEL: begin
        read_value  = {22'h0, track_sel};
        config_addr = 1'b0;
      end
      ADDR_TRACK_WORD0: begin
        read_value  = track_word0;
        config_addr = 1'b0;
      end
      ADDR_TRACK_WORD1: begin
        read_value  = track_word1;
        config_addr = 1'b0;
      end
      ADDR_TRACK_CMD: begin
        config_addr = 1'b0;
      end
      ADDR_CNT_SETS: begin
        read_value  = {16'h0, snapshot.cnt_sets};
        config_addr = 1'b0;
      end
      ADDR_CNT_LINE_ERR: begin
        read_value  = {16'h0, snapshot.cnt_line_err};
        config_addr = 1'b0;
      end
      ADDR_CNT_OVERFLOW: begin
        read_value  = {16'h0, snapshot.cnt_overflow};
        config_addr = 1'b0;
      end
      ADDR_CNT_REALIGN: begin
        read_value  = {16'h0, snapshot.cnt_realign};
        config_addr = 1'b0;
      end
      ADDR_CNT_TIMEOUT: begin
        read_value  = {16'h0, snapshot.cnt_timeout};
        config_addr = 1'b0;
      end
      ADDR_CNT_DROP: begin
        read_value  = {16'h0, snapshot.cnt_drop};
        config_addr = 1'b0;
      end
      default: begin
        mapped      = 1'b0;
        config_addr = 1'b0;
      end
    endcase
  end

  // APB response
  typedef enum logic [0:0] {
    WINDOW_IDLE,
    WINDOW_WAIT
  } window_state_t;

  window_state_t window_state;
  logic          command;
  logic          plain_decide;
  logic          command_decide;
  logic          command_start;
  logic          command_reject;
  logic          command_finish;
  logic          command_abort;
  logic          write_commit;
  logic          config_change;

  assign command = (paddr == ADDR_TRACK_CMD) & pwrite
                   & ((pwdata[1:0] == CMD_READ) | (pwdata[1:0] == CMD_WRITE));

  assign plain_decide   = psel & ~pready & ~command;
  assign command_decide = psel & penable & ~pready & command & (window_state == WINDOW_IDLE)
                          & ~win_req & ~win_ack_sync;
  assign command_start  = command_decide & core_ready;
  assign command_reject = command_decide & ~core_ready;
  assign command_finish = (window_state == WINDOW_WAIT) & win_ack_sync;
  assign command_abort  = (window_state == WINDOW_WAIT) & ~win_ack_sync & ~alive_sync;

  assign write_commit  = psel & penable & pready & pwrite & ~pslverr;
  assign config_change = write_commit & config_addr & (((pwdata ^ read_value) & write_mask) != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      if (plain_decide) begin
        pready  <= 1'b1;
        pslverr <= ~mapped;
        prdata  <= (mapped & ~pwrite) ? read_value : '0;
      end else if (command_reject | command_abort) begin
        pready  <= 1'b1;
        pslverr <= 1'b1;
        prdata  <= '0;
      end else if (command_finish) begin
        pready <= 1'b1;
        prdata <= '0;
      end
    end
  end

  // track window transfer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_state <= WINDOW_IDLE;
      win_req      <= 1'b0;
    end else if (command_start) begin
      window_state <= WINDOW_WAIT;
      win_req      <= 1'b1;
    end else if (command_finish | command_abort) begin
      window_state <= WINDOW_IDLE;
      win_req      <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_start) begin
      win_payload.write   <= pwdata[1:0] == CMD_WRITE;
      win_payload.lane    <= track_sel[9:8];
      win_payload.channel <= track_sel[7:2];
      win_payload.slot    <= track_sel[1:0];
      win_payload.data    <= {track_word0, track_word1};
    end
  end

  assign track_busy = (window_state != WINDOW_IDLE) | win_req | win_ack_sync;

  // register writes
  logic [4:0] irq_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_enable     <= 1'b0;
      hold           <= 1'b0;
      lane_enable    <= 4'hF;
      irq_enable     <= 5'h01;
      slot_enable    <= 16'hFFFF;
      lock_threshold <= LOCK_THRESHOLD_RESET;
      hyst_margin    <= 8'd48;
      loop_kp_shift  <= LOOP_KP_RESET;
      loop_ki_shift  <= LOOP_KI_RESET;
      amp_ka_shift   <= AMP_KA_RESET;
      slot_freq[0]   <= 16'hEC00;
      slot_freq[1]   <= 16'hF955;
      slot_freq[2]   <= 16'h06AB;
      slot_freq[3]   <= 16'h1400;
      track_sel      <= '0;
      track_word0    <= '0;
      track_word1    <= '0;
    end else begin
      if (write_commit) begin
        case (paddr)
          ADDR_CTRL: begin
            run_enable  <= pwdata[0];
            hold        <= pwdata[1];
            lane_enable <= pwdata[7:4];
          end
          ADDR_IRQ_ENABLE:     irq_enable     <= pwdata[4:0];
          ADDR_SLOT_ENABLE:    slot_enable    <= pwdata[15:0];
          ADDR_LOCK_THRESHOLD: lock_threshold <= pwdata[15:0];
          ADDR_HYST_MARGIN:    hyst_margin    <= pwdata[7:0];
          ADDR_LOOP_GAIN: begin
            loop_kp_shift <= pwdata[3:0];
            loop_ki_shift <= pwdata[11:8];
            amp_ka_shift  <= pwdata[19:16];
          end
          ADDR_SLOT_FREQ0:  slot_freq[0] <= pwdata[15:0];
          ADDR_SLOT_FREQ1:  slot_freq[1] <= pwdata[15:0];
          ADDR_SLOT_FREQ2:  slot_freq[2] <= pwdata[15:0];
          ADDR_SLOT_FREQ3:  slot_freq[3] <= pwdata[15:0];
          ADDR_TRACK_SEL:   track_sel    <= pwdata[9:0];
          ADDR_TRACK_WORD0: track_word0  <= pwdata;
          ADDR_TRACK_WORD1: track_word1  <= pwdata;
          default: ;
        endcase
      end

      if (command_finish & ~win_payload.write) begin
        track_word0 <= win_rdata[63:32];
        track_word1 <= win_rdata[31:0];
      end
    end
  end

  // status snapshot
  logic stat_capture;

  assign stat_capture = stat_req_sync & ~stat_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_ack <= 1'b0;
    end else if (stat_capture) begin
      stat_ack <= 1'b1;
    end else if (~stat_req_sync & stat_ack) begin
      stat_ack <= 1'b0;
    end
  end

  // A snapshot is fresh once one has arrived since the core was last seen in
  // reset. The first fresh snapshot only sets the baseline for the counter
  // comparison, because a core reset clears the counters.
  logic [3:0] counter_change;
  logic       compare_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot       <= '0;
      status_fresh   <= 1'b0;
      counter_change <= '0;
      compare_valid  <= 1'b0;
    end else begin
      if (stat_capture) begin
        snapshot          <= stat_payload;
        counter_change[0] <= stat_payload.cnt_timeout != snapshot.cnt_timeout;
        counter_change[1] <= stat_payload.cnt_line_err != snapshot.cnt_line_err;
        counter_change[2] <= stat_payload.cnt_overflow != snapshot.cnt_overflow;
        counter_change[3] <= stat_payload.cnt_drop != snapshot.cnt_drop;
      end
      compare_valid <= stat_capture & status_fresh & alive_sync;

      if (~alive_sync) begin
        status_fresh <= 1'b0;
      end else if (stat_capture) begin
        status_fresh <= 1'b1;
      end
    end
  end

  // Bits 0 to 3: a counter moved between two valid snapshots. Bit 4: the core left its alive
  // state (the synchronized alive flag fell); alive_seen holds its value of the previous cycle.
  logic alive_seen;

  assign irq_set[3:0] = compare_valid ? counter_change : 4'h0;
  assign irq_set[4]   = alive_seen & ~alive_sync;

  // interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      if (write_commit & (paddr == ADDR_IRQ_STATUS)) begin
        irq_status <= (irq_status & ~pwdata[4:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // configuration transfer
  config_t config_now;
  logic    config_pending;
  logic    config_load;

  always_comb begin
    config_now.run_enable     = run_enable;
    config_now.hold           = hold;
    config_now.lane_enable    = lane_enable;
    config_now.slot_enable    = slot_enable;
    config_now.lock_threshold = lock_threshold;
    config_now.hyst_margin    = hyst_margin;
    config_now.loop_kp_shift  = loop_kp_shift;
    config_now.loop_ki_shift  = loop_ki_shift;
    config_now.amp_ka_shift   = amp_ka_shift;
    config_now.slot_freq      = slot_freq;
  end

  // A copy is offered only while the core is seen alive. A request still
  // waiting when the core is seen in reset is withdrawn; the rise of
  // alive_sync sets the pending flag, so a fresh copy goes out once the core
  // is back, and that copy is the one the core takes for its track clear.
  assign config_load = config_pending & alive_sync & ~cfg_req & ~cfg_ack_sync;
  assign config_busy = config_pending | cfg_req | cfg_ack_sync;

  // A change that arrives while a transfer is in flight sets the pending flag
  // again, so it goes out with the next transfer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive_seen     <= 1'b0;
      config_pending <= 1'b1;
      cfg_req        <= 1'b0;
    end else begin
      alive_seen <= alive_sync;

      if (config_load) begin
        cfg_req <= 1'b1;
      end else if (cfg_req & (cfg_ack_sync | ~alive_sync)) begin
        cfg_req <= 1'b0;
      end

      if (config_change | (alive_sync & ~alive_seen)) begin
        config_pending <= 1'b1;
      end else if (config_load) begin
        config_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (config_load) begin
      cfg_payload <= config_now;
    end
  end

endmodule
