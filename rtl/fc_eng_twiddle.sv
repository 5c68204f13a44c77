// =============================================================================
// fc_eng_twiddle.sv
// Twiddle lookup for one butterfly
// =============================================================================

module fc_eng_twiddle (
  input  logic             clk,
  input  logic [1:0]       stage,
  input  logic [3:0]       group,
  input  logic [1:0]       index,
  output logic [2:0][32:0] twiddle
);

  // Output q of the butterfly takes W(q * exponent), with exponent = p 4^s
  // for the point offset p. Pass 3 always has exponent 0, which the table
  // holds as exact unity.
  logic [5:0]       exponent;
  logic [2:0][32:0] entry;

  assign exponent = 6'({group, index} << (2 * stage));

  fc_eng_twiddle_rom u_rom (
    .index   (exponent),
    .twiddle (entry)
  );

  always_ff @(posedge clk) begin
    twiddle <= entry;
  end

endmodule
