// ============================================================================
// dss_regs_status_link.sv   Core counters, error flags and snapshot transfer
// ============================================================================

module dss_regs_status_link (
  // core side
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        error_clear,
  input  logic        request_accepted,
  input  logic        block_written,
  input  logic        error_reserved,
  input  logic        error_short,
  input  logic        error_stray,
  // fabric side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_ready_fabric,
  output logic        snapshot_valid,
  output logic [2:0]  status_flags,
  output logic [31:0] request_count,
  output logic [31:0] block_count
);

  // --------------------------------------------------------------------------
  // Core counters and sticky flags
  // --------------------------------------------------------------------------
  logic [31:0] core_request_count;
  logic [31:0] core_block_count;
  logic [2:0]  core_flags;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_request_count <= 32'd0;
      core_block_count   <= 32'd0;
      core_flags         <= 3'd0;
    end else begin
      core_request_count <= core_request_count + {31'd0, request_accepted};
      core_block_count   <= core_block_count + {31'd0, block_written};
      if (error_clear) begin
        core_flags <= 3'd0;
      end else begin
        core_flags <= core_flags | {error_stray, error_short, error_reserved};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core side: sender
  // --------------------------------------------------------------------------
  logic        request;
  logic        busy;
  logic [3:0]  settle_count;
  logic        settled;
  logic        acknowledge_sync;
  logic        start;
  logic [2:0]  snapshot_flags;
  logic [31:0] snapshot_request_count;
  logic [31:0] snapshot_block_count;

  // A core reset cuts the request short, and the fabric side may not see the
  // gap and load the holding registers late. The sender therefore waits 15
  // cycles (14 ns), longer than the fabric side takes to finish such a load.
  assign settled = settle_count == 4'd15;

  assign start = settled & !busy & !acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request      <= 1'b0;
      busy         <= 1'b0;
      settle_count <= 4'd0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 4'd1;
      end

      // Four-phase handshake, repeated after one idle cycle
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
  always_ff @(posedge clk) begin
    if (start) begin
      snapshot_flags         <= core_flags;
      snapshot_request_count <= core_request_count;
      snapshot_block_count   <= core_block_count;
    end
  end

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------
  logic request_sync;
  logic acknowledge;

  dss_sync u_sync_request (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (request),
    .q     (request_sync)
  );

  dss_sync u_sync_acknowledge (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // --------------------------------------------------------------------------
  // Fabric side: receiver
  // --------------------------------------------------------------------------
  logic load;
  logic armed;

  assign load = request_sync & !acknowledge;

  // The first snapshot after core_ready is seen high may have been taken
  // before a core reset, so only the second one makes the copy valid.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      acknowledge    <= 1'b0;
      armed          <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      if (!core_ready_fabric) begin
        armed          <= 1'b0;
        snapshot_valid <= 1'b0;
      end else if (load) begin
        armed          <= 1'b1;
        snapshot_valid <= armed;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (load) begin
      status_flags  <= snapshot_flags;
      request_count <= snapshot_request_count;
      block_count   <= snapshot_block_count;
    end
  end

endmodule
