// =============================================================================
// fc_eng_code_select.sv
// Code bin selection for one Doppler shift
// =============================================================================

module fc_eng_code_select (
  input  logic             clk,
  input  logic [2:0]       doppler,
  input  logic [255:0]     code_word,
  output logic [3:0][31:0] selected
);

  // Lane l of spectrum word w meets bin 4 w + 4 - d + l, which is slot
  // (-d mod 4) + l of the word that the read address picked. The select is
  // constant for a whole pass, so the macro output sees one level of
  // multiplexing before the register.
  logic [7:0][31:0] slot;
  logic [1:0]       offset;

  assign slot   = code_word;
  assign offset = 2'(3'd0 - doppler);

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      selected[lane] <= slot[3'(offset) + 3'(lane)];
    end
  end

endmodule
