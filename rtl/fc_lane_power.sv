// =============================================================================
// fc_lane_power.sv
// Pipelined power of one complex value
// =============================================================================

module fc_lane_power (
  input  logic        clk,
  input  logic [31:0] value,
  output logic [23:0] power
);

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  // Each component splits into a signed high byte and an unsigned low byte,
  // x = 256 h + l, so x^2 = 65536 h^2 + 512 h l + l^2 in 8-bit multiplies.
  logic signed [7:0]  re_high;
  logic signed [8:0]  re_low;
  logic signed [7:0]  im_high;
  logic signed [8:0]  im_low;

  logic [14:0]        re_high_sq_q;
  logic signed [16:0] re_cross_q;
  logic [15:0]        re_low_sq_q;
  logic [14:0]        im_high_sq_q;
  logic signed [16:0] im_cross_q;
  logic [15:0]        im_low_sq_q;

  assign re_high = value[15:8];
  assign re_low  = {1'b0, value[7:0]};
  assign im_high = value[31:24];
  assign im_low  = {1'b0, value[23:16]};

  always_ff @(posedge clk) begin
    re_high_sq_q <= 15'(re_high * re_high);
    re_cross_q   <= re_high * re_low;
    re_low_sq_q  <= value[7:0] * value[7:0];
    im_high_sq_q <= 15'(im_high * im_high);
    im_cross_q   <= im_high * im_low;
    im_low_sq_q  <= value[23:16] * value[23:16];
  end

  // ---------------------------------------------------------------------------
  // Sums by weight
  // ---------------------------------------------------------------------------

  logic [15:0]        high_sum_q;
  logic signed [17:0] cross_sum_q;
  logic [16:0]        low_sum_q;

  always_ff @(posedge clk) begin
    high_sum_q  <= re_high_sq_q + im_high_sq_q;
    cross_sum_q <= re_cross_q + im_cross_q;
    low_sum_q   <= re_low_sq_q + im_low_sq_q;
  end

  // ---------------------------------------------------------------------------
  // Final sum
  // ---------------------------------------------------------------------------

  // The cross term can be negative, but the total is a sum of squares below
  // 2^32, so modulo 2^32 arithmetic gives it exactly.
  logic [31:0] total;

  assign total = {high_sum_q, 16'b0} + 32'(cross_sum_q <<< 9) + {15'b0, low_sum_q};

  always_ff @(posedge clk) begin
    power <= 24'(total >> 8);
  end

endmodule
