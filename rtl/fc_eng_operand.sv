// =============================================================================
// fc_eng_operand.sv
// Second multiplier operand: twiddle, code or unity
// =============================================================================

module fc_eng_operand (
  input  logic             clk,
  input  logic             multiply,
  input  logic             inverse,
  input  logic [2:0][32:0] twiddle,
  input  logic [3:0][31:0] code,
  output logic [3:0][33:0] operand
);

  // The multiply pass takes the conjugate code bin, so its imaginary part is
  // negated in 17 bits. The inverse twiddle is the forward one with its
  // imaginary part negated, except W(64), whose +32768 clamps to 32767.
  localparam logic [33:0] UNITY = {17'sd0, 17'sd32768};

  logic signed [16:0] source_real [4];
  logic signed [16:0] source_imag [4];
  logic signed [16:0] negated     [4];

  always_comb begin
    source_real[0] = 17'($signed(code[0][15:0]));
    source_imag[0] = 17'($signed(code[0][31:16]));
    for (int lane = 1; lane < 4; lane++) begin
      if (multiply) begin
        source_real[lane] = 17'($signed(code[lane][15:0]));
        source_imag[lane] = 17'($signed(code[lane][31:16]));
      end else begin
        source_real[lane] = twiddle[lane - 1][16:0];
        source_imag[lane] = 17'($signed(twiddle[lane - 1][32:17]));
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      negated[lane] = -source_imag[lane];
      if (!multiply && negated[lane] == 17'sd32768) begin
        negated[lane] = 17'sd32767;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane == 0 && !multiply) begin
        operand[lane] <= UNITY;
      end else if (multiply || inverse) begin
        operand[lane] <= {negated[lane], source_real[lane]};
      end else begin
        operand[lane] <= {source_imag[lane], source_real[lane]};
      end
    end
  end

endmodule
