// Lookahead buffer
module hsa_buffer
  import hsa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  write_valid,
  input  logic [31:0]           write_word,
  input  logic [INDEX_BITS-1:0] write_index,

  output logic                  live_valid,
  output logic [31:0]           live_word,
  output logic [INDEX_BITS-1:0] live_index,

  output logic                  buffered_valid,
  output logic [31:0]           buffered_word,
  output logic [INDEX_BITS-1:0] buffered_index
);

  localparam int BANKS = 8;
  localparam int ROW_BITS = 9;
  localparam int BANK_BITS = BUFFER_ADDRESS_BITS - ROW_BITS;

  // Slot pipeline beside the macros
  logic                  read_stage_valid;
  logic [31:0]           read_stage_word;
  logic [INDEX_BITS-1:0] read_stage_index;
  logic                  write_stage_valid;
  logic [31:0]           write_stage_word;
  logic [INDEX_BITS-1:0] write_stage_index;
  logic                  capture_stage_valid;
  logic [31:0]           capture_stage_word;
  logic [INDEX_BITS-1:0] capture_stage_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
      write_stage_valid <= 1'b0;
      capture_stage_valid <= 1'b0;
    end else begin
      read_stage_valid <= write_valid;
      write_stage_valid <= read_stage_valid;
      capture_stage_valid <= write_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_stage_word <= write_word;
    read_stage_index <= write_index;
    write_stage_word <= read_stage_word;
    write_stage_index <= read_stage_index;
    capture_stage_word <= write_stage_word;
    capture_stage_index <= write_stage_index;
  end

  // Bank and row of each command
  logic [BANK_BITS-1:0] new_bank;
  logic [ROW_BITS-1:0]  new_row;
  logic [BANK_BITS-1:0] read_stage_bank;
  logic [BANK_BITS-1:0] capture_stage_bank;

  assign new_bank = write_index[BUFFER_ADDRESS_BITS-1:ROW_BITS];
  assign new_row = write_index[ROW_BITS-1:0];
  assign read_stage_bank = read_stage_index[BUFFER_ADDRESS_BITS-1:ROW_BITS];
  assign capture_stage_bank = capture_stage_index[BUFFER_ADDRESS_BITS-1:ROW_BITS];

  // Macro input registers
  logic [BANKS-1:0] macro_csb;
  logic [BANKS-1:0] macro_web;
  logic [31:0] macro_dout [BANKS];
  logic [31:0] macro_read_data [BANKS];

  // Declare the per-bank address and write-data registers as packed vectors. As unpacked
  // arrays they were inferred as memories and their words widened, which renamed the
  // registers beside each SRAM and left the RTL comparison without partners for them.
  logic [BANKS-1:0][ROW_BITS-1:0] macro_address;
  logic [BANKS-1:0][31:0] macro_data;

  // Samples come at least two cycles apart, so a write command never meets a read command.
  // Should they meet, the write wins and the read returns a stale word. Only the selected
  // macro sees web low, which also keeps synthesis from merging the eight web flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_csb <= '1;
      macro_web <= '1;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (read_stage_valid) begin
          macro_csb[bank] <= read_stage_bank != BANK_BITS'(bank);
          macro_web[bank] <= read_stage_bank != BANK_BITS'(bank);
        end else if (write_valid) begin
          macro_csb[bank] <= new_bank != BANK_BITS'(bank);
          macro_web[bank] <= 1'b1;
        end else begin
          macro_csb[bank] <= 1'b1;
          macro_web[bank] <= 1'b1;
        end
      end
    end
  end

  // Address for the read, held for the write that follows
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!read_stage_valid && write_valid && new_bank == BANK_BITS'(bank)) begin
        macro_address[bank] <= new_row;
      end
      if (read_stage_valid && read_stage_bank == BANK_BITS'(bank)) begin
        macro_data[bank] <= read_stage_word;
      end
    end
  end

  // Macros
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    hsa_sram u_sram (
      .clk  (clk),
      .csb  (macro_csb[bank]),
      .web  (macro_web[bank]),
      .addr (macro_address[bank]),
      .din  (macro_data[bank]),
      .dout (macro_dout[bank])
    );
  end

  // Read data lands after the falling edge, so each macro's word is caught at its pins
  // in every cycle and the bank mux waits for the next cycle.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      macro_read_data[bank] <= macro_dout[bank];
    end
  end

  // Bank mux and live copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_valid <= 1'b0;
      buffered_valid <= 1'b0;
    end else begin
      live_valid <= capture_stage_valid;
      buffered_valid <= capture_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    live_word <= capture_stage_word;
    live_index <= capture_stage_index;
    buffered_word <= macro_read_data[capture_stage_bank];
    buffered_index <= {~capture_stage_index[INDEX_BITS-1], capture_stage_index[BUFFER_ADDRESS_BITS-1:0]};
  end

endmodule
