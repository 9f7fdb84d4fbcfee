// ============================================================================
// dss_lane_taps.sv   Tap select from the line buses
// ============================================================================

module dss_lane_taps
  import dss_pkg::*;
(
  input  logic [BUS_BITS-1:0]        line_bus,
  input  logic                       bus_select,
  input  logic [1:0]                 tap_x,
  input  logic [1:0]                 tap_y,
  input  logic [1:0]                 next_x,
  input  logic [1:0]                 next_y,
  output logic [3:0][PIXEL_BITS-1:0] taps
);

  // Bus select
  logic [3:0][3:0][PIXEL_BITS-1:0] line;

  if (LINE_READS == 2) begin : g_two_buses
    assign line = bus_select ? line_bus[2*LINE_BITS-1:LINE_BITS] : line_bus[LINE_BITS-1:0];
  end else begin : g_one_bus
    logic bus_unused;
    assign bus_unused = bus_select;
    assign line       = line_bus;
  end

  // Rows, then columns
  logic [3:0][PIXEL_BITS-1:0] row_near;
  logic [3:0][PIXEL_BITS-1:0] row_far;

  assign row_near = line[tap_y];
  assign row_far  = line[next_y];

  assign taps[0] = row_near[tap_x];
  assign taps[1] = row_near[next_x];
  assign taps[2] = row_far[tap_x];
  assign taps[3] = row_far[next_x];

endmodule
