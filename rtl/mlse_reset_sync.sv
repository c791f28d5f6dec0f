// Reset synchronizer, held inactive by test_mode

module mlse_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic synced_n;

  // Assertion is synchronous too, because no scan flop of the kit has an
  // asynchronous reset.
  mlse_sync2 u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (synced_n)
  );

  assign rst_out_n = synced_n | test_mode;

endmodule
