diff -ru a/tb/assens_kse_tb.sv b/tb/assens_kse_tb.sv
--- a/tb/assens_kse_tb.sv
+++ b/tb/assens_kse_tb.sv
@@ -37,10 +37,11 @@
   localparam int ADDR_KEY = 'h10;
   localparam int ADDR_IV0 = 'h20;
   localparam int ADDR_IV1 = 'h30;
-  localparam int TOP_ID = 'h4B;
+  localparam int TOP_ID = 'h4C;
   localparam int STATUS_RUN = 1;
   localparam int STATUS_CFG_ERR = 2;
   localparam int STATUS_BUSY = 4;
+  localparam int STATUS_ECC_ERR = 8;
   localparam int PART_READY = 1;
   localparam int PART_LOADED = 2;
 
@@ -316,6 +317,8 @@
     logic [7:0] reply_address;
     int expect_value;
     int id;
+    int ecc_error;
+    int reset_mark;
   } ring_access_t;
 
   ring_access_t ring_pending [$];
@@ -324,6 +327,7 @@
   logic [7:0] ring_rx [$];
   int ring_reply [int];
   longint ring_reply_sample [int];
+  longint ring_reply_edge [int];
   int ring_next_id = 0;
   int ring_gap_pct = 0;
   bit ring_ready_wait = 1'b0;
@@ -332,6 +336,25 @@
   longint ring_first_take_cycle = -1;
   int ring_ready_delay = -1;
 
+  // Top reads of STATUS and ECC_UNCORRECTABLE as they return, for ECC_ERR
+  typedef struct {
+    bit status;
+    bit flag;
+    longint cycle;
+  } flag_read_t;
+
+  flag_read_t flag_reads [$];
+  int status_settle_left = 0;
+  int status_reads = 0;
+  int status_reads_judged = 0;
+  int reads_in_reset = 0;
+
+  // Reads of a reset step by the edge that sampled them, relative to the first edge after the release
+  int step_flag [int];
+  int step_count [int];
+  int step_ids [$];
+  bit step_status [$];
+
   // Pick a string; a ?: of two literals pads the shorter one
   function automatic string choose(bit condition, string when_true, string when_false);
     if (condition) begin
@@ -365,6 +388,8 @@
     end
     note($sformatf("%0d results (%0d good, %0d flagged), %0d ring accesses",
                    results_good + results_flagged, results_good, results_flagged, ring_next_id));
+    note($sformatf("STATUS.ECC_ERR judged against the count on %0d of %0d top STATUS reads", status_reads_judged,
+                   status_reads));
     if (error_count == 0) begin
       $display("BENCH PASS");
       $finish;
@@ -1035,6 +1060,106 @@
     end
   endtask
 
+  // Leave ECC_ERR unjudged from a reset until 20 ring cycles after its release, since the
+  // status copy may lag the core by 16
+  always @(posedge ring_clk) begin
+    if (rst_n !== 1'b1 || ring_rst_n !== 1'b1) begin
+      status_settle_left <= 20;
+    end else if (status_settle_left > 0) begin
+      status_settle_left <= status_settle_left - 1;
+    end
+  end
+
+  // Count ring edges from the one on which a core reset acts
+  int core_reset_ring_edges = 0;
+  always @(posedge ring_clk) begin
+    core_reset_ring_edges <= core_in_reset() ? core_reset_ring_edges + 1 : 0;
+  end
+
+  // ECC_ERR that a STATUS read must show, or -1 while a reset settles or while
+  // uncorrectable words may still be counted. From 17 ring edges after a core
+  // reset acts until its release, the status copy reads 0.
+  function automatic int ecc_error_expected();
+    if (ring_rst_n !== 1'b1) begin
+      return -1;
+    end
+    if (rst_n !== 1'b1 || core_in_reset()) begin
+      return core_reset_ring_edges >= 17 ? 0 : -1;
+    end
+    if (status_settle_left > 0) begin
+      return -1;
+    end
+    if (model_ecc_uncorr_n > 0) begin
+      return 1;
+    end
+    if ((ct_busy && ecc_flags(ecc_test_active)) || (result_active && ecc_flags(current_result.ecc_kind))) begin
+      return -1;
+    end
+    foreach (expected[i]) begin
+      if (ecc_flags(expected[i].ecc_kind)) begin
+        return -1;
+      end
+    end
+    return 0;
+  endfunction
+
+  // Judge a top read of STATUS or ECC_UNCORRECTABLE. The count only rises between
+  // resets, so a read that lies between two reads of the other register that agree,
+  // a few ring cycles apart, must agree with them too.
+  function automatic void check_flag_read(ring_access_t access, logic [7:0] value, longint sample_cycle);
+    flag_read_t read;
+    flag_read_t first;
+    flag_read_t middle;
+    string name;
+    int want;
+    bit in_reset;
+    read.status = access.address[6:0] == ADDR_STATUS;
+    read.flag = read.status ? value[3] : value != 0;
+    read.cycle = sample_cycle;
+    if (read.status) begin
+      status_reads++;
+      if (value[7:4] != 0) begin
+        fail($sformatf("STATUS %02h: bits 7:4 set", value));
+      end
+    end
+
+    // Judge ECC_ERR, and inside a core reset the whole of either register
+    want = ecc_error_expected();
+    in_reset = rst_n !== 1'b1 || core_in_reset();
+    if (access.ecc_error >= 0 && want == access.ecc_error
+        && access.reset_mark == core_reset_count + ring_reset_count) begin
+      if (in_reset) begin
+        reads_in_reset++;
+        if (value != 0) begin
+          fail($sformatf("%s %02h read about %0d ring edges after a core reset acted, expected 0",
+                         choose(read.status, "STATUS", "ECC_UNCORRECTABLE"), value, core_reset_ring_edges - 4));
+        end
+      end
+      if (read.status) begin
+        status_reads_judged++;
+        if (!in_reset && value[3] != want[0]) begin
+          fail($sformatf("STATUS %02h: ECC_ERR %0d, expected %0d with %0d uncorrectable words counted", value,
+                         value[3], want, saturate(model_ecc_uncorr_n1)));
+        end
+      end
+    end
+    flag_reads.push_back(read);
+    if (flag_reads.size() > 3) begin
+      void'(flag_reads.pop_front());
+    end
+    if (flag_reads.size() < 3) begin
+      return;
+    end
+    first = flag_reads[0];
+    middle = flag_reads[1];
+    if (first.status == read.status && middle.status != read.status && read.cycle - first.cycle <= 12
+        && first.flag == read.flag && middle.flag != read.flag) begin
+      name = choose(middle.status, "STATUS.ECC_ERR", "ECC_UNCORRECTABLE != 0");
+      fail($sformatf("%s is %0d on ring cycle %0d, between two reads on cycles %0d and %0d that give %0d",
+                     name, middle.flag, middle.cycle, first.cycle, read.cycle, read.flag));
+    end
+  endfunction
+
   // Ring host
   function automatic logic [7:0] reply_header(logic [7:0] header, bit refused);
     int hop;
@@ -1056,6 +1181,8 @@
     access.reply_header = reply_header(access.header, refused);
     access.reply_address = (refused && hop <= 4) ? (access.address | 8'h80) : access.address;
     access.expect_value = write || hop > 4 ? int'(access.data) : expect_value;
+    access.ecc_error = ecc_error_expected();
+    access.reset_mark = core_reset_count + ring_reset_count;
     ring_pending.push_back(access);
     ring_tx.push_back(access.header);
     ring_tx.push_back(access.address);
@@ -1100,6 +1227,7 @@
     end
     value = ring_reply[id];
     ring_reply.delete(id);
+    ring_reply_edge.delete(id);
   endtask
 
   function automatic void ring_receive(logic [7:0] value);
@@ -1138,6 +1266,11 @@
 
       // The addressed node samples a read on the edge that takes its data byte
       ring_reply_sample[access.id] = taken;
+      ring_reply_edge[access.id] = ring_cycle - 6;
+      if (access.header[2:0] == 3'd0 && !access.address[7]
+          && (access.address[6:0] == ADDR_STATUS || access.address[6:0] == ADDR_ECC_UNCORRECTABLE)) begin
+        check_flag_read(access, ring_rx[2], ring_cycle - 6);
+      end
     end
     ring_rx.delete();
   endfunction
@@ -1237,6 +1370,7 @@
     ring_ready_up = 1'b0;
     ring_ready_wait = 1'b0;
     ring_first_take_cycle = -1;
+    flag_reads.delete();
   endtask
 
   task automatic ring_reset_end();
@@ -1573,6 +1707,7 @@
     // capture then discards no packet, unless a core reset has left the top
     // without a last since, and it discards up to the next one.
     static task automatic start_top(int slot, int ecc);
+      int errors_before;
       if (ecc_wrong(ecc) && !case_ecc[slot]) begin
         fail($sformatf("bench schedule: case %s has no results under ECC_TEST 0x%0h", case_name[slot], ecc));
       end
@@ -1586,8 +1721,15 @@
       body_align_known = 1'b1;
       ks_since_align = 0;
       ecc_test_active = ecc;
+      errors_before = error_count;
       ring_write(TOP, ADDR_CTRL, 1);
       wait_status(TOP, STATUS_RUN | STATUS_CFG_ERR, STATUS_RUN);
+
+      // Stop at once on a top that refused a valid configuration, since every later step would wait on it
+      if (error_count != errors_before) begin
+        note($sformatf("the top did not start on case %s", case_name[slot]));
+        finish_bench();
+      end
       wait_ring(20);
       for (int partition = 0; partition < 4; partition++) begin
         wait_status(partition + 1, PART_READY | PART_LOADED, PART_READY | PART_LOADED);
@@ -2728,6 +2870,7 @@
     static task automatic test_r5();
       realtime phases [6] = '{0.02, 0.5, 2.5, 5.0, 9.5, 9.98};
       load_case(0, primary_case);
+      load_case(1, "edge");
       startup();
       for (int step = 0; step < 12; step++) begin
         bit both;
@@ -2810,6 +2953,260 @@
       send_all(0);
       drain();
       check_counters();
+
+      // STATUS.ECC_ERR on the one-coefficient case, whose key switches are short
+      test_ecc_error(1);
+    endtask
+
+    // Reads that alternate between STATUS and ECC_UNCORRECTABLE, one packet after another
+    static function automatic void post_flag_reads(int count, bit status_first);
+      bit status;
+      step_ids.delete();
+      step_status.delete();
+      for (int index = 0; index < count; index++) begin
+        status = (index % 2 == 0) == status_first;
+        step_ids.push_back(ring_post(1'b0, TOP, status ? ADDR_STATUS : ADDR_ECC_UNCORRECTABLE, 0, 1'b0, -1));
+        step_status.push_back(status);
+      end
+    endfunction
+
+    // File the reads of one reset by the edge that sampled them, counted from the first
+    // edge after the release, and return the last value of each register
+    static task automatic file_flag_reads(longint first_edge, output int last_status, output int last_count);
+      int offset;
+      int value;
+      int flag;
+      ring_sync();
+      last_status = -1;
+      last_count = -1;
+      foreach (step_ids[index]) begin
+        if (!ring_reply.exists(step_ids[index])) begin
+          fail($sformatf("ring: flag read %0d never returned", index));
+          continue;
+        end
+        value = ring_reply[step_ids[index]];
+        offset = int'(ring_reply_edge[step_ids[index]] - first_edge);
+        if (step_status[index]) begin
+          flag = (value >> 3) & 1;
+          last_status = value;
+          if (step_flag.exists(offset) && step_flag[offset] != flag) begin
+            note($sformatf("STATUS.ECC_ERR differs between repeats on edge %0d after the release", offset));
+            flag = -1;
+          end
+          step_flag[offset] = flag;
+        end else begin
+          flag = value != 0;
+          last_count = value;
+          if (step_count.exists(offset) && step_count[offset] != flag) begin
+            note($sformatf("ECC_UNCORRECTABLE differs between repeats on edge %0d after the release", offset));
+            flag = -1;
+          end
+          step_count[offset] = flag;
+        end
+      end
+    endtask
+
+    // A read samples its register two edges after its header, so no two reads share
+    // an edge. Each reset is repeated with the reads shifted, and the registers are
+    // compared edge by edge across the repeats.
+    static task automatic compare_flag_reads(string what);
+      int compared;
+      int first;
+      int last;
+      compared = 0;
+      first = 0;
+      last = 0;
+      foreach (step_flag[offset]) begin
+        if (step_count.exists(offset) && step_flag[offset] >= 0 && step_count[offset] >= 0) begin
+          first = compared == 0 || offset < first ? offset : first;
+          last = compared == 0 || offset > last ? offset : last;
+          compared++;
+          if (step_flag[offset] != step_count[offset]) begin
+            fail($sformatf("%s: STATUS.ECC_ERR %0d but ECC_UNCORRECTABLE %s on edge %0d after the release", what,
+                           step_flag[offset], choose(step_count[offset] == 1, "non-zero", "0"), offset));
+          end
+        end
+      end
+      if (compared == 0) begin
+        fail($sformatf("%s: no edge has reads of both STATUS and ECC_UNCORRECTABLE", what));
+      end
+      note($sformatf("%s: STATUS.ECC_ERR and ECC_UNCORRECTABLE agree on %0d edges, %0d to %0d after the release",
+                     what, compared, first, last));
+      step_flag.delete();
+      step_count.delete();
+    endtask
+
+    // Core reset of the minimum length with flag reads across it, shifted by shift ring
+    // cycles. With shift 0 the STATUS header is taken on the first edge after the release
+    // and the ECC_UNCORRECTABLE header on the packet after it.
+    static task automatic core_reset_flag_reads(int shift);
+      longint reset_edge;
+      int status;
+      int count;
+      @(posedge ring_clk);
+      #(0.2);
+      reset_edge = ring_cycle + 3;
+      fork
+        begin
+          wait_ring(3);
+          #(0.2);
+          core_reset();
+        end
+        begin
+          wait_ring(5 - shift);
+          #(0.2);
+          post_flag_reads(12, 1'b1);
+        end
+      join
+      file_flag_reads(reset_edge + 9, status, count);
+      if (count != 0 || status < 0 || (status & STATUS_ECC_ERR) != 0) begin
+        fail($sformatf("after a core reset: ECC_UNCORRECTABLE %0d and STATUS %02h at the end, 0 and ECC_ERR 0 expected",
+                       count, status));
+      end
+    endtask
+
+    // Core reset held for length, with flag reads through it from its 20th ring edge
+    static task automatic core_reset_held_flag_reads(realtime length, bit status_first);
+      longint reset_edge;
+      int status;
+      int count;
+      @(posedge ring_clk);
+      #(0.2);
+      reset_edge = ring_cycle;
+      fork
+        core_reset(length);
+        begin
+          wait_ring(20);
+          #(0.2);
+          post_flag_reads(12, status_first);
+        end
+      join
+      file_flag_reads(reset_edge + int'(length / RING_PERIOD_NS) + 1, status, count);
+      if (count != 0 || status < 0 || (status & STATUS_ECC_ERR) != 0) begin
+        fail($sformatf("after a core reset: ECC_UNCORRECTABLE %0d and STATUS %02h at the end, 0 and ECC_ERR 0 expected",
+                       count, status));
+      end
+    endtask
+
+    // Ring reset, alone or with the core reset, with flag reads queued during it
+    static task automatic ring_reset_flag_reads(bit both, bit status_first, int count_before);
+      int status;
+      int count;
+      int want;
+      @(posedge ring_clk);
+      #(0.2);
+      note($sformatf("%s for %0.1f ns, %s read first on the first ready edge", choose(both, "core and ring reset",
+                     "ring reset"), RESET_NS, choose(status_first, "STATUS", "ECC_UNCORRECTABLE")));
+      ring_reset_begin();
+      if (both) begin
+        core_reset_begin();
+      end
+      post_flag_reads(8, status_first);
+      #(RESET_NS);
+      if (both) begin
+        rst_n = 1'b1;
+      end
+      ring_reset_end();
+      wait_ring_ready();
+      ring_sync();
+      file_flag_reads(ring_first_take_cycle, status, count);
+      want = both ? 0 : count_before;
+      if (count != want || status < 0 || ((status & STATUS_ECC_ERR) != 0) != (want != 0)) begin
+        fail($sformatf("after a %s: ECC_UNCORRECTABLE %0d and STATUS %02h at the end, %0d and ECC_ERR %0d expected",
+                       choose(both, "core and ring reset", "ring reset"), count, status, want, want != 0));
+      end
+    endtask
+
+    // Make the uncorrectable count non-zero with one key switch and return it
+    static task automatic make_uncorrectable(int slot, output int count);
+      send(slot, 0);
+      drain();
+      settle_status();
+      ring_read(TOP, ADDR_ECC_UNCORRECTABLE, count);
+      check_ecc_count(ADDR_ECC_UNCORRECTABLE, count, model_ecc_uncorr_n, model_ecc_uncorr_n1);
+      ring_check(TOP, ADDR_STATUS, STATUS_RUN | STATUS_ECC_ERR);
+      ring_sync();
+      if (count == 0) begin
+        fail("ECC_UNCORRECTABLE still 0 after a key switch under ECC_TEST 0x3");
+      end
+    endtask
+
+    // STATUS.ECC_ERR as ECC_UNCORRECTABLE rises from 0, and around each reset
+    static task automatic test_ecc_error(int slot);
+      int count;
+      int judged;
+      note($sformatf("STATUS.ECC_ERR while ECC_UNCORRECTABLE rises under ECC_TEST 0x3, case %s", case_name[slot]));
+      set_gaps(0, 0, 0);
+      configure(slot, 3);
+      settle_status();
+      ring_check(TOP, ADDR_ECC_UNCORRECTABLE, 0);
+      ring_check(TOP, ADDR_STATUS, STATUS_RUN);
+      ring_sync();
+      for (int index = 0; index < 8; index++) begin
+        send(slot, index % case_k[slot]);
+        drain();
+        settle_status();
+        ring_read(TOP, ADDR_ECC_UNCORRECTABLE, count);
+        check_ecc_count(ADDR_ECC_UNCORRECTABLE, count, model_ecc_uncorr_n, model_ecc_uncorr_n1);
+        ring_check(TOP, ADDR_STATUS, STATUS_RUN | STATUS_ECC_ERR);
+        ring_sync();
+        note($sformatf("ECC_UNCORRECTABLE %0d, STATUS.ECC_ERR set", count));
+      end
+
+      // Every other register reads as before
+      ring_check(TOP, ADDR_CTRL, 1);
+      ring_check(TOP, ADDR_N_LO, case_n[slot] & 'hFF);
+      ring_check(TOP, ADDR_N_HI, case_n[slot] >> 8);
+      ring_check(TOP, ADDR_LEVELS, case_l[slot]);
+      ring_check(TOP, ADDR_ECC_TEST, 3);
+      ring_check(TOP, ADDR_ID, TOP_ID);
+      ring_check(TOP, 'h06, 0, 1'b1);
+      ring_check(TOP, 'h07, 0, 1'b1);
+      ring_check(TOP, 'h0D, 0, 1'b1);
+      ring_check(TOP, 'h0E, 0, 1'b1);
+      check_counters();
+
+      // Core reset alone, six times, the reads one edge earlier in each repeat
+      note($sformatf("core reset for %0.1f ns with a non-zero ECC_UNCORRECTABLE, reads shifted over six repeats",
+                     RESET_NS));
+      for (int shift = 0; shift < 6; shift++) begin
+        if (shift > 0) begin
+          make_uncorrectable(slot, count);
+        end
+        core_reset_flag_reads(shift);
+      end
+      compare_flag_reads("core reset");
+
+      // Core reset held for 600 ns, whose status copy reads 0 from 16 ring cycles after it acts
+      note("core reset for 600.0 ns with a non-zero ECC_UNCORRECTABLE, reads through it");
+      judged = reads_in_reset;
+      for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
+        make_uncorrectable(slot, count);
+        core_reset_held_flag_reads(600.0, repeat_index == 0);
+      end
+      compare_flag_reads("held core reset");
+      if (reads_in_reset == judged) begin
+        fail("no read was judged inside the held core reset");
+      end
+      note($sformatf("held core reset: %0d reads judged from its 17th ring edge", reads_in_reset - judged));
+
+      // Ring reset alone, which leaves the core's count as it was
+      make_uncorrectable(slot, count);
+      ring_reset_flag_reads(1'b0, 1'b1, count);
+      ring_reset_flag_reads(1'b0, 1'b0, count);
+      compare_flag_reads("ring reset");
+
+      // Both resets, the second time from a new configuration
+      ring_reset_flag_reads(1'b1, 1'b1, 0);
+      configure(slot, 3);
+      make_uncorrectable(slot, count);
+      ring_reset_flag_reads(1'b1, 1'b0, 0);
+      compare_flag_reads("core and ring reset");
+
+      configure(slot);
+      send_all(slot);
+      drain();
+      check_counters();
     endtask
 
     static task automatic test_r6();
