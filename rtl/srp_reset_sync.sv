// Reset synchronizer: asynchronous assertion, two-stage release, bypass in test mode

module srp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n
);

  logic released;

  srp_sync #(
    .RESET_VALUE (1'b0)
  ) u_release (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released)
  );

  // Scan drives the reset pin straight through so that the chains control every reset.
  assign rst_n = test_mode ? rst_in_n : released;

endmodule
