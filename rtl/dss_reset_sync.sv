// ============================================================================
// dss_reset_sync.sv   Core reset synchronizer with scan bypass
// ============================================================================

module dss_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;
  logic scan_mode_n;

  // Both edges of rst_n pass two stages, so the core enters reset on the
  // second rising edge after rst_n falls and leaves it on the second after
  // it rises. Every flop behind this output has a synchronous reset, so an
  // asynchronous clear here would reach their data inputs at any time in
  // the clock period.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // Scan drives every flop's reset from the port. The bypass is a cell of
  // its own: written as a multiplexer, synthesis folded rst_n into the reset
  // logic behind it with a consensus term that scan_mode at 0 does not
  // block, and rst_n then reached 288 flops in the functional mode.
  INVx1_ASAP7_75t_L u_mode_inverter (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n),
    .B1 (scan_mode_n),
    .B2 (stage2),
    .Y  (rst_sync_n)
  );

endmodule
