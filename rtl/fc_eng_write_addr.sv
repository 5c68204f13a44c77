// =============================================================================
// fc_eng_write_addr.sv
// Write targets and addresses of the transform passes
// =============================================================================

module fc_eng_write_addr
  import fc_eng_pkg::*;
(
  input  group_tag_t tag,
  input  logic [1:0] index,
  input  logic       parity,
  output logic       to_work,
  output logic       to_spectrum,
  output logic       to_lanes,
  output logic [6:0] work_addr,
  output logic [7:0] spectrum_addr,
  output logic [5:0] lane_index
);

  logic [5:0] word;

  assign to_spectrum = tag.kind == KIND_FORWARD && tag.stage == 2'd3;
  assign to_lanes    = tag.kind == KIND_INVERSE && tag.stage == 2'd3;
  assign to_work     = tag.stage != 2'd3;

  always_comb begin
    if (tag.kind == KIND_MULTIPLY) begin
      word = {tag.group, index};
    end else begin
      word = word_in_place(tag.stage, tag.group, index);
    end
  end

  // Forward pass 3 leaves bin 64 q + 16 d1 + 4 d2 + d3 in output q of the
  // butterfly of word (d3 d2 d1), with g = (d2 d1), and stores it in
  // natural order.
  assign work_addr     = {tag.pixel, word};
  assign spectrum_addr = {parity, tag.pixel, index, tag.group[1:0], tag.group[3:2]};
  assign lane_index    = {tag.group, index};

endmodule
