// Front-end unit testbench
module front_end_tb;
  import hsa_pkg::*;

  localparam int MAX_CYCLES = 400000;
  localparam int MAX_REPORTS = 10;

  // clock
  logic clk = 1'b0;

  always #6.25 clk = !clk;

  // stimulus and expected outputs, one line per cycle
  logic [103:0] stimulus [MAX_CYCLES];
  logic [163:0] expected [MAX_CYCLES];
  logic [31:0]  length [1];

  // inputs
  logic        rst_n;
  config_t     cfg;
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        sample_erase;
  logic        load_any;
  logic        load_phase_enable;
  logic        load_rate_enable;
  logic [31:0] load_phase;
  logic [31:0] load_rate;

  // outputs
  logic        step_valid;
  logic [1:0]  step_count;
  logic [9:0]  step_fraction;
  logic        step_on_time;
  logic        interpolant_valid;
  logic [11:0] interpolant_i;
  logic [11:0] interpolant_q;
  logic        interpolant_erase;
  logic        interpolant_on_time;
  logic        symbol_valid;
  logic [11:0] symbol_i;
  logic [11:0] symbol_q;
  logic        symbol_erase;
  logic [31:0] timing_phase;
  logic [31:0] timing_rate;
  logic [31:0] windback_timing_phase;

  hsa_farrow u_farrow (
    .clk                 (clk),
    .rst_n               (rst_n),
    .sample_valid        (sample_valid),
    .sample_i            (sample_i),
    .sample_q            (sample_q),
    .sample_erase        (sample_erase),
    .load_any            (load_any),
    .step_valid          (step_valid),
    .step_count          (step_count),
    .step_fraction       (step_fraction),
    .step_on_time        (step_on_time),
    .interpolant_valid   (interpolant_valid),
    .interpolant_i       (interpolant_i),
    .interpolant_q       (interpolant_q),
    .interpolant_erase   (interpolant_erase),
    .interpolant_on_time (interpolant_on_time)
  );

  hsa_gardner u_gardner (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .cfg                   (cfg),
    .sample_valid          (sample_valid),
    .load_any              (load_any),
    .load_phase_enable     (load_phase_enable),
    .load_rate_enable      (load_rate_enable),
    .load_phase            (load_phase),
    .load_rate             (load_rate),
    .interpolant_valid     (interpolant_valid),
    .interpolant_i         (interpolant_i),
    .interpolant_q         (interpolant_q),
    .interpolant_erase     (interpolant_erase),
    .interpolant_on_time   (interpolant_on_time),
    .step_valid            (step_valid),
    .step_count            (step_count),
    .step_fraction         (step_fraction),
    .step_on_time          (step_on_time),
    .symbol_valid          (symbol_valid),
    .symbol_i              (symbol_i),
    .symbol_q              (symbol_q),
    .symbol_erase          (symbol_erase),
    .timing_phase          (timing_phase),
    .timing_rate           (timing_rate),
    .windback_timing_phase (windback_timing_phase)
  );

  logic [163:0] observed;

  assign observed = {1'b0,
                     step_valid, step_count, step_fraction, step_on_time,
                     interpolant_valid, interpolant_i, interpolant_q, interpolant_erase, interpolant_on_time,
                     symbol_valid, symbol_i, symbol_q, symbol_erase,
                     timing_phase, timing_rate, windback_timing_phase};

  // apply one line of stimulus
  task automatic apply(input logic [103:0] line);
    cfg = '0;
    {rst_n, sample_valid, sample_erase, load_any, load_phase_enable, load_rate_enable,
     cfg.timing_kp_shift, cfg.timing_ki_shift, sample_i, sample_q, load_phase, load_rate} = line;
  endtask

  string folder;
  int    cycles;
  int    errors;
  int    symbols;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("BENCH FAIL: no +vectors=FOLDER given");
      $finish;
    end
    $readmemh({folder, "/length.hex"}, length);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    cycles = int'(length[0]);
    if (cycles <= 0 || cycles > MAX_CYCLES) begin
      $display("BENCH FAIL: bad length %0d in %s", cycles, folder);
      $finish;
    end
    $display("front_end_tb: %0d cycles from %s", cycles, folder);

    // Compare every output in every cycle, after the inputs settle
    errors = 0;
    symbols = 0;
    apply(stimulus[0]);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      apply(stimulus[cycle]);
      #1;
      if (observed !== expected[cycle]) begin
        errors++;
        if (errors <= MAX_REPORTS) begin
          $display("cycle %0d: observed %h", cycle, observed);
          $display("cycle %0d: expected %h", cycle, expected[cycle]);
        end
      end
      if (symbol_valid) begin
        symbols++;
      end
      if (cycle % 50000 == 49999) begin
        $display("front_end_tb: %0d cycles, %0d symbols, %0d mismatches", cycle + 1, symbols, errors);
      end
    end

    $display("front_end_tb: %0d cycles, %0d symbols, %0d mismatches", cycles, symbols, errors);
    if (errors == 0 && symbols > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #(12.5 * (MAX_CYCLES + 100));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
