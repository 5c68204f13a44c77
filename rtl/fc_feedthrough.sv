// =============================================================================
// fc_feedthrough.sv
// Two-stage register pipeline for the feedthrough bus
// =============================================================================

module fc_feedthrough (
  input  logic         clk,
  input  logic [256:0] ft_in,
  output logic [256:0] ft_out
);

  // No reset and no logic between the stages. The floorplan places stage1_q
  // at the west edge and stage2_q at the east edge by name.
  logic [256:0] stage1_q;
  logic [256:0] stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= ft_in;
    stage2_q <= stage1_q;
  end

  assign ft_out = stage2_q;

endmodule
