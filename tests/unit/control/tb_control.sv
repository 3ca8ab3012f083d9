// Register bank testbench: APB map, the three crossings, track window and resets of one domain
module tb_control;

  import faenza_pkg::*;
  import control_tb_pkg::*;

  localparam real PCLK_HALF_PERIOD = 10.0;
  localparam real CORE_HALF_PERIOD = 3.571;
  localparam logic [31:0] ID_VALUE = 32'h4F43_0103;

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
  localparam logic [11:0] ADDR_TRACK_SEL      = 12'h040;
  localparam logic [11:0] ADDR_TRACK_WORD0    = 12'h044;
  localparam logic [11:0] ADDR_TRACK_WORD1    = 12'h048;
  localparam logic [11:0] ADDR_TRACK_CMD      = 12'h04C;
  localparam logic [11:0] ADDR_CNT_SETS       = 12'h080;

  // STATUS bits
  localparam int STATUS_ALIVE       = 0;
  localparam int STATUS_CLEAR_DONE  = 1;
  localparam int STATUS_CONFIG_BUSY = 4;

  logic pclk = 1'b0;
  logic core_clk = 1'b0;
  logic presetn_raw = 1'b0;
  logic core_rst_raw = 1'b0;

  always #(PCLK_HALF_PERIOD) pclk = ~pclk;
  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;

  logic apb_rst_n;
  logic core_rst_n;

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn_raw),
    .test_mode (1'b0),
    .rst_out_n (apb_rst_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_raw),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  // APB
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  // crossings
  logic        cfg_req;
  config_t     cfg_payload;
  logic        cfg_ack;
  logic        stat_req;
  status_t     stat_payload;
  logic        stat_ack;
  logic        win_req;
  window_req_t win_payload;
  logic        win_ack;
  track_word_t win_rdata;
  logic        core_alive;

  // core side
  config_t     cfg;
  logic        cfg_valid;
  logic        win_req_core;
  window_req_t win_cmd;
  logic        win_done;
  track_word_t win_rdata_core;

  // stand-ins for the other core units
  logic        set_ready = 1'b0;
  logic [5:0]  set_channel = '0;
  logic        aligned = 1'b0;
  logic [3:0]  lane_locked = '0;
  logic [3:0]  lane_timed_out = '0;
  logic [2:0]  ev_line_error = 3'd0;
  logic [2:0]  ev_overflow = 3'd0;
  logic        ev_realign = 1'b0;
  logic [2:0]  ev_timeout = 3'd0;
  logic        ev_drop = 1'b0;

  // scheduler and track memories
  logic        set_start;
  logic        clear_done;
  logic        drained;
  logic [4:0]  frame_cycle;
  logic [1:0]      ctx_valid;
  logic [1:0]      ctx_lane_odd;
  logic [1:0][1:0] ctx_slot;
  logic [1:0]      ctx_pass2;
  logic [1:0][5:0] ctx_channel;
  logic [1:0]      pipe_clock_en;
  logic [3:0]       track_en;
  logic [3:0]       track_write;
  logic [3:0][7:0]  track_addr;
  logic [3:0][63:0] track_wdata;
  logic [3:0][63:0] track_rdata;
  logic [1:0]       wb_valid;
  logic [1:0]       wb_lane_odd;
  logic [1:0][7:0]  wb_addr;
  logic [1:0][63:0] wb_data;
  logic [3:0][63:0] track_q;
  int               pipe_errors [2];

  apb_regs u_apb (
    .clk              (pclk),
    .rst_n            (apb_rst_n),
    .paddr            (paddr),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .irq              (irq),
    .cfg_req          (cfg_req),
    .cfg_payload      (cfg_payload),
    .cfg_ack_async    (cfg_ack),
    .stat_req_async   (stat_req),
    .stat_payload     (stat_payload),
    .stat_ack         (stat_ack),
    .win_req          (win_req),
    .win_payload      (win_payload),
    .win_ack_async    (win_ack),
    .win_rdata        (win_rdata),
    .core_alive_async (core_alive)
  );

  core_regs u_core (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .cfg_req_async  (cfg_req),
    .cfg_payload    (cfg_payload),
    .cfg_ack        (cfg_ack),
    .stat_req       (stat_req),
    .stat_payload   (stat_payload),
    .stat_ack_async (stat_ack),
    .win_req_async  (win_req),
    .win_payload    (win_payload),
    .win_ack        (win_ack),
    .win_rdata      (win_rdata),
    .core_alive     (core_alive),
    .cfg            (cfg),
    .cfg_valid      (cfg_valid),
    .win_req_core   (win_req_core),
    .win_cmd        (win_cmd),
    .win_done       (win_done),
    .win_rdata_core (win_rdata_core),
    .clear_done     (clear_done),
    .aligned        (aligned),
    .drained        (drained),
    .lane_locked    (lane_locked),
    .lane_timed_out (lane_timed_out),
    .ev_set         (set_start),
    .ev_line_error  (ev_line_error),
    .ev_overflow    (ev_overflow),
    .ev_realign     (ev_realign),
    .ev_timeout     (ev_timeout),
    .ev_drop        (ev_drop)
  );

  scheduler u_sched (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .cfg_valid       (cfg_valid),
    .cfg_hold        (cfg.hold),
    .cfg_slot_enable (cfg.slot_enable),
    .cfg_slot_freq   (cfg.slot_freq),
    .active_lanes    (cfg.lane_enable),
    .set_ready       (set_ready),
    .set_channel     (set_channel),
    .set_start       (set_start),
    .clear_done      (clear_done),
    .drained         (drained),
    .frame_cycle     (frame_cycle),
    .ctx_valid       (ctx_valid),
    .ctx_lane_odd    (ctx_lane_odd),
    .ctx_slot        (ctx_slot),
    .ctx_pass2       (ctx_pass2),
    .ctx_channel     (ctx_channel),
    .pipe_clock_en   (pipe_clock_en),
    .track_en        (track_en),
    .track_write     (track_write),
    .track_addr      (track_addr),
    .track_wdata     (track_wdata),
    .wb_valid        (wb_valid),
    .wb_lane_odd     (wb_lane_odd),
    .wb_addr         (wb_addr),
    .wb_data         (wb_data),
    .track_q         (track_q),
    .win_req         (win_req_core),
    .win_cmd         (win_cmd),
    .win_done        (win_done),
    .win_rdata       (win_rdata_core)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_memory
    track_memory_model u_memory (
      .clk     (core_clk),
      .en      (track_en[lane]),
      .write   (track_write[lane]),
      .addr    (track_addr[lane]),
      .wr_data (track_wdata[lane]),
      .rd_data (track_rdata[lane])
    );
  end

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_pipe
    pipe_model u_pipe (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .clock_en     (pipe_clock_en[pipe]),
      .ctx_valid    (ctx_valid[pipe]),
      .ctx_lane_odd (ctx_lane_odd[pipe]),
      .ctx_slot     (ctx_slot[pipe]),
      .ctx_pass2    (ctx_pass2[pipe]),
      .ctx_channel  (ctx_channel[pipe]),
      .track_rdata  (track_rdata[2*pipe +: 2]),
      .track_q      (track_q[2*pipe +: 2]),
      .wb_valid     (wb_valid[pipe]),
      .wb_lane_odd  (wb_lane_odd[pipe]),
      .wb_addr      (wb_addr[pipe]),
      .wb_data      (wb_data[pipe]),
      .errors       (pipe_errors[pipe])
    );
  end

  function automatic track_word_t memory_word(int lane, logic [7:0] addr);
    case (lane)
      0: return g_memory[0].u_memory.mem[addr];
      1: return g_memory[1].u_memory.mem[addr];
      2: return g_memory[2].u_memory.mem[addr];
      default: return g_memory[3].u_memory.mem[addr];
    endcase
  endfunction

  // deskew reader stand-in
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      set_channel <= '0;
    end else if (set_start) begin
      set_channel <= set_channel + 6'd1;
    end
  end

  int errors = 0;

  task automatic fail(string text);
    $error("%0t: %s", $time, text);
    errors++;
  endtask

  // clock-aligned stimulus, just after a rising edge
  task automatic ptick(int cycles);
    repeat (cycles) @(posedge pclk);
    #1;
  endtask

  task automatic ctick(int cycles);
    repeat (cycles) @(posedge core_clk);
    #1;
  endtask

  // counts of core events
  int win_done_count = 0;
  int set_count = 0;

  always @(posedge core_clk) begin
    if (win_done) begin
      win_done_count++;
    end
    if (set_start) begin
      set_count++;
    end
  end

  // Every configuration the core holds must be one the register bank held.
  config_t config_history [$];
  config_t bank_last;
  config_t core_last;
  logic    cfg_valid_last = 1'b0;
  int      config_copies = 0;

  always @(negedge pclk) begin
    if (config_history.size() == 0 || u_apb.config_now != bank_last) begin
      config_history.push_back(u_apb.config_now);
      bank_last = u_apb.config_now;
    end
  end

  always @(negedge core_clk) begin
    if (cfg_valid && (!cfg_valid_last || cfg != core_last)) begin
      logic found;
      found = 1'b0;
      foreach (config_history[index]) begin
        if (config_history[index] == cfg) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("core holds a configuration the bank never held: %h", cfg));
      end
      config_copies++;
    end
    core_last      = cfg;
    cfg_valid_last = cfg_valid;
  end

  // payloads change only while request and acknowledge are both low
  config_t     cfg_payload_last;
  window_req_t win_payload_last;
  status_t     stat_payload_last;
  track_word_t win_rdata_last;
  logic        cfg_quiet_last = 1'b0;
  logic        win_quiet_last = 1'b0;
  logic        stat_quiet_last = 1'b0;
  logic        rdata_quiet_last = 1'b0;

  always @(negedge pclk) begin
    if (cfg_payload != cfg_payload_last && !cfg_quiet_last) begin
      fail("configuration payload changed during a transfer");
    end
    if (win_payload != win_payload_last && !win_quiet_last) begin
      fail("window payload changed during a transfer");
    end
    cfg_payload_last = cfg_payload;
    win_payload_last = win_payload;
    cfg_quiet_last   = !cfg_req && !cfg_ack;
    win_quiet_last   = !win_req && !win_ack;
  end

  always @(negedge core_clk) begin
    if (stat_payload != stat_payload_last && !stat_quiet_last) begin
      fail("status payload changed during a transfer");
    end
    if (win_rdata != win_rdata_last && !rdata_quiet_last) begin
      fail("window read data changed while acknowledged");
    end
    stat_payload_last = stat_payload;
    win_rdata_last    = win_rdata;
    stat_quiet_last   = !stat_req && !stat_ack;
    rdata_quiet_last  = !win_ack;
  end

  // pready and pslverr stay low while the bank is in reset
  always @(negedge pclk) begin
    if (!apb_rst_n && (pready || pslverr || irq)) begin
      fail("APB response during reset");
    end
  end

  // APB master
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output logic error,
                            input logic immediate = 1'b0);
    int wait_cycles;
    if (!immediate) begin
      ptick(1);
    end
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = data;
    ptick(1);
    penable = 1'b1;
    wait_cycles = 0;
    forever begin
      @(negedge pclk);
      if (pready) begin
        break;
      end
      wait_cycles++;
      if (wait_cycles > 20000) begin
        $fatal(1, "APB transfer to %h never completed", addr);
      end
    end
    rdata = prdata;
    error = pslverr;
    ptick(1);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input logic expect_error = 1'b0);
    logic [31:0] rdata;
    logic        error;
    apb_access(1'b1, addr, data, rdata, error);
    if (error != expect_error) begin
      fail($sformatf("write %h to %h: pslverr %0d, expected %0d", data, addr, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic error;
    apb_access(1'b0, addr, '0, rdata, error);
    if (error) begin
      fail($sformatf("read of %h: pslverr", addr));
    end
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [31:0] rdata;
    apb_read(addr, rdata);
    if ((rdata & mask) != (value & mask)) begin
      fail($sformatf("read of %h gave %h, expected %h", addr, rdata, value));
    end
  endtask

  task automatic wait_status(input int bit_index, input logic value);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      polls++;
      if (polls > 5000) begin
        $fatal(1, "STATUS bit %0d never became %0d", bit_index, value);
      end
    end while (status[bit_index] != value);
  endtask

  task automatic wait_core_ready();
    wait_status(STATUS_CLEAR_DONE, 1'b1);
  endtask

  task automatic wait_config_settled();
    wait_status(STATUS_CONFIG_BUSY, 1'b0);
    if (!cfg_valid || cfg != u_apb.config_now) begin
      fail($sformatf("core configuration %h differs from the bank %h", cfg, u_apb.config_now));
    end
  endtask

  task automatic track_command(input logic [1:0] command, output logic error);
    logic [31:0] rdata;
    apb_access(1'b1, ADDR_TRACK_CMD, {30'h0, command}, rdata, error);
  endtask

  // random configuration write
  task automatic write_random_config();
    logic [11:0] addr;
    logic [31:0] mask;
    logic [31:0] current;
    logic [31:0] value;
    case ($urandom_range(0, 8))
      0: {addr, mask} = {ADDR_CTRL, 32'h0000_00F3};
      1: {addr, mask} = {ADDR_SLOT_ENABLE, 32'h0000_FFFF};
      2: {addr, mask} = {ADDR_LOCK_THRESHOLD, 32'h0000_FFFF};
      3: {addr, mask} = {ADDR_HYST_MARGIN, 32'h0000_00FF};
      4: {addr, mask} = {ADDR_LOOP_GAIN, 32'h000F_0F0F};
      default: {addr, mask} = {ADDR_SLOT_FREQ0 + 12'(4 * $urandom_range(0, 3)), 32'h0000_FFFF};
    endcase
    // flip a writable bit if the random value would change nothing
    apb_read(addr, current);
    value = $urandom;
    if (((value ^ current) & mask) == '0) begin
      value = value ^ (mask & ~(mask - 32'd1));
    end
    apb_write(addr, value);
  endtask

  // The bank learns of a core reset a few pclk cycles late, so the test
  // waits for that before it polls STATUS.
  task automatic pulse_core_reset(real low_ns, logic wait_seen = 1'b1);
    core_rst_raw = 1'b0;
    #(low_ns);
    core_rst_raw = 1'b1;
    if (wait_seen && u_apb.alive_sync) begin
      @(negedge u_apb.alive_sync);
    end
  endtask

  task automatic pulse_apb_reset(real low_ns);
    presetn_raw = 1'b0;
    #(low_ns);
    presetn_raw = 1'b1;
  endtask

  task automatic pulse_event(int which, int count);
    for (int index = 0; index < count; index++) begin
      ctick(1);
      case (which)
        0: ev_timeout = 3'd1;
        1: ev_line_error = 3'd1;
        2: ev_overflow = 3'd1;
        3: ev_drop = 1'b1;
        default: ev_realign = 1'b1;
      endcase
      ctick(1);
      {ev_timeout, ev_line_error, ev_overflow, ev_drop, ev_realign} = '0;
    end
  endtask

  initial begin
    #5ms;
    $fatal(1, "testbench timed out");
  end

  // test sequence
  logic [31:0] value;
  logic        error;
  logic [31:0] rdata;
  config_t     config_written;
  int          sets_before;

  initial begin
    core_rst_raw = 1'b1;
    #200;

    // access started while the bank is in reset, completed once it leaves
    fork
      begin
        apb_access(1'b0, ADDR_ID, '0, rdata, error);
        if (!apb_rst_n || rdata != ID_VALUE || error) begin
          fail($sformatf("access across reset release: %h, pslverr %0d", rdata, error));
        end
      end
      begin
        #300;
        presetn_raw = 1'b1;
      end
    join

    // access in the first cycle after reset
    pulse_apb_reset(45);
    @(posedge apb_rst_n);
    apb_access(1'b0, ADDR_ID, '0, rdata, error, 1'b1);
    if (rdata != ID_VALUE || error) begin
      fail($sformatf("first access after reset: %h, pslverr %0d", rdata, error));
    end

    // reset values
    wait_core_ready();
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_CTRL, 32'h0000_00F0);
    expect_read(ADDR_IRQ_STATUS, 32'h0);
    expect_read(ADDR_IRQ_ENABLE, 32'h1);
    expect_read(ADDR_SLOT_ENABLE, 32'h0000_FFFF);
    expect_read(ADDR_LOCK_THRESHOLD, 32'h0000_0400);
    expect_read(ADDR_HYST_MARGIN, 32'd48);
    expect_read(ADDR_LOOP_GAIN, 32'h0008_0A07);
    expect_read(ADDR_SLOT_FREQ0, 32'h0000_EC00);
    expect_read(ADDR_SLOT_FREQ0 + 12'h4, 32'h0000_F955);
    expect_read(ADDR_SLOT_FREQ0 + 12'h8, 32'h0000_06AB);
    expect_read(ADDR_SLOT_FREQ0 + 12'hC, 32'h0000_1400);
    expect_read(ADDR_TRACK_SEL, 32'h0);
    expect_read(ADDR_TRACK_WORD0, 32'h0);
    expect_read(ADDR_TRACK_WORD1, 32'h0);
    expect_read(ADDR_TRACK_CMD, 32'h0);
    for (int index = 0; index < 6; index++) begin
      expect_read(ADDR_CNT_SETS + 12'(4 * index), 32'h0);
    end
    wait_config_settled();
    expect_read(ADDR_STATUS, 32'h0000_000B);
    $display("reset values: %0d errors", errors);

    // status fields
    ctick(1);
    aligned        = 1'b1;
    lane_locked    = 4'b1010;
    lane_timed_out = 4'b0100;
    ptick(40);
    expect_read(ADDR_STATUS, 32'h0000_4A0F);
    ctick(1);
    aligned        = 1'b0;
    lane_locked    = 4'b0000;
    lane_timed_out = 4'b0000;
    ptick(40);

    // read and write masks
    begin
      logic [11:0] rw_addr [12];
      logic [31:0] rw_mask [12];
      rw_addr = '{ADDR_CTRL, ADDR_IRQ_ENABLE, ADDR_SLOT_ENABLE, ADDR_LOCK_THRESHOLD, ADDR_HYST_MARGIN,
                  ADDR_LOOP_GAIN, ADDR_SLOT_FREQ0, ADDR_SLOT_FREQ0 + 12'h4, ADDR_SLOT_FREQ0 + 12'h8,
                  ADDR_SLOT_FREQ0 + 12'hC, ADDR_TRACK_SEL, ADDR_TRACK_WORD0};
      rw_mask = '{32'h0000_00F3, 32'h0000_001F, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_00FF,
                  32'h000F_0F0F, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_FFFF,
                  32'h0000_03FF, 32'hFFFF_FFFF};
      for (int index = 0; index < 12; index++) begin
        apb_write(rw_addr[index], 32'hFFFF_FFFF);
        expect_read(rw_addr[index], rw_mask[index]);
        value = $urandom;
        apb_write(rw_addr[index], value);
        expect_read(rw_addr[index], value & rw_mask[index]);
        apb_write(rw_addr[index], 32'h0);
        expect_read(rw_addr[index], 32'h0);
      end
      apb_write(ADDR_TRACK_WORD1, 32'h1234_5678);
      expect_read(ADDR_TRACK_WORD1, 32'h1234_5678);
    end

    // read-only registers ignore writes
    apb_write(ADDR_ID, 32'hFFFF_FFFF);
    expect_read(ADDR_ID, ID_VALUE);
    apb_write(ADDR_CNT_SETS, 32'hFFFF_FFFF);
    expect_read(ADDR_CNT_SETS, 32'h0);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);

    // unmapped addresses
    begin
      logic [11:0] holes [12];
      holes = '{12'h001, 12'h006, 12'h034, 12'h038, 12'h03C, 12'h050, 12'h07C, 12'h098,
                12'h0FC, 12'h100, 12'h800, 12'hFFC};
      foreach (holes[index]) begin
        apb_access(1'b0, holes[index], '0, rdata, error);
        if (!error || rdata != 32'h0) begin
          fail($sformatf("read of hole %h: %h, pslverr %0d", holes[index], rdata, error));
        end
        apb_write(holes[index], 32'hFFFF_FFFF, 1'b1);
      end
      expect_read(ADDR_HYST_MARGIN, 32'h0);
    end
    wait_config_settled();
    $display("register map: %0d errors", errors);

    // configuration writes merged while a transfer is in flight
    for (int burst = 0; burst < 20; burst++) begin
      repeat ($urandom_range(1, 6)) begin
        write_random_config();
      end
      wait_config_settled();
    end
    $display("configuration bursts: %0d copies taken by the core, %0d errors", config_copies, errors);

    // register bank reset alone, in mid-transfer
    for (int trial = 0; trial < 24; trial++) begin
      write_random_config();
      write_random_config();
      wait (cfg_req);
      #($urandom_range(0, 240));
      pulse_apb_reset(real'($urandom_range(3, 90)));
      @(posedge apb_rst_n);
      if (trial % 2 == 0) begin
        apb_access(1'b0, ADDR_CTRL, '0, rdata, error, 1'b1);
        if (rdata != 32'h0000_00F0 || error) begin
          fail($sformatf("CTRL after bank reset: %h", rdata));
        end
      end
      wait_config_settled();
      if (cfg.lane_enable != 4'hF || cfg.hyst_margin != 8'd48) begin
        fail("core copy not back to the reset values after a bank reset");
      end
    end
    $display("bank resets in mid-transfer: %0d errors", errors);

    // core reset alone, in mid-transfer
    for (int trial = 0; trial < 24; trial++) begin
      write_random_config();
      write_random_config();
      config_written = u_apb.config_now;
      wait (cfg_req);
      #($urandom_range(0, 240));
      pulse_core_reset(real'($urandom_range(2, 60)), trial % 2 == 1);
      ctick(1);
      if (cfg_valid) begin
        fail("cfg_valid high after a core reset");
      end
      if (trial % 2 == 0) begin
        // track command in the first bank cycle after the core reset ends
        if (core_rst_n) begin
          fail("core reset already released, the first-cycle case is missed");
        end
        @(posedge core_rst_n);
        ptick(0);
        apb_access(1'b1, ADDR_TRACK_CMD, 32'h1, rdata, error, 1'b1);
        if (!error) begin
          fail("track command just after a core reset did not fail");
        end
      end
      wait_core_ready();
      wait_config_settled();
      if (u_apb.config_now != config_written) begin
        fail("bank registers changed by a core reset");
      end
    end
    $display("core resets in mid-transfer: %0d errors", errors);

    // track window through the core
    set_ready = 1'b0;
    ptick(20);
    for (int trial = 0; trial < 16; trial++) begin
      logic [1:0]  lane;
      logic [5:0]  channel;
      logic [1:0]  slot;
      logic [63:0] word;
      int          done_before;

      lane    = 2'($urandom_range(0, 3));
      channel = 6'($urandom_range(0, 63));
      slot    = 2'($urandom_range(0, 3));
      word    = {$urandom, $urandom};
      apb_write(ADDR_TRACK_SEL, {22'h0, lane, channel, slot});
      apb_write(ADDR_TRACK_WORD0, word[63:32]);
      apb_write(ADDR_TRACK_WORD1, word[31:0]);
      track_command(2'd2, error);
      if (error || memory_word(int'(lane), {channel, slot}) != word) begin
        fail($sformatf("track write lane %0d address %h: memory %h, expected %h", lane,
                       {channel, slot}, memory_word(int'(lane), {channel, slot}), word));
      end
      apb_write(ADDR_TRACK_WORD0, 32'h0);
      apb_write(ADDR_TRACK_WORD1, 32'h0);
      track_command(2'd1, error);
      if (error) begin
        fail("track read failed");
      end
      expect_read(ADDR_TRACK_WORD0, word[63:32]);
      expect_read(ADDR_TRACK_WORD1, word[31:0]);

      // other command values do nothing
      done_before = win_done_count;
      track_command(2'd0, error);
      track_command(2'd3, error);
      ptick(10);
      if (error || win_done_count != done_before) begin
        fail("command 0 or 3 reached the core");
      end
    end

    // window writes with sets running: the word is kept or updated by one set
    set_ready = 1'b1;
    for (int trial = 0; trial < 16; trial++) begin
      logic [63:0] word;
      logic [31:0] high;
      logic [31:0] low;
      word = {$urandom, $urandom};
      apb_write(ADDR_TRACK_SEL, $urandom_range(0, 1023));
      apb_write(ADDR_TRACK_WORD0, word[63:32]);
      apb_write(ADDR_TRACK_WORD1, word[31:0]);
      track_command(2'd2, error);
      track_command(2'd1, error);
      apb_read(ADDR_TRACK_WORD0, high);
      apb_read(ADDR_TRACK_WORD1, low);
      if ({high, low} != word && {high, low} != track_update(word)) begin
        fail($sformatf("track word %h read back as %h", word, {high, low}));
      end
    end
    set_ready = 1'b0;
    $display("track window: %0d errors", errors);

    // commands fail while the core is in reset or clearing
    begin
      int done_before;
      done_before  = win_done_count;
      core_rst_raw = 1'b0;
      ptick(10);
      expect_read(ADDR_STATUS, 32'h0, 32'h0000_0003);
      track_command(2'd1, error);
      if (!error) fail("track read accepted during core reset");
      track_command(2'd2, error);
      if (!error) fail("track write accepted during core reset");
      core_rst_raw = 1'b1;
      wait_status(STATUS_ALIVE, 1'b1);
      if (clear_done) begin
        fail("clear already finished, the clearing case is not exercised");
      end
      track_command(2'd2, error);
      if (!error) fail("track write accepted during the clear");
      if (win_done_count != done_before) begin
        fail("a failed command reached the core");
      end
      wait_core_ready();
    end

    // core reset while a command waits
    for (int trial = 0; trial < 24; trial++) begin
      int start_count;
      int reset_count;
      start_count = win_done_count;
      fork
        track_command(2'(1 + trial % 2), error);
        begin
          @(posedge win_req);
          #($urandom_range(0, trial < 12 ? 8 : 300));
          reset_count = win_done_count;
          pulse_core_reset(real'($urandom_range(2, 100)));
        end
      join
      if (!error && reset_count == start_count) begin
        fail("command answered without an access");
      end
      if (trial < 12 && !error) begin
        fail("command not failed by a core reset before the core could take it");
      end
      wait_core_ready();
      if (win_done_count != reset_count) begin
        fail("core served a command given up during its reset");
      end
    end
    $display("track commands and core reset: %0d errors", errors);

    // counters and interrupts
    sets_before = set_count;
    pulse_event(0, 3);
    // core reset flag of the earlier resets
    apb_write(ADDR_IRQ_STATUS, 32'h10);
    expect_read(ADDR_IRQ_STATUS, 32'h0);

    pulse_event(1, 5);
    pulse_event(2, 7);
    pulse_event(3, 9);
    pulse_event(4, 11);
    ptick(40);
    expect_read(ADDR_CNT_SETS + 12'h04, 32'd5);
    expect_read(ADDR_CNT_SETS + 12'h08, 32'd7);
    expect_read(ADDR_CNT_SETS + 12'h0C, 32'd11);
    expect_read(ADDR_CNT_SETS + 12'h10, 32'd3);
    expect_read(ADDR_CNT_SETS + 12'h14, 32'd9);
    expect_read(ADDR_IRQ_STATUS, 32'hF);
    if (!irq) fail("irq low with the timeout bit set and enabled");
    apb_write(ADDR_IRQ_STATUS, 32'h1);
    expect_read(ADDR_IRQ_STATUS, 32'hE);
    ptick(2);
    if (irq) fail("irq high with only disabled bits set");
    apb_write(ADDR_IRQ_ENABLE, 32'h4);
    ptick(2);
    if (!irq) fail("irq low with the overflow bit set and enabled");
    apb_write(ADDR_IRQ_STATUS, 32'hF);
    expect_read(ADDR_IRQ_STATUS, 32'h0);
    ptick(2);
    if (irq) fail("irq high after clearing");

    // sets counted, then the drop counter wraps
    set_ready = 1'b1;
    ptick(200);
    set_ready = 1'b0;
    ptick(40);
    expect_read(ADDR_CNT_SETS, 32'(set_count - sets_before));
    pulse_event(3, 65536 + 2);
    ptick(40);
    expect_read(ADDR_CNT_SETS + 12'h14, 32'd11);
    expect_read(ADDR_IRQ_STATUS, 32'h8);
    apb_write(ADDR_IRQ_STATUS, 32'hF);

    // a core reset clears the counters and sets only the core reset flag
    pulse_core_reset(50);
    wait_core_ready();
    ptick(40);
    expect_read(ADDR_CNT_SETS + 12'h14, 32'd0);
    expect_read(ADDR_IRQ_STATUS, 32'h10);
    $display("counters and interrupts: %0d errors", errors);

    errors += pipe_errors[0] + pipe_errors[1];
    if (errors == 0) begin
      $display("PASS tb_control");
    end else begin
      $fatal(1, "FAIL tb_control: %0d errors", errors);
    end
    $finish;
  end

endmodule
