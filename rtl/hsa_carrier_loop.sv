// Decision-directed carrier loop
module hsa_carrier_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [4:0]         kp_shift,
  input  logic [4:0]         ki_shift,
  input  logic               enter,
  input  logic               detect,
  input  logic               apply,
  input  logic signed [11:0] soft_i,
  input  logic signed [11:0] soft_q,
  input  logic signed [4:0]  decision_i,
  input  logic signed [4:0]  decision_q,
  input  logic               error_erase,
  input  logic               load_any,
  input  logic               load_phase_enable,
  input  logic               load_frequency_enable,
  input  logic [31:0]        load_phase,
  input  logic [31:0]        load_frequency,
  output logic [31:0]        phase,
  output logic [31:0]        frequency,
  output logic [31:0]        windback_phase
);

  // Detect the phase error
  logic signed [16:0] detector;
  logic               detector_erase;

  always_ff @(posedge clk) begin
    if (detect) begin
      detector <= 17'(soft_q) * 17'(decision_i) - 17'(soft_i) * 17'(decision_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detector_erase <= 1'b1;
    end else if (detect) begin
      detector_erase <= error_erase | load_any;
    end else begin
      detector_erase <= detector_erase | load_any;
    end
  end

  // Scale by the loop gains
  logic               update;
  logic signed [31:0] scaled;
  logic signed [31:0] proportional;
  logic signed [31:0] integral;

  assign update = apply && !detector_erase && !load_any;
  assign scaled = {detector, 15'd0};
  assign proportional = scaled >>> kp_shift;
  assign integral = scaled >>> ki_shift;

  // Advance the phase and the frequency
  logic [31:0] phase_free;
  logic [31:0] frequency_free;

  assign phase_free = phase + (enter ? frequency : 32'd0) + (update ? proportional : 32'd0);
  assign frequency_free = frequency + (update ? integral : 32'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 32'd0;
      frequency <= 32'd0;
      windback_phase <= 32'd0;
    end else begin
      phase <= load_phase_enable ? load_phase : phase_free;
      frequency <= load_frequency_enable ? load_frequency : frequency_free;
      windback_phase <= phase_free - (frequency_free << 11);
    end
  end

endmodule
