// Four-state behavioural models of the kit's 1rw1r SRAM macros for Icarus
`timescale 1ns / 1ps

module sram_1rw1r_model #(
  parameter ADDR_WIDTH = 9,
  parameter DATA_WIDTH = 32,
  parameter MASK_WIDTH = 4,
  parameter HOLD_TIME = 1.0,
  parameter ACCESS_TIME = 3.0
) (
  input                       clk0,
  input                       csb0,
  input                       web0,
  input      [MASK_WIDTH-1:0] wmask0,
  input      [ADDR_WIDTH-1:0] addr0,
  input      [DATA_WIDTH-1:0] din0,
  output reg [DATA_WIDTH-1:0] dout0,
  input                       clk1,
  input                       csb1,
  input      [ADDR_WIDTH-1:0] addr1,
  output reg [DATA_WIDTH-1:0] dout1
);

  localparam DEPTH = 1 << ADDR_WIDTH;
  localparam BYTE_WIDTH = DATA_WIDTH / MASK_WIDTH;

  // The array has no initial content, so every word reads X until it is written.
  reg [DATA_WIDTH-1:0] memory [0:DEPTH-1];

  reg                  select0;
  reg                  write0;
  reg [MASK_WIDTH-1:0] mask0;
  reg [ADDR_WIDTH-1:0] address0;
  reg [DATA_WIDTH-1:0] data0;
  reg                  select1;
  reg [ADDR_WIDTH-1:0] address1;

  integer word;
  integer lane;

  // port 0 input registers
  always @(posedge clk0) begin
    select0 <= ~csb0;
    write0 <= ~web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
    dout0 <= #(HOLD_TIME) {DATA_WIDTH{1'bx}};
  end

  // port 0 access on the falling edge
  // An unknown select, write enable, mask or address may be a write anywhere, so we make every
  // byte that it could reach unknown instead of skipping the access.
  always @(negedge clk0) begin
    if (select0 !== 1'b0 && write0 !== 1'b0) begin
      if (^address0 === 1'bx) begin
        for (word = 0; word < DEPTH; word = word + 1) begin
          for (lane = 0; lane < MASK_WIDTH; lane = lane + 1) begin
            if (mask0[lane] !== 1'b0) begin
              memory[word][lane*BYTE_WIDTH +: BYTE_WIDTH] = {BYTE_WIDTH{1'bx}};
            end
          end
        end
      end else begin
        for (lane = 0; lane < MASK_WIDTH; lane = lane + 1) begin
          if (select0 === 1'b1 && write0 === 1'b1 && mask0[lane] === 1'b1) begin
            memory[address0][lane*BYTE_WIDTH +: BYTE_WIDTH] = data0[lane*BYTE_WIDTH +: BYTE_WIDTH];
          end else if (mask0[lane] !== 1'b0) begin
            memory[address0][lane*BYTE_WIDTH +: BYTE_WIDTH] = {BYTE_WIDTH{1'bx}};
          end
        end
      end
    end

    if (select0 === 1'b1 && write0 === 1'b0 && ^address0 !== 1'bx) begin
      dout0 <= #(ACCESS_TIME) memory[address0];
    end else if (select0 !== 1'b0 && write0 !== 1'b1) begin
      dout0 <= #(ACCESS_TIME) {DATA_WIDTH{1'bx}};
    end
  end

  // port 1, read only
  always @(posedge clk1) begin
    select1 <= ~csb1;
    address1 <= addr1;
    dout1 <= #(HOLD_TIME) {DATA_WIDTH{1'bx}};
  end

  // A read of the word that port 0 writes in the same cycle is undefined in the macro, so it
  // returns X here.
  wire collision = select0 !== 1'b0 && write0 !== 1'b0 && (address0 == address1) !== 1'b0;

  always @(negedge clk1) begin
    if (select1 === 1'b1 && ^address1 !== 1'bx && !collision) begin
      dout1 <= #(ACCESS_TIME) memory[address1];
    end else if (select1 !== 1'b0) begin
      dout1 <= #(ACCESS_TIME) {DATA_WIDTH{1'bx}};
    end
  end

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout         vccd1,
  inout         vssd1,
`endif
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);

  sram_1rw1r_model #(
    .ADDR_WIDTH (9),
    .DATA_WIDTH (32),
    .MASK_WIDTH (4)
  ) u_model (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule

module sky130_sram_1kbyte_1rw1r_8x1024_8 (
`ifdef USE_POWER_PINS
  inout        vccd1,
  inout        vssd1,
`endif
  input        clk0,
  input        csb0,
  input        web0,
  input  [0:0] wmask0,
  input  [9:0] addr0,
  input  [7:0] din0,
  output [7:0] dout0,
  input        clk1,
  input        csb1,
  input  [9:0] addr1,
  output [7:0] dout1
);

  sram_1rw1r_model #(
    .ADDR_WIDTH (10),
    .DATA_WIDTH (8),
    .MASK_WIDTH (1)
  ) u_model (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  inout         vccd1,
  inout         vssd1,
`endif
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);

  sram_1rw1r_model #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (32),
    .MASK_WIDTH (4)
  ) u_model (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule
