// Switch sequencer
module hsa_switch_control
  import hsa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  config_t               cfg,
  input  logic                  write_valid,
  input  logic [31:0]           sample_time,
  input  logic                  switch_valid,
  input  logic [INDEX_BITS-1:0] switch_index,
  input  logic                  switch_notice,
  input  logic                  switch_detected,
  input  logic                  switch_transmitter,
  input  logic                  seed_valid,
  input  logic                  buffered_valid,
  input  logic [INDEX_BITS-1:0] buffered_index,
  input  logic                  shadow_lock,
  input  logic                  main_lock,
  input  logic                  main_symbol_valid,
  input  logic                  record_request,
  input  logic                  preload_done,
  input  logic                  save_done,
  input  logic                  sample_done,
  input  logic [1:0]            quadrant,
  output logic                  enable_shadow_next,
  output logic                  enable_main_next,
  output logic                  enable_buffer_next,
  output logic                  enable_predictor_next,
  output logic                  main_input_enable,
  output logic                  main_erase,
  output logic                  switch_takeover,
  output logic                  init_takeover,
  output logic                  preload_request,
  output logic                  preload_transmitter,
  output logic                  preload_init,
  output logic [31:0]           start_time,
  output logic                  save_request,
  output logic                  save_transmitter,
  output logic                  sample_request,
  output logic                  status_pending,
  output logic                  status_transmitter,
  output logic                  status_filled,
  output logic                  status_shadow_on,
  output logic [INDEX_BITS-1:0] status_switch_index,
  output logic                  event_ignored,
  output logic                  takeover_done,
  output logic                  takeover_failed,
  output logic                  takeover_cancelled
);

  localparam int FILL_SAMPLES = 4104;
  localparam int SAVE_LEAD = 64;
  localparam int MIN_LEAD = 512;
  localparam int BEHIND_START = 6144;
  localparam int BUFFER_SAMPLES = 4096;
  localparam int INIT_SETTLE = 64;
  localparam int INIT_LEAD = 1024;
  localparam int BUFFER_HOLD = 15;
  // A sample accepted in the last cycle before a disable moves sample_time, and so
  // start_time, at the third edge after the disable.
  localparam int WRITE_DEPTH = 3;

  // The detector's index can miss the jump by up to three blocks early or one block late,
  // so samples this far around a detected index are erased rather than decoded.
  localparam int GUARD_BEFORE = 192;
  localparam int GUARD_AFTER = 512;

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_SWITCH,
    MODE_SPAN,
    MODE_INIT
  } mode_t;

  // sequencer state
  mode_t                 mode;
  logic                  filled;
  logic [12:0]           fill_count;
  logic [3:0]            buffer_hold;
  logic [INDEX_BITS-1:0] position;
  logic                  incoming;
  logic [INDEX_BITS-1:0] first_index;
  logic [INDEX_BITS-1:0] second_index;
  logic                  seeded;
  logic                  preloaded;
  logic                  save_started;
  logic                  saved;
  logic                  erasing;
  logic                  guarded;
  logic                  trailing;
  logic [INDEX_BITS-1:0] tail_index;
  logic [5:0]            settle;
  logic                  active;
  logic [8:0]            symbol_count;
  logic                  shadow_on;
  logic                  main_running;

  // next state
  mode_t                 mode_next;
  logic                  filled_next;
  logic [12:0]           fill_count_next;
  logic [3:0]            buffer_hold_next;
  logic                  incoming_next;
  logic [INDEX_BITS-1:0] first_index_next;
  logic [INDEX_BITS-1:0] second_index_next;
  logic                  seeded_next;
  logic                  preloaded_next;
  logic                  save_started_next;
  logic                  saved_next;
  logic                  erasing_next;
  logic                  guarded_next;
  logic                  trailing_next;
  logic [INDEX_BITS-1:0] tail_index_next;
  logic [5:0]            settle_next;
  logic                  active_next;
  logic [8:0]            symbol_count_next;
  logic                  shadow_on_next;
  logic [31:0]           start_time_next;
  logic                  main_running_next;
  logic                  preload_request_next;
  logic                  preload_transmitter_next;
  logic                  save_request_next;
  logic                  sample_request_next;
  logic                  event_ignored_next;
  logic                  takeover_done_next;
  logic                  takeover_failed_next;
  logic                  takeover_cancelled_next;

  // main path position
  // Buffered indices arrive in order, so a present sample always has the index after the
  // last buffered one. Every comparison with it is made a cycle ahead into the flags below,
  // which leaves only buffered_valid and shadow_lock in front of takeover and main_erase.
  logic                  first_equal;
  logic                  second_equal;
  logic                  tail_equal;
  logic                  save_equal;
  logic                  take_ready;
  logic                  erase_ready;
  logic                  init_ready;
  logic                  start_equal;
  logic                  present;
  logic                  at_save;
  logic                  at_switch;
  logic                  switch_take;
  logic                  init_take;
  logic                  writes_landed;

  // No accepted sample is still on its way to write_valid. While enable is high,
  // start_time is frozen or equals the index of the next sample to be written plus 8.
  assign writes_landed = cfg.enable || (buffer_hold <= 4'(BUFFER_HOLD - WRITE_DEPTH));

  assign present = buffered_valid && filled;
  assign at_save = (mode == MODE_SWITCH) && present && !save_started && save_equal;
  assign at_switch = (mode == MODE_SWITCH) && present && first_equal;
  assign switch_take = buffered_valid && take_ready && shadow_lock;
  assign init_take = init_ready;
  assign switch_takeover = switch_take;
  assign init_takeover = init_take;
  assign main_erase = buffered_valid && erase_ready;

  // event decode
  logic                  on_air;
  logic                  event_transmitter;
  logic [INDEX_BITS-1:0] lead;
  logic [INDEX_BITS-1:0] spacing;
  logic                  lead_ok;
  logic                  spacing_ok;

  assign lead = switch_index - position;
  assign spacing = switch_index - first_index;
  assign lead_ok = (lead >= INDEX_BITS'(MIN_LEAD)) && (lead < INDEX_BITS'(BEHIND_START));
  assign spacing_ok = (spacing != '0) && (spacing <= INDEX_BITS'(BUFFER_SAMPLES));

  // next state, in the documented order
  always_comb begin
    mode_next = mode;
    filled_next = filled;
    fill_count_next = fill_count;
    buffer_hold_next = buffer_hold;
    incoming_next = incoming;
    first_index_next = first_index;
    second_index_next = second_index;
    seeded_next = seeded;
    preloaded_next = preloaded;
    save_started_next = save_started;
    saved_next = saved;
    erasing_next = erasing;
    guarded_next = guarded;
    trailing_next = trailing;
    tail_index_next = tail_index;
    settle_next = settle;
    active_next = active;
    symbol_count_next = symbol_count;
    shadow_on_next = shadow_on;
    start_time_next = start_time;
    main_running_next = main_running;
    preload_request_next = preload_request;
    preload_transmitter_next = preload_transmitter;
    save_request_next = save_request;
    sample_request_next = sample_request;
    event_ignored_next = 1'b0;
    takeover_done_next = 1'b0;
    takeover_failed_next = 1'b0;
    takeover_cancelled_next = 1'b0;
    on_air = active;
    event_transmitter = 1'b0;

    // keep the buffer clocked after a disable
    if (cfg.enable) begin
      buffer_hold_next = 4'(BUFFER_HOLD);
    end else if (buffer_hold != '0) begin
      buffer_hold_next = buffer_hold - 4'd1;
    end

    // count written samples
    if (!cfg.enable) begin
      fill_count_next = '0;
      filled_next = 1'b0;
    end else if (write_valid && !filled) begin
      fill_count_next = fill_count + 13'd1;
      filled_next = fill_count_next == 13'(FILL_SAMPLES);
    end

    // The main path starts at the first buffered sample whose whole history was written
    // after enable rose, which is the sample eight after the first written one.
    if (!cfg.enable || fill_count == '0) begin
      start_time_next = sample_time + 32'(FILL_SAMPLES - BUFFER_SAMPLES);
    end
    if (!cfg.enable) begin
      main_running_next = 1'b0;
    end else if (present && start_equal) begin
      main_running_next = 1'b1;
    end

    // end the guard after a detected index
    if (trailing && present && tail_equal) begin
      trailing_next = 1'b0;
    end

    // act on the main path's position
    case (mode)
      MODE_SWITCH: begin
        if (at_save) begin
          save_started_next = 1'b1;
          if (main_lock) begin
            save_request_next = 1'b1;
          end else begin
            saved_next = 1'b1;
          end
        end
        if (at_switch) begin
          mode_next = MODE_IDLE;
          shadow_on_next = 1'b0;
          if (guarded) begin
            trailing_next = 1'b1;
            tail_index_next = first_index + INDEX_BITS'(GUARD_AFTER);
          end
          if (switch_take) begin
            active_next = incoming;
            takeover_done_next = 1'b1;
          end else begin
            takeover_failed_next = 1'b1;
          end
        end
      end
      MODE_SPAN: begin
        if (present) begin
          if (!erasing) begin
            if (first_equal) begin
              erasing_next = 1'b1;
            end
          end else if (second_equal) begin
            mode_next = MODE_IDLE;
            erasing_next = 1'b0;
            trailing_next = 1'b1;
            tail_index_next = second_index + INDEX_BITS'(GUARD_AFTER);
          end
        end
      end
      MODE_INIT: begin
        if (preloaded) begin
          if (settle == '0) begin
            active_next = incoming;
            mode_next = MODE_IDLE;
            shadow_on_next = 1'b0;
            takeover_done_next = 1'b1;
          end else begin
            settle_next = settle - 6'd1;
          end
        end
      end
      default: begin
      end
    endcase

    // retire predictor requests
    if (preload_done) begin
      preload_request_next = 1'b0;
      if ((mode_next == MODE_SWITCH || mode_next == MODE_INIT) && seeded_next && !preloaded_next) begin
        preloaded_next = 1'b1;
        settle_next = 6'(INIT_SETTLE - 1);
      end
    end
    if (save_done) begin
      save_request_next = 1'b0;
      if (mode_next == MODE_SWITCH && save_started_next) begin
        saved_next = 1'b1;
      end
    end
    if (sample_done) begin
      sample_request_next = 1'b0;
    end

    // start the preload once the seeds are measured
    if (seed_valid && mode_next == MODE_SWITCH && !seeded_next && !preload_request_next) begin
      seeded_next = 1'b1;
      preload_request_next = 1'b1;
      preload_transmitter_next = incoming_next;
      shadow_on_next = 1'b1;
    end

    // request an initialization's preload once start_time holds the main path's first sample
    if (mode_next == MODE_INIT && !preloaded_next && !preload_request_next && writes_landed) begin
      preload_request_next = 1'b1;
    end

    // take, merge, cancel or ignore an event
    on_air = (mode_next == MODE_SWITCH) ? incoming_next : active_next;
    event_transmitter = switch_notice ? switch_transmitter : !on_air;
    if (switch_valid && event_transmitter != on_air) begin
      if (!cfg.enable) begin
        event_ignored_next = 1'b1;
      end else if (mode_next == MODE_IDLE && filled && lead_ok) begin
        mode_next = MODE_SWITCH;
        incoming_next = event_transmitter;
        first_index_next = switch_index;
        guarded_next = switch_detected;
        seeded_next = 1'b0;
        preloaded_next = 1'b0;
        save_started_next = 1'b0;
        saved_next = 1'b0;
      end else if (mode_next == MODE_SWITCH && switch_detected && spacing_ok) begin
        mode_next = MODE_SPAN;
        second_index_next = switch_index;
        erasing_next = 1'b0;
        shadow_on_next = 1'b0;
        takeover_cancelled_next = 1'b1;
      end else begin
        event_ignored_next = 1'b1;
      end
    end

    // start a host initialization
    if (cfg.init_request && (!cfg.enable || !filled) && mode_next == MODE_IDLE && !preload_request_next) begin
      mode_next = MODE_INIT;
      incoming_next = cfg.init_transmitter;
      seeded_next = 1'b1;
      preloaded_next = 1'b0;
      preload_request_next = writes_landed;
      preload_transmitter_next = cfg.init_transmitter;
      shadow_on_next = 1'b1;

      // Start the main path late enough for the preload to reach it first
      if (cfg.enable && fill_count > 13'(FILL_SAMPLES - INIT_LEAD)) begin
        start_time_next = sample_time + 32'(INIT_LEAD - BUFFER_SAMPLES);
      end
    end

    // ask for a drift sample every 512 symbols
    if (!cfg.enable) begin
      symbol_count_next = '0;
    end else if (main_symbol_valid && filled) begin
      symbol_count_next = symbol_count + 9'd1;
      if (symbol_count == '1 && main_lock && mode_next == MODE_IDLE && !sample_request_next) begin
        sample_request_next = 1'b1;
      end
    end

    // end a switch or span on a disable
    if (!cfg.enable && (mode_next == MODE_SWITCH || mode_next == MODE_SPAN)) begin
      mode_next = MODE_IDLE;
      shadow_on_next = 1'b0;
      erasing_next = 1'b0;
    end
    if (!cfg.enable) begin
      trailing_next = 1'b0;
    end
  end

  // position flags for the next cycle
  logic [INDEX_BITS-1:0] position_next;
  logic [INDEX_BITS-1:0] expected_index_next;
  logic [INDEX_BITS-1:0] ahead_next;
  logic                  first_equal_next;
  logic                  second_equal_next;
  logic                  tail_equal_next;
  logic                  save_equal_next;
  logic                  near_next;
  logic                  guard_next;
  logic                  span_next;
  logic                  take_ready_next;
  logic                  erase_ready_next;
  logic                  init_ready_next;
  logic                  start_equal_next;
  logic                  preload_init_next;

  assign position_next = buffered_valid ? buffered_index : position;
  assign expected_index_next = position_next + INDEX_BITS'(1);

  always_comb begin
    ahead_next = first_index_next - expected_index_next;
    first_equal_next = expected_index_next == first_index_next;
    second_equal_next = expected_index_next == second_index_next;
    tail_equal_next = expected_index_next == tail_index_next;
    save_equal_next = expected_index_next == first_index_next - INDEX_BITS'(SAVE_LEAD);
    start_equal_next = expected_index_next == start_time_next[INDEX_BITS-1:0];
    near_next = (ahead_next != '0) && (ahead_next <= INDEX_BITS'(GUARD_BEFORE));

    // take the shadow state at the switch index
    take_ready_next = (mode_next == MODE_SWITCH) && filled_next && preloaded_next && saved_next && first_equal_next;
    init_ready_next = (mode_next == MODE_INIT) && preloaded_next && (settle_next == '0);
    preload_init_next = (mode_next == MODE_INIT) && preload_request_next;

    // erase around a detected index and across a cancelled switch
    guard_next = guarded_next && (mode_next == MODE_SWITCH || mode_next == MODE_SPAN) && !erasing_next && near_next;
    guard_next = guard_next || (guarded_next && (mode_next == MODE_SWITCH) && first_equal_next);
    guard_next = guard_next || (trailing_next && !tail_equal_next);
    span_next = 1'b0;
    if (mode_next == MODE_SPAN) begin
      span_next = erasing_next ? !second_equal_next : first_equal_next;
    end
    erase_ready_next = filled_next && (guard_next || span_next);
  end

  // sequencer registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      filled <= 1'b0;
      fill_count <= '0;
      buffer_hold <= '0;
      position <= '0;
      first_equal <= 1'b0;
      second_equal <= 1'b0;
      tail_equal <= 1'b0;
      save_equal <= 1'b0;
      take_ready <= 1'b0;
      erase_ready <= 1'b0;
      init_ready <= 1'b0;
      start_equal <= 1'b0;
      start_time <= 32'(FILL_SAMPLES - BUFFER_SAMPLES);
      main_running <= 1'b0;
      preload_init <= 1'b0;
      incoming <= 1'b0;
      first_index <= '0;
      second_index <= '0;
      seeded <= 1'b0;
      preloaded <= 1'b0;
      save_started <= 1'b0;
      saved <= 1'b0;
      erasing <= 1'b0;
      guarded <= 1'b0;
      trailing <= 1'b0;
      tail_index <= '0;
      settle <= '0;
      active <= 1'b0;
      symbol_count <= '0;
      shadow_on <= 1'b0;
      preload_request <= 1'b0;
      preload_transmitter <= 1'b0;
      save_request <= 1'b0;
      sample_request <= 1'b0;
      event_ignored <= 1'b0;
      takeover_done <= 1'b0;
      takeover_failed <= 1'b0;
      takeover_cancelled <= 1'b0;
    end else begin
      mode <= mode_next;
      filled <= filled_next;
      fill_count <= fill_count_next;
      buffer_hold <= buffer_hold_next;
      position <= position_next;
      first_equal <= first_equal_next;
      second_equal <= second_equal_next;
      tail_equal <= tail_equal_next;
      save_equal <= save_equal_next;
      take_ready <= take_ready_next;
      erase_ready <= erase_ready_next;
      init_ready <= init_ready_next;
      start_equal <= start_equal_next;
      start_time <= start_time_next;
      main_running <= main_running_next;
      preload_init <= preload_init_next;
      incoming <= incoming_next;
      first_index <= first_index_next;
      second_index <= second_index_next;
      seeded <= seeded_next;
      preloaded <= preloaded_next;
      save_started <= save_started_next;
      saved <= saved_next;
      erasing <= erasing_next;
      guarded <= guarded_next;
      trailing <= trailing_next;
      tail_index <= tail_index_next;
      settle <= settle_next;
      active <= active_next;
      symbol_count <= symbol_count_next;
      shadow_on <= shadow_on_next;
      preload_request <= preload_request_next;
      preload_transmitter <= preload_transmitter_next;
      save_request <= save_request_next;
      sample_request <= sample_request_next;
      event_ignored <= event_ignored_next;
      takeover_done <= takeover_done_next;
      takeover_failed <= takeover_failed_next;
      takeover_cancelled <= takeover_cancelled_next;
    end
  end

  // region enables
  // Each enable is one gate from its flops, because the gate's own enable flop sits at the
  // clock root, far from the host and this unit.
  logic initializing;
  logic buffer_on;
  logic requests_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initializing <= 1'b0;
      buffer_on <= 1'b0;
      requests_on <= 1'b0;
    end else begin
      initializing <= mode_next == MODE_INIT;
      buffer_on <= (buffer_hold_next != '0) || (mode_next == MODE_INIT);
      requests_on <= preload_request_next || save_request_next || sample_request_next;
    end
  end

  assign enable_shadow_next = shadow_on;
  assign enable_main_next = cfg.enable || initializing;
  assign enable_buffer_next = cfg.enable || buffer_on;
  assign enable_predictor_next = requests_on || record_request;

  // status
  assign main_input_enable = main_running || (filled && start_equal);
  assign save_transmitter = active;
  assign status_pending = (mode == MODE_SWITCH) || (mode == MODE_INIT);
  assign status_transmitter = active;
  assign status_filled = filled;
  assign status_shadow_on = shadow_on;
  assign status_switch_index = first_index;

endmodule
