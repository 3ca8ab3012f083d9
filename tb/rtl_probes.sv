`timescale 1ns/1ps

// Checks inside the RTL, for the bench build of tests/rtl_probes/run.sh only
package rtl_probe_state;

  // window read-back
  int window_checkers;
  int window_loads;
  int window_violations;

  // elastic buffers, watched while the bench sets buffer_watch_on
  int buffer_watchers;
  bit buffer_watch_on;
  int fill_low [4] = '{default: 512};
  int fill_high [4] = '{default: -1};
  int fill_reads [4];
  int overflows [4];
  int underflows [4];

endpackage

// win_rdata is timed as a multicycle path from win_lane_q (setup 3, hold 2),
// which holds only if win_lane_q stands still from the grant to the load.
// We check it at every load: the lane must be the same in this cycle and the
// two before it.
module window_read_check (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] win_stage,
  input logic [1:0] win_lane_q
);

  import rtl_probe_state::*;

  logic [1:0] lane_before [2];
  int cycles_since_reset;

  initial window_checkers++;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_since_reset = 0;
    end else begin
      if (win_stage[2]) begin
        window_loads++;
        if (cycles_since_reset < 2 || win_lane_q !== lane_before[0] || win_lane_q !== lane_before[1]) begin
          window_violations++;
          $display("BENCH FAIL: win_rdata loads with win_lane_q %0d, after %0d and %0d in the two cycles before (%m) at %0t",
                   win_lane_q, lane_before[1], lane_before[0], $time);
        end
      end
      lane_before[1] = lane_before[0];
      lane_before[0] = win_lane_q;
      if (cycles_since_reset < 2) begin
        cycles_since_reset++;
      end
    end
  end

endmodule

// Buffer fill is the lane's binary write pointer less the core's binary read
// pointer, both 9 bits, sampled on core_clk. The low figure is taken only at
// a set read, where it must be at least 1.
module buffer_watch (
  input logic            core_clk,
  input logic [3:0]      lane_clk,
  input logic [3:0][8:0] wr_binary,
  input logic [3:0][8:0] rd_binary,
  input logic [3:0]      overflow_event,
  input logic [3:0]      active_lanes,
  input logic            aligned,
  input logic            set_read
);

  import rtl_probe_state::*;

  initial buffer_watchers++;

  always @(posedge core_clk) begin
    int fill;

    for (int lane = 0; lane < 4; lane++) begin
      fill = int'(9'(wr_binary[lane] - rd_binary[lane]));
      if (buffer_watch_on && aligned && active_lanes[lane]) begin
        if (fill > fill_high[lane]) begin
          fill_high[lane] = fill;
        end
        if (set_read) begin
          fill_reads[lane]++;
          if (fill < fill_low[lane]) begin
            fill_low[lane] = fill;
          end
          if (fill == 0) begin
            underflows[lane]++;
            $display("BENCH FAIL: set read from the empty buffer of lane %0d at %0t", lane, $time);
          end
        end
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always @(posedge lane_clk[lane]) begin
      if (buffer_watch_on && overflow_event[lane]) begin
        overflows[lane]++;
      end
    end
  end

endmodule

// The sign-off design check refuses bind and dut.* in the bench, and a netlist
// has none of these names, so this file stays out of design.json.
bind scheduler window_read_check u_window_read_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .win_stage  (win_stage),
  .win_lane_q (win_lane_q)
);

bind faenza_ocr buffer_watch u_buffer_watch (
  .core_clk       (core_clock),
  .lane_clk       (lane_clock),
  .wr_binary      ({u_lane_rx3.wr_binary, u_lane_rx2.wr_binary, u_lane_rx1.wr_binary, u_lane_rx0.wr_binary}),
  .rd_binary      (u_deskew_reader.rd_binary),
  .overflow_event ({u_lane_rx3.overflow_event, u_lane_rx2.overflow_event, u_lane_rx1.overflow_event, u_lane_rx0.overflow_event}),
  .active_lanes   (u_deskew_reader.active_lanes),
  .aligned        (u_deskew_reader.aligned),
  .set_read       (u_deskew_reader.set_read)
);
