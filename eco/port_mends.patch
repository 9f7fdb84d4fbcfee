diff --git a/design.json b/design.json
index 11ada97..fbd2ff7 100644
--- a/design.json
+++ b/design.json
@@ -80,7 +80,8 @@
       "+test=resets",
       "+test=registers",
       "+test=return_bus",
-      "+test=test_mode"
+      "+test=test_mode",
+      "+test=races"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/rtl/dss_fill_engine.sv b/rtl/dss_fill_engine.sv
index fdc00d9..01db206 100644
--- a/rtl/dss_fill_engine.sv
+++ b/rtl/dss_fill_engine.sv
@@ -245,7 +245,7 @@ module dss_fill_engine
   assign stray         = !active && fill_ready && fill_valid && !desc_first;
   assign accept        = fill_valid && fill_ready && (active || start);
   assign assume_taken  = fill_ready && (active || start);
-  assign first_offered = fill_valid && fill_desc[DESC_FIRST] && (!active || input_closed);
+  assign first_offered = fill_valid && fill_desc[DESC_FIRST];
 
   // ===========================================================================
   // Header store and read-ahead
diff --git a/rtl/dss_regs_control_link.sv b/rtl/dss_regs_control_link.sv
index b5b779e..9be8172 100644
--- a/rtl/dss_regs_control_link.sv
+++ b/rtl/dss_regs_control_link.sv
@@ -30,6 +30,7 @@ module dss_regs_control_link (
   logic        start;
   logic        send_error_clear;
   logic [23:0] send_clear_value;
+  logic        send_reload;
 
   // After hresetn the acknowledge synchronizer reads 0 and a load may still be
   // in flight in the core, so no transfer starts for three cycles. By then the
@@ -69,11 +70,13 @@ module dss_regs_control_link (
     end
   end
 
-  // Holding registers, loaded only at a start
+  // Holding registers, loaded only at a start. A transfer started while the
+  // register block sees core_ready low is a reload.
   always_ff @(posedge hclk) begin
     if (start) begin
       send_error_clear <= error_clear_fabric;
       send_clear_value <= clear_value_fabric;
+      send_reload      <= !core_ready_fabric;
     end
   end
 
@@ -107,16 +110,32 @@ module dss_regs_control_link (
   // --------------------------------------------------------------------------
   // Core side: receiver
   // --------------------------------------------------------------------------
-  logic load;
-
-  assign load = request_sync & !acknowledge;
+  // A core reset clears the request synchronizer and the acknowledge while the
+  // fabric side may still hold the request of a transfer started before the
+  // reset. The receiver therefore takes no transfer until it has seen the
+  // request low through the refilled synchronizer; a request seen high before
+  // that is acknowledged without a load. With core_ready low, only a reload
+  // (a transfer started after the register block has seen core_ready low)
+  // loads the values and raises core_ready; any other transfer is acknowledged
+  // without a load, and the register block then starts the reload.
+  logic [1:0] sync_filled;
+  logic       armed;
+  logic       take;
+  logic       load;
+
+  assign take = request_sync & !acknowledge & armed;
+  assign load = take & (core_ready | send_reload);
 
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
+      sync_filled <= 2'b00;
+      armed       <= 1'b0;
       acknowledge <= 1'b0;
       core_ready  <= 1'b0;
       error_clear <= 1'b0;
     end else begin
+      sync_filled <= {sync_filled[0], 1'b1};
+      armed       <= armed | (sync_filled[1] & !request_sync);
       acknowledge <= request_sync;
       if (load) begin
         core_ready  <= 1'b1;
diff --git a/tb/dss_tb.sv b/tb/dss_tb.sv
index 8607ff7..d9ea236 100644
--- a/tb/dss_tb.sv
+++ b/tb/dss_tb.sv
@@ -111,6 +111,9 @@ module dss_tb;
 
   localparam int LATENCY_BOUND = 9;
 
+  localparam int HCLK_DELAY_PS  = 310;
+  localparam int HCLK_PERIOD_PS = 2500;
+
   // ---------------------------------------------------------------------------
   // Bench state
   // ---------------------------------------------------------------------------
@@ -186,6 +189,11 @@ module dss_tb;
   int           last_core_reset_cycle;
   int           reset_end_cycle;
   bit           hold_for_reset;
+  int           req_ready_rise_cycle;
+  int           hdr_ready_rise_cycle;
+  int           fill_ready_rise_cycle;
+  longint       clk_first_edge_ps;
+  longint       clk_cycle_ps;
 
   // Requests
   request_item_t request_queue [$];
@@ -250,7 +258,9 @@ module dss_tb;
   bit            first_offered;
   bit            first_pending;
   bit            first_offer_normal;
+  bit            first_offer_tail;
   int            first_offer_cycle;
+  int            header_reads_until;
   logic [31:0]   fill_headers [$];
   bit            burst_open;
   bit            burst_beats_done;
@@ -375,6 +385,12 @@ module dss_tb;
       hold_for_reset  = 1'b0;
     end
     core_in_reset = in_reset;
+    if (!in_reset && seen_req_ready === 1'b1 && req_ready_rise_cycle < 0)
+      req_ready_rise_cycle = cycle;
+    if (!in_reset && seen_hdr_ready === 1'b1 && hdr_ready_rise_cycle < 0)
+      hdr_ready_rise_cycle = cycle;
+    if (!in_reset && seen_fill_ready === 1'b1 && fill_ready_rise_cycle < 0)
+      fill_ready_rise_cycle = cycle;
     if (!in_reset && !core_ready_seen &&
         (seen_req_ready === 1'b1 || seen_hdr_ready === 1'b1 || seen_fill_ready === 1'b1)) begin
       core_ready_seen = 1'b1;
@@ -412,8 +428,9 @@ module dss_tb;
     burst_open       = 1'b0;
     burst_beats_done = 1'b0;
     open_slots.delete();
-    first_offered    = 1'b0;
-    first_pending    = 1'b0;
+    first_offered      = 1'b0;
+    first_pending      = 1'b0;
+    header_reads_until = -1;
 
     // A header write taken just before the reset may not have reached the store
     for (int slot = 0; slot < 256; slot++)
@@ -429,6 +446,9 @@ module dss_tb;
     core_error_clear     = hclk_control[0];
     core_ready_seen      = 1'b0;
     last_core_reset_cycle = cycle;
+    req_ready_rise_cycle  = -1;
+    hdr_ready_rise_cycle  = -1;
+    fill_ready_rise_cycle = -1;
   endfunction
 
   // ---------------------------------------------------------------------------
@@ -635,6 +655,16 @@ module dss_tb;
     if (first_pending && first_offer_normal && cycle > first_offer_cycle && seen_ready === 1'b1)
       report_error("hdr_ready high while the first beat of a burst waits");
 
+    // The same behind a burst that still writes its blocks
+    if (first_pending && first_offer_tail && cycle > first_offer_cycle && seen_ready === 1'b1)
+      report_error($sformatf("hdr_ready high %0d cycles after a first beat was offered in the tail of a burst",
+                             cycle - first_offer_cycle));
+
+    // A burst reads at most one header a cycle from its start
+    if (!first_pending && cycle <= header_reads_until && seen_ready === 1'b1)
+      report_error($sformatf("hdr_ready high in cycle %0d of a burst's header reads, which last to cycle %0d at least",
+                             cycle, header_reads_until));
+
     if (header_offering) begin
       hdr_valid <= 1'b1;
       hdr_slot  <= header_current.slot;
@@ -752,6 +782,7 @@ module dss_tb;
     first_pending      = 1'b1;
     first_offer_cycle  = cycle;
     first_offer_normal = core_ready_seen && !burst_open;
+    first_offer_tail   = core_ready_seen && burst_open;
 
     // Decode follows the header store as it is now
     fill_headers.delete();
@@ -848,9 +879,10 @@ module dss_tb;
       fill_current.beats        = fill_beats;
       for (int i = 0; i < fill_current.count; i++)
         open_slots.push_back((fill_current.block_slot + i) % 128);
-      burst_open       = 1'b1;
-      burst_beats_done = 1'b0;
-      first_pending    = 1'b0;
+      burst_open         = 1'b1;
+      burst_beats_done   = 1'b0;
+      first_pending      = 1'b0;
+      header_reads_until = cycle + fill_current.count - 1;
     end
 
     fill_beat++;
@@ -1287,11 +1319,6 @@ module dss_tb;
     logic [2:0]    widths [8];
     logic [31:0]   headers [$];
     dss_burst      burst;
-    request_t      request;
-    logic [255:0]  value_first;
-    logic [255:0]  value_second;
-    int            id_first;
-    int            id_second;
     block_pixels_t pixels;
 
     for (int r = 0; r < 8; r++)
@@ -1300,6 +1327,27 @@ module dss_tb;
     burst = stimulus.make_burst("clear probe", random.range(0, 15), header_slot, block_slot, headers);
     queue_burst(burst);
     wait_idle();
+    probe_clear_block(block_slot, first, second, held);
+
+    // Bring the model in line with what the core holds
+    if (held >= 0) begin
+      model.clear_value = (held == 0) ? first : second;
+      for (int i = 0; i < 64; i++)
+        pixels[24 * i +: 24] = model.clear_value;
+      model.write_block(block_slot, pixels);
+    end else begin
+      model.forget_block(block_slot);
+    end
+  endtask
+
+  // Probes a block that holds one value in every pixel. Returns 0 or 1 for
+  // the candidate it holds and -1 for neither.
+  task automatic probe_clear_block(int block_slot, logic [23:0] first, logic [23:0] second, output int held);
+    request_t     request;
+    logic [255:0] value_first;
+    logic [255:0] value_second;
+    int           id_first;
+    int           id_second;
 
     for (int probe = 0; probe < 2; probe++) begin
       request = stimulus.probe_request(next_tag(), block_slot, (probe == 0) ? first : second);
@@ -1320,16 +1368,6 @@ module dss_tb;
     if (result_option.exists(id_first) && result_option.exists(id_second) &&
         result_option[id_first] == result_option[id_second] && result_option[id_first] >= 0)
       held = result_option[id_first];
-
-    // Bring the model in line with what the core holds
-    if (held >= 0) begin
-      model.clear_value = (held == 0) ? first : second;
-      for (int i = 0; i < 64; i++)
-        pixels[24 * i +: 24] = model.clear_value;
-      model.write_block(block_slot, pixels);
-    end else begin
-      model.forget_block(block_slot);
-    end
   endtask
 
   // ---------------------------------------------------------------------------
@@ -3048,6 +3086,570 @@ module dss_tb;
     check_core_registers();
   endtask
 
+  // ---------------------------------------------------------------------------
+  // races
+  // ---------------------------------------------------------------------------
+  localparam int TAIL_TRIALS      = 16;
+  localparam int RACE_STEP_PS     = 50;
+  localparam int RACE_FIRST_PS    = -2000;
+  localparam int RACE_LAST_PS     = 6000;
+  localparam int CONTROL_FIRST_PS = -2000;
+  localparam int CONTROL_LAST_PS  = 6000;
+  localparam int RELOAD_STEP_PS   = 100;
+  localparam int RELOAD_LAST_PS   = 8000;
+
+  // Returns once the bench has handled the next falling edge of clk, so that
+  // stimulus queued now is offered in the cycle after that edge
+  task automatic next_step();
+    @(negedge clk);
+    #(0.1);
+  endtask
+
+  // Through a real variable, because a direct cast of the product gives whole
+  // nanoseconds in Verilator
+  function automatic longint time_ps();
+    real now_ns;
+    now_ns = $realtime;
+    return longint'(now_ns * 1000.0);
+  endfunction
+
+  // First rising edge of each clock at or after a time
+  function automatic longint clk_edge_from(longint at_ps);
+    if (at_ps <= clk_first_edge_ps)
+      return clk_first_edge_ps;
+    return clk_first_edge_ps + (at_ps - clk_first_edge_ps + clk_cycle_ps - 1) / clk_cycle_ps * clk_cycle_ps;
+  endfunction
+
+  function automatic longint hclk_edge_from(longint at_ps);
+    longint first;
+    first = HCLK_DELAY_PS + HCLK_PERIOD_PS / 2;
+    if (at_ps <= first)
+      return first;
+    return first + (at_ps - first + HCLK_PERIOD_PS - 1) / HCLK_PERIOD_PS * HCLK_PERIOD_PS;
+  endfunction
+
+  // A burst of sixteen one-word blocks in one beat is running. The next
+  // burst's header is written once the running burst's header reads are done,
+  // its first beat follows at a delay that moves along the running burst's
+  // tail, and the slot is rewritten in the next cycle with a clear or reserved
+  // header of the same length. The new burst must decode the first header,
+  // and the rewrite must wait for its header read.
+  task automatic tail_offers();
+    localparam int HEADER_SLOT = 100;
+    localparam int BLOCK_SLOT  = 64;
+    logic [2:0]  zero_widths [8];
+    logic [31:0] headers [$];
+    logic [31:0] header;
+    logic [31:0] rewrite;
+    dss_burst    running;
+    dss_burst    tail;
+    dss_burst    later;
+    int unsigned order;
+    int          offer_cycle;
+    int          misses;
+    int          in_tail;
+    int          failed;
+    int unsigned errors_before;
+
+    for (int r = 0; r < 8; r++)
+      zero_widths[r] = 3'd0;
+    in_tail = 0;
+    failed  = 0;
+
+    for (int trial = 0; trial < TAIL_TRIALS; trial++) begin
+      errors_before = error_count;
+      headers.delete();
+      for (int i = 0; i < 16; i++)
+        headers.push_back(make_header(MODE_DELTA, 1, zero_widths));
+      running = stimulus.make_burst($sformatf("running %0d", trial), 0, 0, 0, headers);
+      queue_burst(running);
+      do
+        next_step();
+      while (running.accept_cycles.size() == 0);
+
+      header = stimulus.delta_header(4, 4);
+      order  = queue_header(HEADER_SLOT, header);
+      do
+        next_step();
+      while (headers_accepted_sequence < order);
+      repeat (trial)
+        next_step();
+
+      headers.delete();
+      headers.push_back(header);
+      tail = stimulus.make_burst($sformatf("tail %0d", trial), 0, HEADER_SLOT, BLOCK_SLOT, headers);
+      queue_burst(tail, 1'b0);
+      next_step();
+      offer_cycle = first_offer_cycle;
+      if (!fill_offering || offer_cycle != cycle)
+        report_error($sformatf("bench: tail burst %0d was not offered in cycle %0d", trial, cycle));
+
+      rewrite = header;
+      rewrite[HDR_MODE +: 2] = (trial % 2) ? 2'd2 : MODE_CLEAR;
+      void'(queue_header(HEADER_SLOT, rewrite));
+      wait_idle();
+
+      if (tail.accept_cycles.size() != 1 || tail.used_headers[0] !== header) begin
+        report_error($sformatf("bench: tail burst %0d took %0d beats or another header", trial, tail.accept_cycles.size()));
+        failed++;
+        continue;
+      end
+      if (tail.accept_cycles[0] > offer_cycle + 1)
+        in_tail++;
+      if (header_accept_cycle[HEADER_SLOT] <= tail.accept_cycles[0])
+        report_error($sformatf("header write offered one cycle after a first beat (cycle %0d) was taken in cycle %0d, before that beat in cycle %0d",
+                               offer_cycle, header_accept_cycle[HEADER_SLOT], tail.accept_cycles[0]));
+
+      // Depth of the tail burst against the header written before its offer
+      sweep_differences(BLOCK_SLOT, misses);
+      if (misses > 0)
+        report_error($sformatf("burst offered %0d cycles after the header reads of a running burst: %0d of 8 sweep requests differ from its header's decode",
+                               trial + 1, misses));
+
+      // A later burst decodes the rewrite
+      headers.delete();
+      headers.push_back(rewrite);
+      later = stimulus.make_burst($sformatf("after the rewrite %0d", trial), 0, HEADER_SLOT, BLOCK_SLOT + 1, headers);
+      queue_burst(later, 1'b0);
+      wait_idle();
+      sweep_burst(later);
+      wait_idle();
+      if (error_count > errors_before)
+        failed++;
+    end
+
+    $display("first beats offered behind a running burst: %0d of %0d waited for its tail, %0d trials failed",
+             in_tail, TAIL_TRIALS, failed);
+    if (in_tail < TAIL_TRIALS / 2)
+      report_error("bench: too few first beats were offered in the tail of a running burst");
+  endtask
+
+  // Stray beats offered among back-to-back header writes. A beat without
+  // first = 1 opens no burst, so every write must be taken in the cycle after
+  // the one before.
+  task automatic strays_beside_headers();
+    localparam int HEADER_SLOT = 200;
+    dss_burst burst;
+    int       late;
+
+    for (int i = 0; i < 3; i++) begin
+      burst                 = new("stray beside headers");
+      burst.stray           = 1'b1;
+      burst.count           = 1;
+      burst.idle_before     = 2;
+      burst.race_header     = 1'b1;
+      burst.header_sequence = header_next_sequence;
+      fill_queue.push_back(burst);
+    end
+    for (int i = 0; i < 12; i++)
+      void'(queue_header(HEADER_SLOT + i, stimulus.random_header()));
+    wait_idle();
+
+    late = 0;
+    for (int i = 1; i < 12; i++)
+      if (header_accept_cycle[HEADER_SLOT + i] != header_accept_cycle[HEADER_SLOT + i - 1] + 1)
+        late++;
+    if (late > 0)
+      report_error($sformatf("%0d of 11 header writes offered beside stray beats waited a cycle or more", late));
+    if (!stray_seen)
+      report_error("bench: no stray beat was taken beside the header writes");
+  endtask
+
+  // Sweep requests of a block, compared here with the model so that a wrong
+  // block gives one line. Returns the requests that differ.
+  task automatic sweep_differences(int block_slot, output int differ);
+    request_t      request;
+    request_item_t item;
+    logic [255:0]  expected [8];
+    logic [7:0]    care [8];
+    int            ids [8];
+
+    for (int index = 0; index < 8; index++) begin
+      request          = stimulus.sweep_request(next_tag(), block_slot, index);
+      expected[index]  = model.evaluate(request, care[index]);
+      ids[index]       = next_id();
+      item             = '0;
+      item.data        = request;
+      item.record_only = 1'b1;
+      request_queue.push_back(item);
+    end
+    wait_idle();
+
+    differ = 0;
+    for (int index = 0; index < 8; index++)
+      if (!result_data.exists(ids[index]) || !beat_matches(result_data[ids[index]], expected[index], care[index]))
+        differ++;
+  endtask
+
+  // Two back-to-back writes to one register, and a core reset whose E3 lies
+  // target_ps after H2, the edge that ends the second write's data phase.
+  // The writes start from the hclk edge that puts a clk edge within one step
+  // after H2 + target_ps. rst_n falls 0.15 ns after E0 and rises after E2.
+  task automatic reset_behind_writes(logic [11:0] addr, logic [31:0] first, logic [31:0] second, longint target_ps,
+                                     output longint e3_ps, output longint h2_ps);
+    ahb_item_t   items [$];
+    ahb_result_t results [$];
+    longint      start_ps;
+    longint      written_ps;
+    longint      entered_ps;
+
+    items.push_back(ahb_item(1'b1, addr, first));
+    items.push_back(ahb_item(1'b1, addr, second));
+    do begin
+      @(posedge hclk);
+      start_ps = time_ps();
+      h2_ps    = start_ps + 3 * HCLK_PERIOD_PS;
+      e3_ps    = clk_edge_from(h2_ps + target_ps);
+    end while (e3_ps - h2_ps - target_ps >= RACE_STEP_PS);
+
+    fork
+      begin
+        ahb_run(items, results);
+        written_ps = time_ps();
+      end
+      begin
+        #(real'(e3_ps - 3 * clk_cycle_ps + 150 - start_ps) / 1000.0);
+        rst_n = 1'b0;
+        repeat (2) @(posedge clk);
+        #(0.2);
+        rst_n = 1'b1;
+        @(posedge clk);
+        entered_ps = time_ps();
+      end
+    join
+
+    if (written_ps != h2_ps || entered_ps != e3_ps)
+      report_error($sformatf("bench: H2 at %0d ps and E3 at %0d ps, planned %0d and %0d", written_ps, entered_ps, h2_ps, e3_ps));
+    check_okay(results[0], "first write ahead of a core reset");
+    check_okay(results[1], "second write ahead of a core reset");
+    note_register_write(addr, first);
+    note_register_write(addr, second);
+  endtask
+
+  // Two core resets. The first reset's reload request rises at the third hclk
+  // edge after its E3, CLEAR_VALUE is written with its data phase ending one
+  // hclk cycle later, and the second reset's E3 lies target_ps after that
+  // edge. The held burst is queued between the two resets.
+  task automatic reset_during_reload(logic [23:0] value, longint target_ps, dss_burst burst,
+                                     output longint offset_ps);
+    ahb_item_t   items [$];
+    ahb_result_t results [$];
+    longint      now_ps;
+    longint      first_e3_ps;
+    longint      second_e3_ps;
+    longint      written_ps;
+    longint      seen_ps [3];
+
+    items.push_back(ahb_item(1'b1, ADDR_CLEAR_VALUE, {8'd0, value}));
+    now_ps      = time_ps();
+    first_e3_ps = clk_edge_from(now_ps + 4 * clk_cycle_ps);
+    forever begin
+      written_ps   = hclk_edge_from(first_e3_ps + 1) + 3 * HCLK_PERIOD_PS;
+      second_e3_ps = clk_edge_from(written_ps + target_ps);
+      if (second_e3_ps - written_ps - target_ps < RACE_STEP_PS)
+        break;
+      first_e3_ps += clk_cycle_ps;
+    end
+
+    fork
+      begin
+        #(real'(written_ps - 2 * HCLK_PERIOD_PS + 50 - now_ps) / 1000.0);
+        ahb_run(items, results);
+        seen_ps[1] = time_ps();
+      end
+      begin
+        #(real'(first_e3_ps - 3 * clk_cycle_ps + 150 - now_ps) / 1000.0);
+        rst_n = 1'b0;
+        repeat (2) @(posedge clk);
+        #(0.2);
+        rst_n = 1'b1;
+        @(posedge clk);
+        seen_ps[0] = time_ps();
+        do
+          next_step();
+        while (core_in_reset);
+        hold_for_reset = 1'b1;
+        queue_burst(burst, 1'b0);
+
+        #(real'(second_e3_ps - 3 * clk_cycle_ps + 150 - time_ps()) / 1000.0);
+        rst_n = 1'b0;
+        repeat (2) @(posedge clk);
+        #(0.2);
+        rst_n = 1'b1;
+        @(posedge clk);
+        seen_ps[2] = time_ps();
+      end
+    join
+
+    if (seen_ps[0] != first_e3_ps || seen_ps[1] != written_ps || seen_ps[2] != second_e3_ps)
+      report_error($sformatf("bench: E3, H2 and E3 at %0d, %0d and %0d ps, planned %0d, %0d and %0d",
+                             seen_ps[0], seen_ps[1], seen_ps[2], first_e3_ps, written_ps, second_e3_ps));
+    check_okay(results[0], "CLEAR_VALUE write during a reload");
+    note_register_write(ADDR_CLEAR_VALUE, {8'd0, value});
+    offset_ps = second_e3_ps - written_ps;
+  endtask
+
+  // The register block sees a core reset through two hclk stages, its reload
+  // request leaves at the next hclk edge and crosses two clk stages. No ready
+  // may rise before then. Returns the least slack over the three readies.
+  function automatic int check_ready_rises(longint e3_ps, string what);
+    int    earliest;
+    int    rises [3];
+    string names [3];
+    int    slack;
+
+    earliest = int'((clk_edge_from(hclk_edge_from(e3_ps) + 2 * HCLK_PERIOD_PS) - e3_ps) / clk_cycle_ps) + 1;
+    rises    = '{req_ready_rise_cycle, hdr_ready_rise_cycle, fill_ready_rise_cycle};
+    names    = '{"req_ready", "hdr_ready", "fill_ready"};
+    slack    = 1000;
+    for (int i = 0; i < 3; i++) begin
+      if (rises[i] < 0) begin
+        if (i < 2)
+          report_error($sformatf("%s: %s did not rise after the core reset", what, names[i]));
+        continue;
+      end
+      rises[i] -= last_core_reset_cycle + 1;
+      if (rises[i] < earliest)
+        report_error($sformatf("%s: %s high in cycle %0d after E3, before a reload can have arrived (cycle %0d)",
+                               what, names[i], rises[i], earliest));
+      if (rises[i] - earliest < slack)
+        slack = rises[i] - earliest;
+    end
+    return slack;
+  endfunction
+
+  // CLEAR_VALUE written with two values back to back, and a core reset soon
+  // after the second write. Three clear blocks of length 0 wait through the
+  // reset and are taken when the readies rise. The reload must carry the
+  // second value, so all three blocks hold it.
+  task automatic clear_value_races(output pixel_t first, output pixel_t second);
+    localparam int HEADER_SLOT = 240;
+    localparam int BLOCK_SLOT  = 124;
+    logic [2:0]  widths [8];
+    logic [31:0] headers [$];
+    dss_burst    burst;
+    pixel_t      previous;
+    longint      e3_ps;
+    longint      h2_ps;
+    real         offset_ns;
+    real         low_ns;
+    real         high_ns;
+    int          held;
+    int          positions;
+    int          window;
+    int          slack;
+    int          least_slack;
+    int          failed;
+    int unsigned errors_before;
+
+    for (int r = 0; r < 8; r++)
+      widths[r] = 3'(random.range(0, 7));
+    for (int i = 0; i < 3; i++) begin
+      headers.push_back(make_header(MODE_CLEAR, 0, widths));
+      void'(queue_header(HEADER_SLOT + i, headers[i]));
+    end
+    wait_idle();
+
+    positions   = 0;
+    window      = 0;
+    least_slack = 1000;
+    failed      = 0;
+    for (int target = RACE_FIRST_PS; target <= RACE_LAST_PS; target += RACE_STEP_PS) begin
+      errors_before = error_count;
+      previous      = hclk_clear_value[23:0];
+      do
+        first = 24'(random.next32());
+      while (first == previous);
+      do
+        second = 24'(random.next32());
+      while (second == previous || second == first);
+
+      wait_hclk(12);
+      hold_for_reset = 1'b1;
+      burst = stimulus.make_burst("first after a reset", 0, HEADER_SLOT, BLOCK_SLOT, headers);
+      queue_burst(burst, 1'b0);
+      reset_behind_writes(ADDR_CLEAR_VALUE, {8'd0, first}, {8'd0, second}, longint'(target), e3_ps, h2_ps);
+      if (burst.accept_cycles.size() > 0)
+        report_error("bench: the first burst was taken before the reset had ended");
+      model.clear_value = second;
+      wait_core_ready();
+      wait_idle();
+
+      offset_ns = real'(e3_ps - h2_ps) / 1000.0;
+      if (positions == 0 || offset_ns < low_ns)
+        low_ns = offset_ns;
+      if (positions == 0 || offset_ns > high_ns)
+        high_ns = offset_ns;
+      positions++;
+      if (e3_ps - h2_ps >= 9 * HCLK_PERIOD_PS / 10 && e3_ps - h2_ps <= HCLK_PERIOD_PS)
+        window++;
+      slack = check_ready_rises(e3_ps, $sformatf("core reset with E3 %0.3f ns after two CLEAR_VALUE writes", offset_ns));
+      if (slack < least_slack)
+        least_slack = slack;
+
+      for (int i = 0; i < 3; i++) begin
+        probe_clear_block(BLOCK_SLOT + i, second, first, held);
+        if (held == 0)
+          continue;
+        report_error($sformatf("core reset with E3 %0.3f ns after two CLEAR_VALUE writes: block %0d of the first burst holds %s",
+                               offset_ns, i, (held == 1) ? "the first value, not the second" : "neither value"));
+        if (held == 1)
+          model.write_block(BLOCK_SLOT + i, clear_pixels(first));
+        else
+          model.forget_block(BLOCK_SLOT + i);
+      end
+      if (error_count > errors_before)
+        failed++;
+    end
+
+    $display("core resets behind two CLEAR_VALUE writes: %0d positions, E3 %0.3f to %0.3f ns after the second, %0d of them 0.9 to 1.0 hclk cycles after it, readies at least %0d cycles after the earliest reload, %0d positions failed",
+             positions, low_ns, high_ns, window, least_slack, failed);
+  endtask
+
+  // The same with CONTROL written 1 and then 0. Nothing is offered across
+  // the reset, so req_ready and hdr_ready show the reload. A reserved block
+  // and a short block follow at once, and STATUS must record both.
+  task automatic control_races();
+    localparam int HEADER_SLOT = 244;
+    localparam int BLOCK_SLOT  = 120;
+    logic [2:0]  widths [8];
+    logic [31:0] headers [$];
+    logic [31:0] data;
+    ahb_result_t result;
+    dss_burst    burst;
+    longint      e3_ps;
+    longint      h2_ps;
+    real         offset_ns;
+    int          positions;
+    int          slack;
+    int          least_slack;
+    int          failed;
+    int unsigned errors_before;
+
+    for (int r = 0; r < 8; r++)
+      widths[r] = 3'(random.range(1, 7));
+    headers.push_back(make_header(2'd2, 0, widths));
+    headers.push_back(make_header(MODE_DELTA, 0, widths));
+    for (int i = 0; i < 2; i++)
+      void'(queue_header(HEADER_SLOT + i, headers[i]));
+    wait_idle();
+
+    positions   = 0;
+    least_slack = 1000;
+    failed      = 0;
+    for (int target = CONTROL_FIRST_PS; target <= CONTROL_LAST_PS; target += RACE_STEP_PS) begin
+      errors_before = error_count;
+      wait_hclk(12);
+      reset_behind_writes(ADDR_CONTROL, 32'd1, 32'd0, longint'(target), e3_ps, h2_ps);
+      core_error_clear = 1'b0;
+      wait_core_ready();
+
+      burst = stimulus.make_burst("events after a reset", 0, HEADER_SLOT, BLOCK_SLOT, headers);
+      queue_burst(burst, 1'b0);
+      wait_idle();
+      offset_ns = real'(e3_ps - h2_ps) / 1000.0;
+      positions++;
+      slack = check_ready_rises(e3_ps, $sformatf("core reset with E3 %0.3f ns after CONTROL writes of 1 and 0", offset_ns));
+      if (slack < least_slack)
+        least_slack = slack;
+
+      wait_hclk(40);
+      register_read(ADDR_STATUS, data, result);
+      check_okay(result, "STATUS after a reset behind two CONTROL writes");
+      if (result.resp === 1'b0 && data !== expected_register(ADDR_STATUS))
+        report_error($sformatf("core reset with E3 %0.3f ns after CONTROL writes of 1 and 0: STATUS reads %h after a reserved and a short block, expected %h",
+                               offset_ns, data, expected_register(ADDR_STATUS)));
+      if (error_count > errors_before)
+        failed++;
+    end
+
+    $display("core resets behind CONTROL writes of 1 and 0: %0d positions, readies at least %0d cycles after the earliest reload, %0d positions failed",
+             positions, least_slack, failed);
+  endtask
+
+  // A second core reset while the reload after the first is in flight. The
+  // core must not take a transfer that began before its reset, so the first
+  // burst after the second reset holds the value written after the reload
+  // began.
+  task automatic reload_races(output pixel_t first, output pixel_t second);
+    localparam int HEADER_SLOT = 248;
+    localparam int BLOCK_SLOT  = 116;
+    logic [2:0]  widths [8];
+    logic [31:0] headers [$];
+    dss_burst    burst;
+    longint      offset_ps;
+    int          held;
+    int          positions;
+    int          failed;
+    int unsigned errors_before;
+
+    for (int r = 0; r < 8; r++)
+      widths[r] = 3'(random.range(0, 7));
+    for (int i = 0; i < 3; i++) begin
+      headers.push_back(make_header(MODE_CLEAR, 0, widths));
+      void'(queue_header(HEADER_SLOT + i, headers[i]));
+    end
+    wait_idle();
+
+    positions = 0;
+    failed    = 0;
+    for (int target = 0; target <= RELOAD_LAST_PS; target += RELOAD_STEP_PS) begin
+      errors_before = error_count;
+      first         = hclk_clear_value[23:0];
+      do
+        second = 24'(random.next32());
+      while (second == first);
+
+      wait_hclk(12);
+      burst = stimulus.make_burst("first after a reset in a reload", 0, HEADER_SLOT, BLOCK_SLOT, headers);
+      reset_during_reload(second, longint'(target), burst, offset_ps);
+      if (burst.accept_cycles.size() > 0)
+        report_error("bench: the first burst was taken before the second reset had ended");
+      model.clear_value = second;
+      wait_core_ready();
+      wait_idle();
+      positions++;
+
+      for (int i = 0; i < 3; i++) begin
+        probe_clear_block(BLOCK_SLOT + i, second, first, held);
+        if (held == 0)
+          continue;
+        report_error($sformatf("core reset with E3 %0.3f ns after a CLEAR_VALUE write in a reload: block %0d of the first burst holds %s",
+                               real'(offset_ps) / 1000.0, i, (held == 1) ? "the reloaded value, not the written one" : "neither value"));
+        if (held == 1)
+          model.write_block(BLOCK_SLOT + i, clear_pixels(first));
+        else
+          model.forget_block(BLOCK_SLOT + i);
+      end
+      if (error_count > errors_before)
+        failed++;
+    end
+
+    $display("core resets in the reload after another: %0d positions, %0d failed", positions, failed);
+  endtask
+
+  task automatic run_races();
+    pixel_t first;
+    pixel_t second;
+    int     held;
+
+    power_up(1'b1);
+    ready_mode = READY_ALWAYS;
+    set_clear_value(24'h3C_A5E1);
+
+    strays_beside_headers();
+    tail_offers();
+    clear_value_races(first, second);
+    control_races();
+    reload_races(first, second);
+
+    // A block filled well after the last reset holds the second value
+    probe_clear_value(110, 250, second, first, held);
+    if (held != 0)
+      report_error("a clear block filled after the last reset does not hold the second CLEAR_VALUE write");
+    check_core_registers();
+  endtask
+
   // ===========================================================================
   // Main
   // ===========================================================================
@@ -3148,6 +3750,11 @@ module dss_tb;
     first_offered             = 1'b0;
     first_pending             = 1'b0;
     first_offer_normal        = 1'b0;
+    first_offer_tail          = 1'b0;
+    header_reads_until        = -1;
+    req_ready_rise_cycle      = -1;
+    hdr_ready_rise_cycle      = -1;
+    fill_ready_rise_cycle     = -1;
     first_offer_cycle         = 0;
     burst_open                = 1'b0;
     burst_beats_done          = 1'b0;
@@ -3185,6 +3792,8 @@ module dss_tb;
     period_ps   = int'(clk_period_ns * 1000.0);
     clk_high_ns = real'(period_ps / 2) / 1000.0;
     clk_low_ns  = real'(period_ps - period_ps / 2) / 1000.0;
+    clk_first_edge_ps = longint'(period_ps - period_ps / 2);
+    clk_cycle_ps      = longint'(period_ps);
     watchdog_ns = 150000.0 * clk_period_ns / 0.943;
     random        = new(seed);
     engine_random = new(seed ^ 32'h1F2E_3D4C);
@@ -3202,11 +3811,11 @@ module dss_tb;
         clk = 1'b0;
       end
       begin
-        #(0.31);
+        #(real'(HCLK_DELAY_PS) / 1000.0);
         forever begin
-          #(1.25);
+          #(real'(HCLK_PERIOD_PS / 2) / 1000.0);
           hclk = 1'b1;
-          #(1.25);
+          #(real'(HCLK_PERIOD_PS / 2) / 1000.0);
           hclk = 1'b0;
         end
       end
@@ -3224,6 +3833,7 @@ module dss_tb;
       "registers":    run_registers();
       "return_bus":   run_return_bus();
       "test_mode":    run_test_mode();
+      "races":        run_races();
       default:        report_error($sformatf("unknown run %s", test_name));
     endcase
 
