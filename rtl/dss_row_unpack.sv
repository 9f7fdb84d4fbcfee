// ============================================================================
// dss_row_unpack.sv   Row field clip and delta unpack
// ============================================================================

module dss_row_unpack
  import dss_pkg::*;
(
  input  logic [FIELD_BITS-1:0]                 field,
  input  logic [2:0]                            width_code,
  input  logic [7:0]                            field_bits,
  output logic [ROW_PIXELS-1:0][PIXEL_BITS-1:0] deltas
);

  // Clip at the block length
  logic [FIELD_BITS-1:0] masked;

  for (genvar i = 0; i < FIELD_BITS; i++) begin : g_mask
    assign masked[i] = field[i] && (field_bits > 8'(i));
  end

  // Sign-extended deltas for every width code
  logic [ROW_PIXELS-1:0][PIXEL_BITS-1:0] candidates [8];

  for (genvar code = 0; code < 8; code++) begin : g_code
    localparam int WIDTH = int'(delta_width(3'(code)));

    for (genvar c = 0; c < ROW_PIXELS; c++) begin : g_delta
      if (WIDTH == 0) begin : g_empty
        assign candidates[code][c] = '0;
      end else if (WIDTH == PIXEL_BITS) begin : g_full
        assign candidates[code][c] = masked[c*WIDTH +: WIDTH];
      end else begin : g_extend
        assign candidates[code][c] = {{(PIXEL_BITS - WIDTH){masked[c*WIDTH + WIDTH - 1]}}, masked[c*WIDTH +: WIDTH]};
      end
    end
  end

  assign deltas = candidates[width_code];

endmodule
