// COUA-HSA shared sizes and types
package hsa_pkg;

  // equalizer size, the block's sizing parameter
  localparam int EQ_TAPS = 6;

  // state word map of a path
  localparam int STATE_WORDS = 2 * EQ_TAPS + 4;
  localparam int STATE_BITS = 32 * STATE_WORDS;
  localparam int WORD_CARRIER_PHASE = 2 * EQ_TAPS;
  localparam int WORD_CARRIER_FREQUENCY = 2 * EQ_TAPS + 1;
  localparam int WORD_TIMING_PHASE = 2 * EQ_TAPS + 2;
  localparam int WORD_TIMING_RATE = 2 * EQ_TAPS + 3;
  localparam int WORD_INDEX_BITS = 5;

  // buffer addressing
  localparam int BUFFER_ADDRESS_BITS = 12;
  localparam int INDEX_BITS = 13;

  // buffer word fields
  localparam int WORD_I_MSB = 31;
  localparam int WORD_I_LSB = 20;
  localparam int WORD_Q_MSB = 19;
  localparam int WORD_Q_LSB = 8;
  localparam int MARK_EVENT = 7;
  localparam int MARK_INCOMING = 6;
  localparam int MARK_SOURCE = 5;
  localparam int MARK_CLIP = 4;
  localparam int MARK_SEQUENCE_MSB = 3;

  // output word flags
  localparam int FLAG_ERASURE = 0;
  localparam int FLAG_TRANSMITTER = 1;
  localparam int FLAG_LOCK = 2;
  localparam int FLAG_TAKEOVER = 3;
  localparam int FLAG_SEQUENCE_MSB = 7;

  // scan chains, seven on clk_dsp and one on clk_fec
  localparam int SCAN_CHAINS = 8;

  // host configuration
  typedef struct packed {
    logic        enable;
    logic [1:0]  qam_order;
    logic [11:0] gain;
    logic [15:0] detect_threshold;
    logic [15:0] notice_window;
    logic [4:0]  carrier_kp_shift;
    logic [4:0]  carrier_ki_shift;
    logic [4:0]  timing_kp_shift;
    logic [4:0]  timing_ki_shift;
    logic [4:0]  lms_shift;
    logic [15:0] lock_threshold;
    logic        init_request;
    logic        init_transmitter;
  } config_t;

  // status gathered for the host
  typedef struct packed {
    logic                  main_lock;
    logic                  shadow_lock;
    logic                  takeover_pending;
    logic                  active_transmitter;
    logic [1:0]            quadrant;
    logic                  buffer_filled;
    logic                  shadow_on;
    logic [INDEX_BITS-1:0] switch_index;
    logic [31:0]           main_frequency;
    logic [31:0]           main_timing_rate;
  } status_t;

  // one-cycle pulses counted by the host
  typedef struct packed {
    logic sample_dropped;
    logic symbol_dropped;
    logic event_ignored;
    logic takeover_done;
    logic takeover_failed;
    logic takeover_cancelled;
    logic sequence_error;
  } count_t;

  // host access to the predictor's transmitter records
  typedef struct packed {
    logic                       request;
    logic                       write;
    logic                       transmitter;
    logic [WORD_INDEX_BITS-1:0] word;
    logic [31:0]                data;
  } record_access_t;

endpackage
