// ============================================================================
// cells_asap7.v   Simulation models of the library cells that the RTL names
// ============================================================================
// Written from the cells' Liberty functions, for the project's own
// simulations only.

module INVx1_ASAP7_75t_L (
  input  wire A,
  output wire Y
);

  assign Y = ~A;

endmodule

module AO22x1_ASAP7_75t_L (
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2,
  output wire Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
