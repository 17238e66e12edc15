diff -ruN a/rtl/decision_unit.sv b/rtl/decision_unit.sv
--- a/rtl/decision_unit.sv	2026-12-23 02:07:46.629589203 +0000
+++ b/rtl/decision_unit.sv	2026-12-23 02:08:14.630928553 +0000
@@ -64,14 +64,17 @@
   logic [NUM_LANES-1:0][5:0]    result_below;
   logic [NUM_LANES-1:0][5:0]    result_greater;
   logic [NUM_LANES-1:0][5:0]    result_less;
+  logic [NUM_LANES-1:0][11:0]   result_present;
   logic [NUM_LANES-1:0]         result_taken;
   logic                         match_valid;
   logic [5:0]                   match_prb;
   logic [5:0]                   match_below;
   logic [5:0]                   match_greater;
   logic [5:0]                   match_less;
+  logic [11:0]                  match_present;
   logic [MAX_RESOURCES-1:0][1:0] resource_decision;
   logic [1:0]                   unmatched_decision;
+  logic [1:0]                   unmatched_nack_only_decision;
 
   // PSCCH control
   logic                         subchannel_valid;
@@ -154,6 +157,7 @@
       .result_below   (result_below[i]),
       .result_greater (result_greater[i]),
       .result_less    (result_less[i]),
+      .result_present (result_present[i]),
       .result_taken   (result_taken[i])
     );
   end
@@ -178,12 +182,14 @@
     match_below <= '0;
     match_greater <= '0;
     match_less <= '0;
+    match_present <= '0;
     for (int i = 0; i < NUM_LANES; i++) begin
       if (result_taken[i]) begin
         match_prb <= result_prb[i];
         match_below <= result_below[i];
         match_greater <= result_greater[i];
         match_less <= result_less[i];
+        match_present <= result_present[i];
       end
     end
   end
@@ -191,22 +197,33 @@
   // Decide every monitored resource of the PRB, where a resource on shift m0 >= 6 has its ACK shift below
   assign unmatched_decision = (core_config.dtx_threshold != '0) ? DECISION_DTX : DECISION_NACK;
 
+  // Start a NACK-only resource from its zero energy on a PRB that is never decided
+  assign unmatched_nack_only_decision = (core_config.dtx_threshold != '0) ? DECISION_ACK : DECISION_NACK;
+
   for (genvar r = 0; r < MAX_RESOURCES; r++) begin : g_resource
     logic [3:0] shift;
     logic       high;
     logic [2:0] pair;
     logic       matched;
+    logic       nack_only;
+    logic [1:0] start_decision;
 
     assign shift = core_config.resources[r].shift;
     assign high = shift >= 4'd6;
     assign pair = high ? 3'(shift - 4'd6) : shift[2:0];
     assign matched = (6'(r) < record_resources) & (core_config.resources[r].prb == match_prb);
+    assign nack_only = core_config.nack_only[r];
+    assign start_decision = nack_only ? unmatched_nack_only_decision : unmatched_decision;
 
     always_ff @(posedge clk) begin
       if (psfch_begin) begin
-        resource_decision[r] <= (6'(r) < core_config.num_resources) ? unmatched_decision : DECISION_UNUSED;
+        resource_decision[r] <= (6'(r) < core_config.num_resources) ? start_decision : DECISION_UNUSED;
       end else if (match_valid & matched) begin
-        if (match_below[pair])
+        if (nack_only & match_present[shift])
+          resource_decision[r] <= DECISION_NACK;
+        else if (nack_only)
+          resource_decision[r] <= DECISION_ACK;
+        else if (match_below[pair])
           resource_decision[r] <= DECISION_DTX;
         else if (high ? match_less[pair] : match_greater[pair])
           resource_decision[r] <= DECISION_ACK;
diff -ruN a/rtl/decision_unit_combiner.sv b/rtl/decision_unit_combiner.sv
--- a/rtl/decision_unit_combiner.sv	2026-12-23 02:07:46.629604446 +0000
+++ b/rtl/decision_unit_combiner.sv	2026-12-23 02:08:14.630717300 +0000
@@ -15,6 +15,7 @@
   output logic [5:0]  result_below,
   output logic [5:0]  result_greater,
   output logic [5:0]  result_less,
+  output logic [11:0] result_present,
   input  logic        result_taken
 );
 
@@ -31,6 +32,7 @@
   logic [4:0]        pair_greater;
   logic [4:0]        pair_less;
   logic [2:0]        pair;
+  logic [10:0]       shift_present;
 
   // Keep the first antenna's energies until the second antenna's arrive in the same order
   always_ff @(posedge clk) begin
@@ -73,6 +75,12 @@
     end
   end
 
+  // Keep which shifts are not below the DTX threshold, for the NACK-only resources
+  always_ff @(posedge clk) begin
+    if (combined_valid & (combined_shift < 4'd11))
+      shift_present[combined_shift] <= ~(combined < dtx_threshold);
+  end
+
   // Hand a finished PRB to the decision logic
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -90,6 +98,7 @@
       result_below <= {high_below, pair_below};
       result_greater <= {combined > low_energy, pair_greater};
       result_less <= {combined < low_energy, pair_less};
+      result_present <= {~(combined < dtx_threshold), shift_present};
     end
   end
 
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv	2026-12-23 02:07:46.629887208 +0000
+++ b/rtl/register_file.sv	2026-12-23 02:07:58.957403333 +0000
@@ -101,6 +101,7 @@
   logic [5:0] num_resources;
   logic [5:0] resource_prb [0:MAX_RESOURCES-1];
   logic [3:0] resource_shift [0:MAX_RESOURCES-1];
+  logic resource_nack_only [0:MAX_RESOURCES-1];
   logic [15:0] frozen_word [0:31];
 
   always_ff @(posedge ring_clk) begin
@@ -119,6 +120,7 @@
       for (int r = 0; r < MAX_RESOURCES; r++) begin
         resource_prb[r] <= '0;
         resource_shift[r] <= '0;
+        resource_nack_only[r] <= 1'b0;
       end
       for (int j = 0; j < 32; j++)
         frozen_word[j] <= '0;
@@ -148,6 +150,7 @@
       if (access_resource) begin
         resource_prb[resource_index] <= access_data[5:0];
         resource_shift[resource_index] <= access_data[11:8];
+        resource_nack_only[resource_index] <= access_data[12];
       end
       if (access_frozen)
         frozen_word[frozen_index] <= access_data;
@@ -157,16 +160,18 @@
   // Pack the bank for the core
   logic [511:0] frozen;
   resource_t [MAX_RESOURCES-1:0] resources;
+  logic [MAX_RESOURCES-1:0] nack_only;
 
   for (genvar r = 0; r < MAX_RESOURCES; r++) begin : pack_resources
     assign resources[r] = {resource_shift[r], resource_prb[r]};
+    assign nack_only[r] = resource_nack_only[r];
   end
 
   for (genvar j = 0; j < 32; j++) begin : pack_frozen
     assign frozen[16 * j +: 16] = frozen_word[j];
   end
 
-  assign ring_config = {frozen, resources, num_resources, sci_threshold_high, sci_threshold_low,
+  assign ring_config = {nack_only, frozen, resources, num_resources, sci_threshold_high, sci_threshold_low,
                         dtx_threshold_high, dtx_threshold_low, base_phase_high, base_phase_low,
                         payload_size, num_subchannels, two_antennas, num_prbs};
 
@@ -222,7 +227,8 @@
         read_value = {12'd0, status};
       default: begin
         if (access_resource)
-          read_value = {4'd0, resource_shift[resource_index], 2'd0, resource_prb[resource_index]};
+          read_value = {3'd0, resource_nack_only[resource_index], resource_shift[resource_index], 2'd0,
+                        resource_prb[resource_index]};
         if (access_frozen)
           read_value = frozen_word[frozen_index];
         if (access_snap && snap_index <= 3'd4)
@@ -259,7 +265,7 @@
         write_mask = 16'h003F;
       default: begin
         if (access_resource)
-          write_mask = 16'h0F3F;
+          write_mask = 16'h1F3F;
         if (access_frozen)
           write_mask = 16'hFFFF;
       end
diff -ruN a/rtl/sidelink_pkg.sv b/rtl/sidelink_pkg.sv
--- a/rtl/sidelink_pkg.sv	2026-12-23 02:07:46.629964411 +0000
+++ b/rtl/sidelink_pkg.sv	2026-12-23 02:07:58.957150549 +0000
@@ -40,6 +40,7 @@
 
   // configuration that the core works from
   typedef struct packed {
+    logic [MAX_RESOURCES-1:0] nack_only;
     logic [511:0] frozen;
     resource_t [MAX_RESOURCES-1:0] resources;
     logic [5:0] num_resources;
diff -ruN a/tb/unit/decision_unit_tb.sv b/tb/unit/decision_unit_tb.sv
--- a/tb/unit/decision_unit_tb.sv	2026-12-23 02:07:46.630105279 +0000
+++ b/tb/unit/decision_unit_tb.sv	2026-12-23 02:08:29.814884815 +0000
@@ -212,6 +212,7 @@
       [10'h010:10'h02F]: begin
         ring_config.resources[address - 10'h010].prb = data[5:0];
         ring_config.resources[address - 10'h010].shift = data[11:8];
+        ring_config.nack_only[address - 10'h010] = data[12];
       end
       [10'h040:10'h05F]: ring_config.frozen[16 * (address - 10'h040) +: 16] = data;
       default: ;
diff -ruN a/tb/unit/ring_node_tb.sv b/tb/unit/ring_node_tb.sv
--- a/tb/unit/ring_node_tb.sv	2026-12-23 02:07:46.630191433 +0000
+++ b/tb/unit/ring_node_tb.sv	2026-12-23 02:25:43.394304788 +0000
@@ -259,18 +259,21 @@
     if (address == 10'h00A)
       return 16'h003F;
     if (address >= 10'h010 && address <= 10'h02F)
-      return 16'h0F3F;
+      return 16'h1F3F;
     return 16'hFFFF;
   endfunction
 
   function automatic config_t model_config();
     logic [511:0] frozen;
     logic [319:0] resources;
+    logic [31:0] nack_only;
     for (int r = 0; r < 32; r++)
       resources[10 * r +: 10] = {model[16 + r][11:8], model[16 + r][5:0]};
+    for (int r = 0; r < 32; r++)
+      nack_only[r] = model[16 + r][12];
     for (int j = 0; j < 32; j++)
       frozen[16 * j +: 16] = model[64 + j];
-    return {frozen, resources, model[10][5:0], model[9][6:0], model[8], model[7], model[6], model[5][7:0], model[4],
+    return {nack_only, frozen, resources, model[10][5:0], model[9][6:0], model[8], model[7], model[6], model[5][7:0], model[4],
             model[3][7:0], model[2][2:0], model[1][8], model[1][5:0]};
   endfunction
 
