// ============================================================================
// dss_pkg.sv   Birr-DSS sizes, field offsets and codes
// ============================================================================

package dss_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  // Lines read and broadcast per clock (1 or 2)
  parameter int LINE_READS      = 1;

  parameter int TILES           = 8;
  parameter int PIXEL_BITS      = 24;
  parameter int LINE_PIXELS     = 16;
  parameter int LINE_BITS       = 384;
  parameter int BEAT_BITS       = 512;
  parameter int BEAT_WORDS      = 16;
  parameter int FIELD_BITS      = 192;
  parameter int ROW_PIXELS      = 8;
  parameter int ROW_BITS        = 192;
  parameter int BUS_BITS        = LINE_READS * LINE_BITS;

  // ---------------------------------------------------------------------------
  // Sample request (471 bits)
  // ---------------------------------------------------------------------------
  parameter int REQ_BITS        = 471;
  parameter int REQ_TAG         = 0;     // 16 bits
  parameter int REQ_COMPARE     = 16;    // 3 bits
  parameter int REQ_LINE        = 19;    // 2 x 9 bits, quad q at 19 + 9q
  parameter int REQ_LINE_VALID  = 37;    // 2 bits
  parameter int REQ_SAMPLE_VALID = 39;   // 8 bits
  parameter int REQ_LINE_SELECT = 47;    // 8 bits
  parameter int REQ_REFERENCE   = 55;    // 8 x 32 bits, sample s at 55 + 32s
  parameter int REQ_UV          = 311;   // 8 x 16 bits, u at +0, v at +8
  parameter int REQ_TAP         = 439;   // 8 x 4 bits, x at +0, y at +2

  // ---------------------------------------------------------------------------
  // Result (256 data bits and 16 tag bits)
  // ---------------------------------------------------------------------------
  parameter int RES_BITS        = 256;
  parameter int TAG_BITS        = 16;

  // ---------------------------------------------------------------------------
  // Lane fields sent to each tile (57 bits)
  // ---------------------------------------------------------------------------
  parameter int LANE_BITS       = 57;
  parameter int LANE_REFERENCE  = 0;     // 32 bits
  parameter int LANE_U          = 32;    // 8 bits
  parameter int LANE_V          = 40;    // 8 bits
  parameter int LANE_TAP_X      = 48;    // 2 bits
  parameter int LANE_TAP_Y      = 50;    // 2 bits
  parameter int LANE_COMPARE    = 52;    // 3 bits
  parameter int LANE_PRESENT    = 55;    // 1 bit
  parameter int LANE_BUS        = 56;    // 1 bit

  // ---------------------------------------------------------------------------
  // Compare functions
  // ---------------------------------------------------------------------------
  parameter logic [2:0] CMP_NEVER         = 3'd0;
  parameter logic [2:0] CMP_LESS          = 3'd1;
  parameter logic [2:0] CMP_EQUAL         = 3'd2;
  parameter logic [2:0] CMP_LESS_EQUAL    = 3'd3;
  parameter logic [2:0] CMP_GREATER       = 3'd4;
  parameter logic [2:0] CMP_NOT_EQUAL     = 3'd5;
  parameter logic [2:0] CMP_GREATER_EQUAL = 3'd6;
  parameter logic [2:0] CMP_ALWAYS        = 3'd7;

  // ---------------------------------------------------------------------------
  // Block header (32 bits)
  // ---------------------------------------------------------------------------
  parameter int HDR_WIDTHS      = 0;     // 8 x 3 bits, row r at 3r
  parameter int HDR_LENGTH      = 24;    // 6 bits
  parameter int HDR_MODE        = 30;    // 2 bits

  parameter logic [1:0] MODE_CLEAR = 2'd0;
  parameter logic [1:0] MODE_DELTA = 2'd1;

  // ---------------------------------------------------------------------------
  // Fill descriptor (64 bits)
  // ---------------------------------------------------------------------------
  parameter int DESC_FIRST       = 0;    // 1 bit
  parameter int DESC_START_WORD  = 1;    // 4 bits
  parameter int DESC_COUNT       = 5;    // 7 bits, blocks minus one
  parameter int DESC_HEADER_SLOT = 12;   // 8 bits
  parameter int DESC_BLOCK_SLOT  = 20;   // 7 bits

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  parameter int SCAN_CHAINS      = 17;   // 16 on clk, the last on hclk
  parameter int TILE_CHAINS      = 4;

  // Delta width in bits for a width code
  function automatic logic [4:0] delta_width(input logic [2:0] code);
    case (code)
      3'd0:    delta_width = 5'd0;
      3'd1:    delta_width = 5'd2;
      3'd2:    delta_width = 5'd4;
      3'd3:    delta_width = 5'd6;
      3'd4:    delta_width = 5'd8;
      3'd5:    delta_width = 5'd12;
      3'd6:    delta_width = 5'd16;
      default: delta_width = 5'd24;
    endcase
  endfunction

endpackage
