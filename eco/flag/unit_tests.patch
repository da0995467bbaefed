--- a/tests/unit/egc_back_tb.sv
+++ b/tests/unit/egc_back_tb.sv
@@ -20,7 +20,7 @@
   localparam logic [15:0] ADDRESS_BATCHES = 16'h001C;
   localparam logic [15:0] ADDRESS_LANES = 16'h0020;
   localparam logic [15:0] ADDRESS_NONFINITE = 16'h0024;
-  localparam logic [31:0] ID_VALUE = 32'h45474302;
+  localparam logic [31:0] ID_VALUE = 32'h45474303;
 
   // Result counting
   int checks = 0;
@@ -141,6 +141,7 @@
   logic         batch_closed = 1'b0;
   logic         bench_batch_open = 1'b0;
   logic         bench_busy = 1'b0;
+  logic         bench_nonfinite = 1'b0;
 
   logic         cfg_req = 1'b0;
   logic         cfg_we = 1'b0;
@@ -208,7 +209,7 @@
     .batch_size     (batch_size),
     .lookup_done    (lookup_done),
     .row_sent       (row_sent),
-    .row_nonfinite  (row_nonfinite),
+    .row_nonfinite  (row_nonfinite | bench_nonfinite),
     .batch_closed   (batch_closed),
     .batch_open     (bench_batch_open),
     .busy           (egress_busy | bench_busy)
@@ -1377,6 +1378,133 @@
     end
   endtask
 
+  // STATUS bit 2 against the cycle P of an access. The bench finds P from the register block's access strobe
+  // and the cycle before it from the request synchronizer, and pulses row_nonfinite in a chosen cycle.
+  int access_strobes = 0;
+
+  always @(posedge core_clk) begin
+    #1;
+    access_strobes += int'(u_regs.access === 1'b1);
+  end
+
+  task automatic pulse_nonfinite();
+    bench_nonfinite = 1'b1;
+    wait_core(1);
+    bench_nonfinite = 1'b0;
+  endtask
+
+  task automatic pulse_at(int offset);
+    if (offset < 0) begin
+      do begin
+        wait_core(1);
+      end while (!(u_regs.u_request_sync.stage1 && !u_regs.request_synced));
+    end else begin
+      do begin
+        wait_core(1);
+      end while (u_regs.access !== 1'b1);
+      repeat (offset) begin
+        wait_core(1);
+      end
+    end
+    pulse_nonfinite();
+  endtask
+
+  // A clear (write) or a read of STATUS with a pulse at P + offset, from bit 2 at start_set. A clear loses
+  // only to a pulse in P or later, and a read returns the bit as it was in P.
+  task automatic flag_trial(bit write, int offset, bit start_set, ref int counted);
+    int strobes;
+    logic [31:0] value;
+    bit after;
+    bit returned;
+    string kind;
+
+    kind = "read";
+    if (write) begin
+      kind = "clear";
+    end
+    if (start_set) begin
+      pulse_nonfinite();
+      counted++;
+    end else begin
+      write_register(ADDRESS_STATUS, 32'h4);
+    end
+    wait_core(2);
+    expect_register(ADDRESS_STATUS, start_set ? 32'd4 : 32'd0);
+
+    strobes = access_strobes;
+    fork
+      cfg_access(write, ADDRESS_STATUS, write ? 32'h4 : 32'($urandom));
+      pulse_at(offset);
+    join
+    counted++;
+    value = access_rdata;
+    check(access_acked && access_strobes == strobes + 1,
+          $sformatf("%s of STATUS with a pulse at P%+0d performed in %0d cycles", kind, offset,
+                    access_strobes - strobes));
+
+    after = write ? offset >= 0 : 1'b1;
+    returned = start_set || offset < 0;
+    if (!write) begin
+      check(value == {29'd0, returned, 2'd0},
+            $sformatf("read of STATUS with a pulse at P%+0d from %0d gave %h", offset, start_set, value));
+    end
+    wait_core(2);
+    expect_register(ADDRESS_STATUS, {29'd0, after, 2'd0});
+    expect_register(ADDRESS_NONFINITE, 32'(counted));
+  endtask
+
+  task automatic test_flag();
+    int counted;
+    logic [31:0] unchanging [6] = '{32'h0, 32'h1, 32'h2, 32'h3, 32'hFFFFFFFB, 32'hFFFFFFF8};
+
+    counted = 0;
+    expect_register(ADDRESS_STATUS, 32'd0);
+
+    // Set by a pulse, kept by reads and by writes without bit 2, cleared with any other bits
+    pulse_nonfinite();
+    counted++;
+    wait_core(2);
+    repeat (3) begin
+      expect_register(ADDRESS_STATUS, 32'd4);
+    end
+    foreach (unchanging[position]) begin
+      write_register(ADDRESS_STATUS, unchanging[position]);
+      expect_register(ADDRESS_STATUS, 32'd4);
+    end
+    write_register(ADDRESS_STATUS, 32'hFFFFFFFF);
+    expect_register(ADDRESS_STATUS, 32'd0);
+    foreach (unchanging[position]) begin
+      write_register(ADDRESS_STATUS, unchanging[position]);
+      expect_register(ADDRESS_STATUS, 32'd0);
+    end
+    expect_register(ADDRESS_NONFINITE, 32'(counted));
+
+    // Clears and reads placed against a pulse, from both starting values
+    for (int offset = -1; offset <= 3; offset++) begin
+      for (int start_set = 0; start_set < 2; start_set++) begin
+        flag_trial(1'b1, offset, start_set, counted);
+        flag_trial(1'b0, offset, start_set, counted);
+      end
+    end
+
+    // A cfg reset keeps the bit and the count, a core reset clears both
+    pulse_nonfinite();
+    counted++;
+    pulse_resets(RESET_CFG, 1'b0);
+    while (cfg_reset) begin
+      wait_core(1);
+    end
+    expect_register(ADDRESS_STATUS, 32'd4);
+    expect_register(ADDRESS_NONFINITE, 32'(counted));
+    pulse_resets(RESET_CORE, 1'b0);
+    while (core_reset) begin
+      wait_core(1);
+    end
+    expect_register(ADDRESS_STATUS, 32'd0);
+    expect_register(ADDRESS_NONFINITE, 32'd0);
+    $display("FLAG %0d pulses placed against STATUS accesses", counted);
+  endtask
+
   // Core reset in mid-traffic, then clean traffic
   task automatic test_core_reset_traffic();
     generate_run(STYLE_MIXED, 3);
@@ -1434,6 +1562,7 @@
     #(4*CFG_PERIOD);
 
     test_registers();
+    test_flag();
 
     run_traffic(STYLE_MIXED, 6, READY_RANDOM, 1'b0, "mixed");
     run_traffic(STYLE_ALTERNATE, 3, READY_HIGH, 1'b0, "alternate");
@@ -1462,7 +1591,7 @@
     check(nonfinite_pulses == nonfinite_rows, "row_nonfinite pulses over all runs");
     check(nonfinite_rows > 0 && nonfinite_rows < rows_sent_total,
           $sformatf("%0d of %0d rows counted, both kinds are needed", nonfinite_rows, rows_sent_total));
-    expect_register(ADDRESS_STATUS, 32'd0);
+    expect_register(ADDRESS_STATUS, 32'd4);
     $display("NONFINITE %0d of %0d rows", nonfinite_rows, rows_sent_total);
 
     test_resets();
