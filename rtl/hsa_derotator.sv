// Carrier derotator
module hsa_derotator (
  input  logic               clk,
  input  logic [31:0]        phase,
  input  logic signed [11:0] symbol_i,
  input  logic signed [11:0] symbol_q,
  input  logic               symbol_erase,
  input  logic               load_any,
  output logic signed [11:0] rotated_i,
  output logic signed [11:0] rotated_q,
  output logic               rotated_erase
);

  // sine and cosine lookup
  logic [9:0]         step;
  logic [10:0]        direct;
  logic [10:0]        mirrored;
  logic signed [11:0] sine_next;
  logic signed [11:0] cosine_next;
  logic signed [11:0] sine;
  logic signed [11:0] cosine;

  assign step = phase[31:22];

  hsa_sine_table u_direct (
    .index (step[7:0]),
    .value (direct)
  );

  hsa_sine_table u_mirrored (
    .index (~step[7:0]),
    .value (mirrored)
  );

  // Pick the quadrant
  always_comb begin
    case (step[9:8])
      2'd0: begin
        sine_next = signed'({1'b0, direct});
        cosine_next = signed'({1'b0, mirrored});
      end
      2'd1: begin
        sine_next = signed'({1'b0, mirrored});
        cosine_next = -signed'({1'b0, direct});
      end
      2'd2: begin
        sine_next = -signed'({1'b0, direct});
        cosine_next = -signed'({1'b0, mirrored});
      end
      default: begin
        sine_next = -signed'({1'b0, mirrored});
        cosine_next = signed'({1'b0, direct});
      end
    endcase
  end

  // The table register follows the phase every cycle, so an entering symbol sees the
  // phase of the cycle before its entry.
  always_ff @(posedge clk) begin
    sine <= sine_next;
    cosine <= cosine_next;
  end

  // Multiply the entering symbol
  logic signed [23:0] product_ic;
  logic signed [23:0] product_qs;
  logic signed [23:0] product_qc;
  logic signed [23:0] product_is;
  logic               product_erase;

  always_ff @(posedge clk) begin
    product_ic <= symbol_i * cosine;
    product_qs <= symbol_q * sine;
    product_qc <= symbol_q * cosine;
    product_is <= symbol_i * sine;
    product_erase <= symbol_erase | load_any;
  end

  // Add, scale and saturate
  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;
  logic signed [13:0] scaled_i;
  logic signed [13:0] scaled_q;

  assign sum_i = 25'(product_ic) + 25'(product_qs);
  assign sum_q = 25'(product_qc) - 25'(product_is);
  assign scaled_i = 14'(sum_i >>> 11);
  assign scaled_q = 14'(sum_q >>> 11);
  assign rotated_i = saturate(scaled_i);
  assign rotated_q = saturate(scaled_q);
  assign rotated_erase = product_erase;

  function automatic logic signed [11:0] saturate(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'sd2047;
    end
    if (value < -14'sd2048) begin
      return -12'sd2048;
    end
    return 12'(value);
  endfunction

endmodule
