// T-spaced complex equalizer with LMS
module hsa_equalizer
  import hsa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    enter_next,
  input  logic signed [11:0]      rotated_i,
  input  logic signed [11:0]      rotated_q,
  input  logic                    rotated_erase,
  input  logic                    load_any,
  input  logic [2*EQ_TAPS-1:0]    load_enable,
  input  logic [64*EQ_TAPS-1:0]   load_state,
  input  logic [4:0]              lms_shift,
  input  logic signed [11:0]      error_i,
  input  logic signed [11:0]      error_q,
  input  logic                    error_erase,
  output logic signed [11:0]      equalized_i,
  output logic signed [11:0]      equalized_q,
  output logic                    equalized_erase,
  output logic [64*EQ_TAPS-1:0]   coefficients
);

  localparam int TAPS = EQ_TAPS;
  localparam int FIR_UNITS = (TAPS + 1) / 3;
  localparam int LMS_UNITS = (TAPS + 2) / 3;
  localparam logic [31:0] CURSOR_UNITY = 32'h4000_0000;

  // Tap of each time-shared unit in each phase, -1 when the unit idles
  function automatic int fir_tap(input int phase, input int unit);
    int tap;
    if (unit >= FIR_UNITS) begin
      return -1;
    end
    case (phase)
      0: tap = 2 * FIR_UNITS + 1 + unit;
      1: tap = FIR_UNITS + 1 + unit;
      default: tap = 1 + unit;
    endcase
    return (tap < TAPS) ? tap : -1;
  endfunction

  function automatic int lms_tap(input int phase, input int unit);
    if (phase == 0 && unit == TAPS - 1 - 2 * FIR_UNITS) begin
      return 0;
    end
    return fir_tap(phase, unit);
  endfunction

  function automatic int lms_phase_of(input int tap);
    for (int phase = 0; phase < 3; phase++) begin
      for (int unit = 0; unit < LMS_UNITS; unit++) begin
        if (lms_tap(phase, unit) == tap) begin
          return phase;
        end
      end
    end
    return 0;
  endfunction

  function automatic int lms_unit_of(input int tap);
    for (int phase = 0; phase < 3; phase++) begin
      for (int unit = 0; unit < LMS_UNITS; unit++) begin
        if (lms_tap(phase, unit) == tap) begin
          return unit;
        end
      end
    end
    return 0;
  endfunction

  // Keep a stage register of our own, loaded from the entry decision a cycle ahead, so that
  // every operand select starts at a local flip-flop.
  logic [4:0] stage;

  // Keep this register apart from the select copies below, which hold the same bits.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[3:0], enter_next};
    end
  end

  // delay line, entry 0 newest
  logic signed [11:0] line_i [TAPS+1];
  logic signed [11:0] line_q [TAPS+1];
  logic [TAPS:0]      line_erase;

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      line_i[0] <= rotated_i;
      line_q[0] <= rotated_q;
      for (int k = 1; k <= TAPS; k++) begin
        line_i[k] <= line_i[k-1];
        line_q[k] <= line_q[k-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_erase <= '1;
    end else if (stage[1]) begin
      line_erase <= {line_erase[TAPS-1:0], rotated_erase} | {(TAPS+1){load_any}};
    end else begin
      line_erase <= line_erase | {(TAPS+1){load_any}};
    end
  end

  // coefficient accumulators, word 2k real and 2k+1 imaginary
  logic signed [31:0] accumulator [2*TAPS];
  logic               write_enable [2*TAPS];
  logic signed [31:0] write_value [2*TAPS];

  for (genvar word = 0; word < 2 * TAPS; word++) begin : g_word
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulator[word] <= (word == 2) ? CURSOR_UNITY : 32'd0;
      end else if (load_enable[word]) begin
        accumulator[word] <= load_state[32*word +: 32];
      end else if (write_enable[word]) begin
        accumulator[word] <= write_value[word];
      end
    end

    assign coefficients[32*word +: 32] = accumulator[word];
  end

  // Multiply the newest tap with three products, as the shared units do. The data sums are
  // written with the newest entry. The coefficient sum follows the tap 0 words one cycle
  // late, which is exact for every clean output: those words change in the cycle before
  // the products only by a load, and a load erases the output.
  logic signed [15:0] newest_r;
  logic signed [15:0] newest_i;
  logic signed [12:0] newest_sum;
  logic signed [12:0] newest_difference;
  logic signed [16:0] newest_coefficient_sum;
  logic signed [28:0] newest_sum_product;
  logic signed [28:0] newest_real_product;
  logic signed [28:0] newest_imaginary_product;

  assign newest_r = accumulator[0][31:16];
  assign newest_i = accumulator[1][31:16];

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      newest_sum <= 13'(rotated_i) + 13'(rotated_q);
      newest_difference <= 13'(rotated_q) - 13'(rotated_i);
    end
    newest_coefficient_sum <= 17'(newest_r) + 17'(newest_i);
  end

  always_ff @(posedge clk) begin
    newest_sum_product <= newest_coefficient_sum * line_i[0];
    newest_real_product <= newest_r * newest_difference;
    newest_imaginary_product <= newest_i * newest_sum;
  end

  // Multiply the older taps on shared units, three products per tap
  logic signed [28:0] fir_sum_product [FIR_UNITS];
  logic signed [28:0] fir_real_product [FIR_UNITS];
  logic signed [28:0] fir_imaginary_product [FIR_UNITS];

  for (genvar unit = 0; unit < FIR_UNITS; unit++) begin : g_fir
    localparam int TAP0 = fir_tap(0, unit);
    localparam int TAP1 = fir_tap(1, unit);
    localparam int TAP2 = fir_tap(2, unit);
    localparam int SAFE0 = (TAP0 >= 0) ? TAP0 : 2;

    logic signed [15:0] coefficient_r;
    logic signed [15:0] coefficient_i;
    logic signed [11:0] data_i;
    logic signed [11:0] data_q;
    logic               idle;
    logic [1:0]         select;

    // Copy the phase selects for this unit. Synthesis would merge equal registers, so the
    // copies are kept, and no select drives more than one unit.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select <= '0;
      end else begin
        select <= {stage[0], enter_next};
      end
    end

    // Select the tap of this phase
    always_comb begin
      idle = 1'b0;
      if (select[0]) begin
        idle = (TAP0 < 0);
        coefficient_r = accumulator[2*SAFE0][31:16];
        coefficient_i = accumulator[2*SAFE0+1][31:16];
        data_i = line_i[SAFE0-2];
        data_q = line_q[SAFE0-2];
      end else if (select[1]) begin
        coefficient_r = accumulator[2*TAP1][31:16];
        coefficient_i = accumulator[2*TAP1+1][31:16];
        data_i = line_i[TAP1-2];
        data_q = line_q[TAP1-2];
      end else begin
        coefficient_r = accumulator[2*TAP2][31:16];
        coefficient_i = accumulator[2*TAP2+1][31:16];
        data_i = line_i[TAP2-1];
        data_q = line_q[TAP2-1];
      end
    end

    // Pre-add the operands, so that the complex product takes three multipliers.
    // Idle slots load zeros and add nothing. The registers load in every cycle, because
    // a product is summed only two cycles after its own phase has loaded them.
    logic signed [16:0] coefficient_sum;
    logic signed [15:0] coefficient_real;
    logic signed [15:0] coefficient_imaginary;
    logic signed [11:0] data_real;
    logic signed [12:0] data_difference;
    logic signed [12:0] data_sum;

    always_ff @(posedge clk) begin
      coefficient_sum <= idle ? 17'sd0 : 17'(coefficient_r) + 17'(coefficient_i);
      coefficient_real <= idle ? 16'sd0 : coefficient_r;
      coefficient_imaginary <= idle ? 16'sd0 : coefficient_i;
      data_real <= data_i;
      data_difference <= 13'(data_q) - 13'(data_i);
      data_sum <= 13'(data_i) + 13'(data_q);
    end

    always_ff @(posedge clk) begin
      fir_sum_product[unit] <= coefficient_sum * data_real;
      fir_real_product[unit] <= coefficient_real * data_difference;
      fir_imaginary_product[unit] <= coefficient_imaginary * data_sum;
    end
  end

  // Add one phase of products
  logic signed [31:0] group_i;
  logic signed [31:0] group_q;

  always_comb begin
    group_i = 32'sd0;
    group_q = 32'sd0;
    for (int unit = 0; unit < FIR_UNITS; unit++) begin
      group_i = group_i + 32'(fir_sum_product[unit]) - 32'(fir_imaginary_product[unit]);
      group_q = group_q + 32'(fir_sum_product[unit]) + 32'(fir_real_product[unit]);
    end
  end

  // Accumulate the partial sum for the next output
  logic signed [31:0] fir_sum_i;
  logic signed [31:0] fir_sum_q;
  logic signed [31:0] partial_i;
  logic signed [31:0] partial_q;

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      fir_sum_i <= group_i;
      fir_sum_q <= group_q;
    end
    if (stage[3]) begin
      fir_sum_i <= fir_sum_i + group_i;
      fir_sum_q <= fir_sum_q + group_q;
    end
    if (stage[4]) begin
      partial_i <= fir_sum_i + group_i;
      partial_q <= fir_sum_q + group_q;
    end
  end

  // Add the final sum
  logic signed [31:0] total_i;
  logic signed [31:0] total_q;
  logic               window_erase;

  assign total_i = partial_i + 32'(newest_sum_product) - 32'(newest_imaginary_product);
  assign total_q = partial_q + 32'(newest_sum_product) + 32'(newest_real_product);
  assign window_erase = (|line_erase[TAPS-1:0]) | load_any;

  always_ff @(posedge clk) begin
    if (stage[3]) begin
      equalized_i <= window_erase ? 12'sd0 : saturate(18'(total_i >>> 14));
      equalized_q <= window_erase ? 12'sd0 : saturate(18'(total_q >>> 14));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      equalized_erase <= 1'b1;
    end else if (stage[3]) begin
      equalized_erase <= window_erase;
    end else begin
      equalized_erase <= equalized_erase | load_any;
    end
  end

  // Keep each error until its LMS phases two symbols later
  logic signed [7:0] previous_i;
  logic signed [7:0] previous_q;
  logic              previous_erase;
  logic signed [7:0] operand_i;
  logic signed [7:0] operand_q;
  logic              operand_erase;

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      previous_i <= 8'(error_i >>> 4);
      previous_q <= 8'(error_q >>> 4);
    end
    if (stage[0]) begin
      operand_i <= previous_i;
      operand_q <= previous_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_erase <= 1'b1;
      operand_erase <= 1'b1;
    end else begin
      previous_erase <= (stage[2] ? error_erase : previous_erase) | load_any;
      operand_erase <= (stage[0] ? previous_erase : operand_erase) | load_any;
    end
  end

  // Track the LMS pipeline
  logic lms_operand_valid;
  logic lms_product_valid;
  logic lms_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lms_operand_valid <= 1'b0;
      lms_product_valid <= 1'b0;
    end else begin
      lms_operand_valid <= ((stage[0] && !previous_erase) || ((stage[1] || stage[2]) && !operand_erase)) && !load_any;
      lms_product_valid <= lms_operand_valid && !load_any;
    end
  end

  assign lms_write = lms_product_valid && !load_any;

  // Carry the step size of each operand cycle to its accumulation, two cycles later
  logic [4:0] operand_shift;
  logic [4:0] step_shift;

  always_ff @(posedge clk) begin
    operand_shift <= lms_shift;
    step_shift <= operand_shift;
  end

  // Update the taps on shared units
  logic signed [31:0] lms_real [LMS_UNITS];
  logic signed [31:0] lms_imaginary [LMS_UNITS];

  for (genvar unit = 0; unit < LMS_UNITS; unit++) begin : g_lms
    localparam int TAP0 = lms_tap(0, unit);
    localparam int TAP1 = lms_tap(1, unit);
    localparam int TAP2 = lms_tap(2, unit);

    localparam int SAFE0 = (TAP0 >= 0) ? TAP0 : 0;
    localparam int SAFE1 = (TAP1 >= 0) ? TAP1 : 0;
    localparam int SAFE2 = (TAP2 >= 0) ? TAP2 : 0;

    logic signed [7:0] data_i;
    logic signed [7:0] data_q;
    logic [4:0]        select;

    // Copy the phase selects for this unit, kept apart like those of the FIR units
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select <= '0;
      end else begin
        select <= {stage[3:0], enter_next};
      end
    end

    // Load the data of this phase. A phase in which the unit has no tap loads data that
    // is never written back.
    always_ff @(posedge clk) begin
      if (select[0]) begin
        data_i <= line_i[SAFE0+1][11:4];
        data_q <= line_q[SAFE0+1][11:4];
      end else if (select[1]) begin
        data_i <= line_i[SAFE1+1][11:4];
        data_q <= line_q[SAFE1+1][11:4];
      end else begin
        data_i <= line_i[SAFE2+2][11:4];
        data_q <= line_q[SAFE2+2][11:4];
      end
    end

    logic signed [16:0] product_real;
    logic signed [16:0] product_imaginary;

    always_ff @(posedge clk) begin
      product_real <= 17'(operand_i * data_i) + 17'(operand_q * data_q);
      product_imaginary <= 17'(operand_q * data_i) - 17'(operand_i * data_q);
    end

    // Select the accumulators of this phase
    logic signed [31:0] current_real;
    logic signed [31:0] current_imaginary;

    always_comb begin
      if (select[2]) begin
        current_real = accumulator[2*SAFE0];
        current_imaginary = accumulator[2*SAFE0+1];
      end else if (select[3]) begin
        current_real = accumulator[2*SAFE1];
        current_imaginary = accumulator[2*SAFE1+1];
      end else begin
        current_real = accumulator[2*SAFE2];
        current_imaginary = accumulator[2*SAFE2+1];
      end
    end

    // Scale by the step size and accumulate
    logic signed [31:0] step_real;
    logic signed [31:0] step_imaginary;

    assign step_real = (32'(product_real) <<< 15) >>> step_shift;
    assign step_imaginary = (32'(product_imaginary) <<< 15) >>> step_shift;
    assign lms_real[unit] = saturate32(33'(current_real) + 33'(step_real));
    assign lms_imaginary[unit] = saturate32(33'(current_imaginary) + 33'(step_imaginary));
  end

  // Route each unit's result to its taps
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_write
    localparam int PHASE = lms_phase_of(tap);
    localparam int UNIT = lms_unit_of(tap);

    assign write_enable[2*tap] = lms_write && stage[PHASE+2];
    assign write_enable[2*tap+1] = lms_write && stage[PHASE+2];
    assign write_value[2*tap] = lms_real[UNIT];
    assign write_value[2*tap+1] = lms_imaginary[UNIT];
  end

  function automatic logic signed [11:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd2047) begin
      return 12'sd2047;
    end
    if (value < -18'sd2048) begin
      return -12'sd2048;
    end
    return 12'(value);
  endfunction

  function automatic logic signed [31:0] saturate32(input logic signed [32:0] value);
    if (value > 33'sh0_7FFF_FFFF) begin
      return 32'sh7FFF_FFFF;
    end
    if (value < -33'sh0_8000_0000) begin
      return -32'sh8000_0000;
    end
    return 32'(value);
  endfunction

endmodule
