// ============================================================================
// dss_regs_control_link.sv   Control value transfer from hclk to clk
// ============================================================================

module dss_regs_control_link (
  // fabric side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        control_written,
  input  logic        error_clear_fabric,
  input  logic [23:0] clear_value_fabric,
  output logic        core_ready_fabric,
  // core side
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        core_ready,
  output logic        error_clear,
  output logic [23:0] clear_value
);

  // --------------------------------------------------------------------------
  // Fabric side: sender
  // --------------------------------------------------------------------------
  logic        request;
  logic        busy;
  logic        pending;
  logic [1:0]  settle_count;
  logic        settled;
  logic        acknowledge_sync;
  logic        start;
  logic        send_error_clear;
  logic [23:0] send_clear_value;

  // After hresetn the acknowledge synchronizer reads 0 and a load may still be
  // in flight in the core, so no transfer starts for three cycles. By then the
  // synchronizer shows the acknowledge sampled two cycles after the release.
  assign settled = settle_count == 2'd3;

  // A low core_ready is the core's request for a full reload.
  assign start = settled & !busy & !acknowledge_sync & (pending | !core_ready_fabric);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request      <= 1'b0;
      busy         <= 1'b0;
      pending      <= 1'b0;
      settle_count <= 2'd0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 2'd1;
      end

      if (start) begin
        pending <= 1'b0;
      end
      if (control_written) begin
        pending <= 1'b1;
      end

      // Four-phase handshake, then one idle cycle before the next start
      if (start) begin
        request <= 1'b1;
        busy    <= 1'b1;
      end else if (request & acknowledge_sync) begin
        request <= 1'b0;
      end else if (busy & !request & !acknowledge_sync) begin
        busy    <= 1'b0;
      end
    end
  end

  // Holding registers, loaded only at a start
  always_ff @(posedge hclk) begin
    if (start) begin
      send_error_clear <= error_clear_fabric;
      send_clear_value <= clear_value_fabric;
    end
  end

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------
  logic request_sync;
  logic acknowledge;

  dss_sync u_sync_request (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  dss_sync u_sync_acknowledge (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  dss_sync u_sync_core_ready (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_ready),
    .q     (core_ready_fabric)
  );

  // --------------------------------------------------------------------------
  // Core side: receiver
  // --------------------------------------------------------------------------
  logic load;

  assign load = request_sync & !acknowledge;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
      core_ready  <= 1'b0;
      error_clear <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      if (load) begin
        core_ready  <= 1'b1;
        error_clear <= send_error_clear;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      clear_value <= send_clear_value;
    end
  end

endmodule
