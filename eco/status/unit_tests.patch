--- a/tests/unit/egc_back_tb.sv
+++ b/tests/unit/egc_back_tb.sv
@@ -20,7 +20,7 @@
   localparam logic [15:0] ADDRESS_BATCHES = 16'h001C;
   localparam logic [15:0] ADDRESS_LANES = 16'h0020;
   localparam logic [15:0] ADDRESS_NONFINITE = 16'h0024;
-  localparam logic [31:0] ID_VALUE = 32'h45474304;
+  localparam logic [31:0] ID_VALUE = 32'h45474305;
 
   // Result counting
   int checks = 0;
@@ -1262,7 +1262,7 @@
   task automatic pulse_resets(reset_t kind, bit same_length);
     int core_length;
     int cfg_length;
-    core_length = 8*CORE_PERIOD;
+    core_length = 16*CORE_PERIOD;
     cfg_length = 8*CFG_PERIOD;
     if (kind == RESET_BOTH && same_length) begin
       core_length = cfg_length;
