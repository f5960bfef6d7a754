// Synchronizer path
module hsa_path
  import hsa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  config_t                 cfg,
  input  logic                    in_valid,
  input  logic [31:0]             in_word,
  input  logic [INDEX_BITS-1:0]   in_index,
  input  logic                    in_enable,
  input  logic                    in_erase,
  input  logic [STATE_WORDS-1:0]  load_enable,
  input  logic [STATE_BITS-1:0]   load_state,
  input  logic                    mark_takeover,
  output logic [STATE_BITS-1:0]   state,
  output logic [STATE_BITS-1:0]   windback_state,
  output logic                    lock,
  output logic                    symbol_valid,
  output logic [11:0]             symbol_i,
  output logic [11:0]             symbol_q,
  output logic                    symbol_erasure,
  output logic                    symbol_takeover,
  output logic                    sequence_error
);

  localparam int TAP_WORDS = 2 * EQ_TAPS;

  // input gating
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        sample_erase;

  assign sample_valid = in_valid && in_enable;
  assign sample_i = in_word[WORD_I_MSB:WORD_I_LSB];
  assign sample_q = in_word[WORD_Q_MSB:WORD_Q_LSB];
  assign sample_erase = in_erase;

  // timing recovery
  logic        step_valid;
  logic [1:0]  step_count;
  logic [9:0]  step_fraction;
  logic        step_on_time;
  logic        interpolant_valid;
  logic [11:0] interpolant_i;
  logic [11:0] interpolant_q;
  logic        interpolant_erase;
  logic        interpolant_on_time;
  logic        recovered_valid;
  logic [11:0] recovered_i;
  logic [11:0] recovered_q;
  logic        recovered_erase;
  logic        load_any;
  logic        taint;

  // Taint everything in flight while the input is disabled, because the main region's clock
  // stops with symbols inside and they must not leave clean when it starts again.
  assign load_any = |load_enable;
  assign taint = load_any || !in_enable;

  hsa_farrow u_farrow (
    .clk                 (clk),
    .rst_n               (rst_n),
    .sample_valid        (sample_valid),
    .sample_i            (sample_i),
    .sample_q            (sample_q),
    .sample_erase        (sample_erase),
    .load_any            (taint),
    .step_valid          (step_valid),
    .step_count          (step_count),
    .step_fraction       (step_fraction),
    .step_on_time        (step_on_time),
    .interpolant_valid   (interpolant_valid),
    .interpolant_i       (interpolant_i),
    .interpolant_q       (interpolant_q),
    .interpolant_erase   (interpolant_erase),
    .interpolant_on_time (interpolant_on_time)
  );

  hsa_gardner u_gardner (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .cfg                   (cfg),
    .sample_valid          (sample_valid),
    .load_any              (taint),
    .load_phase_enable     (load_enable[WORD_TIMING_PHASE]),
    .load_rate_enable      (load_enable[WORD_TIMING_RATE]),
    .load_phase            (load_state[32*WORD_TIMING_PHASE +: 32]),
    .load_rate             (load_state[32*WORD_TIMING_RATE +: 32]),
    .interpolant_valid     (interpolant_valid),
    .interpolant_i         (interpolant_i),
    .interpolant_q         (interpolant_q),
    .interpolant_erase     (interpolant_erase),
    .interpolant_on_time   (interpolant_on_time),
    .step_valid            (step_valid),
    .step_count            (step_count),
    .step_fraction         (step_fraction),
    .step_on_time          (step_on_time),
    .symbol_valid          (recovered_valid),
    .symbol_i              (recovered_i),
    .symbol_q              (recovered_q),
    .symbol_erase          (recovered_erase),
    .timing_phase          (state[32*WORD_TIMING_PHASE +: 32]),
    .timing_rate           (state[32*WORD_TIMING_RATE +: 32]),
    .windback_timing_phase (windback_state[32*WORD_TIMING_PHASE +: 32])
  );

  assign windback_state[32*WORD_TIMING_RATE +: 32] = state[32*WORD_TIMING_RATE +: 32];

  // skid buffer, head is the older entry
  logic        head_valid;
  logic [11:0] head_i;
  logic [11:0] head_q;
  logic        head_erase;
  logic        tail_valid;
  logic [11:0] tail_i;
  logic [11:0] tail_q;
  logic        tail_erase;
  logic [1:0]  gap;
  logic        enter;
  logic        incoming_erase;
  logic        head_valid_next;
  logic        tail_valid_next;
  logic [1:0]  gap_next;
  logic        enter_next;

  assign enter = head_valid && (gap == 2'd2);
  assign incoming_erase = recovered_erase | taint;

  // Decide the next entry a cycle ahead for the equalizer's own stage register
  always_comb begin
    head_valid_next = head_valid;
    tail_valid_next = tail_valid;
    if (enter) begin
      head_valid_next = tail_valid || recovered_valid;
      tail_valid_next = tail_valid && recovered_valid;
    end else if (!head_valid) begin
      head_valid_next = recovered_valid;
    end else if (!tail_valid) begin
      tail_valid_next = recovered_valid;
    end
  end

  assign gap_next = enter ? 2'd0 : ((gap == 2'd2) ? 2'd2 : gap + 2'd1);
  assign enter_next = head_valid_next && (gap_next == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      gap <= 2'd2;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      gap <= gap_next;
    end
  end

  // A symbol that finds both entries full and none leaving is dropped.
  always_ff @(posedge clk) begin
    if (enter && tail_valid) begin
      head_i <= tail_i;
      head_q <= tail_q;
      head_erase <= tail_erase | taint;
    end else if (enter || !head_valid) begin
      head_i <= recovered_i;
      head_q <= recovered_q;
      head_erase <= incoming_erase;
    end else begin
      head_erase <= head_erase | taint;
    end

    if (enter || (head_valid && !tail_valid)) begin
      tail_i <= recovered_i;
      tail_q <= recovered_q;
      tail_erase <= incoming_erase;
    end else begin
      tail_erase <= tail_erase | taint;
    end
  end

  // stage k is high k cycles after an entry
  logic [6:0] stage;
  logic [6:1] stage_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_delay <= '0;
    end else begin
      stage_delay <= stage[5:0];
    end
  end

  assign stage = {stage_delay, enter};

  // derotator
  logic [31:0]        carrier_phase;
  logic [31:0]        carrier_frequency;
  logic [31:0]        windback_phase;
  logic signed [11:0] rotated_i;
  logic signed [11:0] rotated_q;
  logic               rotated_erase;

  hsa_derotator u_derotator (
    .clk           (clk),
    .phase         (carrier_phase),
    .symbol_i      (head_i),
    .symbol_q      (head_q),
    .symbol_erase  (head_erase),
    .load_any      (taint),
    .rotated_i     (rotated_i),
    .rotated_q     (rotated_q),
    .rotated_erase (rotated_erase)
  );

  // equalizer
  logic signed [11:0]         equalized_i;
  logic signed [11:0]         equalized_q;
  logic                       equalized_erase;
  logic signed [11:0]         error_i;
  logic signed [11:0]         error_q;
  logic                       error_erase;
  logic signed [16:0]         phase_error;
  logic [32*TAP_WORDS-1:0]    coefficients;

  hsa_equalizer u_equalizer (
    .clk             (clk),
    .rst_n           (rst_n),
    .enter_next      (enter_next),
    .rotated_i       (rotated_i),
    .rotated_q       (rotated_q),
    .rotated_erase   (rotated_erase),
    .load_any        (taint),
    .load_enable     (load_enable[TAP_WORDS-1:0]),
    .load_state      (load_state[32*TAP_WORDS-1:0]),
    .lms_shift       (cfg.lms_shift),
    .error_i         (error_i),
    .error_q         (error_q),
    .error_erase     (error_erase),
    .equalized_i     (equalized_i),
    .equalized_q     (equalized_q),
    .equalized_erase (equalized_erase),
    .coefficients    (coefficients)
  );

  // slicer
  hsa_slicer u_slicer (
    .clk         (clk),
    .rst_n       (rst_n),
    .qam_order   (cfg.qam_order),
    .capture     (stage[4]),
    .soft_i      (equalized_i),
    .soft_q      (equalized_q),
    .soft_erase  (equalized_erase),
    .load_any    (taint),
    .error_i     (error_i),
    .error_q     (error_q),
    .error_erase (error_erase),
    .phase_error (phase_error)
  );

  // carrier loop
  hsa_carrier_loop u_carrier (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .kp_shift              (cfg.carrier_kp_shift),
    .ki_shift              (cfg.carrier_ki_shift),
    .enter                 (enter),
    .detect                (stage[5]),
    .apply                 (stage[6]),
    .phase_error           (phase_error),
    .error_erase           (error_erase),
    .load_any              (taint),
    .load_phase_enable     (load_enable[WORD_CARRIER_PHASE]),
    .load_frequency_enable (load_enable[WORD_CARRIER_FREQUENCY]),
    .load_phase            (load_state[32*WORD_CARRIER_PHASE +: 32]),
    .load_frequency        (load_state[32*WORD_CARRIER_FREQUENCY +: 32]),
    .phase                 (carrier_phase),
    .frequency             (carrier_frequency),
    .windback_phase        (windback_phase)
  );

  // state words
  assign state[32*TAP_WORDS-1:0] = coefficients;
  assign state[32*WORD_CARRIER_PHASE +: 32] = carrier_phase;
  assign state[32*WORD_CARRIER_FREQUENCY +: 32] = carrier_frequency;
  assign windback_state[32*TAP_WORDS-1:0] = coefficients;
  assign windback_state[32*WORD_CARRIER_PHASE +: 32] = windback_phase;
  assign windback_state[32*WORD_CARRIER_FREQUENCY +: 32] = carrier_frequency;

  // lock detector
  logic [11:0] magnitude_i;
  logic [11:0] magnitude_q;
  logic [12:0] magnitude;
  logic [9:0]  lock_error;
  logic [15:0] lock_metric;

  assign magnitude_i = error_i[11] ? 12'(-error_i) : 12'(error_i);
  assign magnitude_q = error_q[11] ? 12'(-error_q) : 12'(error_q);
  assign magnitude = 13'(magnitude_i) + 13'(magnitude_q);
  assign lock_error = (magnitude > 13'd1023) ? 10'd1023 : 10'(magnitude);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_metric <= 16'hFFFF;
      lock <= 1'b0;
    end else begin
      if (load_any) begin
        lock_metric <= 16'hFFFF;
      end else if (stage[5] && !error_erase) begin
        lock_metric <= lock_metric - (lock_metric >> 6) + 16'(lock_error);
      end
      lock <= lock_metric < cfg.lock_threshold;
    end
  end

  // symbol outputs
  logic takeover_pending;

  // Gate the valid with in_enable itself, because a stopped clock can hold stage[4] high.
  assign symbol_valid = stage[4] && in_enable;
  assign symbol_i = equalized_i;
  assign symbol_q = equalized_q;
  assign symbol_erasure = equalized_erase;
  assign symbol_takeover = symbol_valid && !symbol_erasure && takeover_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      takeover_pending <= 1'b0;
    end else if (&load_enable || mark_takeover) begin
      takeover_pending <= 1'b1;
    end else if (symbol_valid && !symbol_erasure) begin
      takeover_pending <= 1'b0;
    end
  end

  // marker sequence check
  logic       accepted;
  logic [3:0] sequence_count;
  logic [3:0] sequence_previous;
  logic       sequence_known;

  assign accepted = in_valid && in_enable;
  assign sequence_count = in_word[MARK_SEQUENCE_MSB:0];

  always_ff @(posedge clk) begin
    if (accepted) begin
      sequence_previous <= sequence_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_known <= 1'b0;
      sequence_error <= 1'b0;
    end else begin
      sequence_error <= accepted && sequence_known && !load_any && (sequence_count != sequence_previous + 4'd1);
      if (load_any || !in_enable) begin
        sequence_known <= 1'b0;
      end else if (accepted) begin
        sequence_known <= 1'b1;
      end
    end
  end

endmodule
