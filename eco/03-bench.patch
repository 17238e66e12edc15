diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-23 02:46:28.523460742 +0000
+++ b/design.json	2026-12-23 02:47:00.122233745 +0000
@@ -1,34 +1,34 @@
 {
   "top": "sidelink_detector",
   "files": [
-    "rtl/sidelink_pkg.sv",
-    "rtl/clock_gate.sv",
-    "rtl/core_config.sv",
-    "rtl/correlator_lane.sv",
-    "rtl/decision_unit.sv",
-    "rtl/decision_unit_combiner.sv",
-    "rtl/decision_unit_energy_pass.sv",
-    "rtl/decision_unit_queue.sv",
-    "rtl/derate_matcher.sv",
-    "rtl/list_decoder.sv",
-    "rtl/list_decoder_crc.sv",
-    "rtl/list_decoder_crossbar.sv",
-    "rtl/list_decoder_llr.sv",
-    "rtl/list_decoder_path_manager.sv",
-    "rtl/list_decoder_pe.sv",
-    "rtl/list_decoder_sequencer.sv",
-    "rtl/pst_pipeline.sv",
-    "rtl/re_ingress.sv",
-    "rtl/regfile_128x64.sv",
-    "rtl/regfile_64x64.sv",
-    "rtl/register_file.sv",
-    "rtl/reset_sync.sv",
-    "rtl/result_egress.sv",
-    "rtl/ring_node.sv",
-    "rtl/sram_256x64.sv",
-    "rtl/symbol_store.sv",
-    "rtl/sync_2ff.sv",
-    "rtl/sidelink_detector.sv"
+    "build/eco1/src/rtl/sidelink_pkg.sv",
+    "build/eco1/src/rtl/clock_gate.sv",
+    "build/eco1/src/rtl/core_config.sv",
+    "build/eco1/src/rtl/correlator_lane.sv",
+    "build/eco1/src/rtl/decision_unit.sv",
+    "build/eco1/src/rtl/decision_unit_combiner.sv",
+    "build/eco1/src/rtl/decision_unit_energy_pass.sv",
+    "build/eco1/src/rtl/decision_unit_queue.sv",
+    "build/eco1/src/rtl/derate_matcher.sv",
+    "build/eco1/src/rtl/list_decoder.sv",
+    "build/eco1/src/rtl/list_decoder_crc.sv",
+    "build/eco1/src/rtl/list_decoder_crossbar.sv",
+    "build/eco1/src/rtl/list_decoder_llr.sv",
+    "build/eco1/src/rtl/list_decoder_path_manager.sv",
+    "build/eco1/src/rtl/list_decoder_pe.sv",
+    "build/eco1/src/rtl/list_decoder_sequencer.sv",
+    "build/eco1/src/rtl/pst_pipeline.sv",
+    "build/eco1/src/rtl/re_ingress.sv",
+    "build/eco1/src/rtl/regfile_128x64.sv",
+    "build/eco1/src/rtl/regfile_64x64.sv",
+    "build/eco1/src/rtl/register_file.sv",
+    "build/eco1/src/rtl/reset_sync.sv",
+    "build/eco1/src/rtl/result_egress.sv",
+    "build/eco1/src/rtl/ring_node.sv",
+    "build/eco1/src/rtl/sram_256x64.sv",
+    "build/eco1/src/rtl/symbol_store.sv",
+    "build/eco1/src/rtl/sync_2ff.sv",
+    "build/eco1/src/rtl/sidelink_detector.sv"
   ],
   "inc": [],
   "clocks": [
@@ -58,11 +58,11 @@
   "bench": {
     "top": "sidelink_detector_tb",
     "files": [
-      "tb/sidelink_detector_tb.sv"
+      "build/eco1/src/tb/sidelink_detector_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco1/src/tests/cases"
     ],
     "seconds": 5,
     "plusargs": [
@@ -81,7 +81,7 @@
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/generate_cases.py",
+  "model": "build/eco1/src/model/generate_cases.py",
   "macros": [
     "fakeram_256x64",
     "fakeregfile_128x64",
diff -ruN a/tb/sidelink_detector_tb.sv b/tb/sidelink_detector_tb.sv
--- a/tb/sidelink_detector_tb.sv	2026-12-23 02:46:28.520815312 +0000
+++ b/tb/sidelink_detector_tb.sv	2026-12-23 03:13:05.018476950 +0000
@@ -8,6 +8,7 @@
   localparam logic [9:0] ADDRESS_ID = 10'h000;
   localparam logic [9:0] ADDRESS_PSFCH_CFG = 10'h001;
   localparam logic [9:0] ADDRESS_PAYLOAD = 10'h003;
+  localparam logic [9:0] ADDRESS_RESOURCE = 10'h010;
   localparam logic [9:0] ADDRESS_COMMIT = 10'h080;
   localparam logic [9:0] ADDRESS_SNAPSHOT = 10'h081;
   localparam logic [9:0] ADDRESS_STATUS = 10'h082;
@@ -155,7 +156,7 @@
     string path;
     int index;
     int first;
-    path = {"tests/cases/", name, ".hex"};
+    path = {"build/eco1/src/tests/cases/", name, ".hex"};
     for (int i = 0; i < VECTOR_DEPTH; i++)
       vectors[i] = '0;
     $readmemh(path, vectors);
@@ -222,7 +223,7 @@
     if (address >= 10'h006 && address <= 10'h008) return 16'hFFFF;
     if (address == 10'h009) return 16'h007F;
     if (address == 10'h00A) return 16'h003F;
-    if (address >= 10'h010 && address <= 10'h02F) return 16'h0F3F;
+    if (address >= 10'h010 && address <= 10'h02F) return 16'h1F3F;
     if (address >= 10'h040 && address <= 10'h05F) return 16'hFFFF;
     return 16'h0000;
   endfunction
@@ -315,6 +316,7 @@
   bit ready_hold = 0;
   bit stall_armed = 0;
   int stall_slot = 0;
+  int stall_type = 2;
   int stall_ordinal = 0;
   int stall_seen = 0;
   bit stalled = 0;
@@ -323,7 +325,7 @@
   always @(posedge clk) begin
     bit take;
     take = m_axis_sl_tvalid && m_axis_sl_tready;
-    if (stall_armed && take && m_axis_sl_tuser && !m_axis_sl_tlast && m_axis_sl_tdata[63:60] == 4'd2
+    if (stall_armed && take && m_axis_sl_tuser && !m_axis_sl_tlast && m_axis_sl_tdata[63:60] == 4'(stall_type)
         && int'(m_axis_sl_tdata[59:48]) == stall_slot) begin
       stall_seen++;
       if (stall_seen == stall_ordinal) begin
@@ -1268,6 +1270,7 @@
       finish_fail();
     end
     stall_slot = 1;
+    stall_type = 2;
     stall_ordinal = ordinal;
     stall_seen = 0;
     stalled = 0;
@@ -1790,6 +1793,42 @@
     check_counters();
 
     release_phase();
+    resource_flag_phase();
+  endtask
+
+  // Write RESOURCE bit 12 high and low in turn on every resource, then check that a ring reset
+  // clears it. The write response must carry the bit as written.
+  task automatic resource_flag_phase();
+    logic [15:0] data;
+    $display("RESOURCE bit 12 writes, reads and ring reset");
+    wait_commit_closed(60000);
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int r = 0; r < 32; r++) begin
+        data = 16'($urandom);
+        data[12] = 1'((r + pass) % 2);
+        ring_write(ADDRESS_RESOURCE + 10'(r), data, KIND_RESPONSE);
+      end
+      for (int r = 0; r < 32; r++) begin
+        if (registers[ADDRESS_RESOURCE + r][12] != 1'((r + pass) % 2))
+          error($sformatf("bench register model of RESOURCE[%0d] lost bit 12", r));
+        ring_read_expect(ADDRESS_RESOURCE + 10'(r), KIND_RESPONSE, registers[ADDRESS_RESOURCE + r], 16'hFFFF);
+      end
+    end
+
+    // set the bit everywhere, then reset the ring
+    for (int r = 0; r < 32; r++)
+      ring_write(ADDRESS_RESOURCE + 10'(r), 16'h1000 | 16'(r), KIND_RESPONSE);
+    ring_read_expect(ADDRESS_RESOURCE + 10'd31, KIND_RESPONSE, 16'h101F, 16'hFFFF);
+    acquire_ring();
+    @(posedge ring_clk);
+    assert_ring_reset();
+    repeat (2)
+      @(posedge ring_clk);
+    release_ring_reset();
+    release_ring();
+    for (int r = 0; r < 32; r++)
+      ring_read_expect(ADDRESS_RESOURCE + 10'(r), KIND_RESPONSE, 16'h0000, 16'hFFFF);
+    ring_read_expect(ADDRESS_ID, KIND_RESPONSE, ID_VALUE, 16'hFFFF);
   endtask
 
   // Open a commit for new PSFCH settings during a slot whose PSFCH words come last, and offer
@@ -1851,6 +1890,118 @@
     check_counters();
   endtask
 
+  // Wait until the PSFCH record of a slot offers the given beat
+  task automatic wait_psfch_beat(input int slot, input bit header, input longint limit);
+    longint start;
+    start = cycle;
+    forever begin
+      @(negedge clk);
+      if (header && m_axis_sl_tvalid && !m_axis_sl_tready && record_stream == 0 && m_axis_sl_tuser
+          && m_axis_sl_tdata[63:60] == 4'd1 && int'(m_axis_sl_tdata[59:48]) == slot)
+        return;
+      if (!header && m_axis_sl_tvalid && !m_axis_sl_tready && record_stream == 1 && record_slot == slot)
+        return;
+      if (cycle - start > limit) begin
+        error($sformatf("PSFCH record of slot %0d not held under back-pressure within %0d cycles", slot, limit));
+        finish_fail();
+      end
+    end
+  endtask
+
+  // Commit the next configuration and send the next slot while the MAC holds a PSFCH beat of
+  // the slot before. The held beat must stay as it is, and as the vectors expect.
+  task automatic commit_under_hold(input int group, input int slot_item, input int held_slot);
+    logic [65:0] held;
+    logic [65:0] now;
+    held = {m_axis_sl_tuser, m_axis_sl_tlast, m_axis_sl_tdata};
+    if (psfch_beats.size() == 0 || held !== psfch_beats[0])
+      error($sformatf("held PSFCH beat of slot %0d is %h, not the expected one", held_slot, held[63:0]));
+    play_group(group);
+    wait_status_clear(16'h0001, 4000,
+                      $sformatf("commit of new RESOURCE bit 12 values not applied while the MAC holds the PSFCH record of slot %0d",
+                                held_slot));
+    commit_maybe_open = 0;
+    $display("commit applied while the PSFCH record of slot %0d is held", held_slot);
+    push_slot(slot_item);
+    wait_words_done(20000);
+    repeat (600)
+      @(posedge clk);
+
+    // check the held beat after the commit and the next slot
+    @(negedge clk);
+    now = {m_axis_sl_tuser, m_axis_sl_tlast, m_axis_sl_tdata};
+    if (!m_axis_sl_tvalid || m_axis_sl_tready || now !== held)
+      error($sformatf("held PSFCH beat of slot %0d changed after the commit that flips RESOURCE bit 12: valid %0d ready %0d beat %h, held %h",
+                      held_slot, m_axis_sl_tvalid, m_axis_sl_tready, now[63:0], held[63:0]));
+    else
+      $display("held PSFCH beat of slot %0d unchanged after the commit and the next slot", held_slot);
+  endtask
+
+  // NACK-only resources: both kinds in one slot, shared PRBs, energies at the threshold,
+  // unconfigured PRBs and flags above NUM_RESOURCES, then flips of RESOURCE bit 12 committed
+  // while the MAC holds the PSFCH header of one slot and the decision beat of the next
+  task automatic nack_only_phase();
+    int flagged;
+    $display("NACK-only resources");
+    load_case("nack_only");
+    if (item_count != 18) begin
+      error("nack_only vectors: expected nine configurations and slots");
+      finish_fail();
+    end
+    for (int i = 0; i < item_count; i++)
+      if (item_kind[i] != (i % 2 == 0 ? ITEM_GROUP : ITEM_SLOT)) begin
+        error("nack_only vectors: expected configurations and slots in turn");
+        finish_fail();
+      end
+
+    // check that the vectors set NACK-only flags
+    flagged = 0;
+    for (int k = item_first[0]; k <= item_last[item_count - 1]; k++)
+      if (tag_of(k) == TAG_WRITE && vectors[k][25:16] >= ADDRESS_RESOURCE && vectors[k][25:16] < ADDRESS_RESOURCE + 10'd32
+          && vectors[k][12])
+        flagged++;
+    if (flagged == 0) begin
+      error("nack_only vectors: no RESOURCE write sets bit 12");
+      finish_fail();
+    end
+    $display("nack_only vectors: %0d RESOURCE writes with bit 12 set", flagged);
+
+    // reset the core, so that slot numbers start again at 0
+    assert_core_reset();
+    push_flush_word();
+    repeat (2)
+      @(posedge clk);
+    release_core_reset();
+    wait_words_done(100);
+
+    // play the slots of both kinds, shared PRBs, edges and unconfigured PRBs
+    play(0, 11);
+    wait_beats_done(60000);
+
+    // hold the PSFCH header of slot 6 while slot 7's flags are committed and its words sent
+    $display("RESOURCE bit 12 flipped while the MAC holds the PSFCH header of slot 6");
+    ready_hold = 1;
+    play(12, 13);
+    wait_psfch_beat(6, 1, 20000);
+    commit_under_hold(14, 15, 6);
+
+    // hold the decision beat of slot 7 while slot 8's flags are committed and its words sent
+    $display("RESOURCE bit 12 flipped back while the MAC holds the decision beat of slot 7");
+    stall_type = 1;
+    stall_slot = 7;
+    stall_ordinal = 1;
+    stall_seen = 0;
+    stalled = 0;
+    stall_armed = 1;
+    ready_hold = 0;
+    wait_psfch_beat(7, 0, 20000);
+    commit_under_hold(16, 17, 7);
+    stall_armed = 0;
+    ready_hold = 0;
+    wait_records_done(60000);
+    check_counters();
+  endtask
+
   // pick the test
 
   initial begin
@@ -1890,7 +2041,7 @@
       "workload": timeout_cycles = 120000;
       "largest": timeout_cycles = 120000;
       "smallest": timeout_cycles = 60000;
-      "mixed": timeout_cycles = 150000;
+      "mixed": timeout_cycles = 250000;
       "cloning": timeout_cycles = 60000;
       "backpressure": begin
         timeout_cycles = 250000;
@@ -1933,6 +2084,10 @@
     case (test_name)
       "workload": test_workload();
       "largest": test_largest();
+      "mixed": begin
+        test_case("mixed");
+        nack_only_phase();
+      end
       "core_reset": begin
         test_core_reset();
         test_reset_latency();
