// Four-state reset check
`timescale 1ns / 1ps
module reset_tb;

  reg         clk_dsp;
  reg         clk_fec;
  reg         rst_dsp_n;
  reg         rst_fec_n;
  reg         smp_valid;
  reg  [11:0] smp_i;
  reg  [11:0] smp_q;
  reg         host_cmd_valid;
  reg  [31:0] host_cmd_data;
  reg         host_rsp_ready;
  reg         fec_ready;
  wire        host_cmd_ready;
  wire        host_rsp_valid;
  wire [31:0] host_rsp_data;
  wire        fec_valid;
  wire [31:0] fec_data;
  wire [7:0]  scan_out;

  integer cycle;
  integer failures;

  coua_hsa dut (
    .clk_dsp        (clk_dsp),
    .clk_fec        (clk_fec),
    .rst_dsp_n      (rst_dsp_n),
    .rst_fec_n      (rst_fec_n),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .host_cmd_valid (host_cmd_valid),
    .host_cmd_ready (host_cmd_ready),
    .host_cmd_data  (host_cmd_data),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_data  (host_rsp_data),
    .fec_valid      (fec_valid),
    .fec_ready      (fec_ready),
    .fec_data       (fec_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // Clocks at their functional periods
  initial clk_dsp = 1'b0;
  always #6.25 clk_dsp = !clk_dsp;
  initial clk_fec = 1'b0;
  always #5.0 clk_fec = !clk_fec;

  // Check control outputs once reset has acted
  task check_known;
    begin
      if (^{host_cmd_ready, host_rsp_valid, fec_valid} === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("FAIL cycle %0d: control output unknown (host_cmd_ready=%b host_rsp_valid=%b fec_valid=%b)",
                   cycle, host_cmd_ready, host_rsp_valid, fec_valid);
      end
    end
  endtask

  initial begin
    failures = 0;
    cycle = 0;
    rst_dsp_n = 1'b1;
    rst_fec_n = 1'b1;
    smp_valid = 1'b0;
    smp_i = 12'd0;
    smp_q = 12'd0;
    host_cmd_valid = 1'b0;
    host_cmd_data = 32'd0;
    host_rsp_ready = 1'b1;
    fec_ready = 1'b1;

    // Assert both resets for the minimum length
    #2;
    rst_dsp_n = 1'b0;
    rst_fec_n = 1'b0;
    $display("reset asserted");
    repeat (16) @(negedge clk_dsp);
    repeat (16) @(negedge clk_fec);
    @(negedge clk_dsp);
    rst_dsp_n = 1'b1;
    rst_fec_n = 1'b1;
    $display("reset released");

    // Let the synchronizers release
    repeat (4) @(negedge clk_dsp);

    // Enable the block, read status, send samples
    repeat (400) begin
      @(negedge clk_dsp);
      cycle = cycle + 1;
      check_known;
      smp_valid = cycle[0];
      smp_i = $random;
      smp_q = $random;
      host_cmd_valid = (cycle == 10) || (cycle == 11) || (cycle == 30);
      host_cmd_data = (cycle == 10) ? 32'h1000_0000 : (cycle == 11) ? 32'h0000_0031 : 32'h2000_0010;
    end

    if (failures == 0)
      $display("PASS: no control output unknown in %0d cycles after reset", cycle);
    else
      $display("FAIL: %0d cycles with an unknown control output", failures);
    $finish;
  end

endmodule
