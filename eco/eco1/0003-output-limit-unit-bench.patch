ECO 1 of the four-lane top: output limit, top unit bench

The unit bench of lze_top reads ID version 2 and models the output limit: a compression job with a
limit field of 1 to 127, dispatched with CTRL bit 1 set, sends at most that many beats, and a cut job
completes with status 6 (or the slice's error status) and 64 x limit bytes. Completions are checked
against each job's end, which for a cut job is the later of its cut beat's acceptance and the arrival
of its slice's done_ record at the completion queue. Each assembler's count of beats left must hold
the limit dispatched for its command's job in the cycle after the command.

Runs cover limits 0, 1, one under, exactly and one over a job's beats, fields of 128 and more,
decompression jobs, the enable at 0, jobs that end during a discard, further jobs on the slice of a
cut job, random jobs and limits with stalls, and an engine reset during a discard. With dout_tready
low and room in the output queue the slice must finish its page; with the queue full before the cut
the slice waits like any held slice, and the cut job completes once dout_tready rises. A host that takes a cut beat and then holds dout_tready low, while other slices
fill the output queue, must get that job's completion. Cuts on a word before the last, cuts on the
last word itself and exact fits ending in an empty word must all occur.

diff -ruN a/tests/unit/lze_top.mk b/tests/unit/lze_top.mk
--- a/tests/unit/lze_top.mk
+++ b/tests/unit/lze_top.mk
@@ -18,6 +18,6 @@
 	@for seed in $(LZE_TOP_UNIT_SEEDS); do \
 	  $(LZE_TOP_UNIT_DIR)/sim +verilator+seed+$$seed > $(LZE_TOP_UNIT_DIR)/seed$$seed.log 2>&1 \
 	    || { tail -20 $(LZE_TOP_UNIT_DIR)/seed$$seed.log; exit 1; }; \
-	  grep -E "^random jobs|^long output|^merge rate|^input pace|^engine reset|^PASS|^FAIL" $(LZE_TOP_UNIT_DIR)/seed$$seed.log; \
+	  grep -E "^random jobs|^long output|^merge rate|^input pace|^output limit|^engine reset|^PASS|^FAIL" $(LZE_TOP_UNIT_DIR)/seed$$seed.log; \
 	  grep -q "^PASS lze_top:" $(LZE_TOP_UNIT_DIR)/seed$$seed.log || { grep ERROR $(LZE_TOP_UNIT_DIR)/seed$$seed.log | head; exit 1; }; \
 	done
diff -ruN a/tests/unit/lze_top_tb.sv b/tests/unit/lze_top_tb.sv
--- a/tests/unit/lze_top_tb.sv
+++ b/tests/unit/lze_top_tb.sv
@@ -1,6 +1,6 @@
 // Unit bench of lze_top around the behavioural slice stand-in: random jobs with stalls,
-// dout_ and completion rules, register port, slice and dispatch enables, each reset alone
-// in mid-traffic, and the merge rate with every slice decompressing.
+// dout_ and completion rules, register port, slice and dispatch enables, the output limit,
+// each reset alone in mid-traffic, and the merge rate with every slice decompressing.
 
 `timescale 1ns/1ps
 
@@ -8,7 +8,7 @@
 
 module lze_top_tb;
 
-  localparam logic [31:0] IdValue = {16'h4C5A, 8'h01, 4'h0, 4'(`LZE_HASH_LANES)};
+  localparam logic [31:0] IdValue = {16'h4C5A, 8'h02, 4'h0, 4'(`LZE_HASH_LANES)};
 
   logic         eng_clk = 1'b0;
   logic         reg_clk = 1'b0;
@@ -71,12 +71,17 @@
   // Jobs
 
   typedef struct {
-    bit   op;
-    byte  frame[$];
-    bit   empty_tail;
-    int   slice;
-    byte  received[$];
-    bit   tlast_seen;
+    bit      op;
+    byte     frame[$];
+    bit      empty_tail;
+    int      slice;
+    byte     received[$];
+    bit      tlast_seen;
+    realtime tlast_time;
+    int      limit_field;
+    int      limit;
+    bit      done_seen;
+    realtime done_time;
   } job_t;
 
   job_t jobs[int];
@@ -84,7 +89,11 @@
   int   next_job = 0;
   int   desc_queue[$];
   int   frame_queue[$];
-  int   tlast_order[$];
+  int   cut_done = 0;
+  int   overtaken = 0;
+  int   held_job = -1;
+  bit   limit_on = 0;
+  realtime done_tlast[$];
   int   completions = 0;
   int   failures = 0;
   int   dout_bytes = 0;
@@ -93,21 +102,60 @@
   int   din_gap_pct = 0;
   int   desc_gap_pct = 0;
 
-  function automatic int expected_length(int j);
+  function automatic int whole_length(int j);
     return jobs[j].op ? 8 * jobs[j].frame.size() : jobs[j].frame.size();
   endfunction
 
+  // Output limit: a compression job is cut when its whole output needs more beats than its limit
+  function automatic bit is_cut(int j);
+    automatic int beats = (whole_length(j) + 63) / 64;
+    if (beats == 0) beats = 1;
+    return jobs[j].limit != 0 && beats > jobs[j].limit;
+  endfunction
+
+  function automatic int expected_length(int j);
+    return is_cut(j) ? 64 * jobs[j].limit : whole_length(j);
+  endfunction
+
+  function automatic int expected_status(int j);
+    automatic int status = (j % 256) % 6;
+    return (is_cut(j) && status == 0) ? 6 : status;
+  endfunction
+
+  // A job's place in the completion order: its last beat's acceptance, and for a cut job the
+  // later of its cut beat's acceptance and its slice's done_ record reaching the completion
+  // queue, which shows that the slice has finished the page
+  function automatic bit has_ended(int j);
+    return jobs[j].tlast_seen && (!is_cut(j) || jobs[j].done_seen);
+  endfunction
+
+  function automatic realtime end_time(int j);
+    return (is_cut(j) && jobs[j].done_time > jobs[j].tlast_time) ? jobs[j].done_time : jobs[j].tlast_time;
+  endfunction
+
+  // A cut job enters the order in the first cycle without another end, lowest slice first, so
+  // a run of ends accepted back to back may pass it
+  localparam realtime SlideNs = 32 * 1.111;
+
+  function automatic bit may_slide(int j);
+    return is_cut(j);
+  endfunction
+
   function automatic byte expected_byte(int j, int i);
     return jobs[j].op ? jobs[j].frame[i / 8] : jobs[j].frame[i];
   endfunction
 
-  task automatic add_job(bit op, int length);
+  // A limit field of -1 puts random bits there, which only count while the limit is enabled
+  task automatic add_job(bit op, int length, int limit_field = -1);
     job_t j;
     j.op = op;
     for (int i = 0; i < length; i++) j.frame.push_back($urandom);
     j.empty_tail = (length == 0) || (length % 64 == 0 && $urandom_range(1) == 0);
     j.slice = -1;
     j.tlast_seen = 0;
+    j.limit_field = (limit_field < 0) ? $urandom_range(255) : limit_field;
+    j.limit = (limit_on && !op && j.limit_field < 128) ? j.limit_field : 0;
+    j.done_seen = 0;
     jobs[next_job] = j;
     desc_queue.push_back(next_job);
     frame_queue.push_back(next_job);
@@ -128,7 +176,7 @@
     if ((!desc_valid || desc_ready) && desc_queue.size() > (desc_valid && desc_ready ? 0 : 0)) begin
       if (desc_queue.size() > 0 && $urandom_range(99) >= desc_gap_pct) begin
         automatic int j = desc_queue[0];
-        desc_data <= {$urandom, $urandom, $urandom, 8'(j % 256), 7'($urandom), jobs[j].op};
+        desc_data <= {$urandom, $urandom, $urandom, 16'($urandom), 8'(jobs[j].limit_field), 8'(j % 256), 7'($urandom), jobs[j].op};
         desc_valid <= 1'b1;
         tag_job[j % 256] = j;
       end
@@ -231,6 +279,10 @@
 
   always @(posedge eng_clk) begin
     dout_tready <= ($urandom_range(99) < tready_pct);
+    if (dout_tvalid && dout_tready && tag_job[dout_tid] == held_job && dout_tlast) begin
+      tready_pct = 0;
+      dout_tready <= 1'b0;
+    end
     if (dout_tvalid && dout_tready) begin
       automatic int j = tag_job[dout_tid];
       automatic int n = 0;
@@ -246,10 +298,12 @@
         if (dout_tlast) begin
           automatic int length = expected_length(j);
           jobs[j].tlast_seen = 1;
-          tlast_order.push_back(j);
+          jobs[j].tlast_time = $realtime;
+          if (is_cut(j) && n != 64) fail($sformatf("tag %0d: cut beat with %0d bytes", dout_tid, n));
           if (jobs[j].received.size() != length) begin
             fail($sformatf("tag %0d: %0d bytes out, %0d expected", dout_tid, jobs[j].received.size(), length));
           end else begin
+            if (is_cut(j)) cut_done++;
             for (int i = 0; i < length; i++) begin
               if (jobs[j].received[i] != expected_byte(j, i)) begin
                 fail($sformatf("tag %0d: byte %0d wrong", dout_tid, i));
@@ -271,20 +325,81 @@
       automatic int j = tag_job[tag];
       completions++;
       if (cmpl_data[11:9] != 0) failures++;
-      if (tlast_order.size() == 0 || tlast_order[0] != j) begin
-        fail($sformatf("completion of tag %0d out of dout_tlast order", tag));
+      if (!jobs.exists(j) || !jobs[j].tlast_seen) begin
+        fail($sformatf("completion of tag %0d before its dout_tlast beat", tag));
       end else begin
-        void'(tlast_order.pop_front());
+        foreach (jobs[z]) begin
+          if (z != j && has_ended(z) && end_time(z) < end_time(j) &&
+              !(may_slide(z) && end_time(j) - end_time(z) <= SlideNs)) begin
+            fail($sformatf("completion of tag %0d ahead of tag %0d, which ended first", tag, z % 256));
+          end
+        end
+        if (is_cut(j)) begin
+          foreach (done_tlast[k]) if (done_tlast[k] > jobs[j].tlast_time) overtaken++;
+        end
+        done_tlast.push_back(jobs[j].tlast_time);
+        if (done_tlast.size() > 64) void'(done_tlast.pop_front());
         if (cmpl_data[8] != jobs[j].op) fail("completion op");
-        if (cmpl_data[11:9] != tag % 6) fail("completion status");
+        if (cmpl_data[11:9] != expected_status(j)) fail($sformatf("tag %0d: completion status %0d, %0d expected", tag, cmpl_data[11:9], expected_status(j)));
         if (cmpl_data[14:12] != jobs[j].slice) fail($sformatf("completion slice %0d, job went to %0d", cmpl_data[14:12], jobs[j].slice));
-        if (cmpl_data[28:16] != expected_length(j)) fail("completion bytes");
+        if (cmpl_data[28:16] != expected_length(j)) fail($sformatf("tag %0d: completion bytes %0d, %0d expected", tag, cmpl_data[28:16], expected_length(j)));
         if (cmpl_data[15] != 0 || cmpl_data[63:29] != 0) fail("completion reserved bits");
         jobs.delete(j);
       end
     end
   end
 
+  // done_ records as they reach the completion queue
+  always @(posedge eng_clk) begin
+    for (int s = 0; s < 8; s++) begin
+      if (dut.done_valid_west[s]) begin
+        automatic int j = tag_job[dut.done_tag_west[8*s +: 8]];
+        if (jobs.exists(j)) begin
+          jobs[j].done_seen = 1;
+          jobs[j].done_time = $realtime;
+        end
+      end
+    end
+  end
+
+  // Each assembler must load the limit dispatched for its command's job, and shows its discard
+  // and how its cuts fell: on a word before the last, on the last word itself, or a job that
+  // fits its limit exactly and ends with an empty word
+  logic [7:0] discarding;
+  int         cut_words[8];
+  int         cut_lasts[8];
+  int         exact_fits[8];
+
+  for (genvar a = 0; a < 8; a++) begin : g_assembler
+    bit loaded = 0;
+    int loaded_job;
+
+    // Nested, since a read of a missing job would create it. The count holds the whole limit
+    // in the cycle after the command, which loads it ahead of any closing beat.
+    always @(posedge eng_clk) begin
+      if (loaded && jobs.exists(loaded_job)) begin
+        automatic logic [6:0] limit = dut.u_data_collect.g_slice[a].u_assembler.beats_left;
+        if (limit != 7'(jobs[loaded_job].limit)) begin
+          fail($sformatf("slice %0d loaded limit %0d for tag %0d, %0d dispatched", a, limit, loaded_job % 256,
+                         jobs[loaded_job].limit));
+        end
+      end
+      loaded = dut.cmd_valid_near[a];
+      loaded_job = tag_job[dut.cmd_tag_near[8*a +: 8]];
+    end
+
+    assign discarding[a] = dut.u_data_collect.g_slice[a].u_assembler.discard;
+
+    always @(posedge eng_clk) begin
+      if (dut.u_data_collect.g_slice[a].u_assembler.take && dut.u_data_collect.g_slice[a].u_assembler.full &&
+          dut.u_data_collect.g_slice[a].u_assembler.at_limit && !dut.u_data_collect.g_slice[a].u_assembler.discard) begin
+        if (dut.u_data_collect.g_slice[a].u_assembler.empty_last) exact_fits[a]++;
+        else if (dut.u_data_collect.g_slice[a].u_assembler.next_last) cut_lasts[a]++;
+        else cut_words[a]++;
+      end
+    end
+  end
+
   // Register port
 
   int acks = 0;
@@ -330,6 +445,12 @@
     if ((got & mask) != (value & mask)) fail($sformatf("register %03x read %08x, expected %08x", addr, got, value));
   endtask
 
+  // The bench's model follows the limit enable of every CTRL write made here
+  task automatic ctrl_write(input [31:0] value);
+    csr_write(12'h004, value);
+    limit_on = value[1];
+  endtask
+
   // Helpers
 
   task automatic run_until_done(int limit);
@@ -372,6 +493,7 @@
     @(posedge eng_clk);
     #0.2;
     eng_rst_n = 1'b0;
+    limit_on = 0;
     #0.01;
     if (desc_ready || din_tready || dout_tvalid || cmpl_valid) fail("port live right after eng_rst_n");
     repeat (cycles) begin
@@ -386,7 +508,8 @@
     jobs.delete();
     desc_queue.delete();
     frame_queue.delete();
-    tlast_order.delete();
+    done_tlast.delete();
+    limit_on = 0;
     beat_index = 0;
     desc_valid <= 1'b0;
     din_tvalid <= 1'b0;
@@ -523,6 +646,186 @@
       end
     end
 
+    // Output limit. The limit enable is CTRL bit 1, read back.
+    ctrl_write(32'h0000FF03);
+    csr_expect(12'h004, 32'h0000FF03);
+
+    // Limits 0, 1, one under, exactly and one over the beats of each job. Fields of 128 and more
+    // mean no limit, and a decompression is never cut.
+    begin
+      automatic int lengths[8] = '{0, 30, 64, 65, 200, 576, 1000, 4096};
+      automatic int cuts_before = cut_done;
+      automatic int cuts_expected = 0;
+      set_stalls(10, 10);
+      tready_pct = 80;
+      cmpl_ready_pct = 80;
+      din_gap_pct = 10;
+      desc_gap_pct = 10;
+      foreach (lengths[i]) begin
+        automatic int beats = (lengths[i] == 0) ? 1 : (lengths[i] + 63) / 64;
+        add_job(1'b0, lengths[i], 0);
+        add_job(1'b0, lengths[i], 1);
+        if (beats > 2) add_job(1'b0, lengths[i], beats - 1);
+        add_job(1'b0, lengths[i], beats);
+        add_job(1'b0, lengths[i], beats + 1);
+        cuts_expected += (beats > 2) ? 2 : (beats > 1) ? 1 : 0;
+      end
+      // Exactly the limit's bytes, and a few bytes past it, often all in the job's last word
+      for (int i = 1; i <= 16; i++) begin
+        add_job(1'b0, 64 * (i % 8 + 1), i % 8 + 1);
+        add_job(1'b0, 64 * (i % 8 + 1) + $urandom_range(8, 1), i % 8 + 1);
+        cuts_expected++;
+      end
+      add_job(1'b0, 640, 129);
+      add_job(1'b0, 640, 255);
+      add_job(1'b1, 100, 1);
+      run_until_done(30000);
+      $display("output limit: %0d cut jobs of %0d expected", cut_done - cuts_before, cuts_expected);
+      if (cut_done - cuts_before != cuts_expected) fail("cut jobs missing");
+    end
+
+    // Jobs that end during a discard complete ahead of the cut job
+    begin
+      automatic int overtaken_before = overtaken;
+      set_stalls(0, 0, 1, 10);
+      tready_pct = 100;
+      cmpl_ready_pct = 100;
+      din_gap_pct = 0;
+      desc_gap_pct = 0;
+      for (int round = 0; round < 3; round++) begin
+        add_job(1'b0, 4096, 1);
+        for (int i = 0; i < 12; i++) add_job($urandom_range(1), $urandom_range(120, 1), 0);
+        run_until_done(20000);
+      end
+      $display("output limit: %0d completions passed a cut job during its discard", overtaken - overtaken_before);
+      if (overtaken == overtaken_before) fail("no job ended during a discard");
+    end
+
+    // dout_tready held low through a discard: with room in the output queue the slice finishes
+    // the page, and the cut job's completion waits for its cut beat
+    begin
+      automatic int watched;
+      automatic int waited = 0;
+      tready_pct = 0;
+      add_job(1'b0, 4096, 2);
+      watched = next_job - 1;
+      while (!jobs[watched].done_seen && waited < 3000) begin
+        @(posedge eng_clk);
+        waited++;
+      end
+      if (!jobs[watched].done_seen) fail("discard stopped with dout_tready low and room in the output queue");
+      repeat (100) @(posedge eng_clk);
+      tready_pct = 100;
+      run_until_done(5000);
+    end
+
+    // The same with the output queue full of other slices' beats before the cut. The cut beat
+    // waits in its assembler behind the beat before it, and the slice waits like any slice
+    // whose output is held; once the cut beat has left, the discard needs no dout_ cycle
+    begin
+      automatic int watched;
+      automatic int waited = 0;
+      automatic bit full_before_cut = 0;
+      tready_pct = 0;
+      for (int i = 0; i < 7; i++) add_job(1'b1, 300, 0);
+      add_job(1'b0, 4096, 2);
+      watched = next_job - 1;
+      while (waited < 1500) begin
+        @(posedge eng_clk);
+        waited++;
+        if (jobs[watched].slice >= 0 && !discarding[jobs[watched].slice] && dut.u_data_collect.fifo_count == 3)
+          full_before_cut = 1;
+      end
+      if (!full_before_cut) fail("output queue never full before the cut");
+      tready_pct = 100;
+      run_until_done(20000);
+      if (jobs.exists(watched)) fail("cut job not completed once dout_tready rose");
+    end
+
+    // A host that takes the cut beat and then holds dout_tready low until the cut job's
+    // completion, while other slices stream and fill the output queue
+    begin
+      automatic int watched;
+      automatic int waited = 0;
+      automatic bit full_in_hold = 0;
+      set_stalls(0, 0, 1, 10);
+      tready_pct = 100;
+      cmpl_ready_pct = 100;
+      add_job(1'b0, 4096, 1);
+      watched = next_job - 1;
+      held_job = watched;
+      for (int i = 0; i < 7; i++) add_job(1'b1, 400, 0);
+      while (!jobs[watched].tlast_seen && waited < 3000) begin
+        @(posedge eng_clk);
+        waited++;
+      end
+      waited = 0;
+      while (jobs.exists(watched) && waited < 4000) begin
+        @(posedge eng_clk);
+        waited++;
+        if (dut.u_data_collect.fifo_count == 3) full_in_hold = 1;
+      end
+      if (jobs.exists(watched)) fail("no completion for the cut job while dout_tready was held after its cut beat");
+      if (!full_in_hold) fail("output queue never full while dout_tready was held");
+      $display("output limit: completion %0d cycles after the cut beat with dout_tready held", waited);
+      held_job = -1;
+      tready_pct = 100;
+      run_until_done(20000);
+    end
+
+    // A second job on the slice of a cut job, with only slice 3 enabled
+    ctrl_write(32'h00000803);
+    set_stalls(10, 10);
+    tready_pct = 80;
+    cmpl_ready_pct = 80;
+    add_job(1'b0, 640, 3);
+    add_job(1'b0, 640, 0);
+    add_job(1'b0, 640, 5);
+    add_job(1'b0, 200, 4);
+    add_job(1'b1, 100, 2);
+    add_job(1'b0, 640, 1);
+    add_job(1'b0, 65, 1);
+    add_job(1'b0, 65, 2);
+    run_until_done(20000);
+    $display("output limit: jobs after a cut on one slice, %0d errors so far", errors);
+
+    // With the enable at 0 the limit field is ignored
+    ctrl_write(32'h0000FF01);
+    for (int i = 0; i < 16; i++) add_job(1'b0, 640, $urandom_range(9, 1));
+    run_until_done(20000);
+
+    // Random jobs and limits with stalls everywhere
+    ctrl_write(32'h0000FF03);
+    set_stalls(20, 30);
+    tready_pct = 70;
+    cmpl_ready_pct = 60;
+    din_gap_pct = 20;
+    desc_gap_pct = 30;
+    for (int i = 0; i < 150; i++) begin
+      automatic int kind = $urandom_range(9);
+      automatic int length = (kind == 0) ? 0 : (kind < 3) ? 64 * $urandom_range(4) : $urandom_range(600, 1);
+      automatic int field = ($urandom_range(4) == 0) ? $urandom_range(255) : $urandom_range(10);
+      automatic bit op = $urandom_range(1);
+      if (op && length > 512) length = length / 2;
+      add_job(op, length, field);
+    end
+    run_until_done(30000);
+    $display("output limit: %0d cut jobs in all, %0d errors so far", cut_done, errors);
+    begin
+      automatic int words = 0;
+      automatic int lasts = 0;
+      automatic int fits = 0;
+      for (int s = 0; s < 8; s++) begin
+        words += cut_words[s];
+        lasts += cut_lasts[s];
+        fits += exact_fits[s];
+      end
+      $display("output limit: cuts on a later word %0d, on the last word %0d, exact fits with an empty last word %0d",
+               words, lasts, fits);
+      if (words == 0 || lasts == 0 || fits == 0) fail("a kind of limit beat never occurred");
+    end
+    ctrl_write(32'h0000FF01);
+
     // Counters
     csr_expect(12'h010, completions);
     csr_expect(12'h014, failures);
@@ -607,6 +910,33 @@
       for (int i = 0; i < 20; i++) add_job($urandom_range(1), $urandom_range(400));
       run_until_done(20000);
     end
+
+    // An engine reset during a discard clears the cut job and the limit enable
+    begin
+      automatic int watched;
+      automatic int waited = 0;
+      ctrl_write(32'h0000FF03);
+      set_stalls(0, 0, 1, 10);
+      tready_pct = 100;
+      cmpl_ready_pct = 100;
+      din_gap_pct = 0;
+      desc_gap_pct = 0;
+      add_job(1'b0, 4096, 1);
+      watched = next_job - 1;
+      for (int i = 0; i < 10; i++) add_job($urandom_range(1), $urandom_range(400), 0);
+      while (!jobs[watched].tlast_seen && waited < 3000) begin
+        @(posedge eng_clk);
+        waited++;
+      end
+      repeat (20) @(posedge eng_clk);
+      if (!jobs[watched].tlast_seen || jobs[watched].done_seen) fail("engine reset not during a discard");
+      engine_reset(8);
+      flush_host();
+      repeat (40) @(posedge eng_clk);
+      csr_expect(12'h004, 32'h0000FF01);
+      for (int i = 0; i < 40; i++) add_job($urandom_range(1), $urandom_range(500), $urandom_range(9, 1));
+      run_until_done(20000);
+    end
     tready_pct = 100;
     cmpl_ready_pct = 100;
 
