--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -620,6 +620,42 @@
     return lookups, [128, len(pairs) * 2]
 
 
+def case_drain_flags(rng):
+    # Each single follows a long segment of two lookups, whose drain holds its row back until the single's row is
+    # complete, so that the single's row leaves right behind it. Each pairing of a finite or counted drained row
+    # with a finite single, a single counted in beat 0 alone and one counted in a later beat comes seven times.
+    specials = (INFINITY, MINUS_INFINITY, 0x7FC0, 0xFF81)
+    indices = iter(sorted(distinct_indices(rng, 85)))
+    segments = []
+    intended = []
+    for group in range(42):
+        counted_long = group % 2 == 1
+        kind = group // 2 % 3
+        gradients = [random_gradient(rng) for _ in range(2)]
+        if counted_long:
+            which = rng.randrange(2)
+            gradients[which] = with_elements(gradients[which], {rng.randrange(ELEMENTS): specials[group % 4]})
+        segments.append((next(indices), gradients, "ascending"))
+        intended.append(counted_long)
+
+        single = random_gradient(rng)
+        if kind == 1:
+            single = with_elements(single, {rng.randrange(8): specials[(group + 1) % 4]})
+        elif kind == 2:
+            single = with_elements(single, {8 * rng.randint(1, 3) + rng.randrange(8): specials[(group + 2) % 4]})
+        segments.append((next(indices), [single], "ascending"))
+        intended.append(kind != 0)
+    segments.append((next(indices), [random_gradient(rng) for _ in range(2)], "ascending"))
+    intended.append(False)
+    lookups = batch_of_segments(rng, segments)
+
+    counted = [row.nonfinite for row in egc_model.coalesce(lookups)]
+    if counted != intended:
+        wrong = [number for number, (have, want) in enumerate(zip(counted, intended)) if have != want]
+        raise AssertionError(f"drain_flags: rows {wrong} are not counted as intended")
+    return lookups, [128]
+
+
 def case_flush_race(rng):
     # Singles in ascending index order leave in arrival order, however a flush splits their batch
     indices = sorted(distinct_indices(rng, 96))
@@ -685,6 +721,7 @@
     "flush_race": (case_flush_race, 13),
     "flag": (case_flag, 14),
     "flag_rows": (case_flag_rows, 15),
+    "drain_flags": (case_drain_flags, 16),
 }
 
 
--- a/tb/egc_tb.sv
+++ b/tb/egc_tb.sv
@@ -68,6 +68,12 @@
   bit mid_lookup_flush = 1'b0;
   int lanes = 4;
 
+  // Fixed-rate run, and the pairs run's backlog at LANES = 2
+  localparam int LOOKUP_PERIOD = 8;
+  localparam int BACKLOG_HOLD = 2500;
+  int lookup_period = 0;
+  int late_starts = 0;
+
   // Clocks
   initial begin : core_clock
     int period_ps;
@@ -143,6 +149,7 @@
   int beat_number = 0;
   int case_nonfinite_received = 0;
   longint batch_end_cycle [$];
+  realtime batch_end_time [$];
   longint last_output_cycle = 0;
 
   // Rows whose beat 0 was loaded on the edge of the previous row's beat 3 handshake, by whether each
@@ -397,6 +404,7 @@
         end
         if (beat_number == 3 && expected[552]) begin
           batch_end_cycle.push_back(core_cycle);
+          batch_end_time.push_back($realtime);
         end
         if (beat_number == 3) begin
           counted = expected[553];
@@ -831,6 +839,7 @@
   task automatic send_case(input string name, output bit complete);
     int reset_count;
     bit sent;
+    longint slot_cycle;
 
     // Every case starts from the reset value of BATCH_SIZE and with STATUS bit 2 clear
     if (model_batch_size != 128) begin
@@ -848,6 +857,8 @@
     beat_number = 0;
     case_nonfinite_received = 0;
     batch_end_cycle.delete();
+    batch_end_time.delete();
+    late_starts = 0;
     input_stall_cycles = 0;
     checking_rows = 1'b1;
     lookups_sent = 0;
@@ -868,6 +879,18 @@
         expect_register(ADDRESS_BATCH_SIZE, 32'd16, "batch size written inside a batch");
         align_core();
       end
+
+      // Lookup i is due at cycle lookup_period * i, and late if the one before still holds the input
+      if (lookup_period > 0) begin
+        if (i == 0) begin
+          slot_cycle = core_cycle;
+        end
+        while (core_cycle < slot_cycle) begin
+          align_core();
+        end
+        late_starts += int'(core_cycle > slot_cycle);
+        slot_cycle += lookup_period;
+      end
       send_lookup(i, reset_count, sent);
       if (!sent) begin
         return;
@@ -1104,8 +1127,14 @@
     end
   endtask
 
-  // Throughput, from the out_batch_end handshakes of clean back-to-back batches
-  task automatic measure_batches(input string name, input bit figure);
+  // Throughput over clean back-to-back batches, in cycles per batch of 128
+  int measured_per_batch = 0;
+  int measured_batches = 0;
+  int measured_from = 0;
+  int measured_to = 0;
+  bit measured_whole = 1'b0;
+
+  task automatic measure_batches(input string name, input bit figure, input int limit);
     int first;
     longint cycles;
     longint lookups;
@@ -1116,18 +1145,26 @@
     cycles = 0;
     lookups = 0;
     measured = 0;
+    measured_from = -1;
+    measured_to = -1;
     for (int k = first; k < batch_end_cycle.size(); k++) begin
       if (batch_clean[k]) begin
         cycles += batch_end_cycle[k] - batch_end_cycle[k - 1];
         lookups += batch_lookups[k];
         measured++;
+        measured_from = measured_from < 0 ? k - 1 : measured_from;
+        measured_to = k;
       end
     end
+    measured_whole = measured_to - measured_from == measured;
+    measured_batches = measured;
+    measured_per_batch = 0;
     if (measured == 0) begin
       fail($sformatf("case %s: no back-to-back batches to measure", name));
       return;
     end
     per_batch = int'((cycles * 128 + lookups / 2) / lookups);
+    measured_per_batch = per_batch;
     $display("case %s: %0d cycles per batch of 128 over %0d batches (%0d lookups in %0d cycles)", name, per_batch,
              measured, lookups, cycles);
     if (figure) begin
@@ -1137,10 +1174,50 @@
       $display("FIGURE batch_cycles %0d", per_batch);
       $display("FIGURE lanes %0d", lanes);
     end
-    if (per_batch > 512 * 4 / lanes) begin
-      fail($sformatf("case %s: %0d cycles per batch of 128 is above %0d at LANES = %0d", name, per_batch,
-                     512 * 4 / lanes, lanes));
+    if (per_batch > limit) begin
+      fail($sformatf("case %s: %0d cycles per batch of 128 is above %0d at LANES = %0d", name, per_batch, limit,
+                     lanes));
+    end
+  endtask
+
+  // One batch of one index, 2,000 idle cycles, then repeated rows of 2 to 32 lookups
+  task automatic idle_test();
+    run_case("idle");
+    repeat (2000) @(posedge core_clk);
+    run_case("lanes2");
+  endtask
+
+  // Fixed-rate run for power, at either LANES. Its power window runs from the batch end before the first
+  // measured batch to the last one.
+  task automatic fixed_rate_test();
+    int offered;
+
+    offered = 128 * LOOKUP_PERIOD;
+    if (offered < 512 * 4 / lanes) begin
+      fail($sformatf("one lookup every %0d cycles is above the plan rate at LANES = %0d", LOOKUP_PERIOD, lanes));
+    end
+    lookup_period = LOOKUP_PERIOD;
+    run_case("workload");
+    lookup_period = 0;
+    $display("case workload at a fixed rate: one lookup every %0d cycles, %0d late starts, %0d cycles of a beat %s",
+             LOOKUP_PERIOD, late_starts, input_stall_cycles, "waiting");
+    if (late_starts != 0 || input_stall_cycles != 0) begin
+      fail($sformatf("the input did not take one lookup every %0d cycles (%0d late starts, %0d cycles waiting)",
+                     LOOKUP_PERIOD, late_starts, input_stall_cycles));
+    end
+    measure_batches("workload at a fixed rate", 1'b1, offered + LOOKUP_PERIOD);
+    if (measured_batches == 0) begin
+      return;
+    end
+    if (measured_per_batch < offered - LOOKUP_PERIOD) begin
+      fail($sformatf("%0d cycles per batch of 128 at a fixed rate of %0d", measured_per_batch, offered));
     end
+    if (!measured_whole) begin
+      fail("the fixed-rate window holds a batch that was not measured");
+    end
+    $display("FIGURE fixed_rate_from_ns %0.1f", batch_end_time[measured_from]);
+    $display("FIGURE fixed_rate_to_ns %0.1f", batch_end_time[measured_to]);
+    $display("FIGURE fixed_rate_batches %0d", measured_batches);
   endtask
 
   // End of run
@@ -1727,17 +1804,33 @@
     check_counters("after the non-finite rows");
   endtask
 
-  // At full rate the rows of case nonfinite must meet in each pairing of counted and finite rows on one edge. At
-  // LANES = 2 a single takes eight cycles to issue, so its rows never leave back to back and no pairing is required.
-  task automatic check_close_rows();
-    $display("rows loaded on the edge of a beat 3 handshake: %0d finite after finite, %0d finite after counted",
-             close_rows[0][0], close_rows[1][0]);
-    $display("  %0d counted after finite (%0d in beat 0 alone), %0d counted after counted (%0d in beat 0 alone)",
-             close_rows[0][1], close_rows_beat0[0], close_rows[1][1], close_rows_beat0[1]);
-    if (lanes == 4 && (close_rows[1][0] == 0 || close_rows[1][1] == 0 || close_rows_beat0[0] == 0
-                       || close_rows_beat0[1] == 0)) begin
-      fail("the non-finite rows did not leave back to back at full rate");
-    end
+  // Back-to-back rows of a case, by pairing of counted and finite rows
+  task automatic check_close_rows(input string name);
+    $display("case %s: %0d rows loaded on the edge of a beat 3 handshake, %0d finite after finite, %0d %s", name,
+             close_rows[0][0] + close_rows[0][1] + close_rows[1][0] + close_rows[1][1], close_rows[0][0],
+             close_rows[1][0], "finite after counted");
+    $display("case %s: %0d counted after finite (%0d in beat 0 alone), %0d counted after counted (%0d in beat 0 alone)",
+             name, close_rows[0][1], close_rows_beat0[0], close_rows[1][1], close_rows_beat0[1]);
+    if (close_rows[1][0] == 0 || close_rows[1][1] == 0 || close_rows_beat0[0] == 0 || close_rows_beat0[1] == 0) begin
+      fail($sformatf("case %s: the non-finite rows did not leave back to back at LANES = %0d", name, lanes));
+    end
+    close_rows = '{'{0, 0}, '{0, 0}};
+    close_rows_beat0 = '{0, 0};
+  endtask
+
+  // At LANES = 2 rows leave back to back only from a backlog: out_ready held low while case nonfinite fills the
+  // ring, or a single held behind a long segment's drain (case drain_flags).
+  task automatic close_rows_test();
+    close_rows = '{'{0, 0}, '{0, 0}};
+    close_rows_beat0 = '{0, 0};
+    if (lanes == 2) begin
+      out_hold_cycles = BACKLOG_HOLD;
+      $display("case nonfinite: out_ready held low for its first %0d cycles", BACKLOG_HOLD);
+    end
+    run_case("nonfinite");
+    check_close_rows("nonfinite");
+    run_case("drain_flags");
+    check_close_rows("drain_flags");
   endtask
 
   // Main sequence
@@ -1751,7 +1844,7 @@
     void'($value$plusargs("cases=%s", case_folder));
 
     case (test_name)
-      "workload", "pairs": begin
+      "workload", "pairs", "fixed_rate": begin
         in_gap_percent = 0;
         out_ready_percent = 100;
       end
@@ -1800,17 +1893,18 @@
     case (test_name)
       "workload": begin
         workload_with_status();
-        measure_batches("workload", 1'b1);
+        measure_batches("workload", 1'b1, 512 * 4 / lanes);
       end
+      // The idle sequence ends the distinct run, so that the bench keeps twelve runs
       "distinct": begin
         run_case("distinct");
         run_case("same");
+        idle_test();
       end
       "pairs": begin
         run_case("pairs");
-        measure_batches("pairs", 1'b0);
-        run_case("nonfinite");
-        check_close_rows();
+        measure_batches("pairs", 1'b0, 512 * 4 / lanes);
+        close_rows_test();
       end
       "short", "backpressure": begin
         run_case(test_name);
@@ -1825,9 +1919,10 @@
         flag_clear_sweep();
       end
       "idle": begin
-        run_case("idle");
-        repeat (2000) @(posedge core_clk);
-        run_case("lanes2");
+        idle_test();
+      end
+      "fixed_rate": begin
+        fixed_rate_test();
       end
       "registers": begin
         registers_test();
--- a/tests/cases/drain_flags.count.hex
+++ b/tests/cases/drain_flags.count.hex
@@ -0,0 +1,5 @@
+// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+00000080
+00000055
+00000031
+00000004
--- a/tests/cases/drain_flags.in.hex
+++ b/tests/cases/drain_flags.in.hex
@@ -0,0 +1,129 @@
+// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+0000ce6a333c7900bfc6409f41b343074353c2b4c089bec13e32c040c0a943123ec04132c322c0803d70bc10c1783d67bd64bfa5c0ddbc523c123eb84076c1a53d41403cbc76434a
+00006abd685ab1003d2e3f0d3c2241e13dc53ef5c19dbc883f153e6c4119433a3fcabebec28a42a84171c337c345429541163cda3faa3c36c08cbd1cbc733cd3404d3c8742913df9
+00008a0a4abb0b00436f3f75bff0bc3ec1783f68bf834018420a43543e1242313fe342403cc1c21940aec2293ecf3ecf41614257c2f2be05beb2bdd2c377c0aabf427f803fe4bde9
+000075f3f1a434003ea1bc2d3cc13c18bc85c17d41f5c24e3e403dc7c3533ddebfbf3d1dc30f42d3c0373ed643273e0bc29b4254bd3e3c55bf7a414f3d723f44c09f3de3c1783f85
+000064241144ca00c189bf34c30f3e003c963e9a3e43c118bd6ac368bd2042adc0c942804362415c3e72c1363d554364bd0dbf853c56c046bd573ee63f913e1ebf32bf773da0bd81
+000067032a0b1500c28fbedb3d1dbd6abe13bc46bfe2bdff3e2942ccbc57bf05bee441a83e88be29c35d3cbabe5741693dd03ebdc029401b416041ac40a44088c15940f7c073431c
+0000b7e715415800bd5bbc4f3c0bbdcbbffcbfba3cadbe9bbd5740c7401ac30e3d7b427e406bbc57c28a4209bccbbfb0420540dbbd7cbc1a427441b041c33d6a3f4e3f4240d1bce6
+00003c1be0d03800bd26c15dc06340f2bf633c9cff80bfd4bcbb4026bc44bfc8c03b42d43dc2c3523e1d410540b44320bee83eab40bd40c33d1340523cba4351bc393fa9c2a2be9c
+00006abd685a560040ef407c40443d1abdbdbedd3ee7c10e3fc13c54c302bf193c69be04c159c1d13c09405ac30840233c9dc27cc1223d55c034c314430e40e6c183428c42f73c8a
+000080ba69a36a00bd63c151c01bbc2ac238c0f73eb1c0843e0dbc204215c15dbd9dbfdb3c20c10e42ca3cb4c299bfd0be20c27fc1b7c22a3f27bf87bf643ccb3c5941fe3ef2beb1
+000080ba69a3d400c1e2c28141bd3f54c0093d6e4096c34fbe9f42af3d283c1c3eacbf1bbc5d41223e8cc08ec1af3f0d418742b84346c29a4049c326bf04c3184262c2febf504126
+00002be53c1f2400be7e4374c274c2c2bcb142d3c216bce03e60c2323ce8c297bc673c2cbdd93d074106c25c405abfef40d43cdcbe6f4273bfd240c0bc833f8ec2d8c31bc0863dc5
+0000a02614035c00be744030c1ce4003bd25bc26be1640fe4120bfffbf81c0463dc8c2af3cc23c12ff80c230bd6f3ef4bc4a3d7cbc4e3d6742d9bf3fbee63d453c093c5441ee4074
+00003ccf5a5eeb003c10c1063f67be413ef9c0acc2b03f383c8941793c163cab401a41c4c13fbce94075c2f843043dedbd86bfef3f2dbfa1c11a41e2c2aec1c740174244be4c3c72
+000010d3cf3fd100bd10bd73c303c089bf9f3df03c65403b41437fc042ba3c4042df3fa24041c1ce41f53da7c30a41bfbea2407cbd983fd1c1d13e62bf32c1293ee4413340b73fe8
+0000d72c6f9e9100bd93429343783f8b3f8a3dc63fadc0f0427c3d8d404e41163d3240b540e53f073ca7be2f434abc053fecc27fc0ecbda6c23a3d5cc241c184c087bd30c25f4226
+0000aacb26fd63003d813e173f9a3dd7c287c2c9c2b44259be5e40acbcd6c00ebfe53d48402d42ffbe8f42b7ff81c1b0bea0c1b6c348c1e43dd340263f03bd26c01ebee24133c1ae
+0000aacb26fd18003e6c3df83c6f41d73cc43e92c20fbdafc2eac2964200c2a2be76437e40764304427cbf71be554319c1bdbd0641743f56c14b3ffe4062c016c1e8c0b4405abe4b
+0000d1262610a700c37d40acc0ff3fc23c03be38401cc1b74032bca53e5cc1b2bc7a3ca7c2a23ed5c2ecc20cc02e3ff43effbcedbd14c0f2bc6341a24065c107c2f74025bf3641d5
+00004f6341275900bdc2c0204010c17e3fbd3c0940703e4dbeadbf393d3441da3c3fc1bd3f4143393fe63c08bd393c77420a3ed4bc75c16b3e1ac15c7f80c2eebea34101c0da4328
+00008680d4d2d0004375bc0b41943c46c12dbc7bbd1cbda8beb7c2e4bcb0435ec332bc35bf52430940903d3ec21f429dbf5b3ece3e24be48c01342ecbdf042ebc0623d0ebd553d01
+0000ab34141fec00bdac3d7abe47c023bc17c2dc425a40d23d79407dbfa34125bdb741eac17e408a3ce33e5ec2c4be1cc276c202c24d3e9c40b83d79bfd33c24c10fbf38bde8c244
+0000b6010c8050003c51c0d6bc493c4941d13eda3ffc3cc342213cb8c34c3ecdbec04233c1b4c0083ca4be5cc063c15bbc123ff243203d2bbc477fc03fc83fb1416e3c1f3c36c080
+0000424458b60900c171c0603cebc26abe5dbc6a3c9bbe06bce0c22f3e1ec03242353cccc2f63e4e3c42bdbac1eebf33bd81bf494177bf0f435fbd37bc303e3fbc91bf1cc184c22b
+00002f4203db41003c30432b3cfebe7a420f3e963f5ac197bfd63ff4be0d3d1a40f83e6ec119c10ebc7bc31fbf7bbd1d417f40423f66c1f63e82bc683cf4bc1e3ef03f4a3c5abed4
+0000eb4286588a003f8abd44bdfdc12dc266bc493f20c062c18cc15b402ebe47ff81c072bf8740b4bc7b3eeb4306bcdcc189c20b435942d5be983eb33f46c13ec028420cbe4abe54
+00005e8718e39a00bee43dee3f653fdf3e0642ec3ceb43113e96be6f4273bc90c0513e0bc337c0d6bdefbe9fbeb73f2742c742c63cbc3d4bc1ce3d2142813d55c36f3e49412bc0d5
+0000b7e71541b4003c85bf9b4359bd2abe23bf9cc35abe66c01fbd223f26c3653e77c33243684355bc083f43bf6240f9bcb8c0953cfd3e38c2eb416f3d1a3f92c053bda2c229bc0d
+000051c287fd5100419b419540d842a17fc0bcddbebdbf2abd173e63c1cc3c404300421d3ecfbd00bc883f7dbd1d3e67c090c14a4209bec3c1f1c2c8c30cc1d0c27ebeb5be2a4037
+00007fbd6ee26900bd3741a2c28ebd0c43733d1cc0df41843eecbf793da1bf103ed0c323c1e7bce4bc8cc17d40a540253da9bfd640793eecbcdfbd18bdaa42174340c36ec1b5c365
+000038bdb629a3003ff03cee3c67c108c08740944069c15e3fcbc0823ccf3c29bc8a4122427e3f06c25bbd2a42b8420a42e43dbcbdcdbf63c01541983f2dc00dc1d3c0697fc04222
+00004166d668f700c1fd3e4abe21bc25429740aabe84beab41aebe3bc27ac1563f3dc31b3cf1bc2a3f40bc3d3d5cc306bc8cc36d4028c05e414c3dd23ee13fd8c2a6c0a3c0623cda
+0000a18c3923ba00bee9bd33c312c02e3e1cc2a4bc40ff813e5042a63d1b41ebc06abe044085bd58bd64bf91411bbff1403dc3193dd8c0bd404a429dbf07c096bc7342ab41c1bd19
+0000c3f01ee52500bd9d3cbebf69c097bed641da420dbf6b3f24bf11c3423d183edd3e503c2a3d5bc110bd0fbc3bc038bee1427e42183f92bf2bc1f4401c432740a43fa9c09dbd17
+000096e82022ea003d3ac16cc36d3d16bfab3ee9c10c3c6842823f4b432d3dc53edfc10c3db93ed5c1c0c3553f213cd5c199bf6341d2c340bfeb3f493e01c08cc17fc026bf4abd54
+0000c3f01ee55000414f4115c0c4bdc34001bf5fbcd7c1053eec3dac3e0abf223f90bc29c06a42d53e8740b73f3bbd9cbd7aff81c32bc1cbc0bb3f9fc2ecbd393d62bedcc18c42fa
+000002da11fe94003daa427941e4433642f43cd9c251437fbde13d03befb3d313dd4bda7431e40bdbcaa4135bcda3c003fbf3d8dc1eb400c3c5a400ac1c34119421b40a53d2fc201
+00007b00c7f42200bf5f4117bead4174437440b73e75c2d13c8f3d56bde23ffc41fdbd8dbc92bf1341003d9ac346c1a7c2423f80c2debd6c3d6542ffbc6442b13e6dbde1c31e3ffb
+0000642411441300bd823ceb41ce3fdbc0b9bfa53f7f3cc03efd3d9fc29640b240cac0513fa2ff81bd17bc8542be41a5c33a4159bc4bbd88c1913f03c039bde1c26c433abc68426a
+0000d360bc0a9000c2debce83e0041d140c9bc69c245be8fc090c2434100bc23bf5dc1cec2fa3de83ee83c843f7f3f45bd163ea7beb93f323d6241e8be5aff813c6542dc43524227
+00006f1a2f580100bfba40753f004232bca0c34b43053f55bc4940984074c0bc3f36bd83bdc1430cc1813ed73e2bbe35c2af3d8bc13e4107ff80bedbc0634294bd55c00e42533dfb
+00004f4e68e55300bcf6be0cbecd3d253d0b3c64bc8abcd3401ec18fbf3a41403f41c310ff813c13bd87bd36bddf40003fde3fee42a23d36428341c0c0eebf0cc372bf0c413841d0
+0000a28f17d84f003ff0bec940b4c07fbd92bf96430b3d96bde4c1c840d3bdf1c1da40fb3f2fbdf0431ebe133d053dbd3e893f5b415842edbecc4204c0e5c333c1a94338c03abf72
+0000ca0bc36c2100bd0e3d90c27dc3323e3c3c1f3e8bc012419c3f033d0dc23abf92bdb0bee3c08b3cd2bf013ee640b742f5bead4221bc3f3dbdbdc33debbd57c2f7becc3efa3c16
+00007fbd6ee2bf003f963da3c1aa4032bda83d35424bc1ce3ca13e293cceff80416d3d12bcb23c82c098c2e43ef33c80c23bbc293cc840ab3c3dbcd4c13243664220c2bcc199c1cd
+0000ca0bc36c2000432a3fb1c21bc2fc3c5ec2b6c2243ce23dbb3d39bf283d68c170c156c30241073f9abd483d364097c14dbe3ac35cc0dd3e7ebe3a3cc7bcd53ffa4034bd6bbef6
+00007dd5094c83003fb9bcbc3cf63f354311bcfcc337bcda3f683cea40aebe8d3dab3d2940fe40e1c32a40ddbe5cc0d7bd7f4044bdfdbd824326c01abd743f08420ec024c16bbe95
+0000a28f17d8a200c0cbbcdbbc0dc116bd863f1a41353ea1c2c9bc27c08c3f90426242903e983eacbdf73ed042fa3d594013bd8bbefb3d0c43723d92c0b4be76bd6442ccc06f3da1
+00001daa3d949800c01e43603fd5c2bdbd71be963c24bcceff81430f3eecbf5bc294be3c3d913d38be513eecbc7c3fbe3f9fbecac2e941174049beb6be3bc2574286bfe5405f3d1f
+00009cef5bb52d003e2d3eb4c17fc11e7fc0c279c26c425abe65bd8fbcccc0813ed9bdfec0584120bf16be8ec040415140843ff1418ec1a6c12cbf5e3efd40f73d09c1ad3f03bd8a
+0000e0478c1be900bf953d42bfdb4359bff3bd57bfdabeeec1ca41f4bf4dc3483c5940a93cb3bda741723e774372be27bd043f1ec01ec034c1a5bdeec1eac059bd113d31bd1ebe4d
+0000744101df15003ce7bdbec0b13d8dbddf434c410f3f08bc27c256bdc3c04ac19dbec8c0ca42d94025431e40e5c12d41d33cc63e33bf547fc0c084bda540edc2a33f50409ac264
+00001bb5ced00700c371bebebd0bc016bfb73c643ea23cbb42fd41c23c434205c10ac33b433141bc40e343333ca7406143353e2440b03c8341133d53c20fbd52415c3c723c843e03
+00005c8cc1ab2d003d89ff8142f4bcadc300bd60c1073e5d3cd53c3dc37342303fab3e42c256423bc1ccc05c3d70bc2f3cc03d4fbc79435ebce042d7c1c140e840d2bc5f3d9f3e3b
+00000297c5e5b000c36ac2a2bcdf3f49bdf63d7abce641993fd93e7b42e4c2b9bf223ef13c0fc0e4c17e3f27c3504368c1a8c1b83e264085c276bcf3c234be4840b6be39bccb3ecd
+0000dc4a78c75c00bcbcc2f03df83cde4365c0573da042a53dfc3cb64228c25941c240eac0e63ccbc1823eeebef6c09cc0ad3de0c357c2edbe93422dc302c056c3437f80bf243f04
+0000f9507c874500c2fcbe913e5141463fd8c201c1a440e83df13cff3c083d744200bdf0c283c1d840c1c0f93c5e40dfbc0d41d43e313e97437540f4bf68bedb411f4097c0d13f1a
+00003a51d3029100436a429abe21beaec11b41c740f4be98c0cd40a742bfbf84c03ebf3cbcfe3c06bdfcbf72c069bc5a3cf6c2b6bffac2f84347426dc272c171c24dc0974362c355
+00000701ad823a00bea743193e1bbe5abeb0c133c2a63f1fbfd2426d416f3c223cab3f1b407bbf95427dc0a6bea8be47437f3ee241eabe6e3e5b426e3f374166be53ff81be14c365
+000085fbc058b3003ca9bdec3d673dacc2523d8343143ea243193c333f1040bb3c74c3083f4541e0beab3d1e3e153fcfbd593c6cbc133e43bcc8424042e2ff81435d437e417141d0
+00004f4e68e5a5003f41becdc107c2bcbd603e693eeabe8fbfc43e42c308bfa3bccb3e71beb0c110bdedbcce3cd93e7ebce33e8a3c95c29bc1de3d553f8ac28b429bbd623cf3bc39
+00001bb5ced03d003c6640eb3d5b3da13d83c329c29bbcb4c0ce3ccdc2683dc43f26c17fff80c15c406cbfccc234c05a3dbe3ead3d19bc08419ec007c14fbe603cb543583ee8c035
+0000d12626109e003d86bf933ef44062c03fbe4f430c4021411abfd6bf96c1a4bc77bf2fbef141cd436a410c3e24c0ae3d853fcebd463e823e24c330bcb3422b40c4c32740f33d27
+0000725ed09d1600c0673db6bc5cc2a33c02c1fc3e733ddb3e7e3dc342e94035c0fe3e7542b9432f436abd623f043e8d3f51bce23f953fb8ff8041923fe43d8dc088c318c1b53fd7
+0000cbb5811f8a0041574254c1e8bf6e3d9fbe99be303ee3c02bbef93cd73cb0c1fcbdc0c1984347bdeac21a3c8dc029be13408f3eecbdf84288bfc9bd36beff3f26c0a63d803ed8
+000009e0ab78d3003e3abfe1c0733e7dbdb7c0d0c291bd9abc7bc35cbc6abe81be0a40a6c27f429542223c4bc1753cc63de5be80bc383f6ebc01c24c3c84bd0a42c63d2e3d31ff81
+00000b44045f4000425b407140e0c1cebe97c257436bbd7d40164370434ec1b840aa409bc299be49c0363c50bdc6bd823cac3ddac3253ebfbe7f3cbbc188bc11bef5bf92433dc09c
+00005e8718e33a004072bf2843053fe43c7dc08e4219c043c0ddbffbbdeec0eb404fc348bd0c403cc203c0bf3e77be1bc00d3eac425240d03dc5419c431bc1554360bdc342d54115
+00000256edf7ac00bc7cc0683cf3c283c0b4be4ebdd53d5e437bc304c1b9bf513f053d333dfb4112bf2c3c42c1463f62bc4b3f713df93de93f0241b840983ccebf343cd73c60421a
+0000afd224f19700c2fc41abbc0e3c1dc00d414c3ce2c327bd3e40883da34055bc6b40a5c2393e8f43523e9c41634369bc18c18ac0b942f941f441e7bf0ac21d3f614183ff803f37
+0000aadccc737800c2093dbcbd24bcdb42cdbe183cc44340bc663ed8be3f3d92432b3d03c207bc96c089bc7ec11f3ef0bf50c1a4c307421dbfd63d7b408bbe30bd9dc2f2bc163c27
+000025b15c8bf9003ed3be793db9c0b13d96bc343f7fbefac1ab423a3e1a412a3fbf3d6f3ce3c086c23cbe30bc8a3eccbeae4100be8641eec231bfdfc2b5bc3ec159bd734025bc3c
+000009fe3d8cc100c19bbe6d3d4b4039c2f2bed1c1f6bce4bdbec2ab4320c3004174c36c3f86c32cbd3d402e43603ffa3d5d41d43d0b401fbf153fbb400dc11142d2be567f803dc3
+0000a49d1ce200003e62c0ff3ce3bc653e16418ec251c1d03f7e3efc3c22bd45bd043f21c2e93f203d433dcdbd553c0ac1e4be01bdb04259bf6b4153c0923f43bd714158bf16c0d8
+00007b00c7f46c00c0d33fb4bdf03d5cbc3d3f834258c1aec37c42e23d5cbe23c373bd89bdd93d7ebd98c297bd74bf3e42754278be0bc1b63effbd42c056be31c0dfbf05c220bf4a
+00003746d1087400c27fbe6541e8c15bbd20bd9cbecc3f77c0d9be77c292bd8cc135bd813cf13f873f8d3d883d3cc0adbda8c2e93d8abfb143573c7f4249c065c1cabe143d72bc2a
+000032bd65a8dd00c09a4156be14beb23c7b42dbc0ccc074c2cdc0edbc78c2aabc123c96c1cec287c2a13d0a42d2434a3c17bea9c11e3ef6bfcbbcedff80c33ebcaa3ef140d0c2e9
+0000d72c6f9ef500c2703deabc9e3f9541dcc00d433e40f5c232c14dc1b63f55c346bd41c11dbf7640aa3d91bf904253ff81be5dc0633f4740644288c2a9c130429c3ca7c1e5bce8
+000002da11fedf003ed8bede3f87bf23bdf9c019408cc111c0f4436fbd00c137bdfbbc68c3344101ff80bedc3f79bda8bd6bbc3f3ebe3d213c16bdc44012434bbf413fffbc2c3f83
+0000503234b9cb00c12c3edfc312c36cbe4ac35bc1e73eb0c1683d56c117c364c1c2c195bf27c00941fd3eaebff941eabcd33cc83d9dbd8541a2bc0cbd40c1e1c1fb3cb7c0bec32a
+0000278deda91400c1e0bebdbc65c053bd73bed9421f42f342183ecb3f61c02340a8bc37c07f3fb8c10842d542f2bce04102bca5c0a0c1dd3cd1435cff81c253c1683f65be4f4225
+000075f3f1a4a600bea3436d42473cfac22540023dd93c333de43f31419042f84032bdbd3d7c3f3fbf94c14fc036434b3f1a3ec9bdc3433cbe87bd74c2ce3fcb3faa421a429dc356
+00002f4203dbd900bfe7c063c376c053bf053efdc1a8c2903cd93eb83f76c3733d1fbf78bd3a3db13c3fbf7041604155421d3f503f8bc2854182c25dbf1d40223e57c31640fac022
+00001f1b98cfc500bfff3eddbe823c89bfe8412e3e9ec1cd3c03402741f3c0f6be214073bf7f3f04bc7f3cf6be95bd08c084c2ccc2b5bcdf3d21424840fc428cbfcc3e56bec7bf26
+00003914601b1c00c15ebd8f3f3e42183f9ec21ebd4442713ce4bcd8c01abcd4be2f3efac069c0554254408f3c15c061be6042a243343e083dd1bcd4c039c27dbd31be32410141ca
+00004166d6680a00bc5bc191c145c060bdabbcdbbcc5409b3e91bddd3fe9411d4096bee63d4cbd17bfb9c287ff804012becc3d9abed24343bcb8bcb6befdbfdbc1b23fefbfb7c013
+000075fc623110003c477f803e303c29c26840cc3db4bed542b2bc4dbc35bf4541fc3f4341f0be5140fb3c033d2ebc6b40723cc13ef140e93e59bd97c0d63ee13da33cd13cbbc235
+00005908255102003fe34164be623df1bc1140e3c3703fb13c303f713f313f3242123ec5bf6742e83c28c093405842c4bc194116c375c097be963fbe3c23c29f41f4c3263fa93c75
+0000c9aee9cf04004280c0dabe8ec0aa3c51bd4ebeae42e9c187be12437f41e7c35bbc00c12e3d6fbc5cc346433041da3d2a3e95ff80c36bbc3b40ef3e1dbe16433c3dd8beaabd13
+000040e5c51ecd00c089c2b2c2e7be7dc25abfee3c9840fbc0d242f9c36840de410a3ca7c05d433ac04c3fab41733c94c22a3d1dc2c83fdf421dbc01c1b2c198bd4ac186bf15bf87
+00008680d4d2500040afbd9742df4138bc6c3c78c0573c87bdb33febc0d83dea3d35bcf63f96bd3b4030c23642f3c174bc1abd56c2debcb73e1ec31a3f323eb440ef42f7ff81bd37
+00003ccf5a5ee3003ccb3e0ec1bf3f97bc9a40693df4bc3c3e6d3ea23d963f20c31f3d623c5dc06ec26fc18ac291c118bf6bbff9c34ac2653f634012c25b3e4ec2d63ca1bd3b3dcb
+0000ab34141f5100c1344165c09dc14ec2f342203d4242c841f242b2c2e4405a40cabe0d3f10bf3e400dbfc1c3433fbac2083f553d9543403d9dbf1742e84099422d411643374307
+0000f9507c8743003ce1c04d41574140be883dc9bf80bcc93e69bd3942cb4170421d42aa43044228bc18416dc323bc09bfa0401d3c033dccc0a9c2774243c2c3be91bd73430bbfcf
+0000278deda9060042dfc0174225c059c04dbf37c0f93dcac21bbdca40b5c014bfcdc0acc0283c304225c285bc693c4d43013d90bfefbeabc0d242b8c1503f93be483fd53e51bcdb
+0000503234b9110040363cb0beb9bcd73c19c34ac0e9c1a2c0a2bf38c036c11abcd2408342b63f3dc238c1cfbe2bc1e9bd4e3c4ec363bc27bef4bf08bfdcc20d3ea7c26c42b44338
+0000421bb1236e00c133bc8e3fc34019408b3d9ac166bea6c333426740f3bcf3bde34301bdeec1e8426a3d71bc903f5dc120bce1427a3f953f41bf71c1af41933d553c11bf08c050
+0000b3045b389e0041763d42bcbd3d173e5640053daabefd4178c2be4018bc014112bed63d9c4153bf853c5abd723cd4be743d563cf9bf0d4192433c3ec2bc83c0f8406cc09a3dd4
+00006369b758c700bf67c0e2bf153dd03ee0c315c14e41aabd7cc35e3da8c17e3e42bfcb3eaebfe5427240f93fa43ed63e4bbf7cbdba3d7fc02bc35abd98c2e9430b3d25c115c322
+0000e0478c1b6200bf45bf733e66bcaabe7e4252bfa6c12bc2efc116423ec284c11dc3394300c3544121c0efbc0c3c293fbd3f0fbf0ec2d3c2ab3fee42ca4089c0b6c27d40eac223
+000078e1f2b15e004182c37e411cbfeac08dc2de3efdc02d402dc067ff80be3bc329bfd03db4c225c24ac26abd93bec3bfc73df7c2acc371c2dabc053fcbbef13c2a410141313c33
+0000059f48502d003cf8bee74128c09f3c81bf44bce13db7c252bf49c0e73db63e92bf30418d41934026406fc1cbc0b241acbd163e1d3f37bd7ebc943cd4408dc256417ac22542eb
+0000424458b60100bdf2bde843113c0bbf3441c93f213cee42fe41f2bda2417f402340dd40c7be75bc38c3343ef6408dc131c29240b93ce5407542dc434cbe26400f3c934282bddb
+0000b3045b389100c37f4306c247c0f0beb63d0c42b9bc0641f7bd4e3fa64112432cbd6bc0d3be74c078417dbd88bccac32fc191c141423c42563ccc3d7c3fafc324c32ebff6ff80
+0000ca5325511000410b3d9c418ac1d5c2673f5bc1b340e9c1b93cf2bde2bee6c282bde13ceabc37c339c2dac0743d58bfd6c257bfd1c0f83e98bf9dc1c2bf743e86bdab3d16420c
+0000399175ccda003c70c2613cadc308bd0f3ece7f803e483f263e7a3ebfc0e63fe9be7c4153416f3f2f3d234160bcfb409c3d7a41fbc0bcc2ce3f213d8bbd51c1b14221c0d8c2cb
+00001f1b98cf8e00c1e6419d3dbac179401cc2833de14341bfc5c160c24dbcf940d542904130bd6740d641743e1dc35ec17bc02641ca4048c0b3419dbe8c3ce441b940b93c044198
+000096e820224200bf54c0c441aec28541f83f0ebc24c0bc3e7f3c0140a6bf04c09d3c12c107bed83e093c773fa23cb7c31abf71c35dbfb53c02c13c41e9bf68c341bd5340f9be99
+00003914601b0a00c11c4001c1b7411b3c43bdb6bdfe4021bc603ed2c2c9c143c281bd96bdf142fcbe59c21cbfd8bd3d42953f14c06f3c8bbc0e416941eb40b83c33c1cc3d10be04
+0000590825511b00ff80c3723fb341d9c07d41f43fa4c2dfbe13be2e432c3ecec290c193c3664135c14ac0e5c01cbf29c032bcd23f18c0f33ea0c0dfc2f03d05c1104183bde9c061
+000009e0ab781600bc15c2d13c24bd3fbf1b429f3fa1c2e33e5c3ecec25a4261bf8f3ccfbfe23f623c98bcc0c18740313ffcc144bc2741393fe1418abd3142353e99c23ebf254001
+000080a00b7726004137c2b83eb6c2a43e57bc58c298bdff416fc126bc9d4096c1b1425ac01841efc182bed1bca5432abeff3e96c24ebeb2c2b5bec63cafc2e9bff5c2b4c2d7c2d2
+0000765de2744700bf68bfbdbc1ac1bdc37e414c42b8c11640c23c433fb53e4141594014c2ef40a0bc68413bc04a41693e7a3e3c41514121c18ebf0341f0433bc03a3c3dbc3ebe36
+0000e4bf1564ae003c9fbc493d03c03f3c33bf36bd54bcb03f04bf55bd86bf5bbd1b3fc43d663d7ac2dc4323bfd8415141a4c1fcbf6d3f01bc23be833e09c2e0bfd03cfcbe96423d
+00000256edf76600c1e3bd134304bcbb3c973dc8c21dbcdcc1e13d77bc93c16841a43cf73c98c1f441babfacbdbcc266bc4ec322c15cc054c2d03dc0c1f9417a4107c1023c2240cf
+0000035868e58c00c253c2663c9d40a43d92bfc3c1e3421b3dcdc0f241f3bf464090c170c1f24318c0e7be1f3eb641293dadbeb0c00741a43f42bdee3e503cbfbe8fbe29be123c7c
+0000765de274f9003feb3eb9c1f6bfa042c1bebabd63be53bf56c0be3c2f42aec34dbc63bd97c2ae3e7b3c57be3dbdc3be4b3c3fc1e9c2b54217ff81c166c273bda440fbbc7b42d6
+0000baf1c9cea0003fe57f80c2133cb4bdf0c31b3d0dc24ebf99bdef3c36bcbb3f93c0773ea03f57c10c4048431443253c1240853cc53c113d01c010bf713eef42c5bfad3f664174
+00003a51d3025500426a3d773d2642fd4144c01fc23fc0a3431e3d78bc3cbd444206c08a3e68c2fac11942afbd3d3c95bf73ff813e9cc1f4bd863ca33c89412a425cc28f403dc012
+0000e4bf15643c00bd80416dbca93d923c68c1114231c1ee3ebbbc00bec24058ff80bd30403fbf87be153fe940fe3f86be9440d1c31d3c5a42ae4197bdcf435e40994123c1b83f03
+0000059f48509100bea5bd84c2a5c033bcaf3d13414e4231c268414e4175c02dbfa640fdbc1f422bbcf9beb8be2ec02f431f42b6c0293f1e3f0dbc61c32340ebbee33c8cc317c246
+0000a02614030200c25abfce3d4441e54085bda13e8a3c04c159bd23c0d0c2b1c1b43fddc2e3c10940fabf113c1ebe003c993d0d42c1408fbecfc0b03c2d3c0f3fbbc0163f35425d
+00000b44045fd900bc21c046c2353ce64279be6b3dd9bd6c3c4940b73e75bc4f3c3e414f3e45bdeb3cf83fed419abcf43d4d4269c10bbfbd3cedc216becf42d3beb4c2f3bec7bebc
+0000cbb5811f2600bcdf3ed7c0aebc8b41023fd9be0d3f053dd23ce4c218ff80c153be89bfc5be7240f7bf4a3e02befcbffebe94bc1dc2283da2beafc0c03cd9c22d437fc251c18f
+0000725ed09d6700c188c37b432240b93c37bf423cfd41a640dac1a0bfb8bdb2bc71c0233c91c14f40dcc0e33c713fd9bc0dbd9dc1cec0f8be2fc04e3db542bdc209c12c3d113c1c
+00003746d108c0003e753cc6c11abcbaff803de9bd5dbde542133caf3eb93e9a4255c2ff3c433f883c5941a3bfe53df641e73eb34340bcf73ce03e15404cbd84411c3cfcbe82c040
+00004de28c1a9200c19b41bcc26fbe8ec1b0be23bc883dea3fa9c37b3eb8c209bf8bc25bc02942edbf12c13abf6fc146437d3c89bdbe435cff81bff0c128c2f1bc0cbd513ce23d00
+0000e20895669000c03e3d7b407fbf9442584117c1acbe76c13640a6c20a3ff6bdd73ed2c2f9bebd3f633f137fc0c339c2be3ffd3d6dc260bd0bc2bd3f443c59be034181bf7b3f17
--- a/tests/cases/drain_flags.out.hex
+++ b/tests/cases/drain_flags.out.hex
@@ -0,0 +1,86 @@
+// Generated by model/gen_cases.py for ID 0x45474304, do not edit
+00000256edf7c1e3c06a4304c283c0b3bdd4c21d3ce0435fc304c1b9c17541a83d973e10c1ab41b5bfaac147c262bcccc321c15ac04dc2cf41b9c1d3417a40f8c1023cc14234
+00000297c5e5c36ac2a2bcdf3f49bdf63d7abce641993fd93e7b42e4c2b9bf223ef13c0fc0e4c17e3f27c3504368c1a8c1b83e264085c276bcf3c234be4840b6be39bccb3ecd
+020002da11fe3f01427741ec433542f4c017c2404376c0f8436fbf06c136bc9cbdc4c1b04160ff80412e3f72bd983fb83d6ac1e8400f3cb84004c1b14355421840e53d04c1fa
+0000035868e5c253c2663c9d40a43d92bfc3c1e3421b3dcdc0f241f3bf464090c170c1f24318c0e7be1f3eb641293dadbeb0c00741a43f42bdee3e503cbfbe8fbe29be123c7c
+0000059f4850be96bf04c290c0f8bbb8bf3b414e4231c2dd41414102c027bf8240e7418d427440244058c1ccc105433442b6c01f3faa3efabd02c323413cc258417ac3404288
+02000701ad82bea743193e1bbe5abeb0c133c2a63f1fbfd2426d416f3c223cab3f1b407bbf95427dc0a6bea8be47437f3ee241eabe6e3e5b426e3f374166be537fc0be14c365
+020009e0ab783e31c2d5c0723e4dbf324292c28ec2e33e4cc35cc25a4260bfa040a7c28342974222bc35c20140334005c148bcb041483fe0c207bcde423542c7c23ebf1a7fc0
+020009fe3d8cc19bbe6d3d4b4039c2f2bed1c1f6bce4bdbec2ab4320c3004174c36c3f86c32cbd3d402e43603ffa3d5d41d43d0b401fbf153fbb400dc11142d2be567f803dc3
+00000b44045f425b3f2cc219c1ce4278c258436bbdf440174376434ec1b840aa418ec299be9fc0343fef4199bdbf3d924269c32ebf8dbe61c216c18b42d3bf54c2f5433dc0a8
+020010d3cf3fbd10bd73c303c089bf9f3df03c65403b41437fc042ba3c4042df3fa24041c1ce41f53da7c30a41bfbea2407cbd983fd1c1d13e62bf32c1293ee4413340b73fe8
+02001bb5ced0c37140df3ca0c011bfafc329c29a3a6042f041c2c2684205c0ffc34bff80411c412c4331c2343de043353eff40b13bfc41e8c004c243be8a415c43583ef0c02d
+02001daa3d94c01e43603fd5c2bdbd71be963c24bcce7fc0430f3eecbf5bc294be3c3d913d38be513eecbc7c3fbe3f9fbecac2e941174049beb6be3bc2574286bfe5405f3d1f
+00001f1b98cfc1f641a0be27c1793f20c25a3ed64327bfc4c136c1a7c0f740d0429841203eeb40d64174be0dc35ec19ec2d1c2824046c0b2428b40f3428c41ac40c0bec34193
+000025b15c8b3ed3be793db9c0b13d96bc343f7fbefac1ab423a3e1a412a3fbf3d6f3ce3c086c23cbe30bc8a3eccbeae4100be8641eec231bfdfc2b5bc3ec159bd734025bc3c
+0200278deda942a7c02f4225c0d6c051bf92420042f3bf403e9840d1c09c406ac0acc0d43fb94203422042f2bc7343093d4ec0dcc1e0c0d1439c7fc0c24ec16b40243b004225
+00002be53c1fbe7e4374c274c2c2bcb142d3c216bce03e60c2323ce8c297bc673c2cbdd93d074106c25c405abfef40d43cdcbe6f4273bfd240c0bc833f8ec2d8c31bc0863dc5
+00002f4203dbbfe64327c376c063420d3f4ac1a1c2b6bfd340113f53c37340f9bf3cc11ac10dbb70c32041504154425d40763ffec2c24184c25dbf1540213f2ec31540fac03c
+020032bd65a8c09a4156be14beb23c7b42dbc0ccc074c2cdc0edbc78c2aabc123c96c1cec287c2a13d0a42d2434a3c17bea9c11e3ef6bfcbbcedff80c33ebcaa3ef140d0c2e9
+02003746d108c27ebe4c419bc15bff803d1abee83f5a41f0be61c2913e6e4228c2ff3d2940083f8f41a4bfdfc0a941e6c2e84340bfb543573e254256c069c178bde9be48c041
+020038bdb6293ff03cee3c67c108c08740944069c15e3fcbc0823ccf3c29bc8a4122427e3f06c25bbd2a42b8420a42e43dbcbdcdbf63c01541983f2dc00dc1d3c0697fc04222
+00003914601bc1bd3ff9c1b1423f3fa0c21ebe30427b3c683ec4c2cec143c2813ed4c07142f54253c20abfd7c064429542a343303e193dbf416941d4c266bd04c1cd410241c9
+0200399175cc3c70c2613cadc308bd0f3ece7f803e483f263e7a3ebfc0e63fe9be7c4153416f3f2f3d234160bcfb409c3d7a41fbc0bcc2ce3f213d8bbd51c1b14221c0d8c2cb
+02003a51d3024392429abdef42fc402441b3c220c0ac431840a942bfbf8a41f4c0a23e48c2fac11b42adc06c3ba0bf6b7fc0bfd3c31a4347426dc272c08e4070c2984365c357
+02003c1be0d0bd26c15dc06340f2bf633c9cff80bfd4bcbb4026bc44bfc8c03b42d43dc2c3523e1d410540b44320bee83eab40bd40c33d1340523cba4351bc393fa9c2a2be9c
+00003ccf5a5e3d0ac104c1b83f7e3eefbfdec2b03f353e7e417e3da93f25c31d41c4c13fc070c260c30d426ec116bf7cc074c349c26ac10c41f4c30ec1c5c2d14244be7b3de9
+000040e5c51ec089c2b2c2e7be7dc25abfee3c9840fbc0d242f9c36840de410a3ca7c05d433ac04c3fab41733c94c22a3d1dc2c83fdf421dbc01c1b2c198bd4ac186bf15bf87
+02004166d668c1fdc18fc148c061429740a9be90409041b0be95c273c06440aec31b3da2bd42bf32c287ff80c304bed5c36d400e4340414c3da4bd60bcc0c2d2c04ec09fc011
+0000421bb123c133bc8e3fc34019408b3d9ac166bea6c333426740f3bcf3bde34301bdeec1e8426a3d71bc903f5dc120bce1427a3f953f41bf71c1af41933d553c11bf08c050
+0000424458b6c173c0674311c26abf6b41c93f26bdd042fec1583d9a4152423f40dec2eabd1c3a20c334c1ea406dc132c29441aabf08436342dc434c3cc8400ebf174242c22b
+02004de28c1ac19b41bcc26fbe8ec1b0be23bc883dea3fa9c37b3eb8c209bf8bc25bc02942edbf12c13abf6fc146437d3c89bdbe435c7fc0bff0c128c2f1bc0cbd513ce23d00
+02004f4e68e53f39bf0ac10dc2bcbcaa3e773ee1be9c3f70c18dc309412c3f3bc3107fc0c110be3abd8ebda940103fda400842a2c29b421741c0c0ccc28cc324bf1a413841d0
+02004f634127bdc2c0204010c17e3fbd3c0940703e4dbeadbf393d3441da3c3fc1bd3f4143393fe63c08bd393c77420a3ed4bc75c16b3e1ac15c7f80c2eebea34101c0da4328
+0000503234b9c0fd3eeac312c36cbe40c3d2c211c19fc19cbf2bc144c36ec1c2c16842b5bfb4c166c1ccc0073e00bd9c3d18c363bd9a419ebf0abfe2c27ec1f8c26c42a84160
+020051c287fd419b419540d842a17fc0bcddbebdbf2abd173e63c1cc3c404300421d3ecfbd00bc883f7dbd1d3e67c090c14a4209bec3c1f1c2c8c30cc1d0c27ebeb5be2a4037
+020059082551ff80c3643f9741dac07e4216c36fc2dcbe083f46432d3f8cc20ec190c36742ffc14ac13c3f7042c3c0334116c374c1453ca0c0b0c2f0c29f41acc3163f9ac060
+02005c8cc1ab3d897fc042f4bcadc300bd60c1073e5d3cd53c3dc37342303fab3e42c256423bc1ccc05c3d70bc2f3cc03d4fbc79435ebce042d7c1c140e840d2bc5f3d9f3e3b
+00005e8718e34056bf0a430640623e1642e34219430ec0d4c00c4273c0ecbd00c348c337c070c203c0c9bdee3f0042c342c7425240d2c1cd419c435cc154c1703dcf42ea402a
+00006369b758bf67c0e2bf153dd03ee0c315c14e41aabd7cc35e3da8c17e3e42bfcb3eaebfe5427240f93fa43ed63e4bbf7cbdba3d7fc02bc35abd98c2e9430b3d25c115c322
+020064241144c18abf2dc2ea3febc0b8bf7d3f98c1183ee0c368c29642b83d00427343637fc03e4cc13642be4379c33a41483a30c04ac1913f76bfe13d36c26f43393d83426a
+000067032a0bc28fbedb3d1dbd6abe13bc46bfe2bdff3e2942ccbc57bf05bee441a83e88be29c35d3cbabe5741693dd03ebdc029401b416041ac40a44088c15940f7c073431c
+00006abd685a40f04090404541e13b803d40c199c10e40063e79c2f143393fccbf00c2a542684171c334c3a6429a4116c27cc10d3d81c0e6c314430e40e7c153428c43443e0e
+02006f1a2f58bfba40753f004232bca0c34b43053f55bc4940984074c0bc3f36bd83bdc1430cc1813ed73e2bbe35c2af3d8bc13e4107ff80bedbc0634294bd55c00e42533dfb
+0200725ed09dc1a5c37b4322c2973c9cc2013e8941a740e2c19f42e6402fc0fec01442b943224371c0e53f083ffc3f4fbdd6c1c5c0caff8041703fef42bdc21ac323c1b53fd8
+0200744101df3ce7bdbec0b13d8dbddf434c410f3f08bc27c256bdc3c04ac19dbec8c0ca42d94025431e40e5c12d41d33cc63e33bf547fc0c084bda540edc2a33f50409ac264
+000075f3f1a4bb80436d42473d23c225c15c41f6c24e3e993f4ac34142f83fa5bd5dc30f42d4c080c1484324434bc29a4256be11433cbf9f414ec2ce4016c069421a427cc355
+020075fc62313c477f803e303c29c26840cc3db4bed542b2bc4dbc35bf4541fc3f4341f0be5140fb3c033d2ebc6b40723cc13ef140e93e59bd97c0d63ee13da33cd13cbbc235
+0200765de2743f6ebf8fc1f6c1c7c31e414642b8c11940a7c0be3fb642aec33f4013c2efc2a43e6c413bc05641673d3c3e48c180c2a141a07fc0417a42fcc03f40fbbcdc42d6
+020078e1f2b14182c37e411cbfeac08dc2de3efdc02d402dc067ff80be3bc329bfd03db4c225c24ac26abd93bec3bfc73df7c2acc371c2dabc053fcbbef13c2a410141313c33
+00007b00c7f4c0ef412ebee94175437440d84259c2fcc37c42e2bd683fe8c353be0bbdfebf0340fec297c346c1ad414c427cc2dec1b63f0e42ffc05742b1c0d8bf21c3463f96
+00007dd5094c3fb9bcbc3cf63f354311bcfcc337bcda3f683cea40aebe8d3dab3d2940fe40e1c32a40ddbe5cc0d7bd7f4044bdfdbd824326c01abd743f08420ec024c16bbe95
+02007fbd6ee23f9041a3c2b8403043733da8422fc1143ef6bf4f3dd4ff804174c323c1e7bc44c099c30240b44026c23bbfd7407b40babc80bd81c13343864368c3a6c227c37f
+000080a00b774137c2b83eb6c2a43e57bc58c298bdff416fc126bc9d4096c1b1425ac01841efc182bed1bca5432abeff3e96c24ebeb2c2b5bec63cafc2e9bff5c2b4c2d7c2d2
+000080ba69a3c1e2c29b41aa3f51c241c0f540a1c353be3142af4215c15d3e85c014bb743fa042cbc08dc2c5bf8a418641e2432fc2ef4073c327bfb4c3184262c2bebeae4120
+020085fbc0583ca9bdec3d673dacc2523d8343143ea243193c333f1040bb3c74c3083f4541e0beab3d1e3e153fcfbd593c6cbc133e43bcc8424042e27fc0435d437e417141d0
+02008680d4d2437abda843024138c12db940c059bd86bee4c2e0c0d9435ec332bd283eb4430940e8c23642a4427dbf5d3eb3c2debe5fc009c2103f1442ec407c42f77fc0bc58
+02008a0a4abb436f3f75bff0bc3ec1783f68bf834018420a43543e1242313fe342403cc1c21940aec2293ecf3ecf41614257c2f2be05beb2bdd2c377c0aabf427f803fe4bde9
+000096e82022bf48c1a7c357c28541ed3f81c10cc0bc42823f4d4332bed7c08fc10cc106bbc0c1bfc3553ff23d46c32dbfeac343c341bfeac12f41eac0a9c351c02940e0beb4
+02009cef5bb53e2d3eb4c17fc11e7fc0c279c26c425abe65bd8fbcccc0813ed9bdfec0584120bf16be8ec040415140843ff1418ec1a6c12cbf5e3efd40f73d09c1ad3f03bd8a
+0200a0261403c25b3f92c1ce41f54084bdb63dfc40fec064c002c0f0c2b7c1b3c2acc2e3c109ff80c232bd483eb43bd03dc442c1409142d8c0c8bee13d693fbcc01541f4426c
+0200a18c3923bee9bd33c312c02e3e1cc2a4bc407fc03e5042a63d1b41ebc06abe044085bd58bd64bf91411bbff1403dc3193dd8c0bd404a429dbf07c096bc7342ab41c1bd19
+0000a28f17d8c08fbed740b4c156be0cbf1243163ec6c2c9c1c8400e3f8141ea42a03f7b3e60431e3e8642fa3e1540243f4a415042ed43724204c14cc333c1a9438fc0d4bf5e
+0000a49d1ce23e62c0ff3ce3bc653e16418ec251c1d03f7e3efc3c22bd45bd043f21c2e93f203d433dcdbd553c0ac1e4be01bdb04259bf6b4153c0923f43bd714158bf16c0d8
+0200aacb26fd3e963e8a3f9c41d8c287c2c8c2fc4259c2eac28b4200c2a6c002437e40d24382427b42b57fc04303c1c0c1b6c339c1ddc14940924081c019c1fcc0c2416ac1b0
+0000aadccc73c2093dbcbd24bcdb42cdbe183cc44340bc663ed8be3f3d92432b3d03c207bc96c089bc7ec11f3ef0bf50c1a4c307421dbfd63d7b408bbe30bd9dc2f2bc163c27
+0000ab34141fc1354166c0a3c177c2f3c28c425a42d541f242bac2e7415c40c741e9c1754064400fbfa5c3923fa6c2bfc1fdc24d434040babf0742e540994209410a433742ac
+0200afd224f1c2fc41abbc0e3c1dc00d414c3ce2c327bd3e40883da34055bc6b40a5c2393e8f43523e9c41634369bc18c18ac0b942f941f441e7bf0ac21d3f614183ff803f37
+0200b3045b38c3704306c247c0efbe16400742b9bf01423ac2be406b41124335bef3c0d1414fc09d417dbe003aa0c32fc191c141423a4290433c3ee23fadc32cc32ac0d8ff80
+0200b6010c803c51c0d6bc493c4941d13eda3ffc3cc342213cb8c34c3ecdbec04233c1b4c0083ca4be5cc063c15bbc123ff243203d2bbc477fc03fc83fb1416e3c1f3c36c080
+0000b7e71541bd18bf9d4359be10c008c02bc35abf07c02240c64044c3ba3e9bc2e5436c4355c28a420cbf6840cd4205400cbcfb3e2ec262421441c33f99c0203f2ec20fbd16
+0200baf1c9ce3fe57f80c2133cb4bdf0c31b3d0dc24ebf99bdef3c36bcbb3f93c0773ea03f57c10c4048431443253c1240853cc53c113d01c010bf713eef42c5bfad3f664174
+0200c3f01ee5414e4115c0e1c09a3fcc41d3420dc1143f8dbef7c342bf183fc73e45c06942d5c10c40b63f38c03dbf007fc0c305c1c2c0d0c1eac2e7432740a63f64c1b342fa
+0200c9aee9cf4280c0dabe8ec0aa3c51bd4ebeae42e9c187be12437f41e7c35bbc00c12e3d6fbc5cc346433041da3d2a3e95ff80c36bbc3b40ef3e1dbe16433c3dd8beaabd13
+0000ca0bc36c432a3fbac2ccc3983e4ac2b6c223c010419d3f0fbf1fc23ac181c157c30240833f9dbf0e3efd412742dbbf05c334c0dd3eaebe8e3e0ebda1c2f3401a3eddbef1
+0000ca532551410b3d9c418ac1d5c2673f5bc1b340e9c1b93cf2bde2bee6c282bde13ceabc37c339c2dac0743d58bfd6c257bfd1c0f83e98bf9dc1c2bf743e86bdab3d16420c
+0200cbb5811f41574256c20abf7241033fb3be9e3f76c024beebc218ff80c233beb9c1a4434740f3c21d3e14c048c00840863ee7c2284288bff5c0c1bef1c22a437ac251c18c
+0000ce6a333cbfc6409f41b343074353c2b4c089bec13e32c040c0a943123ec04132c322c0803d70bc10c1783d67bd64bfa5c0ddbc523c123eb84076c1a53d41403cbc76434a
+0000d1262610c37d4087c0f040a2c03ebec4430ec1a34146bfd9bf75c22bbcf8bf2ac2a341d042e8c1d2c024c0623f103fcabdadc0ea3e16c31c40644209c2ebc32440dc41d5
+0200d360bc0ac2debce83e0041d140c9bc69c245be8fc090c2434100bc23bf5dc1cec2fa3de83ee83c843f7f3f45bd163ea7beb93f323d6241e8be5a7fc03c6542dc43524227
+0200d72c6f9ec27042934378401041e5c007433f3e204194c14cc19c4123c34640b3c02abede40abbdcd434942537fc0c280c12f3f32c22c4288c305c1dc4294bcb9c2a94226
+0200dc4a78c7bcbcc2f03df83cde4365c0573da042a53dfc3cb64228c25941c240eac0e63ccbc1823eeebef6c09cc0ad3de0c357c2edbe93422dc302c056c3437f80bf243f04
+0000e0478c1bbff8bf67bfbe4359c0094252c040c132c31141a9423bc385c11dc3344300c35441cac0e74372be1c3fb93f96c042c2d9c2d43fdf42903f64c0b7c27d40e9c224
+0200e2089566c03e3d7b407fbf9442584117c1acbe76c13640a6c20a3ff6bdd73ed2c2f9bebd3f633f137fc0c339c2be3ffd3d6dc260bd0bc2bd3f443c59be034181bf7b3f17
+0200e4bf1564bd30416d3c3ac03a3ccec11c4231c1ee3f62bf57bee44021ff803fbe4043bf7ec2dc432540c8416241a2c1c8c31e3f0442ae41953d0642dc404a4123c1ba423f
+0200eb4286583f8abd44bdfdc12dc266bc493f20c062c18cc15b402ebe477fc0c072bf8740b4bc7b3eeb4306bcdcc189c20b435942d5be983eb33f46c13ec028420cbe4abe54
+0100f9507c87c2fcc05f415a41c33fb6c201c1ac40e73eb1bc6642cb4171428e42aa4285417040c140e1c32340dfbfa141e83e393eca4370c258423fc2c4411a40954304bf82
