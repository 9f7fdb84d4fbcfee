// ============================================================================
// dss_bench_pkg.sv   Testbench random source, bursts and value helpers
// ============================================================================

package dss_bench_pkg;

  import dss_pkg::*;
  import dss_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Random source
  // ---------------------------------------------------------------------------
  // The bench keeps its own generator so that every simulator draws the same
  // stimulus for a seed.
  class dss_random;
    logic [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h5DEE_CE66, seed};
      if (state == 0)
        state = 64'd1;
      void'(next32());
      void'(next32());
    endfunction

    function logic [31:0] next32();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32] ^ state[31:0];
    endfunction

    // Uniform in low..high
    function int range(int low, int high);
      logic [31:0] value;
      if (high <= low)
        return low;
      value = next32();
      return low + int'(value % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [511:0] next512();
      logic [511:0] value;
      for (int i = 0; i < 16; i++)
        value[32 * i +: 32] = next32();
      return value;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Fill burst
  // ---------------------------------------------------------------------------
  // headers holds the header of each block as the stimulus meant it. The bench
  // decodes with the header store as it stands when the first beat is offered.
  class dss_burst;
    int          start_word;
    int          count;
    int          header_slot;
    int          block_slot;
    logic [31:0] headers [$];
    logic [31:0] stream  [$];
    bit          stray;
    bit          race_header;
    int          idle_before;
    int          beat_gap;
    int unsigned header_sequence;
    int          accept_cycles [$];
    logic [31:0] used_headers  [$];
    int          beats;
    string       name;

    function new(string burst_name = "burst");
      start_word      = 0;
      count           = 0;
      header_slot     = 0;
      block_slot      = 0;
      stray           = 1'b0;
      race_header     = 1'b0;
      idle_before     = 0;
      beat_gap        = 0;
      header_sequence = 0;
      beats           = 0;
      name            = burst_name;
    endfunction

    function logic [63:0] descriptor(dss_random random, bit first);
      logic [63:0] desc;
      desc = {random.next32(), random.next32()};
      desc[DESC_FIRST] = first;
      if (first) begin
        desc[DESC_START_WORD +: 4]  = 4'(start_word);
        desc[DESC_COUNT +: 7]       = 7'(count - 1);
        desc[DESC_HEADER_SLOT +: 8] = 8'(header_slot);
        desc[DESC_BLOCK_SLOT +: 7]  = 7'(block_slot);
      end
      return desc;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Value helpers
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] make_header(logic [1:0] mode, int length, logic [2:0] widths [8]);
    logic [31:0] header;
    header = '0;
    for (int r = 0; r < 8; r++)
      header[HDR_WIDTHS + 3 * r +: 3] = widths[r];
    header[HDR_LENGTH +: 6] = 6'(length);
    header[HDR_MODE +: 2]   = mode;
    return header;
  endfunction

  // Nearest FP32 of a real
  function automatic logic [31:0] real_to_fp32(real value);
    logic [63:0] bits;
    logic [31:0] single;
    int          exponent;
    logic [52:0] mantissa;
    logic [23:0] rounded;
    bits = $realtobits(value);
    if (value == 0.0)
      return {bits[63], 31'd0};
    exponent = int'(bits[62:52]) - 1023 + 127;
    if (exponent <= 0)
      return {bits[63], 31'd0};
    if (exponent >= 255)
      return {bits[63], 8'hFF, 23'd0};
    mantissa = {1'b1, bits[51:0]};
    rounded  = mantissa[52:29];
    if (mantissa[28] && (mantissa[27:0] != 0 || rounded[0]))
      rounded = rounded + 24'd1;
    if (rounded == 24'd0) begin
      exponent = exponent + 1;
      rounded  = 24'h800000;
    end
    single = {bits[63], 8'(exponent), rounded[22:0]};
    return single;
  endfunction

  // A reference whose UNORM24 lies next to a texel value
  function automatic logic [31:0] reference_near(pixel_t texel, int offset);
    int target;
    target = int'(texel) + offset;
    if (target < 0)
      target = 0;
    if (target > 24'hFFFFFF)
      target = 24'hFFFFFF;
    return real_to_fp32(real'(target) / 16777215.0);
  endfunction

  function automatic request_t request_set_sample(request_t request, int sample, bit valid, int quad,
                                                  logic [31:0] reference, logic [7:0] u, logic [7:0] v,
                                                  logic [1:0] tap_x, logic [1:0] tap_y);
    request[REQ_SAMPLE_VALID + sample]     = valid;
    request[REQ_LINE_SELECT + sample]      = quad[0];
    request[REQ_REFERENCE + 32 * sample +: 32] = reference;
    request[REQ_UV + 16 * sample +: 8]     = u;
    request[REQ_UV + 16 * sample + 8 +: 8] = v;
    request[REQ_TAP + 4 * sample +: 2]     = tap_x;
    request[REQ_TAP + 4 * sample + 2 +: 2] = tap_y;
    return request;
  endfunction

  function automatic request_t request_set_lines(request_t request, logic [15:0] tag, logic [2:0] compare,
                                                 logic [8:0] line0, bit valid0, logic [8:0] line1, bit valid1);
    request[REQ_TAG +: 16]       = tag;
    request[REQ_COMPARE +: 3]    = compare;
    request[REQ_LINE +: 9]       = line0;
    request[REQ_LINE + 9 +: 9]   = line1;
    request[REQ_LINE_VALID]      = valid0;
    request[REQ_LINE_VALID + 1]  = valid1;
    return request;
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus generators
  // ---------------------------------------------------------------------------
  // Methods of a class, so that the simulator builds each of them once rather
  // than once for every call in the bench.
  class dss_stimulus;
    dss_random    random;
    dss_reference model;
    logic [31:0]  special_reference [16];

    function new(dss_random random_source, dss_reference reference);
      random = random_source;
      model  = reference;
      special_reference = '{
        32'h0000_0000, 32'h8000_0000, 32'h7FC0_0000, 32'hFFC0_0000,
        32'hBF80_0000, 32'h7F80_0000, 32'hFF80_0000, 32'h3F80_0000,
        32'h4000_0000, 32'h0000_0001, 32'h8000_0001, 32'h3F00_0000,
        32'h3EFF_FFFF, 32'h3F00_0001, 32'h3300_0001, 32'h3F7F_FFFF
      };
    endfunction

    function logic [2:0] random_width(int max_code);
      int pick;
      pick = random.range(0, 99);
      if (pick < 10)
        return 3'd0;
      return 3'(random.range(1, max_code));
    endfunction

    // Delta header whose fields need at most max_words words
    function logic [31:0] delta_header(int max_words, int length = -1);
      logic [2:0]  widths [8];
      logic [31:0] header;
      int          needed;
      for (int attempt = 0; attempt < 50; attempt++) begin
        for (int r = 0; r < 8; r++)
          widths[r] = random_width(attempt < 25 ? 7 : 4);
        header = make_header(MODE_DELTA, 0, widths);
        needed = (field_bits(header) + 31) / 32;
        if (needed <= max_words)
          break;
      end
      if (needed > max_words) begin
        for (int r = 0; r < 8; r++)
          widths[r] = 3'd0;
        header = make_header(MODE_DELTA, 0, widths);
        needed = 1;
      end
      if (length < 0)
        length = needed;
      header[HDR_LENGTH +: 6] = 6'(length);
      return header;
    endfunction

    function logic [31:0] random_header(int clear_percent = 12, int reserved_percent = 4);
      logic [2:0]  widths [8];
      logic [31:0] header;
      logic [1:0]  mode;
      int          pick;
      int          needed;
      int          length;
      pick = random.range(0, 99);
      for (int r = 0; r < 8; r++)
        widths[r] = random_width(7);
      if (pick < clear_percent) begin
        length = random.range(-5, 6);
        header = make_header(MODE_CLEAR, (length < 0) ? 0 : length, widths);
      end else if (pick < clear_percent + reserved_percent) begin
        mode   = random.chance(50) ? 2'd2 : 2'd3;
        length = random.range(0, 4);
        header = make_header(mode, length, widths);
      end else begin
        header = delta_header(63);
        needed = header_length(header);
        pick   = random.range(0, 99);
        if (pick < 15)
          header[HDR_LENGTH +: 6] = 6'(random.range(0, needed - 1));
        else if (pick < 30)
          length = needed + random.range(1, 3);
          header[HDR_LENGTH +: 6] = 6'((length > 63) ? 63 : length);
      end
      return header;
    endfunction

    // Stream words: junk before start_word, then each block's payload
    function dss_burst make_burst(string name, int start_word, int header_slot, int block_slot,
                                            logic [31:0] headers [$]);
      dss_burst burst;
      burst             = new(name);
      burst.start_word  = start_word;
      burst.count       = headers.size();
      burst.header_slot = header_slot;
      burst.block_slot  = block_slot;
      burst.headers     = headers;
      for (int w = 0; w < start_word; w++)
        burst.stream.push_back(random.next32());
      foreach (headers[i])
        for (int w = 0; w < header_length(headers[i]); w++)
          burst.stream.push_back(random.next32());
      return burst;
    endfunction

    function dss_burst random_burst(string name, int count, int header_slot, int block_slot);
      logic [31:0] headers [$];
      for (int i = 0; i < count; i++)
        headers.push_back(random_header());
      return make_burst(name, random.range(0, 15), header_slot, block_slot, headers);
    endfunction

    // FP32 whose UNORM24 is exactly the texel
    function logic [31:0] reference_exact(pixel_t texel);
      logic [31:0] guess;
      guess = reference_near(texel, 0);
      for (int step = 0; step < 5; step++) begin
        if (unorm24(guess + 32'(step)) == texel)
          return guess + 32'(step);
        if (unorm24(guess - 32'(step)) == texel)
          return guess - 32'(step);
      end
      return guess;
    endfunction

    function logic [7:0] random_fraction();
      int pick;
      pick = random.range(0, 99);
      if (pick < 8)
        return 8'd0;
      if (pick < 14)
        return 8'd255;
      if (pick < 18)
        return 8'd128;
      if (pick < 20)
        return 8'd1;
      return 8'(random.next32());
    endfunction

    function logic [31:0] random_reference(logic [8:0] line, logic [1:0] tap_x, logic [1:0] tap_y);
      int     pick;
      pixel_t texel;
      pick  = random.range(0, 99);
      texel = 24'(random.next32());
      if (model.line_known[line])
        texel = line_texel(model.line_data[line], int'(tap_x), int'(tap_y));
      if (pick < 45)
        return reference_exact(texel);
      if (pick < 65)
        return reference_near(texel, random.range(-300, 300));
      if (pick < 85)
        return real_to_fp32(real'(random.range(0, 1000000)) / 1000000.0);
      return special_reference[random.range(0, 15)];
    endfunction

    function void known_lines(ref int lines [$]);
      lines.delete();
      for (int i = 0; i < 512; i++)
        if (model.line_known[i])
          lines.push_back(i);
    endfunction

    function int pick_line(int lines [$], int set, int avoid);
      int line;
      for (int attempt = 0; attempt < 40; attempt++) begin
        line = lines[random.range(0, lines.size() - 1)];
        if ((set < 0 || int'(line_set(9'(line))) == set) && line != avoid)
          return line;
      end
      return -1;
    endfunction

    // full: every sample present with both quads present
    function request_t random_request(logic [15:0] tag, bit one_read, bit full, int compare = -1);
      request_t   request;
      int         lines [$];
      int         line0;
      int         line1;
      bit         valid0;
      bit         valid1;
      int         pick;
      int         quad;
      logic [1:0] tap_x;
      logic [1:0] tap_y;
      logic [8:0] line;
      logic [2:0] op;
      bit         follow;
      bit         valid;
      logic [31:0] reference;
      logic [7:0] u;
      logic [7:0] v;

      known_lines(lines);
      request = '0;
      for (int i = 0; i < REQ_BITS; i += 32)
        request[i +: 32] = random.next32();
      line0  = lines[random.range(0, lines.size() - 1)];
      line1  = line0;
      valid0 = 1'b1;
      valid1 = 1'b1;
      pick   = random.range(0, 99);
      if (pick < 30 || (one_read && LINE_READS == 1)) begin
        line1 = line0;
      end else if (pick < 65 || (one_read && pick < 90)) begin
        line1 = pick_line(lines, 1 - int'(line_set(9'(line0))), -1);
        if (line1 < 0)
          line1 = line0;
      end else if (pick < 90) begin
        line1 = pick_line(lines, int'(line_set(9'(line0))), line0);
        if (line1 < 0)
          line1 = line0;
      end else if (!full) begin
        if (pick < 95)
          valid1 = 1'b0;
        else if (pick < 99)
          valid0 = 1'b0;
        else begin
          valid0 = 1'b0;
          valid1 = 1'b0;
        end
      end
      if (one_read && full && LINE_READS == 1)
        line1 = line0;

      op = 3'(random.range(0, 7));
      if (compare >= 0)
        op = 3'(compare);
      request = request_set_lines(request, tag, op,
                                  9'(line0), valid0, 9'(line1), valid1);
      for (int s = 0; s < 8; s++) begin
        quad  = random.range(0, 1);
        follow = random.chance(85);
        if (!full && follow) begin
          if (!valid0 && valid1)
            quad = 1;
          if (valid0 && !valid1)
            quad = 0;
        end
        tap_x = 2'(random.range(0, 3));
        tap_y = 2'(random.range(0, 3));
        line  = (quad == 0) ? 9'(line0) : 9'(line1);
        valid     = random.chance(88) || full;
        reference = random_reference(line, tap_x, tap_y);
        u         = random_fraction();
        v         = random_fraction();
        request   = request_set_sample(request, s, valid, quad, reference, u, v, tap_x, tap_y);
      end
      return request;
    endfunction

    // Every texel of a block tested on its own: u = v = 0 and an equal compare.
    // index 0..7 picks the quadrant pair and the four texels of each line.
    function request_t sweep_request(logic [15:0] tag, int block_slot, int index);
      request_t   request;
      int         quad0;
      int         quad1;
      int         texel_index;
      logic [8:0] line;
      quad0   = 2 * (index / 4);
      quad1   = quad0 + 1;
      request = '0;
      request = request_set_lines(request, tag, CMP_EQUAL,
                                  9'(4 * block_slot + quad0), 1'b1, 9'(4 * block_slot + quad1), 1'b1);
      for (int s = 0; s < 8; s++) begin
        texel_index = 4 * (index % 4) + (s % 4);
        line        = (s < 4) ? 9'(4 * block_slot + quad0) : 9'(4 * block_slot + quad1);
        request = request_set_sample(request, s, 1'b1, s / 4,
                                     reference_exact(line_texel(model.line_data[line], texel_index % 4, texel_index / 4)),
                                     8'd0, 8'd0, 2'(texel_index % 4), 2'(texel_index / 4));
      end
      return request;
    endfunction

    // Equal compare of every sample against one value, on two lines of a block
    function request_t probe_request(logic [15:0] tag, int block_slot, logic [23:0] value);
      request_t   request;
      logic [7:0] u;
      logic [7:0] v;
      logic [1:0] tap_y;
      request = '0;
      request = request_set_lines(request, tag, CMP_EQUAL, 9'(4 * block_slot), 1'b1, 9'(4 * block_slot + 3), 1'b1);
      for (int s = 0; s < 8; s++) begin
        u       = 8'(random.next32());
        v       = 8'(random.next32());
        tap_y   = 2'(random.range(0, 3));
        request = request_set_sample(request, s, 1'b1, s % 2, reference_exact(value), u, v, 2'(s % 4), tap_y);
      end
      return request;
    endfunction
  endclass

endpackage
