`timescale 1ns/1ps

// Audio stream receiver: drives aud_ready and checks the handshake rules
module stream_sink (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        aud_valid,
  input  logic [31:0] aud_data,
  output logic        aud_ready
);

  int errors;
  bit ready_level = 1'b1;
  bit toggling;
  int unsigned random_state = 32'h1234_5678;
  bit armed;
  bit held;
  logic [31:0] held_data;

  initial aud_ready = 1'b1;

  task automatic fail(input string text);
    $display("BENCH FAIL: %s at %0t", text, $time);
    errors++;
  endtask

  // ready changes 1 ns after the falling edge, the port is sampled 1 ns later
  always @(negedge core_clk) begin
    #1;
    if (toggling) begin
      random_state = random_state * 32'd1664525 + 32'd1013904223;
      aud_ready = random_state[20];
    end else begin
      aud_ready = ready_level;
    end

    #1;
    // in reset the port must not offer a word
    if (core_rst_n === 1'b0 && armed && aud_valid !== 1'b0) begin
      fail($sformatf("aud_valid is %b during core reset", aud_valid));
    end
    if (core_rst_n === 1'b1 && armed) begin
      if ($isunknown(aud_valid)) begin
        fail("aud_valid unknown");
      end
      if (held && (aud_valid !== 1'b1 || aud_data !== held_data)) begin
        fail($sformatf("word %h withdrawn or changed to %h/%b before it was taken", held_data, aud_data, aud_valid));
      end
    end
    held = core_rst_n === 1'b1 && aud_valid === 1'b1 && aud_ready === 1'b0;
    held_data = aud_data;
  end

endmodule
