--- a/tests/netlist/xstate_tb.sv
+++ b/tests/netlist/xstate_tb.sv
@@ -18,7 +18,7 @@
     16'h0000, 16'h0004, 16'h0008, 16'h000C, 16'h0010, 16'h0014, 16'h0018, 16'h001C, 16'h0020, 16'h0024
   };
   localparam logic [31:0] RESET_VALUES [REGISTERS] = '{
-    32'h4547_4304, 32'd3, 32'd128, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0
+    32'h4547_4305, 32'd3, 32'd128, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0
   };
   localparam int LANES_REGISTER = 8;
 
@@ -88,11 +88,13 @@
     end
   endfunction
 
-  // Each reset pin is held low for RESET_CYCLES of its own clock. The core pulse ends with the
-  // cfg pulse by default, because a core released first can act on the cfg request flag before
-  // the cfg reset has cleared it, and then loads CONTROL from the unreset holding registers.
+  // The cfg pin is held low for RESET_CYCLES of cfg_clk and the core pin for CORE_RESET_CYCLES of
+  // core_clk. The core pulse ends with the cfg pulse by default, because a core released first can
+  // act on the cfg request flag before the cfg reset has cleared it, and then loads CONTROL from the
+  // unreset holding registers.
+  localparam int CORE_RESET_CYCLES = 16;
   localparam realtime CFG_RELEASE = CFG_PERIOD / 2 + (RESET_CYCLES - 1) * CFG_PERIOD + DRIVE_DELAY;
-  localparam realtime CORE_FALL = CFG_RELEASE - RESET_CYCLES * CORE_PERIOD;
+  localparam realtime CORE_FALL = CFG_RELEASE - CORE_RESET_CYCLES * CORE_PERIOD;
 
   initial begin
     if (RELEASE_TOGETHER && CORE_FALL > 0) begin
@@ -102,7 +104,7 @@
       #(CFG_RELEASE - CORE_FALL);
     end else begin
       core_rst_n = 1'b0;
-      repeat (RESET_CYCLES) @(posedge core_clk);
+      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
       #(DRIVE_DELAY);
     end
     core_rst_n = 1'b1;
