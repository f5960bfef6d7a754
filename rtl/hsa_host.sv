// Host packet port and registers
module hsa_host
  import hsa_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  input  logic           host_cmd_valid,
  output logic           host_cmd_ready,
  input  logic [31:0]    host_cmd_data,
  output logic           host_rsp_valid,
  input  logic           host_rsp_ready,
  output logic [31:0]    host_rsp_data,

  output config_t        cfg,
  input  status_t        status,
  input  count_t         counts,

  output logic           notice_valid,
  output logic           notice_transmitter,

  output record_access_t record_access,
  input  logic           record_ack,
  input  logic [31:0]    record_read_data
);

  // Opcodes and addresses
  localparam logic [3:0] OPCODE_WRITE = 4'h1;
  localparam logic [3:0] OPCODE_READ = 4'h2;
  localparam logic [3:0] OPCODE_NOTICE = 4'h3;

  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_COUNTER_CLEAR = 8'h01;
  localparam logic [7:0] ADDRESS_GAIN = 8'h02;
  localparam logic [7:0] ADDRESS_DETECT_THRESHOLD = 8'h03;
  localparam logic [7:0] ADDRESS_NOTICE_WINDOW = 8'h04;
  localparam logic [7:0] ADDRESS_CARRIER_LOOP = 8'h05;
  localparam logic [7:0] ADDRESS_TIMING_LOOP = 8'h06;
  localparam logic [7:0] ADDRESS_LMS = 8'h07;
  localparam logic [7:0] ADDRESS_LOCK_THRESHOLD = 8'h08;
  localparam logic [7:0] ADDRESS_STATUS = 8'h10;
  localparam logic [7:0] ADDRESS_MAIN_FREQUENCY = 8'h11;
  localparam logic [7:0] ADDRESS_MAIN_TIMING_RATE = 8'h12;
  localparam logic [7:0] ADDRESS_RECORD_ADDRESS = 8'h18;
  localparam logic [7:0] ADDRESS_RECORD_DATA = 8'h19;
  localparam logic [7:0] ADDRESS_COUNTER_BASE = 8'h20;

  localparam int COUNTERS = 8;

  // Registers
  logic                       enable;
  logic [1:0]                 qam_order;
  logic                       init_transmitter;
  logic                       init_request;
  logic [11:0]                gain;
  logic [15:0]                detect_threshold;
  logic [15:0]                notice_window;
  logic [4:0]                 carrier_kp_shift;
  logic [4:0]                 carrier_ki_shift;
  logic [4:0]                 timing_kp_shift;
  logic [4:0]                 timing_ki_shift;
  logic [4:0]                 lms_shift;
  logic [15:0]                lock_threshold;
  logic                       record_transmitter;
  logic [WORD_INDEX_BITS-1:0] record_word;
  logic [31:0]                counter [COUNTERS];

  // Parser state
  logic                       expect_data;
  logic [7:0]                 write_address;
  logic                       record_request;
  logic                       record_write;
  logic [31:0]                record_data;

  // Port registers
  // Command inputs go straight into flip-flops with no logic in front, and the decode
  // works on these copies a cycle later.
  logic        port_valid;
  logic [31:0] port_data;
  logic        port_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= host_cmd_valid;
      port_ready <= host_cmd_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= host_cmd_data;
  end

  // Skid register
  // host_cmd_ready is decided a cycle before the word taken under it is decoded, so a
  // word taken in the cycle in which the block turns busy is held here until it is free.
  logic        port_taken;
  logic        busy;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        command_valid;
  logic [31:0] command;
  logic        skid_valid_next;

  assign port_taken = port_valid && port_ready;
  assign busy = host_rsp_valid || record_request;
  assign command_valid = skid_valid || port_taken;
  assign command = skid_valid ? skid_data : port_data;
  assign skid_valid_next = command_valid && busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_taken && busy) begin
      skid_data <= port_data;
    end
  end

  // Decode the command word
  logic       take;
  logic [3:0] opcode;
  logic [7:0] address;
  logic       reserved_clear;
  logic       take_header;
  logic       take_data;
  logic       header_write;
  logic       header_read;
  logic       header_notice;
  logic       header_malformed;

  assign take = command_valid && !busy;
  assign opcode = command[31:28];
  assign address = command[7:0];
  assign reserved_clear = command[27:8] == '0;
  assign take_header = take && !expect_data;
  assign take_data = take && expect_data;
  assign header_write = opcode == OPCODE_WRITE && reserved_clear;
  assign header_read = opcode == OPCODE_READ && reserved_clear;
  assign header_notice = opcode == OPCODE_NOTICE && command[27:1] == '0;
  assign header_malformed = !header_write && !header_read && !header_notice;

  // Writable registers
  logic write_control;
  logic write_counter_clear;
  logic write_gain;
  logic write_detect_threshold;
  logic write_notice_window;
  logic write_carrier_loop;
  logic write_timing_loop;
  logic write_lms;
  logic write_lock_threshold;
  logic write_record_address;
  logic write_record_data;
  logic write_unknown;

  always_comb begin
    write_control = 1'b0;
    write_counter_clear = 1'b0;
    write_gain = 1'b0;
    write_detect_threshold = 1'b0;
    write_notice_window = 1'b0;
    write_carrier_loop = 1'b0;
    write_timing_loop = 1'b0;
    write_lms = 1'b0;
    write_lock_threshold = 1'b0;
    write_record_address = 1'b0;
    write_record_data = 1'b0;
    write_unknown = 1'b0;
    if (take_data) begin
      case (write_address)
        ADDRESS_CONTROL: write_control = 1'b1;
        ADDRESS_COUNTER_CLEAR: write_counter_clear = 1'b1;
        ADDRESS_GAIN: write_gain = 1'b1;
        ADDRESS_DETECT_THRESHOLD: write_detect_threshold = 1'b1;
        ADDRESS_NOTICE_WINDOW: write_notice_window = 1'b1;
        ADDRESS_CARRIER_LOOP: write_carrier_loop = 1'b1;
        ADDRESS_TIMING_LOOP: write_timing_loop = 1'b1;
        ADDRESS_LMS: write_lms = 1'b1;
        ADDRESS_LOCK_THRESHOLD: write_lock_threshold = 1'b1;
        ADDRESS_RECORD_ADDRESS: write_record_address = 1'b1;
        ADDRESS_RECORD_DATA: write_record_data = 1'b1;
        default: write_unknown = 1'b1;
      endcase
    end
  end

  // Read mux on the header address
  logic [31:0] read_value;
  logic        read_known;
  logic [31:0] status_word;

  always_comb begin
    status_word = '0;
    status_word[0] = status.main_lock;
    status_word[1] = status.shadow_lock;
    status_word[2] = status.takeover_pending;
    status_word[3] = status.active_transmitter;
    status_word[5:4] = status.quadrant;
    status_word[6] = status.buffer_filled;
    status_word[7] = status.shadow_on;
    status_word[16 +: INDEX_BITS] = status.switch_index;
  end

  always_comb begin
    read_value = '0;
    read_known = 1'b1;
    case (address)
      ADDRESS_CONTROL: read_value = {23'd0, init_transmitter, 2'd0, qam_order, 3'd0, enable};
      ADDRESS_COUNTER_CLEAR: read_value = '0;
      ADDRESS_GAIN: read_value = {20'd0, gain};
      ADDRESS_DETECT_THRESHOLD: read_value = {16'd0, detect_threshold};
      ADDRESS_NOTICE_WINDOW: read_value = {16'd0, notice_window};
      ADDRESS_CARRIER_LOOP: read_value = {19'd0, carrier_ki_shift, 3'd0, carrier_kp_shift};
      ADDRESS_TIMING_LOOP: read_value = {19'd0, timing_ki_shift, 3'd0, timing_kp_shift};
      ADDRESS_LMS: read_value = {27'd0, lms_shift};
      ADDRESS_LOCK_THRESHOLD: read_value = {16'd0, lock_threshold};
      ADDRESS_STATUS: read_value = status_word;
      ADDRESS_MAIN_FREQUENCY: read_value = status.main_frequency;
      ADDRESS_MAIN_TIMING_RATE: read_value = status.main_timing_rate;
      ADDRESS_RECORD_ADDRESS: read_value = {23'd0, record_transmitter, 3'd0, record_word};
      default: begin
        if (address[7:3] == ADDRESS_COUNTER_BASE[7:3]) begin
          read_value = counter[address[2:0]];
        end else begin
          read_known = 1'b0;
        end
      end
    endcase
  end

  // Configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      qam_order <= 2'd0;
      init_transmitter <= 1'b0;
      gain <= 12'h400;
      detect_threshold <= 16'h1600;
      notice_window <= 16'h0800;
      carrier_kp_shift <= 5'd6;
      carrier_ki_shift <= 5'd12;
      timing_kp_shift <= 5'd8;
      timing_ki_shift <= 5'd16;
      lms_shift <= 5'd10;
      lock_threshold <= 16'h0800;
      record_transmitter <= 1'b0;
      record_word <= '0;
    end else begin
      if (write_control) begin
        enable <= command[0];
        qam_order <= command[5:4];
        init_transmitter <= command[8];
      end
      if (write_gain) begin
        gain <= command[11:0];
      end
      if (write_detect_threshold) begin
        detect_threshold <= command[15:0];
      end
      if (write_notice_window) begin
        notice_window <= command[15:0];
      end
      if (write_carrier_loop) begin
        carrier_kp_shift <= command[4:0];
        carrier_ki_shift <= command[12:8];
      end
      if (write_timing_loop) begin
        timing_kp_shift <= command[4:0];
        timing_ki_shift <= command[12:8];
      end
      if (write_lms) begin
        lms_shift <= command[4:0];
      end
      if (write_lock_threshold) begin
        lock_threshold <= command[15:0];
      end
      if (write_record_address) begin
        record_word <= command[WORD_INDEX_BITS-1:0];
        record_transmitter <= command[8];
      end
    end
  end

  // One-cycle pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_request <= 1'b0;
      notice_valid <= 1'b0;
      notice_transmitter <= 1'b0;
    end else begin
      init_request <= write_control && command[9];
      notice_valid <= take_header && header_notice;
      if (take_header && header_notice) begin
        notice_transmitter <= command[0];
      end
    end
  end

  // Packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_data <= 1'b0;
      write_address <= '0;
    end else if (take_header) begin
      expect_data <= header_write;
      write_address <= address;
    end else if (take_data) begin
      expect_data <= 1'b0;
    end
  end

  // Record access to the predictor
  logic record_start_read;
  logic record_done;

  assign record_start_read = take_header && header_read && address == ADDRESS_RECORD_DATA;
  assign record_done = record_request && record_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_request <= 1'b0;
      record_write <= 1'b0;
    end else if (write_record_data) begin
      record_request <= 1'b1;
      record_write <= 1'b1;
    end else if (record_start_read) begin
      record_request <= 1'b1;
      record_write <= 1'b0;
    end else if (record_done) begin
      record_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_record_data) begin
      record_data <= command;
    end
  end

  // Response register
  logic load_register_response;
  logic load_record_response;
  logic load_response;

  assign load_register_response = take_header && header_read && address != ADDRESS_RECORD_DATA;
  assign load_record_response = record_done && !record_write;
  assign load_response = load_register_response || load_record_response;

  // A response is loaded only while host_rsp_valid is low, so host_rsp_ready reaches the
  // valid register through this one mux and through no other logic. host_rsp_ready cannot
  // be registered first, because the valid must fall at the edge after the take.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_rsp_valid <= 1'b0;
    end else begin
      host_rsp_valid <= host_rsp_valid ? !host_rsp_ready : load_response;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_rsp_data <= '0;
    end else if (load_register_response) begin
      host_rsp_data <= read_value;
    end else if (load_record_response) begin
      host_rsp_data <= record_read_data;
    end
  end

  // Command ready
  // Decide ready from registers only. The cycle after a response is taken is therefore
  // also a busy cycle, which keeps host_rsp_ready out of this path.
  logic record_request_next;

  assign record_request_next = write_record_data || record_start_read || (record_request && !record_ack);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_cmd_ready <= 1'b0;
    end else begin
      host_cmd_ready <= !skid_valid_next && !record_request_next && !load_response && !host_rsp_valid;
    end
  end

  // Saturating counters
  logic [COUNTERS-1:0] event_pulse;
  logic                malformed;
  logic                counter_clear;

  assign malformed = (take_header && header_malformed) || write_unknown || (load_register_response && !read_known);
  assign counter_clear = write_counter_clear && command[0];
  assign event_pulse = {
    malformed,
    counts.sequence_error,
    counts.takeover_cancelled,
    counts.takeover_failed,
    counts.takeover_done,
    counts.event_ignored,
    counts.symbol_dropped,
    counts.sample_dropped
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int number = 0; number < COUNTERS; number++) begin
        counter[number] <= '0;
      end
    end else begin
      for (int number = 0; number < COUNTERS; number++) begin
        if (counter_clear) begin
          counter[number] <= {31'd0, event_pulse[number]};
        end else if (event_pulse[number] && counter[number] != '1) begin
          counter[number] <= counter[number] + 32'd1;
        end
      end
    end
  end

  // Configuration out
  always_comb begin
    cfg.enable = enable;
    cfg.qam_order = qam_order;
    cfg.gain = gain;
    cfg.detect_threshold = detect_threshold;
    cfg.notice_window = notice_window;
    cfg.carrier_kp_shift = carrier_kp_shift;
    cfg.carrier_ki_shift = carrier_ki_shift;
    cfg.timing_kp_shift = timing_kp_shift;
    cfg.timing_ki_shift = timing_ki_shift;
    cfg.lms_shift = lms_shift;
    cfg.lock_threshold = lock_threshold;
    cfg.init_request = init_request;
    cfg.init_transmitter = init_transmitter;
  end

  always_comb begin
    record_access.request = record_request;
    record_access.write = record_write;
    record_access.transmitter = record_transmitter;
    record_access.word = record_word;
    record_access.data = record_data;
  end

endmodule
