// ============================================================================
// dss_request.sv   Request register, line compare and read issue
// ============================================================================

module dss_request
  import dss_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_mode,
  input  logic                       core_ready,
  input  logic                       fill_hold,
  input  logic                       credit,
  // request port
  input  logic                       req_valid,
  output logic                       req_ready,
  input  logic [REQ_BITS-1:0]        req_data,
  output logic                       request_accepted,
  // bank reads, captured by the macros at the end of the cycle
  output logic [1:0]                 read_enable,
  output logic [15:0]                read_address,
  // lanes
  output logic [TILES-1:0]           lane_load,
  output logic [TILES*LANE_BITS-1:0] lane_fields,
  output logic [TILES-1:0]           tap_load,
  output logic [TILES-1:0]           lane_go,
  // result tracking
  output logic                       track_valid,
  output logic [TAG_BITS-1:0]        track_tag,
  output logic [TILES-1:0]           track_present
);

  // ---------------------------------------------------------------------------
  // Request input register
  // ---------------------------------------------------------------------------
  logic                accept;
  logic                ready;
  logic                request_valid;
  logic                second_valid;
  logic                issue;
  logic                two_read;
  logic                request_clk;
  logic [REQ_BITS-1:0] request;

  // Credit and fill hold are registers of their own, kept apart so that each
  // can sit beside the logic that sets it.
  assign req_ready = ready & credit & ~fill_hold;
  assign accept    = req_valid & req_ready;

  dss_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request <= req_data;
  end

  // A request that arrives while a second read is pending waits one cycle.
  // The issue flag is a register of its own because it drives the bank
  // enables and the lane loads of all eight tiles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid    <= 1'b0;
      issue            <= 1'b0;
      request_accepted <= 1'b0;
      ready            <= 1'b0;
    end else begin
      request_valid    <= accept | (request_valid & second_valid);
      issue            <= (accept | (request_valid & second_valid)) & ~(issue & two_read);
      request_accepted <= accept;
      ready            <= core_ready & ~(issue & two_read);
    end
  end

  // ---------------------------------------------------------------------------
  // Line compare and set check
  // ---------------------------------------------------------------------------
  logic [8:0]          line         [2];
  logic [7:0]          line_entry   [2];
  logic [1:0]          line_set;
  logic [1:0]          line_valid;
  logic                same_line;
  logic [1:0]          first_hit    [2];
  logic [TILES-1:0]    sample_valid;
  logic [TILES-1:0]    line_select;
  logic [TILES-1:0]    present;
  logic [TILES-1:0]    second_lanes;
  logic [TAG_BITS-1:0] tag;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      line[q]       = request[REQ_LINE + 9*q +: 9];
      line_set[q]   = line[q][0] ^ line[q][1];
      line_entry[q] = {line[q][8:2], line[q][1]};
    end
  end

  assign line_valid   = request[REQ_LINE_VALID +: 2];
  assign sample_valid = request[REQ_SAMPLE_VALID +: TILES];
  assign line_select  = request[REQ_LINE_SELECT +: TILES];
  assign tag          = request[REQ_TAG +: TAG_BITS];
  assign same_line    = line[0] == line[1];

  // Two different lines need two reads when they share a set, or always with one bus
  generate
    if (LINE_READS == 2) begin : g_two_buses
      assign two_read = line_valid[0] & line_valid[1] & ~same_line & (line_set[0] == line_set[1]);
    end else begin : g_one_bus
      assign two_read = line_valid[0] & line_valid[1] & ~same_line;
    end
  endgenerate

  // The first read needs no line compare. Line 0 wins its set, so an equal
  // line or a second line of the same set is left to line 0 or the second read.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      first_hit[0][s] = line_valid[0] & (line_set[0] == s[0]);
      if (LINE_READS == 2) begin
        first_hit[1][s] = line_valid[1] & (line_set[1] == s[0]);
      end else begin
        first_hit[1][s] = ~line_valid[0] & line_valid[1] & (line_set[1] == s[0]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Second read
  // ---------------------------------------------------------------------------
  logic                second_clk;
  logic                second_set;
  logic [7:0]          second_entry;
  logic [TAG_BITS-1:0] second_tag;
  logic [TILES-1:0]    second_present;

  dss_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (issue & two_read),
    .test_enable (scan_mode),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_set     <= line_set[1];
    second_entry   <= line_entry[1];
    second_tag     <= tag;
    second_present <= present;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= issue & two_read;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank read issue
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      read_enable[s] = (issue & (first_hit[0][s] | first_hit[1][s]))
                     | (second_valid & (second_set == s[0]));
      if (second_valid) begin
        read_address[8*s +: 8] = second_entry;
      end else if (first_hit[0][s]) begin
        read_address[8*s +: 8] = line_entry[0];
      end else begin
        read_address[8*s +: 8] = line_entry[1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane fields
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int s = 0; s < TILES; s++) begin
      present[s]      = sample_valid[s] & line_valid[line_select[s]];
      second_lanes[s] = two_read & present[s] & line_select[s];

      lane_fields[s*LANE_BITS + LANE_REFERENCE +: 32] = request[REQ_REFERENCE + 32*s +: 32];
      lane_fields[s*LANE_BITS + LANE_U         +: 8]  = request[REQ_UV + 16*s +: 8];
      lane_fields[s*LANE_BITS + LANE_V         +: 8]  = request[REQ_UV + 16*s + 8 +: 8];
      lane_fields[s*LANE_BITS + LANE_TAP_X     +: 2]  = request[REQ_TAP + 4*s +: 2];
      lane_fields[s*LANE_BITS + LANE_TAP_Y     +: 2]  = request[REQ_TAP + 4*s + 2 +: 2];
      lane_fields[s*LANE_BITS + LANE_COMPARE   +: 3]  = request[REQ_COMPARE +: 3];
      lane_fields[s*LANE_BITS + LANE_PRESENT]         = present[s];
      lane_fields[s*LANE_BITS + LANE_BUS]             = (LINE_READS == 2) & line_set[line_select[s]];
    end
  end

  assign lane_load = {TILES{issue}};

  // ---------------------------------------------------------------------------
  // Tap loads and lane go
  // ---------------------------------------------------------------------------
  logic             issued;
  logic             late;
  logic [TILES-1:0] late_lanes;
  logic [TILES-1:0] late_lanes_next;
  logic             go_first;
  logic             go_second;

  // A two-read request starts its result one cycle late, from the second read
  assign track_valid   = (issue & ~two_read) | second_valid;
  assign track_tag     = second_valid ? second_tag : tag;
  assign track_present = second_valid ? second_present : present;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued          <= 1'b0;
      late_lanes_next <= '0;
      late            <= 1'b0;
      late_lanes      <= '0;
      tap_load        <= '0;
      go_first        <= 1'b0;
      go_second       <= 1'b0;
      lane_go         <= '0;
    end else begin
      issued          <= issue;
      late_lanes_next <= second_lanes;
      late            <= second_valid;
      late_lanes      <= late_lanes_next;
      tap_load        <= ({TILES{issued}} & ~late_lanes_next) | ({TILES{late}} & late_lanes);
      go_first        <= track_valid;
      go_second       <= go_first;
      lane_go         <= {TILES{go_second}};
    end
  end

endmodule
