// Vectoring CORDIC
module hsa_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic signed [24:0] load_x,
  input  logic signed [24:0] load_y,
  input  logic               stop,
  output logic               done,
  output logic [15:0]        angle
);

  localparam int STEPS = 14;
  localparam logic signed [24:0] INPUT_HIGH = 25'sd131071;
  localparam logic signed [24:0] INPUT_LOW = -25'sd131072;

  logic signed [19:0] x;
  logic signed [19:0] y;
  logic [15:0]        z;
  logic [3:0]         step;
  logic               busy;

  // clamp the inputs to 18 bits
  logic signed [24:0] clamped_x;
  logic signed [24:0] clamped_y;

  always_comb begin
    clamped_x = load_x;
    if (load_x > INPUT_HIGH) begin
      clamped_x = INPUT_HIGH;
    end
    if (load_x < INPUT_LOW) begin
      clamped_x = INPUT_LOW;
    end
    clamped_y = load_y;
    if (load_y > INPUT_HIGH) begin
      clamped_y = INPUT_HIGH;
    end
    if (load_y < INPUT_LOW) begin
      clamped_y = INPUT_LOW;
    end
  end

  // arctangent of 2^-step in Q0.16 turns
  logic [13:0] arctangent;

  always_comb begin
    case (step)
      4'd0:    arctangent = 14'd8192;
      4'd1:    arctangent = 14'd4836;
      4'd2:    arctangent = 14'd2555;
      4'd3:    arctangent = 14'd1297;
      4'd4:    arctangent = 14'd651;
      4'd5:    arctangent = 14'd326;
      4'd6:    arctangent = 14'd163;
      4'd7:    arctangent = 14'd81;
      4'd8:    arctangent = 14'd41;
      4'd9:    arctangent = 14'd20;
      4'd10:   arctangent = 14'd10;
      4'd11:   arctangent = 14'd5;
      4'd12:   arctangent = 14'd3;
      default: arctangent = 14'd1;
    endcase
  end

  // one rotation towards the x axis
  logic signed [19:0] shifted_x;
  logic signed [19:0] shifted_y;

  assign shifted_x = x >>> step;
  assign shifted_y = y >>> step;
  assign done = busy && (step == 4'(STEPS));
  assign angle = z;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      x <= '0;
      y <= '0;
      z <= '0;
    end else if (load) begin
      busy <= 1'b1;
      step <= '0;
      if (clamped_x < 0) begin
        x <= 20'(-clamped_x);
        y <= 20'(-clamped_y);
        z <= 16'h8000;
      end else begin
        x <= 20'(clamped_x);
        y <= 20'(clamped_y);
        z <= '0;
      end
    end else if (done || stop) begin
      busy <= 1'b0;
    end else if (busy) begin
      step <= step + 4'd1;
      if (y >= 0) begin
        x <= x + shifted_y;
        y <= y - shifted_x;
        z <= z + 16'(arctangent);
      end else begin
        x <= x - shifted_y;
        y <= y + shifted_x;
        z <= z - 16'(arctangent);
      end
    end
  end

endmodule
