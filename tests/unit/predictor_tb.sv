// Predictor unit bench
`timescale 1ns / 1ps

module predictor_tb;
  import hsa_pkg::*;

  localparam int MAX_CYCLES = 65536;
  localparam int INPUT_BITS = 1024;

  logic clk = 1'b0;
  logic rst_n;
  logic enable_next;
  logic [31:0] sample_time;
  logic preload_request;
  logic preload_transmitter;
  logic preload_init;
  logic [31:0] preload_time;
  logic [31:0] carrier_seed;
  logic [31:0] timing_seed;
  logic save_request;
  logic save_transmitter;
  logic sample_request;
  logic [STATE_BITS-1:0] main_state;
  record_access_t record_access;
  logic [75:0] outputs;

  // region gate: enable flop, then a latch open while the clock is low
  logic gate_flop;
  logic gate_latch;
  logic clk_predictor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_flop <= 1'b0;
    end else begin
      gate_flop <= enable_next;
    end
  end

  always_latch begin
    if (!clk) begin
      gate_latch = gate_flop;
    end
  end

  assign clk_predictor = clk && gate_latch;

  hsa_predictor dut (
    .clk                 (clk_predictor),
    .rst_n               (rst_n),
    .sample_time         (sample_time),
    .preload_request     (preload_request),
    .preload_transmitter (preload_transmitter),
    .preload_init        (preload_init),
    .preload_time        (preload_time),
    .carrier_seed        (carrier_seed),
    .timing_seed         (timing_seed),
    .save_request        (save_request),
    .save_transmitter    (save_transmitter),
    .sample_request      (sample_request),
    .main_state          (main_state),
    .record_access       (record_access),
    .record_ack          (outputs[41]),
    .record_read_data    (outputs[73:42]),
    .preload_valid       (outputs[0]),
    .preload_word        (outputs[5:1]),
    .preload_data        (outputs[37:6]),
    .preload_done        (outputs[38]),
    .save_done           (outputs[39]),
    .sample_done         (outputs[40]),
    .quadrant            (outputs[75:74])
  );

  always #6.25 clk = ~clk;

  logic [INPUT_BITS-1:0] input_vectors [MAX_CYCLES];
  logic [79:0] output_vectors [MAX_CYCLES];
  string case_name;
  string directory;
  int cycles;
  int errors;
  int words_sent;
  int edges;

  always @(posedge clk_predictor) begin
    edges++;
  end

  // Count the edges of each preload, the accepting edge as edge 1
  int preload_edge = -1;

  always @(posedge clk_predictor or negedge rst_n) begin
    if (!rst_n) begin
      preload_edge = -1;
    end else if (dut.accept_preload) begin
      preload_edge = 1;
    end else if (preload_edge >= 0) begin
      preload_edge++;
    end
  end

  // preload lengths and host answer times
  int preloads;
  int timing_first;
  int timing_last;
  int done_first;
  int done_last;
  int answers;
  int answer_first;
  int answer_last;
  int access_start;

  task automatic measure(input int cycle);
    if (!rst_n) begin
      access_start = -1;
    end else begin
      if (preload_edge >= 0 && outputs[0] && outputs[5:1] == WORD_INDEX_BITS'(WORD_TIMING_PHASE)) begin
        timing_first = (preload_edge < timing_first) ? preload_edge : timing_first;
        timing_last = (preload_edge > timing_last) ? preload_edge : timing_last;
      end
      if (preload_edge >= 0 && outputs[38]) begin
        preloads++;
        done_first = (preload_edge < done_first) ? preload_edge : done_first;
        done_last = (preload_edge > done_last) ? preload_edge : done_last;
        preload_edge = -1;
      end
      if (record_access.request && access_start < 0) begin
        access_start = cycle;
      end
      if (outputs[41] && access_start >= 0) begin
        answers++;
        answer_first = (cycle - access_start < answer_first) ? cycle - access_start : answer_first;
        answer_last = (cycle - access_start > answer_last) ? cycle - access_start : answer_last;
        access_start = -1;
      end
    end
  endtask

  // apply one cycle of inputs
  task automatic apply(input logic [INPUT_BITS-1:0] vector);
    rst_n = vector[0];
    enable_next = vector[1];
    sample_time = vector[33:2];
    preload_request = vector[34];
    preload_transmitter = vector[35];
    preload_init = vector[36];
    preload_time = vector[68:37];
    carrier_seed = vector[100:69];
    timing_seed = vector[132:101];
    save_request = vector[133];
    save_transmitter = vector[134];
    sample_request = vector[135];
    record_access.request = vector[136];
    record_access.write = vector[137];
    record_access.transmitter = vector[138];
    record_access.word = vector[143:139];
    record_access.data = vector[175:144];
    main_state = vector[176 +: STATE_BITS];
  endtask

  initial begin
    int file;
    if (!$value$plusargs("case=%s", case_name)) begin
      $fatal(1, "predictor_tb: no +case given");
    end
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/predictor/vectors";
    end
    file = $fopen({directory, "/", case_name, ".count"}, "r");
    if (file == 0) begin
      $fatal(1, "predictor_tb: no vectors for %s", case_name);
    end
    void'($fscanf(file, "%d", cycles));
    $fclose(file);
    $readmemh({directory, "/", case_name, ".in.hex"}, input_vectors);
    $readmemh({directory, "/", case_name, ".out.hex"}, output_vectors);
    $display("predictor_tb: %s, %0d cycles", case_name, cycles);

    // compare every cycle just before its rising edge
    errors = 0;
    words_sent = 0;
    edges = 0;
    preloads = 0;
    timing_first = MAX_CYCLES;
    timing_last = 0;
    done_first = MAX_CYCLES;
    done_last = 0;
    answers = 0;
    answer_first = MAX_CYCLES;
    answer_last = 0;
    access_start = -1;
    // start with the reset released, so the first vector gives a falling edge
    apply('0);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      apply(input_vectors[cycle]);
      #1;
      if (outputs !== output_vectors[cycle][75:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("predictor_tb: cycle %0d outputs %h, model %h, differing bits %h", cycle, outputs, output_vectors[cycle][75:0], outputs ^ output_vectors[cycle][75:0]);
        end
      end
      words_sent += int'(outputs[0]);
      measure(cycle);
      if (cycle % 5000 == 4999) begin
        $display("predictor_tb: %s cycle %0d, %0d mismatches so far", case_name, cycle + 1, errors);
      end
    end

    $display("predictor_tb: %s, %0d gated edges, %0d preload words, %0d mismatching cycles", case_name, edges, words_sent, errors);
    if (preloads > 0) begin
      $display("predictor_tb: %s, %0d preloads, timing phase word at edge %0d to %0d and preload_done at edge %0d to %0d, the accepting edge as 1",
               case_name, preloads, timing_first, timing_last, done_first, done_last);
    end
    if (answers > 0) begin
      $display("predictor_tb: %s, %0d host answers, %0d to %0d cycles after the request", case_name, answers, answer_first, answer_last);
    end
    if (errors != 0) begin
      $fatal(1, "predictor_tb: %s FAIL", case_name);
    end
    $display("predictor_tb: %s PASS", case_name);
    $finish;
  end

endmodule
