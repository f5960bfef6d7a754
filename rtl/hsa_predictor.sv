// Transmitter records and switch prediction
module hsa_predictor
  import hsa_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [31:0]                sample_time,
  input  logic                       preload_request,
  input  logic                       preload_transmitter,
  input  logic                       preload_init,
  input  logic [31:0]                preload_time,
  input  logic [31:0]                carrier_seed,
  input  logic [31:0]                timing_seed,
  input  logic                       save_request,
  input  logic                       save_transmitter,
  input  logic                       sample_request,
  input  logic [STATE_BITS-1:0]      main_state,
  input  record_access_t             record_access,
  output logic                       record_ack,
  output logic [31:0]                record_read_data,
  output logic                       preload_valid,
  output logic [WORD_INDEX_BITS-1:0] preload_word,
  output logic [31:0]                preload_data,
  output logic                       preload_done,
  output logic                       save_done,
  output logic                       sample_done,
  output logic [1:0]                 quadrant
);

  localparam int DRIFT_BITS = 20;
  localparam int DRIFT_GAIN_SHIFT = 6;
  localparam int WORD_STAMP = STATE_WORDS;
  localparam int WORD_FREQUENCY_DRIFT = STATE_WORDS + 1;
  localparam int WORD_RATE_DRIFT = STATE_WORDS + 2;
  localparam logic [31:0] TAP_UNITY = 32'h4000_0000;
  localparam logic [31:0] BUFFER_SAMPLES = 32'd4096;
  localparam logic [31:0] INTERVAL_LOW = 32'd5112;
  localparam logic [31:0] INTERVAL_HIGH = 32'd5128;
  localparam int SUM_BITS = 40;
  localparam int VALUE_ENTRY = STATE_WORDS - 2;
  localparam int DRIFT_ENTRY = STATE_WORDS - 4;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_CAPTURE,
    STATE_SEEK,
    STATE_MULTIPLY,
    STATE_HOLD,
    STATE_STREAM,
    STATE_FINISH,
    STATE_ACCESS,
    STATE_DONE
  } state_t;

  typedef enum logic [1:0] {
    OPERATION_SAVE,
    OPERATION_SAMPLE,
    OPERATION_PRELOAD,
    OPERATION_INIT
  } operation_t;

  // Both records circulate by one word at every edge of the region clock, so the
  // storage needs no hold or read multiplexers. Word head sits in entry 0.
  logic [31:0]                  ring_value [2][STATE_WORDS];
  logic signed [DRIFT_BITS-1:0] ring_drift [2][STATE_WORDS];
  logic [WORD_INDEX_BITS-1:0]   head;
  logic [31:0]                  stamp [2];

  // sequencer
  state_t                       state;
  operation_t                   operation;
  logic                         transmitter;
  logic [WORD_INDEX_BITS-1:0]   word;
  logic [WORD_INDEX_BITS-1:0]   count;
  logic                         phase_product;
  logic                         timing_product;
  logic [31:0]                  elapsed;
  logic signed [33:0]           accumulator;
  logic [31:0]                  multiplier;

  // pick the request to serve
  logic accept_save;
  logic accept_preload;
  logic accept_sample;
  logic accept_access;
  logic accept_transmitter;

  always_comb begin
    accept_save = 1'b0;
    accept_preload = 1'b0;
    accept_sample = 1'b0;
    accept_access = 1'b0;
    accept_transmitter = record_access.transmitter;
    if (state == STATE_IDLE) begin
      if (save_request) begin
        accept_save = 1'b1;
        accept_transmitter = save_transmitter;
      end else if (preload_request) begin
        accept_preload = 1'b1;
        accept_transmitter = preload_transmitter;
      end else if (sample_request) begin
        accept_sample = 1'b1;
        accept_transmitter = save_transmitter;
      end else if (record_access.request) begin
        accept_access = 1'b1;
      end
    end
  end

  // Add with a Kogge-Stone carry network. The flow builds a plain + from a ripple of
  // full adders, which takes about 1 ns per bit at the slow corner.
  function automatic logic [SUM_BITS-1:0] prefix_sum(
    input logic [SUM_BITS-1:0] a,
    input logic [SUM_BITS-1:0] b,
    input logic                carry_in
  );
    logic [SUM_BITS-1:0] propagate;
    logic [SUM_BITS-1:0] group_generate;
    logic [SUM_BITS-1:0] group_propagate;
    logic [SUM_BITS-1:0] next_generate;
    logic [SUM_BITS-1:0] next_propagate;
    propagate = a ^ b;
    group_generate = a & b;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    group_propagate = propagate;
    for (int span = 1; span < SUM_BITS; span = span * 2) begin
      next_generate = group_generate;
      next_propagate = group_propagate;
      for (int position = span; position < SUM_BITS; position++) begin
        next_generate[position] = group_generate[position] | (group_propagate[position] & group_generate[position - span]);
        next_propagate[position] = group_propagate[position] & group_propagate[position - span];
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    return propagate ^ {group_generate[SUM_BITS-2:0], carry_in};
  endfunction

  // Time since the stamp, shared by the preload and the drift interval check. A capture
  // stamps sample_time - 4,096, so 1,024 samples between captures reads as 5,120 here.
  // An initialization predicts for the main path's first sample instead.
  logic [31:0] reference_time;
  logic [31:0] since_stamp;
  logic [31:0] capture_stamp;
  logic        drift_window;

  assign reference_time = (preload_init && preload_request && !save_request) ? preload_time : sample_time;
  assign since_stamp = 32'(prefix_sum(SUM_BITS'(reference_time), SUM_BITS'(~stamp[accept_transmitter]), 1'b1));
  assign capture_stamp = 32'(prefix_sum(SUM_BITS'(sample_time), SUM_BITS'(~BUFFER_SAMPLES), 1'b1));
  assign drift_window = (elapsed[31:13] == '0) && (elapsed[12:0] >= INTERVAL_LOW[12:0]) && (elapsed[12:0] <= INTERVAL_HIGH[12:0]);

  // entries at the head
  logic [31:0]                  head_value;
  logic signed [DRIFT_BITS-1:0] head_drift;
  logic [31:0]                  second_value;
  logic [31:0]                  fourth_value;
  logic                         head_has_drift;
  logic                         head_at_word;

  assign head_value = ring_value[transmitter][0];
  assign head_drift = ring_drift[transmitter][0];
  assign second_value = ring_value[transmitter][1];
  assign fourth_value = ring_value[transmitter][3];
  assign head_has_drift = (head < WORD_INDEX_BITS'(2 * EQ_TAPS)) || (head == WORD_INDEX_BITS'(WORD_CARRIER_FREQUENCY)) || (head == WORD_INDEX_BITS'(WORD_TIMING_RATE));
  assign head_at_word = head == word;

  // main-path word at the head
  logic [31:0] main_word;

  always_comb begin
    main_word = '0;
    for (int index = 0; index < STATE_WORDS; index++) begin
      if (head == WORD_INDEX_BITS'(index)) begin
        main_word = main_state[32*index +: 32];
      end
    end
  end

  // Captured words enter the ring one edge late at VALUE_ENTRY, and their drift rates
  // three edges late at DRIFT_ENTRY. No operation reads a word again until it is back
  // at the head, so the delay is never visible.
  logic                         capture_store;
  logic                         capture_update;
  logic                         capture_transmitter;
  logic [31:0]                  capture_word;
  logic                         step_update;
  logic                         step_transmitter;
  logic                         step_fits;
  logic                         step_negative;
  logic [13:0]                  step_low;
  logic signed [DRIFT_BITS-1:0] step_drift;
  logic                         gain_update;
  logic                         gain_transmitter;
  logic signed [DRIFT_BITS-6:0] gain_registered;
  logic signed [DRIFT_BITS-1:0] gain_drift;

  // change over 1,024 samples
  logic [31:0]                  old_value;
  logic signed [DRIFT_BITS-1:0] old_drift;
  logic [32:0]                  difference;

  assign old_value = ring_value[capture_transmitter][STATE_WORDS-1];
  assign old_drift = ring_drift[capture_transmitter][STATE_WORDS-1];
  assign difference = 33'(prefix_sum(SUM_BITS'(signed'(capture_word)), ~SUM_BITS'(signed'(old_value)), 1'b1));

  // saturate the step
  logic signed [DRIFT_BITS-1:0] step;

  always_comb begin
    if (step_fits) begin
      step = {step_low, 6'd0};
    end else if (step_negative) begin
      step = {1'b1, {(DRIFT_BITS-1){1'b0}}};
    end else begin
      step = {1'b0, {(DRIFT_BITS-1){1'b1}}};
    end
  end

  // first-order average of the step
  logic signed [DRIFT_BITS:0]   step_error;
  logic signed [DRIFT_BITS-1:0] drift_updated;

  assign step_error = (DRIFT_BITS+1)'(prefix_sum(SUM_BITS'(step), ~SUM_BITS'(step_drift), 1'b1));
  assign drift_updated = DRIFT_BITS'(prefix_sum(SUM_BITS'(gain_drift), SUM_BITS'(gain_registered), 1'b0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_store <= 1'b0;
      capture_update <= 1'b0;
      capture_transmitter <= 1'b0;
      capture_word <= '0;
      step_update <= 1'b0;
      step_transmitter <= 1'b0;
      step_fits <= 1'b0;
      step_negative <= 1'b0;
      step_low <= '0;
      step_drift <= '0;
      gain_update <= 1'b0;
      gain_transmitter <= 1'b0;
      gain_registered <= '0;
      gain_drift <= '0;
    end else begin
      capture_store <= state == STATE_CAPTURE;
      capture_update <= (state == STATE_CAPTURE) && drift_window && head_has_drift;
      capture_transmitter <= transmitter;
      capture_word <= main_word;
      step_update <= capture_update;
      step_transmitter <= capture_transmitter;
      step_fits <= (difference[32:13] == '0) || (difference[32:13] == '1);
      step_negative <= difference[32];
      step_low <= difference[13:0];
      step_drift <= old_drift;
      gain_update <= step_update;
      gain_transmitter <= step_transmitter;
      gain_registered <= (DRIFT_BITS-5)'(step_error >>> DRIFT_GAIN_SHIFT);
      gain_drift <= step_drift;
    end
  end

  // Shared multiplier step. The addend for the next step is registered, because the
  // select from the step count would otherwise fan out to every bit of the adder.
  logic               last_step;
  logic               next_last;
  logic               next_bit;
  logic               subtract;
  logic [33:0]        addend;
  logic signed [33:0] partial;

  assign last_step = count == (phase_product ? 5'd31 : 5'(DRIFT_BITS - 1));
  assign next_last = count == (phase_product ? 5'd30 : 5'(DRIFT_BITS - 2));

  // The carrier phase takes the frequency behind it, the timing phase the rate behind it
  logic seek_phase;

  assign seek_phase = (word == WORD_INDEX_BITS'(WORD_CARRIER_PHASE)) || (word == WORD_INDEX_BITS'(WORD_TIMING_PHASE));
  assign partial = 34'(prefix_sum(SUM_BITS'(accumulator), SUM_BITS'(addend), subtract));

  // pick the next addend
  always_comb begin
    if (state == STATE_SEEK) begin
      next_bit = seek_phase ? second_value[0] : head_drift[0];
    end else begin
      next_bit = multiplier[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addend <= '0;
      subtract <= 1'b0;
    end else if (!next_bit) begin
      addend <= '0;
      subtract <= 1'b0;
    end else if (state == STATE_MULTIPLY && next_last) begin
      addend <= ~{2'b00, elapsed};
      subtract <= 1'b1;
    end else begin
      addend <= {2'b00, elapsed};
      subtract <= 1'b0;
    end
  end

  // Advance the word from operands that stay fixed while the sequencer holds, and
  // register the result one edge before it is written back.
  logic [31:0]        hold_value;
  logic [31:0]        hold_result;
  logic signed [37:0] drift_term;
  logic [SUM_BITS-1:0] hold_addend;
  logic [SUM_BITS-1:0] hold_sum;
  logic               hold_fits;
  logic [31:0]        advanced_word;

  assign drift_term = {accumulator, multiplier[31:28]};

  // The timing phase turns half a symbol more for each odd sample of the elapsed time
  always_comb begin
    if (timing_product) begin
      hold_addend = SUM_BITS'({multiplier[31] ^ elapsed[0], multiplier[30:0]});
    end else if (phase_product) begin
      hold_addend = SUM_BITS'({accumulator[0], multiplier[31:1]});
    end else begin
      hold_addend = SUM_BITS'(drift_term);
    end
  end

  assign hold_sum = prefix_sum(SUM_BITS'(signed'(hold_value)), hold_addend, 1'b0);
  assign hold_fits = (hold_sum[SUM_BITS-1:31] == '0) || (hold_sum[SUM_BITS-1:31] == '1);

  always_comb begin
    if (phase_product || hold_fits) begin
      advanced_word = hold_sum[31:0];
    end else if (hold_sum[SUM_BITS-1]) begin
      advanced_word = 32'h8000_0000;
    end else begin
      advanced_word = 32'h7FFF_FFFF;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_result <= '0;
    end else begin
      hold_result <= advanced_word;
    end
  end

  // Keep sample_time[0] for three edges. A sample reaches the shadow path four cycles
  // after the cycle in which sample_time holds its index, and preload_data takes one.
  logic [2:0] parity_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_history <= '0;
    end else begin
      parity_history <= {parity_history[1:0], sample_time[0]};
    end
  end

  // Form the seed advance from the entry three behind the head, two edges before the
  // phase word that needs it reaches the head. The frequency sits behind the carrier
  // phase and the rate behind the timing phase, and the rate term is twice the other.
  logic [31:0] advance_operand;
  logic [31:0] seed_advance;
  logic [31:0] phase_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_operand <= '0;
      seed_advance <= '0;
      phase_offset <= '0;
    end else begin
      advance_operand <= fourth_value;
      seed_advance <= 32'(prefix_sum(SUM_BITS'(advance_operand << 8), ~SUM_BITS'(advance_operand << 5), 1'b1));
      phase_offset <= {second_value[31:29] + 3'd1, second_value[28:0]};
    end
  end

  // Refer the timing seed to the next sample. The seed is the phase of an even sample
  // near the middle of its window, about 448 samples before the word loads.
  logic [31:0] timing_sum;
  logic [31:0] timing_word;

  assign timing_sum = 32'(prefix_sum(SUM_BITS'(timing_seed), SUM_BITS'({seed_advance[30:0], 1'b0}), 1'b0));
  assign timing_word = {timing_sum[31] ^ parity_history[2], timing_sum[30:0]};

  // Advance the carrier seed by 224 symbols of frequency, the same age as the timing
  // seed, before the quadrant is chosen.
  logic [31:0] carrier_word;

  assign carrier_word = 32'(prefix_sum(SUM_BITS'(carrier_seed), SUM_BITS'(seed_advance), 1'b0));

  // Take the seed distance from the phase in one carry-save step, so it does not wait
  // for the carrier word. Both inverted operands need their carry, hence the two ones.
  logic [31:0] distance_sum;
  logic [31:0] distance_carry;
  logic [31:0] seed_distance;
  logic [1:0]  seed_quadrant;

  assign distance_sum = phase_offset ^ ~carrier_seed ^ ~seed_advance;
  assign distance_carry = {(phase_offset[30:0] & ~carrier_seed[30:0]) | (phase_offset[30:0] & ~seed_advance[30:0]) | (~carrier_seed[30:0] & ~seed_advance[30:0]), 1'b1};
  assign seed_distance = 32'(prefix_sum(SUM_BITS'(distance_sum), SUM_BITS'(distance_carry), 1'b1));
  assign seed_quadrant = seed_distance[31:30];

  // host access target
  logic                       access_in_ring;
  logic [WORD_INDEX_BITS-1:0] access_target;
  logic                       access_ready;

  always_comb begin
    access_in_ring = 1'b1;
    access_target = record_access.word;
    if (record_access.word == WORD_INDEX_BITS'(WORD_FREQUENCY_DRIFT)) begin
      access_target = WORD_INDEX_BITS'(WORD_CARRIER_FREQUENCY);
    end else if (record_access.word == WORD_INDEX_BITS'(WORD_RATE_DRIFT)) begin
      access_target = WORD_INDEX_BITS'(WORD_TIMING_RATE);
    end else if (record_access.word >= WORD_INDEX_BITS'(STATE_WORDS)) begin
      access_in_ring = 1'b0;
    end
  end

  assign access_ready = (state == STATE_ACCESS) && (!access_in_ring || head == access_target);

  // word written back at the tail
  logic                         tail_write;
  logic [31:0]                  tail_value;
  logic signed [DRIFT_BITS-1:0] tail_drift;

  always_comb begin
    tail_write = 1'b0;
    tail_value = head_value;
    tail_drift = head_drift;
    case (state)
      STATE_HOLD: begin
        tail_write = head_at_word;
        tail_value = hold_result;
      end
      STATE_ACCESS: begin
        tail_write = access_ready && access_in_ring && record_access.write;
        if (record_access.word < WORD_INDEX_BITS'(STATE_WORDS)) begin
          tail_value = record_access.data;
        end else begin
          tail_drift = record_access.data[DRIFT_BITS-1:0];
        end
      end
      default: begin
      end
    endcase
  end

  // turn both rings by one word
  for (genvar t = 0; t < 2; t++) begin : g_ring
    for (genvar w = 0; w < STATE_WORDS; w++) begin : g_entry
      localparam logic [31:0] RESET_VALUE = (w == 2) ? TAP_UNITY : 32'd0;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          ring_value[t][w] <= RESET_VALUE;
        end else if (w == VALUE_ENTRY && capture_store && capture_transmitter == 1'(t)) begin
          ring_value[t][w] <= capture_word;
        end else if (w < STATE_WORDS - 1) begin
          ring_value[t][w] <= ring_value[t][w + 1];
        end else if (tail_write && transmitter == 1'(t)) begin
          ring_value[t][w] <= tail_value;
        end else begin
          ring_value[t][w] <= ring_value[t][0];
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          ring_drift[t][w] <= '0;
        end else if (w == DRIFT_ENTRY && gain_update && gain_transmitter == 1'(t)) begin
          ring_drift[t][w] <= drift_updated;
        end else if (w < STATE_WORDS - 1) begin
          ring_drift[t][w] <= ring_drift[t][w + 1];
        end else if (tail_write && transmitter == 1'(t)) begin
          ring_drift[t][w] <= tail_drift;
        end else begin
          ring_drift[t][w] <= ring_drift[t][0];
        end
      end
    end

    // stamp on acceptance or host write
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stamp[t] <= '0;
      end else if ((accept_save || accept_sample) && accept_transmitter == 1'(t)) begin
        stamp[t] <= capture_stamp;
      end else if (accept_preload && accept_transmitter == 1'(t)) begin
        stamp[t] <= reference_time;
      end else if (access_ready && record_access.write && record_access.word == WORD_INDEX_BITS'(WORD_STAMP) && transmitter == 1'(t)) begin
        stamp[t] <= record_access.data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else if (head == WORD_INDEX_BITS'(STATE_WORDS - 1)) begin
      head <= '0;
    end else begin
      head <= head + 5'd1;
    end
  end

  // host read data
  logic [31:0] access_read;

  always_comb begin
    access_read = '0;
    if (record_access.word < WORD_INDEX_BITS'(STATE_WORDS)) begin
      access_read = head_value;
    end else if (record_access.word == WORD_INDEX_BITS'(WORD_STAMP)) begin
      access_read = stamp[transmitter];
    end else if (access_in_ring) begin
      access_read = 32'(head_drift);
    end
  end

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      operation <= OPERATION_SAVE;
      transmitter <= 1'b0;
      word <= '0;
      count <= '0;
      phase_product <= 1'b0;
      timing_product <= 1'b0;
      elapsed <= '0;
      hold_value <= '0;
      accumulator <= '0;
      multiplier <= '0;
      preload_valid <= 1'b0;
      preload_word <= '0;
      preload_data <= '0;
      preload_done <= 1'b0;
      save_done <= 1'b0;
      sample_done <= 1'b0;
      record_ack <= 1'b0;
      record_read_data <= '0;
      quadrant <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (accept_save || accept_sample) begin
            transmitter <= accept_transmitter;
            if (accept_save) begin
              operation <= OPERATION_SAVE;
            end else begin
              operation <= OPERATION_SAMPLE;
            end
            elapsed <= since_stamp;
            count <= '0;
            state <= STATE_CAPTURE;
          end else if (accept_preload) begin
            transmitter <= accept_transmitter;
            operation <= preload_init ? OPERATION_INIT : OPERATION_PRELOAD;
            elapsed <= since_stamp;
            word <= '0;
            state <= STATE_SEEK;
          end else if (accept_access) begin
            transmitter <= accept_transmitter;
            state <= STATE_ACCESS;
          end
        end

        // capture the word at the head, one per edge
        STATE_CAPTURE: begin
          count <= count + 5'd1;
          if (count == WORD_INDEX_BITS'(STATE_WORDS - 1)) begin
            state <= STATE_DONE;
            if (operation == OPERATION_SAVE) begin
              save_done <= 1'b1;
            end else begin
              sample_done <= 1'b1;
            end
          end
        end

        // load the shared multiplier when the word comes round
        STATE_SEEK: begin
          if (head_at_word) begin
            accumulator <= '0;
            count <= '0;
            hold_value <= head_value;
            timing_product <= word == WORD_INDEX_BITS'(WORD_TIMING_PHASE);
            if (seek_phase) begin
              phase_product <= 1'b1;
              multiplier <= second_value;
            end else begin
              phase_product <= 1'b0;
              multiplier <= 32'(head_drift);
            end
            state <= STATE_MULTIPLY;
          end
        end

        STATE_MULTIPLY: begin
          accumulator <= partial >>> 1;
          multiplier <= {partial[0], multiplier[31:1]};
          count <= count + 5'd1;
          if (last_step) begin
            state <= STATE_HOLD;
          end
        end

        // write back one revolution later, then stream after the rate
        STATE_HOLD: begin
          if (head_at_word) begin
            if (word == WORD_INDEX_BITS'(WORD_TIMING_RATE)) begin
              word <= '0;
              state <= STATE_STREAM;
            end else begin
              word <= word + 5'd1;
              state <= STATE_SEEK;
            end
          end
        end

        // send the preload as the words pass the head
        STATE_STREAM: begin
          preload_valid <= head_at_word;
          if (head_at_word) begin
            preload_word <= head;
            if (operation == OPERATION_INIT) begin
              preload_data <= head_value;
              if (head == WORD_INDEX_BITS'(WORD_CARRIER_PHASE)) begin
                quadrant <= phase_offset[31:30];
              end
            end else if (head == WORD_INDEX_BITS'(WORD_CARRIER_PHASE)) begin
              preload_data <= {carrier_word[31:30] + seed_quadrant, carrier_word[29:0]};
              quadrant <= seed_quadrant;
            end else if (head == WORD_INDEX_BITS'(WORD_TIMING_PHASE)) begin
              preload_data <= timing_word;
            end else begin
              preload_data <= head_value;
            end
            if (head == WORD_INDEX_BITS'(STATE_WORDS - 1)) begin
              state <= STATE_FINISH;
            end else begin
              word <= head + 5'd1;
            end
          end
        end

        STATE_FINISH: begin
          preload_valid <= 1'b0;
          preload_done <= 1'b1;
          state <= STATE_DONE;
        end

        // serve the host when its word comes round
        STATE_ACCESS: begin
          if (access_ready) begin
            if (!record_access.write) begin
              record_read_data <= access_read;
            end
            record_ack <= 1'b1;
            state <= STATE_DONE;
          end
        end

        // drop the pulses, ignore requests for one cycle
        default: begin
          preload_done <= 1'b0;
          save_done <= 1'b0;
          sample_done <= 1'b0;
          record_ack <= 1'b0;
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
