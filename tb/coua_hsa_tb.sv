// COUA-HSA top-level testbench
`timescale 1ns / 1ps

module coua_hsa_tb;
  import hsa_pkg::*;

  localparam int SAMPLE_LIMIT = 131072;
  localparam int HOST_LIMIT = 4096;
  localparam int FEC_LIMIT = 65536;
  localparam int RESPONSE_LIMIT = 4096;
  localparam int COUNT_WORDS = 12;
  localparam int TRUTH_LIMIT = 65536;
  localparam int START_RESET_CYCLES = 20;
  localparam int RESET_CYCLES = 16;
  localparam int RESET_GRACE_CYCLES = 4;
  localparam int RESPONSE_LATENCY = 2;

  // host packets
  localparam logic [3:0] OPCODE_WRITE = 4'h1;
  localparam logic [3:0] OPCODE_READ = 4'h2;
  localparam logic [3:0] OPCODE_NOTICE = 4'h3;

  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_COUNTER_CLEAR = 8'h01;
  localparam logic [7:0] REG_GAIN = 8'h02;
  localparam logic [7:0] REG_DETECT_THRESHOLD = 8'h03;
  localparam logic [7:0] REG_NOTICE_WINDOW = 8'h04;
  localparam logic [7:0] REG_CARRIER_LOOP = 8'h05;
  localparam logic [7:0] REG_TIMING_LOOP = 8'h06;
  localparam logic [7:0] REG_LMS = 8'h07;
  localparam logic [7:0] REG_LOCK_THRESHOLD = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_MAIN_FREQUENCY = 8'h11;
  localparam logic [7:0] REG_MAIN_TIMING_RATE = 8'h12;
  localparam logic [7:0] REG_RECORD_ADDRESS = 8'h18;
  localparam logic [7:0] REG_RECORD_DATA = 8'h19;
  localparam logic [7:0] REG_SAMPLE_DROPPED = 8'h20;
  localparam logic [7:0] REG_SYMBOL_DROPPED = 8'h21;
  localparam logic [7:0] REG_EVENT_IGNORED = 8'h22;
  localparam logic [7:0] REG_TAKEOVER_DONE = 8'h23;
  localparam logic [7:0] REG_TAKEOVER_FAILED = 8'h24;
  localparam logic [7:0] REG_TAKEOVER_CANCELLED = 8'h25;
  localparam logic [7:0] REG_SEQUENCE_ERROR = 8'h26;
  localparam logic [7:0] REG_MALFORMED_PACKETS = 8'h27;

  // pins
  logic                   clk_dsp = 1'b0;
  logic                   clk_fec = 1'b0;
  logic                   rst_dsp_n = 1'b1;
  logic                   rst_fec_n = 1'b1;
  logic                   smp_valid = 1'b0;
  logic [11:0]            smp_i = '0;
  logic [11:0]            smp_q = '0;
  logic                   host_cmd_valid = 1'b0;
  logic                   host_cmd_ready;
  logic [31:0]            host_cmd_data = '0;
  logic                   host_rsp_valid;
  logic                   host_rsp_ready = 1'b1;
  logic [31:0]            host_rsp_data;
  logic                   fec_valid;
  logic                   fec_ready = 1'b1;
  logic [31:0]            fec_data;
  logic                   scan_en = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  coua_hsa dut (
    .clk_dsp        (clk_dsp),
    .clk_fec        (clk_fec),
    .rst_dsp_n      (rst_dsp_n),
    .rst_fec_n      (rst_fec_n),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .host_cmd_valid (host_cmd_valid),
    .host_cmd_ready (host_cmd_ready),
    .host_cmd_data  (host_cmd_data),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_data  (host_rsp_data),
    .fec_valid      (fec_valid),
    .fec_ready      (fec_ready),
    .fec_data       (fec_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string test_name = "";
  real   dsp_period_ns = 12.5;
  real   fec_period_ns = 10.0;
  real   fec_phase_ns = 0.0;
  bit    finished = 1'b0;

  function automatic void fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s: %s", test_name, message);
      $fatal(0);
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // cycle bookkeeping
  longint dsp_edges = 0;
  longint origin_edge = 0;
  longint release_cycle = -1000;

  function automatic longint upcoming_cycle();
    return dsp_edges - origin_edge;
  endfunction

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk_dsp);
  endtask

  task automatic wait_until_cycle(input longint cycle);
    while (upcoming_cycle() < cycle) @(negedge clk_dsp);
  endtask

  // reset pins
  task automatic hold_reset_dsp(input int cycles);
    @(negedge clk_dsp);
    #(dsp_period_ns / 8.0);
    rst_dsp_n = 1'b0;
    repeat (cycles) @(negedge clk_dsp);
    #(dsp_period_ns / 8.0);
    rst_dsp_n = 1'b1;
    release_cycle = upcoming_cycle();
  endtask

  int words_at_reset = 0;

  task automatic hold_reset_fec(input real delay_ns, input real length_ns);
    #(delay_ns);
    rst_fec_n = 1'b0;
    words_at_reset = fec_taken;
    #(length_ns);
    rst_fec_n = 1'b1;
  endtask

  // Take the longer of 16 cycles of each clock, because both synchronizers must see the reset.
  function automatic real minimum_reset_ns();
    real dsp_ns = RESET_CYCLES * dsp_period_ns;
    real fec_ns = RESET_CYCLES * fec_period_ns;
    return (dsp_ns > fec_ns) ? dsp_ns : fec_ns;
  endfunction

  function automatic int minimum_reset_cycles();
    return int'($ceil(minimum_reset_ns() / dsp_period_ns));
  endfunction

  // start both domains
  bit reset_done = 1'b0;

  // Assert the resets a few cycles after power-up rather than at time 0, because an asynchronous
  // reset in simulation needs a falling edge to reach the flops behind a closed clock gate.
  task automatic start_reset();
    repeat (4) @(negedge clk_dsp);
    #(dsp_period_ns / 8.0);
    rst_dsp_n = 1'b0;
    rst_fec_n = 1'b0;
    repeat (START_RESET_CYCLES) @(negedge clk_dsp);
    origin_edge = dsp_edges;
    #(dsp_period_ns / 8.0);
    rst_dsp_n = 1'b1;
    rst_fec_n = 1'b1;
    release_cycle = 0;
    reset_done = 1'b1;
  endtask

  // case files
  logic [39:0] sample_memory [SAMPLE_LIMIT];
  logic [63:0] host_memory [HOST_LIMIT];
  logic [31:0] fec_memory [FEC_LIMIT];
  logic [31:0] response_memory [RESPONSE_LIMIT];
  logic [31:0] count_memory [COUNT_WORDS];
  logic [15:0] truth_memory [TRUTH_LIMIT];

  bit     case_mode = 1'b0;
  int     sample_total = 0;
  int     host_total = 0;
  int     fec_total = 0;
  int     response_total = 0;
  longint start_cycle = 0;
  longint total_cycles = 0;
  longint case_reset_at = 0;
  int     case_reset_length = 0;
  int     latency_sample = 0;
  int     latency_word = 0;
  int     truth_total = 0;
  int     truth_level = 0;

  function automatic bit file_exists(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string directory = {"tests/cases/", name, "/"};
    string names[5] = '{"counts.hex", "samples.hex", "host.hex", "expect_fec.hex", "expect_rsp.hex"};

    foreach (names[k]) begin
      if (!file_exists({directory, names[k]})) fail($sformatf("case file %s%s is missing", directory, names[k]));
    end

    foreach (count_memory[k]) count_memory[k] = '0;
    $readmemh({directory, "counts.hex"}, count_memory);
    sample_total = int'(count_memory[0]);
    host_total = int'(count_memory[1]);
    fec_total = int'(count_memory[2]);
    response_total = int'(count_memory[3]);
    start_cycle = longint'(count_memory[4]);
    total_cycles = longint'(count_memory[5]);
    case_reset_at = longint'(count_memory[6]);
    case_reset_length = int'(count_memory[7]);
    latency_sample = int'(count_memory[8]);
    latency_word = int'(count_memory[9]);
    truth_total = int'(count_memory[10]);
    truth_level = int'(count_memory[11]);

    if (sample_total > SAMPLE_LIMIT || host_total > HOST_LIMIT || fec_total > FEC_LIMIT || response_total > RESPONSE_LIMIT)
      fail($sformatf("case %s is larger than the bench arrays", name));
    if (start_cycle < 1) fail($sformatf("case %s starts in cycle %0d, the bench needs at least 1", name, start_cycle));
    if (total_cycles < 2 * sample_total)
      fail($sformatf("case %s runs %0d cycles, fewer than its samples need", name, total_cycles));

    if (sample_total > 0) $readmemh({directory, "samples.hex"}, sample_memory, 0, sample_total - 1);
    if (host_total > 0) $readmemh({directory, "host.hex"}, host_memory, 0, host_total - 1);
    if (fec_total > 0) $readmemh({directory, "expect_fec.hex"}, fec_memory, 0, fec_total - 1);
    if (response_total > 0) $readmemh({directory, "expect_rsp.hex"}, response_memory, 0, response_total - 1);

    // far end's own symbols
    if (truth_total > TRUTH_LIMIT) fail($sformatf("case %s has more far-end symbols than the bench array", name));
    if (truth_total > 0) begin
      if (!file_exists({directory, "truth.hex"})) fail($sformatf("case file %struth.hex is missing", directory));
      if (truth_level < 1 || truth_level > 15) fail($sformatf("case %s gives level %0d for the slicer", name, truth_level));
      $readmemh({directory, "truth.hex"}, truth_memory, 0, truth_total - 1);
    end
    note($sformatf("case %s: %0d samples, %0d host words, %0d FEC words, %0d responses, %0d cycles",
                   name, sample_total, host_total, fec_total, response_total, total_cycles));
  endtask

  // sample source
  bit          synth_on = 1'b0;
  int          synth_zero_left = 0;
  int          synth_level = 128;
  longint      synth_hold_until = 0;
  int          extra_requested = 0;
  int          extra_sent = 0;
  longint      samples_sent = 0;
  real         first_nonzero_ns = -1.0;
  bit          last_was_sample = 1'b0;
  logic [31:0] symbol_lfsr = 32'h1ACE_B00C;
  int          symbol_now_i = 0;
  int          symbol_now_q = 0;
  int          symbol_next_i = 0;
  int          symbol_next_q = 0;
  bit          midpoint_due = 1'b0;

  function automatic void advance_symbol();
    symbol_lfsr = {symbol_lfsr[30:0], symbol_lfsr[31] ^ symbol_lfsr[21] ^ symbol_lfsr[1] ^ symbol_lfsr[0]};
    symbol_now_i = symbol_next_i;
    symbol_now_q = symbol_next_q;
    symbol_next_i = symbol_lfsr[0] ? synth_level : -synth_level;
    symbol_next_q = symbol_lfsr[1] ? synth_level : -synth_level;
  endfunction

  // Send QPSK at two samples per symbol, with each mid-point sample halfway between its neighbours,
  // so that the directed runs need no channel model.
  function automatic void drive_synth_sample(input longint cycle);
    int value_i;
    int value_q;

    if (cycle < synth_hold_until) begin
      value_i = 0;
      value_q = 0;
      midpoint_due = 1'b0;
    end else if (midpoint_due) begin
      value_i = (symbol_now_i + symbol_next_i) / 2;
      value_q = (symbol_now_q + symbol_next_q) / 2;
      advance_symbol();
      midpoint_due = 1'b0;
    end else begin
      value_i = symbol_now_i;
      value_q = symbol_now_q;
      midpoint_due = 1'b1;
    end

    if (synth_zero_left > 0) begin
      value_i = 0;
      value_q = 0;
      synth_zero_left--;
    end
    if (first_nonzero_ns < 0.0 && (value_i != 0 || value_q != 0)) first_nonzero_ns = (real'(dsp_edges) + 0.5) * dsp_period_ns;

    smp_valid = 1'b1;
    smp_i = 12'(value_i);
    smp_q = 12'(value_q);
    samples_sent++;
  endfunction

  // Restart the symbol grid on an even cycle after a clk_dsp reset, so that every refill starts alike.
  task automatic restart_synth();
    longint first = release_cycle + 2;
    if (first[0]) first++;
    synth_hold_until = first;
  endtask

  // drive samples and case host words
  int     host_next = 0;
  int     host_handshakes = 0;
  longint host_presented_cycle = 0;
  bit     response_random = 1'b0;
  int     case_sample = 0;
  longint case_sample_cycle = 0;
  real    latency_sample_ns = -1.0;

  always @(negedge clk_dsp) begin
    longint cycle;
    longint relative;

    cycle = upcoming_cycle();
    relative = cycle - start_cycle;

    // Case samples come two cycles apart, plus the extra cycles in bits 39:24 of the later sample.
    smp_valid = 1'b0;
    if (case_mode && reset_done) begin
      if (case_sample < sample_total && relative == case_sample_cycle + longint'(sample_memory[case_sample][39:24])) begin
        smp_valid = 1'b1;
        smp_i = sample_memory[case_sample][23:12];
        smp_q = sample_memory[case_sample][11:0];
        if (case_sample == latency_sample) latency_sample_ns = (real'(dsp_edges) + 0.5) * dsp_period_ns;
        case_sample++;
        case_sample_cycle = relative + 2;
      end
    end else if (synth_on) begin
      if (cycle[0] == 1'b0) begin
        drive_synth_sample(cycle);
      end else if (extra_requested > extra_sent && last_was_sample && rst_dsp_n) begin
        smp_valid = 1'b1;
        extra_sent++;
      end
    end
    last_was_sample = smp_valid;

    // case host words
    if (case_mode && reset_done) begin
      if (host_cmd_valid && host_handshakes > host_next) begin
        host_cmd_valid = 1'b0;
        host_next++;
      end
      if (!host_cmd_valid && host_next < host_total && longint'(host_memory[host_next][63:32]) <= relative) begin
        host_cmd_valid = 1'b1;
        host_cmd_data = host_memory[host_next][31:0];
        host_presented_cycle = relative;
      end
    end

    // response back-pressure
    if (response_random) host_rsp_ready = ($urandom_range(99) < 40);
  end

  // host side checks
  logic [31:0] responses[$];
  logic [7:0]  read_addresses[$];
  logic [31:0] last_read[logic [7:0]];
  bit          data_word_due = 1'b0;
  int          responses_taken = 0;
  longint      header_taken_cycle = 0;
  longint      response_taken_cycle = 0;
  bit          host_rsp_held = 1'b0;
  bit          response_just_taken = 1'b0;
  logic [31:0] host_rsp_last = '0;
  logic [31:0] status_reads[$];
  longint      status_cycles[$];

  // The bench's own count of written samples. A sample taken at an edge is written if the CONTROL
  // data words taken at earlier edges left enable set, because a write acts from the cycle after
  // its execution edge and the input stage acts on a sample in the cycle after it is taken.
  logic [7:0]  data_address = '0;
  bit          enable_seen = 1'b0;
  bit          sample_taken_last = 1'b0;
  int          samples_written = 0;
  longint      written_cycle = -1;
  logic [31:0] control_values[$];
  longint      control_cycles[$];
  int          control_written[$];
  longint      control_last_sample[$];

  // Written samples that the switch control has counted in the cycle in which a CONTROL request
  // acts. A sample taken at edge t is written in cycle t + 4 and counted in sample_time from cycle
  // t + 5 (the input stage's write register), and a data word taken at edge n raises init_request
  // in cycle n + 2 (the host interface's WRITE timing), so the control has counted the samples
  // taken up to edge n - 3. written_before[k] holds the count of samples taken up to k + 1 edges ago.
  int          written_before[3] = '{0, 0, 0};
  int          control_counted[$];
  logic [8:0]  record_address = '0;
  int          record_pending[$];
  logic [7:0]  response_registers[$];
  int          response_record_words[$];
  longint      response_cycles[$];

  always @(posedge clk_dsp) begin
    longint     cycle;
    logic [7:0] address;

    cycle = dsp_edges - origin_edge;
    dsp_edges++;

    // count written samples, keeping the spacing rule
    written_before[2] = written_before[1];
    written_before[1] = written_before[0];
    written_before[0] = samples_written;
    if (!rst_dsp_n) begin
      enable_seen = 1'b0;
      sample_taken_last = 1'b0;
    end else begin
      if (smp_valid && enable_seen && !sample_taken_last) begin
        samples_written++;
        written_cycle = cycle;
      end
      sample_taken_last = smp_valid && enable_seen && !sample_taken_last;
    end

    if (!rst_dsp_n) begin
      if (host_cmd_ready !== 1'b0) fail($sformatf("host_cmd_ready is %b during the clk_dsp reset", host_cmd_ready));
      if (host_rsp_valid !== 1'b0) fail($sformatf("host_rsp_valid is %b during the clk_dsp reset", host_rsp_valid));
    end else if (reset_done && cycle > release_cycle + 2) begin
      if ($isunknown({host_cmd_ready, host_rsp_valid, scan_out})) fail("a host control output is unknown after reset");
      if (host_rsp_valid && $isunknown(host_rsp_data)) fail("host_rsp_data is unknown while host_rsp_valid is high");
      if (host_rsp_valid && host_cmd_ready) fail("host_cmd_ready is high while a response waits");
      if (response_just_taken && host_cmd_ready) fail("host_cmd_ready is high in the cycle after a response was taken");
    end
    response_just_taken = reset_done && rst_dsp_n && host_rsp_valid && host_rsp_ready;

    // hold a response until taken
    if (reset_done && rst_dsp_n && host_rsp_held) begin
      if (!host_rsp_valid) fail("host_rsp_valid fell before the response was taken");
      else if (host_rsp_data !== host_rsp_last)
        fail($sformatf("host_rsp_data changed from %08h to %08h before it was taken", host_rsp_last, host_rsp_data));
    end
    host_rsp_held = reset_done && rst_dsp_n && host_rsp_valid && !host_rsp_ready;
    host_rsp_last = host_rsp_data;

    if (reset_done && rst_dsp_n && host_rsp_valid && host_rsp_ready) begin
      if (read_addresses.size() == 0) begin
        fail($sformatf("response %08h with no READ outstanding", host_rsp_data));
      end else begin
        address = read_addresses.pop_front();
        last_read[address] = host_rsp_data;
        response_registers.push_back(address);
        response_cycles.push_back(cycle);
        response_record_words.push_back((address == REG_RECORD_DATA) ? record_pending.pop_front() : -1);

        // keep every STATUS value for the quadrant poll
        if (address == REG_STATUS) begin
          status_reads.push_back(host_rsp_data);
          status_cycles.push_back(cycle);
        end
      end
      if (case_mode) begin
        if (responses_taken >= response_total)
          fail($sformatf("extra host response %0d: %08h", responses_taken, host_rsp_data));
        else if (host_rsp_data !== response_memory[responses_taken])
          fail($sformatf("host response %0d: got %08h, expected %08h", responses_taken, host_rsp_data,
                         response_memory[responses_taken]));
      end
      responses.push_back(host_rsp_data);
      responses_taken++;
      response_taken_cycle = cycle;
    end

    if (reset_done && rst_dsp_n && host_cmd_valid && host_cmd_ready) begin
      host_handshakes++;
      header_taken_cycle = cycle;

      // parse the packet to know which register each response holds
      if (data_word_due) begin
        data_word_due = 1'b0;
        if (data_address == REG_RECORD_ADDRESS) record_address = {host_cmd_data[8], 3'b000, host_cmd_data[4:0]};
        if (data_address == REG_CONTROL) begin
          control_values.push_back(host_cmd_data);
          control_cycles.push_back(cycle);
          control_written.push_back(samples_written);
          control_counted.push_back(written_before[2]);
          control_last_sample.push_back(written_cycle);
          enable_seen = host_cmd_data[0];
        end
      end else if (host_cmd_data[27:8] == '0) begin
        data_address = host_cmd_data[7:0];
        if (host_cmd_data[31:28] == OPCODE_WRITE) data_word_due = 1'b1;
        if (host_cmd_data[31:28] == OPCODE_READ) read_addresses.push_back(host_cmd_data[7:0]);
        if (host_cmd_data[31:28] == OPCODE_READ && host_cmd_data[7:0] == REG_RECORD_DATA)
          record_pending.push_back(int'(record_address));
      end
    end

    // The scheduled cycle must find the port ready, except just after a reset release.
    if (case_mode && host_cmd_valid && !host_cmd_ready && cycle - start_cycle == host_presented_cycle
        && cycle > release_cycle + RESET_GRACE_CYCLES)
      fail($sformatf("host word %0d (%08h) found host_cmd_ready low in its cycle %0d", host_next, host_cmd_data,
                     host_presented_cycle));
  end

  // FEC side checks
  logic [31:0] fec_words[$];
  real         fec_times[$];
  int          fec_taken = 0;
  bit          fec_held = 1'b0;
  logic [31:0] fec_last = '0;
  bit          fec_reset_since_edge = 1'b0;
  bit          backpressure_on = 1'b0;
  int          backpressure_percent = 0;
  bit          fec_ready_forced_low = 1'b0;

  always @(negedge rst_fec_n) begin
    fec_reset_since_edge = 1'b1;
    #0.001;
    if (fec_valid !== 1'b0) fail("fec_valid did not fall at once when rst_fec_n was asserted");
  end

  always @(negedge rst_dsp_n) begin
    read_addresses.delete();
    record_pending.delete();
    record_address = '0;
    data_word_due = 1'b0;
    #0.001;
    if (host_cmd_ready !== 1'b0) fail("host_cmd_ready did not fall at once when rst_dsp_n was asserted");
    if (host_rsp_valid !== 1'b0) fail("host_rsp_valid did not fall at once when rst_dsp_n was asserted");
  end

  always @(negedge clk_fec) begin
    if (fec_ready_forced_low) fec_ready = 1'b0;
    else if (backpressure_on) fec_ready = ($urandom_range(99) >= backpressure_percent);
    else fec_ready = 1'b1;
  end

  always @(posedge clk_fec) begin
    if (!rst_fec_n) begin
      if (fec_valid !== 1'b0) fail($sformatf("fec_valid is %b during the clk_fec reset", fec_valid));
    end else if (reset_done && !fec_reset_since_edge) begin
      if ($isunknown(fec_valid)) fail("fec_valid is unknown after reset");
      if (fec_valid && $isunknown(fec_data)) fail("fec_data is unknown while fec_valid is high");

      // An offered word stays until taken, except when rst_fec_n clears it.
      if (fec_held) begin
        if (!fec_valid) fail($sformatf("fec_valid fell without a transfer after word %0d", fec_taken));
        else if (fec_data !== fec_last)
          fail($sformatf("fec_data changed from %08h to %08h without a transfer", fec_last, fec_data));
      end
    end
    fec_held = reset_done && rst_fec_n && fec_valid && !fec_ready;
    fec_last = fec_data;
    fec_reset_since_edge = !rst_fec_n;

    if (reset_done && rst_fec_n && fec_valid && fec_ready) begin
      if (case_mode) begin
        if (fec_taken >= fec_total)
          fail($sformatf("extra FEC word %0d: %08h", fec_taken, fec_data));
        else if (fec_data !== fec_memory[fec_taken])
          fail($sformatf("FEC word %0d: got %08h, expected %08h (got I %0d Q %0d flags %02h, expected I %0d Q %0d flags %02h)",
                         fec_taken, fec_data, fec_memory[fec_taken],
                         $signed(fec_data[31:20]), $signed(fec_data[19:8]), fec_data[7:0],
                         $signed(fec_memory[fec_taken][31:20]), $signed(fec_memory[fec_taken][19:8]),
                         fec_memory[fec_taken][7:0]));
      end
      fec_words.push_back(fec_data);
      fec_times.push_back($realtime);
      fec_taken++;
      if (case_mode && fec_taken % 2000 == 0) note($sformatf("%0d of %0d FEC words match", fec_taken, fec_total));
    end
  end

  // Check each case against the outcome that its scenario must have, so that a model and RTL that
  // agree on a wrong outcome still fail.
  int    scenario_misses = 0;
  string first_miss = "";

  function automatic void expect_scenario(input bit ok, input string what);
    if (!ok) begin
      if (scenario_misses == 0) first_miss = what;
      scenario_misses++;
      note({"scenario miss: ", what});
    end
  endfunction

  function automatic void expect_final_count(input logic [7:0] address, input string counter, input int expected);
    if (!last_read.exists(address)) begin
      expect_scenario(1'b0, $sformatf("%s was never read", counter));
    end else begin
      expect_scenario(last_read[address] == 32'(expected),
                      $sformatf("%s reads %0d at the end, expected %0d", counter, last_read[address], expected));
    end
  endfunction

  // The cases poll STATUS every 4 cycles, so reads up to 8 cycles apart belong to one poll.
  localparam int POLL_GAP_CYCLES = 8;
  localparam int POLL_READS = 16;

  // quadrant through a polled preload
  function automatic void check_quadrant_poll();
    int first = 0;
    int best_first = 0;
    int best_length = 0;
    int changes = 0;
    int changed = -1;

    // find the longest run of close STATUS reads
    for (int index = 0; index < status_reads.size(); index++) begin
      if (index == 0 || status_cycles[index] - status_cycles[index - 1] > POLL_GAP_CYCLES) first = index;
      if (index - first + 1 > best_length) begin
        best_first = first;
        best_length = index - first + 1;
      end
    end
    if (best_length < POLL_READS) begin
      expect_scenario(1'b0, $sformatf("STATUS is polled %0d times in a row, expected at least %0d", best_length,
                                      POLL_READS));
      return;
    end

    // count quadrant changes within the poll
    for (int index = best_first + 1; index < best_first + best_length; index++) begin
      if (status_reads[index][5:4] != status_reads[index - 1][5:4]) begin
        changes++;
        if (changed < 0) changed = index;
      end
    end
    expect_scenario(changes == 1, $sformatf("the quadrant changes %0d times in %0d STATUS reads of the poll, expected once",
                                            changes, best_length));
    if (changes == 1)
      note($sformatf("quadrant %0d until cycle %0d, then %0d, in %0d STATUS reads from cycle %0d to %0d",
                     status_reads[changed - 1][5:4], status_cycles[changed - 1], status_reads[changed][5:4], best_length,
                     status_cycles[best_first], status_cycles[best_first + best_length - 1]));
  endfunction

  task automatic check_scenario(input string name);
    int takeovers_expected = 2;
    int transmitter_expected = 1;
    int done_expected = 2;
    int failed_expected = 0;
    int cancelled_expected = 0;
    int takeovers = 0;
    int last = fec_taken - 1;

    case (name)
      "swap_back": begin
        takeovers_expected = 1;
        transmitter_expected = 0;
        done_expected = 1;
        cancelled_expected = 1;
      end
      "false_event": begin
        takeovers_expected = 1;
        transmitter_expected = 0;
        done_expected = 1;
        failed_expected = 1;
      end
      "reset_pending": done_expected = 1;
      default: ;
    endcase

    foreach (fec_words[k]) if (fec_words[k][FLAG_TAKEOVER]) takeovers++;
    expect_scenario(takeovers == takeovers_expected,
                    $sformatf("%0d FEC words carry the takeover flag, expected %0d", takeovers, takeovers_expected));
    expect_scenario(fec_words[last][FLAG_TRANSMITTER] == transmitter_expected[0],
                    $sformatf("the run ends on transmitter %0d, expected %0d", fec_words[last][FLAG_TRANSMITTER],
                              transmitter_expected));
    expect_scenario(fec_words[last][FLAG_LOCK], "the main path is not locked at the end of the run");

    // A clean scenario drops nothing and ignores no event.
    expect_final_count(REG_SAMPLE_DROPPED, "SAMPLE_DROPPED", 0);
    expect_final_count(REG_SYMBOL_DROPPED, "SYMBOL_DROPPED", 0);
    expect_final_count(REG_EVENT_IGNORED, "EVENT_IGNORED", 0);
    expect_final_count(REG_TAKEOVER_DONE, "TAKEOVER_DONE", done_expected);
    expect_final_count(REG_TAKEOVER_FAILED, "TAKEOVER_FAILED", failed_expected);
    expect_final_count(REG_TAKEOVER_CANCELLED, "TAKEOVER_CANCELLED", cancelled_expected);
    expect_final_count(REG_SEQUENCE_ERROR, "SEQUENCE_ERROR", 0);
    expect_final_count(REG_MALFORMED_PACKETS, "MALFORMED_PACKETS", 0);
    if (name == "long_gap" || name == "notice_early") check_quadrant_poll();

    if (scenario_misses > 0) fail($sformatf("%0d scenario misses, listed above", scenario_misses));
    note($sformatf("scenario outcome: %0d takeover flags, transmitter %0d, locked, %0d takeovers done, %0d failed, %0d cancelled",
                   takeovers, transmitter_expected, done_expected, failed_expected, cancelled_expected));
  endtask

  // Hold the start cases to the far end's own symbols, because the model can share a defect with the RTL.
  localparam int FIT_WORDS = 100;
  localparam int OFFSET_LOW = -16;
  localparam int OFFSET_HIGH = 256;
  localparam int TAKEOVER_REACH = 8;
  localparam int ERASED_PER_TAKEOVER = 32;
  localparam int SWITCH_TAKEOVERS = 12;
  localparam int LOCK_SYMBOLS = 2000;
  localparam int WRONG_PER_MILLE = 1;
  localparam int QUADRANT_EXPECTED = 1;

  function automatic void finish_truth();
    if (scenario_misses > 1) fail($sformatf("%s (and %0d more misses, listed above)", first_miss, scenario_misses - 1));
    if (scenario_misses > 0) fail(first_miss);
  endfunction

  // slicer
  function automatic int level_of(input logic [11:0] value);
    int amplitude = int'($signed(value));
    int level = 2 * (amplitude >>> 8) + 1;
    if (level > truth_level) return truth_level;
    if (level < -truth_level) return -truth_level;
    return level;
  endfunction

  function automatic bit clean_word(input int index);
    return !fec_words[index][FLAG_ERASURE];
  endfunction

  function automatic bit as_sent(input int index, input int offset);
    int symbol = index + offset;
    if (symbol < 0 || symbol >= truth_total) return 1'b0;
    return level_of(fec_words[index][31:20]) == int'($signed(truth_memory[symbol][15:8]))
        && level_of(fec_words[index][19:8]) == int'($signed(truth_memory[symbol][7:0]));
  endfunction

  // Try each offset from sequence count to far-end symbol on the first clean words of a stretch
  function automatic int fit_offset(input int first, input int last, input int low, input int high,
                                    output int fitting, output int tried);
    int words[$];
    int best = low;
    fitting = -1;
    for (int index = first; index <= last && words.size() < FIT_WORDS; index++) begin
      if (clean_word(index)) words.push_back(index);
    end
    tried = words.size();
    for (int offset = low; offset <= high; offset++) begin
      int count = 0;
      foreach (words[k]) count += as_sent(words[k], offset);
      if (count > fitting) begin
        fitting = count;
        best = offset;
      end
    end
    return best;
  endfunction

  function automatic int wrong_between(input int first, input int last, input int offset, output int clean);
    int wrong = 0;
    clean = 0;
    for (int index = first; index <= last; index++) begin
      if (clean_word(index)) begin
        clean++;
        if (!as_sent(index, offset)) wrong++;
      end
    end
    return wrong;
  endfunction

  // sequence count from 0 with no gap, and few erasures
  function automatic void expect_count_runs_on(input int takeovers);
    int erased = 0;
    if (fec_taken == 0) return;
    expect_scenario(sequence_of(0) == 0, $sformatf("the first FEC word carries sequence %0d, expected 0", sequence_of(0)));
    for (int index = 1; index < fec_taken; index++) begin
      if (sequence_gap(index) != 1) begin
        expect_scenario(1'b0, $sformatf("FEC word %0d has sequence %0d after %0d", index, sequence_of(index),
                                        sequence_of(index - 1)));
        break;
      end
    end
    for (int index = 0; index < fec_taken; index++) erased += !clean_word(index);
    expect_scenario(erased <= ERASED_PER_TAKEOVER * takeovers,
                    $sformatf("%0d FEC words are erased, more than %0d for %0d takeovers", erased,
                              ERASED_PER_TAKEOVER * takeovers, takeovers));
  endfunction

  function automatic void expect_clean_counters(input int done_expected);
    expect_final_count(REG_SAMPLE_DROPPED, "SAMPLE_DROPPED", 0);
    expect_final_count(REG_SYMBOL_DROPPED, "SYMBOL_DROPPED", 0);
    expect_final_count(REG_EVENT_IGNORED, "EVENT_IGNORED", 0);
    expect_final_count(REG_TAKEOVER_DONE, "TAKEOVER_DONE", done_expected);
    expect_final_count(REG_TAKEOVER_FAILED, "TAKEOVER_FAILED", 0);
    expect_final_count(REG_TAKEOVER_CANCELLED, "TAKEOVER_CANCELLED", 0);
    expect_final_count(REG_SEQUENCE_ERROR, "SEQUENCE_ERROR", 0);
    expect_final_count(REG_MALFORMED_PACKETS, "MALFORMED_PACKETS", 0);
  endfunction

  // takeovers that keep the stream on the same far-end symbols
  task automatic check_takeover_slip();
    int flagged[$];
    int base;
    int offset;
    int fitting;
    int tried;
    int last;
    int moved = 0;
    int clean;
    int wrong;

    // Count the initialization's takeover as well, because TAKEOVER_DONE counts it.
    foreach (fec_words[k]) if (fec_words[k][FLAG_TAKEOVER]) flagged.push_back(k);
    expect_scenario(flagged.size() == SWITCH_TAKEOVERS + 1,
                    $sformatf("%0d FEC words carry the takeover flag, expected %0d", flagged.size(), SWITCH_TAKEOVERS + 1));
    expect_count_runs_on(SWITCH_TAKEOVERS + 1);
    expect_clean_counters(SWITCH_TAKEOVERS + 1);
    if (flagged.size() == 0) begin
      finish_truth();
      return;
    end

    // Fit the start-up stretch at any offset, then each later one near the offset before its takeover
    for (int stretch = 0; stretch < flagged.size(); stretch++) begin
      int previous = offset;
      last = (stretch + 1 < flagged.size()) ? flagged[stretch + 1] - 1 : fec_taken - 1;
      if (stretch == 0) offset = fit_offset(flagged[0], last, OFFSET_LOW, OFFSET_HIGH, fitting, tried);
      else offset = fit_offset(flagged[stretch], last, previous - TAKEOVER_REACH, previous + TAKEOVER_REACH, fitting, tried);
      note($sformatf("takeover %0d at FEC word %0d: far-end symbol = sequence count + %0d, %0d of %0d clean words fit",
                     stretch, flagged[stretch], offset, fitting, tried));
      expect_scenario(tried == FIT_WORDS && fitting == tried,
                      $sformatf("after takeover %0d only %0d of %0d clean words fit the far end's symbols", stretch,
                                fitting, FIT_WORDS));
      if (stretch == 0) begin
        base = offset;
      end else if (offset != previous) begin
        moved++;
        expect_scenario(1'b0, $sformatf("takeover %0d at FEC word %0d moves the stream by %0d symbol (offset %0d, then %0d)",
                                        stretch, flagged[stretch], offset - previous, previous, offset));
      end
    end

    // Every clean word must be the far end's symbol at the start-up's offset.
    wrong = wrong_between(0, fec_taken - 1, base, clean);
    $display("FIGURE moved_takeovers %0d", moved);
    $display("FIGURE wrong_decisions %0d", wrong);
    expect_scenario(wrong == 0, $sformatf("%0d of %0d clean words differ from the far end's symbol at offset %0d", wrong,
                                          clean, base));
    if (moved > 0) first_miss = $sformatf("%0d of %0d takeovers move the decoded stream by a symbol", moved,
                                          flagged.size() - 1);
    finish_truth();
    note($sformatf("%0d takeovers keep far-end symbol = sequence count + %0d over %0d clean words", flagged.size() - 1,
                   base, clean));
  endtask

  // initialization that starts the main path on the far end's state
  task automatic check_start_state(input int offset_low = OFFSET_LOW, input int offset_high = OFFSET_HIGH);
    int offset;
    int fitting;
    int tried;
    int clean;
    int wrong;
    int first_locked = -1;
    int unlocked_late = 0;
    int other_transmitter = 0;
    int flags = 0;

    foreach (fec_words[k]) if (fec_words[k][FLAG_TAKEOVER]) flags++;
    expect_scenario(flags == 1, $sformatf("%0d FEC words carry the takeover flag, expected 1", flags));
    expect_count_runs_on(1);
    expect_clean_counters(1);
    expect_scenario(fec_taken > LOCK_SYMBOLS, $sformatf("only %0d FEC words arrived", fec_taken));

    // lock within 2,000 symbols and no loss after that
    for (int index = 0; index < fec_taken; index++) begin
      if (first_locked < 0 && fec_words[index][FLAG_LOCK]) first_locked = index;
      if (index >= LOCK_SYMBOLS && !fec_words[index][FLAG_LOCK]) unlocked_late++;
      if (fec_words[index][FLAG_TRANSMITTER]) other_transmitter++;
    end
    if (first_locked < 0) begin
      $display("FIGURE first_locked_word none");
      expect_scenario(1'b0, $sformatf("the main path never reports lock in %0d FEC words", fec_taken));
    end else begin
      $display("FIGURE first_locked_word %0d", first_locked);
      expect_scenario(first_locked < LOCK_SYMBOLS,
                      $sformatf("the main path first reports lock in FEC word %0d, expected within %0d", first_locked,
                                LOCK_SYMBOLS));
      expect_scenario(unlocked_late == 0,
                      $sformatf("%0d FEC words after word %0d are not locked", unlocked_late, LOCK_SYMBOLS));
    end
    expect_scenario(other_transmitter == 0, $sformatf("%0d FEC words name transmitter 1", other_transmitter));

    // right decisions from the first clean word on
    offset = fit_offset(0, fec_taken - 1, offset_low, offset_high, fitting, tried);
    wrong = wrong_between(0, fec_taken - 1, offset, clean);
    note($sformatf("far-end symbol = sequence count + %0d, %0d of the first %0d clean words fit", offset, fitting, tried));
    $display("FIGURE wrong_decisions %0d", wrong);
    expect_scenario(tried == FIT_WORDS && fitting == tried,
                    $sformatf("only %0d of the first %0d clean words are the far end's symbols", fitting, FIT_WORDS));
    expect_scenario(wrong * 1000 <= clean * WRONG_PER_MILLE,
                    $sformatf("%0d of %0d clean words differ from the far end's symbol, more than %0d per mille", wrong,
                              clean, WRONG_PER_MILLE));
    finish_truth();
    note($sformatf("locked from FEC word %0d, %0d of %0d clean words wrong", first_locked, wrong, clean));
  endtask

  // quadrant of an initialization with no seed
  task automatic check_start_quadrant();
    logic [31:0] status;
    int          quadrant;

    expect_clean_counters(1);
    if (!last_read.exists(REG_STATUS)) begin
      expect_scenario(1'b0, "STATUS was never read");
      finish_truth();
      return;
    end
    status = last_read[REG_STATUS];
    quadrant = int'(status[5:4]);
    $display("FIGURE quadrant %0d", quadrant);
    expect_scenario(!status[2], "STATUS shows the initialization still pending");
    expect_scenario(!status[7], "STATUS shows the shadow region still on");
    expect_scenario(!status[3], "STATUS shows transmitter 1 active");
    expect_scenario(quadrant == QUADRANT_EXPECTED,
                    $sformatf("STATUS.quadrant is %0d after the initialization, expected %0d", quadrant,
                              QUADRANT_EXPECTED));
    finish_truth();
    note($sformatf("STATUS %08h after the initialization, quadrant %0d", status, quadrant));
  endtask

  // Samples written before the main path's first, and the reach of the fit after a restart, which
  // skips the symbols that the buffer held at the disable
  localparam int FIRST_SAMPLE_AFTER = 8;
  localparam int RESTART_REACH = 4096;
  localparam int RESTART_LOCK_WORDS = 400;
  localparam int RESTART_TAKEOVERS = 2;
  localparam logic [8:0] RESTART_STAMP_WORD = 9'h110;

  // initialization started by the WRITE that clears enable, with a sample still on its way
  task automatic check_init_disable();
    int flagged[$];
    int disable_write = -1;
    int enable_write = -1;
    longint disable_cycle;
    longint enable_cycle;
    int written;
    int done_count = -1;
    int stamp = -1;
    int base;
    int offset;
    int fitting;
    int tried;
    int clean;
    int wrong;
    int restart_clean;
    int restart_wrong;
    int first_locked = -1;
    int restart_locked = -1;
    int unlocked = 0;
    int misnamed = 0;

    // find the disabling WRITE and the enable after it
    for (int k = 1; k < control_values.size(); k++) begin
      if (disable_write < 0 && control_values[k - 1][0] && !control_values[k][0] && control_values[k][9])
        disable_write = k;
      else if (disable_write >= 0 && enable_write < 0 && control_values[k][0])
        enable_write = k;
    end
    if (disable_write < 0 || enable_write < 0) begin
      expect_scenario(1'b0, "no WRITE of CONTROL clears enable and starts an initialization, with an enable after it");
      finish_truth();
      return;
    end
    disable_cycle = control_cycles[disable_write];
    enable_cycle = control_cycles[enable_write];
    written = control_written[disable_write];
    note($sformatf("CONTROL %08h taken at edge %0d after %0d written samples, the last taken at edge %0d",
                   control_values[disable_write], disable_cycle, written, control_last_sample[disable_write]));
    expect_scenario(control_last_sample[disable_write] == disable_cycle,
                    "the last sample written before the disable is not taken with the WRITE's data word");

    // read the count and the stamp while enable is low
    foreach (response_registers[k]) begin
      if (response_cycles[k] > disable_cycle && response_cycles[k] < enable_cycle) begin
        if (response_registers[k] == REG_TAKEOVER_DONE && done_count < 0) done_count = int'(responses[k]);
        if (response_record_words[k] == int'(RESTART_STAMP_WORD) && stamp < 0) stamp = int'(responses[k]);
      end
    end
    $display("FIGURE record_stamp %0d", stamp);
    expect_scenario(done_count == RESTART_TAKEOVERS,
                    $sformatf("TAKEOVER_DONE reads %0d before the enable, expected %0d", done_count, RESTART_TAKEOVERS));
    expect_scenario(stamp == written + FIRST_SAMPLE_AFTER,
                    $sformatf("record 1's stamp reads %0d after %0d written samples, expected %0d", stamp, written,
                              written + FIRST_SAMPLE_AFTER));

    foreach (fec_words[k]) if (fec_words[k][FLAG_TAKEOVER]) flagged.push_back(k);
    expect_scenario(flagged.size() == RESTART_TAKEOVERS,
                    $sformatf("%0d FEC words carry the takeover flag, expected %0d", flagged.size(), RESTART_TAKEOVERS));
    expect_count_runs_on(RESTART_TAKEOVERS);
    expect_clean_counters(RESTART_TAKEOVERS);
    if (flagged.size() != RESTART_TAKEOVERS) begin
      finish_truth();
      return;
    end

    // start-up stretch
    base = fit_offset(0, flagged[1] - 1, OFFSET_LOW, OFFSET_HIGH, fitting, tried);
    wrong = wrong_between(0, flagged[1] - 1, base, clean);
    note($sformatf("before the disable: far-end symbol = sequence count + %0d, %0d of %0d clean words wrong", base,
                   wrong, clean));
    expect_scenario(tried == FIT_WORDS && fitting == tried,
                    $sformatf("only %0d of the first %0d clean words are the far end's symbols", fitting, FIT_WORDS));
    expect_scenario(wrong == 0, $sformatf("%0d of %0d clean words before the disable differ from the far end's symbol",
                                          wrong, clean));

    // stretch after the enable
    offset = fit_offset(flagged[1], fec_taken - 1, base, base + RESTART_REACH, fitting, tried);
    restart_wrong = wrong_between(flagged[1], fec_taken - 1, offset, restart_clean);
    note($sformatf("after the enable: far-end symbol = sequence count + %0d, %0d of the first %0d clean words fit",
                   offset, fitting, tried));
    $display("FIGURE wrong_decisions %0d", restart_wrong);
    expect_scenario(tried == FIT_WORDS && fitting == tried,
                    $sformatf("only %0d of the first %0d clean words after the enable are the far end's symbols", fitting,
                              FIT_WORDS));
    expect_scenario(restart_wrong == 0,
                    $sformatf("%0d of %0d clean words after the enable differ from the far end's symbol", restart_wrong,
                              restart_clean));

    // lock in each stretch, kept once gained, and the transmitter named
    for (int index = 0; index < fec_taken; index++) begin
      bit after = index >= flagged[1];
      if (!after && first_locked < 0 && fec_words[index][FLAG_LOCK]) first_locked = index;
      if (after && restart_locked < 0 && fec_words[index][FLAG_LOCK]) restart_locked = index - flagged[1];
      if (clean_word(index) && ((after && restart_locked >= 0) || (!after && first_locked >= 0))
          && !fec_words[index][FLAG_LOCK]) unlocked++;
      if (clean_word(index) && fec_words[index][FLAG_TRANSMITTER] != after) misnamed++;
    end
    $display("FIGURE first_locked_word %0d", restart_locked);
    expect_scenario(first_locked >= 0 && first_locked < LOCK_SYMBOLS,
                    $sformatf("the main path first reports lock in FEC word %0d, expected within %0d", first_locked,
                              LOCK_SYMBOLS));
    expect_scenario(restart_locked >= 0 && restart_locked < RESTART_LOCK_WORDS,
                    $sformatf("after the enable the main path first reports lock in word %0d of the stretch, expected within %0d",
                              restart_locked, RESTART_LOCK_WORDS));
    expect_scenario(unlocked == 0, $sformatf("%0d clean words lose lock after it was gained", unlocked));
    expect_scenario(misnamed == 0,
                    $sformatf("%0d clean words name another transmitter than 0 before the enable and 1 after it", misnamed));
    finish_truth();
    note($sformatf("stamp %0d after %0d written samples, locked %0d words after the enable, %0d of %0d clean words wrong",
                   stamp, written, restart_locked, restart_wrong, restart_clean));
  endtask

  // An initialization after more than 3,080 written samples moves the main path's first sample to
  // the one that the buffer gives 1,024 writes after the request, so its preload stamps the record
  // with the written count at the request + 1,024 - 4,096 (the switch control's Host initialization).
  localparam int LATE_FILL = 3080;
  localparam int INIT_LEAD_WRITES = 1024;
  localparam int BUFFER_DELAY = 4096;
  localparam logic [8:0] INIT_STAMP_WORD = 9'h010;

  // initialization late in the fill, checked by the record's stamp and the decoded stream
  task automatic check_init_late();
    int request_write = -1;
    longint request_cycle;
    int written;
    int counted;
    int expected;
    int skipped;
    int stamp = -1;
    longint stamp_cycle = -1;

    // the WRITE that keeps enable set and starts an initialization
    for (int k = 1; k < control_values.size(); k++) begin
      if (request_write < 0 && control_values[k - 1][0] && control_values[k][0] && control_values[k][9])
        request_write = k;
    end
    if (request_write < 0) begin
      expect_scenario(1'b0, "no WRITE of CONTROL starts an initialization while enable stays set");
      finish_truth();
      return;
    end
    request_cycle = control_cycles[request_write];
    written = control_written[request_write];
    counted = control_counted[request_write];
    expected = counted + INIT_LEAD_WRITES - BUFFER_DELAY;
    note($sformatf("CONTROL %08h taken at edge %0d after %0d samples taken, %0d of them counted when the request acts",
                   control_values[request_write], request_cycle, written, counted));
    expect_scenario(counted > LATE_FILL,
                    $sformatf("the initialization comes after %0d written samples, the run needs more than %0d", counted,
                              LATE_FILL));

    // the stamp read after the request and before the first FEC word
    foreach (response_registers[k]) begin
      if (stamp < 0 && response_cycles[k] > request_cycle && response_record_words[k] == int'(INIT_STAMP_WORD)) begin
        stamp = int'(responses[k]);
        stamp_cycle = response_cycles[k];
      end
    end
    $display("FIGURE record_stamp %0d", stamp);
    if (stamp < 0) begin
      expect_scenario(1'b0, "record 0's stamp is not read after the initialization's request");
    end else begin
      expect_scenario(fec_taken > 0 && (real'(stamp_cycle + origin_edge) + 0.5) * dsp_period_ns < fec_times[0],
                      "record 0's stamp is read only after the first FEC word");
      expect_scenario(stamp == expected,
                      $sformatf("record 0's stamp reads %0d after a request at %0d written samples, expected %0d", stamp,
                                counted, expected));
    end

    // The main path skips the symbols of the samples before its first, which is sample 8 without
    // a late initialization; the far end's symbols are on time at even samples.
    skipped = (expected - FIRST_SAMPLE_AFTER) / 2;
    check_start_state(OFFSET_LOW + skipped, OFFSET_HIGH + skipped);
  endtask

  // case runs
  task automatic run_case(input string name);
    load_case(name);
    case_mode = 1'b1;
    fork
      begin
        #(real'(start_cycle + total_cycles + START_RESET_CYCLES + 2000) * dsp_period_ns);
        fail($sformatf("watchdog expired at cycle %0d with %0d FEC words", upcoming_cycle(), fec_taken));
      end
    join_none
    start_reset();

    if (case_reset_at > 0) begin
      if (case_reset_length < RESET_CYCLES) fail($sformatf("case reset of %0d cycles is below the minimum", case_reset_length));
      wait_until_cycle(start_cycle + case_reset_at);
      #(dsp_period_ns / 8.0);
      rst_dsp_n = 1'b0;
      note($sformatf("rst_dsp_n asserted before cycle %0d, %0d FEC words so far", upcoming_cycle(), fec_taken));
      wait_until_cycle(start_cycle + case_reset_at + case_reset_length);
      #(dsp_period_ns / 8.0);
      rst_dsp_n = 1'b1;
      release_cycle = upcoming_cycle();
      note($sformatf("rst_dsp_n released before cycle %0d", release_cycle));
    end

    while (upcoming_cycle() < start_cycle + total_cycles) begin
      wait_cycles(1);
      if (upcoming_cycle() % 10000 == 0) note($sformatf("cycle %0d, %0d FEC words", upcoming_cycle(), fec_taken));
    end

    if (host_next < host_total) fail($sformatf("only %0d of %0d host words were taken", host_next, host_total));
    if (fec_taken != fec_total) fail($sformatf("%0d FEC words arrived, expected %0d", fec_taken, fec_total));
    if (responses_taken != response_total)
      fail($sformatf("%0d host responses arrived, expected %0d", responses_taken, response_total));
    note($sformatf("all %0d FEC words and %0d responses match", fec_taken, responses_taken));
  endtask

  // throughput and latency figures
  task automatic report_workload();
    int  run_first = 0;
    int  run_length = 0;
    int  best_first = 0;
    int  best_length = 0;
    int  first;
    int  last;
    real mean_index = 0.0;
    real mean_time = 0.0;
    real covariance = 0.0;
    real variance = 0.0;

    // find the longest stretch without erasures
    for (int k = 0; k < fec_taken; k++) begin
      if (fec_words[k][FLAG_ERASURE]) begin
        run_length = 0;
      end else begin
        if (run_length == 0) run_first = k;
        run_length++;
        if (run_length > best_length) begin
          best_first = run_first;
          best_length = run_length;
        end
      end
    end
    if (best_length < 400) fail($sformatf("longest stretch without erasures is %0d FEC words, too short", best_length));

    // Fit the arrival times over the second half of that stretch, after the loops have settled, because
    // a single pair of words carries up to one clk_fec period of crossing jitter.
    first = best_first + best_length / 2;
    last = best_first + best_length - 1 - best_length / 20;
    for (int k = first; k <= last; k++) begin
      mean_index += real'(k);
      mean_time += fec_times[k];
    end
    mean_index /= real'(last - first + 1);
    mean_time /= real'(last - first + 1);
    for (int k = first; k <= last; k++) begin
      covariance += (real'(k) - mean_index) * (fec_times[k] - mean_time);
      variance += (real'(k) - mean_index) * (real'(k) - mean_index);
    end
    note($sformatf("throughput fitted over FEC words %0d to %0d, %0.4f cycles per word over the whole run", first, last,
                   (fec_times[fec_taken - 1] - fec_times[0]) / dsp_period_ns / real'(fec_taken - 1)));
    $display("FIGURE cycles_per_symbol %0.4f", covariance / variance / dsp_period_ns);

    if (latency_word > 0 && latency_word < fec_taken) begin
      $display("FIGURE latency_cycles %0d", int'($ceil((fec_times[latency_word] - latency_sample_ns) / dsp_period_ns)));
    end else begin
      note("the case marks no sample for the latency figure");
    end
  endtask

  // register table: address, reset value, defined bits
  localparam int RW_REGISTERS = 9;
  localparam logic [7:0] RW_ADDRESS [RW_REGISTERS] = '{REG_CONTROL, REG_GAIN, REG_DETECT_THRESHOLD, REG_NOTICE_WINDOW,
                                                      REG_CARRIER_LOOP, REG_TIMING_LOOP, REG_LMS, REG_LOCK_THRESHOLD,
                                                      REG_RECORD_ADDRESS};
  localparam logic [31:0] RW_RESET [RW_REGISTERS] = '{32'h0, 32'h400, 32'h1600, 32'h800, 32'h0C06, 32'h1008, 32'hA,
                                                      32'h800, 32'h0};
  localparam logic [31:0] RW_MASK [RW_REGISTERS] = '{32'h131, 32'hFFF, 32'hFFFF, 32'hFFFF, 32'h1F1F, 32'h1F1F, 32'h1F,
                                                     32'hFFFF, 32'h11F};

  // Call these just after a falling edge of clk_dsp; they return just after one.
  task automatic host_send(input logic [31:0] word);
    int earlier = host_handshakes;
    host_cmd_valid = 1'b1;
    host_cmd_data = word;
    while (host_handshakes == earlier) @(negedge clk_dsp);
    host_cmd_valid = 1'b0;
  endtask

  task automatic host_write(input logic [7:0] address, input logic [31:0] data);
    host_send({OPCODE_WRITE, 20'h0, address});
    host_send(data);
  endtask

  task automatic host_read(input logic [7:0] address, output logic [31:0] data);
    int earlier = responses_taken;
    int waited = 0;
    host_send({OPCODE_READ, 20'h0, address});
    while (responses_taken == earlier) begin
      @(negedge clk_dsp);
      waited++;
      if (waited > 200) fail($sformatf("no response to the READ of register %02h", address));
    end
    if (!response_random && response_taken_cycle != header_taken_cycle + RESPONSE_LATENCY)
      fail($sformatf("READ of register %02h answered %0d cycles after its header, expected %0d", address,
                     response_taken_cycle - header_taken_cycle, RESPONSE_LATENCY));
    data = responses[earlier];
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    host_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, value, expected));
  endtask

  task automatic read_counter(input logic [7:0] address, output int value);
    logic [31:0] word;
    host_read(address, word);
    value = int'(word);
  endtask

  task automatic host_notice(input bit transmitter);
    host_send({OPCODE_NOTICE, 27'h0, transmitter});
  endtask

  // traffic
  task automatic enable_block();
    host_write(REG_CONTROL, 32'h0000_0001);
  endtask

  task automatic start_synth();
    advance_symbol();
    advance_symbol();
    midpoint_due = 1'b0;
    synth_hold_until = upcoming_cycle() + 2;
    synth_on = 1'b1;
  endtask

  task automatic wait_fec_words(input int count, input int limit_cycles, input string what);
    int target = fec_taken + count;
    int waited = 0;
    while (fec_taken < target) begin
      @(negedge clk_dsp);
      waited++;
      if (waited > limit_cycles) fail($sformatf("%s: %0d FEC words missing after %0d cycles", what, target - fec_taken, waited));
    end
  endtask

  // output word fields
  function automatic int sequence_of(input int index);
    return int'(fec_words[index][FLAG_SEQUENCE_MSB:FLAG_SEQUENCE_MSB-3]);
  endfunction

  function automatic int sequence_gap(input int index);
    return (sequence_of(index) - sequence_of(index - 1)) & 15;
  endfunction

  function automatic void check_continuous(input int first, input int last, input string what);
    for (int index = first + 1; index <= last; index++) begin
      if (sequence_gap(index) != 1)
        fail($sformatf("%s: FEC word %0d has sequence %0d after %0d (words %08h, %08h)", what, index,
                       sequence_of(index), sequence_of(index - 1), fec_words[index - 1], fec_words[index]));
    end
  endfunction

  // host run
  task automatic run_host();
    logic [31:0] value;
    logic [31:0] pattern;
    int          earlier;
    int          count;
    int          notice_sample;
    int          index;
    int          takeover_words;
    longint      first_taken;

    start_reset();
    wait_cycles(4);

    note("reset values");
    for (int k = 0; k < RW_REGISTERS; k++) expect_register(RW_ADDRESS[k], RW_RESET[k], "reset value");
    expect_register(REG_COUNTER_CLEAR, 32'h0, "reset value");
    expect_register(REG_STATUS, 32'h0, "reset value");
    expect_register(REG_MAIN_FREQUENCY, 32'h0, "reset value");
    expect_register(REG_MAIN_TIMING_RATE, 32'h0, "reset value");
    for (logic [7:0] address = REG_SAMPLE_DROPPED; address <= REG_MALFORMED_PACKETS; address++)
      expect_register(address, 32'h0, "reset counter");

    note("write and read back");
    for (int k = 0; k < RW_REGISTERS; k++) begin
      for (int round = 0; round < 3; round++) begin
        pattern = (round == 0) ? 32'hFFFF_FFFF : (round == 1) ? 32'h5A5A_5A5A : 32'hA5A5_A5A5;

        // Keep init_request clear, because it starts an initialization.
        if (RW_ADDRESS[k] == REG_CONTROL) pattern = pattern & ~32'h200;
        host_write(RW_ADDRESS[k], pattern);
        expect_register(RW_ADDRESS[k], pattern & RW_MASK[k], "read back");
      end
      host_write(RW_ADDRESS[k], RW_RESET[k]);
    end
    for (int k = 0; k < RW_REGISTERS; k++) expect_register(RW_ADDRESS[k], RW_RESET[k], "restored value");

    // A data word that looks like a READ header must be written, not parsed.
    earlier = responses_taken;
    host_write(REG_GAIN, {OPCODE_READ, 20'h0, REG_GAIN});
    wait_cycles(4);
    if (responses_taken != earlier) fail("a WRITE data word was parsed as a READ header");
    expect_register(REG_GAIN, 32'h002, "header-like data word");
    host_write(REG_GAIN, 32'h400);
    expect_register(REG_MALFORMED_PACKETS, 32'h0, "after well-formed packets");

    note("malformed packets");
    earlier = responses_taken;
    host_send(32'h0000_0002);
    host_send(32'hF000_0002);
    host_send({OPCODE_READ, 12'h0, 8'h01, REG_GAIN});
    host_send({OPCODE_READ, 4'h8, 16'h0, REG_GAIN});
    host_send({OPCODE_NOTICE, 27'h2, 1'b0});
    host_send({OPCODE_WRITE, 20'h0, REG_STATUS});
    host_send({OPCODE_READ, 20'h0, REG_GAIN});
    host_send({OPCODE_WRITE, 20'h0, 8'h30});
    host_send(32'h0000_0001);
    wait_cycles(4);
    if (responses_taken != earlier) fail($sformatf("%0d responses to malformed packets", responses_taken - earlier));
    expect_register(8'h30, 32'h0, "READ of an unknown address");
    expect_register(REG_MALFORMED_PACKETS, 32'd8, "malformed packets");
    expect_register(REG_GAIN, 32'h400, "after malformed packets");
    expect_register(REG_STATUS, 32'h0, "after malformed packets");

    note("counter clear");
    host_write(REG_COUNTER_CLEAR, 32'h1);
    expect_register(REG_MALFORMED_PACKETS, 32'h0, "after counter clear");

    note("a READ with a word offered in every cycle after it");
    earlier = responses_taken;
    host_send({OPCODE_READ, 20'h0, REG_GAIN});
    first_taken = header_taken_cycle;
    host_send({OPCODE_WRITE, 20'h0, REG_GAIN});
    if (header_taken_cycle != first_taken + 1)
      fail($sformatf("the WRITE header after a READ was taken %0d edges after it, expected 1", header_taken_cycle - first_taken));
    host_send(32'h155);
    if (header_taken_cycle != first_taken + 4)
      fail($sformatf("the word after the held WRITE header was taken %0d edges after the READ, expected 4",
                     header_taken_cycle - first_taken));
    host_send({OPCODE_READ, 20'h0, REG_GAIN});
    wait_cycles(6);
    if (responses_taken != earlier + 2) fail($sformatf("%0d responses to two READs", responses_taken - earlier));
    if (responses[earlier] !== 32'h400 || responses[earlier + 1] !== 32'h155)
      fail($sformatf("READ, WRITE, READ of GAIN returned %08h, %08h, expected 00000400, 00000155", responses[earlier],
                     responses[earlier + 1]));
    host_write(REG_GAIN, 32'h400);

    note("reads with host_rsp_ready low");
    host_write(REG_DETECT_THRESHOLD, 32'h0000_1234);
    host_rsp_ready = 1'b0;
    earlier = responses_taken;
    host_send({OPCODE_READ, 20'h0, REG_GAIN});
    first_taken = header_taken_cycle;
    host_send({OPCODE_READ, 20'h0, REG_DETECT_THRESHOLD});
    if (header_taken_cycle != first_taken + 1)
      fail($sformatf("the second READ header was taken %0d edges after the first, expected 1", header_taken_cycle - first_taken));
    count = host_handshakes;
    host_cmd_valid = 1'b1;
    host_cmd_data = {OPCODE_WRITE, 20'h0, REG_LOCK_THRESHOLD};
    wait_cycles(24);
    if (host_handshakes != count) fail("a word was taken while a response waited and a word was held");
    if (responses_taken != earlier) fail("a response was taken while host_rsp_ready was low");
    if (host_rsp_valid !== 1'b1) fail("no response waits while host_rsp_ready is low");
    host_rsp_ready = 1'b1;
    while (host_handshakes == count) @(negedge clk_dsp);
    if (responses_taken != earlier + 2)
      fail($sformatf("the word after two READs was taken with %0d of their responses taken", responses_taken - earlier));
    host_send(32'h321);
    wait_cycles(4);
    if (responses_taken != earlier + 2) fail($sformatf("%0d responses to two READs", responses_taken - earlier));
    if (responses[earlier] !== 32'h400 || responses[earlier + 1] !== 32'h1234)
      fail($sformatf("responses %08h, %08h, expected 00000400, 00001234", responses[earlier], responses[earlier + 1]));
    expect_register(REG_LOCK_THRESHOLD, 32'h321, "WRITE held behind two READs");

    // Read with random host_rsp_ready and check the command order.
    response_random = 1'b1;
    for (int k = 0; k < 16; k++) begin
      host_write(REG_LOCK_THRESHOLD, 32'(k * 4099) & 32'hFFFF);
      host_read(k[0] ? REG_LOCK_THRESHOLD : REG_DETECT_THRESHOLD, value);
      if (value !== (k[0] ? 32'(k * 4099) & 32'hFFFF : 32'h1234))
        fail($sformatf("read %0d with random host_rsp_ready returned %08h", k, value));
    end
    response_random = 1'b0;
    host_rsp_ready = 1'b1;
    wait_cycles(2);
    host_write(REG_DETECT_THRESHOLD, 32'h1600);
    host_write(REG_LOCK_THRESHOLD, 32'h800);

    note("traffic and the sample spacing rule");
    host_write(REG_NOTICE_WINDOW, 32'd64);
    enable_block();
    start_synth();
    wait_cycles(200);
    extra_requested = 5;
    wait_cycles(40);
    if (extra_sent != 5) fail($sformatf("only %0d rule-breaking samples were sent", extra_sent));
    expect_register(REG_SAMPLE_DROPPED, 32'd5, "samples one cycle after another");

    note("buffer fill");
    while (samples_sent < 4000) wait_cycles(64);
    host_read(REG_STATUS, value);
    if (value[6]) fail($sformatf("buffer_filled after %0d samples", samples_sent));
    while (samples_sent < 4120) wait_cycles(16);
    host_read(REG_STATUS, value);
    if (!value[6]) fail($sformatf("buffer_filled still low after %0d samples", samples_sent));

    note("notice with no phase jump");
    wait_cycles(100);

    // Detected indices are multiples of 128, so send the notice where the low index bits are
    // mostly ones (110 of 128) to check that the window's own index keeps them.
    while (samples_sent % 128 != 110) @(negedge clk_dsp);
    notice_sample = int'(samples_sent);
    host_notice(1'b1);
    wait_cycles(2 * (64 + 300));
    host_read(REG_STATUS, value);
    if (!value[2]) fail($sformatf("no takeover pending after a notice window with no jump, STATUS %08h", value));
    index = int'(value[28:16]);
    if (((index - notice_sample) & 8191) > 8 && ((notice_sample - index) & 8191) > 8)
      fail($sformatf("switch index %0d, but the notice came at sample %0d", index, notice_sample));
    note($sformatf("switch index %0d for the notice at sample %0d", index, notice_sample));

    // A notice for the incoming transmitter merges, one for the main path's own is ignored.
    host_notice(1'b1);
    wait_cycles(2 * (64 + 40));
    expect_register(REG_EVENT_IGNORED, 32'd0, "notice for the incoming transmitter");
    host_notice(1'b0);
    wait_cycles(2 * (64 + 40));
    expect_register(REG_EVENT_IGNORED, 32'd1, "notice for the main path's own transmitter");
    host_read(REG_STATUS, value);
    if (!value[2] || int'(value[28:16]) != index) fail($sformatf("pending switch changed by later notices, STATUS %08h", value));

    note("takeover at the switch index");
    count = 0;
    do begin
      wait_cycles(64);
      host_read(REG_STATUS, value);
      count++;
      if (count > 200) fail("the takeover stayed pending");
    end while (value[2]);
    note($sformatf("takeover no longer pending at sample %0d, STATUS %08h", samples_sent, value));
    if (((int'(samples_sent) - 4096 - index) & 8191) > 200)
      fail($sformatf("pending ended at sample %0d, far from switch index %0d plus the buffer", samples_sent, index));
    if (value[7]) fail("the shadow region is still on after the takeover");
    wait_cycles(200);

    // The stream is clean, so the shadow path must lock and the takeover must happen.
    expect_register(REG_TAKEOVER_DONE, 32'd1, "one switch on a clean stream");
    expect_register(REG_TAKEOVER_FAILED, 32'h0, "one switch on a clean stream");
    expect_register(REG_TAKEOVER_CANCELLED, 32'h0, "one switch");
    expect_register(REG_SEQUENCE_ERROR, 32'h0, "one switch");
    takeover_words = 0;
    foreach (fec_words[k]) if (fec_words[k][FLAG_TAKEOVER]) takeover_words++;
    if (takeover_words != 1) fail($sformatf("%0d FEC words carry the takeover flag", takeover_words));
    host_read(REG_STATUS, value);
    if (!value[3]) fail("active transmitter did not change at the takeover");
    if (fec_words[fec_taken - 1][FLAG_TRANSMITTER] != value[3])
      fail($sformatf("FEC word transmitter flag %0d, STATUS active transmitter %0d",
                     fec_words[fec_taken - 1][FLAG_TRANSMITTER], value[3]));
    if (fec_taken < 1000) fail($sformatf("only %0d FEC words in the run", fec_taken));
    check_continuous(0, fec_taken - 1, "traffic");
    if (sequence_of(0) != 0) fail($sformatf("first FEC word has sequence %0d", sequence_of(0)));

    note("clk_dsp reset with a response waiting, READ in the first cycle after");
    host_write(REG_GAIN, 32'h3FF);
    host_rsp_ready = 1'b0;
    earlier = responses_taken;
    host_send({OPCODE_READ, 20'h0, REG_GAIN});
    wait_cycles(3);
    hold_reset_dsp(minimum_reset_cycles());
    host_rsp_ready = 1'b1;
    count = host_handshakes;
    host_cmd_valid = 1'b1;
    host_cmd_data = {OPCODE_READ, 20'h0, REG_GAIN};
    while (host_handshakes == count) @(negedge clk_dsp);
    host_cmd_valid = 1'b0;
    if (header_taken_cycle != release_cycle + 3)
      fail($sformatf("READ presented in the first cycle after the reset was taken %0d cycles later",
                     header_taken_cycle - release_cycle));
    wait_cycles(4);
    if (response_taken_cycle != header_taken_cycle + RESPONSE_LATENCY)
      fail($sformatf("READ after the reset answered %0d cycles after its header", response_taken_cycle - header_taken_cycle));
    if (responses_taken != earlier + 1) fail($sformatf("%0d responses, expected only the one after the reset",
                                                      responses_taken - earlier));
    if (responses[earlier] !== 32'h400) fail($sformatf("GAIN reads %08h after the reset", responses[earlier]));
  endtask

  // FIFO and reset run
  task automatic symbol_drop_delta(inout int previous, output int delta);
    int now;
    read_counter(REG_SYMBOL_DROPPED, now);
    delta = now - previous;
    previous = now;
  endtask

  // Hold fec_ready low until the FIFO is full, and check SYMBOL_DROPPED against the symbols that
  // the main path made and the decoder did not get. Symbols are made exactly four cycles apart, so
  // the arrival times of two words in steady flow give that number, and the sequence count fixes it
  // modulo 16. The plusarg +drop_error=N adds N to the counter value, to show that the check fails.
  int drop_error = 0;

  task automatic check_full_fifo(input int stall_cycles, inout int dropped, output int counted);
    int    words_before;
    int    reference;
    int    last;
    int    delivered;
    int    first_gap = 0;
    int    dropped_made;
    real   made;
    string outcome;

    // Start every stall at the same point of the symbol stream, so that its length sets the drops.
    wait_fec_edge_after_word();
    words_before = fec_taken;
    reference = fec_taken - 1;
    fec_ready_forced_low = 1'b1;
    wait_cycles(stall_cycles);
    fec_ready_forced_low = 1'b0;
    wait_cycles(80);
    symbol_drop_delta(dropped, counted);
    counted += drop_error;

    // count the symbols made during the stall
    last = fec_taken - 1;
    delivered = last - reference;
    made = (fec_times[last] - fec_times[reference]) / (4.0 * dsp_period_ns);
    dropped_made = int'(made) - delivered;
    if (((sequence_of(last) - sequence_of(reference) - delivered - dropped_made) & 15) != 0)
      fail($sformatf("full FIFO: %0.2f symbols made over %0d delivered words, which the sequence count %0d to %0d does not fit",
                     made, delivered, sequence_of(reference), sequence_of(last)));

    // Every word up to the first gap comes from the full FIFO. With a multiple of 16 dropped there is no gap.
    for (int index = words_before; index <= last && first_gap == 0; index++) begin
      if (sequence_gap(index) != 1) first_gap = index;
    end
    if (dropped_made % 16 != 0 && first_gap - words_before != 9)
      fail($sformatf("full FIFO: %0d words delivered before the gap, expected 8 and the output register",
                     first_gap - words_before));
    if (first_gap > 0) check_continuous(first_gap, last, "after the full FIFO");
    if (dropped_made < 20)
      fail($sformatf("full FIFO: only %0d symbols dropped with the FIFO full", dropped_made));
    if (counted != dropped_made)
      fail($sformatf("full FIFO: SYMBOL_DROPPED counts %0d, but %0d symbols were made and %0d delivered, so %0d were dropped",
                     counted, int'(made), delivered, dropped_made));
    outcome = (dropped_made % 16 == 0) ? "with no gap in the sequence count" : "9 words held";
    note($sformatf("full FIFO: %0.2f symbols made, %0d delivered, %0d dropped and counted, %s", made, delivered,
                   counted, outcome));
  endtask

  task automatic wait_fec_edge_after_word();
    int target = fec_taken + 1;
    while (fec_taken < target) @(posedge clk_fec);
  endtask

  // Present a READ at once after a reset release and check the edge that takes it, counted from the
  // first rising edge with the pin high, and the response.
  task automatic read_after_release(input logic [7:0] address, input logic [31:0] expected, input int edge_number,
                                    input string what);
    int earlier_words = host_handshakes;
    int earlier_responses = responses_taken;
    longint first_edge = upcoming_cycle();

    host_cmd_valid = 1'b1;
    host_cmd_data = {OPCODE_READ, 20'h0, address};
    while (host_handshakes == earlier_words) @(negedge clk_dsp);
    host_cmd_valid = 1'b0;
    if (header_taken_cycle != first_edge + edge_number - 1)
      fail($sformatf("%s: READ presented in the first cycle after the release was taken at edge %0d, expected %0d", what,
                     header_taken_cycle - first_edge + 1, edge_number));
    while (responses_taken == earlier_responses) @(negedge clk_dsp);
    if (response_taken_cycle != header_taken_cycle + RESPONSE_LATENCY)
      fail($sformatf("%s: READ after the release answered %0d cycles after its header", what,
                     response_taken_cycle - header_taken_cycle));
    if (responses[earlier_responses] !== expected)
      fail($sformatf("%s: register %02h reads %08h after the release, expected %08h", what, address,
                     responses[earlier_responses], expected));
  endtask

  // Reprogram after a clk_dsp reset and check that nothing reaches the port until the buffer has refilled.
  task automatic check_refill(input int words_before, input int carry_limit, input string what);
    int     carried;
    int     first;
    real    release_ns = (real'(origin_edge + release_cycle) + 0.5) * dsp_period_ns;

    enable_block();
    restart_synth();
    wait_cycles(200);
    carried = fec_taken - words_before;
    if (carried > carry_limit) fail($sformatf("%s: %0d words after the reset, at most %0d were waiting", what, carried, carry_limit));
    if (carried > 0) check_continuous(words_before - 1, fec_taken - 1, {what, ", words waiting in the FIFO"});
    first = fec_taken;
    wait_fec_words(20, 9000, {what, ", refill"});
    if (fec_times[first] - release_ns < 8192.0 * dsp_period_ns)
      fail($sformatf("%s: a new word arrived %0.0f cycles after the release, before 4,096 new samples", what,
                     (fec_times[first] - release_ns) / dsp_period_ns));
    if (sequence_of(first) != 0) fail($sformatf("%s: first word after the reset has sequence %0d", what, sequence_of(first)));
    if (!fec_words[first][FLAG_ERASURE]) fail($sformatf("%s: first word after the reset is not erased", what));
    check_continuous(first, fec_taken - 1, {what, ", after refill"});
    note($sformatf("%s: %0d waiting words delivered, new words from %0.0f cycles after the release", what, carried,
                   (fec_times[first] - release_ns) / dsp_period_ns));
  endtask

  task automatic run_fifo_resets();
    int          dropped = 0;
    int          delta;
    int          words_before;
    int          first;
    int          gap;
    int          lost;
    int          held;
    longint      samples_before;
    logic [31:0] status;
    real         enable_ns;
    real         offset_ns;
    real         window_ns;
    int          low_limit;
    int          high_limit;
    int          reference;
    real         made;

    start_reset();
    wait_cycles(4);
    enable_block();
    synth_zero_left = 64;
    start_synth();

    note("fill and first symbols");
    wait_fec_words(100, 9000, "start");
    check_continuous(0, fec_taken - 1, "start");
    if (sequence_of(0) != 0) fail($sformatf("first FEC word has sequence %0d", sequence_of(0)));
    for (int k = 0; k < fec_taken; k++) begin
      if (fec_words[k][31:8] != 0) begin
        note($sformatf("first non-zero FEC word %0d, %08h", k, fec_words[k]));
        $display("FIGURE step_latency_cycles %0d", int'($ceil((fec_times[k] - first_nonzero_ns) / dsp_period_ns)));
        break;
      end
      if (k == fec_taken - 1) fail("no non-zero FEC word after the zero samples");
    end

    note("random fec_ready");
    backpressure_on = 1'b1;
    backpressure_percent = 50;
    words_before = fec_taken;
    wait_cycles(600);
    backpressure_on = 1'b0;
    wait_cycles(40);
    check_continuous(words_before - 1, fec_taken - 1, "random fec_ready");
    symbol_drop_delta(dropped, delta);
    if (delta != 0) fail($sformatf("%0d symbols dropped with fec_ready high half the time", delta));

    note("fec_ready low until the FIFO is full");
    check_full_fifo(148, dropped, delta);

    // Aim the second stall at 32 drops, where the 4-bit sequence count shows no gap at all.
    check_full_fifo(148 + 4 * (32 - delta), dropped, delta);
    if (delta % 16 != 0) note($sformatf("the second stall dropped %0d symbols, not a multiple of 16", delta));

    note("rst_fec_n in each cycle of a transfer");
    for (int step = 0; step < 20; step++) begin
      offset_ns = 2.5 * step;
      wait_fec_edge_after_word();
      words_before = fec_taken;
      hold_reset_fec(offset_ns + 0.3, minimum_reset_ns());
      @(negedge clk_dsp);
      wait_cycles(60);
      symbol_drop_delta(dropped, delta);
      first = words_at_reset;
      if (fec_taken <= first + 8) fail($sformatf("rst_fec_n step %0d: traffic did not resume", step));
      gap = sequence_gap(first);
      lost = gap - 1 - delta;

      // Drops are counted from the assertion until the release has passed two edges of each clock.
      window_ns = minimum_reset_ns() + 2.0 * fec_period_ns + 2.0 * dsp_period_ns;
      low_limit = int'($floor(minimum_reset_ns() / (4.0 * dsp_period_ns))) - 1;
      high_limit = int'($ceil((window_ns + 2.0 * dsp_period_ns) / (4.0 * dsp_period_ns))) + 1;
      if (delta < low_limit || delta > high_limit)
        fail($sformatf("rst_fec_n step %0d: %0d symbols counted as dropped, expected %0d to %0d", step, delta, low_limit, high_limit));
      if (lost < 0 || lost > 3)
        fail($sformatf("rst_fec_n step %0d: sequence %0d after %0d with %0d counted drops, %0d words unaccounted",
                       step, sequence_of(first), sequence_of(first - 1), delta, lost));
      check_continuous(first, fec_taken - 1, $sformatf("after rst_fec_n step %0d", step));
      note($sformatf("rst_fec_n %0.1f ns after a word: %0d dropped and counted, %0d lost in the FIFO", offset_ns, delta, lost));
    end
    note("rst_fec_n sweep done");

    // Count the words lost in the FIFO from the arrival times of two words in steady flow, because
    // with back-pressure the FIFO can hold more words than the 4-bit sequence count can tell apart.
    wait_cycles(60);
    reference = fec_taken - 1;
    held = $urandom_range(600, 100);
    backpressure_percent = $urandom_range(50, 10);
    offset_ns = real'($urandom_range(99)) * fec_period_ns / 100.0 + 0.3;
    note($sformatf("rst_fec_n alone from a random state: %0d cycles at %0d %% fec_ready low, then %0.1f ns", held,
                   backpressure_percent, offset_ns));
    backpressure_on = 1'b1;
    wait_cycles(held);
    hold_reset_fec(offset_ns, minimum_reset_ns());
    backpressure_on = 1'b0;
    read_after_release(REG_GAIN, 32'h400, 1, "rst_fec_n from a random state");
    wait_cycles(80);
    symbol_drop_delta(dropped, delta);
    made = (fec_times[fec_taken - 1] - fec_times[reference]) / (4.0 * dsp_period_ns);
    lost = int'(made) - (fec_taken - 1 - reference) - delta;
    if (((sequence_of(fec_taken - 1) - sequence_of(reference) - int'(made)) & 15) != 0)
      fail($sformatf("rst_fec_n from a random state: %0.2f symbols made, which the sequence count %0d to %0d does not fit",
                     made, sequence_of(reference), sequence_of(fec_taken - 1)));
    if (delta < low_limit || delta > high_limit)
      fail($sformatf("rst_fec_n from a random state: %0d symbols counted as dropped, expected %0d to %0d", delta, low_limit,
                     high_limit));
    if (lost < 0 || lost > 10)
      fail($sformatf("rst_fec_n from a random state: %0d words lost, the FIFO, the output register and one write hold at most 10",
                     lost));
    check_continuous(words_at_reset, fec_taken - 1, "after rst_fec_n from a random state");
    note($sformatf("rst_fec_n from a random state: %0.2f symbols made, %0d dropped and counted, %0d lost in the FIFO", made,
                   delta, lost));

    note("rst_dsp_n alone with a full FIFO, READ in the first cycle after");
    host_write(REG_GAIN, 32'h3FF);
    fec_ready_forced_low = 1'b1;
    wait_cycles(80);
    words_before = fec_taken;
    while (upcoming_cycle()[0]) @(negedge clk_dsp);
    hold_reset_dsp(minimum_reset_cycles());
    host_cmd_valid = 1'b1;
    host_cmd_data = {OPCODE_READ, 20'h0, REG_GAIN};
    delta = host_handshakes;
    while (host_handshakes == delta) @(negedge clk_dsp);
    host_cmd_valid = 1'b0;
    if (header_taken_cycle != release_cycle + 3)
      fail($sformatf("READ presented in the first cycle after rst_dsp_n was taken %0d cycles later", header_taken_cycle - release_cycle));
    wait_cycles(3);
    if (responses[responses_taken - 1] !== 32'h400) fail("GAIN kept its value through rst_dsp_n");
    wait_cycles(40);
    if (fec_taken != words_before) fail("a word was taken while fec_ready was low");
    fec_ready_forced_low = 1'b0;
    read_counter(REG_SYMBOL_DROPPED, delta);
    if (delta != 0) fail($sformatf("SYMBOL_DROPPED reads %0d after rst_dsp_n", delta));
    check_refill(words_before, 9, "rst_dsp_n with a full FIFO");
    if (fec_taken - words_before < 29) fail("the full FIFO was not delivered after rst_dsp_n");

    for (int step = 0; step < 4; step++) begin
      note($sformatf("rst_dsp_n alone, %0d cycles after a word", step));
      wait_fec_edge_after_word();
      @(negedge clk_dsp);
      wait_cycles(step);
      words_before = fec_taken;
      hold_reset_dsp(minimum_reset_cycles());
      check_refill(words_before, 3, $sformatf("rst_dsp_n step %0d", step));
    end

    host_write(REG_GAIN, 32'h3FF);
    held = $urandom_range(600, 100);
    backpressure_percent = $urandom_range(90, 10);
    offset_ns = real'($urandom_range(99)) * dsp_period_ns / 100.0 + 0.3;
    note($sformatf("rst_dsp_n alone from a random state: %0d cycles at %0d %% fec_ready low, then %0.1f ns", held,
                   backpressure_percent, offset_ns));
    backpressure_on = 1'b1;
    wait_cycles(held);
    #(offset_ns);
    words_before = fec_taken;
    rst_dsp_n = 1'b0;
    #(minimum_reset_ns());
    rst_dsp_n = 1'b1;
    release_cycle = upcoming_cycle();
    read_after_release(REG_GAIN, 32'h400, 4, "rst_dsp_n from a random state");
    backpressure_on = 1'b0;
    check_refill(words_before, 9, "rst_dsp_n from a random state");

    // Step the release of both resets through a word's transfer, 6.25 ns at a time over the 50 ns
    // of one symbol, then take both from a random state.
    for (int step = 0; step < 9; step++) begin
      host_write(REG_GAIN, 32'h3FF);
      if (step < 8) begin
        offset_ns = 6.25 * step + 0.3;
        note($sformatf("both resets together, %0.2f ns after a word", offset_ns));
        wait_fec_edge_after_word();
      end else begin
        held = $urandom_range(600, 100);
        backpressure_percent = $urandom_range(90, 10);
        offset_ns = real'($urandom_range(99)) * dsp_period_ns / 100.0 + 0.3;
        note($sformatf("both resets together from a random state: %0d cycles at %0d %% fec_ready low, then %0.1f ns", held,
                       backpressure_percent, offset_ns));
        backpressure_on = 1'b1;
        wait_cycles(held);
      end
      #(offset_ns);
      words_before = fec_taken;
      rst_dsp_n = 1'b0;
      rst_fec_n = 1'b0;
      #(minimum_reset_ns());
      rst_dsp_n = 1'b1;
      rst_fec_n = 1'b1;
      release_cycle = upcoming_cycle();
      backpressure_on = 1'b0;
      read_after_release(REG_GAIN, 32'h400, 4, "both resets");
      read_counter(REG_SYMBOL_DROPPED, delta);
      if (delta != 0) fail($sformatf("SYMBOL_DROPPED reads %0d after both resets", delta));
      check_refill(words_before, 0, step < 8 ? $sformatf("both resets at %0.2f ns", offset_ns) : "both resets from a random state");
    end

    note("scan_mode with traffic running");
    wait_fec_edge_after_word();
    @(negedge clk_dsp);
    words_before = fec_taken;
    scan_mode = 1'b1;
    wait_fec_words(40, 400, "scan_mode high");
    check_continuous(words_before - 1, fec_taken - 1, "scan_mode high");

    // Raise scan_en only while both reset pins are low, because in the netlist it shifts the chains.
    // A shift loads the registers that have no reset, such as the FIFO's write pointer, which
    // clears itself only while clk_dsp runs with the read side in reset. The reset of the
    // specified length therefore starts when scan_en falls.
    note("both resets in scan mode");
    host_write(REG_GAIN, 32'h3FF);
    words_before = fec_taken;
    #(dsp_period_ns / 8.0);
    rst_dsp_n = 1'b0;
    rst_fec_n = 1'b0;
    #(dsp_period_ns / 8.0);
    scan_en = 1'b1;
    wait_cycles(minimum_reset_cycles());
    scan_en = 1'b0;
    wait_cycles(minimum_reset_cycles());
    #(dsp_period_ns / 8.0);
    rst_dsp_n = 1'b1;
    rst_fec_n = 1'b1;
    release_cycle = upcoming_cycle();

    // With the synchronizers bypassed the logic leaves reset at the pin, two edges before it would
    // through the synchronizer, so a READ in the first cycle after the release is taken at edge 2.
    host_cmd_valid = 1'b1;
    host_cmd_data = {OPCODE_READ, 20'h0, REG_GAIN};
    delta = host_handshakes;
    while (host_handshakes == delta) @(negedge clk_dsp);
    host_cmd_valid = 1'b0;
    if (header_taken_cycle != release_cycle + 1)
      fail($sformatf("READ presented in the first cycle after the release in scan mode was taken at edge %0d",
                     header_taken_cycle - release_cycle + 1));
    wait_cycles(3);
    if (responses[responses_taken - 1] !== 32'h400) fail("GAIN kept its value through a reset in scan mode");
    scan_mode = 1'b0;
    check_refill(words_before, 0, "both resets in scan mode");

    note("disable and enable in mid-traffic");
    wait_fec_edge_after_word();
    @(negedge clk_dsp);
    words_before = fec_taken;
    host_write(REG_CONTROL, 32'h0);
    wait_cycles(100);
    host_read(REG_STATUS, status);
    if (status[6]) fail($sformatf("buffer_filled still set after the disable, STATUS %08h", status));
    held = fec_taken;
    check_continuous(words_before - 1, held - 1, "words after the disable");
    enable_block();
    enable_ns = (real'(origin_edge + header_taken_cycle + 1) + 0.5) * dsp_period_ns;
    samples_before = samples_sent;
    while (samples_sent < samples_before + 4000) wait_cycles(16);
    host_read(REG_STATUS, status);
    if (status[6]) fail($sformatf("buffer_filled set fewer than 4,104 samples after the enable, STATUS %08h", status));
    wait_fec_words(20, 1000, "after the enable");
    check_continuous(words_before - 1, fec_taken - 1, "across the disable");
    host_read(REG_STATUS, status);
    if (!status[6]) fail($sformatf("buffer_filled low after the refill, STATUS %08h", status));

    // Words from before the refill and an unerased first word are both reported, with their times.
    first = held;
    while (first < fec_taken && fec_times[first] - enable_ns < 2.0 * 4104.0 * dsp_period_ns) first++;
    note($sformatf("disable: %0d words drained, %0d words before the refill, first new word %08h at %0.0f cycles",
                   held - words_before, first - held, fec_words[first], (fec_times[first] - enable_ns) / dsp_period_ns));
    if (first > held || !fec_words[first][FLAG_ERASURE])
      fail({$sformatf("%0d words reached the FEC port before 4,104 samples after the enable (the first %0.0f cycles after it), ",
                      first - held, (fec_times[held] - enable_ns) / dsp_period_ns),
            $sformatf("and the first word after the refill is %0s", fec_words[first][FLAG_ERASURE] ? "erased" : "not erased")});
  endtask

  // per-run clock phase and test dispatch
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("drop_error=%d", drop_error)) drop_error = 0;
    if ($value$plusargs("period_ns=%f", dsp_period_ns)) begin
      if (dsp_period_ns <= 0.0) dsp_period_ns = 12.5;
    end

    case (test_name)
      "workload":      fec_phase_ns = 3.1;
      "offset_fast":   fec_phase_ns = 0.7;
      "offset_slow":   fec_phase_ns = 7.9;
      "notice_early":  fec_phase_ns = 5.3;
      "notice_late":   fec_phase_ns = 1.9;
      "detect_only":   fec_phase_ns = 8.6;
      "swap_back":     fec_phase_ns = 4.4;
      "long_gap":      fec_phase_ns = 2.6;
      "reset_pending": fec_phase_ns = 6.2;
      "false_event":   fec_phase_ns = 9.4;
      "start_shift":   fec_phase_ns = 3.7;
      "host":          fec_phase_ns = 0.3;
      "fifo_resets":   fec_phase_ns = 5.0;
      "takeover_slip": fec_phase_ns = 1.3;
      "init_frequency": fec_phase_ns = 7.1;
      "init_phase":    fec_phase_ns = 4.8;
      "init_quadrant": fec_phase_ns = 8.9;
      "init_disable":  fec_phase_ns = 6.6;
      "init_late":     fec_phase_ns = 2.2;
      default:         fec_phase_ns = 0.0;
    endcase

    fork
      forever begin
        #(dsp_period_ns / 2.0);
        clk_dsp = ~clk_dsp;
      end
      begin
        #(fec_phase_ns);
        forever begin
          #(fec_period_ns / 2.0);
          clk_fec = ~clk_fec;
        end
      end
    join_none

    note($sformatf("clk_dsp %0.3f ns, clk_fec %0.3f ns from %0.1f ns", dsp_period_ns, fec_period_ns, fec_phase_ns));

    case (test_name)
      "workload", "offset_fast", "offset_slow", "notice_early", "notice_late", "detect_only", "swap_back",
      "long_gap", "reset_pending", "false_event", "start_shift": begin
        run_case(test_name);
        if (test_name == "workload") report_workload();
        $display("FIGURE cycles %0d", upcoming_cycle());
        check_scenario(test_name);
      end
      "takeover_slip", "init_frequency", "init_phase", "init_quadrant", "init_disable", "init_late": begin
        run_case(test_name);
        $display("FIGURE cycles %0d", upcoming_cycle());
        if (test_name == "takeover_slip") check_takeover_slip();
        else if (test_name == "init_quadrant") check_start_quadrant();
        else if (test_name == "init_disable") check_init_disable();
        else if (test_name == "init_late") check_init_late();
        else check_start_state();
      end
      "host": begin
        fork
          begin
            #(60000.0 * dsp_period_ns);
            fail("watchdog expired");
          end
        join_none
        run_host();
        $display("FIGURE cycles %0d", upcoming_cycle());
      end
      "fifo_resets": begin
        fork
          begin
            #(200000.0 * dsp_period_ns);
            fail("watchdog expired");
          end
        join_none
        run_fifo_resets();
        $display("FIGURE cycles %0d", upcoming_cycle());
      end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
