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
  localparam int DRIFT_WORDS = 2 * EQ_TAPS + 2;
  localparam int DRIFT_GAIN_SHIFT = 6;
  localparam int WORD_STAMP = STATE_WORDS;
  localparam int WORD_FREQUENCY_DRIFT = STATE_WORDS + 1;
  localparam int WORD_RATE_DRIFT = STATE_WORDS + 2;
  localparam int SLOT_FREQUENCY = 2 * EQ_TAPS;
  localparam int SLOT_RATE = 2 * EQ_TAPS + 1;
  localparam logic [31:0] TAP_UNITY = 32'h4000_0000;
  localparam logic [31:0] BUFFER_SAMPLES = 32'd4096;
  localparam logic [31:0] INTERVAL_LOW = 32'd1016;
  localparam logic [31:0] INTERVAL_HIGH = 32'd1032;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CAPTURE,
    STATE_LOAD,
    STATE_MULTIPLY,
    STATE_WRITE,
    STATE_STREAM,
    STATE_FINISH,
    STATE_DONE
  } state_t;

  typedef enum logic [1:0] {
    OPERATION_SAVE,
    OPERATION_SAMPLE,
    OPERATION_PRELOAD
  } operation_t;

  // records, stamps and drift rates
  logic [31:0]                  record [2][STATE_WORDS];
  logic [31:0]                  stamp [2];
  logic signed [DRIFT_BITS-1:0] drift [2][DRIFT_WORDS];

  // sequencer
  state_t                       state;
  operation_t                   operation;
  logic                         transmitter;
  logic [WORD_INDEX_BITS-1:0]   word;
  logic [4:0]                   count;
  logic                         phase_product;
  logic [31:0]                  elapsed;
  logic                         drift_ok;
  logic signed [33:0]           accumulator;
  logic [31:0]                  multiplier;

  // pick the request to serve
  logic                         accept_save;
  logic                         accept_preload;
  logic                         accept_sample;
  logic                         accept_access;
  logic                         accept_transmitter;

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

  // stamp arithmetic at acceptance
  logic [31:0] old_stamp;
  logic [31:0] capture_stamp;
  logic [31:0] interval;

  assign old_stamp = stamp[accept_transmitter];
  assign capture_stamp = sample_time - BUFFER_SAMPLES;
  assign interval = capture_stamp - old_stamp;

  // record read port
  logic                       read_transmitter;
  logic [WORD_INDEX_BITS-1:0] read_word;
  logic [31:0]                read_value;

  assign read_transmitter = (state == STATE_IDLE) ? record_access.transmitter : transmitter;
  assign read_word = (state == STATE_IDLE) ? record_access.word : word;

  always_comb begin
    read_value = '0;
    for (int index = 0; index < STATE_WORDS; index++) begin
      if (read_word == WORD_INDEX_BITS'(index)) begin
        read_value = record[read_transmitter][index];
      end
    end
  end

  // drift slot of the current word
  logic [4:0] slot;
  logic       slot_valid;
  logic signed [DRIFT_BITS-1:0] slot_drift;

  always_comb begin
    slot = word;
    slot_valid = word < WORD_INDEX_BITS'(2 * EQ_TAPS);
    if (word == WORD_INDEX_BITS'(WORD_CARRIER_FREQUENCY)) begin
      slot = 5'(SLOT_FREQUENCY);
      slot_valid = 1'b1;
    end
    if (word == WORD_INDEX_BITS'(WORD_TIMING_RATE)) begin
      slot = 5'(SLOT_RATE);
      slot_valid = 1'b1;
    end
  end

  always_comb begin
    slot_drift = '0;
    for (int index = 0; index < DRIFT_WORDS; index++) begin
      if (slot == 5'(index)) begin
        slot_drift = drift[transmitter][index];
      end
    end
  end

  // host read data
  logic [31:0] access_read;

  always_comb begin
    access_read = '0;
    if (record_access.word < WORD_INDEX_BITS'(STATE_WORDS)) begin
      access_read = read_value;
    end else if (record_access.word == WORD_INDEX_BITS'(WORD_STAMP)) begin
      access_read = stamp[record_access.transmitter];
    end else if (record_access.word == WORD_INDEX_BITS'(WORD_FREQUENCY_DRIFT)) begin
      access_read = 32'(drift[record_access.transmitter][SLOT_FREQUENCY]);
    end else if (record_access.word == WORD_INDEX_BITS'(WORD_RATE_DRIFT)) begin
      access_read = 32'(drift[record_access.transmitter][SLOT_RATE]);
    end
  end

  // captured word and its drift step
  logic [31:0]                  main_word;
  logic signed [32:0]           difference;
  logic signed [DRIFT_BITS-1:0] step;
  logic signed [DRIFT_BITS:0]   step_error;
  logic signed [DRIFT_BITS-1:0] drift_updated;

  always_comb begin
    main_word = '0;
    for (int index = 0; index < STATE_WORDS; index++) begin
      if (word == WORD_INDEX_BITS'(index)) begin
        main_word = main_state[32*index +: 32];
      end
    end
  end

  assign difference = 33'(signed'(main_word)) - 33'(signed'(read_value));

  // saturate the change over 1,024 samples to Q4.16
  always_comb begin
    if (difference > 33'sd8191) begin
      step = {1'b0, {(DRIFT_BITS-1){1'b1}}};
    end else if (difference < -33'sd8192) begin
      step = {1'b1, {(DRIFT_BITS-1){1'b0}}};
    end else begin
      step = DRIFT_BITS'(difference <<< 6);
    end
  end

  assign step_error = (DRIFT_BITS+1)'(step) - (DRIFT_BITS+1)'(slot_drift);
  assign drift_updated = slot_drift + DRIFT_BITS'(step_error >>> DRIFT_GAIN_SHIFT);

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

  // advanced word
  logic signed [37:0] drift_term;
  logic signed [38:0] advanced_sum;
  logic [31:0]        advanced_word;
  logic [31:0]        advanced_phase;

  assign drift_term = {accumulator, multiplier[31:28]};
  assign advanced_sum = 39'(signed'(read_value)) + 39'(drift_term);
  assign advanced_phase = read_value + {accumulator[0], multiplier[31:1]};

  always_comb begin
    if (advanced_sum > 39'sh0_7FFF_FFFF) begin
      advanced_word = 32'h7FFF_FFFF;
    end else if (advanced_sum < -39'sh0_8000_0000) begin
      advanced_word = 32'h8000_0000;
    end else begin
      advanced_word = advanced_sum[31:0];
    end
  end

  // carrier phase seed and quadrant
  logic [31:0] seed_distance;
  logic [1:0]  seed_quadrant;

  assign seed_distance = read_value - carrier_seed + 32'h2000_0000;
  assign seed_quadrant = seed_distance[31:30];

  // record writes
  logic                       write_enable;
  logic                       write_transmitter;
  logic [WORD_INDEX_BITS-1:0] write_word;
  logic [31:0]                write_data;

  always_comb begin
    write_enable = 1'b0;
    write_transmitter = transmitter;
    write_word = word;
    write_data = record_access.data;
    case (state)
      STATE_IDLE: begin
        write_enable = accept_access && record_access.write;
        write_transmitter = record_access.transmitter;
        write_word = record_access.word;
      end
      STATE_CAPTURE: begin
        write_enable = 1'b1;
        write_data = main_word;
      end
      STATE_WRITE: begin
        write_enable = 1'b1;
        if (word == WORD_INDEX_BITS'(WORD_CARRIER_PHASE)) begin
          write_data = advanced_phase;
        end else begin
          write_data = advanced_word;
        end
      end
      default: begin
      end
    endcase
  end

  for (genvar t = 0; t < 2; t++) begin : g_transmitter
    for (genvar w = 0; w < STATE_WORDS; w++) begin : g_word
      localparam logic [31:0] RESET_VALUE = (w == 2) ? TAP_UNITY : 32'd0;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          record[t][w] <= RESET_VALUE;
        end else if (write_enable && write_transmitter == 1'(t) && write_word == WORD_INDEX_BITS'(w)) begin
          record[t][w] <= write_data;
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
      end else if (write_enable && state == STATE_IDLE && write_transmitter == 1'(t) && write_word == WORD_INDEX_BITS'(WORD_STAMP)) begin
        stamp[t] <= record_access.data;
      end
    end

    for (genvar s = 0; s < DRIFT_WORDS; s++) begin : g_drift
      localparam int HOST_WORD = (s == SLOT_FREQUENCY) ? WORD_FREQUENCY_DRIFT : (s == SLOT_RATE) ? WORD_RATE_DRIFT : 0;

      logic capture_update;
      logic host_update;

      assign capture_update = state == STATE_CAPTURE && drift_ok && slot_valid && transmitter == 1'(t) && slot == 5'(s);
      assign host_update = HOST_WORD != 0 && write_enable && state == STATE_IDLE && write_transmitter == 1'(t) && write_word == WORD_INDEX_BITS'(HOST_WORD);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          drift[t][s] <= '0;
        end else if (capture_update) begin
          drift[t][s] <= drift_updated;
        end else if (host_update) begin
          drift[t][s] <= record_access.data[DRIFT_BITS-1:0];
        end
      end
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
          transmitter <= accept_transmitter;
          word <= '0;
          if (accept_save || accept_sample) begin
            operation <= accept_save ? OPERATION_SAVE : OPERATION_SAMPLE;
            drift_ok <= (interval >= INTERVAL_LOW) && (interval <= INTERVAL_HIGH);
            state <= STATE_CAPTURE;
          end else if (accept_preload) begin
            operation <= OPERATION_PRELOAD;
            elapsed <= sample_time - old_stamp;
            state <= STATE_LOAD;
          end else if (accept_access) begin
            if (!record_access.write) begin
              record_read_data <= access_read;
            end
            record_ack <= 1'b1;
            state <= STATE_DONE;
          end
        end

        // capture one main-path word per cycle
        STATE_CAPTURE: begin
          if (word == WORD_INDEX_BITS'(STATE_WORDS - 1)) begin
            state <= STATE_DONE;
            if (operation == OPERATION_SAVE) begin
              save_done <= 1'b1;
            end else begin
              sample_done <= 1'b1;
            end
          end else begin
            word <= word + 5'd1;
          end
        end

        // load the shared multiplier
        STATE_LOAD: begin
          accumulator <= '0;
          count <= '0;
          if (word == WORD_INDEX_BITS'(WORD_CARRIER_PHASE)) begin
            phase_product <= 1'b1;
            multiplier <= record[transmitter][WORD_CARRIER_FREQUENCY];
          end else begin
            phase_product <= 1'b0;
            multiplier <= 32'(slot_drift);
          end
          state <= STATE_MULTIPLY;
        end

        STATE_MULTIPLY: begin
          accumulator <= partial >>> 1;
          multiplier <= {partial[0], multiplier[31:1]};
          count <= count + 5'd1;
          if (last_step) begin
            state <= STATE_WRITE;
          end
        end

        // write back, then stream once the rate is done
        STATE_WRITE: begin
          if (word == WORD_INDEX_BITS'(WORD_TIMING_RATE)) begin
            word <= '0;
            state <= STATE_STREAM;
          end else begin
            word <= next_predicted;
            state <= STATE_LOAD;
          end
        end

        // send the preload, one word per cycle
        STATE_STREAM: begin
          preload_valid <= 1'b1;
          preload_word <= word;
          if (word == WORD_INDEX_BITS'(WORD_CARRIER_PHASE)) begin
            preload_data <= carrier_seed + {seed_quadrant, 30'd0};
            quadrant <= seed_quadrant;
          end else if (word == WORD_INDEX_BITS'(WORD_TIMING_PHASE)) begin
            preload_data <= timing_seed;
          end else begin
            preload_data <= read_value;
          end
          if (word == WORD_INDEX_BITS'(STATE_WORDS - 1)) begin
            state <= STATE_FINISH;
          end else begin
            word <= word + 5'd1;
          end
        end

        STATE_FINISH: begin
          preload_valid <= 1'b0;
          preload_done <= 1'b1;
          state <= STATE_DONE;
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
