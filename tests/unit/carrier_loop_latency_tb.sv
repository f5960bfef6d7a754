// Carrier loop latency of hsa_path
`timescale 1ns / 1ps

module carrier_loop_latency_tb;
  import hsa_pkg::*;

  localparam int LOOP_LIMIT = 13;
  localparam int SETTLE_SAMPLES = 300;
  localparam int QUIET_CYCLES = 200;
  localparam int TRIALS = 4;
  localparam int CYCLE_LIMIT = 4096;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  config_t                cfg;
  logic                   in_valid = 1'b0;
  logic [31:0]            in_word = '0;
  logic [INDEX_BITS-1:0]  in_index = '0;
  logic                   in_enable = 1'b1;
  logic                   in_erase = 1'b0;
  logic [STATE_WORDS-1:0] load_enable = '0;
  logic [STATE_BITS-1:0]  load_state = '0;
  logic                   mark_takeover = 1'b0;
  logic [STATE_BITS-1:0]  state;
  logic [STATE_BITS-1:0]  windback_state;
  logic                   lock;
  logic                   symbol_valid;
  logic [11:0]            symbol_i;
  logic [11:0]            symbol_q;
  logic                   symbol_erasure;
  logic                   symbol_takeover;
  logic                   sequence_error;

  hsa_path dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg             (cfg),
    .in_valid        (in_valid),
    .in_word         (in_word),
    .in_index        (in_index),
    .in_enable       (in_enable),
    .in_erase        (in_erase),
    .load_enable     (load_enable),
    .load_state      (load_state),
    .mark_takeover   (mark_takeover),
    .state           (state),
    .windback_state  (windback_state),
    .lock            (lock),
    .symbol_valid    (symbol_valid),
    .symbol_i        (symbol_i),
    .symbol_q        (symbol_q),
    .symbol_erasure  (symbol_erasure),
    .symbol_takeover (symbol_takeover),
    .sequence_error  (sequence_error)
  );

  always #6.25 clk = ~clk;

  function automatic void fail(input string message);
    $display("FAIL carrier loop latency: %s", message);
    $fatal(0);
  endfunction

  // per-cycle record, indexed by the cycle counted from the reset release
  int          cycle = 0;
  logic [31:0] phase_log [CYCLE_LIMIT];
  bit          output_log [CYCLE_LIMIT];
  logic [23:0] symbol_log [CYCLE_LIMIT];
  int          sample_cycle [CYCLE_LIMIT];

  always @(posedge clk) begin
    if (cycle < CYCLE_LIMIT) begin
      phase_log[cycle] = state[32*WORD_CARRIER_PHASE +: 32];
      output_log[cycle] = symbol_valid && !symbol_erasure;
      symbol_log[cycle] = {symbol_i, symbol_q};
    end
    cycle++;
  end

  // Use a constellation point that the slicer takes with zero phase error and an LMS error below
  // one LSB of its 8-bit cut, so the loops stay exactly at rest until the rotation.
  localparam int REST_I = 127;
  localparam int REST_Q = 128;

  task automatic run_trial(input int trial, input real degrees, input int parity, output int loop_cycles);
    int  sample = 0;
    int  step_sample;
    int  rotated_i;
    int  rotated_q;
    int  first_output;
    int  previous_output;
    int  entry_cycle;
    int  change_cycle;
    int  entry_early;
    int  entry_late;
    real angle = degrees * 3.14159265358979 / 180.0;

    // reset the path
    rst_n = 1'b0;
    in_valid = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;

    rotated_i = int'($floor(REST_I * $cos(angle) - REST_Q * $sin(angle) + 0.5));
    rotated_q = int'($floor(REST_I * $sin(angle) + REST_Q * $cos(angle) + 0.5));
    step_sample = SETTLE_SAMPLES + parity;
    $display("trial %0d: rotate by %0.1f degrees from sample %0d, (%0d, %0d) to (%0d, %0d)", trial, degrees,
             step_sample, REST_I, REST_Q, rotated_i, rotated_q);

    // feed one sample every two cycles
    while (cycle < CYCLE_LIMIT - 8) begin
      if (cycle[0] == 1'b0) begin
        sample_cycle[sample] = cycle;
        in_valid = 1'b1;
        in_word = (sample < step_sample) ? {12'(REST_I), 12'(REST_Q), 4'h0, 4'(sample)}
                                         : {12'(rotated_i), 12'(rotated_q), 4'h0, 4'(sample)};
        in_index = INDEX_BITS'(sample);
        sample++;
      end else begin
        in_valid = 1'b0;
      end
      @(negedge clk);
    end
    in_valid = 1'b0;

    // check the rest state
    for (int c = sample_cycle[step_sample] - QUIET_CYCLES; c <= sample_cycle[step_sample]; c++) begin
      if (phase_log[c] !== phase_log[sample_cycle[step_sample]])
        fail($sformatf("trial %0d: carrier phase moves before the rotation (cycle %0d, %08h)", trial, c, phase_log[c]));
    end

    // first output that shows the rotated cursor symbol
    previous_output = -1;
    for (int c = sample_cycle[step_sample]; c >= 0 && previous_output < 0; c--) if (output_log[c]) previous_output = c;
    if (previous_output < 0) fail($sformatf("trial %0d: no output before the rotation", trial));
    first_output = -1;
    for (int c = previous_output + 1; c < CYCLE_LIMIT && first_output < 0; c++) begin
      if (output_log[c]) begin
        if (symbol_log[c] != symbol_log[previous_output]) first_output = c;
        else previous_output = c;
      end
    end
    if (first_output < 0) fail($sformatf("trial %0d: no output shows the rotation", trial));

    // The output of cycle E + 4 holds the cursor, the symbol that entered one entry earlier.
    entry_cycle = previous_output - 4;

    // Cross-check with the front end, whose on-time symbol leaves 4 cycles after the sample behind it.
    entry_early = sample_cycle[step_sample + 1] + 5;
    entry_late = sample_cycle[step_sample + 2] + 5;
    if (entry_cycle != entry_early && entry_cycle != entry_late)
      fail($sformatf("trial %0d: rotated cursor symbol enters the derotator in cycle %0d by the outputs, but %0d or %0d by the inputs",
                     trial, entry_cycle, entry_early, entry_late));

    change_cycle = -1;
    for (int c = entry_cycle; c < CYCLE_LIMIT && change_cycle < 0; c++) begin
      if (phase_log[c] !== phase_log[entry_cycle]) change_cycle = c;
    end
    if (change_cycle < 0) fail($sformatf("trial %0d: the carrier phase never changes", trial));

    // The sine and cosine lookup takes one more cycle before an entering symbol uses the phase.
    loop_cycles = change_cycle - entry_cycle + 1;
    $display("trial %0d: cursor symbol enters in cycle %0d, first rotated output in cycle %0d, phase word %08h to %08h in cycle %0d",
             trial, entry_cycle, first_output, phase_log[entry_cycle], phase_log[change_cycle], change_cycle);
    $display("trial %0d: %0d cycles to the phase word, %0d cycles around the loop", trial, loop_cycles - 1, loop_cycles);
  endtask

  initial begin
    int loop_cycles;
    int worst = 0;
    real degrees [TRIALS] = '{20.0, -30.0, 25.0, -15.0};

    cfg = '0;
    cfg.enable = 1'b1;
    cfg.qam_order = 2'd0;
    cfg.gain = 12'h400;
    cfg.carrier_kp_shift = 5'd6;
    cfg.carrier_ki_shift = 5'd12;
    cfg.timing_kp_shift = 5'd8;
    cfg.timing_ki_shift = 5'd16;
    cfg.lms_shift = 5'd10;
    cfg.lock_threshold = 16'h0800;

    for (int trial = 0; trial < TRIALS; trial++) begin
      run_trial(trial, degrees[trial], trial % 2, loop_cycles);
      if (loop_cycles > worst) worst = loop_cycles;
    end

    $display("carrier loop latency %0d cycles (limit %0d)", worst, LOOP_LIMIT);
    if (worst > LOOP_LIMIT) fail($sformatf("carrier loop takes %0d cycles, above %0d", worst, LOOP_LIMIT));
    $display("PASS carrier loop latency");
    $finish;
  end

endmodule
