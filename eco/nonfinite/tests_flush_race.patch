--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -620,6 +620,13 @@
     return lookups, [128, len(pairs) * 2]
 
 
+def case_flush_race(rng):
+    # Singles in ascending index order leave in arrival order, however a flush splits their batch
+    indices = sorted(distinct_indices(rng, 96))
+    lookups = [Lookup(index, rng.randrange(256), random_gradient(rng)) for index in indices]
+    return mark(lookups, flush=True), [96]
+
+
 CASES = {
     "workload": (case_workload, 1),
     "distinct": (case_distinct, 2),
@@ -633,6 +640,7 @@
     "backpressure": (case_backpressure, 10),
     "reset": (case_reset, 11),
     "nonfinite": (case_nonfinite, 12),
+    "flush_race": (case_flush_race, 13),
 }
 
 
--- a/tb/egc_tb.sv
+++ b/tb/egc_tb.sv
@@ -136,6 +136,8 @@
 
   // Output checking
   bit checking_rows = 1'b0;
+  bit race_running = 1'b0;
+  int race_ends [$];
   int row_number = 0;
   int beat_number = 0;
   int case_nonfinite_received = 0;
@@ -367,7 +369,14 @@
           fail($sformatf("case %s row %0d beat %0d: out_data %h, expected %h", case_name, row_number, beat_number,
                          out_data, expected[128*beat_number +: 128]));
         end
-        if (out_batch_end !== (beat_number == 3 && expected[552])) begin
+        if (race_running) begin
+          if (out_batch_end === 1'b1 && beat_number == 3) begin
+            race_ends.push_back(row_number);
+          end else if (out_batch_end !== 1'b0) begin
+            fail($sformatf("case %s row %0d beat %0d: out_batch_end %0d", case_name, row_number, beat_number,
+                           out_batch_end));
+          end
+        end else if (out_batch_end !== (beat_number == 3 && expected[552])) begin
           fail($sformatf("case %s row %0d beat %0d: out_batch_end %0d, expected %0d", case_name, row_number, beat_number,
                          out_batch_end, beat_number == 3 && expected[552]));
         end
@@ -659,6 +668,7 @@
 
   // Sends one lookup and returns 0 if a core reset cut it
   int partial_beats = 0;
+  realtime first_beat_time [MAX_LOOKUPS];
 
   task automatic send_lookup(input int number, input int reset_count, output bit sent);
     logic [575:0] lookup;
@@ -697,6 +707,9 @@
           return;
         end
         accepted = in_ready === 1'b1;
+        if (accepted && beat == 0) begin
+          first_beat_time[number] = $realtime;
+        end
         #(DRIVE_DELAY);
         accepted_wait++;
         if (accepted_wait == STALL_LIMIT) begin
@@ -818,6 +831,60 @@
              case_lookups, row_number, case_batches, input_stall_cycles);
   endtask
 
+  // FLUSH written while the beats of case flush_race arrive at full rate. It must close the open batch once, after
+  // a lookup that the window places, and the rest of the case forms one more batch. The rows leave in arrival order
+  // wherever the batch is split, so out_batch_end alone shows the split.
+  task automatic flush_race();
+    bit complete;
+    int saved_gap;
+    int split;
+    realtime window_start;
+    realtime flush_request;
+    realtime flush_ack;
+
+    saved_gap = in_gap_percent;
+    in_gap_percent = 0;
+    race_ends.delete();
+    race_running = 1'b1;
+    checking_rows = 1'b0;
+    fork
+      send_case("flush_race", complete);
+      begin
+        wait (checking_rows && lookups_sent >= 24);
+        register_write(ADDRESS_FLUSH, 32'h1);
+        flush_request = request_time;
+        flush_ack = ack_time;
+      end
+    join
+    wait_for_rows("flush race");
+    repeat (50) @(posedge core_clk);
+    race_running = 1'b0;
+    in_gap_percent = saved_gap;
+    if (!complete) begin
+      fail("case flush_race was cut short");
+    end
+
+    window_start = flush_request - 8 * core_period_ns;
+    if (race_ends.size() != 2 || race_ends[1] != case_lookups - 1) begin
+      fail($sformatf("flush race: batches end after rows %p, expected one split and the end at row %0d", race_ends,
+                     case_lookups - 1));
+      return;
+    end
+    split = race_ends[0];
+    $display("flush race: FLUSH requested at %0.3f ns and acknowledged at %0.3f ns closed the batch after lookup %0d",
+             flush_request, flush_ack, split);
+    if (first_beat_time[split] > flush_ack) begin
+      fail($sformatf("flush race: lookup %0d began at %0.3f ns, after cfg_ack rose, but closed the flushed batch",
+                     split, first_beat_time[split]));
+    end
+    if (first_beat_time[split + 1] < window_start) begin
+      fail($sformatf("flush race: lookup %0d began at %0.3f ns, before the window, but was left to the next batch",
+                     split + 1, first_beat_time[split + 1]));
+    end
+    batches_closed++;
+    check_case_nonfinite("flush_race");
+  endtask
+
   // Throughput, from the out_batch_end handshakes of clean back-to-back batches
   task automatic measure_batches(input string name, input bit figure);
     int first;
@@ -1440,9 +1507,13 @@
         run_case("nonfinite");
         check_close_rows();
       end
-      "short", "flush", "backpressure": begin
+      "short", "backpressure": begin
         run_case(test_name);
       end
+      "flush": begin
+        run_case("flush");
+        flush_race();
+      end
       "fp": begin
         run_case("fp");
         run_case("nonfinite");
--- a/tests/cases/flush_race.count.hex
+++ b/tests/cases/flush_race.count.hex
@@ -0,0 +1,4 @@
+// Generated by model/gen_cases.py, do not edit
+00000060
+00000060
+00000000
--- a/tests/cases/flush_race.in.hex
+++ b/tests/cases/flush_race.in.hex
@@ -0,0 +1,97 @@
+// Generated by model/gen_cases.py, do not edit
+000000c2f091070041dfc28740c24373bd273c80c016bc3d3c49bfea4230c03b3fca3f21c2663d7fc2afbdfa3e9c40213c43bd393e133f3c3ca7c205c1a5c2d6bf14bee7428b405b
+000001769a3cdb00bf084249c2c9beb0423bc1c1c112bc8741964191408bbdd5412cbeea433b3ef5c1813df5c1ff4086bed34361bc493ec3408c3dbe436041c0bd533e6bc2d74002
+000007c8adbbe30040683ecfbd0ebfed418ac25ac3163f483c073d593d7e411b3cc6bcd3c30b3dd0c025bdb742fbbefe3c123ca0c35f3f3d41b9c364bf26423d3f4abdd7410fbe2b
+0000082018fa59003c92bedf3eaabf023d36bd1fbc5043113f81c2e8bce2bf8b3c5b42ae3dbd3d5ac0c53c5a3fcc3c8dbdcfbe13bcfb3d0642d3c19bbe23c035424a3da13e3541e3
+0000088b3e9e5100bdc842543f33c0b2bdb7bd383f6c41f4422c43363c3f3dfcc198c005bd72c1b9c2e03f8dbc64c0e03d6a401f3f243ef43f65bf66bd4f401abcbec0b73c66bd50
+000009c16162d800c196bcb13cdc3fe3c19fbf80bdd541bcbca5bc164269bd12c23f3da33f6a3fbdc06f3f59418e411641e6c001c041bf8abfcb3cbf42fac2c0bf33c1d7bc393c04
+00000b0fb71c62003e0c3c583dfdbd36c275c300c25a40c4bdc7c23b3e02c2683ddb4238c2003e393de33f4f4067405cc0d9c1dbc078429ebd70c0d13d39c27fc339bddcbc30c307
+00000b27c3724600410f40a740094106bdbc3e393e0540c43f98bf6841e7413f3f4a4093be93409ac36f42343cf1c1fbc0abc182bc3bbfc9bff0bd5fc27340e1432ec3093c09432a
+000011b36a90a500bd8d3cbdbdeebf24be08be28bf383cb5c19ebcc6be7cc3183c01c050c2b342723da43d073c0cc03d3e6ec131bee23d15bf06bf11bf00c25f4225402a3c533e79
+000012c2339b22003fd9bceebdb34142bf34416cc19ac00d42d0c1f6bdfabd0dc031c3353eb5bc50c2dbbcadbd744008c1b03e25bf413caebf313f3b3cd7c0283d98412c3d563caa
+00001635b51ae00043504325c206c3333f4a400a406541aac1fbbdba3d963c0d42e83de53e7b3f0c3fb63d493c3d42cbbe74c2f63de0bce13c28be6942eebe5cbd2f42a342a43ee9
+0000163e12089f00bf82bd8941643e5e3cc63ccfc375bea3bc60c374bfb4c3063f4840f9be2cc2e1c24442b63cbec1463d2942a2bf5dbfc340a1c2eb3ebfc13842a5bcbb3ffd3df3
+00001ca7bd1f4100433cbcd640d63c0abfd6bffa4355434442853cb0bda93da4bf2d41513d23bc05bec53c553d17bfc24251bc3e43043e3141b8c0d73c5d3e6dbc4043173c013ffb
+00001e0b4ee532004196c1f53c0e4294419c3c4a406c3f13bf4040c23c1a4048bff9c0da41c7bee63d7fbd0542d1c2b63dfe3d633d1b3fc43e2c3d254342c090c0833e3cc0f84173
+00001f1baf6a40003c0fc37540f9bf48c1ed422f42bb4353402b3f164218bdd3435942903f9ebed2412dbe41c15b42b4413ec025bfa3c19ebfff3f1cc300c06341df41ea3f49c2b4
+000020d68cec3000bc24c371c0524067431ac08e3d833dea3cae408e3ea1c03f404ac316c0dd3d16c333c047bd6abe163ce7be59bc7d3ebfc07f3c833f45bf8b3cfa3ded42fdc059
+00002155a41c1900bc1f41c9c0be433b3ec4bfd1c10dbcb9bec4c175c2104170be13bfbc3dafbc89bf8dbc10bc793fffc2d93e2d3d45c02bc09bbf2bc1d2c18bbcf93d2a42ee3d96
+00002285c6af8100bcbdbd673ddc3f124341bcbcbfcd3c143e89c291bf263f4cbe12be4b403ec1fac21a40f5bc8fbdd9bd903ec1c2e54365c37cbeff3ecf3e3a405d3de43fda3fdd
+00002311acfb0000bcba41ff4040beb03e4abeb4bcbbc32ebc4fbf13c1bc424243533e4dbd4ebc96c30a3e48c26abd12c2fc3fa0c1c3bfc2bff9c12a3d313c574067bd863e1f3efb
+000024496fe39300be023c9bc0cebc1cc3263ce23eef3d9a404b3f4c3ed7c114c10ebf2c416f42ce3db242f0beaec0b93c32bc863d5741933e593d4dc2cfc2803dffc0ecc338c250
+0000258ececb5e003f933ebd436d409bbc4b3fb5c1403ee9c24abe1e4006434bc0393ec1432440e6beb23c5cbf6dc24abe7e42f83cd6c0d63ce641cdc2f63eb942bdc2dfbd75bf45
+00002655fa998800bd0e3dc03f5b3f59c20fc067bea54000bee1c19e3fa03dc9c00cbeb9bfc2c11c42c23c09c20a3fa2c0ddc23ebd2242b1c0e9c0f5c0b8bcd7bda2c059c011beb3
+00002d37de8171004013c3413cf6c19042c54106c1593e23bda33d5c3eaec155bd14c28b3dafbf3e3c6342ae40ac3f1cbde5c0114291c14c3fa7bd7a3fd63c723e4dbc46c12dc00a
+000030bff1920c0043404338423540863c7c3ded4146c2df3f3d3ea541abc3163c39bc80bd35be333ea8c02e3c0742b7c1dac364bef3bf3c3c56bff6be053f5dbe653c953d593c8d
+000033df56d47c003c9abfe9402e3f72c07dc2a2bf8abf49bd98bf44c36d3e0ebe684324bcad4057c02ac03842e6c1fa426bc3513f91bf7a40a53d0c3f6bbeaa41c4bd2bbc96c110
+000036b8abd6fb00bdf03c5641b6c1813de7bcc043643ee9c2273f3642ebbef43c35c27c3d7bc169c17bbf1abc583ca03f5fc2e23c63c0d9bf46bdbdbe29c1ebbd0dc23ebde8bd09
+000037e0de007700bfb8bc9a3cb53dd63caf42883fed3ee33ccdc19fbe8d3f413d2dc288c0fa3faec28c3dd13fa14345beb5bda43c39c116c266beeac065c039bf25c2133dea3d64
+000039be2172b600c00fbf14bdd0c366c079bc704317c2d9bd28bedfbeecbe74410c3fb4437f40b6c173c267426041304284c12e3ede40c5bd3bc214bd7f421b42583f34bd613ea1
+000040d90a1eaf003ff8c34cc377c223c31fbe03bfbebe26be1cbecb3c8dbdb7401340ccc214412bbcab41efbcfbbf0abe93c1163e6cbca9bf743f6742583d5141c2c1934127bf95
+000041b79d356f003f2cc0c4bd473cf44134bc9abc1c3d8c3d7740e2c16ac293bdbac339bc0ac368407ac35ec14b43503fd442d6c0b5407cc1c4c2b241b7bc51404c40ccbc743d3a
+00004220eca4c800c2793c2b3dfdbebfbc0442d6436a4082be2dc1dabf903ea9c2463d13be253f4bbd6441fc41bdc1e8be113ff3415e3c3dbef03c3ac1c5bc51bd99c13dbe8dbfb2
+000042302b7d7300c05b3eb13ca1c0e7bd8cc0653f903f7ebd7c4031be2ac2de3d663d7c3cd5bed23ec0c08e4032bea0c33cbd49427e3dc040e9c28a436c40db431dc1c740374347
+0000424e617b6c0042f53e36c28ac346c006bcb8be5ebc46c1cf3f5fc011bf38bc3141dcbc1e420742be42afc1dcc03c42ecbe7e3f243d9c4126c2a54083435c4312437c42bc3c72
+0000499006c87d003d34c374bdf6c0a8434cc0503ff53eb2bf95c13440aac02dbc5fc1eb421a41ba3c41bf913ca6bd433f1ac334bc89c17c400740ab3e9abfc2c1f3bd74c29e4225
+00004b6ea010bf00c0823c01c278c185c0edbec8c06e3e3bbc0ebf31c077c2233c97bd2ac178c159be28426c423ac0ddbde83ebcc16fc2564268bec43c513dd24265c2a0436f3fc8
+00004b9a6c80000040f94091c2ab3cc8c2813d78bf90bc293cd140e53c1f3c244141bd51c193bccd3d0ac245436f413841edbe9b42403f0f40ae3d8f3fb1bdb4bd62430e4345c18c
+00004c4006c39700bc98be4d3c7ebe094308bf3ac23cc224c1ed3d1842093e963f783ff33c25c092bf02bcc3c24bc16c418b3c9541d03d973cdabd4d42ee3f5d430ec11540a34211
+00004cace1916b004323bffcc068c321c09bc1bc4052c18642a4c0eebfb8c03640ae3c753dd63f7bbd5943123c2cc348421ebf09c30d404f3f3b42ec3d444004c31bc0d83e513d13
+0000529d62b60700c27a414640fdbd864013bf87c0283e033fa63cd13cb3bff9c00f4318c1bebda9c114befd3d22be403eb54037bd864355be46be2dc1e2416a3f3e4302bf6a409c
+00005536b8d88500c099420f432841f0bf8743263c633ed242cd41ea3f8040c742203d9ac121bda73c1bc111bed54103c364bed7bd67be61416bc16cbe4bbfd4c195bddcbe613ca3
+000055b25b90e600c35dc2c8be1ec1fcc043bd0a4166befd411ebe43bc34bc5a4032c30cbc48bdfb42c03f7541f2c00a4258bcbfc1ebc0b8c378bf53426e3cca409d3f0742343ff6
+00005761a866bc00bef43d823f08bf903e9fc1913f3e41f83eb93c0042693f04c0ed3c82c1f93e374312c1d0bdfb409fbfec41bebe2843033ffac0b440f03eb7bc69c10cc24d3e86
+0000585022a3d800bfdfc33b3cefc0fbc2e3c2b7bcdd41b8bd63c1903eff3d0440454052c32d40343d114134c2064332bfa0c1afc23dbc63bf49c2bf3ef0400dc29042bbc11f4309
+000059cf4bb29d004206bc10c0db3d3a41973f14c182bccdbf2e3e7ac19d40eabd68bfd23edc3c53bdd54012bd7ebf7bc2eb42abc02b424fc1fdbe75be0f40894039406442123ea7
+00005c6c32a539003dfa3c33becb3fb63d8843383d6fbe76bcab3cb4bf5b3f8abdb5c1b13e6442fd40853ffe3cc241aa403e3f99bc18bc1643303f52c1913ff7bc05c0dec37abcb1
+00005dcf019d7000bf973f3a3c85c09b40d14191bd08c0693f983e8bbe82bf84bc6d3c2ebc04c07b42d7c24b41ef3dd93ef4bc65bed540f13c93c12ebe824232bf47bf4e407941c0
+00005f249e4dc400bfb0c2aac191bc603eb2436a410fbdaabd3e3f99be1b3da93d83c2b8bf41400043623fa93f4c4071be3741c0bc174126417f435a3d6dbfccc15040a63eb4c0ed
+0000636a75e3ac004022bd493f43bc7142e0be45432a3fb2403b3cf2c0093f043d27bd1f4114bf9abe07c0d53f3e3fb13c54c0e8421ebc32400441a64238bc273f2a3f99c34a42e0
+000063c2a48f1e003d17c35b3f8f4293c04fbfd1c2bcc0ea3ff3be7e3d45bcfac3563e98422041fa3e82c252c321bd87432fbea142ff3c5ebeedbd9442b8bd09c026402a420abcdc
+000065cb60bfb6003e643d7fc1cf4242bc2b40b13e59c369bd2e3c3abc63bfe44084bd09bd13c243bfd6be3abc444037c2da3c933d39bc1dc1a4bedd3f1cbd32bd2e40f63ca3423f
+00006e7c0c6a7600c1a1c11b3fd4c03040a4412ec374bdd0c24ebc3f3e4d40f2bde1bda4bfe5c16f3f83be94c01740593f43411bc105bc40bf52bfa7c24abf653f90bc034271c195
+000070c6ca309f003ea1bf2b3c8c3e973ec8c1c4c2483c8a40993f973ef8bc273e4b3d873ec0c21f40c0c05840bb4254c052bfb9c1e53d10beacc06c430a40e43f053eee41e1c07a
+0000759f1b437b00423a400d3de6bd4c3d57409dbc1a3ff7bee9bdefc2ab42054319bf0ec2844317bcaec1d13cd33c62c07d429b3d4bbe0ac003427441c4bc6b3f113d3cbe6b3d26
+00007966a24e6900bcb1403fc210c1593f403e12c01d40e9bc54c187c220428ebc13405c402fc1c9bf7a3e20c196c111c2034046bf8ec2afbec43ed5bd34401f424b411240983da2
+000085cf3a6b4700c0f0bdf5c1d0c2b7beb53dcf3f16bd71c30741663d7cc0233f7bbd61bf65bcf43c9fbd98c1acc16bc299413a3db3bed9c1c441384318bd55be453f02bc66bd4d
+00008899bd38ff00404fbe2dbef73d7e3d83bd6ac0693de33e1a3f79c33cbf1cbe313fee3dcac1483c35c281be1342fcbdfac3444287c06d4208c343bcd83df5c0e9bf64bec63df8
+000088f931f4650042bbc1ca3f7b3cc2be833e2fc02641da420041dc427a42093cc83e50bf62bd28c1b23df2c0354070c272be25c2e94255bc9a4375bd273fcb3f183d1abd534020
+00008dfc2307b800c0f6c316be603feabc10bea23d9ac054c1f13eb8bf0ac000437240d84204bc1d43644150c237bdbabfcebe45bec8bcfc4331419dc31e3c6d3cc2c20e436f3fe6
+000092c226b06a0042cbbdec41583d773e793f1d40c340e140093d7cbf193cee3fc53ca7bfb5c071bfd93fd3bce8c21ec05e3f7abd03bceebf0c3ed7411f3d4540b6bd7cc00c3df2
+00009687f28f1f003e6bc0ddbecb3de4c06c3faac2b13c873e614218428abc82c02cc066c33b41233d42bfaac3413d2a3fbabf6dc2aac0a741773d57bd39be84bd43be3841c441d1
+0000975a85508100c2783df23ec63f07bf0e3e6a3c83c06ac293c2c84134419e4188c13540c441f8bce9bd8fbdc8c2af4339bf8b40183dfebea641f1436b430cbc56bd9bbc7f3ccf
+00009a7ef9e42d00c2cfc03940ec4326c296bc1bbd0ac2823da13cb03fd63c79c2ae4361bfa5c37a3c97c12fc01b3ebac2f63e12bdba3db8c20340ea4120c2ecc3133d89428a4210
+00009b01f7cc5e00426c3eb742fb40903e1a3fa3bfd6c0893db4c00340f7401842c6c0433eb1bf7ebe32be01bc423c9c40d8420e3db8421c3de73fa2bfa7bddf3e57bc3c3e7040d1
+00009e03793fcd0040ba3ec4bffdc146bd64bc56bfb3430dc0af3d42bcf13d03bdd6be08432fbc4d3e34c207bdb7bd8cc0a0c30dc134bc344064c2fdc2d4bdd53f823f26c1e63d83
+00009edfcc1b6500407a3c9d41953da23c7ebff0434d433b42dc3ed0bcfabc84c2e8c0d2bcefbc7e3d7fbcd3415e3f15bcd43e7c3e7dc2493c394178bf573f14414d3f49be924095
+0000a399246103003cdc4253bfbe3c483c4ebca042f73f7d3cb13c2e4264c280bf043e1a3fb4c1a640bdc130c1fd3cfec217c045435a3e563fa33c2abe32bece3f7cbc043e3abc8e
+0000ab647bcac000c185420e3cfd3cf740e9bdc9bfa93df0c03bbdd33e694129bf2c430fc1c73c503c00c2cf432b3f8ebda93da5405c41c53d2b3d02c2f83c19bfce3fe1428d41c9
+0000b0e04e902700bd96c1e2c07cbcb3c1054337429bbd7c4355bf7f4059bdad42634115beb842533eebbcb6c020c338400ac102be94bcf33cc7bf624364bfad4321bd7542f2be66
+0000b7e7669ee70042533e26be563ecebca2bd01c1e83c163da9c2cfc317bdd4bc1fbeaac0dbbd2f3df6bdb9c1c0c0f9407b4192bc714109c31cbcf23ee24030bf73bf4abc2d3c45
+0000b808a6772a00c24fbf6ebdcd402b407d3c663fd4beb84077418bc0d74104beb242ac3e89c03d3c3dc2b03eb9bf4b437b42b5be6cbf10bf73c29cbfa93ec13e654288c08c3d8b
+0000b903ce231200c119c0413c53be9640413e0f42f13f824305bff4bfe9bc24c12040cf4223c2aebcf0bddfc2d5415b3f1fbc913c4ec0c73d713e953ce8bcbf3dfcbc7bbf1c3e8e
+0000bbe8f88da100c20f3f1140ef41003e88bea53f8d428bbfde3dbb3e4b40d0bf9abe66bd2ebe0c3e90bea5c21f3c963c5b3fc3bd4f40e8be2e3c0cc085be64bd57be5bc1584034
+0000bd0609628200406bc3594116c236c21c42924190bcd14220bff2be7f3d31bcc9433f3eeebd58bf8b3c1ebe6a40133eadc36fbd5d3ffe40dc4294404c4275c2ea429c3f294012
+0000bea7f239cd00bdbdbf3640c9bd983c533e7b408d3eb3be5cc1d8bf35bdf9bcc4bec33fa440d23cb0418a3ca2c28ac04ac32e3e85426abfa6bcaf433b411cbc2d3c21c0c3c293
+0000c215e193c600c3243db43d7540d5c3583e7dbe4bc377be5dc29e423c426bbfd8c18bc2b43c89c063435c3e523ea342c5c1393e07bdf93f33407e42733d41bfa2c0843de54295
+0000c61b1fbf0000bfe13dbd3ed53f304139be49c21f4377425ebf4fbef83d8043583e4f3c6340ff3f5f41ad400fbd56bd06bee94245be393de8bfb23e423d99bd923cdb4370bc01
+0000cd9cb03a2100be59be1d3f9bc1673e7640abc2f841f04296bdcebc3dc2d34074bc7abc6e3f9dc2c0c14242c33cd1bf964299bc6e42c7bc91c1a83ca93f7f431bc23cbf7e3e2d
+0000cdbd527d5c0041023dfb3ff5bc42bffe3f39bc344377c153c30dc33442e33f4fc348be15bd63bd61c351c19ebf88c0e03f4f4353bf8fbe6cbe1e3c29427c4036c35542543ec9
+0000ce5915e60e003cc7409d41afc07ac27b3fcd3d6240aebd75bdb54134bcb03c2fbc1c3cda4224c2173f0a3dfac0933d03414d3e324186bea6bd0a3f0ebd99c32942ff4061be5a
+0000cffaea0c7500bfc13e934368c0f0bd5c3fe83e76c24840acbc99c0abbe87c182c27ebc3a432f433ebc53c0803cabc307c25dc326bcd241503f9ebcaebe263e753e68c306c1e2
+0000d2d12745b900c0d13c02bde14199bc713e9543594352c1d4c320c2c242b03fe0bfe443023cccc340c325c0603f873d54c31f3c37be56bffac068be38420a3d5b40e73c2bbd9b
+0000d38cadcdfa003f183ddcc149bc6a3d7e3c71c3063f12c19c43383dedc0c7406f3e003c643cd63c4b3f053d493f3c3e24c0183cea41e7c0e33ca43fd0c1a13da53cad3d194357
+0000d5a2038f8a003f324362be213cf93f933e733eedc1923d614051bcd5bddec13b40d84266bd34bc75be833dc4c18342e1c028bf40c2843d9cc0debed93d27bfbbc0f7bf90befc
+0000d690b21c9e003d953dbe3ec840b3bcb6c1463c18bcfd3e0441b1bd983e493f02402dbfd0bcbac29bc2e5bf69c0df3cb1417840983d693d1e3e09c1cd42efbc0cbf2241e94262
+0000d95fd86ab700bff7c008c2b8bfd441803d773dc9bf0941d8be424171c00f3f554010be33bebec1e7bf88c1c93defbdcac311bec5c35942283cf0be76bc77bf1b40e9c3544153
+0000d9959a628700427bbe743f3ec198c14a3cb23c92c3793d93bfb63d7243363d23bf6bbe63bc5abcaec2dabc5fc14cc2e33de5bc68bd3cc0cabfccc3763d6d40c7400bbf0e3eb3
+0000dd12968bd7003ca441d4416c422342e8bd9a41e9be95413cc0fdc2e83e67bdf9c08c42893c16be31bc6fbc9b3c493ddcbfed42893efe408fbc90417b41943e4d42263ec14357
+0000de4513976b003dcabdcebf0d406140543c1dbe94bc3ac06b40b6be6742293cb8c1cdc1c742fbbf4d3da6c21c3e04c3643f503c11bc48bf773d0341ecbffa40edc105c228bd99
+0000e5c7946a26003ef6c21a3c403fd53c2d3e3642fac072bf6b40a4be0c3e99bd5642d4bc35c0c8bc43c16140b64023bd89bcc73df33d4ec2ee4129bf1abf4b414a41d73e95c08b
+0000e91014a083003eac41a3c308c2783d703feac136c35dbd384013bc7b4200bd6bbcf4c14ec0853d68bda2bfe8bf623ff2be953e624235bcc1bd4f3dcd43133eef3f6442924332
+0000ef72d4b9240042b7bd273c223cb93e01c2d0c0783f8f41d5420640694258c34ec154bf9c4003c20e3cf83c453efb4011bd1a3f82bf9e421cbeb340093fe83fd2bd863f04bd36
+0000f306dc0195003e17bdaac084c04d42b4bf20c025be7242a43e84bd7d3d1ac0cf40c0402ebfe83e343cfcbd60404941aa3c79406b3ec14081c269bf2bc00b3fae410bc2333c62
+0000f423752605003dd1c2a63d5f3f6f40ad3eb93dab3db1c0b8bc85410c41a540d43dd6bf2340a9be014317c0593e0ebc273f3bbc1741643f98bc504318bc0b4218c1793ca9bd32
+0000fc559a254e00bd5abc5b405a4013c117c1563dc0bd273c3bbe27be204353bc2f41d43fb7bd123e18bffdc0fdbf2141cd40ffbcd43dbdc1e7bd9c3c45be5ac000401e402fc333
+0000fd6705912a00bfb03c813c543c543dec436ac100bcbc3c12424ec2c8c3553e553cadbe97c0b5c1c7c32cc36d3da7401ac04c403b42f24272c02ec282c213c3053d8141ed415d
+0001ff7746e5bb00c1b4406543533f7342e5433dbcf2bc453e663df8bf2d40313cdfbf29bf8bc2f6c332bf31bf42c212be46c3533ff5c07042bebed3bcd3431d3ea842fc3e18c1e7
--- a/tests/cases/flush_race.out.hex
+++ b/tests/cases/flush_race.out.hex
@@ -0,0 +1,97 @@
+// Generated by model/gen_cases.py, do not edit
+000000c2f09141dfc28740c24373bd273c80c016bc3d3c49bfea4230c03b3fca3f21c2663d7fc2afbdfa3e9c40213c43bd393e133f3c3ca7c205c1a5c2d6bf14bee7428b405b
+000001769a3cbf084249c2c9beb0423bc1c1c112bc8741964191408bbdd5412cbeea433b3ef5c1813df5c1ff4086bed34361bc493ec3408c3dbe436041c0bd533e6bc2d74002
+000007c8adbb40683ecfbd0ebfed418ac25ac3163f483c073d593d7e411b3cc6bcd3c30b3dd0c025bdb742fbbefe3c123ca0c35f3f3d41b9c364bf26423d3f4abdd7410fbe2b
+0000082018fa3c92bedf3eaabf023d36bd1fbc5043113f81c2e8bce2bf8b3c5b42ae3dbd3d5ac0c53c5a3fcc3c8dbdcfbe13bcfb3d0642d3c19bbe23c035424a3da13e3541e3
+0000088b3e9ebdc842543f33c0b2bdb7bd383f6c41f4422c43363c3f3dfcc198c005bd72c1b9c2e03f8dbc64c0e03d6a401f3f243ef43f65bf66bd4f401abcbec0b73c66bd50
+000009c16162c196bcb13cdc3fe3c19fbf80bdd541bcbca5bc164269bd12c23f3da33f6a3fbdc06f3f59418e411641e6c001c041bf8abfcb3cbf42fac2c0bf33c1d7bc393c04
+00000b0fb71c3e0c3c583dfdbd36c275c300c25a40c4bdc7c23b3e02c2683ddb4238c2003e393de33f4f4067405cc0d9c1dbc078429ebd70c0d13d39c27fc339bddcbc30c307
+00000b27c372410f40a740094106bdbc3e393e0540c43f98bf6841e7413f3f4a4093be93409ac36f42343cf1c1fbc0abc182bc3bbfc9bff0bd5fc27340e1432ec3093c09432a
+000011b36a90bd8d3cbdbdeebf24be08be28bf383cb5c19ebcc6be7cc3183c01c050c2b342723da43d073c0cc03d3e6ec131bee23d15bf06bf11bf00c25f4225402a3c533e79
+000012c2339b3fd9bceebdb34142bf34416cc19ac00d42d0c1f6bdfabd0dc031c3353eb5bc50c2dbbcadbd744008c1b03e25bf413caebf313f3b3cd7c0283d98412c3d563caa
+00001635b51a43504325c206c3333f4a400a406541aac1fbbdba3d963c0d42e83de53e7b3f0c3fb63d493c3d42cbbe74c2f63de0bce13c28be6942eebe5cbd2f42a342a43ee9
+0000163e1208bf82bd8941643e5e3cc63ccfc375bea3bc60c374bfb4c3063f4840f9be2cc2e1c24442b63cbec1463d2942a2bf5dbfc340a1c2eb3ebfc13842a5bcbb3ffd3df3
+00001ca7bd1f433cbcd640d63c0abfd6bffa4355434442853cb0bda93da4bf2d41513d23bc05bec53c553d17bfc24251bc3e43043e3141b8c0d73c5d3e6dbc4043173c013ffb
+00001e0b4ee54196c1f53c0e4294419c3c4a406c3f13bf4040c23c1a4048bff9c0da41c7bee63d7fbd0542d1c2b63dfe3d633d1b3fc43e2c3d254342c090c0833e3cc0f84173
+00001f1baf6a3c0fc37540f9bf48c1ed422f42bb4353402b3f164218bdd3435942903f9ebed2412dbe41c15b42b4413ec025bfa3c19ebfff3f1cc300c06341df41ea3f49c2b4
+000020d68cecbc24c371c0524067431ac08e3d833dea3cae408e3ea1c03f404ac316c0dd3d16c333c047bd6abe163ce7be59bc7d3ebfc07f3c833f45bf8b3cfa3ded42fdc059
+00002155a41cbc1f41c9c0be433b3ec4bfd1c10dbcb9bec4c175c2104170be13bfbc3dafbc89bf8dbc10bc793fffc2d93e2d3d45c02bc09bbf2bc1d2c18bbcf93d2a42ee3d96
+00002285c6afbcbdbd673ddc3f124341bcbcbfcd3c143e89c291bf263f4cbe12be4b403ec1fac21a40f5bc8fbdd9bd903ec1c2e54365c37cbeff3ecf3e3a405d3de43fda3fdd
+00002311acfbbcba41ff4040beb03e4abeb4bcbbc32ebc4fbf13c1bc424243533e4dbd4ebc96c30a3e48c26abd12c2fc3fa0c1c3bfc2bff9c12a3d313c574067bd863e1f3efb
+000024496fe3be023c9bc0cebc1cc3263ce23eef3d9a404b3f4c3ed7c114c10ebf2c416f42ce3db242f0beaec0b93c32bc863d5741933e593d4dc2cfc2803dffc0ecc338c250
+0000258ececb3f933ebd436d409bbc4b3fb5c1403ee9c24abe1e4006434bc0393ec1432440e6beb23c5cbf6dc24abe7e42f83cd6c0d63ce641cdc2f63eb942bdc2dfbd75bf45
+00002655fa99bd0e3dc03f5b3f59c20fc067bea54000bee1c19e3fa03dc9c00cbeb9bfc2c11c42c23c09c20a3fa2c0ddc23ebd2242b1c0e9c0f5c0b8bcd7bda2c059c011beb3
+00002d37de814013c3413cf6c19042c54106c1593e23bda33d5c3eaec155bd14c28b3dafbf3e3c6342ae40ac3f1cbde5c0114291c14c3fa7bd7a3fd63c723e4dbc46c12dc00a
+000030bff19243404338423540863c7c3ded4146c2df3f3d3ea541abc3163c39bc80bd35be333ea8c02e3c0742b7c1dac364bef3bf3c3c56bff6be053f5dbe653c953d593c8d
+000033df56d43c9abfe9402e3f72c07dc2a2bf8abf49bd98bf44c36d3e0ebe684324bcad4057c02ac03842e6c1fa426bc3513f91bf7a40a53d0c3f6bbeaa41c4bd2bbc96c110
+000036b8abd6bdf03c5641b6c1813de7bcc043643ee9c2273f3642ebbef43c35c27c3d7bc169c17bbf1abc583ca03f5fc2e23c63c0d9bf46bdbdbe29c1ebbd0dc23ebde8bd09
+000037e0de00bfb8bc9a3cb53dd63caf42883fed3ee33ccdc19fbe8d3f413d2dc288c0fa3faec28c3dd13fa14345beb5bda43c39c116c266beeac065c039bf25c2133dea3d64
+000039be2172c00fbf14bdd0c366c079bc704317c2d9bd28bedfbeecbe74410c3fb4437f40b6c173c267426041304284c12e3ede40c5bd3bc214bd7f421b42583f34bd613ea1
+000040d90a1e3ff8c34cc377c223c31fbe03bfbebe26be1cbecb3c8dbdb7401340ccc214412bbcab41efbcfbbf0abe93c1163e6cbca9bf743f6742583d5141c2c1934127bf95
+000041b79d353f2cc0c4bd473cf44134bc9abc1c3d8c3d7740e2c16ac293bdbac339bc0ac368407ac35ec14b43503fd442d6c0b5407cc1c4c2b241b7bc51404c40ccbc743d3a
+00004220eca4c2793c2b3dfdbebfbc0442d6436a4082be2dc1dabf903ea9c2463d13be253f4bbd6441fc41bdc1e8be113ff3415e3c3dbef03c3ac1c5bc51bd99c13dbe8dbfb2
+000042302b7dc05b3eb13ca1c0e7bd8cc0653f903f7ebd7c4031be2ac2de3d663d7c3cd5bed23ec0c08e4032bea0c33cbd49427e3dc040e9c28a436c40db431dc1c740374347
+0000424e617b42f53e36c28ac346c006bcb8be5ebc46c1cf3f5fc011bf38bc3141dcbc1e420742be42afc1dcc03c42ecbe7e3f243d9c4126c2a54083435c4312437c42bc3c72
+0000499006c83d34c374bdf6c0a8434cc0503ff53eb2bf95c13440aac02dbc5fc1eb421a41ba3c41bf913ca6bd433f1ac334bc89c17c400740ab3e9abfc2c1f3bd74c29e4225
+00004b6ea010c0823c01c278c185c0edbec8c06e3e3bbc0ebf31c077c2233c97bd2ac178c159be28426c423ac0ddbde83ebcc16fc2564268bec43c513dd24265c2a0436f3fc8
+00004b9a6c8040f94091c2ab3cc8c2813d78bf90bc293cd140e53c1f3c244141bd51c193bccd3d0ac245436f413841edbe9b42403f0f40ae3d8f3fb1bdb4bd62430e4345c18c
+00004c4006c3bc98be4d3c7ebe094308bf3ac23cc224c1ed3d1842093e963f783ff33c25c092bf02bcc3c24bc16c418b3c9541d03d973cdabd4d42ee3f5d430ec11540a34211
+00004cace1914323bffcc068c321c09bc1bc4052c18642a4c0eebfb8c03640ae3c753dd63f7bbd5943123c2cc348421ebf09c30d404f3f3b42ec3d444004c31bc0d83e513d13
+0000529d62b6c27a414640fdbd864013bf87c0283e033fa63cd13cb3bff9c00f4318c1bebda9c114befd3d22be403eb54037bd864355be46be2dc1e2416a3f3e4302bf6a409c
+00005536b8d8c099420f432841f0bf8743263c633ed242cd41ea3f8040c742203d9ac121bda73c1bc111bed54103c364bed7bd67be61416bc16cbe4bbfd4c195bddcbe613ca3
+000055b25b90c35dc2c8be1ec1fcc043bd0a4166befd411ebe43bc34bc5a4032c30cbc48bdfb42c03f7541f2c00a4258bcbfc1ebc0b8c378bf53426e3cca409d3f0742343ff6
+00005761a866bef43d823f08bf903e9fc1913f3e41f83eb93c0042693f04c0ed3c82c1f93e374312c1d0bdfb409fbfec41bebe2843033ffac0b440f03eb7bc69c10cc24d3e86
+0000585022a3bfdfc33b3cefc0fbc2e3c2b7bcdd41b8bd63c1903eff3d0440454052c32d40343d114134c2064332bfa0c1afc23dbc63bf49c2bf3ef0400dc29042bbc11f4309
+000059cf4bb24206bc10c0db3d3a41973f14c182bccdbf2e3e7ac19d40eabd68bfd23edc3c53bdd54012bd7ebf7bc2eb42abc02b424fc1fdbe75be0f40894039406442123ea7
+00005c6c32a53dfa3c33becb3fb63d8843383d6fbe76bcab3cb4bf5b3f8abdb5c1b13e6442fd40853ffe3cc241aa403e3f99bc18bc1643303f52c1913ff7bc05c0dec37abcb1
+00005dcf019dbf973f3a3c85c09b40d14191bd08c0693f983e8bbe82bf84bc6d3c2ebc04c07b42d7c24b41ef3dd93ef4bc65bed540f13c93c12ebe824232bf47bf4e407941c0
+00005f249e4dbfb0c2aac191bc603eb2436a410fbdaabd3e3f99be1b3da93d83c2b8bf41400043623fa93f4c4071be3741c0bc174126417f435a3d6dbfccc15040a63eb4c0ed
+0000636a75e34022bd493f43bc7142e0be45432a3fb2403b3cf2c0093f043d27bd1f4114bf9abe07c0d53f3e3fb13c54c0e8421ebc32400441a64238bc273f2a3f99c34a42e0
+000063c2a48f3d17c35b3f8f4293c04fbfd1c2bcc0ea3ff3be7e3d45bcfac3563e98422041fa3e82c252c321bd87432fbea142ff3c5ebeedbd9442b8bd09c026402a420abcdc
+000065cb60bf3e643d7fc1cf4242bc2b40b13e59c369bd2e3c3abc63bfe44084bd09bd13c243bfd6be3abc444037c2da3c933d39bc1dc1a4bedd3f1cbd32bd2e40f63ca3423f
+00006e7c0c6ac1a1c11b3fd4c03040a4412ec374bdd0c24ebc3f3e4d40f2bde1bda4bfe5c16f3f83be94c01740593f43411bc105bc40bf52bfa7c24abf653f90bc034271c195
+000070c6ca303ea1bf2b3c8c3e973ec8c1c4c2483c8a40993f973ef8bc273e4b3d873ec0c21f40c0c05840bb4254c052bfb9c1e53d10beacc06c430a40e43f053eee41e1c07a
+0000759f1b43423a400d3de6bd4c3d57409dbc1a3ff7bee9bdefc2ab42054319bf0ec2844317bcaec1d13cd33c62c07d429b3d4bbe0ac003427441c4bc6b3f113d3cbe6b3d26
+00007966a24ebcb1403fc210c1593f403e12c01d40e9bc54c187c220428ebc13405c402fc1c9bf7a3e20c196c111c2034046bf8ec2afbec43ed5bd34401f424b411240983da2
+000085cf3a6bc0f0bdf5c1d0c2b7beb53dcf3f16bd71c30741663d7cc0233f7bbd61bf65bcf43c9fbd98c1acc16bc299413a3db3bed9c1c441384318bd55be453f02bc66bd4d
+00008899bd38404fbe2dbef73d7e3d83bd6ac0693de33e1a3f79c33cbf1cbe313fee3dcac1483c35c281be1342fcbdfac3444287c06d4208c343bcd83df5c0e9bf64bec63df8
+000088f931f442bbc1ca3f7b3cc2be833e2fc02641da420041dc427a42093cc83e50bf62bd28c1b23df2c0354070c272be25c2e94255bc9a4375bd273fcb3f183d1abd534020
+00008dfc2307c0f6c316be603feabc10bea23d9ac054c1f13eb8bf0ac000437240d84204bc1d43644150c237bdbabfcebe45bec8bcfc4331419dc31e3c6d3cc2c20e436f3fe6
+000092c226b042cbbdec41583d773e793f1d40c340e140093d7cbf193cee3fc53ca7bfb5c071bfd93fd3bce8c21ec05e3f7abd03bceebf0c3ed7411f3d4540b6bd7cc00c3df2
+00009687f28f3e6bc0ddbecb3de4c06c3faac2b13c873e614218428abc82c02cc066c33b41233d42bfaac3413d2a3fbabf6dc2aac0a741773d57bd39be84bd43be3841c441d1
+0000975a8550c2783df23ec63f07bf0e3e6a3c83c06ac293c2c84134419e4188c13540c441f8bce9bd8fbdc8c2af4339bf8b40183dfebea641f1436b430cbc56bd9bbc7f3ccf
+00009a7ef9e4c2cfc03940ec4326c296bc1bbd0ac2823da13cb03fd63c79c2ae4361bfa5c37a3c97c12fc01b3ebac2f63e12bdba3db8c20340ea4120c2ecc3133d89428a4210
+00009b01f7cc426c3eb742fb40903e1a3fa3bfd6c0893db4c00340f7401842c6c0433eb1bf7ebe32be01bc423c9c40d8420e3db8421c3de73fa2bfa7bddf3e57bc3c3e7040d1
+00009e03793f40ba3ec4bffdc146bd64bc56bfb3430dc0af3d42bcf13d03bdd6be08432fbc4d3e34c207bdb7bd8cc0a0c30dc134bc344064c2fdc2d4bdd53f823f26c1e63d83
+00009edfcc1b407a3c9d41953da23c7ebff0434d433b42dc3ed0bcfabc84c2e8c0d2bcefbc7e3d7fbcd3415e3f15bcd43e7c3e7dc2493c394178bf573f14414d3f49be924095
+0000a39924613cdc4253bfbe3c483c4ebca042f73f7d3cb13c2e4264c280bf043e1a3fb4c1a640bdc130c1fd3cfec217c045435a3e563fa33c2abe32bece3f7cbc043e3abc8e
+0000ab647bcac185420e3cfd3cf740e9bdc9bfa93df0c03bbdd33e694129bf2c430fc1c73c503c00c2cf432b3f8ebda93da5405c41c53d2b3d02c2f83c19bfce3fe1428d41c9
+0000b0e04e90bd96c1e2c07cbcb3c1054337429bbd7c4355bf7f4059bdad42634115beb842533eebbcb6c020c338400ac102be94bcf33cc7bf624364bfad4321bd7542f2be66
+0000b7e7669e42533e26be563ecebca2bd01c1e83c163da9c2cfc317bdd4bc1fbeaac0dbbd2f3df6bdb9c1c0c0f9407b4192bc714109c31cbcf23ee24030bf73bf4abc2d3c45
+0000b808a677c24fbf6ebdcd402b407d3c663fd4beb84077418bc0d74104beb242ac3e89c03d3c3dc2b03eb9bf4b437b42b5be6cbf10bf73c29cbfa93ec13e654288c08c3d8b
+0000b903ce23c119c0413c53be9640413e0f42f13f824305bff4bfe9bc24c12040cf4223c2aebcf0bddfc2d5415b3f1fbc913c4ec0c73d713e953ce8bcbf3dfcbc7bbf1c3e8e
+0000bbe8f88dc20f3f1140ef41003e88bea53f8d428bbfde3dbb3e4b40d0bf9abe66bd2ebe0c3e90bea5c21f3c963c5b3fc3bd4f40e8be2e3c0cc085be64bd57be5bc1584034
+0000bd060962406bc3594116c236c21c42924190bcd14220bff2be7f3d31bcc9433f3eeebd58bf8b3c1ebe6a40133eadc36fbd5d3ffe40dc4294404c4275c2ea429c3f294012
+0000bea7f239bdbdbf3640c9bd983c533e7b408d3eb3be5cc1d8bf35bdf9bcc4bec33fa440d23cb0418a3ca2c28ac04ac32e3e85426abfa6bcaf433b411cbc2d3c21c0c3c293
+0000c215e193c3243db43d7540d5c3583e7dbe4bc377be5dc29e423c426bbfd8c18bc2b43c89c063435c3e523ea342c5c1393e07bdf93f33407e42733d41bfa2c0843de54295
+0000c61b1fbfbfe13dbd3ed53f304139be49c21f4377425ebf4fbef83d8043583e4f3c6340ff3f5f41ad400fbd56bd06bee94245be393de8bfb23e423d99bd923cdb4370bc01
+0000cd9cb03abe59be1d3f9bc1673e7640abc2f841f04296bdcebc3dc2d34074bc7abc6e3f9dc2c0c14242c33cd1bf964299bc6e42c7bc91c1a83ca93f7f431bc23cbf7e3e2d
+0000cdbd527d41023dfb3ff5bc42bffe3f39bc344377c153c30dc33442e33f4fc348be15bd63bd61c351c19ebf88c0e03f4f4353bf8fbe6cbe1e3c29427c4036c35542543ec9
+0000ce5915e63cc7409d41afc07ac27b3fcd3d6240aebd75bdb54134bcb03c2fbc1c3cda4224c2173f0a3dfac0933d03414d3e324186bea6bd0a3f0ebd99c32942ff4061be5a
+0000cffaea0cbfc13e934368c0f0bd5c3fe83e76c24840acbc99c0abbe87c182c27ebc3a432f433ebc53c0803cabc307c25dc326bcd241503f9ebcaebe263e753e68c306c1e2
+0000d2d12745c0d13c02bde14199bc713e9543594352c1d4c320c2c242b03fe0bfe443023cccc340c325c0603f873d54c31f3c37be56bffac068be38420a3d5b40e73c2bbd9b
+0000d38cadcd3f183ddcc149bc6a3d7e3c71c3063f12c19c43383dedc0c7406f3e003c643cd63c4b3f053d493f3c3e24c0183cea41e7c0e33ca43fd0c1a13da53cad3d194357
+0000d5a2038f3f324362be213cf93f933e733eedc1923d614051bcd5bddec13b40d84266bd34bc75be833dc4c18342e1c028bf40c2843d9cc0debed93d27bfbbc0f7bf90befc
+0000d690b21c3d953dbe3ec840b3bcb6c1463c18bcfd3e0441b1bd983e493f02402dbfd0bcbac29bc2e5bf69c0df3cb1417840983d693d1e3e09c1cd42efbc0cbf2241e94262
+0000d95fd86abff7c008c2b8bfd441803d773dc9bf0941d8be424171c00f3f554010be33bebec1e7bf88c1c93defbdcac311bec5c35942283cf0be76bc77bf1b40e9c3544153
+0000d9959a62427bbe743f3ec198c14a3cb23c92c3793d93bfb63d7243363d23bf6bbe63bc5abcaec2dabc5fc14cc2e33de5bc68bd3cc0cabfccc3763d6d40c7400bbf0e3eb3
+0000dd12968b3ca441d4416c422342e8bd9a41e9be95413cc0fdc2e83e67bdf9c08c42893c16be31bc6fbc9b3c493ddcbfed42893efe408fbc90417b41943e4d42263ec14357
+0000de4513973dcabdcebf0d406140543c1dbe94bc3ac06b40b6be6742293cb8c1cdc1c742fbbf4d3da6c21c3e04c3643f503c11bc48bf773d0341ecbffa40edc105c228bd99
+0000e5c7946a3ef6c21a3c403fd53c2d3e3642fac072bf6b40a4be0c3e99bd5642d4bc35c0c8bc43c16140b64023bd89bcc73df33d4ec2ee4129bf1abf4b414a41d73e95c08b
+0000e91014a03eac41a3c308c2783d703feac136c35dbd384013bc7b4200bd6bbcf4c14ec0853d68bda2bfe8bf623ff2be953e624235bcc1bd4f3dcd43133eef3f6442924332
+0000ef72d4b942b7bd273c223cb93e01c2d0c0783f8f41d5420640694258c34ec154bf9c4003c20e3cf83c453efb4011bd1a3f82bf9e421cbeb340093fe83fd2bd863f04bd36
+0000f306dc013e17bdaac084c04d42b4bf20c025be7242a43e84bd7d3d1ac0cf40c0402ebfe83e343cfcbd60404941aa3c79406b3ec14081c269bf2bc00b3fae410bc2333c62
+0000f42375263dd1c2a63d5f3f6f40ad3eb93dab3db1c0b8bc85410c41a540d43dd6bf2340a9be014317c0593e0ebc273f3bbc1741643f98bc504318bc0b4218c1793ca9bd32
+0000fc559a25bd5abc5b405a4013c117c1563dc0bd273c3bbe27be204353bc2f41d43fb7bd123e18bffdc0fdbf2141cd40ffbcd43dbdc1e7bd9c3c45be5ac000401e402fc333
+0000fd670591bfb03c813c543c543dec436ac100bcbc3c12424ec2c8c3553e553cadbe97c0b5c1c7c32cc36d3da7401ac04c403b42f24272c02ec282c213c3053d8141ed415d
+0100ff7746e5c1b4406543533f7342e5433dbcf2bc453e663df8bf2d40313cdfbf29bf8bc2f6c332bf31bf42c212be46c3533ff5c07042bebed3bcd3431d3ea842fc3e18c1e7
