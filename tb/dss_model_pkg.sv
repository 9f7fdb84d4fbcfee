// ============================================================================
// dss_model_pkg.sv   Birr-DSS reference model
// ============================================================================

package dss_model_pkg;

  import dss_pkg::*;

  typedef logic [23:0]   pixel_t;
  typedef logic [383:0]  line_t;
  typedef logic [1535:0] block_pixels_t;
  typedef logic [2047:0] payload_t;

  typedef struct packed {
    block_pixels_t pixels;
    logic          short_block;
    logic          reserved_mode;
  } block_t;

  // ---------------------------------------------------------------------------
  // Block decode
  // ---------------------------------------------------------------------------

  function automatic int header_length(logic [31:0] header);
    return int'(header[HDR_LENGTH +: 6]);
  endfunction

  function automatic int field_bits(logic [31:0] header);
    int bits;
    bits = 24;
    for (int r = 0; r < 8; r++)
      bits += 8 * int'(delta_width(header[HDR_WIDTHS + 3 * r +: 3]));
    return bits;
  endfunction

  function automatic bit clear_mode(logic [31:0] header);
    return header[HDR_MODE +: 2] != MODE_DELTA;
  endfunction

  function automatic block_pixels_t clear_pixels(pixel_t clear_value);
    block_pixels_t pixels;
    for (int i = 0; i < 64; i++)
      pixels[24 * i +: 24] = clear_value;
    return pixels;
  endfunction

  function automatic block_t decode_block(logic [31:0] header, payload_t payload, pixel_t clear_value);
    block_t   block;
    payload_t clipped;
    int       length;
    int       offset;
    int       width;
    pixel_t   row_first;
    pixel_t   left;
    pixel_t   delta;

    block  = '0;
    length = header_length(header);

    // Clear and reserved blocks
    if (clear_mode(header)) begin
      block.pixels        = clear_pixels(clear_value);
      block.reserved_mode = header[HDR_MODE + 1];
      return block;
    end

    // Bits past the block's length read as zero
    clipped = payload;
    for (int b = 32 * length; b < $bits(payload_t); b++)
      clipped[b] = 1'b0;

    row_first = clipped[23:0];
    offset    = 24;
    for (int r = 0; r < 8; r++) begin
      width = int'(delta_width(header[HDR_WIDTHS + 3 * r +: 3]));
      for (int c = 0; c < 8; c++) begin
        delta = '0;
        for (int k = 0; k < width; k++)
          delta[k] = clipped[offset + c * width + k];
        if (width > 0 && width < 24 && delta[width - 1])
          for (int k = width; k < 24; k++)
            delta[k] = 1'b1;
        if (c == 0) begin
          row_first = row_first + delta;
          left      = row_first;
        end else begin
          left = left + delta;
        end
        block.pixels[24 * (8 * r + c) +: 24] = left;
      end
      offset += 8 * width;
    end

    block.short_block = (offset > 32 * length);
    return block;
  endfunction

  // Quadrant (x_half, y_half) of a block as one line
  function automatic line_t block_line(block_pixels_t pixels, int x_half, int y_half);
    line_t line;
    for (int y = 0; y < 4; y++)
      for (int x = 0; x < 4; x++)
        line[24 * (4 * y + x) +: 24] = pixels[24 * (8 * (4 * y_half + y) + 4 * x_half + x) +: 24];
    return line;
  endfunction

  function automatic int burst_beats(int start_word, int total_words);
    int beats;
    beats = (start_word + total_words + BEAT_WORDS - 1) / BEAT_WORDS;
    return (beats < 1) ? 1 : beats;
  endfunction

  // ---------------------------------------------------------------------------
  // Sampling
  // ---------------------------------------------------------------------------

  // Clamp to [0, 1], then round(f * (2^24 - 1)) to nearest even
  function automatic pixel_t unorm24(logic [31:0] value);
    logic [7:0]  exponent;
    logic [23:0] mantissa;
    logic [63:0] product;
    logic [63:0] quotient;
    logic [63:0] remainder;
    logic [63:0] half;
    int          shift;

    exponent = value[30:23];
    if (value[31] || (exponent == 8'hFF && value[22:0] != 0))
      return 24'd0;
    if (exponent >= 8'd127)
      return 24'hFFFFFF;

    mantissa = (exponent == 0) ? {1'b0, value[22:0]} : {1'b1, value[22:0]};
    shift    = (exponent == 0) ? 149 : 150 - int'(exponent);
    product  = 64'(mantissa) * 64'(24'hFFFFFF);
    if (shift > 49)
      return 24'd0;

    quotient  = product >> shift;
    remainder = product & ((64'd1 << shift) - 64'd1);
    half      = 64'd1 << (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient = quotient + 64'd1;
    return quotient[23:0];
  endfunction

  function automatic bit compare_pass(logic [2:0] op, pixel_t reference, pixel_t texel);
    case (op)
      CMP_NEVER:         return 1'b0;
      CMP_LESS:          return reference < texel;
      CMP_EQUAL:         return reference == texel;
      CMP_LESS_EQUAL:    return reference <= texel;
      CMP_GREATER:       return reference > texel;
      CMP_NOT_EQUAL:     return reference != texel;
      CMP_GREATER_EQUAL: return reference >= texel;
      default:           return 1'b1;
    endcase
  endfunction

  // Exact FP32 of weight / 2^16, weight in 0..65536
  function automatic logic [31:0] weight_to_fp32(int weight);
    int msb;
    logic [31:0] bits;
    logic [31:0] value;
    if (weight == 0)
      return 32'h0000_0000;
    value = 32'(weight);
    msb   = 0;
    for (int i = 0; i < 32; i++)
      if (value[i])
        msb = i;
    bits        = '0;
    bits[30:23] = 8'(127 + msb - 16);
    bits[22:0]  = 23'((value << (23 - msb)) & 32'h007F_FFFF);
    return bits;
  endfunction

  function automatic pixel_t line_texel(line_t line, int x, int y);
    return line[24 * (4 * y + x) +: 24];
  endfunction

  function automatic logic [31:0] sample_line(logic [31:0] reference, logic [2:0] op,
                                              logic [7:0] u, logic [7:0] v,
                                              logic [1:0] tap_x, logic [1:0] tap_y,
                                              line_t line);
    pixel_t reference_unorm;
    int     x0;
    int     y0;
    int     x1;
    int     y1;
    int     weight;

    reference_unorm = unorm24(reference);
    x0 = int'(tap_x);
    y0 = int'(tap_y);
    x1 = (x0 == 3) ? 3 : x0 + 1;
    y1 = (y0 == 3) ? 3 : y0 + 1;

    weight = 0;
    if (compare_pass(op, reference_unorm, line_texel(line, x0, y0)))
      weight += (256 - int'(u)) * (256 - int'(v));
    if (compare_pass(op, reference_unorm, line_texel(line, x1, y0)))
      weight += int'(u) * (256 - int'(v));
    if (compare_pass(op, reference_unorm, line_texel(line, x0, y1)))
      weight += (256 - int'(u)) * int'(v);
    if (compare_pass(op, reference_unorm, line_texel(line, x1, y1)))
      weight += int'(u) * int'(v);
    return weight_to_fp32(weight);
  endfunction

  // ---------------------------------------------------------------------------
  // Request fields
  // ---------------------------------------------------------------------------

  typedef logic [REQ_BITS-1:0] request_t;

  function automatic logic [8:0] request_line(request_t request, int quad);
    return request[REQ_LINE + 9 * quad +: 9];
  endfunction

  function automatic bit request_line_valid(request_t request, int quad);
    return request[REQ_LINE_VALID + quad];
  endfunction

  function automatic int request_sample_quad(request_t request, int sample);
    return int'(request[REQ_LINE_SELECT + sample]);
  endfunction

  function automatic bit request_sample_present(request_t request, int sample);
    return request[REQ_SAMPLE_VALID + sample] &&
           request[REQ_LINE_VALID + request_sample_quad(request, sample)];
  endfunction

  function automatic logic [1:0] line_set(logic [8:0] line);
    return {1'b0, line[0] ^ line[1]};
  endfunction

  // Two reads: different lines of one set, or any two present lines at one read per cycle
  function automatic bit request_two_reads(request_t request);
    if (!request_line_valid(request, 0) || !request_line_valid(request, 1))
      return 1'b0;
    if (request_line(request, 0) == request_line(request, 1))
      return 1'b0;
    if (LINE_READS == 1)
      return 1'b1;
    return line_set(request_line(request, 0)) == line_set(request_line(request, 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Bank and header state
  // ---------------------------------------------------------------------------

  class dss_reference;
    line_t       line_data  [512];
    bit          line_known [512];
    logic [31:0] header     [256];
    bit          header_known [256];
    pixel_t      clear_value;
    int          blocks_written;
    bit          short_seen;
    bit          reserved_seen;

    function new();
      for (int i = 0; i < 512; i++) begin
        line_data[i]  = '0;
        line_known[i] = 1'b0;
      end
      for (int i = 0; i < 256; i++) begin
        header[i]       = '0;
        header_known[i] = 1'b0;
      end
      clear_value    = '0;
      blocks_written = 0;
      short_seen     = 1'b0;
      reserved_seen  = 1'b0;
    endfunction

    function void write_header(int slot, logic [31:0] data);
      header[slot]       = data;
      header_known[slot] = 1'b1;
    endfunction

    function void write_block(int block_slot, block_pixels_t pixels);
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        line_data[4 * block_slot + quadrant]  = block_line(pixels, quadrant % 2, quadrant / 2);
        line_known[4 * block_slot + quadrant] = 1'b1;
      end
    endfunction

    function void forget_block(int block_slot);
      for (int quadrant = 0; quadrant < 4; quadrant++)
        line_known[4 * block_slot + quadrant] = 1'b0;
    endfunction

    // Decode a burst from its stream words and header copies; returns its beat count
    function int apply_burst(int start_word, int count, int block_slot,
                             logic [31:0] headers [$], logic [31:0] stream [$]);
      int       pointer;
      payload_t payload;
      block_t   block;
      int       length;

      pointer = start_word;
      for (int i = 0; i < count; i++) begin
        length  = header_length(headers[i]);
        payload = '0;
        for (int w = 0; w < length; w++)
          if (pointer + w < stream.size())
            payload[32 * w +: 32] = stream[pointer + w];
        block = decode_block(headers[i], payload, clear_value);
        write_block((block_slot + i) % 128, block.pixels);
        if (block.short_block)
          short_seen = 1'b1;
        if (block.reserved_mode)
          reserved_seen = 1'b1;
        blocks_written++;
        pointer += length;
      end
      return burst_beats(start_word, pointer - start_word);
    endfunction

    // A clear or reserved block takes the clear value of the cycle in which it
    // takes its stream pointer. After a change in the course of a burst,
    // blocks first_new and later of it hold the new value.
    function void change_clear_value(int block_slot, logic [31:0] headers [$], int first_new, pixel_t value);
      for (int i = first_new; i < headers.size(); i++)
        if (clear_mode(headers[i]))
          write_block((block_slot + i) % 128, clear_pixels(value));
      clear_value = value;
    endfunction

    // Expected result beat; care has a zero for samples whose line is not known
    function logic [255:0] evaluate(request_t request, output logic [7:0] care);
      logic [255:0] result;
      logic [8:0]   line;
      result = '0;
      care   = '1;
      for (int s = 0; s < 8; s++) begin
        if (!request_sample_present(request, s))
          continue;
        line = request_line(request, request_sample_quad(request, s));
        if (!line_known[line]) begin
          care[s] = 1'b0;
          continue;
        end
        result[32 * s +: 32] = sample_line(request[REQ_REFERENCE + 32 * s +: 32],
                                           request[REQ_COMPARE +: 3],
                                           request[REQ_UV + 16 * s +: 8],
                                           request[REQ_UV + 16 * s + 8 +: 8],
                                           request[REQ_TAP + 4 * s +: 2],
                                           request[REQ_TAP + 4 * s + 2 +: 2],
                                           line_data[line]);
      end
      return result;
    endfunction
  endclass

endpackage
