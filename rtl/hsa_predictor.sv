// Transmitter records and switch prediction
module hsa_predictor
  import hsa_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [31:0]                sample_time,
  input  logic                       preload_request,
  input  logic                       preload_transmitter,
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
    OPERATION_PRELOAD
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
  logic [31:0]                  elapsed;
  logic                         drift_ok;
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

  // Time since the stamp, shared by the preload and the drift interval check. A capture
  // stamps sample_time - 4,096, so 1,024 samples between captures reads as 5,120 here.
  logic [31:0] since_stamp;
  logic [31:0] capture_stamp;

  assign since_stamp = sample_time - stamp[accept_transmitter];
  assign capture_stamp = sample_time - BUFFER_SAMPLES;

  // entries at the head
  logic [31:0]                  head_value;
  logic signed [DRIFT_BITS-1:0] head_drift;
  logic [31:0]                  second_value;
  logic                         head_has_drift;
  logic                         head_at_word;

  assign head_value = ring_value[transmitter][0];
  assign head_drift = ring_drift[transmitter][0];
  assign second_value = ring_value[transmitter][1];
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

  // drift step from the change over 1,024 samples
  logic signed [32:0]           difference;
  logic signed [DRIFT_BITS-1:0] step;
  logic signed [DRIFT_BITS:0]   step_error;
  logic signed [DRIFT_BITS-1:0] drift_updated;

  assign difference = 33'(signed'(main_word)) - 33'(signed'(head_value));

  always_comb begin
    if (difference > 33'sd8191) begin
      step = {1'b0, {(DRIFT_BITS-1){1'b1}}};
    end else if (difference < -33'sd8192) begin
      step = {1'b1, {(DRIFT_BITS-1){1'b0}}};
    end else begin
      step = DRIFT_BITS'(difference <<< 6);
    end
  end

  assign step_error = (DRIFT_BITS+1)'(step) - (DRIFT_BITS+1)'(head_drift);
  assign drift_updated = head_drift + DRIFT_BITS'(step_error >>> DRIFT_GAIN_SHIFT);

  // shared multiplier step
  logic               last_step;
  logic signed [33:0] addend;
  logic signed [33:0] partial;

  assign last_step = count == (phase_product ? 5'd31 : 5'(DRIFT_BITS - 1));

  always_comb begin
    addend = '0;
    if (multiplier[0]) begin
      if (last_step) begin
        addend = -$signed({2'b00, elapsed});
      end else begin
        addend = $signed({2'b00, elapsed});
      end
    end
  end

  assign partial = accumulator + addend;

  // advanced word and phase
  logic signed [37:0] drift_term;
  logic signed [38:0] advanced_sum;
  logic [31:0]        advanced_word;
  logic [31:0]        advanced_phase;

  assign drift_term = {accumulator, multiplier[31:28]};
  assign advanced_sum = 39'(signed'(head_value)) + 39'(drift_term);
  assign advanced_phase = head_value + {accumulator[0], multiplier[31:1]};

  always_comb begin
    if (advanced_sum > 39'sh0_7FFF_FFFF) begin
      advanced_word = 32'h7FFF_FFFF;
    end else if (advanced_sum < -39'sh0_8000_0000) begin
      advanced_word = 32'h8000_0000;
    end else begin
      advanced_word = advanced_sum[31:0];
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

  // Refer the timing seed to the next sample. The seed is the phase of an even sample
  // near the middle of its window, about 448 samples before the word loads.
  logic [31:0] seed_advance;
  logic [31:0] timing_word;

  assign seed_advance = (second_value << 9) - (second_value << 6);
  assign timing_word = timing_seed + seed_advance + {parity_history[2], 31'd0};

  // Advance the carrier seed by 224 symbols of frequency, the same age as the timing
  // seed, before the quadrant is chosen. The frequency word is behind the phase word.
  logic [31:0] carrier_advance;
  logic [31:0] carrier_word;

  assign carrier_advance = (second_value << 8) - (second_value << 5);
  assign carrier_word = carrier_seed + carrier_advance;

  // carrier phase seed and quadrant
  logic [31:0] seed_distance;
  logic [1:0]  seed_quadrant;

  assign seed_distance = head_value - carrier_word + 32'h2000_0000;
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
      STATE_CAPTURE: begin
        tail_write = 1'b1;
        tail_value = main_word;
        if (drift_ok && head_has_drift) begin
          tail_drift = drift_updated;
        end
      end
      STATE_HOLD: begin
        tail_write = head_at_word;
        if (word == WORD_INDEX_BITS'(WORD_CARRIER_PHASE)) begin
          tail_value = advanced_phase;
        end else begin
          tail_value = advanced_word;
        end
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
          ring_drift[t][w] <= '0;
        end else if (w < STATE_WORDS - 1) begin
          ring_value[t][w] <= ring_value[t][(w + 1) % STATE_WORDS];
          ring_drift[t][w] <= ring_drift[t][(w + 1) % STATE_WORDS];
        end else if (tail_write && transmitter == 1'(t)) begin
          ring_value[t][w] <= tail_value;
          ring_drift[t][w] <= tail_drift;
        end else begin
          ring_value[t][w] <= ring_value[t][0];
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
        stamp[t] <= sample_time;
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

  // next word of the advance pass, skipping the timing phase
  logic [WORD_INDEX_BITS-1:0] next_predicted;

  assign next_predicted = (word == WORD_INDEX_BITS'(WORD_TIMING_PHASE - 1)) ? word + 5'd2 : word + 5'd1;

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      operation <= OPERATION_SAVE;
      transmitter <= 1'b0;
      word <= '0;
      count <= '0;
      phase_product <= 1'b0;
      elapsed <= '0;
      drift_ok <= 1'b0;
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
            drift_ok <= (since_stamp >= INTERVAL_LOW) && (since_stamp <= INTERVAL_HIGH);
            count <= '0;
            state <= STATE_CAPTURE;
          end else if (accept_preload) begin
            transmitter <= accept_transmitter;
            operation <= OPERATION_PRELOAD;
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
            if (word == WORD_INDEX_BITS'(WORD_CARRIER_PHASE)) begin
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
              word <= next_predicted;
              state <= STATE_SEEK;
            end
          end
        end

        // send the preload as the words pass the head
        STATE_STREAM: begin
          preload_valid <= head_at_word;
          if (head_at_word) begin
            preload_word <= head;
            if (head == WORD_INDEX_BITS'(WORD_CARRIER_PHASE)) begin
              preload_data <= carrier_word + {seed_quadrant, 30'd0};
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
