// Reset synchroniser that asserts at once and releases on the second edge.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  sync_bit u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (released)
  );

  // Scan controls the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
