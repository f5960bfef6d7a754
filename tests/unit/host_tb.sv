// Host unit testbench
`timescale 1ns / 1ps
module host_tb;
  import hsa_pkg::*;

  localparam int STIMULUS_BITS = 164;
  localparam int EXPECT_BITS = 168;
  localparam int MAX_CYCLES = 20000;

  logic           clk;
  logic           rst_n;
  logic           host_cmd_valid;
  logic           host_cmd_ready;
  logic [31:0]    host_cmd_data;
  logic           host_rsp_valid;
  logic           host_rsp_ready;
  logic [31:0]    host_rsp_data;
  config_t        cfg;
  status_t        status;
  count_t         counts;
  logic           notice_valid;
  logic           notice_transmitter;
  record_access_t record_access;
  logic           record_ack;
  logic [31:0]    record_read_data;

  hsa_host dut (.*);

  // Vector layout, most significant first: reset, counter preset, command, response ready,
  // predictor answer, status and event pulses
  logic [STIMULUS_BITS-1:0] stimulus [MAX_CYCLES];
  logic [EXPECT_BITS-1:0]   expect_vector [MAX_CYCLES];
  logic [EXPECT_BITS-1:0]   actual;
  logic [EXPECT_BITS-1:0]   wanted;
  string                    directory;
  int                       cycles;
  int                       errors;
  int                       checks;
  int                       responses;
  int                       notices;

  // Clock at 80 MHz
  initial begin
    clk = 1'b0;
    forever #6.25 clk = ~clk;
  end

  // Outputs in the order of the model's vector
  always_comb begin
    actual = {host_cmd_ready, host_rsp_valid, host_rsp_data, cfg, notice_valid, notice_transmitter,
              record_access.request, record_access.write, record_access.transmitter,
              record_access.word, record_access.data};
  end

  initial begin
    if (!$value$plusargs("vectors=%s", directory) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("FAIL host: no vectors given");
      $finish;
    end
    $readmemh({directory, "/stimulus.hex"}, stimulus, 0, cycles - 1);
    $readmemh({directory, "/expect.hex"}, expect_vector, 0, cycles - 1);
    errors = 0;
    checks = 0;
    responses = 0;
    notices = 0;
    rst_n = 1'b0;
    host_cmd_valid = 1'b0;
    host_cmd_data = '0;
    host_rsp_ready = 1'b0;
    record_ack = 1'b0;
    record_read_data = '0;
    status = '0;
    counts = '0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // Compare with the model, record data only with a write request
      wanted = expect_vector[cycle];
      if (!wanted[39] || !wanted[38]) begin
        wanted[31:0] = actual[31:0];
      end
      if (cycle > 0) begin
        checks++;
        if (actual !== wanted) begin
          errors++;
          if (errors <= 10) begin
            $display("cycle %0d: got %h", cycle, actual);
            $display("cycle %0d: want %h", cycle, wanted);
          end
        end
      end
      if (notice_valid) begin
        notices++;
      end

      // Check the flow-control rules on their own
      if (host_cmd_ready && (host_rsp_valid || record_access.request)) begin
        errors++;
        $display("cycle %0d: command ready while a response or record access is outstanding", cycle);
      end
      if (!rst_n && (host_cmd_ready || host_rsp_valid)) begin
        errors++;
        $display("cycle %0d: host port active in reset", cycle);
      end

      // Drive this cycle's inputs
      {rst_n, host_cmd_valid, host_cmd_data, host_rsp_ready, record_ack, record_read_data, status, counts} =
        {stimulus[cycle][160], stimulus[cycle][158:0]};
      if (stimulus[cycle][159] && rst_n) begin
        for (int number = 0; number < 8; number++) begin
          dut.counter[number] = 32'hFFFF_FFFD;
        end
      end
      if (host_rsp_valid && host_rsp_ready) begin
        responses++;
      end
      if (cycle % 1000 == 0) begin
        $display("host: cycle %0d of %0d, %0d mismatches", cycle, cycles, errors);
      end
    end

    if (errors == 0 && checks > 0 && responses > 0) begin
      $display("host: %0d cycles checked, %0d responses, %0d notices", checks, responses, notices);
      $display("PASS host");
    end else begin
      $display("FAIL host: %0d mismatches in %0d cycles, %0d responses", errors, checks, responses);
    end
    $finish;
  end

endmodule
