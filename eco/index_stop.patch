diff --git a/rtl/ssp.sv b/rtl/ssp.sv
index 88b8a83..50b3d2b 100644
--- a/rtl/ssp.sv
+++ b/rtl/ssp.sv
@@ -68,6 +68,7 @@ module ssp #(
   logic             result_first;
   logic             result_last;
   logic [11:0]      result_index;
+  logic [11:0]      result_word_index;
   logic [8:0]       result_fill;
 
   logic word_done;
@@ -178,6 +179,7 @@ module ssp #(
     .result_first   (result_first),
     .result_last    (result_last),
     .result_index   (result_index),
+    .result_word_index (result_word_index),
     .result_fill    (result_fill)
   );
 
@@ -246,6 +248,7 @@ module ssp #(
     .result_first   (result_first),
     .result_last    (result_last),
     .result_index   (result_index),
+    .result_word_index (result_word_index),
     .result_fill    (result_fill),
     .config_enables (config_enables),
     .config_rule    (config_rule),
diff --git a/rtl/ssp_back.sv b/rtl/ssp_back.sv
index 4da065f..5c10b3f 100644
--- a/rtl/ssp_back.sv
+++ b/rtl/ssp_back.sv
@@ -16,6 +16,7 @@ module ssp_back #(
   input  logic            result_first,
   input  logic            result_last,
   input  logic [11:0]     result_index,
+  input  logic [11:0]     result_word_index,
   input  logic [8:0]      result_fill,
   input  logic [B-1:0]    config_enables,
   input  logic            config_rule,
@@ -117,7 +118,7 @@ module ssp_back #(
     .lane_saturated     (lane_saturated),
     .slot_valid         (result_valid[0]),
     .slot_group         (result_group),
-    .slot_index         (result_index),
+    .slot_index         (result_word_index),
     .slot_last          (result_last),
     .config_enables     (config_enables),
     .config_rule        (config_rule),
diff --git a/rtl/ssp_sequencer.sv b/rtl/ssp_sequencer.sv
index 5ecfcfa..f6cdf25 100644
--- a/rtl/ssp_sequencer.sv
+++ b/rtl/ssp_sequencer.sv
@@ -31,6 +31,7 @@ module ssp_sequencer #(
   output logic              result_first,
   output logic              result_last,
   output logic [11:0]       result_index,
+  output logic [11:0]       result_word_index,
   output logic [8:0]        result_fill
 );
 
@@ -67,6 +68,10 @@ module ssp_sequencer #(
   logic       result_last_held;
   logic [11:0] result_index_held;
   logic [8:0] result_fill_held;
+  logic       result_update;
+  logic       result_first_next;
+  logic       index_top_next;
+  logic       index_stop;
 
   logic [7:0] read_address;
   logic [7:0] write_address;
@@ -192,6 +197,8 @@ module ssp_sequencer #(
     end
   end
 
+  assign result_update = result_busy & (result_cycle[3:0] == 4'd0);
+
   always_ff @(posedge unit_clk or negedge rst_n) begin
     if (!rst_n) begin
       result_group <= 2'd0;
@@ -199,7 +206,7 @@ module ssp_sequencer #(
       result_last <= 1'b0;
       result_index <= 12'd0;
       result_fill <= 9'd0;
-    end else if (result_busy & (result_cycle[3:0] == 4'd0)) begin
+    end else if (result_update) begin
       result_group <= result_cycle[5:4];
       result_first <= result_first_held;
       result_last <= result_last_held;
@@ -208,6 +215,27 @@ module ssp_sequencer #(
     end
   end
 
+  // output index stop
+  // result_index counts periods modulo 4096 and its low byte is the level
+  // units' slot pointer, so it keeps counting. The flag rises when the count
+  // wraps inside an A-scan (bit 11 falls while the loaded period is not a
+  // first one) and falls when a first period is loaded; while it is high the
+  // index that the rank network carries to the host word is 4095. The flag is
+  // written from the next values of result_first and result_index[11], so it
+  // changes at the same edge as they do.
+  assign result_first_next = result_update ? result_first_held : result_first;
+  assign index_top_next = result_update ? result_index_held[11] : result_index[11];
+
+  always_ff @(posedge unit_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      index_stop <= 1'b0;
+    end else begin
+      index_stop <= ~result_first_next & (index_stop | (result_index[11] & ~index_top_next));
+    end
+  end
+
+  assign result_word_index = result_index | {12{index_stop}};
+
   // coefficient port registers
   // lane 2s reads RAM s in even cycles and lane 2s+1 in odd cycles, two taps a word
   assign read_address = {config_page, cycle[5:4], cycle[0], cycle[3:1]};
