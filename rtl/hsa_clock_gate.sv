// Regional clock gate
module hsa_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable_next,
  input  logic test_enable,
  output logic gated_clk
);

  // Enable flop beside the gate
  logic enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= enable_next;
    end
  end

  // Kit gate cell, opened by test_enable in scan shift
  sky130_fd_sc_hd__sdlclkp_4 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
