// =============================================================================
// fc_eng_scale.sv
// Quarter scaling with round half up and saturation
// =============================================================================

module fc_eng_scale
  import fc_eng_pkg::*;
(
  input  logic signed [17:0] real_in,
  input  logic signed [17:0] imag_in,
  output logic [31:0]        value
);

  logic signed [18:0] real_rounded;
  logic signed [18:0] imag_rounded;

  assign real_rounded = real_in + 19'sd2;
  assign imag_rounded = imag_in + 19'sd2;

  assign value = {saturate16(20'(imag_rounded >>> 2)), saturate16(20'(real_rounded >>> 2))};

endmodule
