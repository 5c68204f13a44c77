// =============================================================================
// fluke_corr_gating_tb.sv
// Top-level testbench with the clock gating check
// =============================================================================

`timescale 1ns / 1ps

module fluke_corr_gating_tb;

  fluke_corr_tb bench ();

  gating_monitor monitor (
    .clk            (bench.clk),
    .rst_n          (bench.rst_n),
    .ring_clk       (bench.ring_clk),
    .ring_rst_n     (bench.ring_rst_n),
    .ring_in_data   (bench.ring_in_data),
    .ring_in_valid  (bench.ring_in_valid),
    .ring_out_data  (bench.ring_out_data),
    .ring_out_valid (bench.ring_out_valid),
    .det_tvalid     (bench.det_tvalid),
    .scan_en        (bench.scan_en)
  );

  // Every instance of the kit's clock gate cell gets a probe, so a gate added
  // or lost shows in the count.
  bind ICGx1_ASAP7_75t_R gate_probe u_gate_probe (
    .clk  (CLK),
    .gclk (GCLK)
  );

endmodule
