// ============================================================================
// dss_revision.sv   Metal-programmable revision field of the ID register
// ============================================================================

module dss_revision #(
  parameter logic [7:0] REVISION = 8'h01
) (
  output logic [7:0] revision
);

  // Each bit has a tie-high and a tie-low cell of its own, placed side by
  // side, and is wired to one of them. A metal revision sets a new value by
  // moving a bit's wire to the other cell on the lowest metals and vias, with
  // no change to the base layers. The cells are library cells, so synthesis
  // keeps both of each pair and reads the bits as signals, not constants.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_L u_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_L u_low (
      .L (low)
    );

    assign revision[i] = REVISION[i] ? high : low;
  end

endmodule
