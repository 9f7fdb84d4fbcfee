// ============================================================================
// dss_return_bus.sv   Two-stage return bus in four groups
// ============================================================================

module dss_return_bus
  import dss_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_mode,
  input  logic                 rb_in_valid,
  input  logic [BEAT_BITS-1:0] rb_in_data,
  output logic                 rb_out_valid,
  output logic [BEAT_BITS-1:0] rb_out_data
);

  // Groups 0 to 2 run in the channels below tile rows 0 to 2, group 3 in the
  // south strip. Only group 3 drives the outgoing valid.
  logic [2:0] unused_valid;

  dss_return_group #(.WIDTH(128)) u_group0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .in_valid  (rb_in_valid),
    .in_data   (rb_in_data[127:0]),
    .out_valid (unused_valid[0]),
    .out_data  (rb_out_data[127:0])
  );

  dss_return_group #(.WIDTH(128)) u_group1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .in_valid  (rb_in_valid),
    .in_data   (rb_in_data[255:128]),
    .out_valid (unused_valid[1]),
    .out_data  (rb_out_data[255:128])
  );

  dss_return_group #(.WIDTH(128)) u_group2 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .in_valid  (rb_in_valid),
    .in_data   (rb_in_data[383:256]),
    .out_valid (unused_valid[2]),
    .out_data  (rb_out_data[383:256])
  );

  dss_return_group #(.WIDTH(128)) u_group3 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .in_valid  (rb_in_valid),
    .in_data   (rb_in_data[511:384]),
    .out_valid (rb_out_valid),
    .out_data  (rb_out_data[511:384])
  );

endmodule
