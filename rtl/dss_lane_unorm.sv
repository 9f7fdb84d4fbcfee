// ============================================================================
// dss_lane_unorm.sv   FP32 reference to UNORM24 converter
// ============================================================================

module dss_lane_unorm (
  input  logic [31:0] value,
  output logic [23:0] truncated,
  output logic        round_up
);

  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] fraction;

  assign sign     = value[31];
  assign exponent = value[30:23];
  assign fraction = value[22:0];

  // Range checks
  logic is_nan;
  logic at_one;
  logic below_half;

  assign is_nan     = (exponent == 8'd255) && (fraction != 23'd0);
  assign at_one     = exponent >= 8'd127;
  assign below_half = exponent < 8'd102;

  // Product with 2^24 - 1
  // For a mantissa m in [2^23, 2^24), m * (2^24 - 1) is {m - 1, 2^24 - m},
  // so no 48-bit subtraction is needed.
  logic [23:0] mantissa;
  logic [47:0] product;

  assign mantissa = {1'b1, fraction};
  assign product  = {mantissa - 24'd1, 24'd0 - mantissa};

  // Scale by 2^-(150 - exponent)
  // The fixed part of the shift (24) is taken by the bit positions below; the
  // variable part is 0 to 24 for exponents 102 to 126.
  logic [4:0]  shift;
  logic [71:0] scaled;

  assign shift  = 5'(8'd126 - exponent);
  assign scaled = {product, 24'd0} >> shift;

  // Round to nearest even
  // The increment is left to the next stage, which adds round_up.
  logic [23:0] whole;
  logic        round_bit;
  logic        sticky;

  assign whole     = scaled[71:48];
  assign round_bit = scaled[47];
  assign sticky    = |scaled[46:0];

  // Clamp to [0, 1]
  always_comb begin
    if (sign || is_nan || below_half) begin
      truncated = 24'd0;
      round_up  = 1'b0;
    end else if (at_one) begin
      truncated = 24'hFF_FFFF;
      round_up  = 1'b0;
    end else begin
      truncated = whole;
      round_up  = round_bit && (sticky || whole[0]);
    end
  end

endmodule
