// ============================================================================
// dss_row_pixels.sv   Row pixels from the base and prefix sums
// ============================================================================

module dss_row_pixels
  import dss_pkg::*;
(
  input  logic [PIXEL_BITS-1:0]                 base,
  input  logic [ROW_PIXELS-1:1][PIXEL_BITS-1:0] sums,
  output logic [ROW_PIXELS-1:0][PIXEL_BITS-1:0] pixels
);

  assign pixels[0] = base;

  for (genvar c = 1; c < ROW_PIXELS; c++) begin : g_pixel
    assign pixels[c] = base + sums[c];
  end

endmodule
