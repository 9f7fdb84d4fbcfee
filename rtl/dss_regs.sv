// ============================================================================
// dss_regs.sv   Register block, counters and clock crossings
// ============================================================================

module dss_regs
  import dss_pkg::*;
(
  // fabric side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [2:0]  ahb_burst,
  input  logic [3:0]  ahb_prot,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic        ahb_resp,
  // core side
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        core_ready,
  output logic [23:0] clear_value,
  input  logic        request_accepted,
  input  logic        block_written,
  input  logic        error_reserved,
  input  logic        error_short,
  input  logic        error_stray
);

  logic        control_written;
  logic        error_clear_fabric;
  logic [23:0] clear_value_fabric;
  logic        error_clear;
  logic        core_ready_fabric;
  logic        snapshot_valid;
  logic [2:0]  status_flags;
  logic [31:0] request_count;
  logic [31:0] block_count;

  // --------------------------------------------------------------------------
  // Bus slave
  // --------------------------------------------------------------------------
  dss_regs_ahb u_ahb (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_sel         (ahb_sel),
    .ahb_addr        (ahb_addr),
    .ahb_trans       (ahb_trans),
    .ahb_write       (ahb_write),
    .ahb_size        (ahb_size),
    .ahb_wdata       (ahb_wdata),
    .ahb_ready       (ahb_ready),
    .ahb_readyout    (ahb_readyout),
    .ahb_rdata       (ahb_rdata),
    .ahb_resp        (ahb_resp),
    .core_side_ready (core_ready_fabric & snapshot_valid),
    .status_flags    (status_flags),
    .request_count   (request_count),
    .block_count     (block_count),
    .error_clear     (error_clear_fabric),
    .clear_value     (clear_value_fabric),
    .control_written (control_written)
  );

  // --------------------------------------------------------------------------
  // Control values to the core
  // --------------------------------------------------------------------------
  dss_regs_control_link u_control (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .control_written    (control_written),
    .error_clear_fabric (error_clear_fabric),
    .clear_value_fabric (clear_value_fabric),
    .core_ready_fabric  (core_ready_fabric),
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .core_ready         (core_ready),
    .error_clear        (error_clear),
    .clear_value        (clear_value)
  );

  // --------------------------------------------------------------------------
  // Counters and status to the fabric
  // --------------------------------------------------------------------------
  dss_regs_status_link u_status (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .error_clear       (error_clear),
    .request_accepted  (request_accepted),
    .block_written     (block_written),
    .error_reserved    (error_reserved),
    .error_short       (error_short),
    .error_stray       (error_stray),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .core_ready_fabric (core_ready_fabric),
    .snapshot_valid    (snapshot_valid),
    .status_flags      (status_flags),
    .request_count     (request_count),
    .block_count       (block_count)
  );

endmodule
