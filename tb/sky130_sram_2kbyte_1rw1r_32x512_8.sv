// SRAM simulation model
`timescale 1ns / 1ps
module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout  wire        vccd1,
  inout  wire        vssd1,
`endif
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output reg  [31:0] dout1
);

  // Kit timing in ns
  parameter real READ_DELAY = 3.0;
  parameter real HOLD_DELAY = 1.0;

  reg [31:0] memory [0:511];

  reg        select0;
  reg        write0;
  reg [3:0]  mask0;
  reg [8:0]  address0;
  reg [31:0] data0;
  reg        select1;
  reg [8:0]  address1;

  // Register port 0 at the rising edge
  always @(posedge clk0) begin
    select0 <= !csb0;
    write0 <= !web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
    dout0 <= #(HOLD_DELAY) 32'bx;
  end

  // Write and read port 0 at the falling edge
  always @(negedge clk0) begin
    if (select0 && write0) begin
      if (mask0[0]) memory[address0][7:0] <= data0[7:0];
      if (mask0[1]) memory[address0][15:8] <= data0[15:8];
      if (mask0[2]) memory[address0][23:16] <= data0[23:16];
      if (mask0[3]) memory[address0][31:24] <= data0[31:24];
    end
    if (select0 && !write0) begin
      dout0 <= #(READ_DELAY) memory[address0];
    end
  end

  // Read-only port 1
  always @(posedge clk1) begin
    select1 <= !csb1;
    address1 <= addr1;
    dout1 <= #(HOLD_DELAY) 32'bx;
  end

  always @(negedge clk1) begin
    if (select1) begin
      dout1 <= #(READ_DELAY) memory[address1];
    end
  end

endmodule
