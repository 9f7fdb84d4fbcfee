// ============================================================================
// dss_top.sv   Birr-DSS compressed-depth shadow sampler top level
// ============================================================================

module dss_top
  import dss_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hclk,
  input  logic                 hresetn,
  // sample requests
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [REQ_BITS-1:0]  req_data,
  // fill beats
  input  logic                 fill_valid,
  output logic                 fill_ready,
  input  logic [BEAT_BITS-1:0] fill_data,
  input  logic [63:0]          fill_desc,
  // header writes
  input  logic                 hdr_valid,
  output logic                 hdr_ready,
  input  logic [7:0]           hdr_slot,
  input  logic [31:0]          hdr_data,
  // results
  output logic                 res_valid,
  input  logic                 res_ready,
  output logic [RES_BITS-1:0]  res_data,
  output logic [TAG_BITS-1:0]  res_tag,
  // AHB-Lite slave
  input  logic                 ahb_sel,
  input  logic [11:0]          ahb_addr,
  input  logic [1:0]           ahb_trans,
  input  logic                 ahb_write,
  input  logic [2:0]           ahb_size,
  input  logic [2:0]           ahb_burst,
  input  logic [3:0]           ahb_prot,
  input  logic [31:0]          ahb_wdata,
  input  logic                 ahb_ready,
  output logic                 ahb_readyout,
  output logic [31:0]          ahb_rdata,
  output logic                 ahb_resp,
  // return bus
  input  logic                 rb_in_valid,
  input  logic [BEAT_BITS-1:0] rb_in_data,
  output logic                 rb_out_valid,
  output logic [BEAT_BITS-1:0] rb_out_data,
  // test
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [16:0]          scan_in,
  output logic [16:0]          scan_out
);

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------
  logic core_rst_n;

  dss_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  // Port handshakes
  // The readies and res_valid are registers with a synchronous reset, so
  // they would stay high for a cycle after the core enters reset. The
  // synchronized reset masks them at once, so that no port takes a transfer
  // while the core is in reset.
  logic request_ready;
  logic beat_ready;
  logic header_ready;
  logic result_valid;

  assign req_ready  = request_ready & core_rst_n;
  assign fill_ready = beat_ready & core_rst_n;
  assign hdr_ready  = header_ready & core_rst_n;
  assign res_valid  = result_valid & core_rst_n;

  // ---------------------------------------------------------------------------
  // Internal nets
  // ---------------------------------------------------------------------------
  logic                       core_ready;
  logic [23:0]                clear_value;
  logic                       request_accepted;
  logic                       fill_hold;
  logic                       credit;

  logic [1:0]                 read_enable;
  logic [15:0]                read_address;
  logic [TILES-1:0]           lane_load;
  logic [TILES*LANE_BITS-1:0] lane_fields;
  logic [TILES-1:0]           tap_load;
  logic [TILES-1:0]           lane_go;
  logic [TILES*32-1:0]        lane_result;
  logic                       track_valid;
  logic [TAG_BITS-1:0]        track_tag;
  logic [TILES-1:0]           track_present;

  logic [1:0]                 bank_enable;
  logic [1:0]                 bank_write;
  logic [15:0]                bank_address;
  logic [2*LINE_BITS-1:0]     bank_write_data;
  logic [2*LINE_BITS-1:0]     bank_read_data;
  logic [BUS_BITS-1:0]        line_bus;

  logic                       header_enable;
  logic                       header_write;
  logic [7:0]                 header_address;
  logic [31:0]                header_write_data;
  logic [31:0]                header_read_data;

  logic [2*BEAT_BITS-1:0]     beat_data;
  logic                       beat_load;
  logic [TILES-1:0]           cut_valid;
  logic [TILES-1:0]           cut_tag;
  logic [TILES*6-1:0]         cut_offset;
  logic [TILES*3-1:0]         cut_width;
  logic [TILES*8-1:0]         cut_bits;
  logic [TILES-1:0]           delta_valid;
  logic [TILES-1:0]           delta_tag;
  logic [TILES*24-1:0]        first_delta;
  logic                       base_valid;
  logic                       base_tag;
  logic [TILES*24-1:0]        row_base;
  logic [TILES-1:0]           pixels_valid;
  logic [TILES*ROW_BITS-1:0]  row_pixels;
  logic                       write_top;
  logic                       write_bottom;
  logic [6:0]                 write_slot;
  logic                       block_written;
  logic                       error_reserved;
  logic                       error_short;
  logic                       error_stray;

  logic [TILES*TILE_CHAINS-1:0] tile_scan_out;

  // ---------------------------------------------------------------------------
  // Request stage
  // ---------------------------------------------------------------------------
  dss_request u_request (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .core_ready       (core_ready),
    .fill_hold        (fill_hold),
    .credit           (credit),
    .req_valid        (req_valid),
    .req_ready        (request_ready),
    .req_data         (req_data),
    .request_accepted (request_accepted),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .lane_load        (lane_load),
    .lane_fields      (lane_fields),
    .tap_load         (tap_load),
    .lane_go          (lane_go),
    .track_valid      (track_valid),
    .track_tag        (track_tag),
    .track_present    (track_present)
  );

  // ---------------------------------------------------------------------------
  // Line banks
  // ---------------------------------------------------------------------------
  dss_line_bus u_bus (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_mode       (scan_mode),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .write_top       (write_top),
    .write_bottom    (write_bottom),
    .write_slot      (write_slot),
    .row_pixels      (row_pixels),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data),
    .line_bus        (line_bus)
  );

  dss_sram_line u_bank_s0_m0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[7:0]),
    .write_data (bank_write_data[63:0]),
    .read_data  (bank_read_data[63:0])
  );

  dss_sram_line u_bank_s0_m1 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[7:0]),
    .write_data (bank_write_data[127:64]),
    .read_data  (bank_read_data[127:64])
  );

  dss_sram_line u_bank_s0_m2 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[7:0]),
    .write_data (bank_write_data[191:128]),
    .read_data  (bank_read_data[191:128])
  );

  dss_sram_line u_bank_s0_m3 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[7:0]),
    .write_data (bank_write_data[255:192]),
    .read_data  (bank_read_data[255:192])
  );

  dss_sram_line u_bank_s0_m4 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[7:0]),
    .write_data (bank_write_data[319:256]),
    .read_data  (bank_read_data[319:256])
  );

  dss_sram_line u_bank_s0_m5 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[7:0]),
    .write_data (bank_write_data[383:320]),
    .read_data  (bank_read_data[383:320])
  );

  dss_sram_line u_bank_s1_m0 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[15:8]),
    .write_data (bank_write_data[447:384]),
    .read_data  (bank_read_data[447:384])
  );

  dss_sram_line u_bank_s1_m1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[15:8]),
    .write_data (bank_write_data[511:448]),
    .read_data  (bank_read_data[511:448])
  );

  dss_sram_line u_bank_s1_m2 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[15:8]),
    .write_data (bank_write_data[575:512]),
    .read_data  (bank_read_data[575:512])
  );

  dss_sram_line u_bank_s1_m3 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[15:8]),
    .write_data (bank_write_data[639:576]),
    .read_data  (bank_read_data[639:576])
  );

  dss_sram_line u_bank_s1_m4 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[15:8]),
    .write_data (bank_write_data[703:640]),
    .read_data  (bank_read_data[703:640])
  );

  dss_sram_line u_bank_s1_m5 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[15:8]),
    .write_data (bank_write_data[767:704]),
    .read_data  (bank_read_data[767:704])
  );
  // ---------------------------------------------------------------------------
  // Header store and fill engine
  // ---------------------------------------------------------------------------
  dss_sram_header u_header (
    .clk        (clk),
    .enable     (header_enable),
    .write      (header_write),
    .address    (header_address),
    .write_data (header_write_data),
    .read_data  (header_read_data)
  );

  dss_fill_engine u_fill (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .core_ready        (core_ready),
    .clear_value       (clear_value),
    .fill_valid        (fill_valid),
    .fill_ready        (beat_ready),
    .fill_data         (fill_data),
    .fill_desc         (fill_desc),
    .hdr_valid         (hdr_valid),
    .hdr_ready         (header_ready),
    .hdr_slot          (hdr_slot),
    .hdr_data          (hdr_data),
    .header_enable     (header_enable),
    .header_write      (header_write),
    .header_address    (header_address),
    .header_write_data (header_write_data),
    .header_read_data  (header_read_data),
    .fill_hold         (fill_hold),
    .beat_data         (beat_data),
    .beat_load         (beat_load),
    .cut_valid         (cut_valid),
    .cut_tag           (cut_tag),
    .cut_offset        (cut_offset),
    .cut_width         (cut_width),
    .cut_bits          (cut_bits),
    .delta_valid       (delta_valid),
    .delta_tag         (delta_tag),
    .first_delta       (first_delta),
    .base_valid        (base_valid),
    .base_tag          (base_tag),
    .row_base          (row_base),
    .write_top         (write_top),
    .write_bottom      (write_bottom),
    .write_slot        (write_slot),
    .block_written     (block_written),
    .error_reserved    (error_reserved),
    .error_short       (error_short),
    .error_stray       (error_stray)
  );

  // ---------------------------------------------------------------------------
  // Tiles
  // ---------------------------------------------------------------------------
  // Top chain k runs through tile chains 2k and 2k+1, so tile i carries top
  // chains 2i and 2i+1.
  dss_tile u_tile_0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .line_bus      (line_bus),
    .lane_load     (lane_load[0]),
    .lane_fields   (lane_fields[0*LANE_BITS +: LANE_BITS]),
    .tap_load      (tap_load[0]),
    .lane_go       (lane_go[0]),
    .lane_result   (lane_result[0*32 +: 32]),
    .beat_data     (beat_data[0 +: BEAT_BITS]),
    .beat_load     (beat_load),
    .cut_valid     (cut_valid[0]),
    .cut_tag       (cut_tag[0]),
    .cut_offset    (cut_offset[0*6 +: 6]),
    .cut_width     (cut_width[0*3 +: 3]),
    .cut_bits      (cut_bits[0*8 +: 8]),
    .delta_valid   (delta_valid[0]),
    .delta_tag     (delta_tag[0]),
    .first_delta   (first_delta[0*24 +: 24]),
    .base_valid    (base_valid),
    .base_tag      (base_tag),
    .row_base      (row_base[0*24 +: 24]),
    .pixels_valid  (pixels_valid[0]),
    .row_pixels    (row_pixels[0*ROW_BITS +: ROW_BITS]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       ({tile_scan_out[0*4 + 2], scan_in[1], tile_scan_out[0*4], scan_in[0]}),
    .scan_out      (tile_scan_out[0*4 +: 4])
  );

  dss_tile u_tile_1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .line_bus      (line_bus),
    .lane_load     (lane_load[1]),
    .lane_fields   (lane_fields[1*LANE_BITS +: LANE_BITS]),
    .tap_load      (tap_load[1]),
    .lane_go       (lane_go[1]),
    .lane_result   (lane_result[1*32 +: 32]),
    .beat_data     (beat_data[0 +: BEAT_BITS]),
    .beat_load     (beat_load),
    .cut_valid     (cut_valid[1]),
    .cut_tag       (cut_tag[1]),
    .cut_offset    (cut_offset[1*6 +: 6]),
    .cut_width     (cut_width[1*3 +: 3]),
    .cut_bits      (cut_bits[1*8 +: 8]),
    .delta_valid   (delta_valid[1]),
    .delta_tag     (delta_tag[1]),
    .first_delta   (first_delta[1*24 +: 24]),
    .base_valid    (base_valid),
    .base_tag      (base_tag),
    .row_base      (row_base[1*24 +: 24]),
    .pixels_valid  (pixels_valid[1]),
    .row_pixels    (row_pixels[1*ROW_BITS +: ROW_BITS]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       ({tile_scan_out[1*4 + 2], scan_in[3], tile_scan_out[1*4], scan_in[2]}),
    .scan_out      (tile_scan_out[1*4 +: 4])
  );

  dss_tile u_tile_2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .line_bus      (line_bus),
    .lane_load     (lane_load[2]),
    .lane_fields   (lane_fields[2*LANE_BITS +: LANE_BITS]),
    .tap_load      (tap_load[2]),
    .lane_go       (lane_go[2]),
    .lane_result   (lane_result[2*32 +: 32]),
    .beat_data     (beat_data[0 +: BEAT_BITS]),
    .beat_load     (beat_load),
    .cut_valid     (cut_valid[2]),
    .cut_tag       (cut_tag[2]),
    .cut_offset    (cut_offset[2*6 +: 6]),
    .cut_width     (cut_width[2*3 +: 3]),
    .cut_bits      (cut_bits[2*8 +: 8]),
    .delta_valid   (delta_valid[2]),
    .delta_tag     (delta_tag[2]),
    .first_delta   (first_delta[2*24 +: 24]),
    .base_valid    (base_valid),
    .base_tag      (base_tag),
    .row_base      (row_base[2*24 +: 24]),
    .pixels_valid  (pixels_valid[2]),
    .row_pixels    (row_pixels[2*ROW_BITS +: ROW_BITS]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       ({tile_scan_out[2*4 + 2], scan_in[5], tile_scan_out[2*4], scan_in[4]}),
    .scan_out      (tile_scan_out[2*4 +: 4])
  );

  dss_tile u_tile_3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .line_bus      (line_bus),
    .lane_load     (lane_load[3]),
    .lane_fields   (lane_fields[3*LANE_BITS +: LANE_BITS]),
    .tap_load      (tap_load[3]),
    .lane_go       (lane_go[3]),
    .lane_result   (lane_result[3*32 +: 32]),
    .beat_data     (beat_data[0 +: BEAT_BITS]),
    .beat_load     (beat_load),
    .cut_valid     (cut_valid[3]),
    .cut_tag       (cut_tag[3]),
    .cut_offset    (cut_offset[3*6 +: 6]),
    .cut_width     (cut_width[3*3 +: 3]),
    .cut_bits      (cut_bits[3*8 +: 8]),
    .delta_valid   (delta_valid[3]),
    .delta_tag     (delta_tag[3]),
    .first_delta   (first_delta[3*24 +: 24]),
    .base_valid    (base_valid),
    .base_tag      (base_tag),
    .row_base      (row_base[3*24 +: 24]),
    .pixels_valid  (pixels_valid[3]),
    .row_pixels    (row_pixels[3*ROW_BITS +: ROW_BITS]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       ({tile_scan_out[3*4 + 2], scan_in[7], tile_scan_out[3*4], scan_in[6]}),
    .scan_out      (tile_scan_out[3*4 +: 4])
  );

  dss_tile u_tile_4 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .line_bus      (line_bus),
    .lane_load     (lane_load[4]),
    .lane_fields   (lane_fields[4*LANE_BITS +: LANE_BITS]),
    .tap_load      (tap_load[4]),
    .lane_go       (lane_go[4]),
    .lane_result   (lane_result[4*32 +: 32]),
    .beat_data     (beat_data[BEAT_BITS +: BEAT_BITS]),
    .beat_load     (beat_load),
    .cut_valid     (cut_valid[4]),
    .cut_tag       (cut_tag[4]),
    .cut_offset    (cut_offset[4*6 +: 6]),
    .cut_width     (cut_width[4*3 +: 3]),
    .cut_bits      (cut_bits[4*8 +: 8]),
    .delta_valid   (delta_valid[4]),
    .delta_tag     (delta_tag[4]),
    .first_delta   (first_delta[4*24 +: 24]),
    .base_valid    (base_valid),
    .base_tag      (base_tag),
    .row_base      (row_base[4*24 +: 24]),
    .pixels_valid  (pixels_valid[4]),
    .row_pixels    (row_pixels[4*ROW_BITS +: ROW_BITS]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       ({tile_scan_out[4*4 + 2], scan_in[9], tile_scan_out[4*4], scan_in[8]}),
    .scan_out      (tile_scan_out[4*4 +: 4])
  );

  dss_tile u_tile_5 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .line_bus      (line_bus),
    .lane_load     (lane_load[5]),
    .lane_fields   (lane_fields[5*LANE_BITS +: LANE_BITS]),
    .tap_load      (tap_load[5]),
    .lane_go       (lane_go[5]),
    .lane_result   (lane_result[5*32 +: 32]),
    .beat_data     (beat_data[BEAT_BITS +: BEAT_BITS]),
    .beat_load     (beat_load),
    .cut_valid     (cut_valid[5]),
    .cut_tag       (cut_tag[5]),
    .cut_offset    (cut_offset[5*6 +: 6]),
    .cut_width     (cut_width[5*3 +: 3]),
    .cut_bits      (cut_bits[5*8 +: 8]),
    .delta_valid   (delta_valid[5]),
    .delta_tag     (delta_tag[5]),
    .first_delta   (first_delta[5*24 +: 24]),
    .base_valid    (base_valid),
    .base_tag      (base_tag),
    .row_base      (row_base[5*24 +: 24]),
    .pixels_valid  (pixels_valid[5]),
    .row_pixels    (row_pixels[5*ROW_BITS +: ROW_BITS]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       ({tile_scan_out[5*4 + 2], scan_in[11], tile_scan_out[5*4], scan_in[10]}),
    .scan_out      (tile_scan_out[5*4 +: 4])
  );

  dss_tile u_tile_6 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .line_bus      (line_bus),
    .lane_load     (lane_load[6]),
    .lane_fields   (lane_fields[6*LANE_BITS +: LANE_BITS]),
    .tap_load      (tap_load[6]),
    .lane_go       (lane_go[6]),
    .lane_result   (lane_result[6*32 +: 32]),
    .beat_data     (beat_data[BEAT_BITS +: BEAT_BITS]),
    .beat_load     (beat_load),
    .cut_valid     (cut_valid[6]),
    .cut_tag       (cut_tag[6]),
    .cut_offset    (cut_offset[6*6 +: 6]),
    .cut_width     (cut_width[6*3 +: 3]),
    .cut_bits      (cut_bits[6*8 +: 8]),
    .delta_valid   (delta_valid[6]),
    .delta_tag     (delta_tag[6]),
    .first_delta   (first_delta[6*24 +: 24]),
    .base_valid    (base_valid),
    .base_tag      (base_tag),
    .row_base      (row_base[6*24 +: 24]),
    .pixels_valid  (pixels_valid[6]),
    .row_pixels    (row_pixels[6*ROW_BITS +: ROW_BITS]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       ({tile_scan_out[6*4 + 2], scan_in[13], tile_scan_out[6*4], scan_in[12]}),
    .scan_out      (tile_scan_out[6*4 +: 4])
  );

  dss_tile u_tile_7 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .line_bus      (line_bus),
    .lane_load     (lane_load[7]),
    .lane_fields   (lane_fields[7*LANE_BITS +: LANE_BITS]),
    .tap_load      (tap_load[7]),
    .lane_go       (lane_go[7]),
    .lane_result   (lane_result[7*32 +: 32]),
    .beat_data     (beat_data[BEAT_BITS +: BEAT_BITS]),
    .beat_load     (beat_load),
    .cut_valid     (cut_valid[7]),
    .cut_tag       (cut_tag[7]),
    .cut_offset    (cut_offset[7*6 +: 6]),
    .cut_width     (cut_width[7*3 +: 3]),
    .cut_bits      (cut_bits[7*8 +: 8]),
    .delta_valid   (delta_valid[7]),
    .delta_tag     (delta_tag[7]),
    .first_delta   (first_delta[7*24 +: 24]),
    .base_valid    (base_valid),
    .base_tag      (base_tag),
    .row_base      (row_base[7*24 +: 24]),
    .pixels_valid  (pixels_valid[7]),
    .row_pixels    (row_pixels[7*ROW_BITS +: ROW_BITS]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       ({tile_scan_out[7*4 + 2], scan_in[15], tile_scan_out[7*4], scan_in[14]}),
    .scan_out      (tile_scan_out[7*4 +: 4])
  );
  // The hclk chain is stitched in layout
  always_comb begin
    for (int i = 0; i < TILES; i++) begin
      scan_out[2*i]     = tile_scan_out[4*i + 1];
      scan_out[2*i + 1] = tile_scan_out[4*i + 3];
    end
    scan_out[16] = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Result stage
  // ---------------------------------------------------------------------------
  dss_result u_result (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .core_ready       (core_ready),
    .track_valid      (track_valid),
    .track_tag        (track_tag),
    .track_present    (track_present),
    .request_accepted (request_accepted),
    .credit           (credit),
    .lane_result      (lane_result),
    .res_valid        (result_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .res_tag          (res_tag)
  );

  // ---------------------------------------------------------------------------
  // Register block
  // ---------------------------------------------------------------------------
  dss_regs u_regs (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_sel          (ahb_sel),
    .ahb_addr         (ahb_addr),
    .ahb_trans        (ahb_trans),
    .ahb_write        (ahb_write),
    .ahb_size         (ahb_size),
    .ahb_burst        (ahb_burst),
    .ahb_prot         (ahb_prot),
    .ahb_wdata        (ahb_wdata),
    .ahb_ready        (ahb_ready),
    .ahb_readyout     (ahb_readyout),
    .ahb_rdata        (ahb_rdata),
    .ahb_resp         (ahb_resp),
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .core_ready       (core_ready),
    .clear_value      (clear_value),
    .request_accepted (request_accepted),
    .block_written    (block_written),
    .error_reserved   (error_reserved),
    .error_short      (error_short),
    .error_stray      (error_stray)
  );

  // ---------------------------------------------------------------------------
  // Return bus
  // ---------------------------------------------------------------------------
  dss_return_bus u_return_bus (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .rb_in_valid  (rb_in_valid),
    .rb_in_data   (rb_in_data),
    .rb_out_valid (rb_out_valid),
    .rb_out_data  (rb_out_data)
  );

  // ---------------------------------------------------------------------------
  // Unused
  // ---------------------------------------------------------------------------
  // Pixel strobes are implied by the fill engine's write timing, and the hclk
  // scan input is stitched in layout.
  logic unused_top;

  assign unused_top = ^{pixels_valid, scan_in[16]};

endmodule
