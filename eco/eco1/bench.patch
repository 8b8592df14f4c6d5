diff -ruN a/tb/assens_kse_tb.sv b/tb/assens_kse_tb.sv
--- a/tb/assens_kse_tb.sv
+++ b/tb/assens_kse_tb.sv
@@ -14,6 +14,9 @@
   localparam int MAX_RESULTS = 16;
   localparam int MAX_RESULT_WORDS = MAX_RESULTS * RESULT_BEATS;
   localparam int MAX_ERRORS = 20;
+  localparam int ECC_TEST_VALUES = 16;
+  localparam int MAX_ECC_WRONG = 3;
+  localparam int MAX_ECC_RESULT_WORDS = MAX_ECC_WRONG * MAX_RESULT_WORDS;
   localparam realtime RING_PERIOD_NS = 10.0;
   localparam realtime RESET_NS = 8 * RING_PERIOD_NS;
 
@@ -50,6 +53,11 @@
   localparam int BODY_EARLY = 1;
   localparam int BODY_LATE = 2;
 
+  // ECC outcomes in the model's table
+  localparam int ECC_NONE = 0;
+  localparam int ECC_CORRECTED = 1;
+  localparam int ECC_UNCORRECTABLE = 2;
+
   // Random streams
   localparam int RNG_CT = 0;
   localparam int RNG_BODY = 1;
@@ -140,6 +148,7 @@
   realtime watchdog_ns = 400000.0;
   int error_count = 0;
   int unsigned rng_state [5] = '{1, 2, 3, 4, 5};
+  string cases_folder = "tests/cases/";
 
   // Case data, two slots
   string case_name [2] = '{"", ""};
@@ -158,6 +167,15 @@
   logic [63:0] ct_words1 [MAX_CT_BEATS];
   logic [63:0] result_words0 [MAX_RESULT_WORDS];
   logic [63:0] result_words1 [MAX_RESULT_WORDS];
+  bit case_ecc [2] = '{1'b0, 1'b0};
+  logic [63:0] ecc_result_words0 [MAX_ECC_RESULT_WORDS];
+  logic [63:0] ecc_result_words1 [MAX_ECC_RESULT_WORDS];
+
+  // The model's outcome of each ECC_TEST value: data bits wrong after
+  // decoding in 31:0, syndrome in 38:32, outcome in 41:40
+  logic [63:0] ecc_table [ECC_TEST_VALUES];
+  int ecc_wrong_rank [ECC_TEST_VALUES];
+  int ecc_wrong_count = 0;
 
   // Cycle counts and judging
   longint core_cycle = 0;
@@ -399,6 +417,31 @@
     return slot == 0 ? result_words0[address] : result_words1[address];
   endfunction
 
+  // Result of a ciphertext under an ECC_TEST value that leaves its words wrong
+  function automatic logic [63:0] ecc_result_word(int slot, int value, int index, int beat);
+    int address;
+    address = (ecc_wrong_rank[value] * case_k[slot] + index) * RESULT_BEATS + beat;
+    return slot == 0 ? ecc_result_words0[address] : ecc_result_words1[address];
+  endfunction
+
+  // ECC_TEST outcomes
+  function automatic int ecc_outcome(int value);
+    return int'(ecc_table[value % ECC_TEST_VALUES][41:40]);
+  endfunction
+
+  function automatic bit ecc_corrects(int value);
+    return ecc_outcome(value) == ECC_CORRECTED;
+  endfunction
+
+  function automatic bit ecc_flags(int value);
+    return ecc_outcome(value) == ECC_UNCORRECTABLE;
+  endfunction
+
+  // A miscorrected word is counted as corrected and reaches the result unflagged
+  function automatic bit ecc_wrong(int value);
+    return ecc_table[value % ECC_TEST_VALUES][31:0] != 0 && !ecc_flags(value);
+  endfunction
+
   // Byte b of the key (group 0), IV0 (1) or IV1 (2) of partition p
   function automatic logic [7:0] key_byte(int slot, int partition, int group, int b);
     logic [31:0] word;
@@ -439,11 +482,26 @@
     return 1'b1;
   endfunction
 
+  // Take the cases from the tree that holds this file, because sign-off runs
+  // the bench of a patched copy from the project's root, where tests/cases
+  // holds the unpatched cases
+  function automatic void find_cases_folder();
+    string source;
+    string tail;
+    source = `__FILE__;
+    tail = "tb/assens_kse_tb.sv";
+    if (source.len() < tail.len() || source.substr(source.len() - tail.len(), source.len() - 1) != tail) begin
+      fail($sformatf("bench source %s is not tb/assens_kse_tb.sv of a source tree", source));
+      return;
+    end
+    cases_folder = {source.substr(0, source.len() - tail.len() - 1), "tests/cases/"};
+  endfunction
+
   task automatic load_case(int slot, string name);
     string folder;
     int n;
     int l;
-    folder = {"tests/cases/", name, "/"};
+    folder = {cases_folder, name, "/"};
     case_name[slot] = name;
     if (!check_file({folder, "config.hex"}, CONFIG_WORDS)) begin
       finish_bench();
@@ -485,10 +543,66 @@
       $readmemh({folder, "ct.hex"}, ct_words1, 0, case_k[slot] * case_ct_beats[slot] - 1);
       $readmemh({folder, "res.hex"}, result_words1, 0, case_k[slot] * RESULT_BEATS - 1);
     end
-    note($sformatf("case %s in slot %0d: n %0d, l %0d, K %0d, %0d groups, %0d body beats",
-                   name, slot, n, l, case_k[slot], case_groups[slot], case_body_beats[slot]));
+
+    // Results under the ECC_TEST values that give wrong data, where the case has them
+    case_ecc[slot] = hex_lines({folder, "res_ecc.hex"}) >= 0;
+    if (case_ecc[slot]) begin
+      if (!check_file({folder, "res_ecc.hex"}, ecc_wrong_count * case_k[slot] * RESULT_BEATS)) begin
+        finish_bench();
+      end
+      if (slot == 0) begin
+        $readmemh({folder, "res_ecc.hex"}, ecc_result_words0, 0, ecc_wrong_count * case_k[slot] * RESULT_BEATS - 1);
+      end else begin
+        $readmemh({folder, "res_ecc.hex"}, ecc_result_words1, 0, ecc_wrong_count * case_k[slot] * RESULT_BEATS - 1);
+      end
+    end
+    note($sformatf("case %s in slot %0d: n %0d, l %0d, K %0d, %0d groups, %0d body beats%s",
+                   name, slot, n, l, case_k[slot], case_groups[slot], case_body_beats[slot],
+                   choose(case_ecc[slot], ", results under ECC_TEST", "")));
+  endtask
+
+  // Read the model's ECC_TEST table; values 0 to 3 must keep their outcomes
+  task automatic load_ecc_table();
+    string path;
+    path = {cases_folder, "ecc_test.hex"};
+    if (!check_file(path, ECC_TEST_VALUES)) begin
+      finish_bench();
+    end
+    $readmemh(path, ecc_table);
+    ecc_wrong_count = 0;
+    for (int value = 0; value < ECC_TEST_VALUES; value++) begin
+      ecc_wrong_rank[value] = -1;
+      if (ecc_table[value][63:42] != 0 || ecc_outcome(value) > ECC_UNCORRECTABLE) begin
+        fail($sformatf("%s: word %016h for ECC_TEST 0x%0h", path, ecc_table[value], value));
+      end
+      if (ecc_wrong(value)) begin
+        ecc_wrong_rank[value] = ecc_wrong_count;
+        ecc_wrong_count++;
+      end
+    end
+    if (ecc_wrong_count > MAX_ECC_WRONG) begin
+      fail($sformatf("%s: %0d ECC_TEST values give wrong data, the bench holds results for %0d", path,
+                     ecc_wrong_count, MAX_ECC_WRONG));
+      finish_bench();
+    end
+    if (ecc_outcome(0) != ECC_NONE || !ecc_corrects(1) || !ecc_corrects(2) || !ecc_flags(3)
+        || ecc_wrong(1) || ecc_wrong(2)) begin
+      fail($sformatf("%s: ECC_TEST 0 to 3 must give no error, two corrected ones and an uncorrectable one", path));
+    end
   endtask
 
+  function automatic void show_ecc_table();
+    string outcome;
+    for (int value = 0; value < ECC_TEST_VALUES; value++) begin
+      outcome = choose(ecc_flags(value), "uncorrectable, result flagged",
+                       choose(ecc_corrects(value), "corrected", "no error"));
+      if (ecc_wrong(value)) begin
+        outcome = $sformatf("%s, data bits %08h wrong", outcome, ecc_table[value][31:0]);
+      end
+      note($sformatf("model: ECC_TEST 0x%0h, syndrome %02h, %s", value, ecc_table[value][38:32], outcome));
+    end
+  endfunction
+
   // Clocks
   task automatic run_core_clock();
     forever begin
@@ -561,7 +675,7 @@
     body_flag = next_ks_body_flag(job.slot);
     result.slot = job.slot;
     result.index = job.index;
-    result.flagged = job.kind != CT_GOOD || body_flag || ecc_test_active == 3;
+    result.flagged = job.kind != CT_GOOD || body_flag || ecc_flags(ecc_test_active);
     result.ecc_kind = job.kind != CT_GOOD ? 0 : ecc_test_active;
     expected.push_back(result);
     if (job.kind != CT_GOOD) begin
@@ -572,10 +686,10 @@
 
   // ECC errors are counted as the words are read, so count them once the result has left
   function automatic void ecc_counted(result_t result);
-    if (result.ecc_kind == 1 || result.ecc_kind == 2) begin
+    if (ecc_corrects(result.ecc_kind)) begin
       model_ecc_words_n += case_n[result.slot];
       model_ecc_words_n1 += case_n[result.slot] + 1;
-    end else if (result.ecc_kind == 3) begin
+    end else if (ecc_flags(result.ecc_kind)) begin
       model_ecc_uncorr_n += case_n[result.slot];
       model_ecc_uncorr_n1 += case_n[result.slot] + 1;
     end
@@ -824,13 +938,19 @@
                        results_done, case_name[current_result.slot], current_result.index, result_beat));
       end
     end else begin
-      want = result_word(current_result.slot, current_result.index, result_beat);
+      if (ecc_wrong(current_result.ecc_kind)) begin
+        want = ecc_result_word(current_result.slot, current_result.ecc_kind, current_result.index, result_beat);
+      end else begin
+        want = result_word(current_result.slot, current_result.index, result_beat);
+      end
       if (user !== 1'b0) begin
         fail($sformatf("result %0d (%s[%0d]): m_res_tuser set on beat %0d of a good result",
                        results_done, case_name[current_result.slot], current_result.index, result_beat));
       end else if (data !== want) begin
-        fail($sformatf("result %0d (%s[%0d]) beat %0d: got %016h, expected %016h", results_done,
-                       case_name[current_result.slot], current_result.index, result_beat, data, want));
+        fail($sformatf("result %0d (%s[%0d]) beat %0d: got %016h, expected %016h%s", results_done,
+                       case_name[current_result.slot], current_result.index, result_beat, data, want,
+                       choose(ecc_wrong(current_result.ecc_kind),
+                              $sformatf(" (wrong data of ECC_TEST 0x%0h)", current_result.ecc_kind), "")));
       end
     end
     result_beat++;
@@ -846,8 +966,10 @@
       model_results = (model_results + 1) % 256;
       ecc_counted(current_result);
       model_change_ns = $realtime;
-      note($sformatf("result %0d done: %s[%0d]%s", results_done, case_name[current_result.slot],
-                     current_result.index, choose(current_result.flagged, ", flagged", "")));
+      note($sformatf("result %0d done: %s[%0d]%s%s", results_done, case_name[current_result.slot],
+                     current_result.index, choose(current_result.flagged, ", flagged", ""),
+                     choose(!current_result.flagged && ecc_wrong(current_result.ecc_kind),
+                            $sformatf(", wrong data of ECC_TEST 0x%0h", current_result.ecc_kind), "")));
     end
   endtask
 
@@ -1210,14 +1332,14 @@
       pending_n = 0;
       pending_n1 = 0;
       foreach (expected[i]) begin
-        if ((address == ADDR_ECC_CORRECTED && expected[i].ecc_kind inside {1, 2})
-            || (address != ADDR_ECC_CORRECTED && expected[i].ecc_kind == 3)) begin
+        if ((address == ADDR_ECC_CORRECTED && ecc_corrects(expected[i].ecc_kind))
+            || (address != ADDR_ECC_CORRECTED && ecc_flags(expected[i].ecc_kind))) begin
           pending_n += case_n[expected[i].slot];
           pending_n1 += case_n[expected[i].slot] + 1;
         end
       end
-      if (result_active && ((address == ADDR_ECC_CORRECTED && current_result.ecc_kind inside {1, 2})
-                            || (address != ADDR_ECC_CORRECTED && current_result.ecc_kind == 3))) begin
+      if (result_active && ((address == ADDR_ECC_CORRECTED && ecc_corrects(current_result.ecc_kind))
+                            || (address != ADDR_ECC_CORRECTED && ecc_flags(current_result.ecc_kind)))) begin
         pending_n += case_n[current_result.slot];
         pending_n1 += case_n[current_result.slot] + 1;
       end
@@ -1247,17 +1369,18 @@
 
     static task automatic check_counters();
       int value;
+      int corrected;
       settle_status();
       ring_check(TOP, ADDR_CT_FRAME_ERRORS, model_ct_frame_errors);
       ring_check(TOP, ADDR_BODY_FRAME_ERRORS, model_body_frame_errors);
       ring_check(TOP, ADDR_RESULTS, model_results);
-      ring_read(TOP, ADDR_ECC_CORRECTED, value);
-      check_ecc_count(ADDR_ECC_CORRECTED, value, model_ecc_words_n, model_ecc_words_n1);
+      ring_read(TOP, ADDR_ECC_CORRECTED, corrected);
+      check_ecc_count(ADDR_ECC_CORRECTED, corrected, model_ecc_words_n, model_ecc_words_n1);
       ring_read(TOP, ADDR_ECC_UNCORRECTABLE, value);
       check_ecc_count(ADDR_ECC_UNCORRECTABLE, value, model_ecc_uncorr_n, model_ecc_uncorr_n1);
       ring_sync();
-      note($sformatf("counters: ct framing %0d, body framing %0d, results %0d", model_ct_frame_errors,
-                     model_body_frame_errors, model_results));
+      note($sformatf("counters: ct framing %0d, body framing %0d, results %0d, ECC corrected %0d, uncorrectable %0d",
+                     model_ct_frame_errors, model_body_frame_errors, model_results, corrected, value));
     endtask
 
     // Ciphertexts and results
@@ -1450,6 +1573,9 @@
     // capture then discards no packet, unless a core reset has left the top
     // without a last since, and it discards up to the next one.
     static task automatic start_top(int slot, int ecc);
+      if (ecc_wrong(ecc) && !case_ecc[slot]) begin
+        fail($sformatf("bench schedule: case %s has no results under ECC_TEST 0x%0h", case_name[slot], ecc));
+      end
 
       // Take the new configuration from the EN write on, since a ciphertext
       // offered while the top was stopped goes in as soon as the capture is done
@@ -1470,7 +1596,7 @@
     endtask
 
     static task automatic configure(int slot, int ecc = 0, bit keys = 1'b1);
-      note($sformatf("configure %s, ECC_TEST %0d%s", case_name[slot], ecc, choose(keys, "", ", keys kept")));
+      note($sformatf("configure %s, ECC_TEST 0x%0h%s", case_name[slot], ecc, choose(keys, "", ", keys kept")));
       stop_top();
       body_pause_boundary();
       if (keys) begin
@@ -1551,6 +1677,8 @@
       ring_check(TOP, ADDR_N_LO, 'hA5);
       ring_write(TOP, ADDR_CTRL, 'hFE);
       ring_check(TOP, ADDR_CTRL, 'h00);
+      ring_write(TOP, ADDR_ECC_TEST, 'hFF);
+      ring_check(TOP, ADDR_ECC_TEST, 'h0F);
       ring_write(3, ADDR_CTRL, 'hFE);
       ring_check(3, ADDR_CTRL, 'h00);
 
@@ -1660,6 +1788,17 @@
       send_all(0);
       drain();
       check_counters();
+
+      // Miscorrected words at four levels, where data bit 18 reaches the digits
+      note("ECC_TEST values that leave data wrong, on the buffers' words as written");
+      for (int value = 0; value < ECC_TEST_VALUES; value++) begin
+        if (ecc_wrong(value)) begin
+          configure(0, value, 1'b0);
+          send_all(0);
+          drain();
+          check_counters();
+        end
+      end
     endtask
 
     static task automatic test_workload();
@@ -1739,6 +1878,7 @@
       end else begin
         fail("the errors run needs +ecc_test_walk, or the buffers' errors stay on data bits 0 and 1");
       end
+      show_ecc_table();
       startup();
       configure(0);
       set_gaps(20, 20, 20);
@@ -1843,6 +1983,41 @@
       drain();
       check_counters();
       wait_status(TOP, STATUS_RUN | STATUS_CFG_ERR | STATUS_BUSY, STATUS_RUN);
+
+      // Bits 2 and 3 set, then writes refused while a ciphertext is under way
+      note("ECC_TEST 0xD, then ECC_TEST writes while EN is set");
+      configure(0, 'hD, 1'b0);
+      ring_check(TOP, ADDR_ECC_TEST, 'hD);
+      send_all(0);
+      wait_taken(ct_jobs_finished + 1);
+      ring_write(TOP, ADDR_ECC_TEST, 'h02, 1'b1);
+      ring_write(TOP, ADDR_ECC_TEST, 'hF0, 1'b1);
+      ring_check(TOP, ADDR_ECC_TEST, 'hD);
+      ring_sync();
+      drain();
+      check_counters();
+
+      // Core reset in mid traffic: the ring keeps ECC_TEST and the core captures it again
+      send(0, 1);
+      send(0, 4);
+      wait_results(results_done + 1);
+      core_reset_mid_traffic(0, 200);
+
+      // Every value from a capture of its own, from counters far enough from saturation
+      note("every ECC_TEST value against the model's outcome");
+      for (int value = 0; value < ECC_TEST_VALUES; value++) begin
+        configure(0, value, 1'b0);
+        ring_check(TOP, ADDR_ECC_TEST, value);
+        send(0, value % case_k[0]);
+        drain();
+        check_counters();
+      end
+
+      // Ring reset in mid traffic: ECC_TEST cleared, the ciphertexts taken finish under 0xE
+      configure(0, 'hE, 1'b0);
+      ring_reset_mid_traffic(0);
+      check_counters();
+      wait_status(TOP, STATUS_RUN | STATUS_CFG_ERR | STATUS_BUSY, STATUS_RUN);
     endtask
 
     // Core reset in mid traffic, with the next accesses offered during it
@@ -1864,6 +2039,7 @@
       ring_check(TOP, ADDR_RESULTS, 0);
       ring_check(TOP, ADDR_CT_FRAME_ERRORS, 0);
       ring_check(TOP, ADDR_CTRL, 1);
+      ring_check(TOP, ADDR_ECC_TEST, ecc_test_active);
       ring_read(TOP, ADDR_STATUS, status);
       if ((status & (STATUS_RUN | STATUS_CFG_ERR)) != STATUS_RUN) begin
         fail($sformatf("STATUS %02h after a core reset with EN set: RUN expected", status));
@@ -1939,6 +2115,7 @@
       ring_reset_begin();
       ring_check(TOP, ADDR_CTRL, 0);
       ring_check(TOP, ADDR_N_LO, 0);
+      ring_check(TOP, ADDR_ECC_TEST, 0);
       ring_check(1, ADDR_KEY, 0);
       #(RESET_NS);
       ring_reset_end();
@@ -2904,6 +3081,9 @@
     if ($test$plusargs("watchdog_ns")) begin
       void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
     end
+    find_cases_folder();
+    note($sformatf("cases from %s", cases_folder));
+    load_ecc_table();
     fork
       begin
         #(watchdog_ns);
diff -ruN a/sim/fakeram7_2048x39.sv b/sim/fakeram7_2048x39.sv
--- a/sim/fakeram7_2048x39.sv
+++ b/sim/fakeram7_2048x39.sv
@@ -15,6 +15,7 @@
   int unsigned writes = 0;
   int unsigned single_moves = 0;
   int unsigned double_moves = 0;
+  int unsigned multiple_kept = 0;
 
   // Repeat the check-bit columns of the design's (39,32) code here, since a
   // netlist run has no RTL package to take them from
@@ -35,12 +36,27 @@
     return syndrome;
   endfunction
 
-  // With +ecc_test_walk, move the ECC_TEST error of a word from data bit 0 or 1
-  // to bit (moves mod 39), and a double one to two other bits, so that the
-  // decoder sees every data and check bit in error. The number of bits in
-  // error, and with it every count and flag, stays as written.
+  // Stored bits that ECC_TEST value 1 to 15 inverts: data bits 0 and 1, check bits 0 and 6
+  function automatic logic [38:0] test_pattern(input logic [3:0] value);
+    logic [38:0] pattern;
+    pattern = '0;
+    pattern[0] = value[0];
+    pattern[1] = value[1];
+    pattern[32] = value[2];
+    pattern[38] = value[3];
+    return pattern;
+  endfunction
+
+  // With +ecc_test_walk, move a single ECC_TEST error of a word to bit
+  // (moves mod 39), and a double one to two other bits, so that the decoder
+  // sees every data and check bit in error. The number of bits in error, and
+  // with it every count and flag, stays as written. Three or four errors are
+  // stored as written, because where they lie decides what the decoder makes
+  // of them.
   function automatic logic [38:0] stored_word(input logic [38:0] word);
     logic [6:0] syndrome;
+    logic [38:0] pattern;
+    bit found;
     int unsigned first;
     int unsigned second;
     if (!$test$plusargs("ecc_test_walk")) begin
@@ -51,7 +67,28 @@
     if (syndrome == 7'h00) begin
       return word;
     end
-    if (syndrome == syndrome_of(39'h1) || syndrome == syndrome_of(39'h2)) begin
+
+    // Find the ECC_TEST value from the syndrome, which differs for each of the 15
+    found = 1'b0;
+    pattern = '0;
+    for (int value = 1; value < 16; value++) begin
+      if (syndrome == syndrome_of(test_pattern(4'(value)))) begin
+        found = 1'b1;
+        pattern = test_pattern(4'(value));
+      end
+    end
+
+    // Judge from the ninth write on, because a netlist run from a random
+    // start can write noise in the edges before its reset acts
+    if (!found) begin
+      if (writes > 8) begin
+        $error("%m: word %010h written to %0d has syndrome %02h, which is neither clean nor an ECC_TEST pattern",
+               word, addr_in, syndrome);
+      end
+      return word;
+    end
+
+    if ($countones(pattern) == 1) begin
       first = single_moves % 39;
       single_moves++;
       if (single_moves == 1) begin
@@ -60,23 +97,20 @@
       if (single_moves == 39) begin
         $display("%m: single errors have covered all 39 bits");
       end
-      return word ^ (syndrome == syndrome_of(39'h1) ? 39'h1 : 39'h2) ^ (39'h1 << first);
+      return word ^ pattern ^ (39'h1 << first);
     end
-    if (syndrome == syndrome_of(39'h3)) begin
+    if ($countones(pattern) == 2) begin
       first = double_moves % 39;
       second = (first + 1 + (double_moves / 39) % 38) % 39;
       double_moves++;
       if (double_moves == 39) begin
         $display("%m: double errors have covered all 39 bits");
       end
-      return word ^ 39'h3 ^ (39'h1 << first) ^ (39'h1 << second);
+      return word ^ pattern ^ (39'h1 << first) ^ (39'h1 << second);
     end
-
-    // Judge from the ninth write on, because a netlist run from a random
-    // start can write noise in the edges before its reset acts
-    if (writes > 8) begin
-      $error("%m: word %010h written to %0d has syndrome %02h, which is neither clean nor an ECC_TEST pattern",
-             word, addr_in, syndrome);
+    multiple_kept++;
+    if (multiple_kept == 1) begin
+      $display("%m: storing three or four ECC_TEST errors as written");
     end
     return word;
   endfunction
