// ============================================================================
// dss_tb.sv   Birr-DSS top-level self-checking testbench
// ============================================================================

`timescale 1ns / 1ps

module dss_tb;

  import dss_pkg::*;
  import dss_model_pkg::*;
  import dss_bench_pkg::*;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic                  clk = 1'b0;
  logic                  rst_n;
  logic                  hclk = 1'b0;
  logic                  hresetn;
  logic                  req_valid;
  logic                  req_ready;
  logic [REQ_BITS-1:0]   req_data;
  logic                  fill_valid;
  logic                  fill_ready;
  logic [BEAT_BITS-1:0]  fill_data;
  logic [63:0]           fill_desc;
  logic                  hdr_valid;
  logic                  hdr_ready;
  logic [7:0]            hdr_slot;
  logic [31:0]           hdr_data;
  logic                  res_valid;
  logic                  res_ready;
  logic [RES_BITS-1:0]   res_data;
  logic [TAG_BITS-1:0]   res_tag;
  logic                  ahb_sel;
  logic [11:0]           ahb_addr;
  logic [1:0]            ahb_trans;
  logic                  ahb_write;
  logic [2:0]            ahb_size;
  logic [2:0]            ahb_burst;
  logic [3:0]            ahb_prot;
  logic [31:0]           ahb_wdata;
  logic                  ahb_ready;
  logic                  ahb_readyout;
  logic [31:0]           ahb_rdata;
  logic                  ahb_resp;
  logic                  rb_in_valid;
  logic [BEAT_BITS-1:0]  rb_in_data;
  logic                  rb_out_valid;
  logic [BEAT_BITS-1:0]  rb_out_data;
  logic                  scan_en;
  logic                  scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  dss_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_data     (req_data),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_data    (fill_data),
    .fill_desc    (fill_desc),
    .hdr_valid    (hdr_valid),
    .hdr_ready    (hdr_ready),
    .hdr_slot     (hdr_slot),
    .hdr_data     (hdr_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_tag      (res_tag),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_burst    (ahb_burst),
    .ahb_prot     (ahb_prot),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .rb_in_valid  (rb_in_valid),
    .rb_in_data   (rb_in_data),
    .rb_out_valid (rb_out_valid),
    .rb_out_data  (rb_out_data),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // One slave on the bus, so HREADY is its own HREADYOUT
  assign ahb_ready = ahb_readyout;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CONTROL     = 12'h004;
  localparam logic [11:0] ADDR_CLEAR_VALUE = 12'h008;
  localparam logic [11:0] ADDR_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_REQ_COUNT   = 12'h010;
  localparam logic [11:0] ADDR_BLOCK_COUNT = 12'h014;
  localparam logic [31:0] ID_VALUE         = 32'h4453_5301;

  localparam int LATENCY_BOUND = 9;

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  typedef struct packed {
    request_t     data;
    int           idle;
    logic         window;
    logic         has_override;
    logic         record_only;
    logic [255:0] override_value;
    logic [255:0] override_alternate;
  } request_item_t;

  typedef struct packed {
    logic [255:0] value;
    logic [255:0] alternate;
    logic         has_alternate;
    logic [7:0]   care;
    logic [7:0]   present;
    logic [15:0]  tag;
    int           accept_cycle;
    int           id;
    logic         window;
    logic         uncontended;
    logic         two_reads;
  } expected_t;

  typedef struct packed {
    logic [7:0]  slot;
    logic [31:0] data;
    int          idle;
    int unsigned order;
  } header_item_t;

  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    int          idle_after;
  } ahb_item_t;

  typedef struct packed {
    logic [31:0] rdata;
    logic        resp;
    logic        wait_resp;
    int          waits;
  } ahb_result_t;

  typedef enum int { READY_ALWAYS, READY_RANDOM, READY_NEVER } ready_mode_t;
  typedef enum int { RETURN_IDLE, RETURN_RANDOM, RETURN_STREAM, RETURN_PULSES } return_mode_t;

  string        test_name;
  int unsigned  seed;
  real          clk_period_ns;
  real          clk_high_ns;
  real          clk_low_ns;
  real          watchdog_ns;
  bit           verbose;

  dss_random    random;
  dss_random    engine_random;
  dss_random    bus_random;
  dss_reference model;
  dss_stimulus  stimulus;

  int unsigned  error_count;
  int           cycle;
  bit           powered_up;
  bit           core_ready_seen;
  bit           core_in_reset;
  int           last_core_reset_cycle;
  int           reset_end_cycle;
  bit           hold_for_reset;

  // Requests
  request_item_t request_queue [$];
  request_item_t request_current;
  bit            request_offering;
  int            request_idle;
  int            request_offer_cycle;
  int            request_accept_cycle;
  int            request_next_id;
  int unsigned   requests_accepted;
  int            last_two_read_cycle;

  // Results
  expected_t     expected_queue [$];
  int            result_option [int];
  logic [255:0]  result_data [int];
  ready_mode_t   ready_mode;
  int            ready_percent;
  int            last_ready_low_cycle;
  bit            hold_armed;
  logic [255:0]  hold_data;
  logic [15:0]   hold_tag;
  int            head_seen_id;
  int            results_taken;
  int            samples_compared;
  int            results_discarded;
  int            requests_at_reset;
  int            latency_max_all;
  int            latency_max_window;
  int            latency_histogram [16];
  int            latency_max_two_reads;
  int            window_results;
  int            window_first_cycle;
  int            window_last_cycle;
  int            window_samples;
  real           window_start_ns;
  real           window_end_ns;

  // Headers
  header_item_t  header_queue [$];
  header_item_t  header_current;
  bit            header_offering;
  int            header_idle;
  int            header_offer_cycle;
  int unsigned   header_next_sequence;
  int unsigned   headers_accepted_sequence;
  int            header_accept_cycle [256];
  int            hdr_ready_due_cycle;
  int            hdr_ready_due_blocks;
  int            hdr_ready_due_bound;
  int            hdr_ready_back;

  // Fills
  dss_burst      fill_queue [$];
  dss_burst      fill_current;
  bit            fill_offering;
  int            fill_idle;
  int            fill_gap;
  int            fill_offer_cycle;
  int            fill_beat;
  int            fill_beats;
  bit            first_offered;
  bit            first_pending;
  bit            first_offer_normal;
  int            first_offer_cycle;
  logic [31:0]   fill_headers [$];
  bit            burst_open;
  bit            burst_beats_done;
  int            open_slots [$];
  int            bursts_closed;
  int            fill_beats_taken;
  bit            stray_seen;
  bit            core_error_clear;

  // Register block as software sees it
  logic [31:0]   hclk_control;
  logic [31:0]   hclk_clear_value;

  // Return bus
  return_mode_t  return_mode;
  int            return_pulse_gap;
  logic          return_valid_history [4];
  logic          return_open_history  [4];
  logic [511:0]  return_data_history  [4];
  logic [511:0]  return_out_previous;
  bit            return_marker_request;
  bit            return_marker_pending;
  int            return_marker_cycle;
  logic [511:0]  return_marker_data;
  int            return_crossing;
  int            return_beats_checked;
  int            return_open_checked;

  // ---------------------------------------------------------------------------
  // Error reporting
  // ---------------------------------------------------------------------------
  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Interface assertions
  // ---------------------------------------------------------------------------
  bit return_armed;

  property result_held;
    @(posedge clk) disable iff (!rst_n || !powered_up)
      (res_valid && !res_ready) |=> (res_valid && $stable(res_data) && $stable(res_tag));
  endproperty

  property return_valid_delay;
    @(posedge clk) disable iff (!return_armed)
      rb_out_valid == $past(rb_in_valid, 2);
  endproperty

  property return_data_delay;
    @(posedge clk) disable iff (!return_armed)
      $past(rb_in_valid, 2) |-> (rb_out_data == $past(rb_in_data, 2));
  endproperty

  // The core's reset follows rst_n through two clk stages (interface
  // section 9): it enters reset on the second rising edge after rst_n falls
  // and leaves it on the second after rst_n rises. The bench keeps its own
  // copy of those stages, sampled at the same edges. In test mode the bypass
  // cell drives the core reset from rst_n itself.
  logic [1:0] core_reset_stages;

  always @(posedge clk)
    core_reset_stages <= {core_reset_stages[0], rst_n};

  property quiet_in_reset;
    @(posedge clk) disable iff (!powered_up)
      ((scan_mode ? rst_n : core_reset_stages[1]) !== 1'b1) |-> !(req_valid && req_ready) && !(fill_valid && fill_ready) && !(hdr_valid && hdr_ready);
  endproperty

  assert property (result_held)
    else report_error("assertion: res_valid or its data changed before res_ready");
  assert property (return_valid_delay)
    else report_error("assertion: rb_out_valid is not rb_in_valid two edges earlier");
  assert property (return_data_delay)
    else report_error("assertion: rb_out_data is not rb_in_data two edges earlier");
  assert property (quiet_in_reset)
    else report_error("assertion: a port took a transfer while the core was in reset");

  // ---------------------------------------------------------------------------
  // Clock engine
  // ---------------------------------------------------------------------------
  // Every clk-domain input changes at the falling edge, and every output is
  // read there too. A transfer whose valid and ready are both high at a
  // falling edge is taken at the next rising edge, because the readies come
  // from registers.
  bit bench_started;

  always @(negedge clk)
    if (bench_started)
      clock_step();

  task automatic clock_step();
    logic         seen_req_ready;
    logic         seen_fill_ready;
    logic         seen_hdr_ready;
    logic         seen_res_valid;
    logic [255:0] seen_res_data;
    logic [15:0]  seen_res_tag;
    logic         seen_return_valid;
    logic [511:0] seen_return_data;
    bit           in_reset;

    seen_req_ready    = req_ready;
    seen_fill_ready   = fill_ready;
    seen_hdr_ready    = hdr_ready;
    seen_res_valid    = res_valid;
    seen_res_data     = res_data;
    seen_res_tag      = res_tag;
    seen_return_valid = rb_out_valid;
    seen_return_data  = rb_out_data;
    in_reset          = scan_mode ? (rst_n !== 1'b1) : (core_reset_stages[1] !== 1'b1);
    cycle++;

    // Core reset bookkeeping
    if (in_reset && !core_in_reset)
      core_reset_begins();
    if (!in_reset && core_in_reset) begin
      reset_end_cycle = cycle;
      hold_for_reset  = 1'b0;
    end
    core_in_reset = in_reset;
    if (!in_reset && !core_ready_seen &&
        (seen_req_ready === 1'b1 || seen_hdr_ready === 1'b1 || seen_fill_ready === 1'b1)) begin
      core_ready_seen = 1'b1;
      powered_up      = 1'b1;
    end

    return_step(seen_return_valid, seen_return_data);
    result_step(in_reset, seen_res_valid, seen_res_data, seen_res_tag);
    header_step(in_reset, seen_hdr_ready);
    request_step(in_reset, seen_req_ready);
    fill_step(in_reset, seen_fill_ready);

    // A burst is closed once requests are taken again after its last beat
    if (burst_open && burst_beats_done && !fill_offering && seen_req_ready === 1'b1 && !in_reset) begin
      burst_open       = 1'b0;
      burst_beats_done = 1'b0;
      open_slots.delete();
      bursts_closed++;
    end
  endtask

  function automatic void core_reset_begins();
    hdr_ready_due_cycle = -1;
    results_discarded += expected_queue.size();
    requests_at_reset  = request_next_id;
    expected_queue.delete();
    hold_armed   = 1'b0;
    head_seen_id = -1;

    // Bursts cut by the reset leave their slots unknown
    foreach (open_slots[i])
      model.forget_block(open_slots[i]);
    if (fill_offering && fill_beat > 0)
      fill_offering = 1'b0;
    burst_open       = 1'b0;
    burst_beats_done = 1'b0;
    open_slots.delete();
    first_offered    = 1'b0;
    first_pending    = 1'b0;

    // A header write taken just before the reset may not have reached the store
    for (int slot = 0; slot < 256; slot++)
      if (header_accept_cycle[slot] > cycle - 8)
        model.header_known[slot] = 1'b0;

    requests_accepted    = 0;
    model.blocks_written = 0;
    model.short_seen     = 1'b0;
    model.reserved_seen  = 1'b0;
    stray_seen           = 1'b0;
    model.clear_value    = hclk_clear_value[23:0];
    core_error_clear     = hclk_control[0];
    core_ready_seen      = 1'b0;
    last_core_reset_cycle = cycle;
  endfunction

  // ---------------------------------------------------------------------------
  // Return bus
  // ---------------------------------------------------------------------------
  function automatic void return_step(logic seen_valid, logic [511:0] seen_data);
    logic         drive_valid;
    logic [511:0] drive_data;
    int           earlier;
    int           between;

    // Output in this cycle against the input two cycles back. In test mode
    // both data stages load at every edge, and a stage whose gate changed
    // state between the two edges is not checked.
    if (cycle >= 2) begin
      earlier = (cycle - 2) % 4;
      between = (cycle - 1) % 4;
      if (seen_valid !== return_valid_history[earlier])
        report_error($sformatf("rb_out_valid %b, expected %b", seen_valid, return_valid_history[earlier]));
      if (return_valid_history[earlier] === 1'b1) begin
        return_beats_checked++;
        if (seen_data !== return_data_history[earlier])
          report_error("rb_out_data differs from rb_in_data two cycles earlier");
      end else if (return_open_history[earlier] && return_open_history[between]) begin
        return_open_checked++;
        if (seen_data !== return_data_history[earlier])
          report_error("test mode: rb_out_data does not follow rb_in_data of two cycles earlier");
      end else if (cycle >= 3 && !return_open_history[earlier] && !return_open_history[between] &&
                   seen_data !== return_out_previous) begin
        report_error("rb_out_data changed without a valid input beat");
      end
    end
    return_out_previous = seen_data;
    if (cycle >= 4)
      return_armed = 1'b1;

    if (return_marker_pending && seen_valid === 1'b1 && seen_data === return_marker_data) begin
      return_crossing       = cycle - return_marker_cycle;
      return_marker_pending = 1'b0;
    end

    drive_data = engine_random.next512();
    case (return_mode)
      RETURN_RANDOM: drive_valid = engine_random.chance(50);
      RETURN_STREAM: drive_valid = 1'b1;
      RETURN_PULSES: drive_valid = (return_pulse_gap > 0) ? (cycle % return_pulse_gap == 0) : 1'b0;
      default:       drive_valid = 1'b0;
    endcase
    if (return_marker_request) begin
      drive_valid           = 1'b1;
      drive_data            = {16{32'hC0DE_0000 | 32'(cycle & 16'hFFFF)}};
      return_marker_request = 1'b0;
      return_marker_pending = 1'b1;
      return_marker_cycle   = cycle;
      return_marker_data    = drive_data;
    end
    rb_in_valid <= drive_valid;
    rb_in_data  <= drive_data;
    return_valid_history[cycle % 4] = drive_valid;
    return_open_history[cycle % 4]  = (scan_mode === 1'b1);
    return_data_history[cycle % 4]  = drive_data;
  endfunction

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  function automatic bit beat_matches(logic [255:0] data, logic [255:0] expected, logic [7:0] care);
    for (int s = 0; s < 8; s++)
      if (care[s] && data[32 * s +: 32] !== expected[32 * s +: 32])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void result_step(bit in_reset, logic seen_valid, logic [255:0] seen_data, logic [15:0] seen_tag);
    bit        ready;
    expected_t expected;
    int        latency;
    int        present_count;

    case (ready_mode)
      READY_RANDOM: ready = engine_random.chance(ready_percent);
      READY_NEVER:  ready = 1'b0;
      default:      ready = 1'b1;
    endcase

    // The result port is undefined from power-up until the core is in
    // reset, so no result is taken before the first reset has ended.
    if (!powered_up)
      ready = 1'b0;
    res_ready <= ready;
    if (!ready)
      last_ready_low_cycle = cycle;

    // Held beat from the cycle before
    if (hold_armed && !in_reset) begin
      if (seen_valid !== 1'b1)
        report_error("res_valid dropped before res_ready");
      else if (seen_data !== hold_data || seen_tag !== hold_tag)
        report_error("res_data or res_tag changed while waiting for res_ready");
    end
    hold_armed = !in_reset && seen_valid === 1'b1 && !ready;
    hold_data  = seen_data;
    hold_tag   = seen_tag;

    if (in_reset) begin
      if (powered_up && seen_valid === 1'b1 && ready)
        report_error("res_valid high while the core is in reset");
      return;
    end
    if (seen_valid !== 1'b1)
      return;
    if (expected_queue.size() == 0) begin
      if (powered_up)
        report_error($sformatf("result beat with tag %h and no request outstanding", seen_tag));
      return;
    end

    // Latency from acceptance to the first cycle at the head of the port
    expected = expected_queue[0];
    if (head_seen_id != expected.id) begin
      head_seen_id = expected.id;
      latency      = cycle - expected.accept_cycle;
      if (expected.window && latency < 16)
        latency_histogram[latency]++;
      if (verbose)
        $display("latency: request %0d taken in cycle %0d, %0d cycles, two reads %b, uncontended %b",
                 expected.id, expected.accept_cycle, latency, expected.two_reads, expected.uncontended);
      if (expected.uncontended && expected.accept_cycle - 12 > last_ready_low_cycle) begin
        if (latency > latency_max_all)
          latency_max_all = latency;
        if (expected.window && latency > latency_max_window)
          latency_max_window = latency;
        if (latency > LATENCY_BOUND)
          report_error($sformatf("request %0d took %0d cycles to res_valid without contention", expected.id, latency));
      end
      if (expected.two_reads && latency > latency_max_two_reads)
        latency_max_two_reads = latency;
    end
    if (!ready)
      return;

    void'(expected_queue.pop_front());
    results_taken++;
    result_data[expected.id] = seen_data;
    samples_compared += $countones(expected.care);
    if (seen_tag !== expected.tag)
      report_error($sformatf("result tag %h, expected %h (request %0d)", seen_tag, expected.tag, expected.id));
    if (beat_matches(seen_data, expected.value, expected.care)) begin
      result_option[expected.id] = 0;
    end else if (expected.has_alternate && beat_matches(seen_data, expected.alternate, expected.care)) begin
      result_option[expected.id] = 1;
    end else begin
      result_option[expected.id] = -1;
      for (int s = 0; s < 8; s++)
        if (expected.care[s] && seen_data[32 * s +: 32] !== expected.value[32 * s +: 32])
          report_error($sformatf("request %0d tag %h sample %0d: got %h, expected %h",
                                 expected.id, expected.tag, s, seen_data[32 * s +: 32], expected.value[32 * s +: 32]));
    end

    if (expected.window) begin
      present_count = $countones(expected.present);
      if (window_results == 0) begin
        window_first_cycle = cycle;
        window_start_ns    = $realtime;
      end else begin
        window_samples += present_count;
      end
      window_results++;
      window_last_cycle = cycle;
      window_end_ns     = $realtime;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Header writes
  // ---------------------------------------------------------------------------
  function automatic void header_step(bit in_reset, logic seen_ready);
    if (!header_offering) begin
      if (header_idle > 0)
        header_idle--;
      else if (header_queue.size() > 0 && !hold_for_reset) begin
        header_current     = header_queue.pop_front();
        header_offering    = 1'b1;
        header_offer_cycle = cycle;
      end
    end

    // hdr_ready is high again by cycle 2n-6 after the last beat of a burst
    // of n blocks, or by cycle 10 when n is less than 8, unless another
    // first beat has been offered (interface specification, section 7.5)
    if (hdr_ready_due_cycle >= 0) begin
      if (seen_ready === 1'b1) begin
        hdr_ready_back      = cycle - (hdr_ready_due_cycle - hdr_ready_due_bound);
        hdr_ready_due_cycle = -1;
      end else if (cycle >= hdr_ready_due_cycle) begin
        report_error($sformatf("hdr_ready still low in cycle %0d after the last beat of a burst of %0d blocks, bound %0d",
                               hdr_ready_due_bound, hdr_ready_due_blocks, hdr_ready_due_bound));
        hdr_ready_back      = -2;
        hdr_ready_due_cycle = -1;
      end
    end

    // hdr_ready stays low while a first beat waits
    if (first_pending && first_offer_normal && cycle > first_offer_cycle && seen_ready === 1'b1)
      report_error("hdr_ready high while the first beat of a burst waits");

    if (header_offering) begin
      hdr_valid <= 1'b1;
      hdr_slot  <= header_current.slot;
      hdr_data  <= header_current.data;
    end else begin
      hdr_valid <= 1'b0;
      hdr_slot  <= 8'(engine_random.next32());
      hdr_data  <= engine_random.next32();
    end

    if (header_offering && seen_ready === 1'b1) begin
      if (in_reset) begin
        if (powered_up)
          report_error("header write taken while the core is in reset");
      end else begin
        model.write_header(int'(header_current.slot), header_current.data);
        header_accept_cycle[header_current.slot] = cycle;
        headers_accepted_sequence = header_current.order;
        header_offering = 1'b0;
        header_idle     = (header_queue.size() > 0) ? header_queue[0].idle : 0;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------
  function automatic void request_step(bit in_reset, logic seen_ready);
    logic [511:0] filler;
    expected_t expected;
    logic [7:0] care;
    logic [7:0] present;

    if (!request_offering) begin
      if (request_idle > 0)
        request_idle--;
      else if (request_queue.size() > 0 && !hold_for_reset) begin
        request_current     = request_queue.pop_front();
        request_offering    = 1'b1;
        request_offer_cycle = cycle;
      end
    end

    if (request_offering) begin
      req_valid <= 1'b1;
      req_data  <= request_current.data;
    end else begin
      filler     = engine_random.next512();
      req_valid <= 1'b0;
      req_data  <= filler[REQ_BITS-1:0];
    end

    if (!request_offering || seen_ready !== 1'b1)
      return;
    if (in_reset) begin
      if (powered_up)
        report_error("request taken while the core is in reset");
      return;
    end

    // Ordering against fills
    if (first_pending && first_offer_normal && cycle >= first_offer_cycle + 2)
      report_error($sformatf("request taken %0d cycles after a first beat was offered, before that beat",
                             cycle - first_offer_cycle));
    if (burst_open && !burst_beats_done)
      report_error("request taken while a fill burst is open");

    for (int s = 0; s < 8; s++)
      present[s] = request_sample_present(request_current.data, s);
    expected = '0;
    if (request_current.record_only) begin
      expected.care          = '0;
    end else if (request_current.has_override) begin
      expected.value         = request_current.override_value;
      expected.alternate     = request_current.override_alternate;
      expected.has_alternate = 1'b1;
      expected.care          = '1;
    end else begin
      expected.value = model.evaluate(request_current.data, care);
      expected.care  = care;
    end
    expected.present      = present;
    expected.tag          = request_current.data[REQ_TAG +: 16];
    expected.accept_cycle = cycle;
    expected.id           = request_next_id;
    expected.window       = request_current.window;
    expected.two_reads    = request_two_reads(request_current.data);

    // Uncontended: one read, not right behind a two-read request, no
    // back-pressure lately and no older result still waiting
    expected.uncontended = !expected.two_reads && (cycle - last_two_read_cycle > 2) &&
                           (last_ready_low_cycle < cycle - 12) && (last_core_reset_cycle < cycle - 12) &&
                           (expected_queue.size() == 0 || expected_queue[0].accept_cycle >= cycle - 7);
    if (expected.two_reads)
      last_two_read_cycle = cycle;
    expected_queue.push_back(expected);
    request_accept_cycle = cycle;
    request_next_id++;
    requests_accepted++;
    request_offering = 1'b0;
    request_idle     = (request_queue.size() > 0) ? request_queue[0].idle : 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Fill beats
  // ---------------------------------------------------------------------------
  function automatic void first_offer();
    int total;
    int slot;

    // Another first beat lifts the hdr_ready bound of the burst before
    hdr_ready_due_cycle = -1;

    first_offered      = 1'b1;
    first_pending      = 1'b1;
    first_offer_cycle  = cycle;
    first_offer_normal = core_ready_seen && !burst_open;

    // Decode follows the header store as it is now
    fill_headers.delete();
    total = 0;
    for (int i = 0; i < fill_current.count; i++) begin
      slot = (fill_current.header_slot + i) % 256;
      if (!model.header_known[slot])
        report_error($sformatf("bench: burst %s uses header slot %0d, which is not known", fill_current.name, slot));
      fill_headers.push_back(model.header[slot]);
      total += header_length(model.header[slot]);
    end
    fill_beats = burst_beats(fill_current.start_word, total);
    while (fill_current.stream.size() < 16 * fill_beats)
      fill_current.stream.push_back(engine_random.next32());
  endfunction

  function automatic void fill_step(bit in_reset, logic seen_ready);
    logic [511:0] beat;
    int           beats;

    if (!fill_offering) begin
      if (fill_idle > 0)
        fill_idle--;
      else if (fill_queue.size() > 0 && !hold_for_reset && headers_accepted_sequence >= fill_queue[0].header_sequence &&
               (fill_queue[0].race_header || (!header_offering && header_queue.size() == 0))) begin
        fill_current     = fill_queue.pop_front();
        fill_offering    = 1'b1;
        fill_offer_cycle = cycle;
        fill_beat        = 0;
        fill_gap         = 0;
        first_offered    = 1'b0;
        fill_beats       = 1;
        fill_current.accept_cycles.delete();
      end
    end

    if (fill_offering && fill_gap > 0) begin
      fill_gap--;
      fill_valid <= 1'b0;
      fill_data  <= engine_random.next512();
      fill_desc  <= {engine_random.next32(), engine_random.next32()};
      return;
    end

    if (!fill_offering) begin
      fill_valid <= 1'b0;
      fill_data  <= engine_random.next512();
      fill_desc  <= {engine_random.next32(), engine_random.next32()};
      return;
    end

    if (!fill_current.stray && fill_beat == 0 && !first_offered && !in_reset)
      first_offer();

    if (fill_current.stray) begin
      beat = engine_random.next512();
    end else begin
      for (int w = 0; w < 16; w++)
        beat[32 * w +: 32] = (16 * fill_beat + w < fill_current.stream.size()) ?
                             fill_current.stream[16 * fill_beat + w] : engine_random.next32();
    end
    fill_valid <= 1'b1;
    fill_data  <= beat;
    fill_desc  <= fill_current.descriptor(random, !fill_current.stray && fill_beat == 0);

    if (seen_ready !== 1'b1)
      return;
    if (in_reset) begin
      if (powered_up)
        report_error("fill beat taken while the core is in reset");
      return;
    end

    fill_current.accept_cycles.push_back(cycle);
    fill_beats_taken++;
    if (fill_current.stray) begin
      if (!core_error_clear)
        stray_seen = 1'b1;
      fill_offering = 1'b0;
      fill_idle     = (fill_queue.size() > 0) ? fill_queue[0].idle_before : 0;
      return;
    end

    if (fill_beat == 0) begin
      beats = model.apply_burst(fill_current.start_word, fill_current.count, fill_current.block_slot,
                                fill_headers, fill_current.stream);
      if (beats != fill_beats)
        report_error("bench: beat count of the decode differs from the driver's");
      if (core_error_clear) begin
        model.short_seen    = 1'b0;
        model.reserved_seen = 1'b0;
      end
      fill_current.used_headers = fill_headers;
      fill_current.beats        = fill_beats;
      for (int i = 0; i < fill_current.count; i++)
        open_slots.push_back((fill_current.block_slot + i) % 128);
      burst_open       = 1'b1;
      burst_beats_done = 1'b0;
      first_pending    = 1'b0;
    end

    fill_beat++;
    if (fill_beat == fill_beats) begin
      // The beat is taken at E0, and cycle k is seen here in cycle + 1 + k
      if (core_ready_seen) begin
        hdr_ready_due_blocks = fill_current.count;
        hdr_ready_due_bound  = (fill_current.count < 8) ? 10 : 2 * fill_current.count - 6;
        hdr_ready_due_cycle  = cycle + 1 + hdr_ready_due_bound;
        hdr_ready_back       = -1;
      end
      fill_offering    = 1'b0;
      burst_beats_done = 1'b1;
      fill_idle        = (fill_queue.size() > 0) ? fill_queue[0].idle_before : 0;
    end else begin
      fill_gap = fill_current.beat_gap;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------
  // Transfers are pipelined: the address phase of one overlaps the data phase
  // of the one before. Inputs change at the falling edge of hclk. A run with
  // release_reset raises hresetn in the cycle of its first address phase.
  ahb_item_t   ahb_items [$];
  ahb_result_t ahb_results [$];
  bit          ahb_busy;
  bit          ahb_release_reset;
  int          ahb_address_index;
  int          ahb_data_index;
  int          ahb_next_index;
  int          ahb_idle;
  int          ahb_done;
  int          ahb_waits;
  int          ahb_cycles;
  logic        ahb_wait_resp;

  always @(negedge hclk)
    if (bench_started)
      ahb_step();

  function automatic void ahb_step();
    logic        seen_readyout;
    logic        seen_resp;
    logic [31:0] seen_rdata;

    seen_readyout = ahb_readyout;
    seen_resp     = ahb_resp;
    seen_rdata    = ahb_rdata;
    if (!ahb_busy) begin
      ahb_sel   <= bus_random.chance(20);
      ahb_addr  <= 12'(bus_random.next32());
      ahb_trans <= 2'b00;
      ahb_write <= bus_random.chance(50);
      ahb_size  <= 3'd2;
      ahb_wdata <= bus_random.next32();
      return;
    end
    if (ahb_release_reset) begin
      hresetn           = 1'b1;
      ahb_release_reset = 1'b0;
    end

    if (ahb_data_index >= 0)
      ahb_wdata <= ahb_items[ahb_data_index].wdata;
    else
      ahb_wdata <= bus_random.next32();

    if (ahb_address_index < 0 && ahb_next_index < ahb_items.size() && ahb_idle == 0) begin
      ahb_address_index = ahb_next_index;
      ahb_next_index++;
    end else if (ahb_address_index < 0 && ahb_idle > 0) begin
      ahb_idle--;
    end

    if (ahb_address_index >= 0) begin
      ahb_sel   <= 1'b1;
      ahb_addr  <= ahb_items[ahb_address_index].addr;
      ahb_trans <= ahb_items[ahb_address_index].trans;
      ahb_write <= ahb_items[ahb_address_index].write;
      ahb_size  <= ahb_items[ahb_address_index].size;
      ahb_burst <= 3'(bus_random.next32());
      ahb_prot  <= 4'(bus_random.next32());
    end else begin
      ahb_sel   <= bus_random.chance(30);
      ahb_addr  <= 12'(bus_random.next32());
      ahb_trans <= 2'b00;
      ahb_write <= bus_random.chance(50);
      ahb_size  <= 3'd2;
    end

    // Both phases move on at the next edge when HREADYOUT is high now
    if (seen_readyout === 1'b1) begin
      if (ahb_data_index >= 0) begin
        ahb_results[ahb_data_index].rdata     = seen_rdata;
        ahb_results[ahb_data_index].resp      = seen_resp;
        ahb_results[ahb_data_index].wait_resp = ahb_wait_resp;
        ahb_results[ahb_data_index].waits     = ahb_waits;
        ahb_done++;
      end
      ahb_data_index = ahb_address_index;
      if (ahb_address_index >= 0)
        ahb_idle = ahb_items[ahb_address_index].idle_after;
      ahb_address_index = -1;
      ahb_waits         = 0;
      ahb_wait_resp     = 1'b0;
    end else if (ahb_data_index >= 0) begin
      ahb_waits++;
      ahb_wait_resp = seen_resp;
    end

    ahb_cycles++;
    if (ahb_done == ahb_items.size())
      ahb_busy = 1'b0;
    else if (ahb_cycles > 50 * (ahb_items.size() + 2)) begin
      report_error("AHB transfer did not complete");
      ahb_busy = 1'b0;
    end
  endfunction

  // Returns at the rising edge that completes the last transfer
  task automatic ahb_run(input ahb_item_t items [$], output ahb_result_t results [$], input bit release_reset = 1'b0);
    ahb_items.delete();
    ahb_results.delete();
    foreach (items[i]) begin
      ahb_items.push_back(items[i]);
      ahb_results.push_back('0);
    end
    ahb_address_index = -1;
    ahb_data_index    = -1;
    ahb_next_index    = 0;
    ahb_idle          = 0;
    ahb_done          = 0;
    ahb_waits         = 0;
    ahb_cycles        = 0;
    ahb_wait_resp     = 1'b0;
    ahb_release_reset = release_reset;
    ahb_busy          = 1'b1;
    while (ahb_busy)
      @(posedge hclk);
    results = ahb_results;
  endtask

  function automatic ahb_item_t ahb_item(logic write, logic [11:0] addr, logic [31:0] wdata = 32'd0,
                                         int idle_after = 0, logic [2:0] size = 3'd2);
    ahb_item_t item;
    item.write      = write;
    item.addr       = addr;
    item.wdata      = wdata;
    item.size       = size;
    item.trans      = 2'b10;
    item.idle_after = idle_after;
    return item;
  endfunction

  // Expected OKAY with zero wait states
  function automatic void check_okay(ahb_result_t result, string what);
    if (result.resp !== 1'b0)
      report_error($sformatf("%s: ERROR response where OKAY was expected", what));
    else if (result.waits != 0)
      report_error($sformatf("%s: %0d wait states on an OKAY response", what, result.waits));
  endfunction

  // Expected two-cycle ERROR
  function automatic void check_error(ahb_result_t result, string what);
    if (result.resp !== 1'b1 || result.waits != 1 || result.wait_resp !== 1'b1)
      report_error($sformatf("%s: expected a two-cycle ERROR, got resp %b after %0d waits", what, result.resp, result.waits));
  endfunction

  function automatic logic [31:0] expected_register(logic [11:0] addr);
    case (addr)
      ADDR_ID:          return ID_VALUE;
      ADDR_CONTROL:     return {31'd0, hclk_control[0]};
      ADDR_CLEAR_VALUE: return {8'd0, hclk_clear_value[23:0]};
      ADDR_STATUS:      return {28'd0, stray_seen, model.short_seen, model.reserved_seen,
                                stray_seen | model.short_seen | model.reserved_seen};
      ADDR_REQ_COUNT:   return requests_accepted;
      ADDR_BLOCK_COUNT: return 32'(model.blocks_written);
      default:          return 32'd0;
    endcase
  endfunction

  task automatic register_read(logic [11:0] addr, output logic [31:0] data, output ahb_result_t result);
    ahb_item_t   items [$];
    ahb_result_t results [$];
    items.push_back(ahb_item(1'b0, addr));
    ahb_run(items, results);
    result = results[0];
    data   = results[0].rdata;
  endtask

  task automatic register_write_raw(logic [11:0] addr, logic [31:0] data, output ahb_result_t result);
    ahb_item_t   items [$];
    ahb_result_t results [$];
    items.push_back(ahb_item(1'b1, addr, data));
    ahb_run(items, results);
    result = results[0];
    if (results[0].resp === 1'b0)
      note_register_write(addr, data);
  endtask

  function automatic void note_register_write(logic [11:0] addr, logic [31:0] data);
    if (addr == ADDR_CONTROL)
      hclk_control = {31'd0, data[0]};
    if (addr == ADDR_CLEAR_VALUE)
      hclk_clear_value = {8'd0, data[23:0]};
  endfunction

  task automatic check_register(logic [11:0] addr, string name);
    logic [31:0] data;
    ahb_result_t result;
    register_read(addr, data, result);
    check_okay(result, $sformatf("read %s", name));
    if (result.resp === 1'b0 && data !== expected_register(addr))
      report_error($sformatf("%s reads %h, expected %h", name, data, expected_register(addr)));
  endtask

  task automatic write_register(logic [11:0] addr, logic [31:0] data, string name);
    ahb_result_t result;
    register_write_raw(addr, data, result);
    check_okay(result, $sformatf("write %s", name));
  endtask

  // Core copies follow a write within a few tens of clk cycles
  task automatic set_clear_value(logic [23:0] value);
    write_register(ADDR_CLEAR_VALUE, {8'd0, value}, "CLEAR_VALUE");
    wait_hclk(24);
    model.clear_value = value;
  endtask

  task automatic set_control(logic [31:0] value);
    write_register(ADDR_CONTROL, value, "CONTROL");
    wait_hclk(24);
    core_error_clear = value[0];
    if (value[0]) begin
      model.short_seen    = 1'b0;
      model.reserved_seen = 1'b0;
      stray_seen          = 1'b0;
    end
  endtask

  // Snapshots are no older than 16 hclk cycles once traffic has stopped
  task automatic check_core_registers();
    wait_idle();
    wait_hclk(40);
    check_register(ADDR_STATUS, "STATUS");
    check_register(ADDR_REQ_COUNT, "REQ_COUNT");
    check_register(ADDR_BLOCK_COUNT, "BLOCK_COUNT");
  endtask

  // ---------------------------------------------------------------------------
  // Waiting
  // ---------------------------------------------------------------------------
  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  function automatic bit bench_idle();
    return request_queue.size() == 0 && !request_offering &&
           header_queue.size() == 0 && !header_offering &&
           fill_queue.size() == 0 && !fill_offering &&
           expected_queue.size() == 0 && !burst_open;
  endfunction

  task automatic wait_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (!bench_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("traffic did not drain: %0d requests, %0d results, %0d bursts, burst open %b",
                               request_queue.size() + request_offering, expected_queue.size(),
                               fill_queue.size() + fill_offering, burst_open));
        return;
      end
    end
  endtask

  task automatic wait_fills_taken(int limit = 20000);
    int waited;
    waited = 0;
    while (fill_queue.size() > 0 || fill_offering || header_queue.size() > 0 || header_offering) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        report_error("fill bursts were not taken");
        return;
      end
    end
  endtask

  task automatic wait_core_ready(int limit = 2000);
    int waited;
    waited = 0;
    while (!core_ready_seen) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        report_error("the core did not become ready after reset");
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // rst_n falls a little after a rising edge, away from both edges
  task automatic core_reset_assert(real offset_ns = 0.1);
    @(posedge clk);
    #(offset_ns);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(0.2);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset_assert();
    @(negedge hclk);
    hresetn          = 1'b0;
    hclk_control     = 32'd0;
    hclk_clear_value = 32'd0;
  endtask

  task automatic fabric_reset_release();
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic power_up(bit core_first);
    rst_n   = 1'b0;
    hresetn = 1'b0;
    wait_clk(6);
    wait_hclk(3);
    if (core_first) begin
      #(0.37);
      rst_n = 1'b1;
      wait_hclk(4);
      fabric_reset_release();
    end else begin
      fabric_reset_release();
      wait_hclk(4);
      #(0.37);
      rst_n = 1'b1;
    end
    wait_core_ready();
    wait_clk(2);
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  task automatic queue_request(request_t data, int idle = 0, bit window = 1'b0);
    request_item_t item;
    item              = '0;
    item.data         = data;
    item.idle         = idle;
    item.window       = window;
    request_queue.push_back(item);
  endtask

  task automatic queue_request_either(request_t data, logic [255:0] value, logic [255:0] alternate);
    request_item_t item;
    item                    = '0;
    item.data               = data;
    item.has_override       = 1'b1;
    item.override_value     = value;
    item.override_alternate = alternate;
    request_queue.push_back(item);
  endtask

  function automatic int unsigned queue_header(int slot, logic [31:0] data, int idle = 0);
    header_item_t item;
    header_next_sequence++;
    item.slot     = 8'(slot);
    item.data     = data;
    item.idle     = idle;
    item.order    = header_next_sequence;
    header_queue.push_back(item);
    return header_next_sequence;
  endfunction

  // Headers of a burst are written ahead of its first beat
  task automatic queue_burst(dss_burst burst, bit write_headers = 1'b1);
    int unsigned last_order;
    last_order = header_next_sequence;
    if (write_headers)
      for (int i = 0; i < burst.count; i++)
        last_order = queue_header((burst.header_slot + i) % 256, burst.headers[i]);
    burst.header_sequence = last_order;
    fill_queue.push_back(burst);
  endtask

  task automatic queue_stray(int idle = 0);
    dss_burst burst;
    burst                 = new("stray");
    burst.stray           = 1'b1;
    burst.count           = 1;
    burst.idle_before     = idle;
    burst.header_sequence = header_next_sequence;
    fill_queue.push_back(burst);
  endtask

  function automatic logic [15:0] next_tag();
    return 16'(request_next_id + request_queue.size() + (request_offering ? 1 : 0));
  endfunction

  task automatic queue_sweep(int block_slot);
    for (int index = 0; index < 8; index++)
      queue_request(stimulus.sweep_request(next_tag(), block_slot, index));
  endtask

  task automatic sweep_burst(dss_burst burst);
    for (int i = 0; i < burst.count; i++)
      queue_sweep((burst.block_slot + i) % 128);
  endtask

  // ---------------------------------------------------------------------------
  // Clear value probe
  // ---------------------------------------------------------------------------
  // Fills one clear block, then asks with an equal compare against each of two
  // candidate values. Returns 0 or 1 for the value the core holds, -1 for neither.
  task automatic probe_clear_value(int block_slot, int header_slot, logic [23:0] first, logic [23:0] second,
                                   output int held);
    logic [2:0]    widths [8];
    logic [31:0]   headers [$];
    dss_burst      burst;
    request_t      request;
    logic [255:0]  value_first;
    logic [255:0]  value_second;
    int            id_first;
    int            id_second;
    block_pixels_t pixels;

    for (int r = 0; r < 8; r++)
      widths[r] = 3'(random.range(0, 7));
    headers.push_back(make_header(MODE_CLEAR, 0, widths));
    burst = stimulus.make_burst("clear probe", random.range(0, 15), header_slot, block_slot, headers);
    queue_burst(burst);
    wait_idle();

    for (int probe = 0; probe < 2; probe++) begin
      request = stimulus.probe_request(next_tag(), block_slot, (probe == 0) ? first : second);
      // Held value first: all ones for the probe of that value, zeros for the other
      value_first  = (probe == 0) ? {8{32'h3F80_0000}} : '0;
      value_second = (probe == 0) ? '0 : {8{32'h3F80_0000}};
      if (first == second)
        value_second = value_first;
      if (probe == 0)
        id_first = int'(next_tag());
      else
        id_second = int'(next_tag());
      queue_request_either(request, value_first, value_second);
    end
    wait_idle();

    held = -1;
    if (result_option.exists(id_first) && result_option.exists(id_second) &&
        result_option[id_first] == result_option[id_second] && result_option[id_first] >= 0)
      held = result_option[id_first];

    // Bring the model in line with what the core holds
    if (held >= 0) begin
      model.clear_value = (held == 0) ? first : second;
      for (int i = 0; i < 64; i++)
        pixels[24 * i +: 24] = model.clear_value;
      model.write_block(block_slot, pixels);
    end else begin
      model.forget_block(block_slot);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Clear value split in a burst
  // ---------------------------------------------------------------------------
  // Probes every clear and reserved block of a finished burst for the old and
  // the new clear value in all its pixels. The blocks take their stream
  // pointers in order and the core's copy changes once, so old values may
  // only come before new ones. Returns the first block that holds the new
  // value, or the block count when none does.
  task automatic probe_clear_split(dss_burst burst, pixel_t old_value, pixel_t new_value,
                                   output int first_new, output int olds, output int news);
    int clear_blocks [$];
    int first_ids [$];
    int option;
    int held;
    int slot;

    foreach (burst.used_headers[i]) begin
      if (!clear_mode(burst.used_headers[i]))
        continue;
      slot = (burst.block_slot + i) % 128;
      clear_blocks.push_back(i);
      first_ids.push_back(next_id());
      for (int q = 0; q < 4; q++)
        queue_line_either(4 * slot + q, block_line(clear_pixels(old_value), q % 2, q / 2),
                          block_line(clear_pixels(new_value), q % 2, q / 2));
    end
    wait_idle();

    first_new = burst.used_headers.size();
    olds      = 0;
    news      = 0;
    foreach (clear_blocks[k]) begin
      held = -2;
      for (int j = 0; j < 16; j++) begin
        option = result_option.exists(first_ids[k] + j) ? result_option[first_ids[k] + j] : -1;
        held   = (held == -2 || held == option) ? option : -1;
      end
      if (held < 0) begin
        report_error($sformatf("burst %s block %0d holds neither the old nor the new clear value in every pixel",
                               burst.name, clear_blocks[k]));
      end else if (held == 0) begin
        olds++;
        if (first_new < clear_blocks[k])
          report_error($sformatf("burst %s block %0d holds the old clear value after block %0d took the new one",
                                 burst.name, clear_blocks[k], first_new));
      end else begin
        news++;
        if (first_new > clear_blocks[k])
          first_new = clear_blocks[k];
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Old-or-new line probe
  // ---------------------------------------------------------------------------
  // Four requests on one line, u = v = 0 and an equal compare. Samples 0-3
  // test four texels against the old line and samples 4-7 the same texels
  // against the new one, so each beat tells old, new or neither.
  task automatic queue_line_either(int line, line_t old_line, line_t new_line);
    request_t     request;
    logic [255:0] value_old;
    logic [255:0] value_new;
    logic [31:0]  reference;
    logic [1:0]   tap_x;
    logic [1:0]   tap_y;
    int           texel;

    for (int part = 0; part < 4; part++) begin
      request = '0;
      request = request_set_lines(request, next_tag(), CMP_EQUAL, 9'(line), 1'b1, 9'(line), 1'b1);
      for (int s = 0; s < 8; s++) begin
        texel     = 4 * part + s % 4;
        tap_x     = 2'(texel % 4);
        tap_y     = 2'(texel / 4);
        reference = stimulus.reference_exact(line_texel((s < 4) ? old_line : new_line, texel % 4, texel / 4));
        request   = request_set_sample(request, s, 1'b1, s / 4, reference, 8'd0, 8'd0, tap_x, tap_y);
        value_old[32 * s +: 32] = sample_line(reference, CMP_EQUAL, 8'd0, 8'd0, tap_x, tap_y, old_line);
        value_new[32 * s +: 32] = sample_line(reference, CMP_EQUAL, 8'd0, 8'd0, tap_x, tap_y, new_line);
      end
      queue_request_either(request, value_old, value_new);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Line readback
  // ---------------------------------------------------------------------------
  // Recovers every texel of the given lines by successive approximation, one
  // bit a round from bit 23 down, with a less-equal compare at u = v = 0. A
  // request covers four texels of each of two lines.
  function automatic int next_id();
    return request_next_id + request_queue.size() + (request_offering ? 1 : 0);
  endfunction

  task automatic read_texels(int lines [$], output pixel_t texels [$]);
    request_t      request;
    request_item_t item;
    int            ids [$];
    int            pair [2];
    int            texel;
    logic [255:0]  data;

    texels.delete();
    for (int i = 0; i < 16 * lines.size(); i++)
      texels.push_back('0);

    for (int b = 23; b >= 0; b--) begin
      ids.delete();
      for (int l = 0; l < lines.size(); l += 2) begin
        pair[0] = l;
        pair[1] = (l + 1 < lines.size()) ? l + 1 : l;
        for (int part = 0; part < 4; part++) begin
          request = '0;
          request = request_set_lines(request, 16'(next_id()), CMP_LESS_EQUAL,
                                      9'(lines[pair[0]]), 1'b1, 9'(lines[pair[1]]), 1'b1);
          for (int s = 0; s < 8; s++) begin
            texel   = 4 * part + s % 4;
            request = request_set_sample(request, s, 1'b1, s / 4,
                                         stimulus.reference_exact(texels[16 * pair[s / 4] + texel] | (24'd1 << b)),
                                         8'd0, 8'd0, 2'(texel % 4), 2'(texel / 4));
          end
          ids.push_back(next_id());
          item             = '0;
          item.data        = request;
          item.record_only = 1'b1;
          request_queue.push_back(item);
        end
      end
      wait_idle();

      foreach (ids[k]) begin
        pair[0] = 2 * (k / 4);
        pair[1] = (pair[0] + 1 < lines.size()) ? pair[0] + 1 : pair[0];
        if (!result_data.exists(ids[k])) begin
          report_error($sformatf("readback request %0d has no result", ids[k]));
          continue;
        end
        data = result_data[ids[k]];
        for (int s = 0; s < 8; s++) begin
          texel = 4 * (k % 4) + s % 4;
          if (data[32 * s +: 32] === 32'h3F80_0000)
            texels[16 * pair[s / 4] + texel] |= 24'd1 << b;
          else if (data[32 * s +: 32] !== 32'h0000_0000)
            report_error($sformatf("readback request %0d sample %0d: %h is neither 0.0 nor 1.0", ids[k], s, data[32 * s +: 32]));
        end
      end
    end
  endtask

  // Pixel (row, column) of block b of a readback that holds whole blocks
  function automatic pixel_t readback_pixel(pixel_t texels [$], int b, int row, int column);
    return texels[16 * (4 * b + column / 4 + 2 * (row / 4)) + 4 * (row % 4) + column % 4];
  endfunction

  // ---------------------------------------------------------------------------
  // Model self-test
  // ---------------------------------------------------------------------------
  function automatic void expect_model(logic [31:0] got, logic [31:0] expected, string what);
    if (got !== expected)
      report_error($sformatf("model self-test %s: %h, expected %h", what, got, expected));
  endfunction

  function automatic void model_self_test();
    logic [2:0]    widths [8];
    logic [31:0]   header;
    payload_t      payload;
    block_t        block;
    line_t         line;
    block_pixels_t pixels;

    // UNORM24 conversion
    expect_model(32'(unorm24(32'h3F00_0000)), 32'h80_0000, "0.5");
    expect_model(32'(unorm24(32'h3F80_0000)), 32'hFF_FFFF, "1.0");
    expect_model(32'(unorm24(32'h3300_0001)), 32'h00_0001, "smallest value giving 1");
    expect_model(32'(unorm24(32'h3300_0000)), 32'h00_0000, "2^-25");
    expect_model(32'(unorm24(32'h3F7F_FFFF)), 32'hFF_FFFE, "largest below 1.0");
    expect_model(32'(unorm24(32'h3EFF_FFFF)), 32'h7F_FFFF, "below the 0.5 tie");
    expect_model(32'(unorm24(32'h3F00_0001)), 32'h80_0000, "above the 0.5 tie");
    expect_model(32'(unorm24(32'h3E80_0000)), 32'h40_0000, "0.25");
    expect_model(32'(unorm24(32'h3F40_0000)), 32'hBF_FFFF, "0.75");
    expect_model(32'(unorm24(32'h7FC0_0000)), 32'h00_0000, "NaN");
    expect_model(32'(unorm24(32'hBF80_0000)), 32'h00_0000, "-1.0");
    expect_model(32'(unorm24(32'h8000_0000)), 32'h00_0000, "-0.0");
    expect_model(32'(unorm24(32'h7F80_0000)), 32'hFF_FFFF, "+inf");
    expect_model(32'(unorm24(32'h4000_0000)), 32'hFF_FFFF, "2.0");
    expect_model(32'(unorm24(32'h007F_FFFF)), 32'h00_0000, "largest denormal");

    // Weights as FP32
    expect_model(weight_to_fp32(0), 32'h0000_0000, "weight 0");
    expect_model(weight_to_fp32(65536), 32'h3F80_0000, "weight 65536");
    expect_model(weight_to_fp32(32768), 32'h3F00_0000, "weight 32768");
    expect_model(weight_to_fp32(1), 32'h3780_0000, "weight 1");
    expect_model(weight_to_fp32(49152), 32'h3F40_0000, "weight 49152");

    // One sample: texel (1,0) differs, u = 128, v = 64, equal compare at 0.5
    for (int i = 0; i < 16; i++)
      line[24 * i +: 24] = 24'h80_0000;
    line[24 +: 24] = 24'h12_3456;
    expect_model(sample_line(32'h3F00_0000, CMP_EQUAL, 8'd128, 8'd64, 2'd0, 2'd0, line), 32'h3F20_0000, "sample 0.625");
    expect_model(sample_line(32'h3F00_0000, CMP_EQUAL, 8'd128, 8'd64, 2'd3, 2'd3, line), 32'h3F80_0000, "edge taps");
    expect_model(sample_line(32'h3F00_0000, CMP_NEVER, 8'd0, 8'd0, 2'd0, 2'd0, line), 32'h0000_0000, "never");

    // Delta block: base 0x10, row 0 width 2 with deltas +1, -1, -2
    for (int r = 0; r < 8; r++)
      widths[r] = 3'd0;
    widths[0] = 3'd1;
    header    = make_header(MODE_DELTA, 3, widths);
    payload   = '0;
    payload[31:0] = 32'h2D00_0010;
    block = decode_block(header, payload, 24'h0);
    expect_model(32'(block.pixels[0 +: 24]), 32'h11, "pixel (0,0)");
    expect_model(32'(block.pixels[24 +: 24]), 32'h10, "pixel (0,1)");
    expect_model(32'(block.pixels[48 +: 24]), 32'h0E, "pixel (0,2)");
    expect_model(32'(block.pixels[24 * 7 +: 24]), 32'h0E, "pixel (0,7)");
    expect_model(32'(block.pixels[24 * 8 +: 24]), 32'h11, "pixel (1,0)");
    expect_model(32'(block.pixels[24 * 63 +: 24]), 32'h11, "pixel (7,7)");
    expect_model(32'(block.short_block), 32'd0, "not short");

    // Width 6 cut by a one-word length: delta 1 keeps only its two low bits
    widths[0] = 3'd3;
    header    = make_header(MODE_DELTA, 1, widths);
    payload   = '0;
    payload[63:0] = 64'hFFFF_FFFF_C000_0100;
    block = decode_block(header, payload, 24'h0);
    expect_model(32'(block.pixels[0 +: 24]), 32'h100, "short pixel (0,0)");
    expect_model(32'(block.pixels[24 +: 24]), 32'h103, "short pixel (0,1)");
    expect_model(32'(block.pixels[24 * 9 +: 24]), 32'h100, "short pixel (1,1)");
    expect_model(32'(block.short_block), 32'd1, "short flag");

    // Width 24 wraps modulo 2^24
    widths[0] = 3'd7;
    header    = make_header(MODE_DELTA, 8, widths);
    payload   = '0;
    payload[47:24] = 24'hFF_FFFF;
    block = decode_block(header, payload, 24'h0);
    expect_model(32'(block.pixels[0 +: 24]), 32'hFF_FFFF, "wrap pixel (0,0)");

    // Zero length, clear and reserved
    header = make_header(MODE_DELTA, 0, widths);
    block  = decode_block(header, {64{32'hFFFF_FFFF}}, 24'h0);
    expect_model(32'(block.pixels[24 * 20 +: 24]), 32'h0, "zero-length pixel");
    expect_model(32'(block.short_block), 32'd1, "zero-length short");
    header = make_header(2'd2, 5, widths);
    block  = decode_block(header, '0, 24'hABCDEF);
    expect_model(32'(block.pixels[24 * 40 +: 24]), 32'hAB_CDEF, "reserved pixel");
    expect_model(32'(block.reserved_mode), 32'd1, "reserved flag");

    // Quadrant placement: pixel (row 5, column 6) is (2,1) of quadrant (1,1)
    pixels = '0;
    pixels[24 * (8 * 5 + 6) +: 24] = 24'h5A5A5A;
    line = block_line(pixels, 1, 1);
    expect_model(32'(line[24 * 6 +: 24]), 32'h5A_5A5A, "quadrant placement");

    // Beats of a burst
    expect_model(32'(burst_beats(0, 0)), 32'd1, "beats 0+0");
    expect_model(32'(burst_beats(15, 1)), 32'd1, "beats 15+1");
    expect_model(32'(burst_beats(15, 2)), 32'd2, "beats 15+2");
    expect_model(32'(burst_beats(8, 64)), 32'd5, "beats 8+64");
    expect_model(32'(burst_beats(0, 32)), 32'd2, "beats 0+32");

    // Reference helper reaches every texel
    expect_model(32'(unorm24(stimulus.reference_exact(24'hFF_FFFE))), 32'hFF_FFFE, "reference for FFFFFE");
    expect_model(32'(unorm24(stimulus.reference_exact(24'h80_0001))), 32'h80_0001, "reference for 800001");
    expect_model(32'(unorm24(stimulus.reference_exact(24'h00_0003))), 32'h00_0003, "reference for 3");
  endfunction

  // ===========================================================================
  // Runs
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // workload
  // ---------------------------------------------------------------------------
  function automatic real burst_fill_rate(dss_burst burst, int skip);
    int end_beat [$];
    int pointer;
    int first_beat;
    int last_beat;
    int blocks;
    pointer = burst.start_word;
    foreach (burst.used_headers[i]) begin
      pointer += header_length(burst.used_headers[i]);
      end_beat.push_back((pointer - 1) / 16);
    end
    first_beat = skip;
    last_beat  = burst.beats - 1 - skip;
    if (burst.accept_cycles.size() != burst.beats || last_beat <= first_beat)
      return 0.0;
    blocks = 0;
    foreach (end_beat[i])
      if (end_beat[i] > first_beat && end_beat[i] <= last_beat)
        blocks++;
    return real'(blocks) / real'(burst.accept_cycles[last_beat] - burst.accept_cycles[first_beat]);
  endfunction

  task automatic run_workload();
    dss_burst    bursts [$];
    logic [31:0] headers [$];
    logic [2:0]  zero_widths [8];
    real         rate;
    real         fill_rate;
    logic [31:0] data;
    ahb_result_t result;
    bit          sampling_done;

    power_up(1'b0);
    return_mode = RETURN_RANDOM;
    set_clear_value(24'h6B_2C19);

    // Fills: 16-word blocks, 32-word blocks from word 8, mixed 20 and 12
    headers.delete();
    for (int i = 0; i < 48; i++)
      headers.push_back(stimulus.delta_header(16, 16));
    bursts.push_back(stimulus.make_burst("16-word", 0, 0, 0, headers));
    headers.delete();
    for (int i = 0; i < 32; i++)
      headers.push_back(stimulus.delta_header(32, 32));
    bursts.push_back(stimulus.make_burst("32-word", 8, 48, 48, headers));
    for (int r = 0; r < 8; r++)
      zero_widths[r] = 3'd0;
    headers.delete();
    for (int i = 0; i < 48; i++)
      headers.push_back((i % 9 == 4) ? make_header(MODE_CLEAR, (i % 2) ? 12 : 20, zero_widths)
                                     : stimulus.delta_header((i % 2) ? 12 : 20, (i % 2) ? 12 : 20));
    bursts.push_back(stimulus.make_burst("20/12-word", 5, 80, 80, headers));
    foreach (bursts[i])
      queue_burst(bursts[i]);
    wait_idle();

    fill_rate = 1.0;
    foreach (bursts[i]) begin
      rate = burst_fill_rate(bursts[i], 4);
      if (verbose)
        for (int beat = 1; beat < bursts[i].accept_cycles.size() && beat < 24; beat++)
          $display("  %s beat %0d taken %0d cycles after the one before", bursts[i].name, beat,
                   bursts[i].accept_cycles[beat] - bursts[i].accept_cycles[beat - 1]);
      $display("fill rate of the %s burst: %0.3f blocks per cycle", bursts[i].name, rate);
      if (rate < fill_rate)
        fill_rate = rate;
    end

    // Steady sampling, with register reads and return-bus traffic alongside
    ready_mode = READY_ALWAYS;
    for (int i = 0; i < 40; i++)
      queue_request(stimulus.random_request(next_tag(), 1'b1, 1'b1));
    for (int i = 0; i < 700; i++)
      queue_request(stimulus.random_request(next_tag(), 1'b1, 1'b1), 0, 1'b1);
    for (int i = 0; i < 20; i++)
      queue_request(stimulus.random_request(next_tag(), 1'b1, 1'b1));
    sampling_done = 1'b0;
    fork
      begin
        wait_idle();
        sampling_done = 1'b1;
      end
      begin
        wait_clk(100);
        return_marker_request = 1'b1;
        while (!sampling_done) begin
          register_read(ADDR_REQ_COUNT, data, result);
          check_okay(result, "REQ_COUNT during sampling");
          register_read(ADDR_STATUS, data, result);
          check_okay(result, "STATUS during sampling");
          wait_hclk(6);
        end
      end
    join

    // Back-pressure and two-read requests after the window
    ready_mode    = READY_RANDOM;
    ready_percent = 60;
    for (int i = 0; i < 60; i++)
      queue_request(stimulus.random_request(next_tag(), 1'b0, 1'b0));
    wait_clk(20);
    ready_mode = READY_ALWAYS;
    wait_idle();

    // Every texel of the three bursts, each against the model with an equal compare
    foreach (bursts[i])
      sweep_burst(bursts[i]);
    wait_idle();
    return_mode = RETURN_IDLE;
    check_core_registers();

    if (window_results < 2) begin
      report_error("the sampling window saw no results");
    end else begin
      $display("FIGURE samples_per_cycle %0.3f", real'(window_samples) / real'(window_last_cycle - window_first_cycle));
    end
    $display("FIGURE line_reads %0d", LINE_READS);
    $display("FIGURE fill_blocks_per_cycle %0.3f", fill_rate);
    $display("FIGURE latency_cycles %0d", latency_max_window);
    for (int i = 0; i < 16; i++)
      if (latency_histogram[i] > 0)
        $display("window latency %0d cycles: %0d requests", i, latency_histogram[i]);
    if (return_crossing < 0)
      report_error("the return-bus marker beat never came out");
    else
      $display("FIGURE crossing_cycles %0d", return_crossing);
    $display("workload: %0d requests, %0d results compared with %0d of %0d samples, %0d fill beats, %0d blocks, %0d return-bus beats",
             request_next_id, results_taken, samples_compared, 8 * results_taken, fill_beats_taken,
             model.blocks_written, return_beats_checked);
    $display("FIGURE workload_start_ns %0.3f", window_start_ns);
    $display("FIGURE workload_end_ns %0.3f", window_end_ns);
  endtask

  // ---------------------------------------------------------------------------
  // random
  // ---------------------------------------------------------------------------
  task automatic run_random();
    dss_burst    burst;
    logic [31:0] header;
    bit          full;
    int          idle;
    int          gap;
    int          slot;
    int          requests;
    int          start;
    int          count;

    power_up(random.chance(50));
    return_mode = RETURN_RANDOM;
    set_clear_value(24'(random.next32()));
    burst = stimulus.random_burst("initial", 24, random.range(0, 255), 0);
    queue_burst(burst);
    wait_idle();

    for (int round = 0; round < 30; round++) begin
      ready_mode    = random.chance(30) ? READY_ALWAYS : READY_RANDOM;
      ready_percent = random.range(25, 95);
      requests      = random.range(20, 60);
      for (int i = 0; i < requests; i++) begin
        full = random.chance(20);
        idle = random.range(-12, 4);
        queue_request(stimulus.random_request(next_tag(), 1'b0, full), (idle < 0) ? 0 : idle);
      end

      // Fills land among the requests and rewrite lines that they read
      if (random.chance(65)) begin
        wait_clk(random.range(0, requests));
        count = random.range(1, 6);
        start = random.range(0, 127);
        burst = stimulus.random_burst($sformatf("round %0d", round), count, random.range(0, 255), start);
        gap            = random.range(-5, 2);
        burst.beat_gap = (gap < 0) ? 0 : gap;
        queue_burst(burst);
      end
      if (random.chance(20)) begin
        slot   = random.range(0, 255);
        header = stimulus.random_header();
        idle   = random.range(0, 3);
        void'(queue_header(slot, header, idle));
      end
      if (random.chance(10))
        queue_stray(random.range(0, 3));
      wait_clk(random.range(10, 80));
    end
    ready_mode = READY_ALWAYS;
    wait_idle();
    return_mode = RETURN_IDLE;
    check_core_registers();
  endtask

  // ---------------------------------------------------------------------------
  // fill_edges
  // ---------------------------------------------------------------------------
  task automatic fill_and_sweep(dss_burst burst);
    queue_burst(burst);
    wait_fills_taken();
    wait_idle();
    sweep_burst(burst);
    wait_idle();
  endtask

  task automatic run_fill_edges();
    logic [31:0] headers [$];
    logic [2:0]  widths [8];
    logic [2:0]  zero_widths [8];
    dss_burst    burst;
    int          close_wait;

    power_up(1'b1);
    ready_mode = READY_ALWAYS;
    set_clear_value(24'h80_0000);
    for (int r = 0; r < 8; r++)
      zero_widths[r] = 3'd0;

    // 32-word blocks from word 8 (R4)
    headers.delete();
    for (int i = 0; i < 6; i++)
      headers.push_back(stimulus.delta_header(32, 32));
    fill_and_sweep(stimulus.make_burst("32-word from word 8", 8, 0, 0, headers));

    // Base in the last word of a beat, bits 480 to 503
    headers.delete();
    headers.push_back(stimulus.delta_header(15, 15));
    headers.push_back(stimulus.delta_header(20));
    headers.push_back(stimulus.delta_header(12));
    fill_and_sweep(stimulus.make_burst("base at word 15", 0, 8, 6, headers));
    headers.delete();
    headers.push_back(stimulus.delta_header(9));
    headers.push_back(stimulus.delta_header(30));
    fill_and_sweep(stimulus.make_burst("first base at word 15", 15, 11, 9, headers));

    // 16-word bursts and mixed 20 and 12-word bursts (R6)
    headers.delete();
    for (int i = 0; i < 8; i++)
      headers.push_back(stimulus.delta_header(16, 16));
    fill_and_sweep(stimulus.make_burst("16-word", 0, 13, 11, headers));
    headers.delete();
    for (int i = 0; i < 8; i++)
      headers.push_back(stimulus.delta_header((i % 2) ? 12 : 20, (i % 2) ? 12 : 20));
    fill_and_sweep(stimulus.make_burst("20/12-word", 3, 21, 19, headers));

    // First block with a row across beats 0 and 1 (R7)
    for (int r = 0; r < 8; r++)
      widths[r] = 3'd7;
    headers.delete();
    headers.push_back(make_header(MODE_DELTA, 49, widths));
    headers.push_back(stimulus.delta_header(10));
    fill_and_sweep(stimulus.make_burst("row across beats", 12, 29, 27, headers));
    for (int r = 0; r < 8; r++)
      widths[r] = 3'd4;
    headers.delete();
    headers.push_back(make_header(MODE_DELTA, 17, widths));
    fill_and_sweep(stimulus.make_burst("row across beats, one block", 14, 31, 29, headers));

    // Clear blocks at a beat boundary, mid-burst and last; all clear (R8)
    headers.delete();
    headers.push_back(stimulus.delta_header(16, 16));
    headers.push_back(make_header(MODE_CLEAR, 0, widths));
    headers.push_back(stimulus.delta_header(10));
    headers.push_back(make_header(MODE_CLEAR, 3, widths));
    headers.push_back(stimulus.delta_header(6, 6));
    headers.push_back(make_header(MODE_CLEAR, 0, zero_widths));
    fill_and_sweep(stimulus.make_burst("clear at boundary", 0, 32, 30, headers));
    headers.delete();
    headers.push_back(stimulus.delta_header(12, 12));
    headers.push_back(make_header(MODE_CLEAR, 0, widths));
    fill_and_sweep(stimulus.make_burst("clear last at boundary", 4, 38, 36, headers));
    headers.delete();
    for (int i = 0; i < 5; i++)
      headers.push_back(make_header(MODE_CLEAR, 0, widths));
    fill_and_sweep(stimulus.make_burst("all clear", 7, 40, 38, headers));

    // Twelve clear blocks in one beat read their headers after the burst's
    // last beat, where the hdr_ready bound of section 7.5 has no slack
    headers.delete();
    for (int i = 0; i < 12; i++)
      headers.push_back(make_header(MODE_CLEAR, 0, widths));
    burst = stimulus.make_burst("twelve clear blocks in one beat", 2, 64, 106, headers);
    fill_and_sweep(burst);
    if (burst.accept_cycles.size() != 1)
      report_error($sformatf("bench: the twelve clear blocks took %0d beats, expected 1", burst.accept_cycles.size()));
    if (hdr_ready_back >= 0)
      $display("twelve clear blocks in one beat: hdr_ready high again in cycle %0d after the last beat, bound 18",
               hdr_ready_back);
    else if (hdr_ready_back == -1)
      report_error("bench: the hdr_ready bound was not checked after the twelve clear blocks");
    headers.delete();
    for (int i = 0; i < 3; i++)
      headers.push_back(make_header(MODE_CLEAR, 7, widths));
    headers.push_back(stimulus.delta_header(8));
    fill_and_sweep(stimulus.make_burst("clear with length", 9, 45, 43, headers));

    // Short blocks mid-burst and last, zero-length delta, reserved modes (R13)
    headers.delete();
    headers.push_back(stimulus.delta_header(20));
    headers.push_back(stimulus.delta_header(40, 3));
    headers.push_back(stimulus.delta_header(14));
    headers.push_back(stimulus.delta_header(30, 1));
    fill_and_sweep(stimulus.make_burst("short mid and last", 2, 49, 47, headers));
    for (int r = 0; r < 8; r++)
      widths[r] = 3'd7;
    headers.delete();
    headers.push_back(make_header(MODE_DELTA, 1, widths));
    fill_and_sweep(stimulus.make_burst("all rows 24 bits, length 1", 6, 53, 51, headers));
    headers.delete();
    headers.push_back(make_header(2'd2, 4, widths));
    headers.push_back(stimulus.delta_header(9));
    headers.push_back(make_header(2'd3, 0, widths));
    fill_and_sweep(stimulus.make_burst("reserved modes", 11, 54, 52, headers));

    // Zero-length delta block behind a full beat: one beat, the short flag
    // alone, and the burst closes
    set_control(32'd1);
    set_control(32'd0);
    check_core_registers();
    headers.delete();
    headers.push_back(stimulus.delta_header(16, 16));
    headers.push_back(make_header(MODE_DELTA, 0, widths));
    burst = stimulus.make_burst("16 then zero-length delta", 0, 57, 55, headers);
    queue_burst(burst);
    wait_fills_taken();
    close_wait = 0;
    while (burst_open && close_wait < 64) begin
      @(posedge clk);
      close_wait++;
    end
    if (burst.accept_cycles.size() != 1)
      report_error($sformatf("zero-length block burst took %0d beats, expected 1", burst.accept_cycles.size()));
    if (burst_open)
      report_error("burst ending in a zero-length delta block did not close");
    wait_idle();
    sweep_burst(burst);
    wait_idle();
    check_core_registers();

    // Stray beat: taken, dropped, flagged
    queue_stray();
    wait_idle();
    headers.delete();
    headers.push_back(stimulus.delta_header(10));
    fill_and_sweep(stimulus.make_burst("after stray", 1, 60, 58, headers));
    check_core_registers();

    // Flags clear while error_clear is set
    set_control(32'd1);
    check_core_registers();
    check_register(ADDR_CONTROL, "CONTROL");
    headers.delete();
    headers.push_back(stimulus.delta_header(40, 2));
    fill_and_sweep(stimulus.make_burst("short under error_clear", 0, 62, 60, headers));
    check_core_registers();
    set_control(32'd0);
    headers.delete();
    headers.push_back(make_header(2'd3, 0, widths));
    fill_and_sweep(stimulus.make_burst("reserved after error_clear", 0, 63, 61, headers));
    check_core_registers();

    clear_value_in_burst();
  endtask

  // Clear value written while a burst is open. Clear and reserved blocks
  // alternate with 8-word delta blocks, beats come with gaps, and the write
  // lands while the burst is decoded.
  task automatic clear_value_in_burst();
    localparam int HEADER_SLOT = 150;
    localparam int BLOCK_SLOT  = 70;
    logic [31:0]   headers [$];
    logic [2:0]    widths [8];
    dss_burst      burst;
    pixel_t        old_value;
    pixel_t        new_value;
    int            first_new;
    int            olds;
    int            news;

    old_value = 24'h2A_5C3E;
    new_value = 24'hC7_19E4;
    set_clear_value(old_value);
    for (int r = 0; r < 8; r++)
      widths[r] = 3'(random.range(0, 7));
    for (int i = 0; i < 24; i++)
      case (i % 4)
        0:       headers.push_back(make_header(MODE_CLEAR, i % 3, widths));
        2:       headers.push_back(make_header((i % 8 == 2) ? 2'd2 : MODE_CLEAR, 4, widths));
        default: headers.push_back(stimulus.delta_header(8, 8));
      endcase
    burst          = stimulus.make_burst("clear value changed", 3, HEADER_SLOT, BLOCK_SLOT, headers);
    burst.beat_gap = 10;
    queue_burst(burst);
    while (!burst_open)
      @(posedge clk);
    wait_clk(25);
    write_register(ADDR_CLEAR_VALUE, {8'd0, new_value}, "CLEAR_VALUE during a burst");
    if (!burst_open || burst_beats_done)
      report_error("bench: the CLEAR_VALUE write ended after the last beat of the burst");
    wait_idle();

    probe_clear_split(burst, old_value, new_value, first_new, olds, news);
    $display("clear value changed during a burst: %0d clear or reserved blocks hold the old value, %0d the new, first new block %0d",
             olds, news, first_new);
    if (olds == 0 || news == 0)
      report_error("bench: the CLEAR_VALUE write did not fall between two clear blocks of the burst");

    // Every block against the model, which now holds the probed split
    model.change_clear_value(BLOCK_SLOT, burst.used_headers, first_new, new_value);
    sweep_burst(burst);
    wait_idle();

    // A later burst takes the new value throughout
    headers.delete();
    for (int i = 0; i < 6; i++)
      headers.push_back((i % 2) ? stimulus.delta_header(12) : make_header(MODE_CLEAR, i, widths));
    fill_and_sweep(stimulus.make_burst("clear after the change", 5, 180, 100, headers));
    check_core_registers();
  endtask

  // ---------------------------------------------------------------------------
  // arbitration
  // ---------------------------------------------------------------------------
  task automatic run_arbitration();
    logic [31:0] headers [$];
    logic [31:0] header;
    dss_burst    burst;
    request_t    request;
    int          lines [$];
    int          wait_cycles;
    int          header_cycle;

    power_up(1'b0);
    ready_mode  = READY_ALWAYS;
    return_mode = RETURN_RANDOM;
    set_clear_value(24'h12_3456);
    headers.delete();
    for (int i = 0; i < 16; i++)
      headers.push_back(stimulus.delta_header(24));
    queue_burst(stimulus.make_burst("base", 0, 100, 0, headers));
    wait_idle();

    // Fills offered into a sustained request stream that reads the lines they rewrite (R5)
    for (int trial = 0; trial < 6; trial++) begin
      for (int i = 0; i < 60; i++)
        queue_request(stimulus.random_request(next_tag(), 1'b1, 1'b0));
      wait_clk(15 + 3 * trial);
      headers.delete();
      for (int i = 0; i < 3; i++)
        headers.push_back(stimulus.random_header(20, 0));
      burst = stimulus.make_burst($sformatf("into stream %0d", trial), random.range(0, 15), 120 + 4 * trial, 4 * trial, headers);
      queue_burst(burst);
      wait_fills_taken();
      wait_cycles = burst.accept_cycles[0] - first_offer_cycle;
      $display("fill into a request stream: first beat taken %0d cycles after it was offered", wait_cycles);
      if (wait_cycles > 8)
        report_error($sformatf("first beat offered into a request stream waited %0d cycles", wait_cycles));
      wait_idle();
    end

    // Back-to-back two-read requests (R2)
    stimulus.known_lines(lines);
    for (int i = 0; i < 40; i++) begin
      request = stimulus.random_request(next_tag(), 1'b0, 1'b1);
      request[REQ_LINE + 9 +: 9] = 9'(stimulus.pick_line(lines, int'(line_set(request[REQ_LINE +: 9])), int'(request[REQ_LINE +: 9])));
      if (request[REQ_LINE + 9 +: 9] == 9'h1FF)
        request[REQ_LINE + 9 +: 9] = request[REQ_LINE +: 9];
      queue_request(request);
      queue_request(stimulus.random_request(next_tag(), 1'b1, 1'b1));
    end
    wait_idle();

    // Header write taken in the cycle the first beat is offered: length 10 becomes 20
    header = stimulus.delta_header(10, 10);
    void'(queue_header(5, header));
    wait_idle();
    header[HDR_LENGTH +: 6] = 6'd20;
    headers.delete();
    headers.push_back(header);
    burst = stimulus.make_burst("header in the offer cycle", 0, 5, 70, headers);
    wait_clk(5);
    if (hdr_ready !== 1'b1)
      report_error("hdr_ready low with no burst open");
    burst.header_sequence = header_next_sequence;
    burst.race_header     = 1'b1;
    void'(queue_header(5, header));
    fill_queue.push_back(burst);
    wait_fills_taken();
    header_cycle = header_accept_cycle[5];
    if (header_cycle != first_offer_cycle)
      report_error($sformatf("bench: header write taken in cycle %0d, first beat offered in %0d", header_cycle, first_offer_cycle));
    if (burst.accept_cycles.size() != 2)
      report_error($sformatf("burst with length 20 took %0d beats, expected 2", burst.accept_cycles.size()));
    wait_idle();
    sweep_burst(burst);
    wait_idle();
    check_core_registers();

    // Header writes offered during a burst wait for it; one is for the burst's own last slot
    headers.delete();
    for (int i = 0; i < 8; i++)
      headers.push_back(stimulus.delta_header(32, 32));
    burst = stimulus.make_burst("long", 8, 140, 80, headers);
    queue_burst(burst);
    while (!first_offered || !fill_offering)
      @(posedge clk);
    wait_clk(2);
    header = stimulus.delta_header(6);
    void'(queue_header(147, header));
    void'(queue_header(30, stimulus.random_header()));
    wait_idle();
    sweep_burst(burst);
    wait_idle();
    headers.delete();
    headers.push_back(header);
    burst = stimulus.make_burst("rewritten slot", 0, 147, 90, headers);
    queue_burst(burst, 1'b0);
    wait_idle();
    sweep_burst(burst);
    wait_idle();

    // A header written well before its burst
    header = stimulus.delta_header(18);
    void'(queue_header(160, header));
    wait_idle();
    wait_clk(50);
    headers.delete();
    headers.push_back(header);
    burst = stimulus.make_burst("header written before", 2, 160, 91, headers);
    queue_burst(burst, 1'b0);
    wait_idle();
    sweep_burst(burst);
    wait_idle();

    // Requests before and in the offer cycle read old data, later ones new
    for (int trial = 0; trial < 4; trial++) begin
      for (int i = 0; i < 30; i++)
        queue_request(stimulus.random_request(next_tag(), 1'b0, 1'b1));
      wait_clk(trial + 3);
      headers.delete();
      headers.push_back(stimulus.random_header(30, 0));
      burst = stimulus.make_burst($sformatf("old or new %0d", trial), 0, 170 + trial, 0, headers);
      queue_burst(burst);
      wait_idle();
    end
    check_core_registers();
  endtask

  // ---------------------------------------------------------------------------
  // isolated
  // ---------------------------------------------------------------------------
  // True when the four taps from (position % 3, position / 3) hold four
  // different texels
  function automatic bit taps_distinct(line_t line, int position);
    pixel_t texel [4];
    for (int t = 0; t < 4; t++)
      texel[t] = line_texel(line, position % 3 + t % 2, position / 3 + t / 2);
    for (int a = 0; a < 4; a++)
      for (int b = a + 1; b < 4; b++)
        if (texel[a] == texel[b])
          return 1'b0;
    return 1'b1;
  endfunction

  task automatic run_isolated();
    logic [31:0] headers [$];
    logic [2:0]  widths [8];
    request_t    request;
    logic [8:0]  line;
    pixel_t      texel;
    logic [31:0] references [$];
    logic [1:0]  tap_x;
    logic [1:0]  tap_y;
    int          position;
    int          far_samples;
    logic [7:0]  far_u [5] = '{8'd1, 8'd2, 8'd1, 8'd3, 8'd7};
    logic [7:0]  far_v [5] = '{8'd1, 8'd2, 8'd5, 8'd2, 8'd1};

    power_up(1'b1);
    ready_mode = READY_ALWAYS;
    set_clear_value(24'h80_0000);
    headers.delete();
    for (int i = 0; i < 4; i++)
      headers.push_back(stimulus.delta_header(20));
    for (int r = 0; r < 8; r++)
      widths[r] = 3'd0;
    headers.push_back(make_header(MODE_CLEAR, 0, widths));
    queue_burst(stimulus.make_burst("isolated", 3, 10, 20, headers));
    wait_idle();

    // Isolated requests and single return-bus beats with gaps (R1)
    return_mode      = RETURN_PULSES;
    return_pulse_gap = 23;
    for (int i = 0; i < 12; i++) begin
      queue_request(stimulus.random_request(next_tag(), 1'b0, random.chance(50)));
      wait_idle();
      wait_clk(random.range(10, 30));
    end

    // Every compare function, at a texel, below and above it
    for (int op = 0; op < 8; op++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        request = stimulus.random_request(next_tag(), 1'b1, 1'b1, op);
        for (int s = 0; s < 8; s++) begin
          line  = request[REQ_LINE + 9 * int'(request[REQ_LINE_SELECT + s]) +: 9];
          texel = line_texel(model.line_data[line], int'(request[REQ_TAP + 4 * s +: 2]), int'(request[REQ_TAP + 4 * s + 2 +: 2]));
          request[REQ_REFERENCE + 32 * s +: 32] = stimulus.reference_exact(texel + 24'(offset));
        end
        queue_request(request, 3);
      end
    end
    wait_idle();

    // Reference edge values, against the clear block of 0x800000 too
    for (int i = 0; i < 16; i++)
      references.push_back(stimulus.special_reference[i]);
    references.push_back(32'h0080_0000);
    references.push_back(32'h007F_FFFF);
    references.push_back(32'h4F80_0000);
    references.push_back(32'h3F7F_FFFE);
    for (int i = 0; i < references.size(); i += 4) begin
      for (int compare = 0; compare < 8; compare++) begin
        request = stimulus.random_request(next_tag(), 1'b1, 1'b1, compare);
        request[REQ_LINE +: 9] = 9'(4 * 24 + 1);
        for (int s = 0; s < 8; s++)
          request[REQ_REFERENCE + 32 * s +: 32] = references[(i + s % 4 < references.size()) ? i + s % 4 : 0];
        queue_request(request, 2);
      end
    end
    wait_idle();

    // Edge taps at position 3 (R10)
    for (int i = 0; i < 16; i++) begin
      request = stimulus.random_request(next_tag(), 1'b1, 1'b1);
      for (int s = 0; s < 8; s++) begin
        if (i % 2 == 0)
          request[REQ_TAP + 4 * s +: 2] = 2'd3;
        if (i % 3 != 2)
          request[REQ_TAP + 4 * s + 2 +: 2] = 2'd3;
        request[REQ_UV + 16 * s +: 8]     = 8'(random.range(1, 255));
        request[REQ_UV + 16 * s + 8 +: 8] = 8'(random.range(1, 255));
      end
      queue_request(request, i % 4);
    end
    wait_idle();

    // Smallest weight sums: an equal compare passes the far tap alone, with
    // u * v of 1 and 4 to 7
    far_samples = 0;
    for (int i = 0; i < 5; i++) begin
      line    = 9'(80 + 3 * i);
      request = '0;
      request = request_set_lines(request, next_tag(), CMP_EQUAL, line, 1'b1, line, 1'b1);
      for (int s = 0; s < 8; s++) begin
        position = s;
        for (int k = 8; k >= 0; k--)
          if (taps_distinct(model.line_data[line], (s + k) % 9))
            position = (s + k) % 9;
        if (taps_distinct(model.line_data[line], position))
          far_samples++;
        tap_x   = 2'(position % 3);
        tap_y   = 2'(position / 3);
        texel   = line_texel(model.line_data[line], int'(tap_x) + 1, int'(tap_y) + 1);
        request = request_set_sample(request, s, 1'b1, 0, stimulus.reference_exact(texel),
                                     far_u[i], far_v[i], tap_x, tap_y);
      end
      queue_request(request, 2);
    end
    wait_idle();
    $display("small weight sums: %0d of 40 samples pass one tap alone", far_samples);
    if (far_samples < 20)
      report_error($sformatf("bench: only %0d samples of the small weight sums pass one tap alone", far_samples));

    // Absent samples right after non-zero results (R11)
    for (int i = 0; i < 12; i++) begin
      request = stimulus.random_request(next_tag(), 1'b1, 1'b1, CMP_ALWAYS);
      queue_request(request);
      case (i % 4)
        0: request[REQ_SAMPLE_VALID +: 8] = 8'h00;
        1: request[REQ_SAMPLE_VALID +: 8] = 8'(random.next32());
        2: request[REQ_LINE_VALID +: 2]   = 2'b00;
        default: request[REQ_LINE_VALID + random.range(0, 1)] = 1'b0;
      endcase
      request[REQ_TAG +: 16] = next_tag();
      queue_request(request, (i < 6) ? 0 : 4);
    end
    wait_idle();
    return_mode = RETURN_IDLE;
    check_core_registers();
  endtask

  // ---------------------------------------------------------------------------
  // resets
  // ---------------------------------------------------------------------------
  task automatic check_ports_open(string when);
    int waited;
    waited = 0;
    while (!(req_ready === 1'b1 && hdr_ready === 1'b1) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 400)
      report_error($sformatf("%s: req_ready or hdr_ready stays low", when));
  endtask

  task automatic small_traffic(int header_slot, int block_slot);
    dss_burst burst;
    for (int i = 0; i < 6; i++)
      queue_request(stimulus.random_request(next_tag(), 1'b0, 1'b0));
    burst = stimulus.random_burst("small", 2, header_slot, block_slot);
    queue_burst(burst);
    wait_idle();
    sweep_burst(burst);
    wait_idle();
  endtask

  task automatic run_resets();
    logic [31:0] headers [$];
    dss_burst    burst;
    ahb_item_t   items [$];
    ahb_result_t results [$];
    ahb_result_t result;
    logic [31:0] data;
    logic [23:0] old_value;
    logic [23:0] new_value;
    logic [31:0] header_old;
    logic [31:0] header_new;
    line_t       old_lines [32];
    line_t       new_lines [32];
    int          held;
    int          first_id;
    int          discarded;
    int          beats;

    // Power-up with rst_n released before hresetn
    power_up(1'b1);
    ready_mode  = READY_ALWAYS;
    return_mode = RETURN_RANDOM;
    check_register(ADDR_CONTROL, "CONTROL after power-up");
    check_register(ADDR_CLEAR_VALUE, "CLEAR_VALUE after power-up");
    set_clear_value(24'h80_0000);
    headers.delete();
    for (int i = 0; i < 12; i++)
      headers.push_back(stimulus.delta_header(20));
    queue_burst(stimulus.make_burst("base", 1, 0, 0, headers));
    wait_idle();

    // Core reset alone in mid-traffic, valids held through it
    first_id  = request_next_id;
    discarded = results_discarded;
    for (int i = 0; i < 80; i++)
      queue_request(stimulus.random_request(next_tag(), 1'b0, 1'b0));
    burst = stimulus.random_burst("cut by reset", 4, 20, 12);
    queue_burst(burst);
    wait_clk(30);
    core_reset_assert(0.15);
    wait_hclk(6);
    register_read(ADDR_STATUS, data, result);
    check_error(result, "STATUS during core reset");
    register_read(ADDR_CLEAR_VALUE, data, result);
    check_okay(result, "CLEAR_VALUE during core reset");
    if (result.resp === 1'b0 && data !== expected_register(ADDR_CLEAR_VALUE))
      report_error($sformatf("CLEAR_VALUE reads %h during a core reset, expected %h", data, expected_register(ADDR_CLEAR_VALUE)));
    wait_clk(10);
    core_reset_release();
    wait_core_ready();
    wait_idle();
    $display("core reset in mid-traffic: %0d of 80 requests taken before it, %0d results discarded, %0d of %0d beats of the burst taken",
             requests_at_reset - first_id, results_discarded - discarded, burst.accept_cycles.size(), fill_beats);
    check_core_registers();

    // Then the clear-block case (R15)
    probe_clear_value(40, 30, 24'h80_0000, 24'h00_0000, held);
    if (held != 0)
      report_error($sformatf("after a core reset the core's clear value is not 0x800000 (probe %0d)", held));
    small_traffic(32, 41);

    // Core reset asserted while a fill burst is open
    headers.delete();
    for (int i = 0; i < 10; i++)
      headers.push_back(stimulus.delta_header(32, 32));
    burst = stimulus.make_burst("open at reset", 0, 50, 50, headers);
    queue_burst(burst);
    while (!burst_open)
      @(posedge clk);
    wait_clk(7);
    core_reset_assert(0.3);
    wait_clk(4);
    core_reset_release();
    wait_core_ready();
    small_traffic(60, 60);
    check_core_registers();

    // Fabric reset alone in mid-traffic: the core keeps its copies
    for (int i = 0; i < 60; i++)
      queue_request(stimulus.random_request(next_tag(), 1'b0, 1'b0));
    wait_clk(20);
    fabric_reset_assert();
    first_id = request_next_id;
    beats    = fill_beats_taken;
    burst = stimulus.random_burst("under fabric reset", 3, 70, 64);
    queue_burst(burst);
    wait_hclk(16);
    fabric_reset_release();
    $display("fabric reset in mid-traffic: %0d requests and %0d fill beats taken while hresetn was low",
             request_next_id - first_id, fill_beats_taken - beats);
    wait_idle();
    sweep_burst(burst);
    wait_idle();
    check_register(ADDR_CLEAR_VALUE, "CLEAR_VALUE after fabric reset");
    check_register(ADDR_CONTROL, "CONTROL after fabric reset");
    probe_clear_value(70, 80, 24'h80_0000, 24'h00_0000, held);
    if (held != 0)
      report_error("after a fabric reset alone the core lost its clear value");

    // Access in the first cycle after hresetn rises: write then read back (R16)
    fabric_reset_assert();
    items.delete();
    items.push_back(ahb_item(1'b1, ADDR_CLEAR_VALUE, 32'h0F_1234));
    ahb_run(items, results);
    wait_hclk(3);
    items.delete();
    items.push_back(ahb_item(1'b1, ADDR_CLEAR_VALUE, 32'hFF2C_5A11));
    items.push_back(ahb_item(1'b0, ADDR_CLEAR_VALUE));
    items.push_back(ahb_item(1'b0, ADDR_ID));
    ahb_run(items, results, 1'b1);
    check_okay(results[0], "write in the first cycle after hresetn");
    check_okay(results[1], "read behind it");
    check_okay(results[2], "ID read behind them");
    if (results[1].rdata !== 32'h002C_5A11)
      report_error($sformatf("CLEAR_VALUE written in the first cycle after hresetn reads %h", results[1].rdata));
    if (results[2].rdata !== ID_VALUE)
      report_error("ID read after the fabric reset");
    note_register_write(ADDR_CLEAR_VALUE, 32'h2C_5A11);
    wait_hclk(24);
    probe_clear_value(71, 81, 24'h2C_5A11, 24'h0F_1234, held);
    if (held != 0)
      report_error("CLEAR_VALUE written in the first cycle after hresetn did not reach the core");

    // Fabric reset during the reload after a core reset (second review, case 3)
    set_clear_value(24'hA5_5A3C);
    for (int trial = 0; trial < 3; trial++) begin
      for (int i = 0; i < 10; i++)
        queue_request(stimulus.random_request(next_tag(), 1'b0, 1'b0));
      core_reset_assert(0.12);
      wait_clk(6);
      old_value = hclk_clear_value[23:0];
      core_reset_release();
      repeat (trial + 1) @(posedge clk);
      fabric_reset_assert();
      if (core_ready_seen)
        $display("note: the reload had finished before hresetn fell in trial %0d", trial);
      wait_hclk(3 + trial);
      fabric_reset_release();
      check_ports_open("fabric reset during reload");
      wait_idle();
      probe_clear_value(72 + trial, 82 + trial, old_value, 24'h00_0000, held);
      if (held < 0)
        report_error("after a fabric reset during the reload the core holds neither the old value nor 0");
      small_traffic(90 + 2 * trial, 75 + 2 * trial);
      new_value = 24'(random.next32());
      set_clear_value(new_value);
      probe_clear_value(80, 96, new_value, old_value, held);
      if (held != 0)
        report_error("a CLEAR_VALUE write after the fabric reset did not reach the core");
      check_core_registers();
    end

    // Fabric reset in the hclk cycle after a CLEAR_VALUE write, at several phases (case 5)
    for (int trial = 0; trial < 6; trial++) begin
      old_value = 24'(random.next32());
      new_value = 24'(random.next32());
      set_clear_value(old_value);
      wait_clk(trial);
      #(0.13 * trial);
      write_register(ADDR_CLEAR_VALUE, {8'd0, new_value}, "CLEAR_VALUE before fabric reset");
      fabric_reset_assert();
      wait_hclk(2 + trial % 3);
      fabric_reset_release();
      wait_hclk(24);
      check_ports_open("fabric reset after a CLEAR_VALUE write");
      check_register(ADDR_CLEAR_VALUE, "CLEAR_VALUE after the fabric reset");
      probe_clear_value(100 + trial, 110 + trial, old_value, new_value, held);
      if (held < 0)
        report_error($sformatf("fabric reset after a write: the core holds neither %h nor %h", old_value, new_value));
      small_traffic(120 + 2 * trial, 110 + 2 * trial);
    end

    // Header write first offered as the core enters reset, behind a first
    // beat offered in the reset: the burst reads the old header, later
    // bursts the new one
    headers.delete();
    headers.push_back(stimulus.delta_header(12, 12));
    header_old = headers[0];
    header_new = header_old;
    header_new[HDR_MODE +: 2] = MODE_CLEAR;
    void'(queue_header(220, header_old));
    wait_idle();
    wait_clk(12);

    burst = stimulus.make_burst("header held over reset", 3, 220, 28, headers);
    core_reset_assert(0.15);
    wait_clk(2);
    void'(queue_header(220, header_new));
    burst.header_sequence = headers_accepted_sequence;
    burst.race_header     = 1'b1;
    fill_queue.push_back(burst);
    wait_clk(6);
    core_reset_release();
    wait_core_ready();
    wait_idle();
    if (model.header[220] !== header_new || header_accept_cycle[220] <= burst.accept_cycles[0])
      report_error("header write held over a core reset was not taken after the burst's first beat");
    sweep_burst(burst);
    wait_idle();

    headers.delete();
    headers.push_back(header_new);
    burst = stimulus.make_burst("held header", 3, 220, 29, headers);
    queue_burst(burst, 1'b0);
    wait_idle();
    sweep_burst(burst);
    wait_idle();

    // Core reset while a burst writes its blocks, one cycle later in each
    // trial: every line holds its old or its new data. The first block of
    // this burst writes its top lines about ten cycles after the first beat
    // is taken, and the others follow at one per two cycles.
    for (int trial = 0; trial < 6; trial++) begin
      headers.delete();
      for (int i = 0; i < 8; i++)
        headers.push_back(stimulus.delta_header(8, 8));
      queue_burst(stimulus.make_burst("before the cut", 0, 200, 20, headers));
      wait_idle();
      for (int i = 0; i < 32; i++)
        old_lines[i] = model.line_data[80 + i];

      headers.delete();
      for (int i = 0; i < 8; i++)
        headers.push_back(stimulus.delta_header(8, 8));
      queue_burst(stimulus.make_burst("cut while writing", 0, 200, 20, headers));
      while (!burst_open)
        @(posedge clk);
      for (int i = 0; i < 32; i++)
        new_lines[i] = model.line_data[80 + i];
      wait_clk(7 + trial);
      core_reset_assert(0.15);
      wait_clk(4);
      core_reset_release();
      wait_core_ready();

      for (int i = 0; i < 32; i++)
        queue_line_either(80 + i, old_lines[i], new_lines[i]);
      wait_idle();
    end

    // Offers in the first cycle after a core reset ends, one port a trial
    first_cycle_offers();

    // Counters and flags after all of it
    check_core_registers();
  endtask

  task automatic check_first_offer(string port, int offer_cycle, int accept_cycle);
    if (offer_cycle != reset_end_cycle)
      report_error($sformatf("bench: %s offered in cycle %0d, the core reset ended in cycle %0d", port, offer_cycle, reset_end_cycle));
    else if (accept_cycle <= offer_cycle)
      report_error($sformatf("%s offered in the first cycle after the core reset was taken in that cycle", port));
    else
      $display("first cycle after a core reset: %s offered in cycle %0d, taken %0d cycles later", port, offer_cycle,
               accept_cycle - offer_cycle);
  endtask

  // A request, header write or first beat offered in the first cycle after a
  // core reset ends waits with its ready low until the control values have
  // arrived, and is then taken. In the beat's trial CLEAR_VALUE is written
  // once the register block answers ERROR, that is after it has seen the
  // reset and started the reload with the old value. The write is sent when
  // the reload ends, so the clear blocks of that burst take the old or the
  // new value in stream order, and a later burst the new one.
  task automatic first_cycle_offers();
    logic [31:0] headers [$];
    logic [31:0] header;
    logic [2:0]  widths [8];
    dss_burst    burst;
    logic [31:0] data;
    ahb_result_t result;
    pixel_t      old_value;
    pixel_t      new_value;
    int          first_new;
    int          olds;
    int          news;
    int          held;
    int          tries;

    old_value = hclk_clear_value[23:0];
    new_value = old_value ^ 24'h5A_C3_96;
    header    = stimulus.delta_header(14);
    for (int r = 0; r < 8; r++)
      widths[r] = 3'(random.range(0, 7));
    for (int i = 0; i < 12; i++)
      headers.push_back((i % 3 == 1) ? stimulus.delta_header(16, 16) : make_header(MODE_CLEAR, i % 4, widths));
    for (int i = 0; i < headers.size(); i++)
      void'(queue_header(232 + i, headers[i]));
    wait_idle();

    for (int trial = 0; trial < 3; trial++) begin
      wait_clk(12);
      hold_for_reset = 1'b1;
      core_reset_assert(0.15);
      wait_clk(4);
      case (trial)
        0: queue_request(stimulus.random_request(next_tag(), 1'b0, 1'b1));
        1: void'(queue_header(230, header));
        default: begin
          tries = 0;
          do begin
            register_read(ADDR_STATUS, data, result);
            tries++;
          end while (result.resp !== 1'b1 && tries < 8);
          if (result.resp !== 1'b1)
            report_error("bench: STATUS did not answer ERROR during the core reset");
          write_register(ADDR_CLEAR_VALUE, {8'd0, new_value}, "CLEAR_VALUE during the core reset");
          burst = stimulus.make_burst("first cycle after reset", 6, 232, 120, headers);
          queue_burst(burst, 1'b0);
        end
      endcase
      wait_clk(24);
      core_reset_release();
      wait_core_ready();
      wait_idle();

      case (trial)
        0: check_first_offer("request", request_offer_cycle, request_accept_cycle);
        1: check_first_offer("header write", header_offer_cycle, header_accept_cycle[230]);
        default: begin
          check_first_offer("first beat", fill_offer_cycle, burst.accept_cycles[0]);
          probe_clear_split(burst, old_value, new_value, first_new, olds, news);
          $display("first cycle after a core reset: %0d clear blocks hold the old value, %0d the new", olds, news);
          model.change_clear_value(burst.block_slot, burst.used_headers, first_new, new_value);
          sweep_burst(burst);
          wait_idle();
        end
      endcase
    end

    // The header taken after the reset, and the clear value sent after the reload
    headers.delete();
    headers.push_back(header);
    burst = stimulus.make_burst("header after reset", 1, 230, 119, headers);
    queue_burst(burst, 1'b0);
    wait_idle();
    sweep_burst(burst);
    wait_idle();
    probe_clear_value(118, 229, new_value, old_value, held);
    if (held != 0)
      report_error("after the reload the core does not hold the CLEAR_VALUE written during the core reset");
  endtask

  // ---------------------------------------------------------------------------
  // registers
  // ---------------------------------------------------------------------------
  task automatic run_registers();
    ahb_item_t   items [$];
    ahb_result_t results [$];
    ahb_result_t result;
    logic [31:0] data;
    logic [31:0] headers [$];
    logic [2:0]  widths [8];
    logic [31:0] count_before;
    int          first_error;
    int          reset_cycle;

    power_up(1'b0);
    ready_mode = READY_ALWAYS;

    // Reset values and ID
    check_register(ADDR_ID, "ID");
    check_register(ADDR_CONTROL, "CONTROL");
    check_register(ADDR_CLEAR_VALUE, "CLEAR_VALUE");
    wait_hclk(40);
    check_register(ADDR_STATUS, "STATUS");
    check_register(ADDR_REQ_COUNT, "REQ_COUNT");
    check_register(ADDR_BLOCK_COUNT, "BLOCK_COUNT");

    // Read and write, unused bits read as zero
    write_register(ADDR_CLEAR_VALUE, 32'hFFFF_FFFF, "CLEAR_VALUE");
    check_register(ADDR_CLEAR_VALUE, "CLEAR_VALUE all ones");
    write_register(ADDR_CONTROL, 32'hFFFF_FFFE, "CONTROL");
    check_register(ADDR_CONTROL, "CONTROL bit 0 clear");
    write_register(ADDR_CLEAR_VALUE, 32'h0012_3456, "CLEAR_VALUE");
    check_register(ADDR_CLEAR_VALUE, "CLEAR_VALUE");

    // Writes to read-only registers are ignored with OKAY
    write_register(ADDR_ID, 32'h0, "ID");
    write_register(ADDR_STATUS, 32'hF, "STATUS");
    write_register(ADDR_REQ_COUNT, 32'h55, "REQ_COUNT");
    write_register(ADDR_BLOCK_COUNT, 32'h66, "BLOCK_COUNT");
    check_register(ADDR_ID, "ID after write");
    wait_hclk(24);
    model.clear_value = 24'h12_3456;
    check_core_registers();

    // Pipelined transfers back to back, IDLE and SEQ among them
    items.delete();
    items.push_back(ahb_item(1'b1, ADDR_CLEAR_VALUE, 32'h00AB_CDEF));
    items.push_back(ahb_item(1'b0, ADDR_CLEAR_VALUE));
    items.push_back(ahb_item(1'b0, ADDR_ID, 0, 2));
    items.push_back(ahb_item(1'b1, ADDR_CONTROL, 32'h0));
    items.push_back(ahb_item(1'b0, ADDR_CONTROL));
    items[3].trans = 2'b11;
    ahb_run(items, results);
    foreach (results[i])
      check_okay(results[i], $sformatf("pipelined transfer %0d", i));
    if (results[1].rdata !== 32'h00AB_CDEF)
      report_error($sformatf("CLEAR_VALUE read right behind its write: %h", results[1].rdata));
    if (results[2].rdata !== ID_VALUE)
      report_error("ID in a pipelined read");
    if (results[4].rdata !== 32'h0)
      report_error("CONTROL read right behind its write");
    note_register_write(ADDR_CLEAR_VALUE, 32'h00AB_CDEF);
    wait_hclk(24);
    model.clear_value = 24'hAB_CDEF;

    // ERROR responses: sizes, unmapped addresses, an error between good transfers
    items.delete();
    items.push_back(ahb_item(1'b0, ADDR_ID, 0, 0, 3'd0));
    items.push_back(ahb_item(1'b0, ADDR_ID, 0, 0, 3'd1));
    items.push_back(ahb_item(1'b1, ADDR_CLEAR_VALUE, 32'h0000_0077, 0, 3'd0));
    items.push_back(ahb_item(1'b0, 12'h018));
    items.push_back(ahb_item(1'b1, 12'h100, 32'h1));
    items.push_back(ahb_item(1'b0, 12'hFFC));
    items.push_back(ahb_item(1'b0, ADDR_CLEAR_VALUE));
    items.push_back(ahb_item(1'b0, 12'h01C));
    items.push_back(ahb_item(1'b0, ADDR_ID));
    ahb_run(items, results);
    for (int i = 0; i < 6; i++)
      check_error(results[i], $sformatf("error transfer %0d", i));
    check_okay(results[6], "read after errors");
    if (results[6].rdata !== 32'h00AB_CDEF)
      report_error("CLEAR_VALUE changed by a write of the wrong size");
    check_error(results[7], "unmapped read between good ones");
    check_okay(results[8], "ID after an error");

    // Core-side registers answer ERROR while the core is in reset or reloading
    core_reset_assert(0.2);
    wait_hclk(6);
    register_read(ADDR_REQ_COUNT, data, result);
    check_error(result, "REQ_COUNT in core reset");
    register_read(ADDR_BLOCK_COUNT, data, result);
    check_error(result, "BLOCK_COUNT in core reset");
    register_read(ADDR_STATUS, data, result);
    check_error(result, "STATUS in core reset");
    check_register(ADDR_CONTROL, "CONTROL in core reset");
    write_register(ADDR_CLEAR_VALUE, 32'h0045_6789, "CLEAR_VALUE in core reset");
    core_reset_release();
    wait_core_ready();
    model.clear_value = 24'h45_6789;
    check_core_registers();

    // Reads straight through a core reset (interface section 6.3). OKAY
    // answers ahead of the first ERROR must carry the count from before the
    // reset, and later ones the cleared count. Each reset follows the release
    // of the one before by 202 cycles, so the resets step by two cycles
    // through the snapshot handshake.
    reset_cycle = cycle + 200;
    for (int trial = 0; trial < 10; trial++) begin
      for (int i = 0; i <= trial % 4; i++)
        queue_request(stimulus.random_request(next_tag(), 1'b0, 1'b0));
      wait_idle();
      wait_hclk(18);
      count_before = requests_accepted;
      if (cycle > reset_cycle - 24)
        report_error($sformatf("bench: reads across core reset %0d start late", trial));
      while (cycle < reset_cycle - 24)
        @(posedge clk);

      items.delete();
      for (int i = 0; i < 32; i++)
        items.push_back(ahb_item(1'b0, ADDR_REQ_COUNT));
      fork
        ahb_run(items, results);
        begin
          while (cycle < reset_cycle)
            @(posedge clk);
          core_reset_assert(0.1);
          wait_clk(2);
          core_reset_release();
          reset_cycle = cycle + 202;
        end
      join
      wait_core_ready();

      first_error = results.size();
      for (int i = results.size() - 1; i >= 0; i--)
        if (results[i].resp === 1'b1)
          first_error = i;
      if (first_error == results.size() || results[results.size() - 1].resp !== 1'b0)
        report_error($sformatf("reads across core reset %0d: no ERROR, or no OKAY after it", trial));
      foreach (results[i])
        if (results[i].resp === 1'b0 && results[i].rdata !== ((i < first_error) ? count_before : 32'd0))
          report_error($sformatf("read %0d across core reset %0d: REQ_COUNT %0d, expected %0d",
                                 i, trial, results[i].rdata, (i < first_error) ? count_before : 32'd0));
    end

    // Counters and flags after traffic
    for (int r = 0; r < 8; r++)
      widths[r] = 3'd5;
    headers.delete();
    for (int i = 0; i < 5; i++)
      headers.push_back(stimulus.delta_header(20));
    headers.push_back(make_header(MODE_DELTA, 2, widths));
    headers.push_back(make_header(2'd2, 0, widths));
    queue_burst(stimulus.make_burst("counted", 4, 200, 30, headers));
    for (int i = 0; i < 37; i++)
      queue_request(stimulus.random_request(next_tag(), 1'b0, 1'b0));
    queue_stray(3);
    wait_idle();
    check_core_registers();
    check_register(ADDR_CLEAR_VALUE, "CLEAR_VALUE after traffic");

    // error_clear holds the flags clear, then lets them set again
    set_control(32'd1);
    check_core_registers();
    queue_stray();
    wait_idle();
    check_core_registers();
    set_control(32'd0);
    check_core_registers();
    queue_stray();
    wait_idle();
    check_core_registers();

    // Writes while hresetn is asserted are not taken
    fabric_reset_assert();
    items.delete();
    items.push_back(ahb_item(1'b1, ADDR_CLEAR_VALUE, 32'h0033_3333));
    items.push_back(ahb_item(1'b1, ADDR_CONTROL, 32'h1));
    ahb_run(items, results);
    wait_hclk(2);
    fabric_reset_release();
    check_register(ADDR_CLEAR_VALUE, "CLEAR_VALUE after writes during hresetn");
    check_register(ADDR_CONTROL, "CONTROL after writes during hresetn");
    wait_hclk(24);
    check_core_registers();
  endtask

  // ---------------------------------------------------------------------------
  // return_bus
  // ---------------------------------------------------------------------------
  task automatic run_return_bus();
    power_up(1'b0);
    ready_mode = READY_ALWAYS;

    return_mode      = RETURN_PULSES;
    return_pulse_gap = 7;
    wait_clk(60);
    return_pulse_gap = 3;
    wait_clk(40);
    return_mode = RETURN_STREAM;
    wait_clk(50);
    return_marker_request = 1'b1;
    wait_clk(10);
    if (return_crossing != 2)
      report_error($sformatf("return-bus crossing measured %0d cycles", return_crossing));

    // Core reset in the middle of a stream (R14)
    return_mode = RETURN_RANDOM;
    wait_clk(20);
    core_reset_assert(0.25);
    wait_clk(8);
    core_reset_release();
    wait_clk(30);
    return_mode = RETURN_STREAM;
    core_reset_assert(0.05);
    wait_clk(12);
    core_reset_release();
    wait_core_ready();

    // Fabric reset does not touch it either
    fabric_reset_assert();
    wait_hclk(3);
    fabric_reset_release();
    return_mode = RETURN_IDLE;
    wait_clk(20);
    return_mode = RETURN_RANDOM;
    wait_clk(60);
    return_mode = RETURN_IDLE;
    wait_clk(10);
    $display("return bus: %0d beats checked", return_beats_checked);
  endtask

  // ---------------------------------------------------------------------------
  // test_mode
  // ---------------------------------------------------------------------------
  // scan_mode changes only after rst_n has held the core in reset through both
  // the synchronizer and the bypass, and only while clk is high, so that
  // neither the core reset nor a gated clock can glitch.
  task automatic switch_test_mode(bit value);
    if (rst_n !== 1'b0)
      core_reset_assert(0.1);
    wait_clk(3);
    @(posedge clk);
    #(0.1);
    scan_mode = value;
    wait_clk(2);
    core_reset_release();
    wait_core_ready();
  endtask

  function automatic logic [167:0] readback_sums(pixel_t texels [$], int b, int row);
    logic [167:0] sums;
    for (int column = 1; column < 8; column++)
      sums[24 * (column - 1) +: 24] = readback_pixel(texels, b, row, column) - readback_pixel(texels, b, row, 0);
    return sums;
  endfunction

  function automatic pixel_t model_pixel(int slot, int row, int column);
    return line_texel(model.line_data[4 * slot + column / 4 + 2 * (row / 4)], column % 4, row % 4);
  endfunction

  function automatic bit pattern_known(logic [167:0] sums, logic [167:0] patterns [$]);
    foreach (patterns[i])
      if (sums === patterns[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [167:0] model_sums(int slot);
    logic [167:0] sums;
    for (int column = 1; column < 8; column++)
      sums[24 * (column - 1) +: 24] = model_pixel(slot, 0, column) - model_pixel(slot, 0, 0);
    return sums;
  endfunction

  task automatic run_test_mode();
    localparam int BLOCKS = 10;
    localparam int SLOT   = 0;
    logic [31:0]   headers [$];
    logic [2:0]    widths [8];
    dss_burst      burst;
    request_item_t item;
    int            lines [$];
    pixel_t        texels [$];
    logic [167:0]  patterns [$];
    logic [167:0]  top;
    logic [167:0]  bottom;
    logic [167:0]  sums;
    int            reloads;
    int            waited;

    power_up(1'b0);
    ready_mode  = READY_ALWAYS;
    return_mode = RETURN_RANDOM;
    set_clear_value(24'h35_1A2B);

    // Every row of a block has one width and lies in one beat, and the stream
    // repeats a 16-bit word, so all eight tiles cut alike fields in the same
    // cycles. Widths alternate between blocks.
    for (int i = 0; i < BLOCKS; i++) begin
      for (int r = 0; r < 8; r++)
        widths[r] = (i % 2) ? 3'd3 : 3'd1;
      headers.push_back(make_header(MODE_DELTA, 16, widths));
    end
    fill_and_sweep(stimulus.make_burst("functional, same shape", 0, 20, 20, headers));

    // Test-mode burst, headers written beforehand
    burst = stimulus.make_burst("test mode", 0, SLOT, SLOT, headers);
    foreach (burst.stream[w])
      burst.stream[w] = 32'hD3B5_D3B5;
    for (int i = 0; i < BLOCKS; i++)
      void'(queue_header(SLOT + i, headers[i]));
    wait_idle();
    wait_clk(12);

    // Test mode: the fill burst, return-bus traffic throughout
    switch_test_mode(1'b1);
    queue_burst(burst, 1'b0);
    wait_idle();
    wait_clk(60);
    for (int i = 0; i < BLOCKS; i++)
      patterns.push_back(model_sums(SLOT + i));

    // Reset bypass: readies and res_valid fall in the cycle in which rst_n falls
    ready_mode       = READY_NEVER;
    item             = '0;
    item.data        = stimulus.random_request(next_tag(), 1'b1, 1'b1);
    item.record_only = 1'b1;
    request_queue.push_back(item);
    waited = 0;
    while (res_valid !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (res_valid !== 1'b1 || req_ready !== 1'b1 || hdr_ready !== 1'b1)
      report_error($sformatf("bench: test mode: res_valid %b, req_ready %b, hdr_ready %b before rst_n falls",
                             res_valid, req_ready, hdr_ready));
    core_reset_assert(0.1);
    @(negedge clk);
    if (req_ready !== 1'b0 || hdr_ready !== 1'b0 || fill_ready !== 1'b0 || res_valid !== 1'b0)
      report_error($sformatf("test mode: req_ready %b, hdr_ready %b, fill_ready %b, res_valid %b in the cycle in which rst_n fell",
                             req_ready, hdr_ready, fill_ready, res_valid));
    ready_mode = READY_ALWAYS;
    switch_test_mode(1'b0);

    // Blocks written in test mode, read back in functional mode. The open
    // gates let the row entries and pixel registers load at every edge, so
    // rows carry the sums of a later cut, and the bottom rows, written one
    // cycle after the top rows, come from a second load of the pixel
    // registers. Tiles fed alike must still agree within each half.
    for (int i = 0; i < BLOCKS; i++)
      for (int q = 0; q < 4; q++)
        lines.push_back(4 * (SLOT + i) + q);
    read_texels(lines, texels);
    reloads = 0;
    for (int b = 0; b < BLOCKS; b++) begin
      for (int row = 0; row < 8; row++)
        if (readback_pixel(texels, b, row, 0) !== model_pixel(SLOT + b, row, 0))
          report_error($sformatf("test mode: block %0d row %0d starts at %h, expected its row base %h",
                                 b, row, readback_pixel(texels, b, row, 0), model_pixel(SLOT + b, row, 0)));
      top    = readback_sums(texels, b, 0);
      bottom = readback_sums(texels, b, 4);
      for (int row = 1; row < 8; row++) begin
        sums = readback_sums(texels, b, row);
        if (sums !== ((row < 4) ? top : bottom))
          report_error($sformatf("test mode: block %0d row %0d differs from the other %s rows", b, row,
                                 (row < 4) ? "top" : "bottom"));
      end
      if (!pattern_known(top, patterns) || !pattern_known(bottom, patterns))
        report_error($sformatf("test mode: block %0d holds sums of no block of the burst", b));
      if (top !== bottom)
        reloads++;
      model.forget_block(SLOT + b);
    end
    $display("test mode: %0d of %0d blocks show their bottom rows reloaded after the top write, %0d return-bus cycles without a valid beat checked",
             reloads, BLOCKS, return_open_checked);
    if (reloads == 0)
      report_error("test mode: no block shows its bottom rows reloaded after the top write");
    if (return_open_checked == 0)
      report_error("bench: test mode: no return-bus cycle without a valid beat was checked");

    // Functional again
    small_traffic(40, 40);
    return_mode = RETURN_IDLE;
    check_core_registers();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin : watchdog
    #(1.0);
    #(watchdog_ns);
    report_error($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $error("watchdog expired");
    $finish;
  end

  initial begin : main
    int period_ps;

    // Inputs idle
    rst_n       = 1'b0;
    hresetn     = 1'b0;
    req_valid   = 1'b0;
    req_data    = '0;
    fill_valid  = 1'b0;
    fill_data   = '0;
    fill_desc   = '0;
    hdr_valid   = 1'b0;
    hdr_slot    = '0;
    hdr_data    = '0;
    res_ready   = 1'b0;
    ahb_sel     = 1'b0;
    ahb_addr    = '0;
    ahb_trans   = 2'b00;
    ahb_write   = 1'b0;
    ahb_size    = 3'd2;
    ahb_burst   = '0;
    ahb_prot    = '0;
    ahb_wdata   = '0;
    rb_in_valid = 1'b0;
    rb_in_data  = '0;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = '0;

    // Bench state
    error_count               = 0;
    cycle                     = 0;
    powered_up                = 1'b0;
    core_ready_seen           = 1'b0;
    core_reset_stages         = 2'b00;
    core_in_reset             = 1'b1;
    last_core_reset_cycle     = 0;
    reset_end_cycle           = 0;
    hold_for_reset            = 1'b0;
    request_offering          = 1'b0;
    request_offer_cycle       = 0;
    request_accept_cycle      = 0;
    header_offer_cycle        = 0;
    request_idle              = 0;
    request_next_id           = 0;
    requests_accepted         = 0;
    last_two_read_cycle       = -100;
    ready_mode                = READY_ALWAYS;
    ready_percent             = 100;
    last_ready_low_cycle      = 0;
    hold_armed                = 1'b0;
    head_seen_id              = -1;
    results_taken             = 0;
    samples_compared          = 0;
    results_discarded         = 0;
    requests_at_reset         = 0;
    latency_max_all           = 0;
    latency_max_window        = 0;
    latency_max_two_reads     = 0;
    for (int i = 0; i < 16; i++)
      latency_histogram[i] = 0;
    window_results            = 0;
    window_first_cycle        = 0;
    window_last_cycle         = 0;
    window_samples            = 0;
    window_start_ns           = 0.0;
    window_end_ns             = 0.0;
    header_offering           = 1'b0;
    header_idle               = 0;
    ahb_busy                  = 1'b0;
    ahb_release_reset         = 1'b0;
    header_next_sequence      = 0;
    headers_accepted_sequence = 0;
    for (int i = 0; i < 256; i++)
      header_accept_cycle[i] = -100;
    hdr_ready_due_cycle       = -1;
    hdr_ready_due_blocks      = 0;
    hdr_ready_due_bound       = 0;
    hdr_ready_back            = -1;
    fill_offering             = 1'b0;
    fill_idle                 = 0;
    fill_gap                  = 0;
    fill_offer_cycle          = 0;
    fill_beat                 = 0;
    fill_beats                = 1;
    first_offered             = 1'b0;
    first_pending             = 1'b0;
    first_offer_normal        = 1'b0;
    first_offer_cycle         = 0;
    burst_open                = 1'b0;
    burst_beats_done          = 1'b0;
    bursts_closed             = 0;
    fill_beats_taken          = 0;
    stray_seen                = 1'b0;
    core_error_clear          = 1'b0;
    hclk_control              = 32'd0;
    hclk_clear_value          = 32'd0;
    return_mode               = RETURN_IDLE;
    return_pulse_gap          = 0;
    return_out_previous       = '0;
    return_marker_request     = 1'b0;
    return_marker_pending     = 1'b0;
    return_marker_cycle       = 0;
    return_marker_data        = '0;
    return_crossing           = -1;
    return_beats_checked      = 0;
    return_open_checked       = 0;
    return_armed              = 1'b0;
    for (int i = 0; i < 4; i++) begin
      return_valid_history[i] = 1'b0;
      return_open_history[i]  = 1'b0;
      return_data_history[i]  = '0;
    end

    // Run selection
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.943;
    period_ps   = int'(clk_period_ns * 1000.0);
    clk_high_ns = real'(period_ps / 2) / 1000.0;
    clk_low_ns  = real'(period_ps - period_ps / 2) / 1000.0;
    watchdog_ns = 150000.0 * clk_period_ns / 0.943;
    random        = new(seed);
    engine_random = new(seed ^ 32'h1F2E_3D4C);
    bus_random    = new(seed ^ 32'h5B6A_7988);
    model       = new();
    stimulus    = new(random, model);
    bench_started = 1'b1;
    $display("run %s, seed %0d, clk period %0.3f ns, LINE_READS %0d", test_name, seed, clk_period_ns, LINE_READS);

    fork
      forever begin
        #(clk_low_ns);
        clk = 1'b1;
        #(clk_high_ns);
        clk = 1'b0;
      end
      begin
        #(0.31);
        forever begin
          #(1.25);
          hclk = 1'b1;
          #(1.25);
          hclk = 1'b0;
        end
      end
    join_none

    model_self_test();

    case (test_name)
      "workload":     run_workload();
      "random":       run_random();
      "fill_edges":   run_fill_edges();
      "arbitration":  run_arbitration();
      "isolated":     run_isolated();
      "resets":       run_resets();
      "registers":    run_registers();
      "return_bus":   run_return_bus();
      "test_mode":    run_test_mode();
      default:        report_error($sformatf("unknown run %s", test_name));
    endcase

    wait_clk(4);
    $display("run %s: %0d requests, %0d results checked, %0d bursts, latency %0d uncontended, %0d two reads, %0d errors",
             test_name, request_next_id, results_taken, bursts_closed, latency_max_all, latency_max_two_reads, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", error_count);
    end
    $finish;
  end

endmodule
