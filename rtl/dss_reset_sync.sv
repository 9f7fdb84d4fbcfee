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

  // Asserted asynchronously, released after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan drives every flop's reset from the port
  assign rst_sync_n = scan_mode ? rst_n : stage2;

endmodule
