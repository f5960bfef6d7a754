// Output FIFO unit testbench
`timescale 1ns / 1ps
module fifo_tb;

  localparam realtime DSP_PERIOD = 12.5;
  localparam realtime FEC_PERIOD = 10.0;
  localparam realtime RESET_LENGTH = 200.0;
  localparam int      OFFSETS = 8;
  localparam int      MAX_IDS = 1 << 18;

  // Symbol states in the scoreboard
  localparam byte OFFERED = 0;
  localparam byte WRITTEN = 1;
  localparam byte DROPPED = 2;
  localparam byte DELIVERED = 3;
  localparam byte FLUSHED = 4;

  logic        clk_dsp;
  logic        clk_fec;
  logic        rst_dsp_n;
  logic        rst_fec_n;
  logic        rst_dsp_sync_n;
  logic        rst_fec_sync_n;
  logic        symbol_drive;
  logic        symbol_valid;
  logic [11:0] symbol_i;
  logic [11:0] symbol_q;
  logic        symbol_erasure;
  logic        symbol_takeover;
  logic        symbol_transmitter;
  logic        symbol_lock;
  logic        fec_valid;
  logic        fec_ready;
  logic [31:0] fec_data;
  logic        symbol_dropped;

  // Reset synchronizers as at the top level
  hsa_reset_sync u_rst_dsp (
    .clk       (clk_dsp),
    .rst_in_n  (rst_dsp_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_dsp_sync_n)
  );

  hsa_reset_sync u_rst_fec (
    .clk       (clk_fec),
    .rst_in_n  (rst_fec_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_fec_sync_n)
  );

  // The main path's symbol valid is a flop under the clk_dsp reset
  assign symbol_valid = symbol_drive && rst_dsp_sync_n;

  hsa_output dut (
    .clk_dsp            (clk_dsp),
    .rst_dsp_n          (rst_dsp_sync_n),
    .clk_fec            (clk_fec),
    .rst_fec_n          (rst_fec_sync_n),
    .symbol_valid       (symbol_valid),
    .symbol_i           (symbol_i),
    .symbol_q           (symbol_q),
    .symbol_erasure     (symbol_erasure),
    .symbol_takeover    (symbol_takeover),
    .symbol_transmitter (symbol_transmitter),
    .symbol_lock        (symbol_lock),
    .fec_valid          (fec_valid),
    .fec_ready          (fec_ready),
    .fec_data           (fec_data),
    .symbol_dropped     (symbol_dropped)
  );

  // Scoreboard
  byte         state [MAX_IDS];
  logic [31:0] expected_word [MAX_IDS];
  int          next_id;
  int          pending_id;
  logic        pending_valid;
  int          last_delivered;
  logic [3:0]  sequence_count;
  int          written_since_clear;
  int          loads_since_reset;
  int          loads_history [4];
  logic        flush_pending;
  int          errors;
  int          delivered;
  int          dropped_full;
  int          dropped_reset;
  int          flushed;
  int          resets_dsp;
  int          resets_fec;
  int          resets_both;
  realtime     fec_edge_time;
  realtime     fec_reset_assert_time;
  realtime     fec_reset_release_time;
  real         symbol_rate;
  real         ready_rate;
  logic        traffic_on;
  realtime     fec_shift;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t ns: %s", $realtime, message);
    end
  endtask

  // Clocks, with the FEC phase moved between trials
  initial begin
    clk_dsp = 1'b0;
    forever #(DSP_PERIOD / 2) clk_dsp = ~clk_dsp;
  end

  initial begin
    clk_fec = 1'b0;
    #($urandom_range(9999) / 1000.0);
    forever begin
      if (fec_shift > 0) begin
        #(fec_shift);
        fec_shift = 0;
      end
      clk_fec = 1'b1;
      #(FEC_PERIOD / 2);
      clk_fec = 1'b0;
      #(FEC_PERIOD / 2);
    end
  end

  // Offer symbols after each falling edge
  always @(negedge clk_dsp) begin
    symbol_drive <= traffic_on && ($urandom_range(999) < symbol_rate * 1000);
    symbol_i <= next_id[23:12];
    symbol_q <= next_id[11:0];
    symbol_erasure <= $urandom_range(1);
    symbol_takeover <= $urandom_range(1);
    symbol_transmitter <= $urandom_range(1);
    symbol_lock <= $urandom_range(1);
  end

  // Write side, judged at each clk_dsp edge
  always @(posedge clk_dsp) begin
    // Check when the write side sees the FEC reset
    if (dut.u_fifo.read_in_reset === 1'b1) begin
      if (rst_fec_sync_n && $realtime - fec_reset_release_time > 3 * DSP_PERIOD + 0.01) begin
        fail("write side still in reset three cycles after the FEC release");
      end
      flush_pending = 1'b0;
    end else if (!rst_fec_sync_n && $realtime - fec_reset_assert_time > 3 * DSP_PERIOD + 0.01) begin
      fail("write side missed the FEC reset for three cycles");
    end

    // Settle the symbol caught at the previous edge
    if (pending_valid) begin
      if (symbol_dropped) begin
        state[pending_id] = DROPPED;
        if (dut.u_fifo.read_in_reset === 1'b1) begin
          dropped_reset++;
        end else if (written_since_clear - loads_history[3] >= 8) begin
          dropped_full++;
        end else begin
          fail($sformatf("symbol %0d dropped with %0d written and %0d read", pending_id,
                         written_since_clear, loads_history[3]));
        end
      end else if (flush_pending) begin
        state[pending_id] = FLUSHED;
        flushed++;
      end else begin
        state[pending_id] = WRITTEN;
        written_since_clear++;
      end
    end
    if (dut.u_fifo.read_in_reset === 1'b1) begin
      written_since_clear = 0;
    end

    // Catch this edge's symbol
    pending_valid = symbol_valid;
    pending_id = next_id;
    if (!rst_dsp_sync_n) begin
      sequence_count = '0;
    end else if (symbol_valid) begin
      expected_word[next_id] = {symbol_i, symbol_q, sequence_count, symbol_takeover, symbol_lock,
                                symbol_transmitter, symbol_erasure};
      state[next_id] = OFFERED;
      sequence_count = sequence_count + 1'b1;
      next_id++;
    end

    for (int age = 3; age > 0; age--) begin
      loads_history[age] = loads_history[age - 1];
    end
    loads_history[0] = loads_since_reset;
  end

  // FEC reset empties the FIFO
  always @(negedge rst_fec_n) begin
    fec_reset_assert_time = $realtime;
    flush_pending = 1'b1;
    for (int id = 1; id < next_id; id++) begin
      if (state[id] == WRITTEN) begin
        state[id] = FLUSHED;
        flushed++;
      end
    end
  end

  always @(posedge rst_fec_sync_n) begin
    fec_reset_release_time = $realtime;
  end

  always @(negedge rst_fec_sync_n) begin
    loads_since_reset = 0;
  end

  // FEC side, judged at each clk_fec edge
  always @(posedge clk_fec) begin
    logic        valid_before;
    logic        ready_before;
    logic [31:0] data_before;
    int          id;

    fec_edge_time = $realtime;
    valid_before = fec_valid;
    ready_before = fec_ready;
    data_before = fec_data;

    // Transfer
    if (valid_before && ready_before) begin
      id = {data_before[31:20], data_before[19:8]};
      if (id < 1 || id >= next_id) begin
        fail($sformatf("word %h was never offered", data_before));
      end else if (state[id] != WRITTEN) begin
        fail($sformatf("symbol %0d delivered in state %0d", id, state[id]));
      end else if (data_before !== expected_word[id]) begin
        fail($sformatf("symbol %0d delivered as %h, expected %h", id, data_before, expected_word[id]));
      end
      if (id <= last_delivered) begin
        fail($sformatf("symbol %0d delivered after %0d", id, last_delivered));
      end
      if (id >= 1 && id < next_id) begin
        state[id] = DELIVERED;
      end
      last_delivered = id;
      delivered++;
    end

    // An offered word stays until taken
    #0.5;
    if (rst_fec_sync_n && valid_before && !ready_before && (fec_valid !== 1'b1 || fec_data !== data_before)) begin
      fail("offered word withdrawn or changed without a transfer");
    end
    if (rst_fec_sync_n && fec_valid && (!valid_before || ready_before)) begin
      loads_since_reset++;
    end

    // Ready in runs, sometimes long enough to fill the FIFO
    fec_ready = $urandom_range(999) < ready_rate * 1000;
  end

  // FEC outputs move only at a clk_fec edge or a reset
  always @(fec_valid or fec_data) begin
    if (rst_fec_sync_n && $realtime != fec_edge_time) begin
      fail("FEC port changed between clk_fec edges");
    end
  end

  // Trials: reset kind by offset after a write, at random FEC phase
  initial begin
    int trials;
    int kind;
    int offset;
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("trials=%d", trials)) begin
      trials = 3 * OFFSETS * 4;
    end
    errors = 0;
    delivered = 0;
    dropped_full = 0;
    dropped_reset = 0;
    flushed = 0;
    resets_dsp = 0;
    resets_fec = 0;
    resets_both = 0;
    next_id = 1;
    last_delivered = 0;
    pending_valid = 1'b0;
    sequence_count = '0;
    written_since_clear = 0;
    loads_since_reset = 0;
    for (int age = 0; age < 4; age++) begin
      loads_history[age] = 0;
    end
    flush_pending = 1'b1;
    fec_shift = 0;
    fec_reset_assert_time = 0;
    fec_reset_release_time = 0;
    traffic_on = 1'b0;
    symbol_rate = 0.25;
    ready_rate = 1.0;
    fec_ready = 1'b1;
    rst_dsp_n = 1'b0;
    rst_fec_n = 1'b0;

    // Both resets at power-up
    #(RESET_LENGTH);
    rst_dsp_n = 1'b1;
    rst_fec_n = 1'b1;
    traffic_on = 1'b1;

    for (int trial = 0; trial < trials; trial++) begin
      kind = trial % 3;
      offset = (trial / 3) % OFFSETS;
      fec_shift = $urandom_range(9999) / 1000.0;
      symbol_rate = (trial % 5 == 0) ? 1.0 : ((trial % 2 == 0) ? 0.25 : 0.34);
      ready_rate = (trial % 4 == 0) ? 0.0 : ((trial % 4 == 1) ? 0.5 : 1.0);

      // Traffic from the state the last trial left
      repeat ($urandom_range(40, 160)) @(posedge clk_dsp);
      ready_rate = (trial % 3 == 0) ? 0.7 : 1.0;

      // Wait for a write, then the offset and a random fraction of a cycle
      do begin
        @(posedge clk_dsp);
      end while (!(pending_valid && !symbol_dropped));
      repeat (offset) @(posedge clk_dsp);
      #($urandom_range(12499) / 1000.0);

      if (kind == 0) begin
        rst_dsp_n = 1'b0;
        resets_dsp++;
      end else if (kind == 1) begin
        rst_fec_n = 1'b0;
        resets_fec++;
      end else begin
        rst_dsp_n = 1'b0;
        rst_fec_n = 1'b0;
        resets_both++;
      end
      #(RESET_LENGTH);
      rst_dsp_n = 1'b1;
      rst_fec_n = 1'b1;

      // Offer a symbol in the first cycle out of reset
      symbol_rate = 1.0;
      ready_rate = 1.0;
      repeat (8) @(posedge clk_dsp);
      if (trial % 10 == 0) begin
        $display("fifo: trial %0d of %0d, %0d delivered, %0d errors", trial, trials, delivered, errors);
      end
    end

    // Drain and look for lost words
    traffic_on = 1'b0;
    ready_rate = 1.0;
    repeat (60) @(posedge clk_dsp);
    for (int id = 1; id < next_id; id++) begin
      if (state[id] == WRITTEN || state[id] == OFFERED) begin
        fail($sformatf("symbol %0d lost in state %0d", id, state[id]));
      end
    end

    $display("fifo: %0d symbols offered, %0d delivered, %0d dropped at full, %0d dropped in FEC reset, %0d flushed",
             next_id - 1, delivered, dropped_full, dropped_reset, flushed);
    $display("fifo: resets %0d clk_dsp, %0d clk_fec, %0d both", resets_dsp, resets_fec, resets_both);
    if (errors == 0 && delivered > 0 && dropped_full > 0 && dropped_reset > 0) begin
      $display("PASS fifo");
    end else begin
      $display("FAIL fifo: %0d errors", errors);
    end
    $finish;
  end

endmodule
