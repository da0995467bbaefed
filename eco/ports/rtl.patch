--- a/rtl/egc_regs.sv
+++ b/rtl/egc_regs.sv
@@ -186,7 +186,7 @@
 
   always_comb begin
     case (access_address)
-      ADDRESS_ID:         read_value = 32'h45474303;
+      ADDRESS_ID:         read_value = 32'h45474304;
       ADDRESS_CONTROL:    read_value = {30'd0, control};
       ADDRESS_BATCH_SIZE: read_value = {24'd0, batch_size};
       ADDRESS_STATUS:     read_value = {29'd0, nonfinite_seen, busy, batch_open};
