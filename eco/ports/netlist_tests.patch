--- a/tests/netlist/xstate_tb.sv
+++ b/tests/netlist/xstate_tb.sv
@@ -18,7 +18,7 @@
     16'h0000, 16'h0004, 16'h0008, 16'h000C, 16'h0010, 16'h0014, 16'h0018, 16'h001C, 16'h0020, 16'h0024
   };
   localparam logic [31:0] RESET_VALUES [REGISTERS] = '{
-    32'h4547_4303, 32'd3, 32'd128, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0
+    32'h4547_4304, 32'd3, 32'd128, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0
   };
   localparam int LANES_REGISTER = 8;
 
