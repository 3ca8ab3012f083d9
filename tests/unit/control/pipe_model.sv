// Stand-in carrier pipeline: stage-1 capture flops, context delay line and write-back at stage 12
module pipe_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clock_en,
  input  logic        ctx_valid,
  input  logic        ctx_lane_odd,
  input  logic [1:0]  ctx_slot,
  input  logic        ctx_pass2,
  input  logic [5:0]  ctx_channel,
  input  logic [1:0][63:0] track_rdata,
  output logic [1:0][63:0] track_q,
  output logic        wb_valid,
  output logic        wb_lane_odd,
  output logic [7:0]  wb_addr,
  output logic [63:0] wb_data,
  output int          errors
);

  import faenza_pkg::*;
  import control_tb_pkg::*;

  typedef struct packed {
    logic        valid;
    logic        odd;
    logic [1:0]  slot;
    logic        pass2;
    logic [5:0]  channel;
    track_word_t word;
  } stage_t;

  stage_t      stage [1:12];
  track_word_t pass1_word [2][4];
  logic [5:0]  pass1_channel [2][4];
  logic        busy;

  initial errors = 0;

  // The gated clock is modelled by the enable: an edge happens only when
  // clock_en was high during the cycle that it ends.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 1; index <= 12; index++) begin
        stage[index] <= '0;
      end
    end else if (clock_en) begin
      track_q  <= track_rdata;
      stage[1] <= '{ctx_valid, ctx_lane_odd, ctx_slot, ctx_pass2, ctx_channel, '0};
      stage[2] <= stage[1];
      stage[3] <= stage[2];
      stage[3].word <= track_q[stage[2].odd];
      for (int index = 4; index <= 12; index++) begin
        stage[index] <= stage[index-1];
      end

      // both passes of a context must see the same track word
      if (stage[2].valid) begin
        if (!stage[2].pass2) begin
          pass1_word[stage[2].odd][stage[2].slot]    <= track_q[stage[2].odd];
          pass1_channel[stage[2].odd][stage[2].slot] <= stage[2].channel;
        end else if (pass1_channel[stage[2].odd][stage[2].slot] != stage[2].channel
                     || pass1_word[stage[2].odd][stage[2].slot] != track_q[stage[2].odd]) begin
          $error("pipe %m: channel %0d odd %0d slot %0d read %h in pass 2, %h in pass 1",
                 stage[2].channel, stage[2].odd, stage[2].slot, track_q[stage[2].odd],
                 pass1_word[stage[2].odd][stage[2].slot]);
          errors++;
        end
      end
    end
  end

  always_comb begin
    busy = ctx_valid;
    for (int index = 1; index <= 12; index++) begin
      busy = busy | stage[index].valid;
    end
  end

  always @(negedge clk) begin
    if (rst_n && busy && !clock_en) begin
      $error("pipe %m: clock gated with a context in flight");
      errors++;
    end
  end

  assign wb_valid    = stage[12].valid & stage[12].pass2;
  assign wb_lane_odd = stage[12].odd;
  assign wb_addr     = {stage[12].channel, stage[12].slot};
  assign wb_data     = track_update(stage[12].word);

endmodule
