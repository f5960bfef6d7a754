// Gardner timing loop and interpolation NCO
module hsa_gardner
  import hsa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  config_t     cfg,

  input  logic        sample_valid,
  input  logic        load_any,
  input  logic        load_phase_enable,
  input  logic        load_rate_enable,
  input  logic [31:0] load_phase,
  input  logic [31:0] load_rate,

  input  logic        interpolant_valid,
  input  logic [11:0] interpolant_i,
  input  logic [11:0] interpolant_q,
  input  logic        interpolant_erase,
  input  logic        interpolant_on_time,

  output logic        step_valid,
  output logic [1:0]  step_count,
  output logic [9:0]  step_fraction,
  output logic        step_on_time,

  output logic        symbol_valid,
  output logic [11:0] symbol_i,
  output logic [11:0] symbol_q,
  output logic        symbol_erase,

  output logic [31:0] timing_phase,
  output logic [31:0] timing_rate,
  output logic [31:0] windback_timing_phase
);

  // pass on-time interpolants as symbols
  assign symbol_valid = interpolant_valid && interpolant_on_time;
  assign symbol_i = interpolant_i;
  assign symbol_q = interpolant_q;
  assign symbol_erase = interpolant_erase || load_any;

  // loop update registers
  logic        update_valid;
  logic        update_erase;
  logic [31:0] kick_update;
  logic [31:0] rate_update;
  logic        update_ready;

  assign update_ready = update_valid && !update_erase;

  // step the NCO
  logic               step_request;
  logic [31:0]        phase;
  logic [31:0]        rate;
  logic signed [33:0] kick;
  logic               kick_high;
  logic               kick_low;
  logic [31:0]        kick_applied;
  logic signed [33:0] kick_rest;
  logic signed [33:0] kick_held;
  logic signed [33:0] kick_free;
  logic signed [33:0] load_difference;
  logic [31:0]        increment;
  logic [32:0]        step_total;
  logic [31:0]        phase_stepped;
  logic [31:0]        phase_free;
  logic [31:0]        rate_updated;
  logic [31:0]        rate_free;
  logic [31:0]        windback_held;
  logic [31:0]        windback_updated;

  // Apply at most a quarter symbol of kick per step, so that the increment stays between
  // a quarter and three quarters of a symbol and a step never passes more than two instants.
  // A larger kick, such as the difference left by a load, is spent over the next steps.
  assign kick_high = !kick[33] && (kick[32:30] != 3'b000);
  assign kick_low = kick[33] && (kick[32:30] != 3'b111);

  always_comb begin
    kick_applied = kick[31:0];
    kick_rest = '0;
    if (kick_high) begin
      kick_applied = 32'h4000_0000;
      kick_rest = {kick[33:30] - 4'd1, kick[29:0]};
    end else if (kick_low) begin
      kick_applied = 32'hC000_0000;
      kick_rest = {kick[33:30] + 4'd1, kick[29:0]};
    end
  end

  assign increment = 32'h8000_0000 + rate + kick_applied;
  assign step_total = {2'b0, phase[30:0]} + {1'b0, increment};
  assign phase_stepped = phase + increment;
  assign phase_free = step_request ? phase_stepped : phase;
  assign rate_updated = update_ready ? rate + rate_update : rate;
  assign kick_held = step_request ? kick_rest : kick;
  assign kick_free = kick_held + (update_ready ? 34'(signed'(kick_update)) : 34'sd0);
  assign windback_held = phase_free - {rate[19:0], 12'd0};
  assign windback_updated = phase_free - {rate_updated[19:0], 12'd0};

  // A load keeps the stored phase and turns the change into kick, so that the next steps
  // count every instant that the change passes over. Its difference is taken modulo one
  // symbol, so a load within half a symbol moves the count only by the instants between.
  assign load_difference = 34'(signed'(load_phase - phase_free));

  // Drop the update in a load cycle with the last mux, because the load arrives late
  assign rate_free = load_any ? rate : rate_updated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      rate <= '0;
      kick <= '0;
      windback_timing_phase <= '0;
    end else begin
      phase <= phase_free;
      rate <= load_rate_enable ? load_rate : rate_free;
      if (load_phase_enable) begin
        kick <= load_difference;
      end else if (load_any) begin
        kick <= kick_held;
      end else begin
        kick <= kick_free;
      end
      windback_timing_phase <= load_any ? windback_held : windback_updated;
    end
  end

  assign timing_phase = phase;
  assign timing_rate = rate;

  // register the step result for the interpolator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_request <= 1'b0;
      step_valid <= 1'b0;
      step_count <= 2'd0;
      step_fraction <= 10'd0;
      step_on_time <= 1'b0;
    end else begin
      step_request <= sample_valid;
      step_valid <= step_request;
      if (step_request) begin
        step_count <= step_total[32:31];
        step_fraction <= phase_stepped[30:21];
        step_on_time <= !phase_stepped[31];
      end
    end
  end

  // keep the last on-time interpolant and the top of the mid-point
  logic [11:0] on_time_i;
  logic [11:0] on_time_q;
  logic        on_time_erase;
  logic [7:0]  middle_i;
  logic [7:0]  middle_q;
  logic        middle_erase;
  logic        take_on_time;
  logic        take_middle;

  assign take_on_time = interpolant_valid && interpolant_on_time;
  assign take_middle = interpolant_valid && !interpolant_on_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      on_time_i <= '0;
      on_time_q <= '0;
      on_time_erase <= 1'b1;
      middle_i <= '0;
      middle_q <= '0;
      middle_erase <= 1'b1;
    end else begin
      if (take_on_time) begin
        on_time_i <= interpolant_i;
        on_time_q <= interpolant_q;
        on_time_erase <= interpolant_erase || load_any;
      end else begin
        on_time_erase <= on_time_erase || load_any;
      end
      if (take_middle) begin
        middle_i <= interpolant_i[11:4];
        middle_q <= interpolant_q[11:4];
        middle_erase <= interpolant_erase || load_any;
      end else begin
        middle_erase <= middle_erase || load_any;
      end
    end
  end

  // cut the detector operands to 8 bits
  logic              operand_valid;
  logic              operand_erase;
  logic signed [7:0] difference_i;
  logic signed [7:0] difference_q;
  logic signed [7:0] midpoint_i;
  logic signed [7:0] midpoint_q;
  logic [12:0]       change_i;
  logic [12:0]       change_q;

  assign change_i = {interpolant_i[11], interpolant_i} - {on_time_i[11], on_time_i};
  assign change_q = {interpolant_q[11], interpolant_q} - {on_time_q[11], on_time_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= take_on_time;
    end
  end

  always_ff @(posedge clk) begin
    if (take_on_time) begin
      difference_i <= change_i[12:5];
      difference_q <= change_q[12:5];
      midpoint_i <= middle_i;
      midpoint_q <= middle_q;
      operand_erase <= interpolant_erase || on_time_erase || middle_erase || load_any;
    end
  end

  // multiply the detector operands
  logic               product_valid;
  logic               product_erase;
  logic signed [15:0] product_i;
  logic signed [15:0] product_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      product_i <= difference_i * midpoint_i;
      product_q <= difference_q * midpoint_q;
      product_erase <= operand_erase || load_any;
    end
  end

  // limit the error and scale it by the loop gains
  logic signed [16:0] error;
  logic signed [12:0] error_limited;
  logic signed [31:0] error_scaled;

  assign error = 17'(product_i) + 17'(product_q);

  always_comb begin
    error_limited = error[12:0];
    if (error > 17'sd4095) begin
      error_limited = 13'sd4095;
    end else if (error < -17'sd4096) begin
      error_limited = 13'h1000;
    end
  end

  assign error_scaled = {error_limited, 19'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      kick_update <= error_scaled >>> cfg.timing_kp_shift;
      rate_update <= error_scaled >>> cfg.timing_ki_shift;
      update_erase <= product_erase || load_any;
    end
  end

endmodule
