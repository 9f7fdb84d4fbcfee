// ============================================================================
// dss_regs_ahb.sv   AHB-Lite slave and fabric-side registers
// ============================================================================

module dss_regs_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic        ahb_resp,
  input  logic        core_side_ready,
  input  logic [2:0]  status_flags,
  input  logic [31:0] request_count,
  input  logic [31:0] block_count,
  output logic        error_clear,
  output logic [23:0] clear_value,
  output logic        control_written
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [2:0]  INDEX_ID          = 3'd0;
  localparam logic [2:0]  INDEX_CONTROL     = 3'd1;
  localparam logic [2:0]  INDEX_CLEAR_VALUE = 3'd2;
  localparam logic [2:0]  INDEX_STATUS      = 3'd3;
  localparam logic [2:0]  INDEX_REQ_COUNT   = 3'd4;
  localparam logic [2:0]  INDEX_BLOCK_COUNT = 3'd5;

  // Bits 31:8 of the ID are constant. Bits 7:0 are the revision, which the
  // revision group drives from tie cells, so that a metal revision can set it
  // without new gates (Birr-DSS interface, section 6.1).
  localparam logic [23:0] ID_BASE           = 24'h44_5353;

  logic [7:0] revision;

  dss_revision u_revision (
    .revision (revision)
  );

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------
  logic       access;
  logic [2:0] index;
  logic       mapped;
  logic       core_side;
  logic       refused;

  assign access    = ahb_sel & ahb_trans[1] & ahb_ready;
  assign index     = ahb_addr[4:2];
  assign mapped    = (ahb_addr[11:5] == 7'd0) & (ahb_addr[1:0] == 2'd0) & (index <= INDEX_BLOCK_COUNT);
  assign core_side = index >= INDEX_STATUS;
  assign refused   = (ahb_size != 3'd2) | !mapped | (core_side & !core_side_ready);

  // --------------------------------------------------------------------------
  // Data phase state
  // --------------------------------------------------------------------------
  logic       read_phase;
  logic [2:0] read_index;
  logic       write_control;
  logic       write_clear_value;
  logic       error_first;
  logic       error_second;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_phase        <= 1'b0;
      read_index        <= INDEX_ID;
      write_control     <= 1'b0;
      write_clear_value <= 1'b0;
      error_first       <= 1'b0;
      error_second      <= 1'b0;
    end else begin
      read_phase        <= access & !ahb_write & !refused;
      read_index        <= index;
      write_control     <= access & ahb_write & !refused & (index == INDEX_CONTROL);
      write_clear_value <= access & ahb_write & !refused & (index == INDEX_CLEAR_VALUE);
      error_first       <= access & refused;
      error_second      <= error_first;
    end
  end

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error_clear <= 1'b0;
      clear_value <= 24'd0;
    end else begin
      if (write_control) begin
        error_clear <= ahb_wdata[0];
      end
      if (write_clear_value) begin
        clear_value <= ahb_wdata[23:0];
      end
    end
  end

  assign control_written = write_control | write_clear_value;

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------
  // Read data comes from the registers during the data phase, so a read
  // right behind a write to the same register returns the new value.
  always_comb begin
    ahb_rdata = 32'd0;
    if (read_phase) begin
      case (read_index)
        INDEX_ID:          ahb_rdata = {ID_BASE, revision};
        INDEX_CONTROL:     ahb_rdata = {31'd0, error_clear};
        INDEX_CLEAR_VALUE: ahb_rdata = {8'd0, clear_value};
        INDEX_STATUS:      ahb_rdata = {28'd0, status_flags, |status_flags};
        INDEX_REQ_COUNT:   ahb_rdata = request_count;
        INDEX_BLOCK_COUNT: ahb_rdata = block_count;
        default:           ahb_rdata = 32'd0;
      endcase
    end
  end

  assign ahb_readyout = !error_first;
  assign ahb_resp     = error_first | error_second;

endmodule
