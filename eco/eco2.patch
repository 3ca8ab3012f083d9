--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -61,8 +61,9 @@
   localparam logic [11:0] ADDR_CNT_TIMEOUT    = 12'h090;
   localparam logic [11:0] ADDR_CNT_DROP       = 12'h094;
 
-  // [31:16] 'OC', [15:8] version 1, [7:0] revision: 0x01 after ECO 1 (0x00 in release 1.2)
-  localparam logic [31:0] ID_VALUE = 32'h4F43_0101;
+  // [31:16] 'OC', [15:8] version 1, [7:0] revision: 0x02 after ECO 2 (release 2.1), 0x01 after
+  // ECO 1 (releases 1.3 and 2.0), 0x00 in release 1.2
+  localparam logic [31:0] ID_VALUE = 32'h4F43_0102;
 
   localparam logic [1:0] CMD_READ  = 2'd1;
   localparam logic [1:0] CMD_WRITE = 2'd2;
@@ -107,8 +108,8 @@
   logic            run_enable;
   logic            hold;
   logic [3:0]      lane_enable;
-  logic [3:0]      irq_status;
-  logic [3:0]      irq_enable;
+  logic [4:0]      irq_status;
+  logic [4:0]      irq_enable;
   logic [15:0]     slot_enable;
   logic [15:0]     lock_threshold;
   logic [7:0]      hyst_margin;
@@ -167,11 +168,11 @@
         config_addr = 1'b0;
       end
       ADDR_IRQ_STATUS: begin
-        read_value  = {28'h0, irq_status};
+        read_value  = {27'h0, irq_status};
         config_addr = 1'b0;
       end
       ADDR_IRQ_ENABLE: begin
-        read_value  = {28'h0, irq_enable};
+        read_value  = {27'h0, irq_enable};
         config_addr = 1'b0;
       end
       ADDR_SLOT_ENABLE: begin
@@ -333,14 +334,14 @@
   assign track_busy = (window_state != WINDOW_IDLE) | win_req | win_ack_sync;
 
   // register writes
-  logic [3:0] irq_set;
+  logic [4:0] irq_set;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       run_enable     <= 1'b0;
       hold           <= 1'b0;
       lane_enable    <= 4'hF;
-      irq_enable     <= 4'h1;
+      irq_enable     <= 5'h01;
       slot_enable    <= 16'hFFFF;
       lock_threshold <= LOCK_THRESHOLD_RESET;
       hyst_margin    <= 8'd48;
@@ -362,7 +363,7 @@
             hold        <= pwdata[1];
             lane_enable <= pwdata[7:4];
           end
-          ADDR_IRQ_ENABLE:     irq_enable     <= pwdata[3:0];
+          ADDR_IRQ_ENABLE:     irq_enable     <= pwdata[4:0];
           ADDR_SLOT_ENABLE:    slot_enable    <= pwdata[15:0];
           ADDR_LOCK_THRESHOLD: lock_threshold <= pwdata[15:0];
           ADDR_HYST_MARGIN:    hyst_margin    <= pwdata[7:0];
@@ -434,7 +435,12 @@
     end
   end
 
-  assign irq_set = compare_valid ? counter_change : 4'h0;
+  // Bits 0 to 3: a counter moved between two valid snapshots. Bit 4: the core left its alive
+  // state (the synchronized alive flag fell); alive_seen holds its value of the previous cycle.
+  logic alive_seen;
+
+  assign irq_set[3:0] = compare_valid ? counter_change : 4'h0;
+  assign irq_set[4]   = alive_seen & ~alive_sync;
 
   // interrupt
   always_ff @(posedge clk or negedge rst_n) begin
@@ -443,7 +449,7 @@
       irq        <= 1'b0;
     end else begin
       if (write_commit & (paddr == ADDR_IRQ_STATUS)) begin
-        irq_status <= (irq_status & ~pwdata[3:0]) | irq_set;
+        irq_status <= (irq_status & ~pwdata[4:0]) | irq_set;
       end else begin
         irq_status <= irq_status | irq_set;
       end
@@ -453,7 +459,6 @@
 
   // configuration transfer
   config_t config_now;
-  logic    alive_seen;
   logic    config_pending;
   logic    config_load;
 
--- a/tb/faenza_ocr_tb.sv
+++ b/tb/faenza_ocr_tb.sv
@@ -25,8 +25,8 @@
   localparam int CNT_REALIGN = 3;
   localparam int CNT_TIMEOUT = 4;
   localparam int CNT_DROP = 5;
-  // ID: [31:16] 'OC', [15:8] version 1, [7:0] revision 1 after ECO 1
-  localparam logic [31:0] ID_VALUE = 32'h4F43_0101;
+  // ID: [31:16] 'OC', [15:8] version 1, [7:0] revision 2 after ECO 2
+  localparam logic [31:0] ID_VALUE = 32'h4F43_0102;
 
   localparam int CHANNELS = 64;
   localparam real FRAME_NS = 1.0e6 / 96.0;
@@ -2245,6 +2245,298 @@
     apb_idle();
   endtask
 
+  //--------------------------------------------------------------------
+  // IRQ_STATUS[4], the core reset flag of release 2.1, seen from the ports
+  localparam logic [31:0] CORE_RESET_FLAG = 32'h10;
+
+  // The core reset falls now, at a falling pclk edge, and stays low for the
+  // given number of pclk cycles. rise is the rising edge, counted from the
+  // reset, after which irq was first seen high (0 for never), and last is
+  // irq at the end.
+  task automatic core_reset_watch(input int edges, output int rise, output logic last);
+    core_rst_n = 1'b0;
+    rise = 0;
+    for (int count = 1; count <= edges; count++) begin
+      @(negedge pclk);
+      if (irq === 1'b1 && rise == 0) begin
+        rise = count;
+      end
+    end
+    last = irq;
+    core_rst_n = 1'b1;
+  endtask
+
+  task automatic expect_flag(input bit set, input string what);
+    expect_register(IRQ_STATUS, CORE_RESET_FLAG, set ? CORE_RESET_FLAG : 32'h0, what);
+  endtask
+
+  task automatic expect_irq(input logic level, input string what);
+    if (irq !== level) begin
+      fail($sformatf("%s: irq is %b, expected %b", what, irq, level));
+    end
+  endtask
+
+  // STATUS is read back to back rather than every 200 ns, because the core
+  // is alive again about 200 ns after a short reset and the sequence makes
+  // more than a dozen of them.
+  task automatic wait_alive(input string what);
+    logic [31:0] status;
+    real until_ns;
+
+    until_ns = $realtime + 5000.0;
+    forever begin
+      read_status(status);
+      if (status[0] === 1'b1) begin
+        break;
+      end
+      if ($realtime > until_ns) begin
+        fail($sformatf("%s: STATUS %h after 5 us", what, status));
+        break;
+      end
+    end
+  endtask
+
+  // A short core reset, then the flag is cleared once the core is back
+  task automatic flag_from_core_reset(input string what);
+    int rise;
+    logic last;
+
+    @(negedge pclk);
+    core_reset_watch(8, rise, last);
+    wait_alive(what);
+    expect_flag(1'b1, what);
+    reg_write(IRQ_STATUS, CORE_RESET_FLAG);
+    expect_flag(1'b0, $sformatf("%s, cleared", what));
+  endtask
+
+  // One core reset at a falling pclk edge and one write of 1 to the flag
+  // that commits at rising edge set_edge + offset after it. irq placed the
+  // set at set_edge in an earlier reset, so offset 0 puts the write in the
+  // cycle of the set. A write at or before the set leaves the flag set and
+  // a later one clears it.
+  task automatic flag_write_round(input int set_edge, input int offset);
+    int lead = 2;
+    int commit;
+    int rise;
+    logic last;
+    logic [31:0] unused;
+    logic error;
+    int waits;
+    logic expected;
+
+    wait_alive("core alive before a write round");
+    reg_write(IRQ_STATUS, CORE_RESET_FLAG);
+    expect_flag(1'b0, "core reset flag before a write round");
+    expect_irq(1'b0, "before a write round");
+    commit = set_edge + offset;
+
+    @(negedge pclk);
+    fork
+      begin
+        repeat (lead) @(negedge pclk);
+        core_reset_watch(set_edge + 4, rise, last);
+      end
+      begin
+        repeat (lead + commit - 2) @(negedge pclk);
+        u_apb.transfer(1'b1, IRQ_STATUS, CORE_RESET_FLAG, unused, error, waits, 1'b1);
+      end
+    join
+
+    if (error !== 1'b0 || waits != 0) begin
+      fail($sformatf("write of 1 to the flag at offset %0d: pslverr %b, %0d wait cycles", offset, error, waits));
+    end
+    commit += waits;
+    expected = commit <= set_edge;
+    $display("note: flag write at rising edge %0d, set at edge %0d, irq rose at edge %0d, flag expected %b",
+             commit, set_edge, rise, expected);
+    if (rise != set_edge + 1) begin
+      fail($sformatf("write round at offset %0d: irq rose at edge %0d after core_rst_n fell, expected %0d", offset, rise, set_edge + 1));
+    end
+    expect_irq(expected, $sformatf("write of 1 to the flag at offset %0d from its set", offset));
+    expect_flag(expected, $sformatf("write of 1 to the flag at offset %0d from its set", offset));
+  endtask
+
+  // core and bank through a reset, the lanes left sending
+  task automatic restart_core_and_bank();
+    wait (!u_apb.busy);
+    @(negedge pclk);
+    core_rst_n = 1'b0;
+    presetn = 1'b0;
+    release_resets();
+  endtask
+
+  task automatic test_irq_core_reset();
+    int rise;
+    logic last;
+    int set_edge;
+
+    // ID and reset values, then IRQ_ENABLE width
+    expect_register(ID, 32'hFFFF_FFFF, ID_VALUE, "ID of release 2.1");
+    expect_register(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after reset");
+    expect_register(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h1, "IRQ_ENABLE after reset");
+    reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
+    expect_register(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h1F, "IRQ_ENABLE after writing ones");
+    expect_irq(1'b0, "every cause enabled, none set");
+    reg_write(IRQ_ENABLE, 32'h0);
+    expect_register(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after writing zeros");
+    reg_write(IRQ_ENABLE, 32'h1);
+
+    // core reset with IRQ_ENABLE[4] clear
+    @(negedge pclk);
+    core_reset_watch(10, rise, last);
+    if (rise != 0) begin
+      fail($sformatf("irq rose %0d pclk edges into a core reset with IRQ_ENABLE[4] clear", rise));
+    end
+    expect_flag(1'b1, "core reset flag with IRQ_ENABLE[4] clear");
+    wait_alive("core alive after a core reset");
+    expect_irq(1'b0, "core reset flag set, IRQ_ENABLE[4] clear");
+    expect_register(IRQ_STATUS, 32'hFFFF_FFFF, CORE_RESET_FLAG, "IRQ_STATUS after a core reset");
+
+    // enabled later, then writes of 0 and of 1
+    reg_write(IRQ_ENABLE, 32'h11);
+    repeat (2) @(negedge pclk);
+    expect_irq(1'b1, "IRQ_ENABLE[4] set on a pending core reset flag");
+    reg_write(IRQ_STATUS, 32'h0);
+    expect_flag(1'b1, "core reset flag after writing 0");
+    reg_write(IRQ_STATUS, 32'hF);
+    expect_flag(1'b1, "core reset flag after writing 1 to bits 3 to 0");
+    expect_irq(1'b1, "core reset flag set and enabled");
+
+    // irq follows the clear one pclk cycle after the write commits
+    reg_write(IRQ_STATUS, CORE_RESET_FLAG);
+    @(negedge pclk);
+    expect_irq(1'b0, "one cycle after clearing the core reset flag");
+    expect_flag(1'b0, "core reset flag after writing 1");
+
+    // core reset with IRQ_ENABLE[4] set, irq timing
+    reg_write(IRQ_ENABLE, CORE_RESET_FLAG);
+    @(negedge pclk);
+    core_reset_watch(10, rise, last);
+    $display("note: irq rose at rising pclk edge %0d after core_rst_n fell", rise);
+    if (rise < 4 || rise > 6) begin
+      fail($sformatf("irq rose at pclk edge %0d after core_rst_n fell, expected the fourth to sixth", rise));
+    end
+    expect_irq(1'b1, "core reset flag set and enabled");
+    expect_flag(1'b1, "core reset flag with IRQ_ENABLE[4] set");
+    wait_alive("core alive after a core reset");
+    expect_irq(1'b1, "core back, flag not cleared");
+    reg_write(IRQ_STATUS, CORE_RESET_FLAG);
+    repeat (2) @(negedge pclk);
+    expect_irq(1'b0, "core reset flag cleared");
+
+    // Write of 1 swept across the set. Without a usable irq edge we take
+    // the set at the third edge, where a core_alive that falls with
+    // core_rst_n would place it.
+    set_edge = (rise >= 4 && rise <= 6) ? rise - 1 : 3;
+    for (int offset = -2; offset <= 2; offset++) begin
+      flag_write_round(set_edge, offset);
+    end
+
+    // a core reset shorter than one pclk cycle
+    wait_alive("core alive before a short core reset");
+    reg_write(IRQ_STATUS, CORE_RESET_FLAG);
+    @(posedge pclk);
+    #4;
+    core_rst_n = 1'b0;
+    #8;
+    core_rst_n = 1'b1;
+    repeat (8) @(negedge pclk);
+    expect_irq(1'b1, "core reset within one pclk cycle");
+    expect_flag(1'b1, "core reset within one pclk cycle");
+
+    // presetn alone clears the flag and sets nothing
+    wait_alive("core alive before presetn");
+    expect_flag(1'b1, "core reset flag before presetn");
+    @(negedge pclk);
+    presetn = 1'b0;
+    repeat (4) @(negedge pclk);
+    expect_irq(1'b0, "during presetn");
+    presetn = 1'b1;
+
+    // the bank answers once its reset synchronizer has let go
+    #200;
+    expect_register(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after presetn");
+    expect_register(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h1, "IRQ_ENABLE after presetn");
+    #300;
+    expect_flag(1'b0, "core reset flag once presetn alone has settled");
+    flag_from_core_reset("core reset after presetn alone");
+
+    // core reset inside presetn
+    @(negedge pclk);
+    presetn = 1'b0;
+    #100;
+    core_rst_n = 1'b0;
+    #100;
+    core_rst_n = 1'b1;
+    #300;
+    @(negedge pclk);
+    presetn = 1'b1;
+    #300;
+    expect_flag(1'b0, "core reset inside presetn");
+    flag_from_core_reset("core reset after one inside presetn");
+
+    // core reset from inside presetn to past its end
+    @(negedge pclk);
+    presetn = 1'b0;
+    #100;
+    core_rst_n = 1'b0;
+    #200;
+    @(negedge pclk);
+    presetn = 1'b1;
+    #300;
+    expect_flag(1'b0, "core still in reset after presetn");
+    core_rst_n = 1'b1;
+    wait_alive("core alive after a reset that outlasted presetn");
+    #300;
+    expect_flag(1'b0, "core reset that outlasted presetn");
+    flag_from_core_reset("core reset after one that outlasted presetn");
+
+    // presetn inside a core reset
+    core_rst_n = 1'b0;
+    #200;
+    expect_flag(1'b1, "core reset before presetn");
+    @(negedge pclk);
+    presetn = 1'b0;
+    #100;
+    @(negedge pclk);
+    presetn = 1'b1;
+    #300;
+    expect_flag(1'b0, "presetn inside a core reset");
+    core_rst_n = 1'b1;
+    wait_alive("core alive after presetn inside a core reset");
+    #300;
+    expect_flag(1'b0, "core back after presetn inside its reset");
+    flag_from_core_reset("core reset after presetn inside one");
+
+    // A long core reset sets the flag once. Cleared in the reset, it stays
+    // clear through the release until the next reset.
+    reg_write(IRQ_ENABLE, CORE_RESET_FLAG);
+    core_rst_n = 1'b0;
+    #200;
+    expect_flag(1'b1, "long core reset");
+    expect_irq(1'b1, "long core reset");
+    reg_write(IRQ_STATUS, CORE_RESET_FLAG);
+    expect_flag(1'b0, "flag cleared in a long core reset");
+    #600;
+    expect_flag(1'b0, "core still in reset, 0.6 us after the clear");
+    expect_irq(1'b0, "core still in reset, 0.6 us after the clear");
+    core_rst_n = 1'b1;
+    wait_alive("core alive after a long reset");
+    #300;
+    expect_flag(1'b0, "core back from a long reset");
+    expect_irq(1'b0, "core back from a long reset");
+    core_rst_n = 1'b0;
+    #200;
+    expect_flag(1'b1, "core reset after the long one");
+    expect_irq(1'b1, "core reset after the long one");
+    core_rst_n = 1'b1;
+    wait_alive("core alive after the last core reset");
+    reg_write(IRQ_STATUS, CORE_RESET_FLAG);
+    repeat (2) @(negedge pclk);
+    expect_irq(1'b0, "last flag cleared");
+    expect_register(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS at the end");
+  endtask
+
 
   //--------------------------------------------------------------------
   initial begin
@@ -2268,9 +2560,19 @@
       "apb_reset": test_apb_reset();
       "line_error": test_line_error();
       "backpressure": test_backpressure();
-      "registers": test_registers();
+      "registers": begin
+        test_registers();
+        restart_core_and_bank();
+        test_irq_core_reset();
+      end
       "lane_down": test_lane_down();
       "run_drop": test_run_drop();
+      "irq_core_reset": begin
+        watchdog_us = 150.0;
+        configure_lanes('{0, 96, 40, 72}, '{100.0, -100.0, 100.0, -100.0}, 180);
+        release_resets();
+        test_irq_core_reset();
+      end
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
