--- a/tb/pse_tb_types.sv
+++ b/tb/pse_tb_types.sv
@@ -12,7 +12,7 @@
   localparam bit [1:0] RESP_SLVERR = 2'b10;
 
   // changes that the slices must carry, reported in status bits 50 and 49
-  localparam bit TIE_BREAK = 1'b0;
+  localparam bit TIE_BREAK = 1'b1;
   localparam bit LOSS_FLAG = 1'b0;
 
   localparam bit [19:0] GLOBAL_BASE = 20'h80000;
