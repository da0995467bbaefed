--- a/rtl/egc_config_pkg.sv
+++ b/rtl/egc_config_pkg.sv
@@ -1,6 +1,6 @@
 // Build configuration
 package egc_config_pkg;
 
-  localparam int LANES = 4;
+  localparam int LANES = 2;
 
 endpackage
