--- a/rtl/egc_regs.sv
+++ b/rtl/egc_regs.sv
@@ -66,11 +66,13 @@
   logic write_control;
   logic write_batch_size;
   logic write_flush;
+  logic status_clear;
 
   assign write_control = access & access_write & (access_address == ADDRESS_CONTROL);
   assign write_batch_size = access & access_write & (access_address == ADDRESS_BATCH_SIZE)
                           & (access_data != 32'd0) & (access_data <= 32'd128);
   assign write_flush = access & access_write & (access_address == ADDRESS_FLUSH) & access_data[0];
+  assign status_clear = access & access_write & (access_address == ADDRESS_STATUS) & access_data[2];
 
   // Control registers
   logic [1:0] control;
@@ -170,15 +172,24 @@
     end
   end
 
+  // Non-finite flag
+  // This flop goes in as a spare cell by a metal-only change, so it runs on the ungated clock with the
+  // reset folded into its next state. A set in the cycle of a clear wins.
+  logic nonfinite_seen;
+
+  always_ff @(posedge clk) begin
+    nonfinite_seen <= !rst & (row_nonfinite | (nonfinite_seen & !status_clear));
+  end
+
   // Read mux
   logic [31:0] read_value;
 
   always_comb begin
     case (access_address)
-      ADDRESS_ID:         read_value = 32'h45474302;
+      ADDRESS_ID:         read_value = 32'h45474303;
       ADDRESS_CONTROL:    read_value = {30'd0, control};
       ADDRESS_BATCH_SIZE: read_value = {24'd0, batch_size};
-      ADDRESS_STATUS:     read_value = {30'd0, busy, batch_open};
+      ADDRESS_STATUS:     read_value = {29'd0, nonfinite_seen, busy, batch_open};
       ADDRESS_LOOKUPS:    read_value = lookups;
       ADDRESS_ROWS:       read_value = rows;
       ADDRESS_BATCHES:    read_value = batches;
