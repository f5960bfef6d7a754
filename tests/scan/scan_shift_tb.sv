// Scan shift testbench
`timescale 1ns / 1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int FEC_CHAIN = 7;
  localparam realtime HALF_PERIOD = 25ns;

  // The clocks are asynchronous, so clk_fec runs at an arbitrary phase to clk_dsp.
  localparam realtime FEC_PHASE = 13ns;

  logic             clk_dsp = 1'b0;
  logic             clk_fec = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire        host_cmd_ready;
  wire        host_rsp_valid;
  wire [31:0] host_rsp_data;
  wire        fec_valid;
  wire [31:0] fec_data;

  coua_hsa dut (
    .clk_dsp        (clk_dsp),
    .clk_fec        (clk_fec),
    .rst_dsp_n      (1'b1),
    .rst_fec_n      (1'b1),
    .smp_valid      (1'b0),
    .smp_i          (12'd0),
    .smp_q          (12'd0),
    .host_cmd_valid (1'b0),
    .host_cmd_ready (host_cmd_ready),
    .host_cmd_data  (32'd0),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (1'b0),
    .host_rsp_data  (host_rsp_data),
    .fec_valid      (fec_valid),
    .fec_ready      (1'b0),
    .fec_data       (fec_data),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift clocks at 20 MHz
  always #(HALF_PERIOD) clk_dsp = ~clk_dsp;

  initial begin
    #(FEC_PHASE);
    forever #(HALF_PERIOD) clk_fec = ~clk_fec;
  end

  // Shift a pattern of one chain length through a chain and compare it at the output
  // The pattern opens with a one and then a zero at the chain's own position in two bytes,
  // so that swapped chains differ from the first bit, and random bits fill the rest.
  int failures = 0;

  task automatic shift_chain(input int chain, input int length);
    logic pattern [];
    int mismatches = 0;
    int first_mismatch = -1;

    pattern = new[length];
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      if (bit_index < 8) begin
        pattern[bit_index] = (bit_index == chain);
      end else if (bit_index < 16) begin
        pattern[bit_index] = (bit_index != 8 + chain);
      end else begin
        pattern[bit_index] = 1'($urandom);
      end
    end

    // Sample the output and drive the input at the falling edge of the chain's clock
    for (int shift = 0; shift < 2 * length; shift++) begin
      if (chain == FEC_CHAIN) begin
        @(negedge clk_fec);
      end else begin
        @(negedge clk_dsp);
      end
      if (shift >= length && scan_out[chain] !== pattern[shift - length]) begin
        mismatches++;
        if (first_mismatch < 0) begin
          first_mismatch = shift - length;
        end
      end
      scan_in[chain] = shift < length ? pattern[shift] : 1'($urandom);
    end

    if (mismatches == 0) begin
      $display("scan: chain %0d length %0d PASS", chain, length);
    end else begin
      $display("scan: chain %0d length %0d FAIL, %0d of %0d bits wrong, first at bit %0d",
               chain, length, mismatches, length, first_mismatch);
      failures++;
    end
  endtask

  // Read the chain lengths
  int lengths [CHAINS];
  logic started = 1'b0;
  logic [CHAINS-1:0] finished = '0;

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) || length < 16) begin
        $display("scan: no usable length for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      lengths[chain] = length;
    end
    $display("scan: shifting %0d chains at 20 MHz, seed %0d", CHAINS, seed);
    void'($urandom(seed));
    started = 1'b1;

    wait (&finished);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

  // Run every chain at once
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    initial begin
      wait (started);
      shift_chain(chain, lengths[chain]);
      finished[chain] = 1'b1;
    end
  end

endmodule
