diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv	2026-12-24 21:31:23.644355186 +0000
+++ b/rtl/apb_regs.sv	2026-12-24 21:33:00.564623955 +0000
@@ -61,7 +61,8 @@
   localparam logic [11:0] ADDR_CNT_TIMEOUT    = 12'h090;
   localparam logic [11:0] ADDR_CNT_DROP       = 12'h094;
 
-  localparam logic [31:0] ID_VALUE = 32'h4F43_0100;
+  // [31:16] 'OC', [15:8] version 1, [7:0] revision: 0x01 after ECO 1 (0x00 in release 1.2)
+  localparam logic [31:0] ID_VALUE = 32'h4F43_0101;
 
   localparam logic [1:0] CMD_READ  = 2'd1;
   localparam logic [1:0] CMD_WRITE = 2'd2;
diff -ruN a/rtl/deskew_reader.sv b/rtl/deskew_reader.sv
--- a/rtl/deskew_reader.sv	2026-12-24 21:31:23.644665749 +0000
+++ b/rtl/deskew_reader.sv	2026-12-24 21:31:40.985245478 +0000
@@ -338,6 +338,9 @@
   end
 
   // events
+  // A realignment counts once the track clear after the core's reset is
+  // done. Before that the core has not aligned since its reset, and the
+  // first configuration copy's lane enables are no realignment.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       ev_line_error <= 1'b0;
@@ -347,7 +350,7 @@
     end else begin
       ev_line_error <= |(cfg_lane_enable & error_event);
       ev_overflow <= |(cfg_lane_enable & overflow_event);
-      ev_realign <= realign;
+      ev_realign <= realign && clear_done;
       ev_timeout <= |timeout_event;
     end
   end
diff -ruN a/tb/faenza_ocr_tb.sv b/tb/faenza_ocr_tb.sv
--- a/tb/faenza_ocr_tb.sv	2026-12-24 21:31:23.645394095 +0000
+++ b/tb/faenza_ocr_tb.sv	2026-12-24 21:35:13.157498221 +0000
@@ -25,6 +25,8 @@
   localparam int CNT_REALIGN = 3;
   localparam int CNT_TIMEOUT = 4;
   localparam int CNT_DROP = 5;
+  // ID: [31:16] 'OC', [15:8] version 1, [7:0] revision 1 after ECO 1
+  localparam logic [31:0] ID_VALUE = 32'h4F43_0101;
 
   localparam int CHANNELS = 64;
   localparam real FRAME_NS = 1.0e6 / 96.0;
@@ -578,7 +580,7 @@
   // Reset values. LOCK_THRESHOLD and LOOP_GAIN come from the model's own
   // defaults, written by the generator as the reset-values scenario.
   task automatic check_reset_values(input string what);
-    expect_register(ID, 32'hFFFF_FFFF, 32'h4F43_0100, what);
+    expect_register(ID, 32'hFFFF_FFFF, ID_VALUE, what);
     expect_register(CTRL, 32'h0000_00F3, 32'h0000_00F0, what);
     expect_register(IRQ_STATUS, 32'h0000_000F, 32'h0, what);
     expect_register(IRQ_ENABLE, 32'h0000_000F, 32'h1, what);
@@ -971,6 +973,11 @@
       fail("TRACK_CMD after the clear gets pslverr");
     end
     wait_epochs(epochs + 1, 80.0, "alignment after the core reset");
+    // The counters restart at the core reset, and the alignment after it is
+    // not a realignment.
+    #(2000);
+    expect_register(CNT_SETS + 12'(4 * CNT_REALIGN), 32'hFFFF, 32'h0, "CNT_REALIGN after a core reset in mid-traffic");
+    expect_register(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a core reset in mid-traffic");
     wait_index(6 * CHANNELS);
     u_check.lane_check = 1'b1;
 
@@ -1066,6 +1073,8 @@
     int waits;
     int start_words;
     logic [31:0] status;
+    int counts [6];
+    int final_counts [6];
 
     configure_lanes('{20, 0, 96, 60}, '{-100.0, 100.0, -100.0, 100.0}, 100);
     bring_up(ALTERNATE, 4'hF);
@@ -1074,6 +1083,7 @@
     wait_index(8 * CHANNELS + 17);
 
     // sets in flight may finish on the default settings
+    read_counters(counts);
     u_check.candidates.delete();
     @(negedge pclk);
     presetn = 1'b0;
@@ -1104,6 +1114,12 @@
     if (status[2] !== 1'b0) begin
       fail($sformatf("still aligned after presetn, STATUS %h", status));
     end
+    // The reset configuration clears run_enable: one realignment, counted
+    // by the core, whose counters the bank reset does not clear.
+    read_counters(final_counts);
+    if (delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]) != 1) begin
+      fail($sformatf("bank reset in mid-traffic gave %0d realignments", delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN])));
+    end
 
     // new settings, three lanes
     u_check.expect_epoch(-1, 4'h7);
@@ -1454,12 +1470,13 @@
     end
 
     // Every register at its reset value and no event. The core waited for
-    // its copy longer than the 64-cycle stop window, so the copy's lane
-    // enables, from none to all four, count as one realignment.
+    // its copy longer than the 64-cycle stop window; the copy's lane
+    // enables, from none to all four, arrive before the track clear and do
+    // not count as a realignment.
     check_reset_values("test-mode reset");
     expect_register(IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS after the test-mode reset");
     for (int i = 0; i < 6; i++) begin
-      expect_register(CNT_SETS + 12'(4 * i), 32'hFFFF, i == CNT_REALIGN ? 32'h1 : 32'h0, "counter after the test-mode reset");
+      expect_register(CNT_SETS + 12'(4 * i), 32'hFFFF, 32'h0, "counter after the test-mode reset");
     end
     if (irq !== 1'b0 || aud_valid !== 1'b0) begin
       fail($sformatf("test mode: irq %b aud_valid %b after the reset", irq, aud_valid));
@@ -1476,6 +1493,60 @@
   endtask
 
   //--------------------------------------------------------------------
+  // Reset orders with the lanes sending and run_enable clear: core first,
+  // register bank first, core alone and bank alone. After each, with no
+  // set since, every counter reads 0 and ID reads the revision.
+  task automatic expect_quiet_counters(input string what);
+    #(2000);
+    expect_register(ID, 32'hFFFF_FFFF, ID_VALUE, what);
+    for (int i = 0; i < 6; i++) begin
+      expect_register(CNT_SETS + 12'(4 * i), 32'hFFFF, 32'h0, $sformatf("%s, counter %0d", what, i));
+    end
+  endtask
+
+  task automatic reset_orders();
+    // core first, the bank 3 us (about 420 core cycles) later
+    @(negedge pclk);
+    presetn = 1'b0;
+    core_rst_n = 1'b0;
+    #100;
+    core_rst_n = 1'b1;
+    #3000;
+    @(negedge pclk);
+    presetn = 1'b1;
+    wait_status(32'h3, 32'h3, 20.0, "core alive and track clear, core released first");
+    expect_quiet_counters("core released ahead of the bank");
+
+    // bank first, the core 3 us later
+    @(negedge pclk);
+    presetn = 1'b0;
+    core_rst_n = 1'b0;
+    #100;
+    @(negedge pclk);
+    presetn = 1'b1;
+    #3000;
+    core_rst_n = 1'b1;
+    wait_status(32'h3, 32'h3, 20.0, "core alive and track clear, bank released first");
+    expect_quiet_counters("bank released ahead of the core");
+
+    // core alone
+    core_rst_n = 1'b0;
+    repeat (20) @(posedge core_clk);
+    #1;
+    core_rst_n = 1'b1;
+    wait_status(32'h3, 32'h3, 20.0, "core alive and track clear after a core reset alone");
+    expect_quiet_counters("core reset alone");
+
+    // bank alone
+    @(negedge pclk);
+    presetn = 1'b0;
+    repeat (4) @(negedge pclk);
+    presetn = 1'b1;
+    wait_status(32'h3, 32'h3, 20.0, "core alive and track clear after a bank reset alone");
+    expect_quiet_counters("bank reset alone");
+  endtask
+
+  //--------------------------------------------------------------------
   // register map, then track window writes at every offset of a set
   task automatic test_registers();
     logic [31:0] data;
@@ -1522,7 +1593,7 @@
 
     // read-only and write-one-to-clear
     reg_write(ID, 32'h0);
-    expect_register(ID, 32'hFFFF_FFFF, 32'h4F43_0100, "ID after a write");
+    expect_register(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
     reg_write(CNT_SETS + 12'(4 * CNT_DROP), 32'hFFFF);
     expect_register(CNT_SETS + 12'(4 * CNT_DROP), 32'hFFFF, 32'h0, "counter after a write");
     reg_write(IRQ_STATUS, 32'hF);
@@ -1553,6 +1624,12 @@
     wait_index(6 * CHANNELS);
     u_check.lane_check = 1'b1;
     window_trials_run();
+
+    // the run stopped, then each reset order
+    u_check.lane_check = 1'b0;
+    reg_write(CTRL, 32'h0000_00F0);
+    wait_status(32'h4, 32'h0, 5.0, "run stopped before the reset orders");
+    reset_orders();
   endtask
 
   // Each trial writes one track word while the sets run, at a pclk offset
