// ============================================================================
// dss_reset_check.sv   Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module dss_reset_check;
  import dss_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic clk  = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;

  always #0.4715 clk  = ~clk;
  always #1.25   hclk = ~hclk;

  // ---------------------------------------------------------------------------
  // Ports held idle
  // ---------------------------------------------------------------------------
  logic                 req_ready;
  logic                 fill_ready;
  logic                 hdr_ready;
  logic                 res_valid;
  logic [RES_BITS-1:0]  res_data;
  logic [TAG_BITS-1:0]  res_tag;
  logic                 ahb_readyout;
  logic [31:0]          ahb_rdata;
  logic                 ahb_resp;
  logic                 rb_out_valid;
  logic [BEAT_BITS-1:0] rb_out_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  dss_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .req_valid    (1'b0),
    .req_ready    (req_ready),
    .req_data     ('0),
    .fill_valid   (1'b0),
    .fill_ready   (fill_ready),
    .fill_data    ('0),
    .fill_desc    ('0),
    .hdr_valid    (1'b0),
    .hdr_ready    (hdr_ready),
    .hdr_slot     ('0),
    .hdr_data     ('0),
    .res_valid    (res_valid),
    .res_ready    (1'b1),
    .res_data     (res_data),
    .res_tag      (res_tag),
    .ahb_sel      (1'b0),
    .ahb_addr     ('0),
    .ahb_trans    ('0),
    .ahb_write    (1'b0),
    .ahb_size     (3'd2),
    .ahb_burst    ('0),
    .ahb_prot     ('0),
    .ahb_wdata    ('0),
    .ahb_ready    (1'b1),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .rb_in_valid  (1'b0),
    .rb_in_data   ('0),
    .rb_out_valid (rb_out_valid),
    .rb_out_data  (rb_out_data),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------
  // Data outputs may stay unknown until their first transfer; every output
  // that qualifies a transfer must be known.
  logic [8:0] control;

  assign control = {req_ready, fill_ready, hdr_ready, res_valid, ahb_readyout, ahb_resp,
                    rb_out_valid, scan_out[0], scan_out[16]};

  int failures = 0;

  task automatic expect_known(input string phase);
    if ($isunknown(control)) begin
      $display("RESET CHECK unknown control output %s: req_ready %b fill_ready %b hdr_ready %b res_valid %b ahb_readyout %b ahb_resp %b rb_out_valid %b scan_out %b %b",
               phase, req_ready, fill_ready, hdr_ready, res_valid, ahb_readyout, ahb_resp,
               rb_out_valid, scan_out[0], scan_out[16]);
      failures++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // Both resets are held for eight hclk cycles, which covers the core reset
  // synchronizer and two return-bus edges, then released apart.
  initial begin
    rst_n   = 1'b0;
    hresetn = 1'b0;

    repeat (8) @(posedge hclk);
    #0.1;
    expect_known("in reset");

    rst_n = 1'b1;
    repeat (3) @(posedge hclk);
    hresetn = 1'b1;

    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk);
      expect_known("after reset");
    end

    if (failures == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL %0d", failures);
    end
    $finish;
  end

endmodule
