// =============================================================================
// fc_eng_butterfly.sv
// Radix-4 butterfly with quarter scaling
// =============================================================================

module fc_eng_butterfly (
  input  logic            clk,
  input  logic            bypass,
  input  logic [3:0][31:0] in_data,
  input  logic            late_bypass,
  input  logic            late_inverse,
  output logic [3:0][31:0] out_data
);

  // ---------------------------------------------------------------------------
  // Sums and differences
  // ---------------------------------------------------------------------------

  // Terms 0 to 3 hold x0 + x2, x0 - x2, x1 + x3 and x1 - x3, or the inputs
  // themselves in bypass, where the multiply pass moves through unchanged.
  logic signed [15:0] x_real [4];
  logic signed [15:0] x_imag [4];
  logic signed [16:0] term_real [4];
  logic signed [16:0] term_imag [4];

  always_comb begin
    for (int point = 0; point < 4; point++) begin
      x_real[point] = in_data[point][15:0];
      x_imag[point] = in_data[point][31:16];
    end
  end

  always_ff @(posedge clk) begin
    if (bypass) begin
      for (int point = 0; point < 4; point++) begin
        term_real[point] <= 17'(x_real[point]);
        term_imag[point] <= 17'(x_imag[point]);
      end
    end else begin
      term_real[0] <= x_real[0] + x_real[2];
      term_imag[0] <= x_imag[0] + x_imag[2];
      term_real[1] <= x_real[0] - x_real[2];
      term_imag[1] <= x_imag[0] - x_imag[2];
      term_real[2] <= x_real[1] + x_real[3];
      term_imag[2] <= x_imag[1] + x_imag[3];
      term_real[3] <= x_real[1] - x_real[3];
      term_imag[3] <= x_imag[1] - x_imag[3];
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  // plus is (x0 - x2) - j (x1 - x3), output 1 of the forward butterfly, and
  // minus is output 3. The inverse butterfly swaps them.
  logic signed [17:0] y_real [4];
  logic signed [17:0] y_imag [4];
  logic signed [17:0] plus_real;
  logic signed [17:0] plus_imag;
  logic signed [17:0] minus_real;
  logic signed [17:0] minus_imag;
  logic [3:0][31:0]   scaled;

  assign plus_real  = term_real[1] + term_imag[3];
  assign plus_imag  = term_imag[1] - term_real[3];
  assign minus_real = term_real[1] - term_imag[3];
  assign minus_imag = term_imag[1] + term_real[3];

  always_comb begin
    y_real[0] = term_real[0] + term_real[2];
    y_imag[0] = term_imag[0] + term_imag[2];
    y_real[2] = term_real[0] - term_real[2];
    y_imag[2] = term_imag[0] - term_imag[2];
    if (late_inverse) begin
      y_real[1] = minus_real;
      y_imag[1] = minus_imag;
      y_real[3] = plus_real;
      y_imag[3] = plus_imag;
    end else begin
      y_real[1] = plus_real;
      y_imag[1] = plus_imag;
      y_real[3] = minus_real;
      y_imag[3] = minus_imag;
    end
  end

  for (genvar point = 0; point < 4; point++) begin : g_scale
    fc_eng_scale u_scale (
      .real_in (y_real[point]),
      .imag_in (y_imag[point]),
      .value   (scaled[point])
    );
  end

  always_ff @(posedge clk) begin
    for (int point = 0; point < 4; point++) begin
      if (late_bypass) begin
        out_data[point] <= {term_imag[point][15:0], term_real[point][15:0]};
      end else begin
        out_data[point] <= scaled[point];
      end
    end
  end

endmodule
