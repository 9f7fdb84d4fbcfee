// ============================================================================
// scan_shift_check.sv   Scan pattern source and chain output compare
// ============================================================================

`timescale 1ns/1ps

module scan_shift_check
  import scan_chains::*;
(
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Walking one, walking zero, then pseudo-random bits
  localparam int WALK    = 32;
  localparam int PATTERN = 2 * WALK + 256;

  function automatic logic pattern_bit(int chain, int position);
    logic [31:0] value;
    if (position < WALK)
      return position == WALK / 2;
    if (position < 2 * WALK)
      return position != WALK + WALK / 2;
    value = (chain + 1) * 32'h9E37_79B9 ^ position * 32'h85EB_CA6B;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  // The bit driven before rising edge n leaves a chain of length L after
  // edge n + L - 1, where it is read at the falling edge.
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int longest;
  bit failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    scan_in = '0;
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, cycle);
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = cycle - LENGTH[chain] + 1;
        if (position >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern_bit(chain, position) ^ INVERTED[chain])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0)
              first_wrong[chain] = position;
          end
        end
      end
    end

    // Results
    failed = !LEVEL_WHOLE;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit passed;
      passed = WHOLE[chain] && checked[chain] >= PATTERN && wrong[chain] == 0;
      failed |= !passed;
      $display("chain %2d  length %5d  %s  %4d bits  %4d wrong%s  %s",
               chain, LENGTH[chain], INVERTED[chain] ? "inverted" : "true    ", checked[chain],
               wrong[chain], wrong[chain] ? $sformatf(" (first at bit %0d)", first_wrong[chain]) : "",
               passed ? "PASS" : WHOLE[chain] ? "FAIL" : "FAIL, trace broken");
    end
    if (!LEVEL_WHOLE)
      $display("level: flops or block chains off every chain, see the trace report");
    if (failed) begin
      $display("SCAN SHIFT FAIL");
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
