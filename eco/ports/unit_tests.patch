--- a/tests/unit/egc_back_tb.sv
+++ b/tests/unit/egc_back_tb.sv
@@ -20,7 +20,7 @@
   localparam logic [15:0] ADDRESS_BATCHES = 16'h001C;
   localparam logic [15:0] ADDRESS_LANES = 16'h0020;
   localparam logic [15:0] ADDRESS_NONFINITE = 16'h0024;
-  localparam logic [31:0] ID_VALUE = 32'h45474303;
+  localparam logic [31:0] ID_VALUE = 32'h45474304;
 
   // Result counting
   int checks = 0;
