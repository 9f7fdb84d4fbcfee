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

  // Both edges of rst_n pass two stages, so the core enters reset on the
  // second rising edge after rst_n falls and leaves it on the second after
  // it rises. Every flop behind this output has a synchronous reset, so an
  // asynchronous clear here would reach their data inputs at any time in
  // the clock period.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // Scan drives every flop's reset from the port
  assign rst_sync_n = scan_mode ? rst_n : stage2;

endmodule
