// ============================================================================
// dss_tile_tb.sv   Self-checking testbench of one tile
// ============================================================================

`timescale 1ns / 1ps

module dss_tile_tb;

  import dss_pkg::*;
  import dss_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic                 clk = 1'b0;
  logic                 rst_n;
  logic [BUS_BITS-1:0]  line_bus;
  logic                 lane_load;
  logic [LANE_BITS-1:0] lane_fields;
  logic                 tap_load;
  logic                 lane_go;
  logic [31:0]          lane_result;
  logic [BEAT_BITS-1:0] beat_data;
  logic                 beat_load;
  logic                 cut_valid;
  logic                 cut_tag;
  logic [5:0]           cut_offset;
  logic [2:0]           cut_width;
  logic [7:0]           cut_bits;
  logic                 delta_valid;
  logic                 delta_tag;
  logic [23:0]          first_delta;
  logic                 base_valid;
  logic                 base_tag;
  logic [23:0]          row_base;
  logic                 pixels_valid;
  logic [191:0]         row_pixels;
  logic                 scan_en;
  logic                 scan_mode;
  logic [3:0]           scan_in;
  logic [3:0]           scan_out;

  dss_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .line_bus     (line_bus),
    .lane_load    (lane_load),
    .lane_fields  (lane_fields),
    .tap_load     (tap_load),
    .lane_go      (lane_go),
    .lane_result  (lane_result),
    .beat_data    (beat_data),
    .beat_load    (beat_load),
    .cut_valid    (cut_valid),
    .cut_tag      (cut_tag),
    .cut_offset   (cut_offset),
    .cut_width    (cut_width),
    .cut_bits     (cut_bits),
    .delta_valid  (delta_valid),
    .delta_tag    (delta_tag),
    .first_delta  (first_delta),
    .base_valid   (base_valid),
    .base_tag     (base_tag),
    .row_base     (row_base),
    .pixels_valid (pixels_valid),
    .row_pixels   (row_pixels),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run settings and clock
  // ---------------------------------------------------------------------------
  localparam int OPS         = 16;
  localparam int MAX_ERRORS  = 10;
  localparam int MAX_CYCLES  = 200000;

  string       test_name;
  int          seed;
  real         clk_period_ns;
  real         clk_low_ns;
  real         clk_high_ns;
  int          cycle  = 0;
  int          errors = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.943;
    clk_low_ns  = $floor(clk_period_ns * 500.0) / 1000.0;
    clk_high_ns = clk_period_ns - clk_low_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  // An own xorshift keeps every simulator on the same sequence for a seed.
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic bit random_bit();
    logic [31:0] value;
    value = random32();
    return value[0];
  endfunction

  // ---------------------------------------------------------------------------
  // Misses
  // ---------------------------------------------------------------------------
  function automatic void miss(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("MISS cycle %0d: %s", cycle, text);
  endfunction

  // ===========================================================================
  // Reference model
  // ===========================================================================
  // The model runs at each rising edge from the inputs held through the cycle
  // that ends there, and leaves the outputs expected in the next cycle.

  // ---------------------------------------------------------------------------
  // Row decode
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic         valid;
    logic         known;
    logic         tag;
    logic [23:0]  first;
    logic [191:0] sums;
  } row_cut_t;

  logic [511:0] window_previous;
  logic [511:0] window_current;
  bit           previous_known = 1'b0;
  bit           current_known  = 1'b0;

  row_cut_t     funnel_stage   = '0;
  row_cut_t     unpack_stage   = '0;
  row_cut_t     delta_expected = '0;

  logic [191:0] entry_sums [2];
  bit           entry_known [2] = '{1'b0, 1'b0};

  bit           pixels_expected = 1'b0;
  logic [191:0] row_expected;
  bit           row_known = 1'b0;

  function automatic row_cut_t cut_row(logic [511:0] previous, logic [511:0] current,
                                       logic tag, int offset, logic [2:0] code, int bits);
    row_cut_t      row;
    logic [1023:0] window;
    logic [191:0]  field;
    logic [23:0]   delta;
    logic [23:0]   sum;
    int            start;
    int            width;

    window = {current, previous};
    start  = 16 * offset + 8;
    for (int i = 0; i < 192; i++)
      field[i] = (i < bits && start + i < 1024) ? window[start + i] : 1'b0;

    width    = int'(delta_width(code));
    sum      = '0;
    row      = '0;
    row.tag  = tag;
    for (int c = 0; c < 8; c++) begin
      delta = '0;
      for (int k = 0; k < width; k++)
        delta[k] = field[c * width + k];
      if (width > 0 && width < 24 && delta[width - 1])
        for (int k = width; k < 24; k++)
          delta[k] = 1'b1;
      if (c == 0)
        row.first = delta;
      else
        sum = sum + delta;
      row.sums[24 * c +: 24] = sum;
    end
    return row;
  endfunction

  // ---------------------------------------------------------------------------
  // Lane operations
  // ---------------------------------------------------------------------------
  // One slot per request on the lane, from lane_load until its result edge.
  bit                   op_live      [OPS];
  bit                   op_present   [OPS];
  bit                   op_cancelled [OPS];
  bit                   op_abandoned [OPS];
  int                   op_issue     [OPS];
  int                   op_tap       [OPS];
  int                   op_go        [OPS];
  logic [LANE_BITS-1:0] op_fields    [OPS];
  logic [31:0]          op_result    [OPS];

  logic [31:0]          result_expected;
  bit                   result_known     = 1'b0;
  logic [31:0]          result_other;
  bit                   result_either    = 1'b0;

  // ---------------------------------------------------------------------------
  // Model step
  // ---------------------------------------------------------------------------
  event         model_done;
  bit           reset_seen = 1'b0;
  int           lane_results_seen;
  int           deltas_seen;
  int           rows_seen;
  int           absent_requests;
  int           two_read_requests;
  int           reused_entries;
  int           cuts_on_beats;
  int           resets;

  always @(posedge clk) begin : model
    row_cut_t row;
    int       edge_index;

    edge_index = cycle + 1;
    if (!rst_n)
      reset_seen = 1'b1;

    // Lane results
    for (int s = 0; s < OPS; s++) begin
      if (!op_live[s] || op_issue[s] > cycle)
        continue;
      if (edge_index == op_go[s] + 3 && op_present[s] && !op_cancelled[s]) begin
        // A reset at the result edge meets a stage 6 load already enabled,
        // so either the old or the new value is right.
        if (rst_n) begin
          result_expected = op_result[s];
          result_known    = 1'b1;
          result_either   = 1'b0;
          lane_results_seen++;
        end else begin
          result_other  = op_result[s];
          result_either = result_known;
        end
      end else if (!rst_n) begin
        op_cancelled[s] = 1'b1;
      end
      if (edge_index >= op_go[s] + 3)
        op_live[s] = 1'b0;
    end

    // Row pixels, read before this edge's entry write
    if (base_valid) begin
      if (!rst_n) begin
        row_known = 1'b0;
      end else begin
        for (int c = 0; c < 8; c++)
          row_expected[24 * c +: 24] = row_base + entry_sums[base_tag][24 * c +: 24];
        row_known = entry_known[base_tag];
        if (!entry_known[base_tag])
          miss($sformatf("bench: base for entry %0d without a known cut", base_tag));
      end
    end
    pixels_expected = rst_n && base_valid;

    // Entry write at the end of the second cycle after the cut
    if (unpack_stage.valid) begin
      entry_sums[unpack_stage.tag]  = unpack_stage.sums;
      entry_known[unpack_stage.tag] = rst_n && unpack_stage.known;
    end

    // Cut and its pipeline
    row = '0;
    if (cut_valid && rst_n) begin
      row       = cut_row(window_previous, window_current, cut_tag, int'(cut_offset),
                          cut_width, int'(cut_bits));
      row.valid = 1'b1;
      row.known = previous_known && current_known;
    end
    delta_expected = rst_n ? unpack_stage : '0;
    unpack_stage   = rst_n ? funnel_stage : '0;
    funnel_stage   = row;

    // Window, after the cut has read it
    if (beat_load) begin
      window_previous = window_current;
      previous_known  = current_known;
      window_current  = beat_data;
      current_known   = rst_n;
    end

    cycle = edge_index;
    -> model_done;
  end

  // ===========================================================================
  // Output checks
  // ===========================================================================
  task automatic check_outputs();
    if (!reset_seen)
      return;

    // Lane result
    if (lane_result[31:30] != 2'b00 || lane_result[6:0] != 7'd0 || lane_result[29] != lane_result[28])
      miss($sformatf("lane_result %h breaks its constant bits", lane_result));
    if (result_either) begin
      if (lane_result === result_other)
        result_expected = result_other;
      result_either = 1'b0;
    end
    if (result_known && lane_result !== result_expected)
      miss($sformatf("lane_result %h, expected %h", lane_result, result_expected));

    // First delta
    if (delta_valid !== delta_expected.valid) begin
      miss($sformatf("delta_valid %b, expected %b", delta_valid, delta_expected.valid));
    end else if (delta_expected.valid) begin
      if (delta_tag !== delta_expected.tag)
        miss($sformatf("delta_tag %b, expected %b", delta_tag, delta_expected.tag));
      if (delta_expected.known && first_delta !== delta_expected.first)
        miss($sformatf("first_delta %h, expected %h", first_delta, delta_expected.first));
      deltas_seen++;
    end

    // Row pixels
    if (pixels_valid !== pixels_expected)
      miss($sformatf("pixels_valid %b, expected %b", pixels_valid, pixels_expected));
    if (row_known && row_pixels !== row_expected)
      miss($sformatf("row_pixels %h, expected %h", row_pixels, row_expected));
    if (pixels_expected && row_known)
      rows_seen++;
  endtask

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Knobs, in percent per cycle except the reset rate
  // ---------------------------------------------------------------------------
  int  lane_rate;
  int  present_rate;
  int  two_read_rate;
  int  beat_rate;
  int  cut_rate;
  int  base_rate;
  int  early_cut_rate;
  int  reset_per_mille;
  bit  new_work;
  bit  quiet;

  // Directed request and reset, taken at the next free issue cycle
  bit                   forced_op;
  bit                   forced_two_read;
  bit                   forced_late;
  logic [LANE_BITS-1:0] forced_fields;
  int                   reset_from  = -1;
  int                   reset_until = -1;
  bit                   in_reset    = 1'b0;

  // ---------------------------------------------------------------------------
  // Generator state
  // ---------------------------------------------------------------------------
  int  next_issue;
  int  last_base;
  int  base_at    [2];
  int  cut_at     [2];
  int  unbased    [2];

  function automatic void clear_generator();
    next_issue = cycle + 1;
    last_base  = -100;
    for (int t = 0; t < 2; t++) begin
      base_at[t] = -1;
      cut_at[t]  = -100;
      unbased[t] = 0;
    end
    for (int s = 0; s < OPS; s++)
      op_abandoned[s] = 1'b1;
  endfunction

  function automatic bit generator_busy();
    for (int s = 0; s < OPS; s++)
      if (op_live[s])
        return 1'b1;
    return unbased[0] != 0 || unbased[1] != 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Field values
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] random_reference();
    logic [31:0] value;
    logic [31:0] mantissa;
    mantissa = random32();
    case (random_below(12))
      0: begin
        case (random_below(14))
          0:  value = 32'h0000_0000;
          1:  value = 32'h8000_0000;
          2:  value = 32'h3F80_0000;
          3:  value = 32'h3F00_0000;
          4:  value = 32'h7F80_0000;
          5:  value = 32'hFF80_0000;
          6:  value = 32'h7FC0_0000;
          7:  value = 32'h0000_0001;
          8:  value = 32'h3300_0000;
          9:  value = 32'h3F7F_FFFF;
          10: value = 32'h3EAA_AAAB;
          11: value = 32'hBF00_0000;
          12: value = 32'h4000_0000;
          default: value = 32'h3380_0000;
        endcase
      end
      1: value = random32();
      2: value = {1'b0, 8'(100 + random_below(19)), mantissa[22:0]};
      default: value = {1'b0, 8'(119 + random_below(8)), mantissa[22:0]};
    endcase
    return value;
  endfunction

  function automatic logic [7:0] random_fraction();
    case (random_below(6))
      0:       return 8'd0;
      1:       return 8'd255;
      2:       return 8'd128;
      default: return 8'(random32());
    endcase
  endfunction

  function automatic logic [LANE_BITS-1:0] random_fields(bit present);
    logic [LANE_BITS-1:0] fields;
    fields = '0;
    fields[LANE_REFERENCE +: 32] = random_reference();
    fields[LANE_U +: 8]          = random_fraction();
    fields[LANE_V +: 8]          = random_fraction();
    fields[LANE_TAP_X +: 2]      = 2'(random32());
    fields[LANE_TAP_Y +: 2]      = 2'(random32());
    fields[LANE_COMPARE +: 3]    = 3'(random32());
    fields[LANE_PRESENT]         = present;
    fields[LANE_BUS]             = random_bit();
    return fields;
  endfunction

  // Texels near the converted reference, so that every compare code splits
  function automatic logic [23:0] random_texel(logic [23:0] reference);
    case (random_below(8))
      0, 1:    return reference;
      2:       return reference + 24'd1;
      3:       return reference - 24'd1;
      4:       return 24'h000000;
      5:       return 24'hFFFFFF;
      default: return 24'(random32());
    endcase
  endfunction

  function automatic logic [511:0] random_beat();
    logic [511:0] beat;
    for (int i = 0; i < 16; i++)
      beat[32 * i +: 32] = random32();
    return beat;
  endfunction

  // ---------------------------------------------------------------------------
  // Lane requests
  // ---------------------------------------------------------------------------
  function automatic void issue_op(logic [LANE_BITS-1:0] fields, bit two_read, bit late);
    int slot;
    slot = -1;
    for (int s = 0; s < OPS; s++)
      if (!op_live[s] && slot < 0)
        slot = s;
    if (slot < 0) begin
      miss("bench: no free lane slot");
      return;
    end

    op_live[slot]      = 1'b1;
    op_present[slot]   = fields[LANE_PRESENT];
    op_cancelled[slot] = 1'b0;
    op_abandoned[slot] = 1'b0;
    op_issue[slot]     = cycle;
    op_fields[slot]    = fields;
    op_result[slot]    = '0;
    if (!fields[LANE_PRESENT])
      absent_requests++;
    if (two_read) begin
      two_read_requests++;
      op_tap[slot] = cycle + (late ? 3 : 2);
      op_go[slot]  = cycle + 4;
      next_issue   = cycle + 2;
    end else begin
      op_tap[slot] = cycle + 2;
      op_go[slot]  = cycle + 3;
      next_issue   = cycle + 1;
    end
    lane_load   = 1'b1;
    lane_fields = fields;
  endfunction

  // Place the taps of the request on its bus and work out its result
  function automatic void load_taps(int slot);
    logic [LANE_BITS-1:0] fields;
    logic [23:0]          reference;
    line_t                line;
    bit                   bus_b;
    int                   x0;
    int                   y0;
    int                   x1;
    int                   y1;

    fields    = op_fields[slot];
    bus_b     = LINE_READS == 2 && fields[LANE_BUS];
    reference = unorm24(fields[LANE_REFERENCE +: 32]);
    line      = bus_b ? line_bus[BUS_BITS - 1 -: LINE_BITS] : line_bus[LINE_BITS - 1:0];
    x0        = int'(fields[LANE_TAP_X +: 2]);
    y0        = int'(fields[LANE_TAP_Y +: 2]);
    x1        = (x0 == 3) ? 3 : x0 + 1;
    y1        = (y0 == 3) ? 3 : y0 + 1;
    line[24 * (4 * y0 + x0) +: 24] = random_texel(reference);
    line[24 * (4 * y0 + x1) +: 24] = random_texel(reference);
    line[24 * (4 * y1 + x0) +: 24] = random_texel(reference);
    line[24 * (4 * y1 + x1) +: 24] = random_texel(reference);
    if (bus_b)
      line_bus[BUS_BITS - 1 -: LINE_BITS] = line;
    else
      line_bus[LINE_BITS - 1:0] = line;

    op_result[slot] = sample_line(fields[LANE_REFERENCE +: 32], fields[LANE_COMPARE +: 3],
                                  fields[LANE_U +: 8], fields[LANE_V +: 8],
                                  fields[LANE_TAP_X +: 2], fields[LANE_TAP_Y +: 2], line);
  endfunction

  function automatic void drive_lane(bit allow_new);
    bit present;
    bit two_read;
    bit late;

    for (int i = 0; i < BUS_BITS / 32; i++)
      line_bus[32 * i +: 32] = random32();
    lane_fields = random_fields(random_bit());

    for (int s = 0; s < OPS; s++) begin
      if (!op_live[s] || op_abandoned[s])
        continue;
      if (op_tap[s] == cycle) begin
        tap_load = 1'b1;
        load_taps(s);
      end
      if (op_go[s] == cycle)
        lane_go = 1'b1;
    end

    if (!allow_new || cycle < next_issue)
      return;
    if (forced_op) begin
      forced_op = 1'b0;
      issue_op(forced_fields, forced_two_read, forced_late);
    end else if (new_work && chance(lane_rate)) begin
      present  = chance(present_rate);
      two_read = chance(two_read_rate);
      late     = random_bit();
      issue_op(random_fields(present), two_read, late);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Row decode
  // ---------------------------------------------------------------------------
  function automatic bit base_fits(int at, int tag);
    if (at < last_base + 2)
      return 1'b0;
    if (base_at[1 - tag] >= 0 && (at - base_at[1 - tag] < 2 && base_at[1 - tag] - at < 2))
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void drive_decode(bit allow_new);
    int tag;
    int width;
    int earliest;
    int at;
    bit wanted;

    beat_data = random_beat();
    row_base  = 24'(random32());
    base_tag  = random_bit();
    cut_tag   = random_bit();
    cut_offset = 6'(random32());
    cut_width  = 3'(random32());
    cut_bits   = 8'(random32());

    // Bases already planned
    for (int t = 0; t < 2; t++) begin
      if (base_at[t] == cycle) begin
        base_valid = 1'b1;
        base_tag   = t[0];
        last_base  = cycle;
        base_at[t] = -1;
        unbased[t]--;
      end
    end

    // Plan a base at least one cycle after the delta of its cut
    for (int t = 0; t < 2; t++) begin
      if (unbased[t] != 1 || base_at[t] >= 0 || !chance(base_rate))
        continue;
      earliest = cut_at[t] + 4;
      at       = (earliest > cycle + 1 ? earliest : cycle + 1) + random_below(3);
      if (base_fits(at, t))
        base_at[t] = at;
    end

    if (!allow_new || !new_work)
      return;

    if (chance(beat_rate))
      beat_load = 1'b1;

    // A cut may reuse its entry from two cycles before the old base
    if (!previous_known || !current_known)
      return;
    tag = int'(random_bit());
    for (int attempt = 0; attempt < 2; attempt++) begin
      if (unbased[tag] == 0)
        wanted = chance(cut_rate);
      else if (unbased[tag] == 1 && base_at[tag] >= 0 && cycle >= base_at[tag] - 2)
        wanted = chance(cycle == base_at[tag] - 2 ? early_cut_rate : cut_rate);
      else
        wanted = 1'b0;
      if (wanted) begin
        cut_valid  = 1'b1;
        cut_tag    = tag[0];
        cut_width  = 3'(random32());
        width      = int'(delta_width(cut_width));
        cut_offset = 6'(random32());
        case (random_below(5))
          0:       cut_bits = 8'(random_below(8 * width + 1));
          1:       cut_bits = 8'(random_below(193));
          2:       cut_bits = 8'(random32());
          default: cut_bits = 8'(8 * width);
        endcase
        if (unbased[tag] != 0)
          reused_entries++;
        if (beat_load)
          cuts_on_beats++;
        cut_at[tag] = cycle;
        unbased[tag]++;
        return;
      end
      tag = 1 - tag;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle driver
  // ---------------------------------------------------------------------------
  // Inputs change at the falling edge, after the outputs of the cycle are checked.
  always @(negedge clk) begin : driver
    bit first_reset_cycle;
    bit reset_now;

    check_outputs();
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d misses", errors);
      $finish;
    end

    lane_load  = 1'b0;
    tap_load   = 1'b0;
    lane_go    = 1'b0;
    beat_load  = 1'b0;
    cut_valid  = 1'b0;
    base_valid = 1'b0;

    if (!quiet && reset_from < 0 && new_work && random_below(1000) < reset_per_mille) begin
      reset_from  = cycle;
      reset_until = cycle + 1 + random_below(4);
    end
    reset_now         = reset_from >= 0 && cycle >= reset_from && cycle < reset_until;
    first_reset_cycle = reset_now && !in_reset;
    if (first_reset_cycle)
      resets++;
    rst_n = !reset_now;

    // The top's strobes are registers, so work planned for the cycle in
    // which the reset falls still arrives, and nothing after it.
    if (!reset_now || first_reset_cycle) begin
      drive_lane(!quiet);
      drive_decode(!quiet);
    end else begin
      for (int i = 0; i < BUS_BITS / 32; i++)
        line_bus[32 * i +: 32] = random32();
      lane_fields = random_fields(random_bit());
      beat_data   = random_beat();
    end
    if (reset_now)
      clear_generator();
    if (!reset_now && cycle >= reset_until) begin
      reset_from  = -1;
      reset_until = -1;
    end
    in_reset = reset_now;
  end

  // ===========================================================================
  // Test sequences
  // ===========================================================================
  // Sequences step on the model's event, so they read its state after the edge
  task automatic wait_cycles(int count);
    repeat (count) @(model_done);
  endtask

  task automatic reset_for(int count);
    reset_from  = cycle;
    reset_until = cycle + count;
    wait_cycles(count + 1);
  endtask

  // Stop new work and let planned bases and results come out
  task automatic drain();
    new_work = 1'b0;
    wait_cycles(1);
    while (generator_busy())
      wait_cycles(1);
    wait_cycles(4);
  endtask

  // No strobes at all, so no valid may rise and no output may move
  task automatic idle(int count);
    drain();
    quiet = 1'b1;
    wait_cycles(count);
    quiet = 1'b0;
  endtask

  task automatic set_traffic(int lanes, int present, int two_read, int beats, int cuts,
                             int bases, int early_cuts, int resets);
    lane_rate       = lanes;
    present_rate    = present;
    two_read_rate   = two_read;
    beat_rate       = beats;
    cut_rate        = cuts;
    base_rate       = bases;
    early_cut_rate  = early_cuts;
    reset_per_mille = resets;
    new_work        = 1'b1;
  endtask

  task automatic traffic(int count);
    new_work = 1'b1;
    wait_cycles(count);
  endtask

  // One directed request, issued in the coming cycle, with a reset placed
  // relative to that cycle
  task automatic request_with_reset(logic [2:0] compare, bit two_read, bit late,
                                    int reset_offset, int reset_length);
    logic [LANE_BITS-1:0] fields;
    fields                     = random_fields(1'b1);
    fields[LANE_COMPARE +: 3]  = compare;
    forced_fields              = fields;
    forced_two_read            = two_read;
    forced_late                = late;
    forced_op                  = 1'b1;
    if (reset_offset >= 0) begin
      reset_from  = cycle + reset_offset;
      reset_until = reset_from + reset_length;
    end
    wait_cycles(1);
    if (forced_op)
      miss("bench: directed request not issued");
    wait_cycles(12);
  endtask

  // Lane results around resets at every stage, with results 1.0 then 0.0
  task automatic lane_reset_sweep();
    drain();
    for (int shape = 0; shape < 3; shape++) begin
      for (int offset = 0; offset < 9; offset++) begin
        for (int length = 1; length <= 2; length++) begin
          request_with_reset(CMP_ALWAYS, shape != 0, shape == 2, -1, 0);
          request_with_reset(CMP_NEVER, shape != 0, shape == 2, offset, length);
          request_with_reset(CMP_ALWAYS, shape != 0, shape == 2, -1, 0);
        end
      end
    end
  endtask

  // Cuts and bases cut short by resets at each step of the row pipeline
  task automatic decode_reset_sweep();
    for (int offset = 0; offset < 8; offset++) begin
      set_traffic(0, 0, 0, 40, 100, 100, 100, 0);
      traffic(6 + offset);
      reset_for(1 + offset % 3);
      idle(8);
    end
  endtask

  task automatic random_phases(int rounds);
    for (int round = 0; round < rounds; round++) begin
      case (random_below(5))
        0: set_traffic(90, 80, 30, 40, 70, 60, 90, 2);
        1: set_traffic(100, 60, 50, 70, 100, 100, 100, 1);
        2: set_traffic(50, 30, 80, 20, 40, 30, 50, 4);
        3: set_traffic(100, 90, 0, 90, 100, 50, 100, 0);
        default: set_traffic(30, 75, 40, 50, 60, 80, 100, 8);
      endcase
      traffic(300 + random_below(600));
      if (chance(30))
        idle(20 + random_below(60));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);

    rst_n       = 1'b0;
    line_bus    = '0;
    lane_load   = 1'b0;
    lane_fields = '0;
    tap_load    = 1'b0;
    lane_go     = 1'b0;
    beat_data   = '0;
    beat_load   = 1'b0;
    cut_valid   = 1'b0;
    cut_tag     = 1'b0;
    cut_offset  = '0;
    cut_width   = '0;
    cut_bits    = '0;
    base_valid  = 1'b0;
    base_tag    = 1'b0;
    row_base    = '0;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = '0;
    for (int s = 0; s < OPS; s++)
      op_live[s] = 1'b0;
    quiet     = 1'b0;
    forced_op = 1'b0;
    set_traffic(0, 0, 0, 0, 0, 0, 0, 0);
    new_work = 1'b0;
    clear_generator();

    reset_from  = 0;
    reset_until = 4;
    wait_cycles(5);
    idle(40);

    case (test_name)
      "directed": begin
        // Sampling shapes one at a time, present and absent
        set_traffic(100, 70, 50, 0, 0, 0, 0, 0);
        traffic(400);
        lane_reset_sweep();

        // Decode with close reuse and interleaved tags
        set_traffic(0, 0, 0, 50, 100, 100, 100, 0);
        traffic(1500);
        idle(50);
        decode_reset_sweep();

        // Both sides at once, then idle
        set_traffic(100, 75, 40, 50, 80, 70, 100, 0);
        traffic(3000);
        idle(200);
        random_phases(10);
      end
      "random": begin
        random_phases(40);
      end
      default: miss($sformatf("unknown test %s", test_name));
    endcase
    idle(100);

    $display("%0d cycles, %0d lane results, %0d first deltas, %0d rows checked",
             cycle, lane_results_seen, deltas_seen, rows_seen);
    $display("%0d absent and %0d two-read requests, %0d early entry reuses, %0d cuts beside a beat load, %0d resets",
             absent_requests, two_read_requests, reused_entries, cuts_on_beats, resets);
    if (lane_results_seen < 1000 || deltas_seen < 200 || rows_seen < 200)
      miss("too few checks were made");
    if (absent_requests == 0 || two_read_requests == 0 || reused_entries == 0 || cuts_on_beats == 0 || resets < 3)
      miss("a stimulus case was never reached");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d misses", errors);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (cycle > MAX_CYCLES) begin
      $display("BENCH FAIL: watchdog at cycle %0d", cycle);
      $finish;
    end
  end

endmodule
