// ============================================================================
// dss_fill_engine.sv   Fill input, block pointer, cut strobes, bank writes
// ============================================================================

module dss_fill_engine
  import dss_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_ready,
  input  logic [23:0]           clear_value,
  // fill port
  input  logic                  fill_valid,
  output logic                  fill_ready,
  input  logic [BEAT_BITS-1:0]  fill_data,
  input  logic [63:0]           fill_desc,
  // header port
  input  logic                  hdr_valid,
  output logic                  hdr_ready,
  input  logic [7:0]            hdr_slot,
  input  logic [31:0]           hdr_data,
  // header store
  output logic                  header_enable,
  output logic                  header_write,
  output logic [7:0]            header_address,
  output logic [31:0]           header_write_data,
  input  logic [31:0]           header_read_data,
  // request arbitration
  output logic                  fill_hold,
  // tiles
  output logic [2*BEAT_BITS-1:0] beat_data,   // west tiles [511:0], east tiles [1023:512]
  output logic                  beat_load,
  output logic [TILES-1:0]      cut_valid,
  output logic [TILES-1:0]      cut_tag,
  output logic [TILES*6-1:0]    cut_offset,
  output logic [TILES*3-1:0]    cut_width,
  output logic [TILES*8-1:0]    cut_bits,
  input  logic [TILES-1:0]      delta_valid,
  input  logic [TILES-1:0]      delta_tag,
  input  logic [TILES*24-1:0]   first_delta,
  output logic                  base_valid,
  output logic                  base_tag,
  output logic [TILES*24-1:0]   row_base,
  // bank writes
  output logic                  write_top,
  output logic                  write_bottom,
  output logic [6:0]            write_slot,
  // events
  output logic                  block_written,
  output logic                  error_reserved,
  output logic                  error_short,
  output logic                  error_stray
);

  // Cycles by which the first cut of a block may precede the base of the
  // older block in its tag. A tile writes a row entry at the end of the
  // second cycle after its cut, no earlier than the edge at which the old
  // base reads it.
  localparam int ENTRY_REUSE = 2;

  // ===========================================================================
  // Registers
  // ===========================================================================
  // offer and descriptor, sampled every cycle
  logic        offer_seen;
  logic        desc_first;
  logic [3:0]  desc_start_word;
  logic [6:0]  desc_count;
  logic [7:0]  desc_header_slot;
  logic [6:0]  desc_block_slot;

  // burst
  logic        active;
  logic        input_closed;
  logic        blocks_done;
  logic [12:0] word_pointer;
  logic [7:0]  walks_left;
  logic [7:0]  bases_left;
  logic [6:0]  next_slot;

  // fill input register: the base field of each word for the pointer, and a
  // full copy of the beat for each tile column
  logic [BEAT_WORDS-1:0][23:0] fir_base;
  logic [1:0][BEAT_BITS-1:0]   beat_copy;
  logic        fir_valid;
  logic        fir_loaded;
  logic        fir_release;
  logic        load_planned;
  logic [8:0]  fir_beat;
  logic [8:0]  beats_in;
  logic [3:0]  window_beat;

  // decoded header waiting for its pointer and tag
  logic        dec_valid;
  logic        dec_walked;
  logic        dec_delta;
  logic        dec_reserved;
  logic        dec_needs_base;
  logic        dec_short;
  logic [5:0]  dec_length;
  logic [TILES*3-1:0] dec_codes;
  logic [TILES*7-1:0] dec_start_half;
  logic [TILES*5-1:0] dec_bytes;
  logic [3:0]  dec_word;
  logic [3:0]  dec_beat;
  logic [23:0] dec_base;
  logic        dec_pending;

  // base still to be taken from the fill input register
  logic [3:0]  capture_word;
  logic [3:0]  capture_beat;

  // two blocks in flight, one per tag
  logic             next_tag;
  logic [TILES-1:0] pend [2];
  logic [TILES-1:0] row_free [2];
  logic [TILES-1:0] row_cross [2];
  logic [3:0]       row_beat [2][TILES];
  logic [4:0]       row_half [2][TILES];
  logic [4:0]       row_bytes [2][TILES];
  logic [2:0]       row_code [2][TILES];
  logic [6:0]       tag_slot [2];
  logic [23:0]      tag_base [2];
  logic             tag_pending [2];

  // base and bank writes
  logic [6:0]  base_slot;
  logic        base_last;
  logic        top_last;
  logic        bottom_last;

  // ===========================================================================
  // Combinational signals
  // ===========================================================================
  logic        start;
  logic        accept;
  logic        assume_taken;
  logic        stray;
  logic        first_offered;

  logic        head_valid;
  logic [31:0] head_data;
  logic        pop;

  logic        new_delta;
  logic        new_reserved;
  logic        new_needs_base;
  logic        new_short;
  logic [5:0]  new_length;
  logic [TILES*3-1:0] new_codes;
  logic [TILES*7-1:0] new_start_half;
  logic [TILES*5-1:0] new_bytes;

  logic [3:0]       window_next;
  logic [TILES-1:0] behind [2];
  logic [TILES-1:0] at_start [2];
  logic [TILES-1:0] ready [2];
  logic             base_ready [2];
  logic             older;
  logic             younger;
  logic             older_complete;
  logic             older_done;
  logic             younger_complete;
  logic             younger_go;
  logic [TILES-1:0] take [2];
  logic [TILES-1:0] pend_after [2];
  logic             complete;
  logic             complete_tag;
  logic             blocked;
  logic [3:0]       wait_distance;

  logic        capture_valid;
  logic        capture_now;
  logic [23:0] captured_base;
  logic [23:0] block_base;
  logic        walk;
  logic        tag_free;
  logic        enter;
  logic [23:0] walk_base;
  logic [3:0]  entry_word;
  logic [3:0]  entry_beat;
  logic [23:0] entry_base;
  logic [6:0]  entry_half [TILES];
  logic [6:0]  entry_reach [TILES];

  logic [12:0] word_pointer_next;
  logic [7:0]  walks_left_next;
  logic [12:0] known_end;
  logic        active_next;
  logic        fir_valid_next;
  logic        fir_loaded_next;
  logic        fir_release_next;
  logic [8:0]  fir_beat_next;
  logic [8:0]  beats_in_next;
  logic        beat_load_next;
  logic        more_beats;
  logic        fill_ready_next;

  logic        hold_valid;
  logic        hold_loaded;
  logic [8:0]  taken_beat;
  logic [8:0]  taken_count;
  logic        passed_hold;
  logic        passed_taken;
  logic        all_walked;
  logic        load_if_taken;
  logic        load_if_held;
  logic        release_if_taken;
  logic        release_if_held;
  logic        more_if_taken;
  logic        more_if_held;
  logic        close_if_taken;
  logic        close_if_held;

  logic             fire;
  logic             fire_tag;
  logic [6:0]       fire_slot;
  logic [TILES-1:0] fire_late;
  logic [23:0]      fire_base;
  logic [1:0]       tag_reusable;
  logic             bottom_done;

  // ===========================================================================
  // Offer and burst start
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_seen <= 1'b0;
    end else begin
      offer_seen <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    desc_first       <= fill_desc[DESC_FIRST];
    desc_start_word  <= fill_desc[DESC_START_WORD +: 4];
    desc_count       <= fill_desc[DESC_COUNT +: 7];
    desc_header_slot <= fill_desc[DESC_HEADER_SLOT +: 8];
    desc_block_slot  <= fill_desc[DESC_BLOCK_SLOT +: 7];
  end

  // Outside a burst fill_ready rises for one cycle after an offer has been
  // seen, so the registered descriptor belongs to the beat being taken.
  assign start         = !active && fill_ready && offer_seen && desc_first;
  assign stray         = !active && fill_ready && fill_valid && !desc_first;
  assign accept        = fill_valid && fill_ready && (active || start);
  assign assume_taken  = fill_ready && (active || start);
  assign first_offered = fill_valid && fill_desc[DESC_FIRST] && (!active || input_closed);

  // ===========================================================================
  // Header store and read-ahead
  // ===========================================================================
  dss_fill_header u_header_port (
    .clk               (clk),
    .rst_n             (rst_n),
    .core_ready        (core_ready),
    .start             (start),
    .start_slot        (desc_header_slot),
    .start_count       (desc_count),
    .first_offered     (first_offered),
    .pop               (pop),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .hdr_valid         (hdr_valid),
    .hdr_ready         (hdr_ready),
    .hdr_slot          (hdr_slot),
    .hdr_data          (hdr_data),
    .header_enable     (header_enable),
    .header_write      (header_write),
    .header_address    (header_address),
    .header_write_data (header_write_data),
    .header_read_data  (header_read_data)
  );

  dss_fill_decode u_decode (
    .header      (head_data),
    .is_delta    (new_delta),
    .is_reserved (new_reserved),
    .needs_base  (new_needs_base),
    .is_short    (new_short),
    .length      (new_length),
    .codes       (new_codes),
    .start_half  (new_start_half),
    .bytes       (new_bytes)
  );

  // ===========================================================================
  // Cut selection
  // ===========================================================================
  // A row is cut while the window holds its start beat as current (field
  // within that beat) or as previous. A row with no bits waits only for the
  // block's base. That keeps a block of empty rows from completing before
  // its base is captured; a row with bits implies it, since its beat cannot
  // reach the window ahead of the base's beat.
  assign window_next = window_beat + {3'd0, beat_load};
  assign older       = next_tag;
  assign younger     = !next_tag;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      base_ready[t] = !tag_pending[t] || capture_now;
      for (int r = 0; r < TILES; r++) begin
        behind[t][r]   = ((row_beat[t][r] - window_next) == 4'hF);
        at_start[t][r] = (row_beat[t][r] == window_next);
        if (row_free[t][r]) begin
          ready[t][r] = pend[t][r] && base_ready[t];
        end else begin
          ready[t][r] = pend[t][r] && (behind[t][r] || (at_start[t][r] && !row_cross[t][r]));
        end
      end
    end
  end

  // The older block has each tile first, and blocks finish their cuts in
  // order, one per cycle at most. Base spacing is left to the finish queue.
  // The takes are formed by age and only then placed by tag, so that no
  // tag-indexed write of take feeds a read of the other entry.
  logic [TILES-1:0] take_older;
  logic [TILES-1:0] take_younger;

  always_comb begin
    older_complete   = (|pend[older]) && (&(~pend[older] | ready[older]));
    older_done       = !(|pend[older]);
    take_older       = ready[older];
    younger_complete = (|pend[younger]) && (&(~pend[younger] | (ready[younger] & ~take_older)));
    younger_go       = !younger_complete || older_done;
    take_younger     = ready[younger] & ~take_older & {TILES{younger_go}};
    take[0]          = older ? take_younger : take_older;
    take[1]          = older ? take_older : take_younger;
    complete         = older_complete || (younger_complete && younger_go);
    complete_tag     = older_complete ? older : younger;
    pend_after[0]    = pend[0] & ~take[0];
    pend_after[1]    = pend[1] & ~take[1];
  end

  // The window must not pass a row's start beat plus one while the row is
  // still waiting, nor pass the base beat plus one of a walked block.
  assign wait_distance = dec_beat - window_next;
  assign blocked = (|(pend_after[0] & ~row_free[0] & behind[0]))
                || (|(pend_after[1] & ~row_free[1] & behind[1]))
                || (dec_valid && dec_walked && dec_needs_base && wait_distance == 4'hF);

  // ===========================================================================
  // Block pointer
  // ===========================================================================
  // One block walks per cycle at most and the word pointer moves on by its
  // length without waiting for the beat that holds the base. The base is
  // captured later, in a cycle in which the fill input register holds that
  // beat. The register keeps a beat for at least one cycle after the pointer
  // has passed it, so no base is missed. One capture is outstanding at a
  // time, owned by the decoded stage or by a tag.
  assign capture_valid = dec_pending || tag_pending[0] || tag_pending[1];
  assign capture_now   = capture_valid && fir_valid && (fir_beat[3:0] == capture_beat);
  assign captured_base = fir_base[capture_word];
  assign walk          = active && dec_valid && !dec_walked && (!dec_needs_base || !capture_valid || capture_now);
  assign walk_base     = dec_delta ? 24'd0 : clear_value;

  assign tag_free   = !(|pend[next_tag]) && tag_reusable[next_tag];
  assign enter      = dec_valid && (dec_walked || walk) && tag_free;
  assign pop        = head_valid && (!dec_valid || enter);
  assign entry_word = dec_walked ? dec_word : word_pointer[3:0];
  assign entry_beat = dec_walked ? dec_beat : word_pointer[7:4];

  always_comb begin
    if (!dec_walked) begin
      entry_base = walk_base;
    end else if (dec_pending) begin
      entry_base = captured_base;
    end else begin
      entry_base = dec_base;
    end
  end

  always_comb begin
    for (int r = 0; r < TILES; r++) begin
      entry_half[r]  = {2'b00, entry_word, 1'b0} + dec_start_half[7*r +: 7];
      entry_reach[r] = {1'b0, entry_half[r][4:0], 1'b0} + {2'b00, dec_bytes[5*r +: 5]};
    end
  end

  always_comb begin
    if (start) begin
      word_pointer_next = {9'd0, desc_start_word};
      walks_left_next   = {1'b0, desc_count} + 8'd1;
    end else if (walk) begin
      word_pointer_next = word_pointer + {7'd0, dec_length};
      walks_left_next   = walks_left - 8'd1;
    end else begin
      word_pointer_next = word_pointer;
      walks_left_next   = walks_left;
    end
  end

  // ===========================================================================
  // Fill input register and window
  // ===========================================================================
  // The register is released once its beat is in the tiles' window and the
  // pointer has passed it. Release, load and fill_ready are planned a
  // cycle ahead and take a beat as arriving whenever fill_ready is high, so
  // the late fill_valid reaches only the counters. A planned load without a
  // beat is dropped by the valid bit.

  assign hold_valid   = fir_valid && !fir_release;
  assign hold_loaded  = fir_loaded || beat_load;
  assign taken_beat   = start ? 9'd0 : beats_in;
  assign taken_count  = start ? 9'd1 : beats_in + 9'd1;
  assign all_walked   = (walks_left_next == 8'd0);
  assign passed_hold  = (word_pointer_next[12:4] > fir_beat);
  assign passed_taken = (word_pointer_next[12:4] > taken_beat);

  // End of the stream as far as the headers in hand tell, never beyond it
  assign known_end = word_pointer
                   + ((dec_valid && !dec_walked) ? {7'd0, dec_length} : 13'd0)
                   + (head_valid ? {7'd0, head_data[HDR_LENGTH +: 6]} : 13'd0);

  assign more_if_taken    = (known_end > {taken_count, 4'd0});
  assign more_if_held     = (known_end > {beats_in, 4'd0});
  assign active_next      = start || (active && !(input_closed && !hold_valid && (blocks_done || bottom_done)));
  assign load_if_taken    = active_next && !blocked;
  assign load_if_held     = active_next && hold_valid && !hold_loaded && !blocked;
  assign release_if_taken = load_if_taken && (passed_taken || all_walked);
  assign release_if_held  = hold_valid && (hold_loaded || load_if_held) && (passed_hold || all_walked);

  always_comb begin
    if (accept) begin
      fir_valid_next  = 1'b1;
      fir_loaded_next = 1'b0;
      fir_beat_next   = taken_beat;
      beats_in_next   = taken_count;
    end else begin
      fir_valid_next  = hold_valid;
      fir_loaded_next = hold_loaded;
      fir_beat_next   = fir_beat;
      beats_in_next   = beats_in;
    end
  end

  always_comb begin
    if (assume_taken) begin
      beat_load_next   = load_if_taken;
      fir_release_next = release_if_taken;
      more_beats       = more_if_taken;
    end else begin
      beat_load_next   = load_if_held;
      fir_release_next = release_if_held;
      more_beats       = more_if_held;
    end
  end

  always_comb begin
    if (!core_ready) begin
      fill_ready_next = 1'b0;
    end else if (active_next) begin
      fill_ready_next = ((assume_taken ? 1'b0 : !hold_valid) || fir_release_next) && more_beats && !start;
    end else begin
      fill_ready_next = !active && fill_valid && !fill_ready;
    end
  end

  assign close_if_taken = !(word_pointer_next > {taken_count, 4'd0});
  assign close_if_held  = !(word_pointer_next > {beats_in, 4'd0});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      input_closed <= 1'b0;
      blocks_done  <= 1'b0;
      fill_ready   <= 1'b0;
      fill_hold    <= 1'b0;
      fir_valid    <= 1'b0;
      fir_loaded   <= 1'b0;
      fir_release  <= 1'b0;
      load_planned <= 1'b0;
      fir_beat     <= 9'd0;
      beats_in     <= 9'd0;
      window_beat  <= 4'd0;
      word_pointer <= 13'd0;
      walks_left   <= 8'd0;
    end else begin
      active       <= active_next;
      input_closed <= active_next && !start && all_walked && (accept ? close_if_taken : close_if_held);
      blocks_done  <= !start && (blocks_done || bottom_done);
      fill_ready   <= fill_ready_next;
      fill_hold    <= active_next || first_offered;
      fir_valid    <= fir_valid_next;
      fir_loaded   <= fir_loaded_next;
      fir_release  <= fir_release_next;
      load_planned <= beat_load_next;
      fir_beat     <= fir_beat_next;
      beats_in     <= beats_in_next;
      window_beat  <= start ? 4'hF : window_next;
      word_pointer <= word_pointer_next;
      walks_left   <= walks_left_next;
    end
  end

  // Data enable follows fill_ready, which is high only while the register is
  // free by the end of the cycle. Each tile column takes the beat from a copy
  // of its own, loaded in the same cycle as the base fields, so that each bit
  // runs straight down over its column to the four tiles' north pins instead
  // of across the channels from one register beside the spine.
  always_ff @(posedge clk) begin
    if (fill_ready) begin
      for (int w = 0; w < BEAT_WORDS; w++) begin
        fir_base[w] <= fill_data[32*w +: 24];
      end
      beat_copy[0] <= fill_data;
      beat_copy[1] <= fill_data;
    end
  end

  assign beat_data = beat_copy;
  assign beat_load = load_planned && fir_valid;

  // ===========================================================================
  // Decoded header stage
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid  <= 1'b0;
      dec_walked <= 1'b0;
    end else if (pop) begin
      dec_valid  <= 1'b1;
      dec_walked <= 1'b0;
    end else if (enter) begin
      dec_valid  <= 1'b0;
      dec_walked <= 1'b0;
    end else if (walk) begin
      dec_walked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_pending <= 1'b0;
    end else if (walk) begin
      dec_pending <= dec_needs_base && !enter;
    end else if (enter || capture_now) begin
      dec_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      dec_delta      <= new_delta;
      dec_reserved   <= new_reserved;
      dec_needs_base <= new_needs_base;
      dec_short      <= new_short;
      dec_length     <= new_length;
      dec_codes      <= new_codes;
      dec_start_half <= new_start_half;
      dec_bytes      <= new_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (walk) begin
      dec_word <= word_pointer[3:0];
      dec_beat <= word_pointer[7:4];
      dec_base <= walk_base;
    end else if (dec_pending && capture_now) begin
      dec_base <= captured_base;
    end
  end

  always_ff @(posedge clk) begin
    if (walk && dec_needs_base) begin
      capture_word <= word_pointer[3:0];
      capture_beat <= word_pointer[7:4];
    end
  end

  // ===========================================================================
  // Block entries
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_tag       <= 1'b0;
      pend[0]        <= '0;
      pend[1]        <= '0;
      tag_pending[0] <= 1'b0;
      tag_pending[1] <= 1'b0;
      next_slot      <= 7'd0;
      bases_left     <= 8'd0;
    end else begin
      if (enter) begin
        next_tag <= !next_tag;
      end
      if (start) begin
        next_slot <= desc_block_slot;
      end else if (enter) begin
        next_slot <= next_slot + 7'd1;
      end
      if (start) begin
        bases_left <= {1'b0, desc_count} + 8'd1;
      end else if (fire) begin
        bases_left <= bases_left - 8'd1;
      end
      for (int t = 0; t < 2; t++) begin
        if (enter && next_tag == t[0]) begin
          pend[t]        <= '1;
          tag_pending[t] <= walk ? dec_needs_base : (dec_pending && !capture_now);
        end else begin
          pend[t]        <= pend_after[t];
          tag_pending[t] <= tag_pending[t] && !capture_now;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      if (enter && next_tag == t[0]) begin
        tag_slot[t] <= next_slot;
        tag_base[t] <= entry_base;
        for (int r = 0; r < TILES; r++) begin
          row_free[t][r]  <= (dec_bytes[5*r +: 5] == 5'd0);
          row_cross[t][r] <= (entry_reach[r] >= 7'd64);
          row_beat[t][r]  <= entry_beat + {2'b00, entry_half[r][6:5]};
          row_half[t][r]  <= entry_half[r][4:0];
          row_bytes[t][r] <= dec_bytes[5*r +: 5];
          row_code[t][r]  <= dec_codes[3*r +: 3];
        end
      end else if (tag_pending[t] && capture_now) begin
        tag_base[t] <= captured_base;
      end
    end
  end

  // ===========================================================================
  // Cut strobes
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_valid <= '0;
    end else begin
      cut_valid <= take[0] | take[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TILES; i++) begin
      if (take[0][i] || take[1][i]) begin
        cut_tag[i]            <= take[1][i];
        cut_width[3*i +: 3]   <= row_code[take[1][i]][i];
        cut_bits[8*i +: 8]    <= {row_bytes[take[1][i]][i], 3'b000};
        if (row_free[take[1][i]][i]) begin
          cut_offset[6*i +: 6] <= 6'd0;
        end else begin
          cut_offset[6*i +: 6] <= {at_start[take[1][i]][i], row_half[take[1][i]][i]};
        end
      end
    end
  end

  // ===========================================================================
  // Row bases
  // ===========================================================================
  assign block_base = tag_pending[complete_tag] ? captured_base : tag_base[complete_tag];

  dss_fill_finish #(
    .ENTRY_REUSE (ENTRY_REUSE)
  ) u_finish (
    .clk           (clk),
    .rst_n         (rst_n),
    .complete      (complete),
    .complete_tag  (complete_tag),
    .complete_slot (tag_slot[complete_tag]),
    .complete_late (take[complete_tag]),
    .complete_base (block_base),
    .tag_reusable  (tag_reusable),
    .fire          (fire),
    .fire_tag      (fire_tag),
    .fire_slot     (fire_slot),
    .fire_late     (fire_late),
    .fire_base     (fire_base)
  );

  dss_row_prefix u_prefix (
    .clk         (clk),
    .rst_n       (rst_n),
    .delta_valid (delta_valid),
    .delta_tag   (delta_tag),
    .first_delta (first_delta),
    .fire        (fire),
    .fire_tag    (fire_tag),
    .fire_late   (fire_late),
    .fire_base   (fire_base),
    .base_valid  (base_valid),
    .base_tag    (base_tag),
    .row_base    (row_base)
  );

  // ===========================================================================
  // Bank writes and events
  // ===========================================================================
  assign bottom_done   = write_bottom && bottom_last;
  assign block_written = write_bottom;

  always_ff @(posedge clk) begin
    if (fire) begin
      base_slot <= fire_slot;
      base_last <= (bases_left == 8'd1);
    end
    if (base_valid) begin
      write_slot <= base_slot;
      top_last   <= base_last;
    end
    bottom_last <= top_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_top      <= 1'b0;
      write_bottom   <= 1'b0;
      error_reserved <= 1'b0;
      error_short    <= 1'b0;
      error_stray    <= 1'b0;
    end else begin
      write_top      <= base_valid;
      write_bottom   <= write_top;
      error_reserved <= walk && dec_reserved;
      error_short    <= walk && dec_short;
      error_stray    <= stray;
    end
  end

endmodule
