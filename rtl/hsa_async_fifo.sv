// Asynchronous output FIFO
module hsa_async_fifo #(
  parameter int WIDTH = 32
) (
  input  logic             clk_write,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_dropped,

  input  logic             clk_read,
  input  logic             rst_read_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = 4;

  logic [WIDTH-1:0] storage [DEPTH];

  // Pointers, Gray coded where they cross
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;

  // Write side

  // The write side has no reset of its own because a clk_dsp reset must leave the FIFO alone.
  // It clears itself while it sees the read side in reset.
  logic read_in_reset;

  hsa_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_read_reset_sync (
    .clk   (clk_write),
    .rst_n (1'b1),
    .d     (~rst_read_n),
    .q     (read_in_reset)
  );

  // Catch the word in a register outside the clk_dsp reset, so that an asynchronous
  // rst_dsp_n can never split the write enable between the pointer and the storage.
  logic             input_valid;
  logic [WIDTH-1:0] input_data;

  always_ff @(posedge clk_write) begin
    input_valid <= write_valid;
    if (write_valid) begin
      input_data <= write_data;
    end
  end

  // Full test on the synchronized read pointer
  logic [POINTER_BITS-1:0] write_binary_next;
  logic                    full;
  logic                    write_enable;

  assign full = write_gray == {~read_gray_synced[POINTER_BITS-1:POINTER_BITS-2], read_gray_synced[POINTER_BITS-3:0]};
  assign write_enable = input_valid && !full && !read_in_reset;
  assign write_dropped = input_valid && (full || read_in_reset);
  assign write_binary_next = write_binary + POINTER_BITS'(1);

  always_ff @(posedge clk_write) begin
    if (read_in_reset) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge clk_write) begin
    if (write_enable) begin
      storage[write_binary[POINTER_BITS-2:0]] <= input_data;
    end
  end

  // The read pointer is zero throughout a read-side reset, so this synchronizer
  // settles to zero before the write side clears its own pointer.
  hsa_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk   (clk_write),
    .rst_n (1'b1),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // Read side

  logic [POINTER_BITS-1:0] read_binary_next;
  logic                    empty;
  logic                    load;

  hsa_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk   (clk_read),
    .rst_n (rst_read_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign empty = read_gray == write_gray_synced;
  assign load = !empty && (!read_valid || read_ready);
  assign read_binary_next = read_binary + POINTER_BITS'(1);

  always_ff @(posedge clk_read or negedge rst_read_n) begin
    if (!rst_read_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (load) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Output register, held until taken
  always_ff @(posedge clk_read or negedge rst_read_n) begin
    if (!rst_read_n) begin
      read_valid <= 1'b0;
      read_data <= '0;
    end else if (load) begin
      read_valid <= 1'b1;
      read_data <= storage[read_binary[POINTER_BITS-2:0]];
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

endmodule
