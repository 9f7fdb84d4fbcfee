// ============================================================================
// dss_result.sv   Result tracking, zero forcing, result FIFO, credits
// ============================================================================

module dss_result
  import dss_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,
  input  logic                   core_ready,
  // from the request stage
  input  logic                   track_valid,
  input  logic [TAG_BITS-1:0]    track_tag,
  input  logic [TILES-1:0]       track_present,
  input  logic                   request_accepted,
  output logic                   credit,
  // lanes
  input  logic [TILES*32-1:0]    lane_result,
  // result port
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [RES_BITS-1:0]    res_data,
  output logic [TAG_BITS-1:0]    res_tag
);

  localparam int STAGES  = 6;
  localparam int ENTRIES = 9;
  localparam int CREDITS = 10;

  // ---------------------------------------------------------------------------
  // Tracking pipeline
  // ---------------------------------------------------------------------------
  // The lane result of a request tracked in cycle T is valid in cycle T+6.
  logic [STAGES:0]     stage_valid;
  logic [TAG_BITS-1:0] stage_tag     [STAGES+1];
  logic [TILES-1:0]    stage_present [STAGES+1];

  assign stage_valid[0]   = track_valid;
  assign stage_tag[0]     = track_tag;
  assign stage_present[0] = track_present;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[STAGES:1] <= '0;
    end else begin
      stage_valid[STAGES:1] <= stage_valid[STAGES-1:0];
    end
  end

  generate
    for (genvar k = 1; k <= STAGES; k++) begin : g_stage
      logic                stage_clk;
      logic [TAG_BITS-1:0] tag;
      logic [TILES-1:0]    present;

      dss_clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_valid[k-1]),
        .test_enable (scan_mode),
        .gated_clk   (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        tag     <= stage_tag[k-1];
        present <= stage_present[k-1];
      end

      assign stage_tag[k]     = tag;
      assign stage_present[k] = present;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Zero forcing
  // ---------------------------------------------------------------------------
  logic                write;
  logic [RES_BITS-1:0] write_data;
  logic [TAG_BITS-1:0] write_tag;

  assign write     = stage_valid[STAGES];
  assign write_tag = stage_tag[STAGES];

  always_comb begin
    for (int s = 0; s < TILES; s++) begin
      write_data[32*s +: 32] = stage_present[STAGES][s] ? lane_result[32*s +: 32] : 32'h0000_0000;
    end
  end

  // ---------------------------------------------------------------------------
  // Result FIFO
  // ---------------------------------------------------------------------------
  // Ten entries: the output register and nine behind it, so that res_data
  // comes straight from a register. Every result is also written to the free
  // entry at the write pointer, which moves only when the entry is kept. The
  // credits leave that entry free, and its clock gate needs no res_ready.
  logic                pop;
  logic                head_valid;
  logic                head_free;
  logic                head_load;
  logic                head_clk;
  logic                store_empty;
  logic                store_write;
  logic                store_read;
  logic [3:0]          store_count;
  logic [3:0]          write_pointer;
  logic [ENTRIES-1:0]  read_select;
  logic [RES_BITS-1:0] store_data [ENTRIES];
  logic [TAG_BITS-1:0] store_tag  [ENTRIES];

  // res_ready arrives late, so every next state is formed for both outcomes
  // of the pop and chosen by it last.
  logic       store_write_held;
  logic       store_write_taken;
  logic       store_read_held;
  logic       store_read_taken;
  logic [3:0] count_held;
  logic [3:0] count_taken;
  logic [3:0] count_next;
  logic [3:0] write_pointer_step;

  assign pop         = res_valid & res_ready;
  assign head_free   = ~head_valid | pop;
  assign head_load   = head_free & (write | ~store_empty);

  assign store_write_held  = write & (head_valid | ~store_empty);
  assign store_write_taken = write & ~store_empty;
  assign store_read_held   = ~head_valid & ~store_empty;
  assign store_read_taken  = ~store_empty;
  assign store_write       = pop ? store_write_taken : store_write_held;
  assign store_read        = pop ? store_read_taken : store_read_held;

  assign count_held  = store_count + 4'(store_write_held) - 4'(store_read_held);
  assign count_taken = store_count + 4'(store_write_taken) - 4'(store_read_taken);

  assign count_next         = pop ? count_taken : count_held;
  assign write_pointer_step = (write_pointer == 4'(ENTRIES - 1)) ? 4'd0 : write_pointer + 4'd1;

  // The empty flag and a one-hot read select are registers, because they
  // steer all 272 bits of the output register.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      res_valid     <= 1'b0;
      store_count   <= '0;
      store_empty   <= 1'b1;
      write_pointer <= '0;
      read_select   <= ENTRIES'(1);
    end else begin
      head_valid    <= ~head_free | write | ~store_empty;
      res_valid     <= core_ready & (~head_free | write | ~store_empty);
      store_count   <= count_next;
      store_empty   <= count_next == 4'd0;
      write_pointer <= store_write ? write_pointer_step : write_pointer;
      read_select   <= store_read ? {read_select[ENTRIES-2:0], read_select[ENTRIES-1]} : read_select;
    end
  end

  generate
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic                entry_clk;
      logic [RES_BITS-1:0] data;
      logic [TAG_BITS-1:0] tag;

      dss_clock_gate u_gate (
        .clk         (clk),
        .enable      (write & (write_pointer == 4'(e))),
        .test_enable (scan_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= write_data;
        tag  <= write_tag;
      end

      assign store_data[e] = data;
      assign store_tag[e]  = tag;
    end
  endgenerate

  // Output register
  dss_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_mode),
    .gated_clk   (head_clk)
  );

  logic [RES_BITS-1:0] store_head_data;
  logic [TAG_BITS-1:0] store_head_tag;

  always_comb begin
    store_head_data = '0;
    store_head_tag  = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      store_head_data = store_head_data | ({RES_BITS{read_select[e]}} & store_data[e]);
      store_head_tag  = store_head_tag | ({TAG_BITS{read_select[e]}} & store_tag[e]);
    end
  end

  always_ff @(posedge head_clk) begin
    if (store_empty) begin
      res_data <= write_data;
      res_tag  <= write_tag;
    end else begin
      res_data <= store_head_data;
      res_tag  <= store_head_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  // held counts accepted requests up to the previous edge less results taken.
  // The acceptance at this edge is bounded by the credit itself, so req_ready
  // needs no path from req_valid to this stage.
  logic [3:0] held;
  logic [3:0] held_next;
  logic [4:0] demand;

  assign held_next = held + 4'(request_accepted);
  assign demand    = 5'(held_next) + 5'(credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held   <= '0;
      credit <= 1'b0;
    end else begin
      held   <= pop ? held_next - 4'd1 : held_next;
      credit <= pop ? (demand <= 5'(CREDITS)) : (demand <= 5'(CREDITS - 1));
    end
  end

endmodule
