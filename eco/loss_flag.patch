--- a/rtl/pse_slice.sv
+++ b/rtl/pse_slice.sv
@@ -102,6 +102,8 @@
   logic                   decision_sent;
   logic                   decided;
   logic                   blocked;
+  logic                   marks_saturated;
+  logic                   flag_clear;
   logic [63:0]            status;
 
   assign scan_out = '0;
@@ -267,6 +269,8 @@
     .table_ready         (table_ready),
     .decided             (decided),
     .blocked             (blocked),
+    .marks_saturated     (marks_saturated),
+    .flag_clear          (flag_clear),
     .dec_credit          (dec_credit),
     .dec_valid           (dec_valid),
     .dec_data            (dec_data),
@@ -277,11 +281,13 @@
 
   // slice status
   pse_slice_cfg #(.PATHS(PATHS)) u_status (
-    .clk      (clk),
-    .rst_n    (reset_n),
-    .decision (decided),
-    .blocked  (blocked),
-    .status   (status)
+    .clk             (clk),
+    .rst_n           (reset_n),
+    .decision        (decided),
+    .blocked         (blocked),
+    .marks_saturated (marks_saturated),
+    .flag_clear      (flag_clear),
+    .status          (status)
   );
 
 endmodule
--- a/rtl/pse_slice_cfg.sv
+++ b/rtl/pse_slice_cfg.sv
@@ -5,12 +5,15 @@
   input  logic        rst_n,
   input  logic        decision,
   input  logic        blocked,
+  input  logic        marks_saturated,
+  input  logic        flag_clear,
   output logic [63:0] status
 );
 
   logic        reset_n;
   logic [31:0] decision_count;
   logic [15:0] blocked_count;
+  logic        loss_saturated;
 
   always_ff @(posedge clk) begin
     reset_n <= rst_n;
@@ -20,6 +23,7 @@
     if (!reset_n) begin
       decision_count <= '0;
       blocked_count <= '0;
+      loss_saturated <= 1'b0;
     end else begin
       if (decision) begin
         decision_count <= decision_count + 32'd1;
@@ -27,10 +31,11 @@
       if (blocked && blocked_count != 16'hffff) begin
         blocked_count <= blocked_count + 16'd1;
       end
+      loss_saturated <= marks_saturated | (loss_saturated & !flag_clear);
     end
   end
 
-  // bit 48 is kept for the loss-saturation flag and reads 0
-  assign status = {8'(PATHS), 7'd0, 1'b0, blocked_count, decision_count};
+  // bit 49 reads 1 with the loss-saturation flag in bit 48
+  assign status = {8'(PATHS), 6'd0, 1'b1, loss_saturated, blocked_count, decision_count};
 
 endmodule
--- a/rtl/pse_update.sv
+++ b/rtl/pse_update.sv
@@ -43,6 +43,8 @@
   output logic                   table_ready,
   output logic                   decided,
   output logic                   blocked,
+  output logic                   marks_saturated,
+  output logic                   flag_clear,
   input  logic                   dec_credit,
   output logic                   dec_valid,
   output logic [63:0]            dec_data,
@@ -236,6 +238,10 @@
   assign decided = w_request;
   assign blocked = w_request & !any_eligible;
 
+  // loss-saturation flag of the slice status
+  assign marks_saturated = w_ack & (&w_entry[24:17]);
+  assign flag_clear = w_write & (w_column == STATUS_COLUMN) & config_mask[48] & config_data[48];
+
   // decision word
   assign decision[45:44] = any_eligible ? 2'b01 : 2'b10;
   assign decision[43:28] = winner_label & {16{any_eligible}};
