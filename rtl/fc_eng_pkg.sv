// =============================================================================
// fc_eng_pkg.sv
// Transform engine pass tags and saturation
// =============================================================================

package fc_eng_pkg;

  typedef enum logic [1:0] {
    KIND_FORWARD  = 2'd0,
    KIND_MULTIPLY = 2'd1,
    KIND_INVERSE  = 2'd2
  } kind_t;

  // One group of four words of a pass. Multiply passes carry stage 0.
  typedef struct packed {
    kind_t      kind;
    logic [1:0] stage;
    logic       pixel;
    logic [2:0] doppler;
    logic [3:0] group;
  } group_tag_t;

  // Pass 3 and the multiply pass take one word per butterfly slot.
  function automatic logic direct_input(input group_tag_t tag);
    return tag.kind == KIND_MULTIPLY || tag.stage == 2'd3;
  endfunction

  // Only the multiply pass and the last inverse pass keep lane order.
  function automatic logic direct_output(input group_tag_t tag);
    return tag.kind == KIND_MULTIPLY || (tag.kind == KIND_INVERSE && tag.stage == 2'd3);
  endfunction

  // Word k of group g in passes 0 to 2 holds the points whose digit d(3-s)
  // is k. Pass 3 of the forward transform reads in the order of pass 0.
  function automatic logic [5:0] word_in_place(
    input logic [1:0] stage,
    input logic [3:0] group,
    input logic [1:0] index
  );
    case (stage)
      2'd1:    return {group[3:2], index, group[1:0]};
      2'd2:    return {group, index};
      default: return {index, group};
    endcase
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7fff;
    end
    if (value < -20'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endpackage
