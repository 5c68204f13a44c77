// =============================================================================
// fc_eng_read_addr.sv
// Read addresses of the transform passes
// =============================================================================

module fc_eng_read_addr
  import fc_eng_pkg::*;
(
  input  group_tag_t tag,
  input  logic [1:0] index,
  input  logic [1:0] half,
  input  logic       parity,
  output logic       from_sample,
  output logic       from_spectrum,
  output logic       from_work,
  output logic [7:0] sample_addr,
  output logic [7:0] spectrum_addr,
  output logic [6:0] work_addr
);

  logic [5:0] word;

  assign from_sample   = tag.kind == KIND_FORWARD && tag.stage == 2'd0;
  assign from_spectrum = tag.kind == KIND_MULTIPLY;
  assign from_work     = !from_sample && !from_spectrum;

  // The last inverse pass reads c = 4 g + k ascending from word
  // digit_reverse(c), so output q of each butterfly is lag 64 q + c.
  always_comb begin
    if (tag.kind == KIND_INVERSE && tag.stage == 2'd3) begin
      word = {index, tag.group[1:0], tag.group[3:2]};
    end else begin
      word = word_in_place(tag.stage, tag.group, index);
    end
  end

  assign sample_addr   = {half[tag.pixel], tag.pixel, word};
  assign spectrum_addr = {parity, tag.pixel, tag.group, index};
  assign work_addr     = {tag.pixel, word};

endmodule
