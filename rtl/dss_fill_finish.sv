// ============================================================================
// dss_fill_finish.sv   Base schedule for blocks whose rows are cut
// ============================================================================

module dss_fill_finish
  import dss_pkg::*;
#(
  parameter int ENTRY_REUSE = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  // block whose last rows are cut in this cycle
  input  logic                 complete,
  input  logic                 complete_tag,
  input  logic [6:0]           complete_slot,
  input  logic [TILES-1:0]     complete_late,
  input  logic [23:0]          complete_base,
  // tags whose tile entries a new block may claim
  output logic [1:0]           tag_reusable,
  // base request to the row prefix
  output logic                 fire,
  output logic                 fire_tag,
  output logic [6:0]           fire_slot,
  output logic [TILES-1:0]     fire_late,
  output logic [23:0]          fire_base
);

  // The last first deltas reach the prefix four cycles after the last take
  localparam logic [2:0] DELTA_DELAY = 3'd4;
  localparam logic [2:0] REUSE_LEAD  = 3'(ENTRY_REUSE + 2);

  logic [2:0]       gap;
  logic [2:0]       delay;
  logic [2:0]       reuse_wait [2];

  logic [2:0]       queue_valid;
  logic             queue_tag [3];
  logic [6:0]       queue_slot [3];
  logic [TILES-1:0] queue_late [3];
  logic [23:0]      queue_base [3];
  logic [2:0]       queue_wait [3];

  logic [2:0]       valid_above;
  logic [2:0]       insert;
  logic [2:0]       wait_less [3];

  // ---------------------------------------------------------------------------
  // Base timing
  // ---------------------------------------------------------------------------
  // A base is formed no sooner than four cycles after the block's last take
  // and two cycles after the previous base. gap counts down to the first
  // cycle in which the next base may be formed. Cuts of consecutive blocks
  // may end in consecutive cycles, so a base can come up to six cycles after
  // its last take. The tag's next block then enters later by the same amount,
  // which bounds the delay and keeps three queue entries enough.
  assign delay = (gap > DELTA_DELAY) ? gap : DELTA_DELAY;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap <= 3'd0;
    end else if (complete) begin
      gap <= delay + 3'd1;
    end else if (gap != 3'd0) begin
      gap <= gap - 3'd1;
    end
  end

  // A tag takes its next block ENTRY_REUSE + 1 cycles before its old base,
  // so that block's first cut comes ENTRY_REUSE cycles before the base.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reuse_wait[0] <= 3'd0;
      reuse_wait[1] <= 3'd0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (complete && complete_tag == t[0]) begin
          reuse_wait[t] <= (delay > REUSE_LEAD) ? delay - REUSE_LEAD : 3'd0;
        end else if (reuse_wait[t] != 3'd0) begin
          reuse_wait[t] <= reuse_wait[t] - 3'd1;
        end
      end
    end
  end

  assign tag_reusable[0] = (reuse_wait[0] == 3'd0);
  assign tag_reusable[1] = (reuse_wait[1] == 3'd0);

  // ---------------------------------------------------------------------------
  // Queue of cut blocks, oldest at entry 0
  // ---------------------------------------------------------------------------
  assign fire      = queue_valid[0] && (queue_wait[0] == 3'd0);
  assign fire_tag  = queue_tag[0];
  assign fire_slot = queue_slot[0];
  assign fire_late = queue_late[0];
  assign fire_base = queue_base[0];

  assign valid_above = {1'b0, queue_valid[2:1]};

  always_comb begin
    if (!complete) begin
      insert = 3'b000;
    end else if (fire) begin
      insert = queue_valid & ~valid_above;
    end else begin
      insert = ~queue_valid & {queue_valid[1:0], 1'b1};
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      wait_less[i] = (queue_wait[i] != 3'd0) ? queue_wait[i] - 3'd1 : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 3'b000;
    end else if (fire) begin
      queue_valid <= valid_above | insert;
    end else begin
      queue_valid <= queue_valid | insert;
    end
  end

  // Late first deltas are taken from the tiles only when the base goes out
  // in the cycle they arrive; a later base finds them in the prefix entries.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (insert[i]) begin
        queue_tag[i]  <= complete_tag;
        queue_slot[i] <= complete_slot;
        queue_late[i] <= (delay == DELTA_DELAY) ? complete_late : '0;
        queue_base[i] <= complete_base;
        queue_wait[i] <= delay - 3'd1;
      end else if (fire) begin
        queue_tag[i]  <= queue_tag[i + 1];
        queue_slot[i] <= queue_slot[i + 1];
        queue_late[i] <= queue_late[i + 1];
        queue_base[i] <= queue_base[i + 1];
        queue_wait[i] <= wait_less[i + 1];
      end else begin
        queue_wait[i] <= wait_less[i];
      end
    end
    if (insert[2]) begin
      queue_tag[2]  <= complete_tag;
      queue_slot[2] <= complete_slot;
      queue_late[2] <= (delay == DELTA_DELAY) ? complete_late : '0;
      queue_base[2] <= complete_base;
      queue_wait[2] <= delay - 3'd1;
    end else begin
      queue_wait[2] <= wait_less[2];
    end
  end

endmodule
