--- a/model/egc_model.py
+++ b/model/egc_model.py
@@ -16,7 +16,7 @@
 INFINITY32 = 0x7F800000
 
 # Build whose registers the model follows, named in the header of each case file
-ID_VALUE = 0x45474304
+ID_VALUE = 0x45474305
 STATUS_NONFINITE_SEEN = 0x04
 
 FLAG_FLUSH = 0x01
--- a/tb/egc_tb.sv
+++ b/tb/egc_tb.sv
@@ -6,7 +6,8 @@
   localparam int MAX_LOOKUPS = 4096;
   localparam int MAX_ROWS = 4096;
   localparam int MAX_BATCHES = 1024;
-  localparam int RESET_CYCLES = 8;
+  localparam int CORE_RESET_CYCLES = 16;
+  localparam int CFG_RESET_CYCLES = 8;
   localparam int STALL_LIMIT = 12000;
   localparam int REGISTER_TIMEOUT = 300;
   localparam int REPORTED_ERRORS = 20;
@@ -22,7 +23,7 @@
   localparam logic [15:0] ADDRESS_BATCHES = 16'h001C;
   localparam logic [15:0] ADDRESS_LANES = 16'h0020;
   localparam logic [15:0] ADDRESS_NONFINITE = 16'h0024;
-  localparam logic [31:0] ID_VALUE = 32'h4547_4304;
+  localparam logic [31:0] ID_VALUE = 32'h4547_4305;
 
   // Ports
   logic core_clk = 1'b0;
@@ -498,6 +499,22 @@
     core_fall_time = $realtime;
   end
 
+  // Every core reset after power-up lasts exactly the minimum
+  int core_pulses = 0;
+
+  always @(posedge core_rst_n) begin
+    realtime excess;
+
+    excess = $realtime - core_fall_time - CORE_RESET_CYCLES * core_period_ns;
+    if (core_fall_time > 0) begin
+      core_pulses++;
+      if (excess < -0.002 || excess > 0.002) begin
+        fail($sformatf("core_rst_n was low for %0.3f ns, not %0d core_clk cycles", $realtime - core_fall_time,
+                       CORE_RESET_CYCLES));
+      end
+    end
+  end
+
   // Output ready
   bit gate_rows = 1'b0;
   int released_row = -1;
@@ -1161,6 +1178,9 @@
     check_counters("end of run");
     $display("test %s: %0d lookups, %0d rows (%0d non-finite) and %0d batches since the last core reset, %0d errors",
              test_name, lookups_accepted, rows_received, nonfinite_received, batches_closed, error_count);
+    if (core_pulses > 0) begin
+      $display("test %s: %0d core resets of %0d core_clk cycles", test_name, core_pulses, CORE_RESET_CYCLES);
+    end
     if (error_count == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -1210,8 +1230,8 @@
       cfg_resetting = 1'b1;
       cfg_req = 1'b0;
     end
-    core_end = core ? now + RESET_CYCLES * core_period_ns : now;
-    cfg_end = cfg ? now + RESET_CYCLES * cfg_period_ns : now;
+    core_end = core ? now + CORE_RESET_CYCLES * core_period_ns : now;
+    cfg_end = cfg ? now + CFG_RESET_CYCLES * cfg_period_ns : now;
     if (core && cfg) begin
       if (core_end < cfg_end) begin
         #(core_end - $realtime) core_rst_n = 1'b1;
@@ -1437,6 +1457,188 @@
     expect_register(ADDRESS_ID, ID_VALUE, "after the reset sweep");
   endtask
 
+  // STATUS against the port handshakes that move its bits
+  localparam int EDGE_SPAN = 8;
+
+  realtime edge_period = 1.0;
+  realtime p_start = 0;
+  logic [2:0] last_row_reads [int];
+  logic [2:0] first_beat_reads [int];
+
+  // P of a read started now begins at the second core_clk edge after the cfg side passes the request, three
+  // cfg_clk edges from here. A start whose request would be passed within 150 ps of a core_clk edge is skipped,
+  // so that the netlists agree on that edge.
+  task automatic plan_read();
+    realtime first;
+    realtime passed;
+    realtime since_edge;
+
+    @(posedge core_clk);
+    first = $realtime;
+    @(posedge core_clk);
+    edge_period = $realtime - first;
+    do begin
+      @(posedge cfg_clk);
+      passed = $realtime + 3 * cfg_period_ns;
+      since_edge = passed - first - edge_period * $floor((passed - first) / edge_period);
+    end while (since_edge < 0.15 || since_edge > edge_period - 0.15);
+    p_start = passed - since_edge + 2 * edge_period;
+  endtask
+
+  task automatic wait_edge(input realtime moment);
+    if (moment < $realtime) begin
+      fail($sformatf("the edge at %0.3f ns is already past", moment));
+    end
+    while ($realtime < moment - edge_period / 4) begin
+      @(posedge core_clk);
+    end
+  endtask
+
+  function automatic int edge_offset(input realtime moment);
+    return int'($floor((moment - p_start) / edge_period + 0.5));
+  endfunction
+
+  function automatic string offset_text(input int offset);
+    return $sformatf("P%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+  endfunction
+
+  task automatic wait_row_out(input int row);
+    longint start;
+
+    start = core_cycle;
+    while (row_number <= row && core_cycle - start < STALL_LIMIT) begin
+      @(posedge core_clk);
+    end
+    if (row_number <= row) begin
+      stuck($sformatf("case %s: row %0d did not leave within %0d cycles", case_name, row, STALL_LIMIT));
+    end
+  endtask
+
+  // Lookups of a case sent one at a time, each closing a batch of its own. The case files hold these rows as one
+  // batch, so the batch ends are recorded as in the flush race and counted at the end.
+  task automatic start_singles(input string name);
+    load_case(name);
+    row_number = 0;
+    beat_number = 0;
+    case_nonfinite_received = 0;
+    race_ends.delete();
+    race_running = 1'b1;
+    checking_rows = 1'b1;
+  endtask
+
+  task automatic end_singles(input int rows);
+    race_running = 1'b0;
+    checking_rows = 1'b0;
+    if (race_ends.size() != rows) begin
+      fail($sformatf("case %s: %0d of %0d rows ended a batch", case_name, race_ends.size(), rows));
+    end
+  endtask
+
+  // Steps of one non-finite row each. The step clears bit 2, sends its lookup at BATCH_SIZE 1, and the gate
+  // holds the row's beat 3 until it is released against the read.
+  task automatic last_row_sweep(output int unchanged, output int changed);
+    logic [31:0] value;
+    realtime handshake;
+    bit sent;
+    int offset;
+
+    unchanged = 0;
+    changed = 0;
+    register_write(ADDRESS_BATCH_SIZE, 32'd1);
+    start_singles("flag_rows");
+    gate_rows = 1'b1;
+    released_row = -1;
+    for (int trial = 0; trial <= 2 * EDGE_SPAN; trial++) begin
+      status_write(32'h4);
+      align_core();
+      send_lookup(trial, core_reset_count, sent);
+      wait_row_held();
+      plan_read();
+      fork
+        read_status("STATUS against the last row of a step", value);
+        begin
+          wait_edge(p_start + (trial - EDGE_SPAN - 1) * edge_period);
+          release_row(handshake);
+        end
+      join
+      offset = edge_offset(handshake);
+      last_row_reads[offset] = value[2:0];
+      if (!(value inside {32'h2, 32'h4, 32'h6})) begin
+        fail($sformatf("STATUS reads %h with the last row's beat 3 handshake at %s, expected 2, 4 or 6", value,
+                       offset_text(offset)));
+      end
+      unchanged += int'(value == 32'h2);
+      changed += int'(value[2] === 1'b1);
+    end
+    gate_rows = 1'b0;
+    register_write(ADDRESS_BATCH_SIZE, 32'd128);
+    end_singles(2 * EDGE_SPAN + 1);
+  endtask
+
+  // Batches of one finite lookup each, closed by a flush. The block is empty when each read starts, and the
+  // lookup's first beat is held back until its edge.
+  task automatic first_beat_sweep(output int unchanged, output int changed);
+    logic [31:0] value;
+    bit sent;
+    int offset;
+
+    unchanged = 0;
+    changed = 0;
+    status_write(32'h4);
+    start_singles("flush_race");
+    for (int trial = 0; trial <= 2 * EDGE_SPAN; trial++) begin
+      expect_status(32'h0, "STATUS of the empty block");
+      plan_read();
+      fork
+        read_status("STATUS against the first beat of a batch", value);
+        begin
+          wait_edge(p_start + (trial - EDGE_SPAN - 1) * edge_period);
+          #(DRIVE_DELAY);
+          send_lookup(trial, core_reset_count, sent);
+        end
+      join
+      offset = edge_offset(first_beat_time[trial]);
+      first_beat_reads[offset] = value[2:0];
+      if (!(value inside {32'h0, 32'h3})) begin
+        fail($sformatf("STATUS reads %h with the first beat accepted at %s, expected 0 or 3", value, offset_text(offset)));
+      end
+      unchanged += int'(value == 32'h0);
+      changed += int'(value == 32'h3);
+      request_flush();
+      wait_row_out(trial);
+      repeat (20) @(posedge core_clk);
+    end
+    end_singles(2 * EDGE_SPAN + 1);
+  endtask
+
+  task automatic status_edges_test();
+    int saved_gap;
+    int unchanged [2];
+    int changed [2];
+
+    saved_gap = in_gap_percent;
+    in_gap_percent = 0;
+    last_row_sweep(unchanged[0], changed[0]);
+    first_beat_sweep(unchanged[1], changed[1]);
+    in_gap_percent = saved_gap;
+
+    $display("status edges: STATUS read with the handshake at an offset from the edge that begins P");
+    $display("  offset  last row  first beat");
+    for (int offset = -EDGE_SPAN; offset <= EDGE_SPAN; offset++) begin
+      $display("  %6d  %8s  %10s", offset,
+               last_row_reads.exists(offset) ? $sformatf("0x%0h", last_row_reads[offset]) : "-",
+               first_beat_reads.exists(offset) ? $sformatf("0x%0h", first_beat_reads[offset]) : "-");
+      if (!last_row_reads.exists(offset) || !first_beat_reads.exists(offset)) begin
+        fail($sformatf("no handshake was placed at %s", offset_text(offset)));
+      end
+    end
+    $display("status edges: %0d reads before and %0d after the last row, %0d before and %0d after the first beat",
+             unchanged[0], changed[0], unchanged[1], changed[1]);
+    if (unchanged[0] == 0 || changed[0] == 0 || unchanged[1] == 0 || changed[1] == 0) begin
+      fail("a STATUS sweep did not reach both sides of its handshake");
+    end
+  endtask
+
   // Registers run
   task automatic register_checks();
     logic [31:0] value;
@@ -1777,7 +1979,7 @@
 
     // The core reset must outlast the cfg reset at power-up, or the core could act on the random holding
     // registers of the cfg side. Both pins are held for the minimum cfg length and released together.
-    #(clear_of_edges(cfg_phase_ns + (RESET_CYCLES - 1) * cfg_period_ns + 1.0) - $realtime);
+    #(clear_of_edges(cfg_phase_ns + (CFG_RESET_CYCLES - 1) * cfg_period_ns + 1.0) - $realtime);
     cfg_rst_n = 1'b1;
     core_rst_n = 1'b1;
     wait_core_active();
@@ -1831,6 +2033,10 @@
       end
       "registers": begin
         registers_test();
+        status_edges_test();
+      end
+      "status_edges": begin
+        status_edges_test();
       end
       "reset_core": begin
         time_transfer();
--- a/tests/cases/backpressure.count.hex
+++ b/tests/cases/backpressure.count.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 0000015d
 00000127
 00000000
--- a/tests/cases/backpressure.in.hex
+++ b/tests/cases/backpressure.in.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 8000a96ec2b34f003c1a42a6be6ebc73bf1fbee9c25dbe5cbcddbf3242a0c3053d1e3f51428ec22c3e143e37c0b4be0d3c214200be5440c5bfe93f194045be28be95c1d4c0f43cf9
 000017be082f60003e8a3f8dbe12bd79c0c0bd133c25bf09c1283c053f773e233c81c01b3ef4bf00bd72c1dd411cbe00bf4a3cebc27f3c19bdfbc34bbe9ec2674250bc8ac105bc82
 00002651f63799003c35c0afbfabbce7c14fc190429b3de4bf3740584087c37cc1423cb2bc8a40ffbf29bf3f3c0d3d873e65c1c5436e3c97c199bd99bfbabc07435b3c593f8abefb
--- a/tests/cases/backpressure.out.hex
+++ b/tests/cases/backpressure.out.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 000000b97ea6410542d9c18cc0623fa6c306bcc33c53c33ec279be43414e41f1be6ec0e942cebe4540d8c1263d4040713c443fb142a040e2c309be5ebf1e3ff83cdb424f40d4
 00000109c2073d323f46bc83c17b3f083f55c0f53fb43d39c2e741b24159bd1ebc5142143ff7c008bf40c23a3f113e29c2f3c290c2a53d91c050bef7beab42cfc22abf4bc06f
 0000041bbaabbe7c3cd0c14cbf0a41e8bd1dbe17403d3db1408b3c5c3ee6bedabfeabf84c1c23faf43623e193e31401ebc3ec087c04f3d7fbd33bfac413e3ea0bdb43e66bcf1
--- a/tests/cases/distinct.count.hex
+++ b/tests/cases/distinct.count.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 00000180
 00000180
 00000000
--- a/tests/cases/distinct.in.hex
+++ b/tests/cases/distinct.in.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 00007c61838c04003f203c1ec188c157c24dc2ed4106c09e3cad40de432dc167c02bbe573f6f3d8fbcbf3f8b3fa3c171bfacbf8441a5bfbb3e7d42903ebd3cf63f79bfc6c35cc070
 0000198ababbb10041e03f104004c1f3bc2140d4c298bd8dbfd33c793e1bc25abceabc684275bfa53cad426742d93e85c23fc18b3efabe30416541d243533c673f6d41dd3c38c22d
 0000f5acd6d1b8004023c0cb413abc75bc8540bcbc5740a040b44241bc0e4037409b3dfabcbf3de1410dc3463c783c133c8f3f2fbdf1408b40eabcb1bdaebf5bbd09c15d40dcc082
--- a/tests/cases/distinct.out.hex
+++ b/tests/cases/distinct.out.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 0000013c32733d65bea9c22e3f4e3e413e283d163f20c17c411ec2513ca83e23c0dc433b437cc267417141c6401b3c5a41e34009c01341a9bc26bf614071434ec103bdfd3cdd
 00000569c0183c8cbe85407e3d804155bd06c19740683c943c46bed141333ce9bdd640da42f83cf23fd2413cc0804324c29f3f02bf73bf32beaac14741c94020bfadbe90c2ed
 0000061b90303e63be953ddec349433dc0fc3fd33c2a41da3e3fbc2c430cc31ebfb3bcc3c3293d5fbeddbea93c783f8c40854101be55c27c3e5240f53e74c21641fe3f39c353
--- a/tests/cases/flag.count.hex
+++ b/tests/cases/flag.count.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 000001c0
 00000104
 00000002
--- a/tests/cases/flag.in.hex
+++ b/tests/cases/flag.in.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 00002584f0588500c19cc13dbfbec355bc5441c63ccc42c83db8c009c0543e2dbe61bdb743413e3e3d72422bbda83d5e3cbf408ec1b4bc48be903c3c41efbdc9bdbe428fc37dc28f
 00006fe205d40700bc34c1603fd1bdd83dac4032bee23d53429dbf79bf35415b433f3e0f3cd2bf623dce4291bd02bc7fbdc93e823ebc3f21bcb43f3cc3493fa5bfddc1afc1cf3e4c
 000065d30cd2d20041c6c00642e64113c15e41923cf6bf314046c2b5c036be7f3e0b3ec7bf8e413a3f363e3c42dec0aa3ca93dca424742a1c30a401dbde1c122c1763d63427e4090
--- a/tests/cases/flag.out.hex
+++ b/tests/cases/flag.out.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 0000077d7c00be06406abeaa3de040aebdb1bebac1974109435fbf3abe63c14d3dd6c0063fee3de542eebd98421cc07c3db142db4203bf7cc27bbf20bf65bfabc108bf83c0ea
 000008e743c2c24dbcb83cb13e4cbdf7406cc2193e19c3223c27bf0e42c2c12d42ee3d2cc0e740bcbe6cbdf3bd70c208bc1abd10417a4125be3e4003bc134327c2a33d7340d1
 00001170a456427b3f06bd75c2773ec13dc540303c604039412dc1e33fbd42a24340c32e41553f41403cbc91bd9c42c7c1f9bc8ac13d3d2e3dc4c24b404440c5c31ec2c5c209
--- a/tests/cases/flag_rows.count.hex
+++ b/tests/cases/flag_rows.count.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 00000060
 00000060
 00000060
--- a/tests/cases/flag_rows.in.hex
+++ b/tests/cases/flag_rows.in.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 0000012c2ab4940040a1bda24358bf0fc2a23e16c2eebea941b3bf544246429c400ac1c9bfaabeb9bc95c140bfb33f3a40e43ff13f8340d6c0ffbd043f73bc39bdd5bffc3f237f80
 00000248ebe73900c1aac164c04d4347c1543d70bff7bdeb42973e7d3d9ec1a73d58c169c19d3dfa4210412abeb0bf2dbda9c2bcbf5f415041d2be68ff80421bbcd33ff9bdfa3fd4
 000004524a7c7a00c0b141153dd842793c4a4003c006434240793d06c2ff402c3e93c066bf5fbc853c87bd37bcd5bdb5c2c87fc0bc75c13041463eaec0f4be4bbf2a3c2d4207c085
--- a/tests/cases/flag_rows.out.hex
+++ b/tests/cases/flag_rows.out.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 0200012c2ab440a1bda24358bf0fc2a23e16c2eebea941b3bf544246429c400ac1c9bfaabeb9bc95c140bfb33f3a40e43ff13f8340d6c0ffbd043f73bc39bdd5bffc3f237f80
 02000248ebe7c1aac164c04d4347c1543d70bff7bdeb42973e7d3d9ec1a73d58c169c19d3dfa4210412abeb0bf2dbda9c2bcbf5f415041d2be68ff80421bbcd33ff9bdfa3fd4
 020004524a7cc0b141153dd842793c4a4003c006434240793d06c2ff402c3e93c066bf5fbc853c87bd37bcd5bdb5c2c87fc0bc75c13041463eaec0f4be4bbf2a3c2d4207c085
--- a/tests/cases/flush.count.hex
+++ b/tests/cases/flush.count.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 0000018d
 000000ef
 00000000
--- a/tests/cases/flush.in.hex
+++ b/tests/cases/flush.in.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 0001d26b94963b00c356bc8b3e2d3dcdbc51c07cc1f24049c2f4bebe42d340f33cf9c16542193fd9bf673cae42b6c0d7be54c1e73dc8c057bf74bddd3e3e3ee2c25ec0bc3c124221
 0000d10844c10600beee427d416240a0c05dc1223e48c106bf3b4366426ac1d1bda93f78bd38be9fc1553c3c3f94c08fc1febfd83c24bc044117c000c19f3fd643184189c11640ce
 0000738c3585ec003edcc194414d408bbdaa3c533e58c37bc274c1523c41410ec1db41a83c5b3c503c7fc0c93d31c137bc993de2409d422ebf0cc28b4125c1263cab401142ef40ad
--- a/tests/cases/flush.out.hex
+++ b/tests/cases/flush.out.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 0100d26b9496c356bc8b3e2d3dcdbc51c07cc1f24049c2f4bebe42d340f33cf9c16542193fd9bf673cae42b6c0d7be54c1e73dc8c057bf74bddd3e3e3ee2c25ec0bc3c124221
 000004bf193f43b443623ea8431abebcc2ff426641bcc0324173430241c8430b3ffb42f3c225428ac2d1c239bde6c2e4c17fc1064208c19342f6c35f435d430d4302c2de4293
 00002f730730bcbdc30d3f813cbabfe640b6c0943cbac13c3e25414bc307c0af3ec3bf30be7f423f43284352c0df3db2418340f4c0edbe4b40e240adbd323dd5bd44bf983efb
--- a/tests/cases/flush_race.count.hex
+++ b/tests/cases/flush_race.count.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 00000060
 00000060
 00000000
--- a/tests/cases/flush_race.in.hex
+++ b/tests/cases/flush_race.in.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 000000c2f091070041dfc28740c24373bd273c80c016bc3d3c49bfea4230c03b3fca3f21c2663d7fc2afbdfa3e9c40213c43bd393e133f3c3ca7c205c1a5c2d6bf14bee7428b405b
 000001769a3cdb00bf084249c2c9beb0423bc1c1c112bc8741964191408bbdd5412cbeea433b3ef5c1813df5c1ff4086bed34361bc493ec3408c3dbe436041c0bd533e6bc2d74002
 000007c8adbbe30040683ecfbd0ebfed418ac25ac3163f483c073d593d7e411b3cc6bcd3c30b3dd0c025bdb742fbbefe3c123ca0c35f3f3d41b9c364bf26423d3f4abdd7410fbe2b
--- a/tests/cases/flush_race.out.hex
+++ b/tests/cases/flush_race.out.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 000000c2f09141dfc28740c24373bd273c80c016bc3d3c49bfea4230c03b3fca3f21c2663d7fc2afbdfa3e9c40213c43bd393e133f3c3ca7c205c1a5c2d6bf14bee7428b405b
 000001769a3cbf084249c2c9beb0423bc1c1c112bc8741964191408bbdd5412cbeea433b3ef5c1813df5c1ff4086bed34361bc493ec3408c3dbe436041c0bd533e6bc2d74002
 000007c8adbb40683ecfbd0ebfed418ac25ac3163f483c073d593d7e411b3cc6bcd3c30b3dd0c025bdb742fbbefe3c123ca0c35f3f3d41b9c364bf26423d3f4abdd7410fbe2b
--- a/tests/cases/fp.count.hex
+++ b/tests/cases/fp.count.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 000001c7
 00000099
 0000000d
--- a/tests/cases/fp.in.hex
+++ b/tests/cases/fp.in.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 000011e20b8f00004bc34008352438384fa2b3635372c816388cb27ece2945884c1948ae354d37014768497aaf83d1f5bff6d285d22baf202e30c59f42de4345470bb8b041b5360d
 000081e74ef55c00bd83401ec31fbed2bfa34026c0803e1cbf803f807f7fffff0001ffa5800000008001007fff80ff817fc07fff80807fc10040807fffc080407f800080ff7f7f81
 0000cb5c74276200bf54bd92c15dbe3742904298bfd03c21bf7dbef3bc8a4041c0f3bdbb4106c2b4bf733e16c2e040e2bfd6c2413ccf3da7c344bf343c283d9abfe3bcb93caabdee
--- a/tests/cases/fp.out.hex
+++ b/tests/cases/fp.out.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 0000010c47593ecec356bc0340d03da7c17842a63ea0bf9e3f61406e3d413e0e435042ee404cc021bd02bf81c2a93d0640d13fc93ed6bfedbd88bc4a3ebcbf453e5d418d4106
 0000068739fa405f3fc1bcaac0223d50c26a3da6c0a1bf4bbdf6bed042a4be8b40f73ce2408341993e8fbd1540d5bcf23d3fc06bbcbf3eb8403c3ea8418f4221bc143c59bd19
 0200099950d83cf942713f9cc2983da7bc9a41ec3c667fc03f807f7fff808000000000007fc0bf808080800000007fc07fc080007fc080000080ff7f00007f807fc07fc07fc0
--- a/tests/cases/idle.count.hex
+++ b/tests/cases/idle.count.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 00000080
 00000001
 00000000
--- a/tests/cases/idle.in.hex
+++ b/tests/cases/idle.in.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 00005f915ef0e3003c72c299c099bc0fbcfb41f43c1e42be3c72bc703dda3ee7bdb24222bf71bddcbe1ac30dbf65bce3c37e3d403d86bf14bff93d5abc5dc34ebcaabff2bc2b3d6e
 00005f915ef0e30040644124428b3fa23c9bbe803f6640df3db3c0ae3ceebcefc0e3c14241ae40c0c31ec1b3bc0f41ffbd5fc14d3c22c1fa3d7841ca41613cb2c31940bfbc403d45
 00005f915ef0e300bc233e8cc34dbe62bd5440f1c2653d5a3cb5be59bcdfbe113d3d422d3e4e3de43c0740923d7e4216be0341eb4125c02fbefa4233411dc188c21f3facc0673c30
--- a/tests/cases/idle.out.hex
+++ b/tests/cases/idle.out.hex
@@ -1,2 +1,2 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 01005f915ef0c45443e943c5438c440d4442c411c4064414c3a54497c3eb437e44ac435843f74468c471c4ac422944b2435143fe432b43b3c3c4443ac4cd42e543f8448e4251
--- a/tests/cases/lanes2.count.hex
+++ b/tests/cases/lanes2.count.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 00000100
 00000032
 00000000
--- a/tests/cases/lanes2.in.hex
+++ b/tests/cases/lanes2.in.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 000056a3e9570d0041b33c4abca23ef1bc6f40e1bcc4c028c150424240d83ebac35741a6c1213fdcbd2dc0614185bd8343454012c27ebc4fc28241a2be14c150436542cf4243bec1
 0000a92d04a3da00beb3428241ccbd543effbe09bd48bdabc14c3db6bd47bece3dc2bd3c4091c0fc433bc057c0693f2c4174c2a8bf93c2f7c2533d8ec1d9bddabc334023be213f69
 000057de014c8500c0583dfac288c332c191bc9841433ea9c15a433f4026be32404d41bd3d90405a3e56c353417241fa3f153de8c04b433c41abbc063f6bbd313ccac223bd3e410f
--- a/tests/cases/lanes2.out.hex
+++ b/tests/cases/lanes2.out.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 0000030cf05dc13b434e40bac38cbd883fa442784233428dc096c333c26bc310c37b4281c2e73ca0433e42f5c21bc02e41804042c26ac0d0c3323c2b3fc7c041bce03f0a3e1a
 000010269470c0ca42fcc301c184c11b3cd4c2e3414ac31043124252c2e73fed40b9c2cbc2efbd14c1bfc2c0430ac12cc115c2c04311c2f341ff41c63f8340ffc01f3fe54136
 0000228dc519429cc252be5a42ac40ea424b4384c2004098be3ac0f4427c3f26c17bc374c21e411dc22fc2d842ffc35e433040ebc34a3ec0c28142bb421e431ec32ec12cc2fe
--- a/tests/cases/nonfinite.count.hex
+++ b/tests/cases/nonfinite.count.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 00000090
 00000088
 00000017
--- a/tests/cases/nonfinite.in.hex
+++ b/tests/cases/nonfinite.in.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 00003860823a53003f4a4293bd2ec18ebf5ec247c2fa3fe34299bc1f40713ddd416e3eafc0eebccd3f083e90bfd13e563ec03f8c436640e9bc814056be21bd833c944171ffc041b5
 00006080dd698c00bf574061bec23df8bc223e4fc0ae3ee142c5c2eb40383c8fbe4f4182c35d41f23d944337c1e2bda0bddcc2c83cf03c0ac04342f641193f623f74c2b6bc19bc40
 0000640254f68f0040eb3f13c069bc2bbf043e7d3e80bf6f42e9bf7bbf8abccdc24a4207be7f3f263f30bcd23cdc3e18c0033c7c3cf33cd542a63dcec208406cbc18c16f423ebf03
--- a/tests/cases/nonfinite.out.hex
+++ b/tests/cases/nonfinite.out.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 0000031c34ccc1213dfc415cbf45bfbdbf55bcb3bd40c306bd7c434f3d453cd4bf79bd8bc3544307c28b4133c168bd893c493ef33faf414fbdc741ee4167bebd3f01c12c3e54
 020003318dfe4040bcfdbc1f4201be964362bc79bdf43de2c02e3d3bc2bd3fbc3dab403ac15c3fac3c373cd9c01cc08d3f1a41364003c2b73c30c24040497f803ca0bf563eee
 020004ede27b43037fc04094415ebefdbdca43333f4b4205c37bc0dc3c473db73f11407141833c57be42c21bc1b8c2c13e2a40efbd39bff23e573fd0c040bc9dc2a343643c76
--- a/tests/cases/pairs.count.hex
+++ b/tests/cases/pairs.count.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 00000300
 000001aa
 00000000
--- a/tests/cases/pairs.in.hex
+++ b/tests/cases/pairs.in.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 00000af5ac87a8004076bc9ebda842c1beae4289c01c40d8bda242a73f6dbe653f274270400d3febbf554198bdb9406a409dbf26bfb1bfebc2884310413ac040418540073e31bca2
 0000d163b764f60042c9c2883daa3e73bdeb42ad405fc29fc3383fc6be72c2863d0bbdb7c0b5bd31bcefbee5be22424abefec13fbf00bef5bf3bc28dbe30bd3f4033c1504239bd2b
 000027ac435aa90042d040dec2f23e77c3743cbcc04b4296c1b0c35741da4369c1c4bc3d3d9dc0e93d0ec213bc263e703f7d3d3142b34057be413d6fbcb0be3d3d1bbd4041f0bed8
--- a/tests/cases/pairs.out.hex
+++ b/tests/cases/pairs.out.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 00000267ce8c40104279c28dbf0242144144425940364205c06341ba4333c199c0ba422242cec2e13dde419dc19241f0423ebc28c179bec9c33a4053c370c141c1e7c366c27b
 000004a7f007bf1abe76436441d6c2ffc2f1408a3d933eafbfb9c1b742f7be78c2633ee2c1bbbe8ac182c36442da415b434240794181c154c20940204196c1ae42e64331c13e
 00000af5ac87c08242ddc0bc42c1beb84289436440f4c20c42a73f67bd7c3f1e4274400740cdbfad428ec0fa40633f86bf124251bfe8c29a4310c333c2f3418940cc4311bbc4
--- a/tests/cases/reset.count.hex
+++ b/tests/cases/reset.count.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 00000034
 0000001c
 0000000e
--- a/tests/cases/reset.in.hex
+++ b/tests/cases/reset.in.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 2000a7a1149015004316bc09be6d4038bfe74082bd29bfefc1863dccbfa142ca3fc5c19e425b40623dd53ccdc262c016c05fc1574069bc42413dc32e40633c174372c0b1bff57f80
 0000c7321cc0df0042b0c12a40bc3e78418e3d99c10b4232be7a43453e50434ec25c42fe3fe23e48c1bc42b04138c26abfdf41324111bcae3fd53cc73ea7c2fbbf944034bf9abce4
 0000a7a11490e400bcfac1adc29bc108c1a6bc67c13d4283bd913eac3d8d406e3f11405bbdeabf1241b9c021bd423fc53e34bd043d413f853f4dc1074270bf293ced42b13c7fc2f4
--- a/tests/cases/reset.out.hex
+++ b/tests/cases/reset.out.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 0000079dd25a4374c1b4bfb3bcf7c27ec2d53e66c1bfbde5c021be81bd88bf81be083c60bca2400fbc78bc16c2f8c238429f3df8c0a0c0d4bc1bc0323f2cbf3dbdfe3d7f3d2b
 020009208a654394ff80c35b3e86427c4399c1f3c3984006c398c312419ec3ac4002433942db7fc0426e40e64309408ac284c1954289c2c04392c33cc304c28bc066418bc253
 0000102b938b3febc0ba435e41aabe70410ebc8a4081c1304081bc6ebf78bcef413cbead427bc1da4377bede3cb93d7f41a7bcbd3c4cbe7b432d4302bd4bc04a415dbffd3e91
--- a/tests/cases/same.count.hex
+++ b/tests/cases/same.count.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 00000180
 00000003
 00000000
--- a/tests/cases/same.in.hex
+++ b/tests/cases/same.in.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 00003ceb3ffd6b00bdf3c0b440ac406ac2a6bf633e7b3d3fbe8cc311c0b83f5dc275c33140dcc2a24203c085bc94bc55c031bd6fbd1d3f51c2c641bc401dc2bc4081414a434dc010
 00003ceb3ffd6b00c0313f3a436e3efa42ab3d583e4ebdfcc0043c8d3c27be40407041cbc2053c4dbf6f3e3643134208bf8b42d13c88c0a2bdd1bcdbc349befbbd5940d5bc6d4175
 00003ceb3ffd6b003d56be1ebdd3bd27c0d7c283bf0dbe26beec3d28be963e4b3e50bc7bbc7abf82c1a3c32d3fad4150c1113f4ec0a84235402bbe42be37c19e3f51c240c00dc2cc
--- a/tests/cases/same.out.hex
+++ b/tests/cases/same.out.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 01003ceb3ffd423cc303442d4481435ac30fc425c3e944a0c454c2afc2d04320444fc31f450541b5c42343844313c398c3b04390c43ac33d44564461c42043a04424442843b0
 01003ceb3ffdc3f5c4894207c473439ec26fc2ce41ae442942ce43c6443fc47cc453c396c392c3f34353c401c3e7c2d7444c4322c045440ac22744214408c29ac3e343d9c1f4
 0100ffffffffc294437e4386c3094407431d435144afc39dc496c3bac399c5344396c38fc354440b4392c451c39ec1c643b944dbc342449fc344c3dac4444350443c439c434b
--- a/tests/cases/short.count.hex
+++ b/tests/cases/short.count.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 000001a4
 000000de
 00000000
--- a/tests/cases/short.in.hex
+++ b/tests/cases/short.in.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 01009f767c459c003ca7c15ac0803e683e083d773c2ec331c1993d78c150bdc53e28bd6f421b42803d1040cfc209bf14436f3f233c5dbcc9bdb03ebc4314bdd342bbc343c2debee5
 1000bff291011b00c16642c0be3bbe293fc640ed3ed3c1db3e62be6a405a4227c0d4c22d3ce4c2c040643cbe42ab4177c07a3f6943123e3cbebdbfd8403ac0ed3ff6bf253d073d37
 0000c9a937a6c9004304bd8442243e684020c33c42b1bd093d933fbbc33643773f3cc22cc33d3c3e3d193c84bd32c09bbc4b42ae4250bed23d5c4231c0da3e2a3eea41cf429b4355
--- a/tests/cases/short.out.hex
+++ b/tests/cases/short.out.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 01009f767c453ca7c15ac0803e683e083d773c2ec331c1993d78c150bdc53e28bd6f421b42803d1040cfc209bf14436f3f233c5dbcc9bdb03ebc4314bdd342bbc343c2debee5
 00000252f6153e4c3fc2c238bd98bc86bf6f403abc02bd2e3c683d673cb942f7406c3f7e3cc6bc923e553f7ebf0642883e34bcc9c1e2433f3f12bdf53ee03ce7c1a54278c189
 00000e979cf3bd50c1c8bd90bfaac1043c7d413542a041ccbf04c0c4bc0abf94c1a741133d664128c00b3e764312404ebc9a3f7942a5c2663ccbbe63bef2bfacbdf6bd8f4197
--- a/tests/cases/workload.count.hex
+++ b/tests/cases/workload.count.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 00000600
 0000038f
 00000000
--- a/tests/cases/workload.in.hex
+++ b/tests/cases/workload.in.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 0000a5ac06d89f00be75bf6cbfa84200bc85431b3fcb41a1bf1b3fc63de8bd7c3fb03f1dbd0c3cce416bc0b8c1fb41c341044360424c3d053ff63db2be08bddb3d8e3e60c1b84211
 0000db87872d1a00c1f04120c2d3bde13cd642634046c33341d03ce93c1a3c28c144c302be4c3f28bd5e3ea73cc53e4bc0c4c3513ee0c01fbd37c2463e95bd9ebfc042d63d343c6e
 000044c5b476e500be0cbc67c2064350406dc115c266bf693eeac2f8c0bebd94c0cfbf7c42e6be8e3f12bc85bc4ac30c3c8dbd853f9e3ff9c26b42d53c7c3e0fc3223d6bc15e4184
--- a/tests/cases/workload.out.hex
+++ b/tests/cases/workload.out.hex
@@ -1,4 +1,4 @@
-// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+// Generated by model/gen_cases.py for ID 0x45474305, do not edit
 000004673b75c0c73dd3c2c13e094159c0eec0143fe2432dc2a6408e4296bd90c35043473f65c07bc2c9bc4c3dfa3f46c275c012bf1e3f49c0bc40c93e283cebbceb3d913dab
 000007dbf92440003fd1bfe43fc742f9bdf641f2bd4b4012c0ed4091be90413142c03c11c132bf0f3f4640fe3d35beabbc00bd5dbc0c3e7d416abcaabfb1bd3a40c5433841e3
 00000994940e4332be6ebdbf4135bd8abd89c01fbf54bd70bea84065c161bcb0422fc04dc1cec2dfbdb73dc5bd87bf8c4030bf774009bd363d9cc22840564219bff042e4c31e
