// ============================================================================
// dss_lane_compare.sv   Depth compare of four taps
// ============================================================================

module dss_lane_compare
  import dss_pkg::*;
(
  input  logic [PIXEL_BITS-1:0]      reference,
  input  logic [3:0][PIXEL_BITS-1:0] taps,
  input  logic [2:0]                 compare,
  output logic [3:0]                 pass
);

  // Code bits 0, 1 and 2 admit less, equal and greater
  for (genvar t = 0; t < 4; t++) begin : g_tap
    logic less;
    logic equal;
    logic greater;

    assign less    = reference < taps[t];
    assign equal   = reference == taps[t];
    assign greater = !less && !equal;
    assign pass[t] = (compare[0] && less) || (compare[1] && equal) || (compare[2] && greater);
  end

endmodule
