// ============================================================================
// dss_row_prefix.sv   Row-base prefix over the tiles' first deltas
// ============================================================================

module dss_row_prefix
  import dss_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  // first deltas from the tiles
  input  logic [TILES-1:0]      delta_valid,
  input  logic [TILES-1:0]      delta_tag,
  input  logic [TILES*24-1:0]   first_delta,
  // sum request with the block base, one cycle before the base strobe
  input  logic                  fire,
  input  logic                  fire_tag,
  input  logic [TILES-1:0]      fire_late,
  input  logic [23:0]           fire_base,
  // base strobe to the tiles
  output logic                  base_valid,
  output logic                  base_tag,
  output logic [TILES*24-1:0]   row_base
);

  logic [23:0] delta_entry [2][TILES];
  logic [23:0] term [TILES+1];
  logic [23:0] pair01;
  logic [23:0] pair23;
  logic [23:0] pair45;
  logic [23:0] pair67;
  logic [23:0] quad4567;
  logic [23:0] triple456;
  logic [23:0] sum [TILES+1];

  // ---------------------------------------------------------------------------
  // Block entries
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int i = 0; i < TILES; i++) begin
      if (delta_valid[i]) begin
        delta_entry[delta_tag[i]][i] <= first_delta[24*i +: 24];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Prefix
  // ---------------------------------------------------------------------------
  // When the sum is formed in the cycle the first deltas of the block's last
  // cuts arrive, they are taken straight from the tile outputs. fire_late
  // marks them from a register, so delta_valid and delta_tag stay off this
  // path.
  always_comb begin
    term[0] = fire_base;
    for (int i = 0; i < TILES; i++) begin
      if (fire_late[i]) begin
        term[i + 1] = first_delta[24*i +: 24];
      end else begin
        term[i + 1] = delta_entry[fire_tag][i];
      end
    end
  end

  // Sklansky tree over base and deltas, sum[k] = term[0] + ... + term[k]
  assign pair01    = term[0] + term[1];
  assign pair23    = term[2] + term[3];
  assign pair45    = term[4] + term[5];
  assign pair67    = term[6] + term[7];
  assign sum[0]    = term[0];
  assign sum[1]    = pair01;
  assign sum[2]    = pair01 + term[2];
  assign sum[3]    = pair01 + pair23;
  assign triple456 = pair45 + term[6];
  assign quad4567  = pair45 + pair67;
  assign sum[4]    = sum[3] + term[4];
  assign sum[5]    = sum[3] + pair45;
  assign sum[6]    = sum[3] + triple456;
  assign sum[7]    = sum[3] + quad4567;
  assign sum[8]    = sum[7] + term[8];

  // ---------------------------------------------------------------------------
  // Base strobe
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_valid <= 1'b0;
    end else begin
      base_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      base_tag <= fire_tag;
      for (int r = 0; r < TILES; r++) begin
        row_base[24*r +: 24] <= sum[r + 1];
      end
    end
  end

endmodule
