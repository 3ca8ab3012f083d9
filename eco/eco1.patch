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
+++ b/tb/faenza_ocr_tb.sv	2026-12-24 22:16:42.468169408 +0000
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
 
@@ -999,6 +1006,7 @@
       fail($sformatf("STATUS %h after the core reset", status));
     end
     reset_in_transfer();
+    dead_lane_core_first();
   endtask
 
   // Short core resets placed inside configuration transfers. Each round
@@ -1066,6 +1074,8 @@
     int waits;
     int start_words;
     logic [31:0] status;
+    int counts [6];
+    int final_counts [6];
 
     configure_lanes('{20, 0, 96, 60}, '{-100.0, 100.0, -100.0, 100.0}, 100);
     bring_up(ALTERNATE, 4'hF);
@@ -1074,6 +1084,7 @@
     wait_index(8 * CHANNELS + 17);
 
     // sets in flight may finish on the default settings
+    read_counters(counts);
     u_check.candidates.delete();
     @(negedge pclk);
     presetn = 1'b0;
@@ -1104,6 +1115,12 @@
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
@@ -1112,6 +1129,9 @@
     wait_epochs(2, 80.0, "alignment after presetn");
     #(6.0 * FRAME_NS);
     expect_audio(2.0 * FRAME_NS / 1000.0, "audio after presetn");
+    causes_during_clear();
+    run_clear_before_lock();
+    reset_orders_together();
   endtask
 
   //--------------------------------------------------------------------
@@ -1454,12 +1474,13 @@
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
@@ -1476,6 +1497,60 @@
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
@@ -1522,7 +1597,7 @@
 
     // read-only and write-one-to-clear
     reg_write(ID, 32'h0);
-    expect_register(ID, 32'hFFFF_FFFF, 32'h4F43_0100, "ID after a write");
+    expect_register(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
     reg_write(CNT_SETS + 12'(4 * CNT_DROP), 32'hFFFF);
     expect_register(CNT_SETS + 12'(4 * CNT_DROP), 32'hFFFF, 32'h0, "counter after a write");
     reg_write(IRQ_STATUS, 32'hF);
@@ -1553,6 +1628,13 @@
     wait_index(6 * CHANNELS);
     u_check.lane_check = 1'b1;
     window_trials_run();
+
+    // the run stopped, then each reset order
+    u_check.lane_check = 1'b0;
+    reg_write(CTRL, 32'h0000_00F0);
+    wait_status(32'h4, 32'h0, 5.0, "run stopped before the reset orders");
+    reset_orders();
+    id_back_to_back();
   endtask
 
   // Each trial writes one track word while the sets run, at a pclk offset
@@ -1802,9 +1884,369 @@
     if (final_counts[CNT_OVERFLOW] != 0 || final_counts[CNT_LINE_ERR] != 0) begin
       fail("overflow or line error in the run_enable run");
     end
+    lanes_off_and_on();
+    all_lanes_down();
+  endtask
+
+  //--------------------------------------------------------------------
+  // Realignment causes during the track clear. Every lane clock is stopped,
+  // so after its stop window the core waits in FLUSH, where a cause takes
+  // effect. A lane enable change and a lane reset inside the clear do not
+  // count, the same two after it count once each, and two lane resets
+  // inside one stop window count once.
+  task automatic lane_pulse(input int lane);
+    lane_rst_n[lane] = 1'b0;
+    #30;
+    lane_rst_n[lane] = 1'b1;
+  endtask
+
+  task automatic causes_during_clear();
+    int counts [6];
+    logic [31:0] status;
+
+    u_check.lane_check = 1'b0;
+    u_check.expect_epoch(-1, 4'hF, 0);
+    @(negedge pclk);
+    core_rst_n = 1'b0;
+    presetn = 1'b0;
+    lane_rst_n = 4'h0;
+    for (int lane = 0; lane < 4; lane++) begin
+      lane_clock(lane, 1'b0);
+    end
+    #100;
+    lane_rst_n = 4'hF;
+    #50;
+    core_rst_n = 1'b1;
+    #50;
+    @(negedge pclk);
+    presetn = 1'b1;
+
+    // inside the clear
+    #600;
+    reg_write(CTRL, 32'h0000_0030);
+    #600;
+    lane_pulse(1);
+    read_status(status);
+    if (status[1] !== 1'b0 || status[4] !== 1'b0) begin
+      fail($sformatf("STATUS %h, the causes did not land inside the track clear", status));
+    end
+    wait_status(32'h13, 32'h03, 20.0, "track clear with every lane clock stopped");
+    #1000;
+    read_counters(counts);
+    $display("note: CNT_REALIGN %0d after a lane enable change and a lane reset inside the track clear", counts[CNT_REALIGN]);
+    if (counts[CNT_REALIGN] != 0) begin
+      fail($sformatf("causes inside the track clear gave CNT_REALIGN %0d", counts[CNT_REALIGN]));
+    end
+
+    // after the clear
+    reg_write(CTRL, 32'h0000_00F0);
+    #1000;
+    lane_pulse(2);
+    #1000;
+    read_counters(counts);
+    $display("note: CNT_REALIGN %0d after the same two causes past the track clear", counts[CNT_REALIGN]);
+    if (counts[CNT_REALIGN] != 2) begin
+      fail($sformatf("a lane enable change and a lane reset after the track clear gave CNT_REALIGN %0d", counts[CNT_REALIGN]));
+    end
+
+    // one stop window
+    lane_pulse(0);
+    #100;
+    lane_pulse(3);
+    #1000;
+    read_counters(counts);
+    $display("note: CNT_REALIGN %0d after two lane resets 100 ns apart", counts[CNT_REALIGN]);
+    if (counts[CNT_REALIGN] != 3) begin
+      fail($sformatf("two lane resets 100 ns apart gave CNT_REALIGN %0d, expected 3", counts[CNT_REALIGN]));
+    end
+    if (counts[CNT_TIMEOUT] != 0 || counts[CNT_SETS] != 0) begin
+      fail($sformatf("CNT_TIMEOUT %0d and CNT_SETS %0d with the lane clocks stopped", counts[CNT_TIMEOUT], counts[CNT_SETS]));
+    end
+
+    for (int lane = 0; lane < 4; lane++) begin
+      lane_clock(lane, 1'b1);
+    end
+  endtask
+
+  //--------------------------------------------------------------------
+  // run_enable set and cleared before the lanes have locked. The core is
+  // then in FLUSH or WAIT_LOCK, where a clear of run_enable is no cause.
+  // Once aligned, the same clear counts once.
+  task automatic run_clear_before_lock();
+    int counts [6];
+    int final_counts [6];
+    int epochs;
+
+    read_counters(counts);
+    reg_write(CTRL, run_word(4'hF));
+    #1000;
+    reg_write(CTRL, 32'h0000_00F0);
+    #(3.0 * FRAME_NS);
+    read_counters(final_counts);
+    $display("note: %0d realignments for run_enable cleared before lock", delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]));
+    if (delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]) != 0) begin
+      fail($sformatf("run_enable cleared before lock gave %0d realignments", delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN])));
+    end
+
+    counts = final_counts;
+    epochs = u_check.epochs;
+    u_check.expect_epoch(-1, 4'hF);
+    reg_write(CTRL, run_word(4'hF));
+    wait_epochs(epochs + 1, 80.0, "alignment before the run_enable clear");
+    reg_write(CTRL, 32'h0000_00F0);
+    wait_status(32'h4, 32'h0, 5.0, "run stopped");
+    #1000;
+    read_counters(final_counts);
+    $display("note: %0d realignments for run_enable cleared while aligned", delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]));
+    if (delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]) != 1) begin
+      fail($sformatf("run_enable cleared while aligned gave %0d realignments", delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN])));
+    end
   endtask
 
   //--------------------------------------------------------------------
+  // More reset orders from a stopped run with every lane sending: core and
+  // bank released together, the four lanes reset alone, and every domain
+  // reset with the lanes released 20 us after the clear.
+  task automatic reset_orders_together();
+    int counts [6];
+
+    u_check.expect_epoch(-1, 4'hF, 0);
+
+    // core and bank together
+    @(negedge pclk);
+    presetn = 1'b0;
+    core_rst_n = 1'b0;
+    #100;
+    @(negedge pclk);
+    presetn = 1'b1;
+    core_rst_n = 1'b1;
+    wait_status(32'h3, 32'h3, 20.0, "core and bank released together");
+    expect_quiet_counters("core and bank released together");
+
+    // The four lanes alone make one cause on four active lanes. The core
+    // leaves the stop after its reset only once every lane has sent a
+    // marker, and a lane reset before then joins that stop uncounted.
+    #(2.0 * FRAME_NS);
+    lane_rst_n = 4'h0;
+    #200;
+    lane_rst_n = 4'hF;
+    #(3.0 * FRAME_NS);
+    read_counters(counts);
+    $display("note: CNT_REALIGN %0d after a reset of the four lanes", counts[CNT_REALIGN]);
+    if (counts[CNT_REALIGN] != 1) begin
+      fail($sformatf("a reset of the four lanes with the run stopped gave CNT_REALIGN %0d", counts[CNT_REALIGN]));
+    end
+
+    // every domain, lanes last
+    @(negedge pclk);
+    presetn = 1'b0;
+    core_rst_n = 1'b0;
+    lane_rst_n = 4'h0;
+    #100;
+    @(negedge pclk);
+    presetn = 1'b1;
+    core_rst_n = 1'b1;
+    wait_status(32'h3, 32'h3, 20.0, "core and bank released with the lanes in reset");
+    #20000;
+    lane_rst_n = 4'hF;
+    expect_quiet_counters("lanes released after the clear");
+  endtask
+
+  //--------------------------------------------------------------------
+  // Software disables every lane in a run and enables them again, first
+  // 2 us apart, then in two back-to-back writes whose copies reach the core
+  // inside one stop window.
+  task automatic lanes_off_and_on();
+    int counts [6];
+    int final_counts [6];
+    int epochs;
+
+    u_check.lane_check = 1'b0;
+
+    // apart
+    read_counters(counts);
+    u_check.candidates.delete();
+    epochs = u_check.epochs;
+    u_check.expect_epoch(-1, 4'hF);
+    reg_write(CTRL, run_word(4'h0));
+    #2000;
+    reg_write(CTRL, run_word(4'hF));
+    wait_epochs(epochs + 1, 80.0, "alignment after the lanes came back");
+    read_counters(final_counts);
+    $display("note: %0d realignments for the lanes off and on 2 us apart", delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]));
+    if (delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]) != 2) begin
+      fail($sformatf("lanes off and on 2 us apart gave %0d realignments", delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN])));
+    end
+
+    // back to back
+    wait_index(2 * CHANNELS);
+    read_counters(counts);
+    epochs = u_check.epochs;
+    u_check.expect_epoch(-1, 4'hF);
+    reg_write(CTRL, run_word(4'h0));
+    reg_write(CTRL, run_word(4'hF));
+    wait_epochs(epochs + 1, 80.0, "alignment after back-to-back lane writes");
+    read_counters(final_counts);
+    $display("note: %0d realignments for the lanes off and on back to back", delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]));
+    if (delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]) != 1) begin
+      fail($sformatf("lanes off and on back to back gave %0d realignments", delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN])));
+    end
+  endtask
+
+  //--------------------------------------------------------------------
+  // Every lane clock stops in a run, so all four lanes time out, then lane 0
+  // comes back alone. Timeouts that come while the core is stopping join
+  // the first one's realignment. The return of lane 0 takes the active
+  // lanes from none to one and counts once.
+  task automatic all_lanes_down();
+    int counts [6];
+    int final_counts [6];
+    int epochs;
+
+    u_check.lane_check = 1'b0;
+    u_check.expect_epoch(-1, 4'hF, 0);
+    read_counters(counts);
+    for (int lane = 0; lane < 4; lane++) begin
+      lane_clock(lane, 1'b0);
+    end
+    wait_status(32'h0000_F000, 32'h0000_F000, 8.0 * FRAME_NS / 1000.0, "all four lanes timed out");
+    #2000;
+    read_counters(final_counts);
+    $display("note: all lanes down, %0d timeouts, %0d realignments, %0d overflows",
+             delta(counts[CNT_TIMEOUT], final_counts[CNT_TIMEOUT]), delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]),
+             delta(counts[CNT_OVERFLOW], final_counts[CNT_OVERFLOW]));
+    if (delta(counts[CNT_TIMEOUT], final_counts[CNT_TIMEOUT]) != 4 || delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]) < 1) begin
+      fail("four stopped lane clocks must give four timeouts and at least one realignment");
+    end
+
+    // lane 0 alone
+    counts = final_counts;
+    epochs = u_check.epochs;
+    u_check.expect_epoch(-1, 4'h1);
+    lane_clock(0, 1'b1);
+    wait_epochs(epochs + 1, 120.0, "alignment with lane 0 alone");
+    read_counters(final_counts);
+    $display("note: %0d realignments for lane 0 back alone", delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]));
+    if (delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN]) != 1) begin
+      fail($sformatf("lane 0 rejoining with no lane active gave %0d realignments", delta(counts[CNT_REALIGN], final_counts[CNT_REALIGN])));
+    end
+    expect_audio(2.0 * FRAME_NS / 1000.0, "audio from lane 0 alone");
+  endtask
+
+  //--------------------------------------------------------------------
+  // The core released 3 us ahead of the bank with the lane 2 clock stopped.
+  // The first copy's lane enables do not count. The timeout of lane 2 four
+  // frames later counts once.
+  task automatic dead_lane_core_first();
+    int counts [6];
+
+    u_check.lane_check = 1'b0;
+    u_check.expect_epoch(-1, 4'hF, 0);
+    @(negedge pclk);
+    core_rst_n = 1'b0;
+    presetn = 1'b0;
+    lane_rst_n = 4'h0;
+    lane_clock(2, 1'b0);
+    #100;
+    lane_rst_n = 4'hF;
+    #50;
+    core_rst_n = 1'b1;
+    #3000;
+    @(negedge pclk);
+    presetn = 1'b1;
+    wait_status(32'h3, 32'h3, 20.0, "core alive and track clear, lane 2 stopped");
+    read_counters(counts);
+    if (counts[CNT_REALIGN] != 0) begin
+      fail($sformatf("CNT_REALIGN %0d after the track clear with no cause since", counts[CNT_REALIGN]));
+    end
+
+    wait_status(32'h0000_F000, 32'h0000_4000, 6.0 * FRAME_NS / 1000.0, "lane 2 timeout");
+    #2000;
+    read_counters(counts);
+    $display("note: lane 2 stopped, core first: CNT_TIMEOUT %0d CNT_REALIGN %0d", counts[CNT_TIMEOUT], counts[CNT_REALIGN]);
+    if (counts[CNT_TIMEOUT] != 1 || counts[CNT_REALIGN] != 1) begin
+      fail($sformatf("lane 2 stopped gave CNT_TIMEOUT %0d and CNT_REALIGN %0d, expected 1 and 1", counts[CNT_TIMEOUT], counts[CNT_REALIGN]));
+    end
+    lane_clock(2, 1'b1);
+  endtask
+
+  //--------------------------------------------------------------------
+  // APB transfers back to back around ID, with no idle cycle between them.
+  // The master's own signals are driven here, at the falling edge as the
+  // master does, because its transfer task always ends with an idle cycle.
+  task automatic apb_phase(input bit write, input logic [11:0] address, input logic [31:0] data,
+                           input logic [31:0] expected, input bit error, input string what);
+    u_apb.busy = 1'b1;
+    u_apb.paddr = address;
+    u_apb.pwrite = write;
+    u_apb.pwdata = data;
+    u_apb.psel = 1'b1;
+    u_apb.penable = 1'b0;
+    @(negedge pclk);
+    u_apb.penable = 1'b1;
+    #1;
+    while (pready !== 1'b1) begin
+      @(negedge pclk);
+      #1;
+    end
+    if (pslverr !== error || (!write && prdata !== expected)) begin
+      fail($sformatf("%s: %03h gives %h pslverr %b, expected %h pslverr %b", what, address, prdata, pslverr, expected, error));
+    end
+    @(negedge pclk);
+  endtask
+
+  task automatic apb_idle();
+    u_apb.psel = 1'b0;
+    u_apb.penable = 1'b0;
+    u_apb.busy = 1'b0;
+  endtask
+
+  task automatic id_back_to_back();
+    wait (!u_apb.busy);
+    @(negedge pclk);
+    apb_phase(1'b0, ID, '0, ID_VALUE, 1'b0, "first ID read");
+    apb_phase(1'b0, CTRL, '0, 32'h0000_00F0, 1'b0, "CTRL right after ID");
+    apb_phase(1'b0, ID, '0, ID_VALUE, 1'b0, "ID right after CTRL");
+    apb_phase(1'b0, ID, '1, ID_VALUE, 1'b0, "ID twice");
+    apb_phase(1'b1, ID, '0, '0, 1'b0, "write of 0 to ID");
+    apb_phase(1'b0, ID, '0, ID_VALUE, 1'b0, "ID right after a write to it");
+    apb_phase(1'b1, ID, '1, '0, 1'b0, "write of ones to ID");
+    apb_phase(1'b0, 12'h001, '0, 32'h0, 1'b1, "unaligned address next to ID");
+    apb_phase(1'b0, ID, '0, ID_VALUE, 1'b0, "ID right after pslverr");
+    apb_phase(1'b0, 12'h100, '0, 32'h0, 1'b1, "ID address with paddr[8] set");
+    apb_phase(1'b0, IRQ_ENABLE, '0, 32'h1, 1'b0, "IRQ_ENABLE right after pslverr");
+    apb_phase(1'b0, CNT_SETS, '0, 32'h0, 1'b0, "CNT_SETS right after IRQ_ENABLE");
+    apb_phase(1'b0, ID, '0, ID_VALUE, 1'b0, "ID right after CNT_SETS");
+    apb_idle();
+
+    // refused TRACK_CMD
+    core_rst_n = 1'b0;
+    #400;
+    @(negedge pclk);
+    apb_phase(1'b1, TRACK_CMD, 32'h1, '0, 1'b1, "TRACK_CMD in a core reset");
+    apb_phase(1'b0, ID, '0, ID_VALUE, 1'b0, "ID right after a refused TRACK_CMD");
+    apb_idle();
+    core_rst_n = 1'b1;
+    wait_status(32'h3, 32'h3, 20.0, "core back for the track read");
+
+    // stalled TRACK_CMD
+    @(negedge pclk);
+    apb_phase(1'b1, TRACK_CMD, 32'h1, '0, 1'b0, "TRACK_CMD read");
+    window_reads++;
+    apb_phase(1'b0, ID, '0, ID_VALUE, 1'b0, "ID right after a stalled TRACK_CMD");
+    apb_idle();
+
+    // first cycle after presetn
+    @(negedge pclk);
+    presetn = 1'b0;
+    repeat (4) @(negedge pclk);
+    presetn = 1'b1;
+    apb_phase(1'b0, ID, '0, ID_VALUE, 1'b0, "ID in the first cycle after presetn");
+    apb_idle();
+  endtask
+
+
+  //--------------------------------------------------------------------
   initial begin
     string test;
     int lane;
