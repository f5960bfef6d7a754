// Fourth power of the written samples
module hsa_fourth_power (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               write_valid,
  input  logic [31:0]        write_word,
  input  logic [5:0]         write_tag,
  input  logic               clear_seed,
  output logic [1:0]         timing_valid,
  output logic [2:0]         timing_tag,
  output logic signed [13:0] square,
  output logic signed [13:0] mixed,
  output logic [1:0]         power_valid,
  output logic [4:0]         power_tag,
  output logic signed [16:0] power
);

  // tag fields: block first, block last, seed, seed first, seed last, odd index
  localparam int TAG_ODD = 0;
  localparam int TAG_SEED_FIRST = 2;
  localparam int TAG_SEED = 3;

  logic [4:0]         stage;
  logic [5:0]         tag_early;
  logic [4:0]         tag_middle;
  logic [4:0]         tag_late;
  logic signed [6:0]  previous_i;
  logic signed [13:0] held_square;
  logic signed [7:0]  x2_re;
  logic signed [7:0]  x2_im;
  logic signed [8:0]  x2_sum;
  logic signed [8:0]  x2_difference;

  // seven-bit components of the written word
  logic signed [6:0] sample_i;
  logic signed [6:0] sample_q;

  assign sample_i = write_word[31:25];
  assign sample_q = write_word[19:13];

  // select the narrow operands by slot cycle
  logic signed [6:0] square_operand;
  logic signed [6:0] mixed_operand;

  assign square_operand = write_valid ? sample_i : sample_q;
  assign mixed_operand = write_valid ? previous_i : sample_q;

  // form x^2 from the two squares and the mixed product
  logic signed [13:0] difference;
  logic signed [8:0]  scaled_re;
  logic signed [8:0]  scaled_im;
  logic signed [7:0]  next_re;
  logic signed [7:0]  next_im;

  assign difference = held_square - square;
  assign scaled_re = 9'(difference >>> 6);
  assign scaled_im = 9'(mixed >>> 5);

  always_comb begin
    next_re = scaled_re[7:0];
    if (scaled_re > 9'sd127) begin
      next_re = 8'sd127;
    end
    if (scaled_re < -9'sd128) begin
      next_re = -8'sd128;
    end
    next_im = scaled_im[7:0];
    if (scaled_im > 9'sd127) begin
      next_im = 8'sd127;
    end
    if (scaled_im < -9'sd128) begin
      next_im = -8'sd128;
    end
  end

  // select the wide operands, real part first
  logic signed [8:0] power_left;
  logic signed [8:0] power_right;

  assign power_left = stage[2] ? x2_sum : 9'(x2_re);
  assign power_right = stage[2] ? x2_difference : 9'(x2_im);

  // mask the seed bit of a new tag
  logic [5:0] tag_in;

  always_comb begin
    tag_in = write_tag;
    tag_in[TAG_SEED] = write_tag[TAG_SEED] && !clear_seed;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      tag_early <= '0;
      tag_middle <= '0;
      tag_late <= '0;
      previous_i <= '0;
      square <= '0;
      mixed <= '0;
      held_square <= '0;
      x2_re <= '0;
      x2_im <= '0;
      x2_sum <= '0;
      x2_difference <= '0;
      power <= '0;
    end else begin
      stage <= {stage[3:0], write_valid};
      square <= square_operand * square_operand;
      mixed <= sample_i * mixed_operand;
      power <= power_left * power_right;

      // hold the first square and x^2
      if (stage[0]) begin
        held_square <= square;
      end
      if (stage[1]) begin
        x2_re <= next_re;
        x2_im <= next_im;
        x2_sum <= 9'(next_re) + 9'(next_im);
        x2_difference <= 9'(next_re) - 9'(next_im);
      end
      if (write_valid) begin
        previous_i <= sample_i;
      end

      // move the tags along with the products
      if (write_valid) begin
        tag_early <= tag_in;
      end else if (clear_seed) begin
        tag_early[TAG_SEED] <= 1'b0;
      end
      if (stage[1]) begin
        tag_middle <= tag_early[5:1];
        tag_middle[TAG_SEED - 1] <= tag_early[TAG_SEED] && !clear_seed;
      end else if (clear_seed) begin
        tag_middle[TAG_SEED - 1] <= 1'b0;
      end
      if (stage[2]) begin
        tag_late <= tag_middle;
        tag_late[TAG_SEED - 1] <= tag_middle[TAG_SEED - 1] && !clear_seed;
      end else if (clear_seed) begin
        tag_late[TAG_SEED - 1] <= 1'b0;
      end
    end
  end

  assign timing_valid = stage[1:0];
  assign timing_tag = {tag_early[TAG_SEED], tag_early[TAG_SEED_FIRST], tag_early[TAG_ODD]};
  assign power_valid = stage[4:3];
  assign power_tag = tag_late;

endmodule
