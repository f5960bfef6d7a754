// Carrier and timing seed estimator
module hsa_seed_estimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         timing_valid,
  input  logic [2:0]         timing_tag,
  input  logic signed [13:0] square,
  input  logic signed [13:0] mixed,
  input  logic [1:0]         power_valid,
  input  logic [4:0]         power_tag,
  input  logic signed [16:0] power,
  input  logic               restart,
  input  logic               carrier_done,
  input  logic               timing_done,
  input  logic [15:0]        angle,
  output logic signed [24:0] seed_re,
  output logic signed [24:0] seed_im,
  output logic signed [22:0] timing_c,
  output logic signed [22:0] timing_s,
  output logic               carrier_request,
  output logic               timing_request,
  output logic               seed_valid,
  output logic [31:0]        carrier_seed,
  output logic [31:0]        timing_seed
);

  localparam int TAG_ODD = 0;
  localparam int TAG_FIRST = 1;
  localparam int TAG_SEED = 2;
  localparam int POWER_SEED = 2;
  localparam int POWER_FIRST = 1;
  localparam int POWER_LAST = 0;

  // signed timing terms, negated at odd indices
  logic signed [22:0] square_term;
  logic signed [22:0] mixed_term;
  logic signed [22:0] c_base;
  logic signed [22:0] s_base;

  always_comb begin
    square_term = 23'(square);
    mixed_term = 23'(mixed) <<< 1;
    if (timing_tag[TAG_ODD]) begin
      square_term = -square_term;
      mixed_term = -mixed_term;
    end
    c_base = (timing_valid[0] && timing_tag[TAG_FIRST]) ? 23'sd0 : timing_c;
    s_base = timing_tag[TAG_FIRST] ? 23'sd0 : timing_s;
  end

  // x^4 terms
  logic signed [24:0] power_term;
  logic               seed_done;

  assign power_term = 25'(power);
  assign seed_done = power_valid[1] && power_tag[POWER_SEED] && power_tag[POWER_LAST];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_c <= '0;
      timing_s <= '0;
      seed_re <= '0;
      seed_im <= '0;
      carrier_request <= 1'b0;
      timing_request <= 1'b0;
      seed_valid <= 1'b0;
      carrier_seed <= '0;
      timing_seed <= '0;
    end else begin
      seed_valid <= timing_done;

      // sum the timing terms of the seed samples
      if (timing_tag[TAG_SEED] && (timing_valid != 2'b00)) begin
        timing_c <= c_base + square_term;
      end
      if (timing_tag[TAG_SEED] && timing_valid[0]) begin
        timing_s <= s_base + mixed_term;
      end

      // sum x^4 of the seed samples
      if (power_valid[0] && power_tag[POWER_SEED]) begin
        seed_re <= (power_tag[POWER_FIRST] ? 25'sd0 : seed_re) + power_term;
      end
      if (power_valid[1] && power_tag[POWER_SEED]) begin
        seed_im <= (power_tag[POWER_FIRST] ? 25'sd0 : seed_im) + (power_term <<< 1);
      end

      // take the two angles
      // square QAM has a negative fourth moment, so the sum points half a turn away
      if (carrier_done) begin
        carrier_seed <= {2'b00, angle + 16'h8000, 14'd0};
        carrier_request <= 1'b0;
      end
      if (timing_done) begin
        timing_seed <= {angle, 16'd0};
        timing_request <= 1'b0;
      end
      if (restart) begin
        carrier_request <= 1'b0;
        timing_request <= 1'b0;
      end else if (seed_done) begin
        carrier_request <= 1'b1;
        timing_request <= 1'b1;
      end
    end
  end

endmodule
