// ============================================================================
// scan_shift_tile_tb.sv   Scan shift bench of dss_tile
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tile_tb;
  import scan_chains::*;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  dss_tile dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_shift_check check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
