Half-saddle term in the resolve step's merge decision, fed by the lane's active rule bit

--- a/rtl/xip_merge_table.sv
+++ b/rtl/xip_merge_table.sv
@@ -29,6 +29,7 @@
 
   input  logic       resolve_start,
   input  logic [7:0] margin,
+  input  logic       rule_enable,
   output logic       resolve_done,
   output logic       item_valid,
   output logic [2:0] item_compartment,
@@ -259,6 +260,7 @@
   (* keep *) logic       item_within;
   (* keep *) logic       item_distinct;
   logic [8:0] merge_limit;
+  logic       half_saddle;
   logic       a_wins;
   logic       a_is_root;
   logic [7:0] current_saddle;
@@ -270,6 +272,7 @@
 
   assign smaller_peak = (peak_a < peak_b) ? peak_a : peak_b;
   assign merge_limit = {1'b0, current_saddle} + {1'b0, margin};
+  assign half_saddle = rule_enable && {current_saddle, 1'b0} >= {1'b0, smaller_peak};
   assign a_is_root = root_a < root_b;
   assign a_wins = (peak_a > peak_b) || (peak_a == peak_b && a_is_root);
   assign item_within = {1'b0, smaller_peak} <= merge_limit;
@@ -277,7 +280,7 @@
 
   always_ff @(posedge gated_clk) begin
     if (state == RESOLVE_ITEM) begin
-      item_merge <= item_distinct && item_within;
+      item_merge <= item_distinct && (item_within || half_saddle);
       item_peak <= a_wins ? peak_a : peak_b;
       item_winner_compartment <= a_wins ? compartment_a : compartment_b;
       item_a_is_root <= a_is_root;
--- a/rtl/xip_lane.sv
+++ b/rtl/xip_lane.sv
@@ -453,6 +453,7 @@
     .label             (merge_label),
     .resolve_start     (sweep_done),
     .margin            (recipe.margin),
+    .rule_enable       (recipe.rule_enable),
     .resolve_done      (resolve_done),
     .item_valid        (item_valid),
     .item_compartment  (item_compartment),
