// =============================================================================
// fc_eng_cmul.sv
// Pipelined complex multiplier with Q1.15 rounding
// =============================================================================

module fc_eng_cmul
  import fc_eng_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [33:0] b,
  output logic [31:0] product
);

  // ---------------------------------------------------------------------------
  // Partial sums
  // ---------------------------------------------------------------------------

  // b is split as 512 b_high + b_low with b_low unsigned, so that no product
  // is wider than 16 x 9 bits, and the two products of each output part are
  // summed by weight. b is 17 bits wide because unity (32768) and the negated
  // code value -(-32768) must both be exact.
  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [7:0]  b_real_high;
  logic signed [7:0]  b_imag_high;
  logic signed [9:0]  b_real_low;
  logic signed [9:0]  b_imag_low;
  logic signed [24:0] real_high_q;
  logic signed [25:0] real_low_q;
  logic signed [24:0] imag_high_q;
  logic signed [25:0] imag_low_q;

  assign a_real      = a[15:0];
  assign a_imag      = a[31:16];
  assign b_real_high = b[16:9];
  assign b_imag_high = b[33:26];
  assign b_real_low  = {1'b0, b[8:0]};
  assign b_imag_low  = {1'b0, b[25:17]};

  always_ff @(posedge clk) begin
    real_high_q <= a_real * b_real_high - a_imag * b_imag_high;
    real_low_q  <= a_real * b_real_low - a_imag * b_imag_low;
    imag_high_q <= a_real * b_imag_high + a_imag * b_real_high;
    imag_low_q  <= a_real * b_imag_low + a_imag * b_real_low;
  end

  // ---------------------------------------------------------------------------
  // Sums and rounding
  // ---------------------------------------------------------------------------

  logic signed [34:0] real_sum;
  logic signed [34:0] imag_sum;
  logic signed [19:0] real_rounded_q;
  logic signed [19:0] imag_rounded_q;

  assign real_sum = (35'(real_high_q) <<< 9) + 35'(real_low_q) + 35'sd16384;
  assign imag_sum = (35'(imag_high_q) <<< 9) + 35'(imag_low_q) + 35'sd16384;

  always_ff @(posedge clk) begin
    real_rounded_q <= real_sum[34:15];
    imag_rounded_q <= imag_sum[34:15];
  end

  // ---------------------------------------------------------------------------
  // Saturation
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    product <= {saturate16(imag_rounded_q), saturate16(real_rounded_q)};
  end

endmodule
