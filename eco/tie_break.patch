--- a/rtl/pse_cost.sv
+++ b/rtl/pse_cost.sv
@@ -16,7 +16,8 @@
   output logic [15:0] cost,
   output logic        eligible,
   output logic [19:0] sum,
-  output logic [15:0] label
+  output logic [15:0] label,
+  output logic        newest_mark
 );
 
   logic [7:0]  congestion_local;
@@ -64,6 +65,7 @@
     eligible <= enable && (all_zero ? empty_fit : fit);
     sum <= bytes_sum[20] ? 20'hfffff : bytes_sum[19:0];
     label <= entry[16:1];
+    newest_mark <= marks[0];
   end
 
 endmodule
--- a/rtl/pse_slice.sv
+++ b/rtl/pse_slice.sv
@@ -92,6 +92,7 @@
   logic [15:0][15:0]      cost;
   logic [15:0][19:0]      sum;
   logic [15:0][15:0]      label;
+  logic [15:0]            newest_mark;
 
   logic [3:0]             root_select;
   logic [3:0]             leaf_eligible;
@@ -201,13 +202,15 @@
         .cost          (cost[p]),
         .eligible      (eligible[p]),
         .sum           (sum[p]),
-        .label         (label[p])
+        .label         (label[p]),
+        .newest_mark   (newest_mark[p])
       );
     end else begin : g_absent
       assign cost[p] = '0;
       assign eligible[p] = 1'b0;
       assign sum[p] = '0;
       assign label[p] = '0;
+      assign newest_mark[p] = 1'b0;
     end
   end
 
@@ -218,6 +221,7 @@
     .cost          (cost),
     .sum           (sum),
     .label         (label),
+    .newest_mark   (newest_mark),
     .root_select   (root_select),
     .leaf_eligible (leaf_eligible),
     .leaf_select   (leaf_select),
@@ -250,7 +254,8 @@
     .leaf_label          (leaf_label),
     .config_data         (config_data),
     .config_mask         (config_mask),
-    .status              (status),
+    // bit 50 of the status reads 1 with the tie-break change
+    .status              ({status[63:51], 1'b1, status[49:0]}),
     .column_write_enable (column_write_enable),
     .write_address       (write_address),
     .column_write_data   (column_write_data),
--- a/rtl/pse_slice_node.sv
+++ b/rtl/pse_slice_node.sv
@@ -1,25 +1,55 @@
 module pse_slice_node (
   input  logic [3:0]       eligible,
   input  logic [3:0][15:0] cost,
+  input  logic [3:0]       mark,
   output logic [3:0]       select
 );
 
-  // wins_ij: input i wins over input j (i < j). The lower index wins ties,
-  // and an ineligible input loses to every other one.
-  logic wins_01;
-  logic wins_02;
-  logic wins_03;
-  logic wins_12;
-  logic wins_13;
-  logic wins_23;
+  // wins_ij: input i wins over input j (i < j). Of equal costs a clear newest
+  // mark wins, then the lower index, and an ineligible input loses to every
+  // other one. The base order, the strict order and the wins stay apart in
+  // synthesis, so that the change on the routed base keeps the base
+  // comparators and adds the strict ones beside them.
+  (* keep *) logic base_01;
+  (* keep *) logic base_02;
+  (* keep *) logic base_03;
+  (* keep *) logic base_12;
+  (* keep *) logic base_13;
+  (* keep *) logic base_23;
+  (* keep *) logic below_01;
+  (* keep *) logic below_02;
+  (* keep *) logic below_03;
+  (* keep *) logic below_12;
+  (* keep *) logic below_13;
+  (* keep *) logic below_23;
+  (* keep *) logic wins_01;
+  (* keep *) logic wins_02;
+  (* keep *) logic wins_03;
+  (* keep *) logic wins_12;
+  (* keep *) logic wins_13;
+  (* keep *) logic wins_23;
 
   // six pairs at once
-  assign wins_01 = !eligible[1] || (eligible[0] && cost[0] <= cost[1]);
-  assign wins_02 = !eligible[2] || (eligible[0] && cost[0] <= cost[2]);
-  assign wins_03 = !eligible[3] || (eligible[0] && cost[0] <= cost[3]);
-  assign wins_12 = !eligible[2] || (eligible[1] && cost[1] <= cost[2]);
-  assign wins_13 = !eligible[3] || (eligible[1] && cost[1] <= cost[3]);
-  assign wins_23 = !eligible[3] || (eligible[2] && cost[2] <= cost[3]);
+  assign base_01 = !eligible[1] || (eligible[0] && cost[0] <= cost[1]);
+  assign base_02 = !eligible[2] || (eligible[0] && cost[0] <= cost[2]);
+  assign base_03 = !eligible[3] || (eligible[0] && cost[0] <= cost[3]);
+  assign base_12 = !eligible[2] || (eligible[1] && cost[1] <= cost[2]);
+  assign base_13 = !eligible[3] || (eligible[1] && cost[1] <= cost[3]);
+  assign base_23 = !eligible[3] || (eligible[2] && cost[2] <= cost[3]);
+
+  assign below_01 = cost[0] < cost[1];
+  assign below_02 = cost[0] < cost[2];
+  assign below_03 = cost[0] < cost[3];
+  assign below_12 = cost[1] < cost[2];
+  assign below_13 = cost[1] < cost[3];
+  assign below_23 = cost[2] < cost[3];
+
+  assign wins_01 = base_01 && (!eligible[1] || below_01 || !mark[0] || mark[1]);
+  assign wins_02 = base_02 && (!eligible[2] || below_02 || !mark[0] || mark[2]);
+  assign wins_03 = base_03 && (!eligible[3] || below_03 || !mark[0] || mark[3]);
+  assign wins_12 = base_12 && (!eligible[2] || below_12 || !mark[1] || mark[2]);
+  assign wins_13 = base_13 && (!eligible[3] || below_13 || !mark[1] || mark[3]);
+  assign wins_23 = base_23 && (!eligible[3] || below_23 || !mark[2] || mark[3]);
 
   // one-hot select
   assign select[0] = wins_01 & wins_02 & wins_03;
--- a/rtl/pse_tree.sv
+++ b/rtl/pse_tree.sv
@@ -4,6 +4,7 @@
   input  logic [15:0][15:0] cost,
   input  logic [15:0][19:0] sum,
   input  logic [15:0][15:0] label,
+  input  logic [15:0]       newest_mark,
   output logic [3:0]        root_select,
   output logic [3:0]        leaf_eligible,
   output logic [3:0][3:0]   leaf_select,
@@ -15,13 +16,16 @@
   logic [3:0][15:0] winner_cost;
   logic [3:0][19:0] winner_sum;
   logic [3:0][15:0] winner_label;
+  logic [3:0]       winner_mark;
   logic [3:0][15:0] leaf_cost;
+  logic [3:0]       leaf_mark;
 
   // leaf nodes, stage t
   for (genvar g = 0; g < 4; g++) begin : g_leaf
     pse_slice_node u_node (
       .eligible (eligible[4*g+3:4*g]),
       .cost     (cost[4*g+3:4*g]),
+      .mark     (newest_mark[4*g+3:4*g]),
       .select   (select[g])
     );
   end
@@ -30,11 +34,13 @@
     winner_cost = '0;
     winner_sum = '0;
     winner_label = '0;
+    winner_mark = '0;
     for (int g = 0; g < 4; g++) begin
       for (int i = 0; i < 4; i++) begin
         winner_cost[g] |= cost[4*g+i] & {16{select[g][i]}};
         winner_sum[g] |= sum[4*g+i] & {20{select[g][i]}};
         winner_label[g] |= label[4*g+i] & {16{select[g][i]}};
+        winner_mark[g] |= newest_mark[4*g+i] & select[g][i];
       end
     end
   end
@@ -47,12 +53,14 @@
     leaf_cost <= winner_cost;
     leaf_sum <= winner_sum;
     leaf_label <= winner_label;
+    leaf_mark <= winner_mark;
   end
 
   // root node, stage w
   pse_slice_node u_root (
     .eligible (leaf_eligible),
     .cost     (leaf_cost),
+    .mark     (leaf_mark),
     .select   (root_select)
   );
 
