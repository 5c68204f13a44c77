// =============================================================================
// gate_probe.sv
// Edge counter bound to each clock gate cell
// =============================================================================

`timescale 1ns / 1ps

module gate_probe (
  input wire clk,
  input wire gclk
);

  import gating_pkg::*;

  string name;
  int    edges;

  initial begin
    name                = $sformatf("%m");
    edges               = 0;
    closed_cycles[name] = 0;
    closed_edges[name]  = 0;
    open_cycles[name]   = 0;
    open_misses[name]   = 0;
  end

  always @(posedge gclk)
    edges++;

  // The monitor sets the state at the rising edge, so each cycle is judged at
  // the falling edge after it.
  always @(negedge clk) begin
    if (must_close) begin
      closed_cycles[name]++;
      if (edges != 0) begin
        if (closed_edges[name] == 0)
          $error("gated clock edge while the bank is idle");
        closed_edges[name] += longint'(edges);
      end
    end

    if (must_open) begin
      open_cycles[name]++;
      if (edges == 0) begin
        if (open_misses[name] == 0)
          $error("no gated clock edge during the core reset");
        open_misses[name]++;
      end
    end

    edges = 0;
  end

endmodule
