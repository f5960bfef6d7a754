// Buffer unit testbench
`timescale 1ns / 1ps
module buffer_tb;
  import hsa_pkg::*;

  localparam int MAX_CYCLES = 80000;
  localparam int INDICES = 1 << INDEX_BITS;

  logic                  clk;
  logic                  rst_n;
  logic                  write_valid;
  logic [31:0]           write_word;
  logic [INDEX_BITS-1:0] write_index;
  logic                  live_valid;
  logic [31:0]           live_word;
  logic [INDEX_BITS-1:0] live_index;
  logic                  buffered_valid;
  logic [31:0]           buffered_word;
  logic [INDEX_BITS-1:0] buffered_index;

  hsa_buffer dut (.*);

  // Vector layout, most significant first: valid, word, index
  logic [47:0] stimulus [MAX_CYCLES];
  logic [95:0] expect_vector [MAX_CYCLES];
  logic [95:0] wanted;
  string       directory;
  int          cycles;
  int          errors;
  int          checks;
  int          delay_checks;
  int          spacing_checks;

  // Independent record of every written word and when each copy came out
  logic [31:0] written_word [INDICES];
  logic        written [INDICES];
  int          live_cycle [INDICES];
  int          live_number [INDICES];
  int          live_count;
  int          nominal_samples;

  initial begin
    clk = 1'b0;
    forever #6.25 clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("vectors=%s", directory) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("nominal=%d", nominal_samples)) begin
      $display("FAIL buffer: no vectors given");
      $finish;
    end
    $readmemh({directory, "/stimulus.hex"}, stimulus, 0, cycles - 1);
    $readmemh({directory, "/expect.hex"}, expect_vector, 0, cycles - 1);
    errors = 0;
    checks = 0;
    delay_checks = 0;
    spacing_checks = 0;
    live_count = 0;
    for (int index = 0; index < INDICES; index++) begin
      written[index] = 1'b0;
      live_cycle[index] = -1;
    end
    rst_n = 1'b0;
    write_valid = 1'b0;
    write_word = '0;
    write_index = '0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // Compare with the model
      wanted = expect_vector[cycle];
      if (wanted[92] !== live_valid || wanted[46] !== buffered_valid) begin
        errors++;
        $display("cycle %0d: valid %b %b, expected %b %b", cycle, live_valid, buffered_valid, wanted[92], wanted[46]);
      end
      if (live_valid && (live_word !== wanted[91:60] || live_index !== wanted[59:47])) begin
        errors++;
        $display("cycle %0d: live %h %h, expected %h %h", cycle, live_word, live_index, wanted[91:60], wanted[59:47]);
      end
      if (buffered_valid && buffered_index !== wanted[13:1]) begin
        errors++;
        $display("cycle %0d: buffered index %h, expected %h", cycle, buffered_index, wanted[13:1]);
      end
      if (buffered_valid && wanted[0] && buffered_word !== wanted[45:14]) begin
        errors++;
        $display("cycle %0d: buffered word %h, expected %h", cycle, buffered_word, wanted[45:14]);
      end
      checks++;

      // Check the delay without the model
      if (live_valid) begin
        live_cycle[live_index] = cycle;
        live_number[live_index] = live_count;
        live_count++;
        written_word[live_index] = live_word;
        written[live_index] = 1'b1;
      end
      if (buffered_valid && buffered_index !== live_index - INDEX_BITS'(4096)) begin
        errors++;
        $display("cycle %0d: buffered index %h is not 4,096 behind %h", cycle, buffered_index, live_index);
      end
      if (buffered_valid && written[buffered_index]) begin
        delay_checks++;
        if (buffered_word !== written_word[buffered_index]) begin
          errors++;
          $display("cycle %0d: sample %h read back as %h, written as %h", cycle, buffered_index,
                   buffered_word, written_word[buffered_index]);
        end
        // The sample and the 4,096 after it came at the nominal spacing
        if (live_number[buffered_index] + 4096 < nominal_samples) begin
          spacing_checks++;
          if (cycle - live_cycle[buffered_index] != 8192) begin
            errors++;
            $display("cycle %0d: sample %h reached the two paths %0d cycles apart", cycle, buffered_index,
                     cycle - live_cycle[buffered_index]);
          end
        end
        written[buffered_index] = 1'b0;
      end

      // Drive this cycle's inputs
      rst_n = cycle >= 2;
      {write_valid, write_word, write_index} = stimulus[cycle][45:0];
      if (cycle % 5000 == 0) begin
        $display("buffer: cycle %0d of %0d, %0d mismatches", cycle, cycles, errors);
      end
    end

    $display("buffer: %0d cycles, %0d words read back, %0d at 8,192 cycles from their live copy",
             checks, delay_checks, spacing_checks);
    if (errors == 0 && delay_checks > 4096 && spacing_checks > 4096) begin
      $display("PASS buffer");
    end else begin
      $display("FAIL buffer: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
