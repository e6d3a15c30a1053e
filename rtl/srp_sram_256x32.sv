// Port 0 of one sky130_sram_1kbyte_1rw1r_32x256_8 macro with a read data register

module srp_sram_256x32 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] macro_dout;
  logic        read_taken;

  // Port 1 is tied inactive and its read data is left open. Its clock is held high, since
  // the macro draws the same energy on every clock edge whether selected or not. High and not
  // low, because the port's select flop keeps its power-up state without a clock edge, and only
  // a high clock keeps that port's wordline and sense enables off.
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
    .csb0   (~en),
    .web0   (~we),
    .wmask0 (4'b1111),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (macro_dout),
    .clk1   (1'b1),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // read data register
  // The macro drives dout0 only after a read, so we capture it only in the cycle after a
  // read request and hold it otherwise. read_taken has no reset because the wrapper has no
  // reset port; it is defined from the first clock edge with a known request.
  always_ff @(posedge clk) begin
    read_taken <= en & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_taken) begin
      rdata <= macro_dout;
    end
  end

endmodule
