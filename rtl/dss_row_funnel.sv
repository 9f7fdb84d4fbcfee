// ============================================================================
// dss_row_funnel.sv   Row field funnel over the beat window
// ============================================================================

module dss_row_funnel
  import dss_pkg::*;
(
  input  logic [2*BEAT_BITS-9:0] window,        // window bits 1023:8
  input  logic [5:0]             offset,
  output logic [FIELD_BITS-1:0]  field
);

  // Shift levels, largest first
  // Each level keeps only the bits that later levels can still reach; bits
  // past the window read as zero.
  localparam int WIDTH5 = FIELD_BITS + 16 * 31;
  localparam int WIDTH4 = FIELD_BITS + 16 * 15;
  localparam int WIDTH3 = FIELD_BITS + 16 * 7;
  localparam int WIDTH2 = FIELD_BITS + 16 * 3;
  localparam int WIDTH1 = FIELD_BITS + 16 * 1;
  localparam int SPILL  = WIDTH5 + 512 - (2 * BEAT_BITS - 8);

  logic [WIDTH5-1:0] level5;
  logic [WIDTH4-1:0] level4;
  logic [WIDTH3-1:0] level3;
  logic [WIDTH2-1:0] level2;
  logic [WIDTH1-1:0] level1;

  assign level5 = offset[5] ? {{SPILL{1'b0}}, window[2*BEAT_BITS-9:512]} : window[WIDTH5-1:0];
  assign level4 = offset[4] ? level5[WIDTH4+255:256] : level5[WIDTH4-1:0];
  assign level3 = offset[3] ? level4[WIDTH3+127:128] : level4[WIDTH3-1:0];
  assign level2 = offset[2] ? level3[WIDTH2+63:64]   : level3[WIDTH2-1:0];
  assign level1 = offset[1] ? level2[WIDTH1+31:32]   : level2[WIDTH1-1:0];
  assign field  = offset[0] ? level1[FIELD_BITS+15:16] : level1[FIELD_BITS-1:0];

endmodule
