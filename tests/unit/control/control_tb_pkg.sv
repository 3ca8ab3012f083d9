// Frame ownership table and track word update shared by the control testbenches
package control_tb_pkg;

  import faenza_pkg::*;

  // The stand-in pipeline writes back a word derived from the one it read,
  // so a readback shows which word a set used.
  function automatic track_word_t track_update(track_word_t word);
    track_word_t result;
    result.phase = word.phase + word.freq;
    result.freq  = word.freq;
    result.integ = word.integ + 16'd1;
    result.amp   = word.amp + 16'd1;
    return result;
  endfunction

  // context issued in a frame cycle, per pipeline
  function automatic logic context_at(int cycle, output logic odd, output logic [1:0] slot,
                                      output logic pass2);
    odd   = 1'b0;
    slot  = 2'd0;
    pass2 = 1'b0;
    case (cycle)
      0, 1, 2, 3: begin
        slot = 2'(cycle);
      end
      4, 5, 6, 7: begin
        odd  = 1'b1;
        slot = 2'(cycle - 4);
      end
      10, 11, 12, 13: begin
        pass2 = 1'b1;
        slot  = 2'(cycle - 10);
      end
      14, 15, 16, 17: begin
        odd   = 1'b1;
        pass2 = 1'b1;
        slot  = 2'(cycle - 14);
      end
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  // track port owners per lane parity and frame cycle
  function automatic logic writeback_cycle(logic odd, int cycle);
    if (odd) begin
      return cycle inside {8, 9, 10, 11};
    end
    return cycle inside {4, 5, 6, 7};
  endfunction

  function automatic logic window_write_cycle(logic odd, int cycle);
    if (odd) begin
      return cycle inside {12, 13};
    end
    return cycle inside {8, 9};
  endfunction

  function automatic logic window_read_cycle(logic odd, int cycle);
    if (odd) begin
      return cycle inside {0, 1, 2, 3, 12, 13};
    end
    return cycle inside {8, 9, 14, 15, 16, 17};
  endfunction

  function automatic track_word_t clear_word(logic [63:0] slot_freq, logic [1:0] slot);
    track_word_t word;
    word       = '0;
    word.freq  = slot_freq[16*slot +: 16];
    return word;
  endfunction

endpackage
