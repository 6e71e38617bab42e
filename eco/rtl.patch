--- a/rtl/sbs.sv
+++ b/rtl/sbs.sv
@@ -77,6 +77,7 @@
   logic [BANKS-1:0]                            candidate_valid;
   logic [BANKS-1:0][SLOT_BITS-1:0]             candidate_slot;
   logic [BANKS-1:0][TIMESTAMP_BITS-1:0]        candidate_timestamp;
+  logic [BANKS-1:0]                            candidate_priority;
   logic                                        bank_reset_n;
   logic [BANKS:0][BANK_SCAN_CHAINS-1:0]        bank_scan;
 
@@ -215,6 +216,7 @@
     .candidate_valid     (candidate_valid),
     .candidate_slot      (candidate_slot),
     .candidate_timestamp (candidate_timestamp),
+    .candidate_priority  (candidate_priority),
     .request             (request),
     .winner_valid        (winner_valid),
     .winner_slot         (winner_slot)
@@ -331,7 +333,6 @@
   // stitched at placement. The banks are chained from bank 0 along the south
   // row and back along the north row (0, 4, 5, 6, 7, 3, 2, 1), so that both
   // ends lie below the scan pins and no hop crosses the die.
-  // candidate_priority stays open until the merge compares priority.
   assign bank_reset_n = !reset_delayed;
   assign bank_scan[0] = scan_in[BANK_SCAN_CHAINS-1:0];
 
@@ -357,7 +358,7 @@
     .candidate_valid     (candidate_valid[0]),
     .candidate_slot      (candidate_slot[0]),
     .candidate_timestamp (candidate_timestamp[0]),
-    .candidate_priority  (),
+    .candidate_priority  (candidate_priority[0]),
     .scan_en             (scan_en),
     .test_mode           (test_mode),
     .scan_in             (bank_scan[0]),
@@ -386,7 +387,7 @@
     .candidate_valid     (candidate_valid[1]),
     .candidate_slot      (candidate_slot[1]),
     .candidate_timestamp (candidate_timestamp[1]),
-    .candidate_priority  (),
+    .candidate_priority  (candidate_priority[1]),
     .scan_en             (scan_en),
     .test_mode           (test_mode),
     .scan_in             (bank_scan[7]),
@@ -415,7 +416,7 @@
     .candidate_valid     (candidate_valid[2]),
     .candidate_slot      (candidate_slot[2]),
     .candidate_timestamp (candidate_timestamp[2]),
-    .candidate_priority  (),
+    .candidate_priority  (candidate_priority[2]),
     .scan_en             (scan_en),
     .test_mode           (test_mode),
     .scan_in             (bank_scan[6]),
@@ -444,7 +445,7 @@
     .candidate_valid     (candidate_valid[3]),
     .candidate_slot      (candidate_slot[3]),
     .candidate_timestamp (candidate_timestamp[3]),
-    .candidate_priority  (),
+    .candidate_priority  (candidate_priority[3]),
     .scan_en             (scan_en),
     .test_mode           (test_mode),
     .scan_in             (bank_scan[5]),
@@ -473,7 +474,7 @@
     .candidate_valid     (candidate_valid[4]),
     .candidate_slot      (candidate_slot[4]),
     .candidate_timestamp (candidate_timestamp[4]),
-    .candidate_priority  (),
+    .candidate_priority  (candidate_priority[4]),
     .scan_en             (scan_en),
     .test_mode           (test_mode),
     .scan_in             (bank_scan[1]),
@@ -502,7 +503,7 @@
     .candidate_valid     (candidate_valid[5]),
     .candidate_slot      (candidate_slot[5]),
     .candidate_timestamp (candidate_timestamp[5]),
-    .candidate_priority  (),
+    .candidate_priority  (candidate_priority[5]),
     .scan_en             (scan_en),
     .test_mode           (test_mode),
     .scan_in             (bank_scan[2]),
@@ -531,7 +532,7 @@
     .candidate_valid     (candidate_valid[6]),
     .candidate_slot      (candidate_slot[6]),
     .candidate_timestamp (candidate_timestamp[6]),
-    .candidate_priority  (),
+    .candidate_priority  (candidate_priority[6]),
     .scan_en             (scan_en),
     .test_mode           (test_mode),
     .scan_in             (bank_scan[3]),
@@ -560,7 +561,7 @@
     .candidate_valid     (candidate_valid[7]),
     .candidate_slot      (candidate_slot[7]),
     .candidate_timestamp (candidate_timestamp[7]),
-    .candidate_priority  (),
+    .candidate_priority  (candidate_priority[7]),
     .scan_en             (scan_en),
     .test_mode           (test_mode),
     .scan_in             (bank_scan[4]),
--- a/rtl/sbs_bank_order.sv
+++ b/rtl/sbs_bank_order.sv
@@ -1,35 +1,43 @@
-// Age compares for a group of four
+// Service order for a group of four
 
 module sbs_bank_order
   import sbs_pkg::*;
 (
   input  logic [3:0][TIMESTAMP_BITS-1:0] timestamp,
-  output logic                           older_1_0,
-  output logic                           older_3_2,
-  output logic                           older_2_0,
-  output logic                           older_3_0,
-  output logic                           older_2_1,
-  output logic                           older_3_1
+  input  logic [3:0]                     priority_bit,
+  output logic                           ahead_1_0,
+  output logic                           ahead_3_2,
+  output logic                           ahead_2_0,
+  output logic                           ahead_3_0,
+  output logic                           ahead_2_1,
+  output logic                           ahead_3_1
 );
 
-  // Test whether the later node is strictly older than the earlier one
-  function automatic logic is_older(
+  // Test whether the later node goes strictly before the earlier one
+  // The class bits come straight from registers, so a class difference
+  // only overrides the last gate of the age compare.
+  function automatic logic is_ahead(
     input logic [TIMESTAMP_BITS-1:0] later,
-    input logic [TIMESTAMP_BITS-1:0] earlier
+    input logic [TIMESTAMP_BITS-1:0] earlier,
+    input logic                      later_priority,
+    input logic                      earlier_priority
   );
     logic [TIMESTAMP_BITS-1:0] distance;
     distance = earlier - later;
+    if (later_priority != earlier_priority) begin
+      return later_priority;
+    end
     return (distance != '0) && !distance[TIMESTAMP_BITS-1];
   endfunction
 
   // Compare the first-level pairs
-  assign older_1_0 = is_older(timestamp[1], timestamp[0]);
-  assign older_3_2 = is_older(timestamp[3], timestamp[2]);
+  assign ahead_1_0 = is_ahead(timestamp[1], timestamp[0], priority_bit[1], priority_bit[0]);
+  assign ahead_3_2 = is_ahead(timestamp[3], timestamp[2], priority_bit[3], priority_bit[2]);
 
   // Compare every cross pair
-  assign older_2_0 = is_older(timestamp[2], timestamp[0]);
-  assign older_3_0 = is_older(timestamp[3], timestamp[0]);
-  assign older_2_1 = is_older(timestamp[2], timestamp[1]);
-  assign older_3_1 = is_older(timestamp[3], timestamp[1]);
+  assign ahead_2_0 = is_ahead(timestamp[2], timestamp[0], priority_bit[2], priority_bit[0]);
+  assign ahead_3_0 = is_ahead(timestamp[3], timestamp[0], priority_bit[3], priority_bit[0]);
+  assign ahead_2_1 = is_ahead(timestamp[2], timestamp[1], priority_bit[2], priority_bit[1]);
+  assign ahead_3_1 = is_ahead(timestamp[3], timestamp[1], priority_bit[3], priority_bit[1]);
 
 endmodule
--- a/rtl/sbs_bank_select.sv
+++ b/rtl/sbs_bank_select.sv
@@ -2,12 +2,12 @@
 
 module sbs_bank_select (
   input  logic [3:0] valid,
-  input  logic       older_1_0,
-  input  logic       older_3_2,
-  input  logic       older_2_0,
-  input  logic       older_3_0,
-  input  logic       older_2_1,
-  input  logic       older_3_1,
+  input  logic       ahead_1_0,
+  input  logic       ahead_3_2,
+  input  logic       ahead_2_0,
+  input  logic       ahead_3_0,
+  input  logic       ahead_2_1,
+  input  logic       ahead_3_1,
   output logic       winner_valid,
   output logic [1:0] winner
 );
@@ -16,12 +16,12 @@
   logic pick_3;
   logic left_valid;
   logic right_valid;
-  logic right_older;
+  logic right_ahead;
   logic pick_right;
 
   // Pick within each pair
-  assign pick_1 = valid[1] && (!valid[0] || older_1_0);
-  assign pick_3 = valid[3] && (!valid[2] || older_3_2);
+  assign pick_1 = valid[1] && (!valid[0] || ahead_1_0);
+  assign pick_3 = valid[3] && (!valid[2] || ahead_3_2);
   assign left_valid = valid[0] || valid[1];
   assign right_valid = valid[2] || valid[3];
 
@@ -29,15 +29,15 @@
   // that of a two-level tree even when timestamps are 2048 or more apart.
   always_comb begin
     case ({pick_3, pick_1})
-      2'b00: right_older = older_2_0;
-      2'b01: right_older = older_2_1;
-      2'b10: right_older = older_3_0;
-      default: right_older = older_3_1;
+      2'b00: right_ahead = ahead_2_0;
+      2'b01: right_ahead = ahead_2_1;
+      2'b10: right_ahead = ahead_3_0;
+      default: right_ahead = ahead_3_1;
     endcase
   end
 
   // Pick between the pairs, the left one on a tie
-  assign pick_right = right_valid && (!left_valid || right_older);
+  assign pick_right = right_valid && (!left_valid || right_ahead);
   assign winner_valid = left_valid || right_valid;
   assign winner = pick_right ? {1'b1, pick_3} : {1'b0, pick_1};
 
--- a/rtl/sbs_bank_tree.sv
+++ b/rtl/sbs_bank_tree.sv
@@ -1,4 +1,4 @@
-// Oldest-first selection trees
+// Selection trees by class and age
 
 module sbs_bank_tree
   import sbs_pkg::*;
@@ -46,12 +46,12 @@
   logic [3:0][TIMESTAMP_BITS-1:0] last_timestamp;
   logic [3:0][3:0]                last_index;
   logic [3:0]                     last_priority;
-  logic                           last_older_1_0;
-  logic                           last_older_3_2;
-  logic                           last_older_2_0;
-  logic                           last_older_3_0;
-  logic                           last_older_2_1;
-  logic                           last_older_3_1;
+  logic                           last_ahead_1_0;
+  logic                           last_ahead_3_2;
+  logic                           last_ahead_2_0;
+  logic                           last_ahead_3_0;
+  logic                           last_ahead_2_1;
+  logic                           last_ahead_3_1;
   logic                           last_winner_valid;
   logic [1:0]                     last_winner;
 
@@ -69,28 +69,29 @@
 
   // Reduce groups of four leaves
   for (genvar group = 0; group < STAGE1_NODES; group++) begin : leaf_group
-    logic older_1_0;
-    logic older_3_2;
-    logic older_2_0;
-    logic older_3_0;
-    logic older_2_1;
-    logic older_3_1;
+    logic ahead_1_0;
+    logic ahead_3_2;
+    logic ahead_2_0;
+    logic ahead_3_0;
+    logic ahead_2_1;
+    logic ahead_3_1;
     logic [3:0][TIMESTAMP_BITS-1:0] group_timestamp;
     logic [3:0] group_priority;
 
     assign group_timestamp = leaf_timestamp[4*group +: 4];
     assign group_priority = leaf_priority[4*group +: 4];
 
-    // Leaves hold the same timestamps in every tree, so one set of
-    // compares per group serves all eight links.
+    // Leaves hold the same timestamps and classes in every tree, so one
+    // set of compares per group serves all eight links.
     sbs_bank_order u_order (
-      .timestamp (group_timestamp),
-      .older_1_0 (older_1_0),
-      .older_3_2 (older_3_2),
-      .older_2_0 (older_2_0),
-      .older_3_0 (older_3_0),
-      .older_2_1 (older_2_1),
-      .older_3_1 (older_3_1)
+      .timestamp    (group_timestamp),
+      .priority_bit (group_priority),
+      .ahead_1_0    (ahead_1_0),
+      .ahead_3_2    (ahead_3_2),
+      .ahead_2_0    (ahead_2_0),
+      .ahead_3_0    (ahead_3_0),
+      .ahead_2_1    (ahead_2_1),
+      .ahead_3_1    (ahead_3_1)
     );
 
     for (genvar link = 0; link < LINKS; link++) begin : tree
@@ -103,12 +104,12 @@
 
       sbs_bank_select u_select (
         .valid        (valid),
-        .older_1_0    (older_1_0),
-        .older_3_2    (older_3_2),
-        .older_2_0    (older_2_0),
-        .older_3_0    (older_3_0),
-        .older_2_1    (older_2_1),
-        .older_3_1    (older_3_1),
+        .ahead_1_0    (ahead_1_0),
+        .ahead_3_2    (ahead_3_2),
+        .ahead_2_0    (ahead_2_0),
+        .ahead_3_0    (ahead_3_0),
+        .ahead_2_1    (ahead_2_1),
+        .ahead_3_1    (ahead_3_1),
         .winner_valid (leaf_winner_valid[link][group]),
         .winner       (leaf_winner[link][group])
       );
@@ -126,12 +127,12 @@
   // Reduce groups of four stage 1 nodes
   for (genvar link = 0; link < LINKS; link++) begin : stage1_tree
     for (genvar group = 0; group < STAGE2_NODES; group++) begin : stage1_group
-      logic older_1_0;
-      logic older_3_2;
-      logic older_2_0;
-      logic older_3_0;
-      logic older_2_1;
-      logic older_3_1;
+      logic ahead_1_0;
+      logic ahead_3_2;
+      logic ahead_2_0;
+      logic ahead_3_0;
+      logic ahead_2_1;
+      logic ahead_3_1;
       logic [3:0][TIMESTAMP_BITS-1:0] group_timestamp;
       logic [3:0][1:0] group_index;
       logic [3:0] group_priority;
@@ -141,23 +142,24 @@
       assign group_priority = stage1_priority[link][4*group +: 4];
 
       sbs_bank_order u_order (
-        .timestamp (group_timestamp),
-        .older_1_0 (older_1_0),
-        .older_3_2 (older_3_2),
-        .older_2_0 (older_2_0),
-        .older_3_0 (older_3_0),
-        .older_2_1 (older_2_1),
-        .older_3_1 (older_3_1)
+        .timestamp    (group_timestamp),
+        .priority_bit (group_priority),
+        .ahead_1_0    (ahead_1_0),
+        .ahead_3_2    (ahead_3_2),
+        .ahead_2_0    (ahead_2_0),
+        .ahead_3_0    (ahead_3_0),
+        .ahead_2_1    (ahead_2_1),
+        .ahead_3_1    (ahead_3_1)
       );
 
       sbs_bank_select u_select (
         .valid        (stage1_valid[link][4*group +: 4]),
-        .older_1_0    (older_1_0),
-        .older_3_2    (older_3_2),
-        .older_2_0    (older_2_0),
-        .older_3_0    (older_3_0),
-        .older_2_1    (older_2_1),
-        .older_3_1    (older_3_1),
+        .ahead_1_0    (ahead_1_0),
+        .ahead_3_2    (ahead_3_2),
+        .ahead_2_0    (ahead_2_0),
+        .ahead_3_0    (ahead_3_0),
+        .ahead_2_1    (ahead_2_1),
+        .ahead_3_1    (ahead_3_1),
         .winner_valid (stage1_winner_valid[link][group]),
         .winner       (stage1_winner[link][group])
       );
@@ -186,23 +188,24 @@
 
   // Reduce the last group
   sbs_bank_order u_last_order (
-    .timestamp (last_timestamp),
-    .older_1_0 (last_older_1_0),
-    .older_3_2 (last_older_3_2),
-    .older_2_0 (last_older_2_0),
-    .older_3_0 (last_older_3_0),
-    .older_2_1 (last_older_2_1),
-    .older_3_1 (last_older_3_1)
+    .timestamp    (last_timestamp),
+    .priority_bit (last_priority),
+    .ahead_1_0    (last_ahead_1_0),
+    .ahead_3_2    (last_ahead_3_2),
+    .ahead_2_0    (last_ahead_2_0),
+    .ahead_3_0    (last_ahead_3_0),
+    .ahead_2_1    (last_ahead_2_1),
+    .ahead_3_1    (last_ahead_3_1)
   );
 
   sbs_bank_select u_last_select (
     .valid        (last_valid),
-    .older_1_0    (last_older_1_0),
-    .older_3_2    (last_older_3_2),
-    .older_2_0    (last_older_2_0),
-    .older_3_0    (last_older_3_0),
-    .older_2_1    (last_older_2_1),
-    .older_3_1    (last_older_3_1),
+    .ahead_1_0    (last_ahead_1_0),
+    .ahead_3_2    (last_ahead_3_2),
+    .ahead_2_0    (last_ahead_2_0),
+    .ahead_3_0    (last_ahead_3_0),
+    .ahead_2_1    (last_ahead_2_1),
+    .ahead_3_1    (last_ahead_3_1),
     .winner_valid (last_winner_valid),
     .winner       (last_winner)
   );
--- a/rtl/sbs_merge.sv
+++ b/rtl/sbs_merge.sv
@@ -9,6 +9,7 @@
   input  logic [BANKS-1:0]                          candidate_valid,
   input  logic [BANKS-1:0][SLOT_BITS-1:0]           candidate_slot,
   input  logic [BANKS-1:0][TIMESTAMP_BITS-1:0]      candidate_timestamp,
+  input  logic [BANKS-1:0]                          candidate_priority,
   input  logic [LINKS-1:0]                          request,
   output logic                                      winner_valid,
   output logic [SLOT_BITS-1:0]                      winner_slot
@@ -23,10 +24,14 @@
   logic [BANKS-1:0]                      merge_valid;
   logic [BANKS-1:0][SLOT_BITS-1:0]       merge_slot;
   logic [BANKS-1:0][TIMESTAMP_BITS-1:0]  merge_timestamp;
+  logic [BANKS-1:0]                      merge_priority;
 
   logic [BANKS-1:0][BANKS-1:0]           lower_first;
+  logic                                  same_class;
+  logic                                  same_half;
   logic [BANKS-1:0]                      win;
   logic [SLOT_BITS-1:0]                  win_slot;
+  logic [BANKS-1:0]                      fallback_valid;
   logic [BANKS-1:0]                      lowest;
   logic [SLOT_BITS-1:0]                  lowest_slot;
   logic                                  requested;
@@ -62,21 +67,28 @@
   always_ff @(posedge clk) begin
     merge_slot      <= candidate_slot;
     merge_timestamp <= candidate_timestamp;
+    merge_priority  <= candidate_priority;
   end
 
   // Compare every pair of banks
-  // Bank a goes before a higher bank b unless b's timestamp is older, that
-  // is (a - b) mod 4096 lies in 1 to 2047. Splitting off the top bit turns
-  // the modulo subtraction into one 11-bit magnitude compare.
+  // Bank a goes before a higher bank b when its class is higher, or when the
+  // classes match and (a - b) mod 4096 does not lie in 1 to 2047. Splitting
+  // off the top bit turns the modulo subtraction into one 11-bit magnitude
+  // compare. The class and top-bit tests only select between the two
+  // compares, so the class adds no gate in series on the timestamp path.
   always_comb begin
     lower_first = '0;
+    same_class = 1'b0;
+    same_half = 1'b0;
     for (int a = 0; a < BANKS; a++) begin
       for (int b = a + 1; b < BANKS; b++) begin
-        if (merge_timestamp[a][LOW_BITS] == merge_timestamp[b][LOW_BITS]) begin
-          lower_first[a][b] = merge_timestamp[a][LOW_BITS-1:0] <= merge_timestamp[b][LOW_BITS-1:0];
-        end else begin
-          lower_first[a][b] = merge_timestamp[a][LOW_BITS-1:0] >= merge_timestamp[b][LOW_BITS-1:0];
-        end
+        same_class = merge_priority[a] == merge_priority[b];
+        same_half = merge_timestamp[a][LOW_BITS] == merge_timestamp[b][LOW_BITS];
+        lower_first[a][b] = (!same_class && merge_priority[a])
+                          || (same_class && same_half
+                              && merge_timestamp[a][LOW_BITS-1:0] <= merge_timestamp[b][LOW_BITS-1:0])
+                          || (same_class && !same_half
+                              && merge_timestamp[a][LOW_BITS-1:0] >= merge_timestamp[b][LOW_BITS-1:0]);
       end
     end
   end
@@ -102,15 +114,17 @@
     end
   end
 
-  // Fall back to the lowest valid bank
-  // Candidates 2048 or more ticks apart can leave no bank first, which the
-  // fabric must never send. Taking one of them still keeps the link moving.
-  // This choice depends on the valid bits alone, so it is ready long before
-  // the win vector.
+  // Fall back to the lowest valid bank of the higher class present
+  // Candidates of one class 2048 or more ticks apart can leave no bank
+  // first, which the fabric must never send. Taking one of them still keeps
+  // the link moving. This choice depends on the valid and class bits alone,
+  // so it is ready long before the win vector.
+  assign fallback_valid = |(merge_valid & merge_priority) ? merge_valid & merge_priority : merge_valid;
+
   always_comb begin
     lowest = '0;
     for (int a = BANKS - 1; a >= 0; a--) begin
-      if (merge_valid[a]) begin
+      if (fallback_valid[a]) begin
         lowest = '0;
         lowest[a] = 1'b1;
       end
