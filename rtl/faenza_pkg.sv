package faenza_pkg;

  // sizes
  localparam int NUM_LANES = 4;
  localparam int NUM_SLOTS = 4;
  localparam int PTR_WIDTH = 9;
  localparam int FRAME_CYCLES = 18;

  // track word: phase, frequency, loop integrator, amplitude
  typedef struct packed {
    logic [15:0] phase;
    logic [15:0] freq;
    logic [15:0] integ;
    logic [15:0] amp;
  } track_word_t;

  // configuration copy held in the core domain
  typedef struct packed {
    logic        run_enable;
    logic        hold;
    logic [3:0]  lane_enable;
    logic [15:0] slot_enable;
    logic [15:0] lock_threshold;
    logic [7:0]  hyst_margin;
    logic [3:0]  loop_kp_shift;
    logic [3:0]  loop_ki_shift;
    logic [3:0]  amp_ka_shift;
    logic [63:0] slot_freq;
  } config_t;

  // status snapshot sent from the core domain to the register bank
  typedef struct packed {
    logic        clear_done;
    logic        aligned;
    logic        drained;
    logic [3:0]  lane_locked;
    logic [3:0]  lane_timed_out;
    logic [15:0] cnt_sets;
    logic [15:0] cnt_line_err;
    logic [15:0] cnt_overflow;
    logic [15:0] cnt_realign;
    logic [15:0] cnt_timeout;
    logic [15:0] cnt_drop;
  } status_t;

  // track window request from the register bank
  typedef struct packed {
    logic        write;
    logic [1:0]  lane;
    logic [5:0]  channel;
    logic [1:0]  slot;
    track_word_t data;
  } window_req_t;

  // lane status report, lane domain to core domain
  typedef struct packed {
    logic       overflow;
    logic       line_error;
    logic       run_seen;
    logic       stopped;
    logic       locked;
    logic [7:0] frame;
  } lane_report_t;

  // pass-2 result of one context, carrier pipeline to selection
  typedef struct packed {
    logic        valid;
    logic [1:0]  lane;
    logic [1:0]  slot;
    logic [5:0]  channel;
    logic [15:0] amp;
    logic [15:0] inphase;
  } carrier_result_t;

endpackage
