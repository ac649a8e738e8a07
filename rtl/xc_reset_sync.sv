// Reset synchronizer that asserts at once and releases on the clock.
module xc_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic released;

  xc_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk      (clk),
    .rst_n    (reset_n_in),
    .async_in (1'b1),
    .sync_out (released)
  );

  // In test mode the pin drives the domain's reset directly, so shifting data through the
  // synchronizer flops never resets the domain.
  assign reset_n_out = test_mode ? reset_n_in : released;

endmodule
