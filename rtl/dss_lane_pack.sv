// ============================================================================
// dss_lane_pack.sv   Weight sum to exact FP32
// ============================================================================

module dss_lane_pack (
  input  logic [16:0] sum,
  output logic [28:7] result_bits
);

  // Leading zeros above the top one
  logic [4:0] zeros;

  always_comb begin
    zeros = 5'd0;
    for (int i = 0; i < 17; i++) begin
      if (sum[i]) begin
        zeros = 5'(16 - i);
      end
    end
  end

  // Normalize to bit 16, which is clear only for a zero sum
  logic [16:0] normalized;

  assign normalized = sum << zeros;

  // The value is sum * 2^-16, so the biased exponent 127 - zeros lies in 111
  // to 127 and only its bits 5:0 vary. Bits 31:29 and 6:0 of the word are
  // added by the lane.
  logic [5:0] exponent_low;

  assign exponent_low = 6'd63 - 6'(zeros);
  assign result_bits  = normalized[16] ? {exponent_low, normalized[15:0]} : 22'd0;

endmodule
