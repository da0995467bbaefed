--- a/rtl/egc.sv
+++ b/rtl/egc.sv
@@ -80,6 +80,7 @@
   logic [7:0]  batch_size;
   logic        lookup_done;
   logic        row_sent;
+  logic        row_nonfinite;
   logic        batch_closed;
   logic        batch_open;
   logic        busy;
@@ -120,6 +121,7 @@
     .batch_size     (batch_size),
     .lookup_done    (lookup_done),
     .row_sent       (row_sent),
+    .row_nonfinite  (row_nonfinite),
     .batch_closed   (batch_closed),
     .batch_open     (batch_open),
     .busy           (busy)
@@ -451,6 +453,7 @@
     .out_beat                 (out_beat),
     .out_batch_end            (out_batch_end),
     .row_sent                 (row_sent),
+    .row_nonfinite            (row_nonfinite),
     .busy                     (egress_busy)
   );
 
--- a/rtl/egc_egress.sv
+++ b/rtl/egc_egress.sv
@@ -43,6 +43,7 @@
   output logic [1:0]   out_beat,
   output logic         out_batch_end,
   output logic         row_sent,
+  output logic         row_nonfinite,
   output logic         busy
 );
 
@@ -480,6 +481,28 @@
     end
   end
 
+  // Non-finite rows
+  // The flag covers the beats of the row loaded so far. A beat 0 loaded on the edge of the last
+  // row's beat 3 handshake starts the flag anew, while the pulse still takes the old row's flag.
+  logic [7:0] element_nonfinite;
+  logic       row_flag;
+
+  for (genvar element = 0; element < 8; element++) begin : g_nonfinite
+    assign element_nonfinite[element] = &skid_head[16*element+7 +: 8];
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      row_flag <= 1'b0;
+      row_nonfinite <= 1'b0;
+    end else begin
+      if (out_load) begin
+        row_flag <= (|element_nonfinite) | (row_flag & (skid_head[129:128] != 2'd0));
+      end
+      row_nonfinite <= out_transfer && out_beat == 2'd3 && row_flag;
+    end
+  end
+
   // Batch descriptors
   logic       batch_present;
   logic [1:0] batch_queue_count;
--- a/rtl/egc_regs.sv
+++ b/rtl/egc_regs.sv
@@ -22,6 +22,7 @@
 
   input  logic        lookup_done,
   input  logic        row_sent,
+  input  logic        row_nonfinite,
   input  logic        batch_closed,
   input  logic        batch_open,
   input  logic        busy
@@ -36,6 +37,7 @@
   localparam logic [15:0] ADDRESS_ROWS = 16'h0018;
   localparam logic [15:0] ADDRESS_BATCHES = 16'h001C;
   localparam logic [15:0] ADDRESS_LANES = 16'h0020;
+  localparam logic [15:0] ADDRESS_NONFINITE = 16'h0024;
 
   // Request crossing
   logic request_synced;
@@ -148,12 +150,32 @@
     end
   end
 
+  // Rows sent with a non-finite element
+  logic [31:0] nonfinite;
+  logic        nonfinite_clk;
+
+  egc_clock_gate u_gate_nonfinite (
+    .clk       (clk),
+    .enable    (row_nonfinite),
+    .reset     (rst),
+    .scan_en   (scan_en),
+    .gated_clk (nonfinite_clk)
+  );
+
+  always_ff @(posedge nonfinite_clk) begin
+    if (rst) begin
+      nonfinite <= '0;
+    end else begin
+      nonfinite <= nonfinite + 32'd1;
+    end
+  end
+
   // Read mux
   logic [31:0] read_value;
 
   always_comb begin
     case (access_address)
-      ADDRESS_ID:         read_value = 32'h45474301;
+      ADDRESS_ID:         read_value = 32'h45474302;
       ADDRESS_CONTROL:    read_value = {30'd0, control};
       ADDRESS_BATCH_SIZE: read_value = {24'd0, batch_size};
       ADDRESS_STATUS:     read_value = {30'd0, busy, batch_open};
@@ -161,6 +183,7 @@
       ADDRESS_ROWS:       read_value = rows;
       ADDRESS_BATCHES:    read_value = batches;
       ADDRESS_LANES:      read_value = 32'(LANES);
+      ADDRESS_NONFINITE:  read_value = nonfinite;
       default:            read_value = 32'd0;
     endcase
   end
