// ============================================================================
// dss_fill_decode.sv   Block header decode for the fill engine
// ============================================================================

module dss_fill_decode
  import dss_pkg::*;
(
  input  logic [31:0]        header,
  output logic               is_delta,
  output logic               is_reserved,
  output logic               needs_base,
  output logic               is_short,
  output logic [5:0]         length,
  output logic [TILES*3-1:0] codes,
  output logic [TILES*7-1:0] start_half,
  output logic [TILES*5-1:0] bytes
);

  logic [1:0]  mode;
  logic [4:0]  width [TILES];
  logic [3:0]  half [TILES];
  logic [5:0]  pair01;
  logic [5:0]  pair23;
  logic [5:0]  pair45;
  logic [5:0]  pair67;
  logic [6:0]  quad0123;
  logic [6:0]  triple456;
  logic [6:0]  quad4567;
  logic [6:0]  prefix [TILES+1];
  logic [9:0]  room [TILES+1];

  assign mode        = header[HDR_MODE +: 2];
  assign length      = header[HDR_LENGTH +: 6];
  assign codes       = header[HDR_WIDTHS +: TILES*3];
  assign is_delta    = (mode == MODE_DELTA);
  assign is_reserved = mode[1];
  assign needs_base  = is_delta && (length != 6'd0);

  // Row starts in 16-bit units after the base, as a tree
  always_comb begin
    for (int r = 0; r < TILES; r++) begin
      width[r] = delta_width(header[HDR_WIDTHS + 3*r +: 3]);
      half[r]  = width[r][4:1];
    end
  end

  assign pair01    = {2'd0, half[0]} + {2'd0, half[1]};
  assign pair23    = {2'd0, half[2]} + {2'd0, half[3]};
  assign pair45    = {2'd0, half[4]} + {2'd0, half[5]};
  assign pair67    = {2'd0, half[6]} + {2'd0, half[7]};
  assign quad0123  = {1'b0, pair01} + {1'b0, pair23};
  assign triple456 = {1'b0, pair45} + {3'd0, half[6]};
  assign quad4567  = {1'b0, pair45} + {1'b0, pair67};
  assign prefix[0] = 7'd0;
  assign prefix[1] = {3'd0, half[0]};
  assign prefix[2] = {1'b0, pair01};
  assign prefix[3] = {1'b0, pair01} + {3'd0, half[2]};
  assign prefix[4] = quad0123;
  assign prefix[5] = quad0123 + {3'd0, half[4]};
  assign prefix[6] = quad0123 + {1'b0, pair45};
  assign prefix[7] = quad0123 + triple456;
  assign prefix[8] = quad0123 + quad4567;

  // Field bytes left in the block for each row: 4*length - 3 - 2*prefix
  always_comb begin
    for (int r = 0; r <= TILES; r++) begin
      room[r] = {2'b00, length, 2'b00} - 10'd3 - {2'b00, prefix[r], 1'b0};
    end
  end

  // Clipped field length in bytes
  always_comb begin
    for (int r = 0; r < TILES; r++) begin
      start_half[7*r +: 7] = prefix[r] + 7'd1;
      if (!is_delta || room[r][9]) begin
        bytes[5*r +: 5] = 5'd0;
      end else if (room[r] < {5'd0, width[r]}) begin
        bytes[5*r +: 5] = room[r][4:0];
      end else begin
        bytes[5*r +: 5] = width[r];
      end
    end
  end

  assign is_short = is_delta && room[TILES][9];

endmodule
