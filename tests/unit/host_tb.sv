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

  // documented port timing, kept apart from the model
  localparam logic [7:0] ADDRESS_RECORD_DATA = 8'h19;
  bit                       data_word_due;
  logic [7:0]               write_address;
  bit                       previous_taken;
  bit                       previous_starts_wait;
  bit                       previous_held;
  bit                       word_held;
  bit                       response_taken;
  bit                       ack_for_read;
  int                       response_due;
  int                       timing_errors;
  int                       latency_checks;
  int                       held_words;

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
    data_word_due = 1'b0;
    write_address = '0;
    previous_taken = 1'b0;
    previous_starts_wait = 1'b0;
    previous_held = 1'b0;
    word_held = 1'b0;
    response_taken = 1'b0;
    ack_for_read = 1'b0;
    response_due = -1;
    timing_errors = 0;
    latency_checks = 0;
    held_words = 0;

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

      // Check the documented response latency and ready rules
      if (rst_n) begin
        if (response_taken && host_cmd_ready) begin
          timing_errors++;
          $display("cycle %0d: host_cmd_ready high in the cycle after a response was taken", cycle);
        end
        if (word_held && host_cmd_ready) begin
          timing_errors++;
          $display("cycle %0d: host_cmd_ready high while a word is held", cycle);
        end
        if (response_due == cycle + 1 && host_rsp_valid) begin
          timing_errors++;
          $display("cycle %0d: response one cycle early", cycle);
        end
        if (response_due == cycle) begin
          latency_checks++;
          if (!host_rsp_valid) begin
            timing_errors++;
            $display("cycle %0d: no response 2 cycles after a READ header", cycle);
          end
        end
        if (ack_for_read && !host_rsp_valid) begin
          timing_errors++;
          $display("cycle %0d: no response in the cycle after the predictor answered a record read", cycle);
        end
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

      // Follow the packets taken at this edge. A word taken right after a READ header or a
      // RECORD_DATA write data word is held until the response is taken or the predictor answers.
      response_taken = rst_n && host_rsp_valid && host_rsp_ready;
      ack_for_read = rst_n && record_access.request && !record_access.write && record_ack;
      if (word_held && (response_taken || (record_access.request && record_access.write && record_ack))) word_held = 1'b0;
      if (!rst_n) begin
        data_word_due = 1'b0;
        previous_taken = 1'b0;
        word_held = 1'b0;
        response_due = -1;
      end else if (host_cmd_valid && host_cmd_ready) begin
        previous_held = previous_taken && previous_starts_wait && !previous_held;
        if (previous_held) begin
          word_held = 1'b1;
          held_words++;
        end
        previous_starts_wait = 1'b0;
        if (data_word_due) begin
          data_word_due = 1'b0;
          previous_starts_wait = write_address == ADDRESS_RECORD_DATA;
        end else if (host_cmd_data[27:8] == '0 && host_cmd_data[31:28] == 4'h1) begin
          data_word_due = 1'b1;
          write_address = host_cmd_data[7:0];
        end else if (host_cmd_data[27:8] == '0 && host_cmd_data[31:28] == 4'h2) begin
          previous_starts_wait = 1'b1;
          if (!previous_held && host_cmd_data[7:0] != ADDRESS_RECORD_DATA) response_due = cycle + 2;
        end
        previous_taken = 1'b1;
      end else begin
        previous_taken = 1'b0;
      end
      if (cycle % 1000 == 0) begin
        $display("host: cycle %0d of %0d, %0d mismatches", cycle, cycles, errors);
      end
    end

    if (errors == 0 && timing_errors == 0 && checks > 0 && responses > 0 && latency_checks > 0 && held_words > 0) begin
      $display("host: %0d cycles checked, %0d responses, %0d notices, %0d response latencies, %0d held words",
               checks, responses, notices, latency_checks, held_words);
      $display("PASS host");
    end else begin
      $display("FAIL host: %0d mismatches in %0d cycles, %0d timing errors, %0d responses, %0d latencies, %0d held words",
               errors, checks, timing_errors, responses, latency_checks, held_words);
    end
    $finish;
  end

endmodule
