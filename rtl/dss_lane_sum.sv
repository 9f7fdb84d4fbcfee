// ============================================================================
// dss_lane_sum.sv   Sum of passing tap weights
// ============================================================================

module dss_lane_sum (
  input  logic [3:0]       pass,
  input  logic [3:0][16:0] weights,
  output logic [16:0]      sum
);

  logic [3:0][16:0] passing;

  for (genvar t = 0; t < 4; t++) begin : g_tap
    assign passing[t] = weights[t] & {17{pass[t]}};
  end

  assign sum = passing[0] + passing[1] + passing[2] + passing[3];

endmodule
