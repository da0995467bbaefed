--- a/rtl/egc_regs.sv
+++ b/rtl/egc_regs.sv
@@ -181,15 +181,24 @@
     nonfinite_seen <= !rst & (row_nonfinite | (nonfinite_seen & !status_clear));
   end
 
+  // Busy flag
+  // This flop also goes in as a spare cell. It delays STATUS bit 1 by one cycle, so that busy changes on the
+  // same edges as bits 0 and 2, which are both one edge behind the port handshakes that move busy.
+  logic busy_seen;
+
+  always_ff @(posedge clk) begin
+    busy_seen <= !rst & busy;
+  end
+
   // Read mux
   logic [31:0] read_value;
 
   always_comb begin
     case (access_address)
-      ADDRESS_ID:         read_value = 32'h45474304;
+      ADDRESS_ID:         read_value = 32'h45474305;
       ADDRESS_CONTROL:    read_value = {30'd0, control};
       ADDRESS_BATCH_SIZE: read_value = {24'd0, batch_size};
-      ADDRESS_STATUS:     read_value = {29'd0, nonfinite_seen, busy, batch_open};
+      ADDRESS_STATUS:     read_value = {29'd0, nonfinite_seen, busy_seen, batch_open};
       ADDRESS_LOOKUPS:    read_value = lookups;
       ADDRESS_ROWS:       read_value = rows;
       ADDRESS_BATCHES:    read_value = batches;
