// Input stage unit testbench
`timescale 1ns / 1ps
module input_tb;
  import hsa_pkg::*;

  localparam int STIMULUS_BITS = 73;
  localparam int EXPECT_BITS = 184;
  localparam int MAX_CYCLES = 200000;

  logic                  clk;
  logic                  rst_n;
  logic                  smp_valid;
  logic [11:0]           smp_i;
  logic [11:0]           smp_q;
  config_t               cfg;
  logic                  notice_valid;
  logic                  notice_transmitter;
  logic                  write_valid;
  logic [31:0]           write_word;
  logic [INDEX_BITS-1:0] write_index;
  logic [31:0]           sample_time;
  logic                  switch_valid;
  logic [INDEX_BITS-1:0] switch_index;
  logic                  switch_notice;
  logic                  switch_detected;
  logic                  switch_transmitter;
  logic                  seed_valid;
  logic [31:0]           carrier_seed;
  logic [31:0]           timing_seed;
  logic                  sample_dropped;

  hsa_input dut (.*);

  // Vector layout, most significant first: reset, sample, enable, gain, threshold,
  // window, notice
  logic [STIMULUS_BITS-1:0] stimulus [MAX_CYCLES];
  logic [EXPECT_BITS-1:0]   expect_vector [MAX_CYCLES];
  logic [EXPECT_BITS-1:0]   actual;
  logic [EXPECT_BITS-1:0]   wanted;
  logic [4:0]               pin_history;
  string                    directory;
  int                       cycles;
  int                       errors;
  int                       writes;
  int                       drops;
  int                       switches;
  int                       seeds;
  int                       order_errors;

  // Clock at 80 MHz
  initial begin
    clk = 1'b0;
    forever #6.25 clk = ~clk;
  end

  // Outputs in the order of the model's vector
  always_comb begin
    actual = {7'd0, write_valid, write_word, 3'd0, write_index, sample_time,
              3'd0, switch_valid, 3'd0, switch_index, 1'b0, switch_notice, switch_detected,
              switch_transmitter, 3'd0, seed_valid, carrier_seed, timing_seed, 3'd0,
              sample_dropped};
  end

  initial begin
    if (!$value$plusargs("vectors=%s", directory) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("FAIL input: no vectors given");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("FAIL input: %0d cycles exceed the bench limit", cycles);
      $finish;
    end
    $readmemh({directory, "/stimulus.hex"}, stimulus, 0, cycles - 1);
    $readmemh({directory, "/expect.hex"}, expect_vector, 0, cycles - 1);
    errors = 0;
    writes = 0;
    drops = 0;
    switches = 0;
    seeds = 0;
    order_errors = 0;
    pin_history = '0;
    cfg = '0;
    rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_i = '0;
    smp_q = '0;
    notice_valid = 1'b0;
    notice_transmitter = 1'b0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Apply this cycle's inputs after the falling edge
      @(negedge clk);
      {rst_n, smp_valid, smp_i, smp_q, cfg.enable, cfg.gain, cfg.detect_threshold,
       cfg.notice_window, notice_valid, notice_transmitter} = stimulus[cycle];
      #1;

      // Compare every output with the model
      wanted = expect_vector[cycle];
      if (actual !== wanted) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: got  %h", cycle, actual);
          $display("cycle %0d: want %h", cycle, wanted);
        end
      end

      // Check the write latency against the pins directly
      if (write_valid && rst_n && !pin_history[3]) begin
        order_errors++;
        $display("cycle %0d: word written without a sample on the pins four cycles earlier", cycle);
      end
      writes += int'(write_valid);
      drops += int'(sample_dropped);
      switches += int'(switch_valid);
      seeds += int'(seed_valid);
      if ((cycle % 20000) == 0) begin
        $display("input: cycle %0d of %0d, %0d mismatches", cycle, cycles, errors);
      end

      @(posedge clk);
      pin_history = rst_n ? {pin_history[3:0], smp_valid} : '0;
    end

    $display("input: %0d cycles, %0d words, %0d drops, %0d switches, %0d seeds", cycles, writes,
             drops, switches, seeds);
    if ((errors == 0) && (order_errors == 0) && (writes > 0)) begin
      $display("PASS input");
    end else begin
      $display("FAIL input: %0d mismatches, %0d latency errors", errors, order_errors);
    end
    $finish;
  end

endmodule
