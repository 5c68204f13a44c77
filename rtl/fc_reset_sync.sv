// =============================================================================
// fc_reset_sync.sv
// Reset synchronizer with scan bypass
// =============================================================================

module fc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic rst_sync;

  // Assertion and release both pass the two stages, so every functional
  // flop sees a synchronous reset.
  fc_sync2 u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (!rst_n_in),
    .q   (rst_sync)
  );

  assign rst = test_mode ? !rst_n_in : rst_sync;

endmodule
