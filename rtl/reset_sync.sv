// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n
);

  logic synced_n;

  sync_cell u_sync (
    .clk (clk),
    .d   (rst_n_pin),
    .q   (synced_n)
  );

  // Bypass in test so that scan controls the reset
  assign rst_n = test_mode ? rst_n_pin : synced_n;

endmodule
