// ============================================================================
// dss_row_sums.sv   Prefix sums of a row's deltas
// ============================================================================

module dss_row_sums
  import dss_pkg::*;
(
  input  logic [ROW_PIXELS-1:1][PIXEL_BITS-1:0] deltas,
  output logic [ROW_PIXELS-1:1][PIXEL_BITS-1:0] sums
);

  // Sum c covers deltas 1 to c, modulo 2^24
  always_comb begin
    for (int c = 1; c < ROW_PIXELS; c++) begin
      sums[c] = '0;
      for (int j = 1; j <= c; j++) begin
        sums[c] = sums[c] + deltas[j];
      end
    end
  end

endmodule
