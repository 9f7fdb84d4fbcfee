// ============================================================================
// dss_return_group.sv   One 128-bit group of the return bus
// ============================================================================

module dss_return_group #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             scan_mode,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  // No reset: the bus runs through every reset, and a power-up value has
  // left the stages two edges after the first defined input.
  logic             first_valid;
  logic [WIDTH-1:0] first_data;
  logic             first_clk;
  logic             second_clk;

  always_ff @(posedge clk) begin
    first_valid <= in_valid;
    out_valid   <= first_valid;
  end

  // ---------------------------------------------------------------------------
  // West stage
  // ---------------------------------------------------------------------------
  dss_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_mode),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= in_data;
  end

  // ---------------------------------------------------------------------------
  // East stage
  // ---------------------------------------------------------------------------
  dss_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid),
    .test_enable (scan_mode),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    out_data <= first_data;
  end

endmodule
