// Fourth-power phase-jump detector
module hsa_jump_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,
  input  logic [15:0]        threshold,
  input  logic               write_valid,
  input  logic [12:0]        write_index,
  input  logic [1:0]         power_valid,
  input  logic [4:0]         power_tag,
  input  logic signed [16:0] power,
  input  logic               block_load,
  input  logic               block_done,
  input  logic [15:0]        angle,
  output logic               block_ready,
  output logic signed [23:0] block_re,
  output logic signed [23:0] block_im,
  output logic               decision,
  output logic [5:0]         decision_block
);

  localparam int TAG_BLOCK_FIRST = 4;
  localparam int TAG_BLOCK_LAST = 3;
  localparam logic signed [15:0] DRIFT = 16'sd6400;
  localparam logic signed [15:0] ERROR_CLAMP = 16'sd19200;
  localparam logic [4:0] ESTIMATE_HALF = 5'd8;
  localparam logic [4:0] ESTIMATE_LAST = 5'd16;
  localparam logic [4:0] TRACKING = 5'd25;

  // block sums of x^4
  logic signed [17:0] power_doubled;

  assign power_doubled = 18'(power) <<< 1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_re <= '0;
      block_im <= '0;
      block_ready <= 1'b0;
    end else begin
      block_ready <= power_valid[1] && power_tag[TAG_BLOCK_LAST];
      if (power_valid[0]) begin
        block_re <= (power_tag[TAG_BLOCK_FIRST] ? 24'sd0 : block_re) + 24'(power);
      end
      if (power_valid[1]) begin
        block_im <= (power_tag[TAG_BLOCK_FIRST] ? 24'sd0 : block_im) + 24'(power_doubled);
      end
    end
  end

  // number the block that the CORDIC works on
  logic [5:0] last_block;
  logic [5:0] job_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_block <= '0;
      job_block <= '0;
    end else begin
      if (write_valid && (write_index[6:0] == 7'h7F)) begin
        last_block <= write_index[12:7];
      end
      if (block_load) begin
        job_block <= last_block;
      end
    end
  end

  // loop state and runs
  logic [24:0]  phase;
  logic [24:0]  frequency;
  logic [24:0]  predicted;
  logic [4:0]   blocks;
  logic [18:0]  run_plus;
  logic [18:0]  run_minus;
  logic [5:0]   start_plus;
  logic [5:0]   start_minus;
  logic signed [21:0] unwrapped;
  logic signed [21:0] estimate_sum;
  logic signed [15:0] error;
  logic [15:0]  held_angle;
  logic         error_valid;
  logic         check_valid;

  // pick the loop gains for this block
  logic [3:0] phase_shift;
  logic [3:0] frequency_shift;

  always_comb begin
    if (blocks < 5'd21) begin
      phase_shift = 4'd2;
      frequency_shift = 4'd6;
    end else if (blocks < TRACKING) begin
      phase_shift = 4'd3;
      frequency_shift = 4'd7;
    end else begin
      phase_shift = 4'd4;
      frequency_shift = 4'd8;
    end
  end

  // Sum the unwrapped block angles, negated over the first eight estimate blocks. The sum
  // over 64 is the rotation per block, because the means of the two halves are eight blocks apart.
  logic signed [21:0] next_unwrapped;
  logic signed [21:0] next_sum;

  assign next_unwrapped = unwrapped + 22'(error);
  assign next_sum = (blocks > ESTIMATE_HALF) ? estimate_sum + next_unwrapped : estimate_sum - next_unwrapped;

  // step the loop and the runs with the error
  logic signed [24:0] scaled_error;
  logic [24:0]        next_phase;
  logic [24:0]        next_frequency;
  logic signed [15:0] clamped;
  logic signed [20:0] plus_sum;
  logic signed [20:0] minus_sum;
  logic [18:0]        next_plus;
  logic [18:0]        next_minus;
  logic [5:0]         following;

  assign scaled_error = {error, 9'd0};
  assign next_phase = predicted + 25'(scaled_error >>> phase_shift);
  assign next_frequency = frequency + 25'(scaled_error >>> frequency_shift);
  assign following = job_block + 6'd1;

  // Restart the opposite run on an error beyond the clamp. Near half a turn the sign of
  // the error flips with noise, and the two runs would otherwise empty each other.
  logic plus_fresh;
  logic minus_fresh;

  assign plus_fresh = error < -ERROR_CLAMP;
  assign minus_fresh = error > ERROR_CLAMP;

  always_comb begin
    clamped = error;
    if (minus_fresh) begin
      clamped = ERROR_CLAMP;
    end
    if (plus_fresh) begin
      clamped = -ERROR_CLAMP;
    end
    plus_sum = $signed({2'b00, run_plus}) + 21'(clamped) - 21'(DRIFT);
    minus_sum = $signed({2'b00, run_minus}) - 21'(clamped) - 21'(DRIFT);
    if (plus_fresh) begin
      plus_sum = 21'(ERROR_CLAMP) - 21'(DRIFT);
    end
    if (minus_fresh) begin
      minus_sum = 21'(ERROR_CLAMP) - 21'(DRIFT);
    end
    next_plus = (plus_sum < 0) ? '0 : plus_sum[18:0];
    next_minus = (minus_sum < 0) ? '0 : minus_sum[18:0];
  end

  // decide on the registered runs
  logic [17:0] level;
  logic        plus_over;
  logic        minus_over;

  assign level = {threshold, 2'b00};
  assign plus_over = run_plus > 19'(level);
  assign minus_over = run_minus > 19'(level);
  assign decision = check_valid && enable && (plus_over || minus_over);
  assign decision_block = plus_over ? start_plus : start_minus;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      frequency <= '0;
      predicted <= '0;
      blocks <= '0;
      run_plus <= '0;
      run_minus <= '0;
      start_plus <= '0;
      start_minus <= '0;
      unwrapped <= '0;
      estimate_sum <= '0;
      error <= '0;
      held_angle <= '0;
      error_valid <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      predicted <= phase + frequency;
      error_valid <= enable && block_done;
      check_valid <= 1'b0;

      // measure the error against the prediction
      if (block_done) begin
        error <= angle - predicted[24:9];
        held_angle <= angle;
      end

      if (!enable) begin
        blocks <= '0;
        run_plus <= '0;
        run_minus <= '0;
        error_valid <= 1'b0;
      end else if (decision || (error_valid && (blocks == 5'd0))) begin
        run_plus <= '0;
        run_minus <= '0;
        phase <= {held_angle, 9'd0};
        frequency <= '0;
        unwrapped <= '0;
        estimate_sum <= '0;
        blocks <= 5'd1;
      end else if (error_valid && (blocks <= ESTIMATE_LAST)) begin
        phase <= {held_angle, 9'd0};
        start_plus <= following;
        start_minus <= following;

        // restart the estimate after a step beyond the clamp
        if (plus_fresh || minus_fresh) begin
          unwrapped <= '0;
          estimate_sum <= '0;
          blocks <= 5'd1;
        end else begin
          unwrapped <= next_unwrapped;
          estimate_sum <= next_sum;
          blocks <= blocks + 5'd1;
          if (blocks == ESTIMATE_LAST) begin
            frequency <= {next_sum, 3'd0};
          end
        end
      end else if (error_valid) begin
        phase <= next_phase;
        frequency <= next_frequency;
        if (blocks < TRACKING) begin
          blocks <= blocks + 5'd1;
          start_plus <= following;
          start_minus <= following;
        end else begin
          run_plus <= next_plus;
          run_minus <= next_minus;
          check_valid <= 1'b1;
          if (next_plus == '0) begin
            start_plus <= following;
          end
          if (plus_fresh) begin
            start_plus <= job_block;
          end
          if (next_minus == '0) begin
            start_minus <= following;
          end
          if (minus_fresh) begin
            start_minus <= job_block;
          end
        end
      end
    end
  end

endmodule
