// Path unit testbench
module path_tb
  import hsa_pkg::*;
;

  logic                   clk;
  logic                   rst_n;
  config_t                cfg;
  logic                   in_valid;
  logic [31:0]            in_word;
  logic                   in_enable;
  logic                   in_erase;
  logic [STATE_WORDS-1:0] load_enable;
  logic [STATE_BITS-1:0]  load_state;
  logic                   mark_takeover;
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
    .in_index        ('0),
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

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Measure the carrier loop on the RTL
  int cycle;
  int entries[$];
  int update_cycle;
  int update_entry;
  int latency_count;
  int latency_min;
  int latency_max;
  logic [11:0] last_sine;
  logic [11:0] last_cosine;

  // A loop update in cycle U belongs to the output of the symbol that entered in U - 6.
  // Its cursor entered one entry earlier, and the update is seen when the sine and cosine
  // register changes without a phase advance of its own.
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.enter) begin
        entries.push_back(cycle);
        if (entries.size() > 8) begin
          void'(entries.pop_front());
        end
      end
      if (update_cycle >= 0 && cycle == update_cycle + 2 &&
          (dut.u_derotator.sine != last_sine || dut.u_derotator.cosine != last_cosine)) begin
        if (update_entry >= 0) begin
          latency_count++;
          if (cycle - update_entry < latency_min) begin
            latency_min = cycle - update_entry;
          end
          if (cycle - update_entry > latency_max) begin
            latency_max = cycle - update_entry;
          end
        end
      end
      if (dut.u_carrier.update && !dut.enter && cycle >= 1) begin
        update_cycle = cycle;
        update_entry = nominal_cursor_entry(cycle - 6);
      end
      last_sine = dut.u_derotator.sine;
      last_cosine = dut.u_derotator.cosine;
    end
  end

  // Return the cursor's entry when it came exactly four cycles before the given entry
  function automatic int nominal_cursor_entry(input int entry);
    for (int index = 1; index < entries.size(); index++) begin
      if (entries[index] == entry) begin
        return (entries[index-1] == entry - 4) ? entries[index-1] : -1;
      end
    end
    return -1;
  endfunction

  // Run the case
  int    stimulus;
  int    expected;
  int    count;
  int    errors;
  int    symbols;
  int    erased;
  string name;
  string stimulus_path;
  string expected_path;

  initial begin
    logic [31:0] field [8];
    logic [31:0] word;
    logic [31:0] reset_request;
    logic [31:0] want [7];

    if (!$value$plusargs("case=%s", name)) begin
      $fatal(1, "path_tb: +case=NAME missing");
    end
    stimulus_path = {"build/path/cases/", name, "/stimulus.txt"};
    expected_path = {"build/path/cases/", name, "/expected.txt"};
    stimulus = $fopen(stimulus_path, "r");
    expected = $fopen(expected_path, "r");
    if (stimulus == 0 || expected == 0) begin
      $fatal(1, "path_tb: cannot open the files of case %s", name);
    end

    cfg = '0;
    count = $fscanf(stimulus, "%h %h %h %h %h %h %h %h", field[0], field[1], field[2], field[3],
                    field[4], field[5], field[6], field[7]);
    cfg.qam_order = field[0][1:0];
    cfg.carrier_kp_shift = field[1][4:0];
    cfg.carrier_ki_shift = field[2][4:0];
    cfg.timing_kp_shift = field[3][4:0];
    cfg.timing_ki_shift = field[4][4:0];
    cfg.lms_shift = field[5][4:0];
    cfg.lock_threshold = field[6][15:0];
    $display("path_tb: case %s, %0d cycles", name, field[7]);

    rst_n = 1'b0;
    in_valid = 1'b0;
    in_word = '0;
    in_enable = 1'b0;
    in_erase = 1'b0;
    load_enable = '0;
    load_state = '0;
    mark_takeover = 1'b0;
    update_cycle = -1;
    update_entry = -1;
    latency_min = 1000;
    latency_max = 0;
    repeat (4) @(negedge clk);

    for (cycle = 0; cycle < int'(field[7]); cycle++) begin
      @(negedge clk);

      // Apply the inputs of this cycle
      count = $fscanf(stimulus, "%h %h %h %h %h %h %h", reset_request, in_valid, in_enable,
                      in_erase, in_word, load_enable, mark_takeover);
      if (count != 7) begin
        $fatal(1, "path_tb: stimulus ends at cycle %0d", cycle);
      end
      rst_n = !reset_request[0];
      if (load_enable != '0) begin
        for (int index = 0; index < STATE_WORDS; index++) begin
          count = $fscanf(stimulus, "%h", word);
          load_state[32*index +: 32] = word;
        end
      end
      #1;

      // Compare the outputs with the model
      count = $fscanf(expected, "%h %h %h %h %h %h %h", want[0], want[1], want[2], want[3],
                      want[4], want[5], want[6]);
      check(cycle, "symbol_valid", 32'(symbol_valid), want[0]);
      if (want[0][0]) begin
        check(cycle, "symbol_i", 32'(symbol_i), want[1]);
        check(cycle, "symbol_q", 32'(symbol_q), want[2]);
        check(cycle, "symbol_erasure", 32'(symbol_erasure), want[3]);
        check(cycle, "symbol_takeover", 32'(symbol_takeover), want[4]);
        symbols++;
        erased += int'(symbol_erasure);
      end
      check(cycle, "lock", 32'(lock), want[5]);
      check(cycle, "sequence_error", 32'(sequence_error), want[6]);
      for (int index = 0; index < STATE_WORDS; index++) begin
        count = $fscanf(expected, "%h", word);
        check(cycle, $sformatf("state word %0d", index), state[32*index +: 32], word);
      end
      for (int index = 0; index < STATE_WORDS; index++) begin
        count = $fscanf(expected, "%h", word);
        check(cycle, $sformatf("windback word %0d", index), windback_state[32*index +: 32], word);
      end

      if (cycle % 5000 == 4999) begin
        $display("path_tb: cycle %0d, %0d symbols, %0d mismatches", cycle + 1, symbols, errors);
      end
      if (errors > 20) begin
        $fatal(1, "path_tb: case %s stopped after %0d mismatches", name, errors);
      end
    end

    $display("path_tb: %0d symbols, %0d erased", symbols, erased);
    if (latency_count > 0) begin
      $display("path_tb: carrier loop latency %0d to %0d cycles over %0d updates at the nominal spacing",
               latency_min, latency_max, latency_count);
    end else begin
      $display("path_tb: carrier loop latency not seen");
    end
    if (errors == 0) begin
      $display("path_tb: PASS %s", name);
    end else begin
      $display("path_tb: FAIL %s, %0d mismatches", name, errors);
    end
    $finish;
  end

  task automatic check(input int at, input string what, input logic [31:0] got,
                       input logic [31:0] want);
    if (got !== want) begin
      errors++;
      $display("path_tb: cycle %0d %s is %h, model %h", at, what, got, want);
    end
  endtask

endmodule
