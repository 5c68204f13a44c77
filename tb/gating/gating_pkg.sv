// =============================================================================
// gating_pkg.sv
// Shared state of the clock gating check
// =============================================================================

package gating_pkg;

  bit              must_close = 1'b0;
  bit              must_open  = 1'b0;
  longint unsigned closed_cycles [string];
  longint unsigned closed_edges  [string];
  longint unsigned open_cycles   [string];
  longint unsigned open_misses   [string];

endpackage
