// ============================================================================
// dss_lane_weights.sv   Bilinear tap weights
// ============================================================================

module dss_lane_weights (
  input  logic [7:0]       u,
  input  logic [7:0]       v,
  output logic [3:0][16:0] weights
);

  logic [16:0] u_far;
  logic [16:0] v_far;
  logic [16:0] u_near;
  logic [16:0] v_near;

  assign u_far  = 17'd256 - 17'(u);
  assign v_far  = 17'd256 - 17'(v);
  assign u_near = 17'(u);
  assign v_near = 17'(v);

  // Taps 00, 10, 01, 11
  assign weights[0] = u_far * v_far;
  assign weights[1] = u_near * v_far;
  assign weights[2] = u_far * v_near;
  assign weights[3] = u_near * v_near;

endmodule
