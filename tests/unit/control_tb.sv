// Switch control unit bench
`timescale 1ns / 1ps

module control_tb;
  import hsa_pkg::*;

  localparam int MAX_CYCLES = 65536;

  logic clk = 1'b0;
  logic rst_n;
  config_t cfg;
  logic write_valid;
  logic [31:0] sample_time;
  logic switch_valid;
  logic [INDEX_BITS-1:0] switch_index;
  logic switch_notice;
  logic switch_detected;
  logic switch_transmitter;
  logic seed_valid;
  logic buffered_valid;
  logic [INDEX_BITS-1:0] buffered_index;
  logic shadow_lock;
  logic main_lock;
  logic main_symbol_valid;
  logic record_request;
  logic preload_done;
  logic save_done;
  logic sample_done;
  logic [1:0] quadrant;
  logic [66:0] outputs;

  hsa_switch_control dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .cfg                   (cfg),
    .write_valid           (write_valid),
    .sample_time           (sample_time),
    .switch_valid          (switch_valid),
    .switch_index          (switch_index),
    .switch_notice         (switch_notice),
    .switch_detected       (switch_detected),
    .switch_transmitter    (switch_transmitter),
    .seed_valid            (seed_valid),
    .buffered_valid        (buffered_valid),
    .buffered_index        (buffered_index),
    .shadow_lock           (shadow_lock),
    .main_lock             (main_lock),
    .main_symbol_valid     (main_symbol_valid),
    .record_request        (record_request),
    .preload_done          (preload_done),
    .save_done             (save_done),
    .sample_done           (sample_done),
    .quadrant              (quadrant),
    .enable_shadow_next    (outputs[0]),
    .enable_main_next      (outputs[1]),
    .enable_buffer_next    (outputs[2]),
    .enable_predictor_next (outputs[3]),
    .main_input_enable     (outputs[4]),
    .main_erase            (outputs[5]),
    .switch_takeover       (outputs[6]),
    .preload_request       (outputs[7]),
    .preload_transmitter   (outputs[8]),
    .save_request          (outputs[9]),
    .save_transmitter      (outputs[10]),
    .sample_request        (outputs[11]),
    .status_pending        (outputs[12]),
    .status_transmitter    (outputs[13]),
    .status_filled         (outputs[14]),
    .status_shadow_on      (outputs[15]),
    .status_switch_index   (outputs[28:16]),
    .event_ignored         (outputs[29]),
    .takeover_done         (outputs[30]),
    .takeover_failed       (outputs[31]),
    .takeover_cancelled    (outputs[32]),
    .init_takeover         (outputs[33]),
    .preload_init          (outputs[34]),
    .start_time            (outputs[66:35])
  );

  always #6.25 clk = ~clk;

  logic [127:0] input_vectors [MAX_CYCLES];
  logic [127:0] output_vectors [MAX_CYCLES];
  string case_name;
  string directory;
  int cycles;
  int errors;
  int takeovers;
  int erased;

  // apply one cycle of inputs
  task automatic apply(input logic [127:0] vector);
    cfg = '0;
    rst_n = vector[0];
    cfg.enable = vector[1];
    cfg.init_request = vector[2];
    cfg.init_transmitter = vector[3];
    write_valid = vector[4];
    switch_valid = vector[5];
    switch_index = vector[18:6];
    switch_notice = vector[19];
    switch_detected = vector[20];
    switch_transmitter = vector[21];
    seed_valid = vector[22];
    buffered_valid = vector[23];
    buffered_index = vector[36:24];
    shadow_lock = vector[37];
    main_lock = vector[38];
    main_symbol_valid = vector[39];
    record_request = vector[40];
    preload_done = vector[41];
    save_done = vector[42];
    sample_done = vector[43];
    quadrant = vector[45:44];
    sample_time = vector[77:46];
  endtask

  initial begin
    int file;
    if (!$value$plusargs("case=%s", case_name)) begin
      $fatal(1, "control_tb: no +case given");
    end
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/control/vectors";
    end
    file = $fopen({directory, "/", case_name, ".count"}, "r");
    if (file == 0) begin
      $fatal(1, "control_tb: no vectors for %s", case_name);
    end
    void'($fscanf(file, "%d", cycles));
    $fclose(file);
    $readmemh({directory, "/", case_name, ".in.hex"}, input_vectors);
    $readmemh({directory, "/", case_name, ".out.hex"}, output_vectors);
    $display("control_tb: %s, %0d cycles", case_name, cycles);

    // compare every cycle just before its rising edge
    errors = 0;
    takeovers = 0;
    erased = 0;
    // start with the reset released, so the first vector gives a falling edge
    apply('0);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      apply(input_vectors[cycle]);
      #1;
      if (outputs !== output_vectors[cycle][66:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("control_tb: cycle %0d outputs %h, model %h, differing bits %h", cycle, outputs, output_vectors[cycle][66:0], outputs ^ output_vectors[cycle][66:0]);
        end
      end
      takeovers += int'(outputs[6]) + int'(outputs[33]);
      erased += int'(outputs[5]);
      if (cycle % 5000 == 4999) begin
        $display("control_tb: %s cycle %0d, %0d mismatches so far", case_name, cycle + 1, errors);
      end
    end

    $display("control_tb: %s, %0d takeovers, %0d erased samples, %0d mismatching cycles", case_name, takeovers, erased, errors);
    if (errors != 0) begin
      $fatal(1, "control_tb: %s FAIL", case_name);
    end
    $display("control_tb: %s PASS", case_name);
    $finish;
  end

endmodule
