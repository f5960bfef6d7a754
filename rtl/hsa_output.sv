// Output stage
module hsa_output
  import hsa_pkg::*;
(
  input  logic        clk_dsp,
  input  logic        rst_dsp_n,
  input  logic        clk_fec,
  input  logic        rst_fec_n,

  input  logic        symbol_valid,
  input  logic [11:0] symbol_i,
  input  logic [11:0] symbol_q,
  input  logic        symbol_erasure,
  input  logic        symbol_takeover,
  input  logic        symbol_transmitter,
  input  logic        symbol_lock,

  output logic        fec_valid,
  input  logic        fec_ready,
  output logic [31:0] fec_data,

  output logic        symbol_dropped
);

  // Count every symbol offered, so the decoder sees drops as gaps
  logic [FLAG_SEQUENCE_MSB-FLAG_TAKEOVER-1:0] sequence_count;

  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      sequence_count <= '0;
    end else if (symbol_valid) begin
      sequence_count <= sequence_count + 1'b1;
    end
  end

  // Soft symbol and flags
  logic [31:0] symbol_word;

  always_comb begin
    symbol_word = '0;
    symbol_word[WORD_I_MSB:WORD_I_LSB] = symbol_i;
    symbol_word[WORD_Q_MSB:WORD_Q_LSB] = symbol_q;
    symbol_word[FLAG_SEQUENCE_MSB:FLAG_TAKEOVER+1] = sequence_count;
    symbol_word[FLAG_TAKEOVER] = symbol_takeover;
    symbol_word[FLAG_LOCK] = symbol_lock;
    symbol_word[FLAG_TRANSMITTER] = symbol_transmitter;
    symbol_word[FLAG_ERASURE] = symbol_erasure;
  end

  // Crossing to clk_fec
  hsa_async_fifo #(
    .WIDTH (32)
  ) u_fifo (
    .clk_write     (clk_dsp),
    .write_valid   (symbol_valid),
    .write_data    (symbol_word),
    .write_dropped (symbol_dropped),
    .clk_read      (clk_fec),
    .rst_read_n    (rst_fec_n),
    .read_valid    (fec_valid),
    .read_ready    (fec_ready),
    .read_data     (fec_data)
  );

endmodule
