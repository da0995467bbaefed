--- a/tests/unit/egc_back_tb.sv
+++ b/tests/unit/egc_back_tb.sv
@@ -19,6 +19,8 @@
   localparam logic [15:0] ADDRESS_ROWS = 16'h0018;
   localparam logic [15:0] ADDRESS_BATCHES = 16'h001C;
   localparam logic [15:0] ADDRESS_LANES = 16'h0020;
+  localparam logic [15:0] ADDRESS_NONFINITE = 16'h0024;
+  localparam logic [31:0] ID_VALUE = 32'h45474302;
 
   // Result counting
   int checks = 0;
@@ -123,6 +125,7 @@
   logic [1:0]   out_beat;
   logic         out_batch_end;
   logic         row_sent;
+  logic         row_nonfinite;
   logic         egress_busy;
 
   logic         request;
@@ -183,6 +186,7 @@
     .out_beat                 (out_beat),
     .out_batch_end            (out_batch_end),
     .row_sent                 (row_sent),
+    .row_nonfinite            (row_nonfinite),
     .busy                     (egress_busy)
   );
 
@@ -204,6 +208,7 @@
     .batch_size     (batch_size),
     .lookup_done    (lookup_done),
     .row_sent       (row_sent),
+    .row_nonfinite  (row_nonfinite),
     .batch_closed   (batch_closed),
     .batch_open     (bench_batch_open),
     .busy           (egress_busy | bench_busy)
@@ -374,11 +379,28 @@
     return $urandom_range(128, 1);
   endfunction
 
+  function automatic bit is_nonfinite(logic [15:0] value);
+    return value[14:7] == 8'hFF;
+  endfunction
+
+  function automatic bit row_counted(int row);
+    for (int beat = 0; beat < 4; beat++) begin
+      for (int element = 0; element < 8; element++) begin
+        if (is_nonfinite(row_expect[row][beat][16*element +: 16])) begin
+          return 1'b1;
+        end
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // About every other row is kept finite, because a row of 32 random elements almost always holds a special value
   task automatic generate_run(style_t style, int batches);
     int row;
     int position;
     int length;
     logic [31:0] index;
+    bit finite;
     row = 0;
     for (int batch = 0; batch < batches; batch++) begin
       batch_count[batch] = pick_count(style, batch);
@@ -402,16 +424,21 @@
         for (int key = position; key < position + length; key++) begin
           batch_key_index[batch][key] = index;
         end
+        finite = $urandom_range(1);
         for (int beat = 0; beat < 4; beat++) begin
           for (int element = 0; element < 8; element++) begin
-            row_input[row][beat][16*element +: 16] = random_bf16();
+            do begin
+              row_input[row][beat][16*element +: 16] = random_bf16();
+            end while (finite && row_single[row] && is_nonfinite(row_input[row][beat][16*element +: 16]));
             row_expect[row][beat][16*element +: 16] = expect_clean(row_input[row][beat][16*element +: 16]);
           end
         end
         if (!row_single[row]) begin
           for (int entry = 0; entry < 8; entry++) begin
             for (int element = 0; element < 4; element++) begin
-              row_entry[row][entry][32*element +: 32] = random_fp32();
+              do begin
+                row_entry[row][entry][32*element +: 32] = random_fp32();
+              end while (finite && is_nonfinite(expect_round(row_entry[row][entry][32*element +: 32])));
             end
           end
           for (int beat = 0; beat < 4; beat++) begin
@@ -479,6 +506,7 @@
   int lookups_expected = 0;
   int batches_expected = 0;
   int rows_expected = 0;
+  int nonfinite_pulses = 0;
   int flush_pulses = 0;
   bit flush_previous = 1'b0;
 
@@ -512,6 +540,7 @@
     lookups_expected = 0;
     batches_expected = 0;
     rows_expected = 0;
+    nonfinite_pulses = 0;
   endfunction
 
   always @(posedge core_clk) begin
@@ -535,6 +564,9 @@
       if (row_sent) begin
         rows_expected++;
       end
+      if (row_nonfinite) begin
+        nonfinite_pulses++;
+      end
     end
 
     // Beat bus
@@ -755,6 +787,8 @@
   int     first_transfer = -1;
   int     last_transfer = -1;
   int     transfers = 0;
+  int     nonfinite_rows = 0;
+  bit     nonfinite_due = 1'b0;
   bit     previous_valid = 1'b0;
   bit     previous_ready = 1'b0;
   bit     previous_enable = 1'b0;
@@ -769,6 +803,14 @@
 
   always @(posedge core_clk) begin
     #1;
+
+    // row_nonfinite follows the beat 3 handshake of a counted row by one cycle
+    if (monitors_on && !previous_core_reset && row_nonfinite !== nonfinite_due) begin
+      fail($sformatf("row_nonfinite %b after the handshake of row %0d, want %b", row_nonfinite, out_row - 1,
+                     nonfinite_due));
+    end
+    nonfinite_due = 1'b0;
+
     if (monitors_on && previous_core_reset && out_valid) begin
       fail("out_valid high after a core reset cycle");
     end
@@ -815,6 +857,10 @@
       end
       last_transfer = cycle;
       transfers++;
+      if (out_beat_expected == 3 && out_row < run_rows && !core_reset) begin
+        nonfinite_due = row_counted(out_row);
+        nonfinite_rows += int'(nonfinite_due);
+      end
       out_beat_expected++;
       if (out_beat_expected == 4) begin
         out_beat_expected = 0;
@@ -946,11 +992,11 @@
   endtask
 
   // Register map
-  logic [15:0] unmapped [10] = '{16'h0024, 16'h0028, 16'h0040, 16'h0100, 16'h1000, 16'h8000, 16'hFFFC,
+  logic [15:0] unmapped [10] = '{16'h0026, 16'h0028, 16'h0040, 16'h0100, 16'h1000, 16'h8000, 16'hFFFC,
                                  16'h0002, 16'h0005, 16'h000E};
 
   task automatic expect_defaults_kept(logic [1:0] control, logic [7:0] size);
-    expect_register(ADDRESS_ID, 32'h45474301);
+    expect_register(ADDRESS_ID, ID_VALUE);
     expect_register(ADDRESS_CONTROL, {30'd0, control});
     expect_register(ADDRESS_BATCH_SIZE, {24'd0, size});
     expect_register(ADDRESS_FLUSH, 32'd0);
@@ -962,7 +1008,7 @@
     logic [31:0] low;
     logic [31:0] high;
 
-    expect_register(ADDRESS_ID, 32'h45474301);
+    expect_register(ADDRESS_ID, ID_VALUE);
     expect_register(ADDRESS_CONTROL, 32'd3);
     expect_register(ADDRESS_BATCH_SIZE, 32'd128);
     expect_register(ADDRESS_FLUSH, 32'd0);
@@ -971,6 +1017,7 @@
     expect_register(ADDRESS_ROWS, 32'd0);
     expect_register(ADDRESS_BATCHES, 32'd0);
     expect_register(ADDRESS_LANES, 32'(LANES));
+    expect_register(ADDRESS_NONFINITE, 32'd0);
     check(in_enable && out_enable && batch_size == 8'd128, "reset values at the unit outputs");
     foreach (unmapped[position]) begin
       expect_register(unmapped[position], 32'd0);
@@ -1041,6 +1088,7 @@
     write_register(ADDRESS_ROWS, 32'h00000055);
     write_register(ADDRESS_BATCHES, 32'h00000055);
     write_register(ADDRESS_LANES, 32'h00000002);
+    write_register(ADDRESS_NONFINITE, 32'h00000055);
     foreach (unmapped[position]) begin
       write_register(unmapped[position], 32'hFFFFFFFF);
     end
@@ -1049,6 +1097,7 @@
     expect_register(ADDRESS_LOOKUPS, 32'd0);
     expect_register(ADDRESS_ROWS, 32'd0);
     expect_register(ADDRESS_BATCHES, 32'd0);
+    expect_register(ADDRESS_NONFINITE, 32'd0);
     check(flush_pulses == pulses_before, "no flush pulse from other addresses");
     foreach (unmapped[position]) begin
       expect_register(unmapped[position], 32'd0);
@@ -1108,6 +1157,8 @@
     check(rows_free == 128, $sformatf("%s: %0d ring rows free at the end", name, rows_free));
     wait_core(4);
     check(rows_expected == rows_sent_total + run_rows, $sformatf("%s: row_sent pulses", name));
+    check(nonfinite_pulses == nonfinite_rows, $sformatf("%s: %0d row_nonfinite pulses for %0d counted rows", name,
+                                                        nonfinite_pulses, nonfinite_rows));
     rows_sent_total += run_rows;
     $display("RUN %s batches %0d rows %0d beats %0d cycles %0d span %0d credit_stalls %0d rows_free_low %0d",
              name, run_batches, run_rows, transfers, cycle - start_cycle, last_transfer - first_transfer + 1,
@@ -1351,9 +1402,11 @@
     wait_core(40);
     check(!egress_busy && !out_valid, "egress idle after a core reset");
     expect_register(ADDRESS_ROWS, 32'd0);
+    expect_register(ADDRESS_NONFINITE, 32'd0);
     expect_register(ADDRESS_CONTROL, 32'd3);
     rows_sent_total = 0;
     rows_expected = 0;
+    nonfinite_rows = 0;
     parity_next = 0;
     run_traffic(STYLE_MIXED, 3, READY_STALLS, 1'b0, "after-reset");
   endtask
@@ -1405,6 +1458,12 @@
     test_full_rate(STYLE_ALTERNATE, "full-rate-alternate");
     test_out_enable();
     expect_register(ADDRESS_ROWS, 32'(rows_sent_total));
+    expect_register(ADDRESS_NONFINITE, 32'(nonfinite_rows));
+    check(nonfinite_pulses == nonfinite_rows, "row_nonfinite pulses over all runs");
+    check(nonfinite_rows > 0 && nonfinite_rows < rows_sent_total,
+          $sformatf("%0d of %0d rows counted, both kinds are needed", nonfinite_rows, rows_sent_total));
+    expect_register(ADDRESS_STATUS, 32'd0);
+    $display("NONFINITE %0d of %0d rows", nonfinite_rows, rows_sent_total);
 
     test_resets();
     for (int kind = 0; kind < 3; kind++) begin
