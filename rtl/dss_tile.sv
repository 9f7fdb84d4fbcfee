// ============================================================================
// dss_tile.sv   Sampling lane and block row decode tile
// ============================================================================

module dss_tile
  import dss_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,         // synchronized core reset, synchronous
  // sampling lane
  input  logic [BUS_BITS-1:0]  line_bus,      // bus A [383:0] (set 0), bus B [767:384] (set 1)
  input  logic                 lane_load,
  input  logic [LANE_BITS-1:0] lane_fields,
  input  logic                 tap_load,
  input  logic                 lane_go,
  output logic [31:0]          lane_result,
  // row decode
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic                 beat_load,
  input  logic                 cut_valid,
  input  logic                 cut_tag,
  input  logic [5:0]           cut_offset,
  input  logic [2:0]           cut_width,
  input  logic [7:0]           cut_bits,
  output logic                 delta_valid,
  output logic                 delta_tag,
  output logic [23:0]          first_delta,
  input  logic                 base_valid,
  input  logic                 base_tag,
  input  logic [23:0]          row_base,
  output logic                 pixels_valid,
  output logic [191:0]         row_pixels,
  // test
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out
);

  // ==========================================================================
  // Sampling lane
  // ==========================================================================

  // Lane valids
  // An absent sample loads none of the lane stages. Its lane_result is left
  // as it was, because the result stage replaces it with +0.0.
  logic lane_enable;
  logic stage1_request;
  logic stage1_valid;
  logic stage2_live;
  logic stage3_enable;
  logic stage3_live;
  logic stage4_enable;
  logic stage4_valid;
  logic stage5_valid;

  assign lane_enable   = lane_load && lane_fields[LANE_PRESENT];
  assign stage3_enable = tap_load && stage2_live;
  assign stage4_enable = lane_go && stage3_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_request <= 1'b0;
      stage1_valid   <= 1'b0;
      stage2_live    <= 1'b0;
      stage3_live    <= 1'b0;
      stage4_valid   <= 1'b0;
      stage5_valid   <= 1'b0;
    end else begin
      stage1_request <= lane_load;
      stage1_valid   <= lane_enable;
      if (stage1_request) begin
        stage2_live <= stage1_valid;
      end
      if (tap_load) begin
        stage3_live <= stage2_live;
      end
      stage4_valid <= stage4_enable;
      stage5_valid <= stage4_valid;
    end
  end

  // Lane clock gates
  logic lane1_clk;
  logic lane2_clk;
  logic lane3_clk;
  logic lane4_clk;
  logic lane5_clk;
  logic lane6_clk;

  dss_clock_gate u_gate_lane1 (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_mode),
    .gated_clk   (lane1_clk)
  );

  dss_clock_gate u_gate_lane2 (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_mode),
    .gated_clk   (lane2_clk)
  );

  dss_clock_gate u_gate_lane3 (
    .clk         (clk),
    .enable      (stage3_enable),
    .test_enable (scan_mode),
    .gated_clk   (lane3_clk)
  );

  dss_clock_gate u_gate_lane4 (
    .clk         (clk),
    .enable      (stage4_enable),
    .test_enable (scan_mode),
    .gated_clk   (lane4_clk)
  );

  dss_clock_gate u_gate_lane5 (
    .clk         (clk),
    .enable      (stage4_valid),
    .test_enable (scan_mode),
    .gated_clk   (lane5_clk)
  );

  dss_clock_gate u_gate_lane6 (
    .clk         (clk),
    .enable      (stage5_valid),
    .test_enable (scan_mode),
    .gated_clk   (lane6_clk)
  );

  // --------------------------------------------------------------------------
  // Stage 1: lane fields
  // --------------------------------------------------------------------------
  logic [31:0] stage1_reference;
  logic [7:0]  stage1_u;
  logic [7:0]  stage1_v;
  logic [1:0]  stage1_tap_x;
  logic [1:0]  stage1_tap_y;
  logic [2:0]  stage1_compare;
  logic        stage1_bus;

  always_ff @(posedge lane1_clk) begin
    stage1_reference <= lane_fields[LANE_REFERENCE +: 32];
    stage1_u         <= lane_fields[LANE_U +: 8];
    stage1_v         <= lane_fields[LANE_V +: 8];
    stage1_tap_x     <= lane_fields[LANE_TAP_X +: 2];
    stage1_tap_y     <= lane_fields[LANE_TAP_Y +: 2];
    stage1_compare   <= lane_fields[LANE_COMPARE +: 3];
    stage1_bus       <= lane_fields[LANE_BUS];
  end

  // --------------------------------------------------------------------------
  // Stage 2: UNORM24 reference and tap positions
  // --------------------------------------------------------------------------
  logic [PIXEL_BITS-1:0] reference_truncated;
  logic                  reference_round_up;

  dss_lane_unorm u_unorm (
    .value     (stage1_reference),
    .truncated (reference_truncated),
    .round_up  (reference_round_up)
  );

  // Second taps clamp at position 3
  logic [1:0] next_x;
  logic [1:0] next_y;

  assign next_x = (stage1_tap_x == 2'd3) ? 2'd3 : stage1_tap_x + 2'd1;
  assign next_y = (stage1_tap_y == 2'd3) ? 2'd3 : stage1_tap_y + 2'd1;

  logic [PIXEL_BITS-1:0] stage2_reference;
  logic                  stage2_round_up;
  logic [7:0]            stage2_u;
  logic [7:0]            stage2_v;
  logic [1:0]            stage2_tap_x;
  logic [1:0]            stage2_tap_y;
  logic [1:0]            stage2_next_x;
  logic [1:0]            stage2_next_y;
  logic [2:0]            stage2_compare;
  logic                  stage2_bus;

  always_ff @(posedge lane2_clk) begin
    stage2_reference <= reference_truncated;
    stage2_round_up  <= reference_round_up;
    stage2_u         <= stage1_u;
    stage2_v         <= stage1_v;
    stage2_tap_x     <= stage1_tap_x;
    stage2_tap_y     <= stage1_tap_y;
    stage2_next_x    <= next_x;
    stage2_next_y    <= next_y;
    stage2_compare   <= stage1_compare;
    stage2_bus       <= stage1_bus;
  end

  // --------------------------------------------------------------------------
  // Stage 3: taps and rounded reference
  // --------------------------------------------------------------------------
  logic [3:0][PIXEL_BITS-1:0] selected_taps;

  dss_lane_taps u_taps (
    .line_bus   (line_bus),
    .bus_select (stage2_bus),
    .tap_x      (stage2_tap_x),
    .tap_y      (stage2_tap_y),
    .next_x     (stage2_next_x),
    .next_y     (stage2_next_y),
    .taps       (selected_taps)
  );

  logic [3:0][PIXEL_BITS-1:0] stage3_taps;
  logic [PIXEL_BITS-1:0]      stage3_reference;
  logic [7:0]                 stage3_u;
  logic [7:0]                 stage3_v;
  logic [2:0]                 stage3_compare;

  always_ff @(posedge lane3_clk) begin
    stage3_taps      <= selected_taps;
    stage3_reference <= stage2_reference + {23'd0, stage2_round_up};
    stage3_u         <= stage2_u;
    stage3_v         <= stage2_v;
    stage3_compare   <= stage2_compare;
  end

  // --------------------------------------------------------------------------
  // Stage 4: pass bits and weights
  // --------------------------------------------------------------------------
  logic [3:0]       tap_pass;
  logic [3:0][16:0] tap_weights;

  dss_lane_compare u_compare (
    .reference (stage3_reference),
    .taps      (stage3_taps),
    .compare   (stage3_compare),
    .pass      (tap_pass)
  );

  dss_lane_weights u_weights (
    .u       (stage3_u),
    .v       (stage3_v),
    .weights (tap_weights)
  );

  // Only the 00 weight can reach 65536 (u = v = 0), so the others keep 16 bits
  logic [3:0]       stage4_pass;
  logic [16:0]      stage4_weight_far;
  logic [2:0][15:0] stage4_weight_near;
  logic [3:0][16:0] stage4_weights;

  always_ff @(posedge lane4_clk) begin
    stage4_pass           <= tap_pass;
    stage4_weight_far     <= tap_weights[0];
    stage4_weight_near[0] <= tap_weights[1][15:0];
    stage4_weight_near[1] <= tap_weights[2][15:0];
    stage4_weight_near[2] <= tap_weights[3][15:0];
  end

  assign stage4_weights[0] = stage4_weight_far;
  assign stage4_weights[1] = {1'b0, stage4_weight_near[0]};
  assign stage4_weights[2] = {1'b0, stage4_weight_near[1]};
  assign stage4_weights[3] = {1'b0, stage4_weight_near[2]};

  // --------------------------------------------------------------------------
  // Stage 5: weight sum
  // --------------------------------------------------------------------------
  logic [16:0] passing_sum;

  dss_lane_sum u_sum (
    .pass    (stage4_pass),
    .weights (stage4_weights),
    .sum     (passing_sum)
  );

  logic [16:0] stage5_sum;

  always_ff @(posedge lane5_clk) begin
    stage5_sum <= passing_sum;
  end

  // --------------------------------------------------------------------------
  // Stage 6: FP32 result
  // --------------------------------------------------------------------------
  logic [28:7] result_bits;

  dss_lane_pack u_pack (
    .sum         (stage5_sum),
    .result_bits (result_bits)
  );

  logic [28:7] stage6_bits;

  always_ff @(posedge lane6_clk) begin
    stage6_bits <= result_bits;
  end

  // Sign, exponent bit 7 and fraction bits 6:0 are always zero, and exponent
  // bit 6 equals bit 5, so those bits take no register of their own.
  assign lane_result = {2'b00, stage6_bits[28], stage6_bits, 7'd0};

  // ==========================================================================
  // Row decode
  // ==========================================================================

  // Decode valids
  logic funnel_valid;
  logic funnel_tag;
  logic unpack_valid;
  logic unpack_tag;
  logic entry0_enable;
  logic entry1_enable;

  assign entry0_enable = unpack_valid && !unpack_tag;
  assign entry1_enable = unpack_valid && unpack_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      funnel_valid <= 1'b0;
      funnel_tag   <= 1'b0;
      unpack_valid <= 1'b0;
      unpack_tag   <= 1'b0;
      delta_valid  <= 1'b0;
      delta_tag    <= 1'b0;
      pixels_valid <= 1'b0;
    end else begin
      funnel_valid <= cut_valid;
      funnel_tag   <= cut_tag;
      unpack_valid <= funnel_valid;
      unpack_tag   <= funnel_tag;
      delta_valid  <= unpack_valid;
      delta_tag    <= unpack_tag;
      pixels_valid <= base_valid;
    end
  end

  // Decode clock gates
  logic window_clk;
  logic funnel_clk;
  logic unpack_clk;
  logic delta_clk;
  logic entry0_clk;
  logic entry1_clk;
  logic pixels_clk;

  dss_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_mode),
    .gated_clk   (window_clk)
  );

  dss_clock_gate u_gate_funnel (
    .clk         (clk),
    .enable      (cut_valid),
    .test_enable (scan_mode),
    .gated_clk   (funnel_clk)
  );

  dss_clock_gate u_gate_unpack (
    .clk         (clk),
    .enable      (funnel_valid),
    .test_enable (scan_mode),
    .gated_clk   (unpack_clk)
  );

  dss_clock_gate u_gate_delta (
    .clk         (clk),
    .enable      (unpack_valid),
    .test_enable (scan_mode),
    .gated_clk   (delta_clk)
  );

  dss_clock_gate u_gate_entry0 (
    .clk         (clk),
    .enable      (entry0_enable),
    .test_enable (scan_mode),
    .gated_clk   (entry0_clk)
  );

  dss_clock_gate u_gate_entry1 (
    .clk         (clk),
    .enable      (entry1_enable),
    .test_enable (scan_mode),
    .gated_clk   (entry1_clk)
  );

  dss_clock_gate u_gate_pixels (
    .clk         (clk),
    .enable      (base_valid),
    .test_enable (scan_mode),
    .gated_clk   (pixels_clk)
  );

  // --------------------------------------------------------------------------
  // Beat window
  // --------------------------------------------------------------------------
  // No field starts in bits 7:0 of the older beat, so they are not kept
  logic [BEAT_BITS-1:8] window_prev;
  logic [BEAT_BITS-1:0] window_cur;

  always_ff @(posedge window_clk) begin
    window_prev <= window_cur[BEAT_BITS-1:8];
    window_cur  <= beat_data;
  end

  // --------------------------------------------------------------------------
  // Funnel stage
  // --------------------------------------------------------------------------
  logic [FIELD_BITS-1:0] cut_field;

  // Fields start at window bit 16 * cut_offset + 8
  dss_row_funnel u_funnel (
    .window ({window_cur, window_prev}),
    .offset (cut_offset),
    .field  (cut_field)
  );

  logic [FIELD_BITS-1:0] funnel_field;
  logic [2:0]            funnel_width;
  logic [7:0]            funnel_bits;

  always_ff @(posedge funnel_clk) begin
    funnel_field <= cut_field;
    funnel_width <= cut_width;
    funnel_bits  <= cut_bits;
  end

  // --------------------------------------------------------------------------
  // Unpack stage
  // --------------------------------------------------------------------------
  logic [ROW_PIXELS-1:0][PIXEL_BITS-1:0] field_deltas;

  dss_row_unpack u_unpack (
    .field      (funnel_field),
    .width_code (funnel_width),
    .field_bits (funnel_bits),
    .deltas     (field_deltas)
  );

  logic [ROW_PIXELS-1:0][PIXEL_BITS-1:0] unpack_deltas;

  always_ff @(posedge unpack_clk) begin
    unpack_deltas <= field_deltas;
  end

  // --------------------------------------------------------------------------
  // Row buffer: first delta and prefix sums
  // --------------------------------------------------------------------------
  logic [ROW_PIXELS-1:1][PIXEL_BITS-1:0] delta_sums;

  dss_row_sums u_sums (
    .deltas (unpack_deltas[ROW_PIXELS-1:1]),
    .sums   (delta_sums)
  );

  always_ff @(posedge delta_clk) begin
    first_delta <= unpack_deltas[0];
  end

  logic [ROW_PIXELS-1:1][PIXEL_BITS-1:0] entry0_sums;
  logic [ROW_PIXELS-1:1][PIXEL_BITS-1:0] entry1_sums;

  always_ff @(posedge entry0_clk) begin
    entry0_sums <= delta_sums;
  end

  always_ff @(posedge entry1_clk) begin
    entry1_sums <= delta_sums;
  end

  // --------------------------------------------------------------------------
  // Pixel register
  // --------------------------------------------------------------------------
  logic [ROW_PIXELS-1:0][PIXEL_BITS-1:0] base_pixels;

  dss_row_pixels u_pixels (
    .base   (row_base),
    .sums   (base_tag ? entry1_sums : entry0_sums),
    .pixels (base_pixels)
  );

  always_ff @(posedge pixels_clk) begin
    row_pixels <= base_pixels;
  end

  // ==========================================================================
  // Test
  // ==========================================================================

  // Chains are stitched in layout
  logic scan_unused;

  assign scan_unused = scan_en ^ (^scan_in);
  assign scan_out    = 4'd0;

endmodule
