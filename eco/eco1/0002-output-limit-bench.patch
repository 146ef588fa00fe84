Output limit of ECO 1 in the top testbench.

The top bench gets two runs, test=limit and test=limit_workload, which read the limit's rows from
tests/cases/eco1 (+limits= moves them). Every released run keeps its checks, except that ID now reads
version 2 (0x4C5A0204) and CTRL bit 1 (limit_enable) is read and written. The released runs keep the
enable at 0 with random reserved descriptor bits, 23:16 among them. The completion order check lets a
cut job be overtaken by jobs whose last beat follows its cut beat. bench.mk runs the two new runs, and
the README describes them in section ECO 1: output limit.

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -221,6 +221,104 @@
         push_zero``                                                   again before it is read
 ======  ============================  ==============================  ====================================================
 
+ECO 1: output limit
+-------------------
+
+ECO 1 lets the host bound the output of a compression job (interface document, section ECO 1 of the four-lane
+block: output limit). In the ECO's tree the top bench checks the limit in two more runs, and every other run keeps
+its checks with the two changes that the ECO makes to the register map. The ``ID`` check expects version 2
+(0x4C5A0204), and since ``CTRL`` bit 1 is now ``limit_enable``, which can be written and read, the write of all
+ones to ``CTRL`` reads back 0x0000FF03 where release 1.1 gave 0x0000FF01.
+
+The released runs keep ``limit_enable`` at 0 and still drive random values on every reserved descriptor bit,
+bits 23:16 among them, as a driver written for release 1.1 may. A cut in any of them fails the run, so they are
+the check that such a driver sees no change. Where the enable is 1, bits 23:16 carry the job's limit instead.
+
+The bench records every ``CTRL`` write with the engine edges just before its request and just after its
+acknowledge, and gives each job the enable values that it may have seen at its dispatch. A write acknowledged
+before the job's descriptor was taken holds for the job, a write requested after the first beat of its frame
+was taken does not, and a write in between may go either way (interface document, section Requests that meet). A job
+whose enable is settled at 1 and whose frame needs more beats than its limit must be cut, and a job whose
+enable is settled at 0 must not be.
+
+=================  ================================================================================================
+Check              Rule
+=================  ================================================================================================
+Cut beats          The first ``limit`` beats of the reference frame, every one full, ``dout_tlast`` on the last.
+                   A later beat of the tag fails as a beat that has no job
+Uncut jobs         The whole frame, as in every run, also where the limit is exactly the frame's beats or more
+Completion         Status 6, or the slice's own error status, and ``bytes`` = 64 x ``limit``. ``JOBS_FAILED``
+                   counts status 6
+Completion order   As in every run, except that a cut job may be overtaken by jobs whose last beat came after
+                   its cut beat. No completion leaves before its own last beat, the cut beat for a cut job
+Frame errors       A compression frame of the wrong length has no defined output. With a limit it must send at
+                   most ``limit`` beats, mark beat ``limit`` last if it gets there, and complete with status 5
+                   and the bytes that it sent
+=================  ================================================================================================
+
+The jobs of the limit's rows come from ``tests/cases/eco1``, which ``model/gen_eco1_cases.py`` writes from the
+four-lane case index and the limit model (``make cases-eco1``). The bench reads them from the folder given by
+``+limits=``, ``tests/cases/eco1`` by default, and checks every row against its own reading of the limit as it
+reads it, so a row that does not fit the case vectors fails the run.
+
+==================  ===============================================================================================
+Run                 Checks
+==================  ===============================================================================================
+``limit``           Every row of ``tests/cases/eco1`` with its enable: limits 0, 1, one under, exactly and one
+                    over the frame's beats, and 16, on the first page of every page class and on the pages of
+                    groups ``errors`` and ``top-mixed``, frame errors with limits 0, 1 and 16, the field set with
+                    the enable at 0, and decompression with the field set. The rows run shuffled among
+                    decompression jobs with random fields, under gaps and short output stalls. Then, with one
+                    slice enabled, cut jobs each followed by another job there. ``dout_tready`` held low, first
+                    on a cut beat whose slice finishes its page meanwhile, after which the completion must follow
+                    the beat within 40 edges, then during a discard while other slices' beats fill the output
+                    queue. ``cmpl_ready`` held low while every slice holds a compression job, cut or not, and a
+                    decompression must not start. Jobs that end while a page cut at limit 1 is still being
+                    compressed (a compression page started just ahead of it and decompressions started after its
+                    cut beat), whose completions must leave within 40 edges of their last beats and before the
+                    cut job's. ``CTRL`` writes of the enable to 1 and back to 0 while jobs run, the second while a
+                    cut job discards. An engine reset in each phase of a discard (with the cut beat offered,
+                    before it, during the discard, with the completion waiting), after which ``CTRL`` reads its
+                    reset value and the next job is not cut although its field is set, until the enable is
+                    written again. The run fails unless a frame error was cut
+``limit_workload``  The ``workload`` run with the enable at 1 and a limit on every eighth job, 16 where the frame
+                    has more than 16 beats and 1 otherwise, in turn. In the decompression part every eighth job
+                    is a random page cut at 1 or 16. The class rates and the figures below are printed, and the
+                    run fails below 28.8 and 60.8 bytes a cycle
+==================  ===============================================================================================
+
+``workload`` itself runs with the enable at 0, so its figures stay those of release 1.1.
+
+=====================================  ===========================================================================
+Figure                                 Measured as
+=====================================  ===========================================================================
+``limit_compress_bytes_per_cycle``     The lowest class rate of ``limit_workload``, as for
+                                       ``compress_bytes_per_cycle``
+``limit_decompress_bytes_per_cycle``   8 x 4096 bytes per page over the mean cycles between the last beats of
+                                       consecutive decompression jobs of one slice, taken over the pairs of
+                                       every slice in which the later frame began before the earlier job's
+                                       last beat
+=====================================  ===========================================================================
+
+The decompression figure is the rate of a slice that is kept busy, times eight. A slice that holds a cut page
+decompresses nothing meanwhile, and a compression descriptor at the head of the queue waits for an idle slice
+with every decompression behind it, so slices run dry around each cut page for reasons that have nothing to do
+with the discard. Only pairs of jobs that followed each other without a gap are therefore timed, and the pairs
+of all slices are pooled. On the decompression part of ``workload`` the measure gives 61.664 bytes a cycle,
+against 61.692 for ``decompress_bytes_per_cycle``.
+
+Against the released four-lane RTL, which has no limit, the ``ID`` and ``CTRL`` checks fail in ``registers``,
+``resets``, ``csr_resets``, ``mixed`` and ``limit``, and every check of ``limit`` and ``limit_workload`` that
+needs a cut fails once the error limit of the bench is raised. The checks that the released RTL does not reach
+were seen to fail on the released top wrapped, for the purpose, in a port-level model of the limit with faults
+put in: completions held while a cut job discards (jobs that ended during the discard completed 149 to 922
+edges after their last beats), a discard that stops while the cut beat waits (847 edges from the cut beat to
+its completion), status 0 for a cut job, the cut one beat late, the limit applied with the enable at 0 (also
+caught by ``mixed``, whose random fields then cut a job), the enable kept across an engine reset,
+``JOBS_FAILED`` not counting status 6, ``din_tready`` open one cycle in four (15.97 bytes a cycle of
+compression) and ``dout_`` closed one cycle in four (51.72 of decompression). A row of ``tests/cases/eco1``
+with a changed status fails as it is read.
+
 Mutants
 -------
 
diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -15,12 +15,13 @@
 
 BENCH_COMMON := tb/lze_bench_pkg.sv
 BENCH_CASES := tests/cases/bytes.hex tests/cases/index.hex
+BENCH_LIMITS := tests/cases/eco1/limits.hex
 
 # Runs, one plusargs entry each
 SLICE_RUNS := test=basic test=lengths test=offsets test=errors test=stalls test=drawn test=backpressure \
               test=resets test=mixed,seed=2 test=mixed,seed=3 test=workload
 TOP_RUNS := test=basic test=lengths test=errors test=stalls test=registers test=resets \
-            test=csr_resets test=fair test=mixed,seed=2 test=workload
+            test=csr_resets test=fair test=mixed,seed=2 test=workload test=limit test=limit_workload
 
 # Random start state in every run, as the gate-level runs of sign-off do. Verilator also looks for
 # modules in the -I folders, in the order given, so the RTL folders come first and a copy of the RTL
@@ -73,7 +74,7 @@
 bench-lze_slice: $(BENCH_DIR)/lze_slice/Vlze_slice_tb $(BENCH_CASES)
 	$(call bench_runs,lze_slice,$(SLICE_RUNS),$(call bench_binary,lze_slice))
 
-bench-lze_top: $(BENCH_DIR)/lze_top/Vlze_top_tb $(BENCH_CASES)
+bench-lze_top: $(BENCH_DIR)/lze_top/Vlze_top_tb $(BENCH_CASES) $(BENCH_LIMITS)
 	$(call bench_runs,lze_top,$(TOP_RUNS),$(call bench_binary,lze_top))
 
 # The same benches in the project's simulator
diff -ruN a/tb/lze_top_tb.sv b/tb/lze_top_tb.sv
--- a/tb/lze_top_tb.sv
+++ b/tb/lze_top_tb.sv
@@ -16,14 +16,25 @@
   localparam logic [11:0] AddrStatus = 12'h008;
   localparam logic [11:0] AddrJobsDone = 12'h010;
   localparam logic [11:0] AddrJobsFailed = 12'h014;
-  localparam logic [31:0] IdValue = {16'h4C5A, 8'h01, 4'h0, 4'(`LZE_HASH_LANES)};
+  localparam logic [31:0] IdValue = {16'h4C5A, 8'h02, 4'h0, 4'(`LZE_HASH_LANES)};
   localparam logic [31:0] CtrlReset = 32'h0000_FF01;
+  localparam logic [31:0] CtrlLimitEnable = 32'h0000_0002;
+
+  // Output limit of ECO 1
+  localparam int StatusLimit = 6;
+  localparam int BeatBytes = 64;
+  localparam int LimitRowsMax = 512;
+  localparam longint EdgeNever = 64'h7FFF_FFFF_FFFF_FFFF;
+
+  // Engine edges from a job's last beat to its completion, with cmpl_ready high and no completion ahead
+  localparam int CmplBound = 40;
 
   // Run settings
   real period_ns;
   real reg_period_ns;
   string test_name;
   string case_folder;
+  string limit_folder;
   int unsigned seed;
   longint cycle_limit;
 
@@ -148,6 +159,11 @@
     bit finished;
     int out_bytes;
     int position;
+    int limit;
+    int field;
+    int limit_row;
+    int beats_out;
+    bit cut;
     int slice;
     longint desc_edge;
     longint first_beat_edge;
@@ -174,6 +190,9 @@
   int shared_bytes [256];
   int shared_cmpl_bytes [256];
 
+  // Limit field of the jobs that submit() adds, -1 for random bits like every other reserved bit
+  int default_limit;
+
   // Traffic settings
   int desc_gap_pct;
   int din_gap_pct;
@@ -238,6 +257,11 @@
     jobs[job_count].finished = 1'b0;
     jobs[job_count].out_bytes = 0;
     jobs[job_count].position = 0;
+    jobs[job_count].limit = default_limit;
+    jobs[job_count].field = -1;
+    jobs[job_count].limit_row = -1;
+    jobs[job_count].beats_out = 0;
+    jobs[job_count].cut = 1'b0;
     jobs[job_count].slice = -1;
     jobs[job_count].desc_edge = -1;
     jobs[job_count].first_beat_edge = -1;
@@ -265,6 +289,7 @@
         fail("descriptor accepted in reset");
       jobs[desc_next].accepted = 1'b1;
       jobs[desc_next].desc_edge = cycle;
+      jobs[desc_next].field = int'(desc_data[23:16]);
       desc_next++;
       last_activity = cycle;
       desc_valid <= 1'b0;
@@ -278,6 +303,8 @@
       desc_data <= {random_word(), random_word(), random_word(), random_word()};
       desc_data[0] <= jobs[desc_next].op[0];
       desc_data[15:8] <= jobs[desc_next].tag[7:0];
+      if (jobs[desc_next].limit >= 0)
+        desc_data[23:16] <= jobs[desc_next].limit[7:0];
     end else if (!(desc_valid && !desc_ready))
       desc_valid <= 1'b0;
   end
@@ -371,6 +398,10 @@
       else if (count < 64 && !dout_tlast)
         fail($sformatf("output beat of tag %0d holds %0d bytes and is not the last", tag, count));
       else begin
+        if (!tag_shared[tag]) begin
+          check_limit_beat(j, count, dout_tlast);
+          jobs[j].beats_out++;
+        end
         if (tag_shared[tag])
           shared_bytes[tag] += count;
         else
@@ -436,11 +467,15 @@
         fail($sformatf("completion with tag %0d, which has no job", tag));
       else if (j < 0)
         fail($sformatf("completion of tag %0d before its last output beat", tag));
-      else if (tlast_order[0] != j)
+      else if (overtaken(j) >= 0)
         fail($sformatf("completion of tag %0d out of the order of last beats (next is tag %0d)", tag,
-                       jobs[tlast_order[0]].tag));
+                       jobs[overtaken(j)].tag));
       else begin
-        void'(tlast_order.pop_front());
+        foreach (tlast_order[k])
+          if (tlast_order[k] == j) begin
+            tlast_order.delete(k);
+            break;
+          end
         if (cmpl_data[63:29] != 0 || cmpl_data[15] != 1'b0)
           fail($sformatf("completion of tag %0d has reserved bits set: %h", tag, cmpl_data));
         if (int'(cmpl_data[8]) != jobs[j].op)
@@ -459,8 +494,12 @@
             fail($sformatf("completion of shared tag %0d: status %s, %0d bytes, expected %s, %0d bytes", tag,
                            status_name(status), bytes, status_name(cases[jobs[j].case_index].status),
                            cases[jobs[j].case_index].out_length));
-        end else
+        end else if (jobs[j].cut && cases[jobs[j].case_index].out_length != Unchecked)
+          check_cut_result(j, status);
+        else
           check_result(j % 256, jobs[j].case_index, jobs[j].out_bytes, status, $sformatf("tag %0d", tag));
+        if (jobs[j].limit_row >= 0 && !tag_shared[tag])
+          check_limit_row(j, status, bytes);
         tag_open[tag]--;
         open_jobs--;
         jobs_done++;
@@ -470,6 +509,256 @@
     end
   end
 
+  // Output limit. A compression job whose descriptor has a limit L other than 0, dispatched with
+  // limit_enable at 1, sends at most L beats. A frame that needs more is cut: its beat L is full and
+  // marked last, and nothing more of it appears. A cut job may be overtaken on cmpl_ by jobs whose last
+  // beat came after its cut beat.
+
+  // Beats of a case's whole output, -1 where its length is not defined
+  function automatic int whole_beats(int c);
+    if (cases[c].out_length == Unchecked)
+      return -1;
+    return cases[c].out_length == 0 ? 1 : (cases[c].out_length + BeatBytes - 1) / BeatBytes;
+  endfunction
+
+  // CTRL writes since the last engine reset, with the edges before the request and after the acknowledge
+  typedef struct {
+    longint req;
+    longint ack;
+    bit value;
+  } control_write_t;
+  control_write_t control_writes [$];
+
+  // The enable values that a job may have seen at its dispatch, as a mask over 0 and 1. A write
+  // acknowledged before the descriptor was taken holds for the job, one requested after the frame's
+  // first beat does not, and one in between may go either way.
+  function automatic bit [1:0] enable_options(int j);
+    bit [1:0] options;
+    bit value;
+    options = 2'b00;
+    value = 1'b0;
+    foreach (control_writes[w]) begin
+      if (control_writes[w].ack <= jobs[j].desc_edge)
+        value = control_writes[w].value;
+      else if (jobs[j].first_beat_edge >= 0 && control_writes[w].req > jobs[j].first_beat_edge)
+        break;
+      else begin
+        options[value] = 1'b1;
+        value = control_writes[w].value;
+      end
+    end
+    options[value] = 1'b1;
+    return options;
+  endfunction
+
+  // Beat checks at the beat where a cut would fall. A cut job is marked, and so is a failed compression
+  // frame that ends with a full beat there, since its output has no defined length.
+  int cuts_seen;
+  int frame_error_cuts;
+
+  function automatic void check_limit_beat(int j, int count, bit last);
+    int limit;
+    int whole;
+    bit [1:0] options;
+    limit = jobs[j].field;
+    if (jobs[j].op != 0 || limit <= 0 || jobs[j].beats_out != limit - 1)
+      return;
+    whole = whole_beats(jobs[j].case_index);
+    if (whole >= 0 && whole <= limit)
+      return;
+    options = enable_options(j);
+    if (last && count == BeatBytes) begin
+      jobs[j].cut = 1'b1;
+      cuts_seen++;
+      if (whole < 0)
+        frame_error_cuts++;
+      else if (!options[1])
+        fail($sformatf("tag %0d cut after %0d beats with the enable at 0 at its dispatch (case %0d)", jobs[j].tag,
+                       limit, cases[jobs[j].case_index].number));
+    end else if (last && whole >= 0)
+      fail($sformatf("beat %0d of tag %0d is the last with %0d bytes, the frame needs %0d beats and the limit is %0d",
+                     limit, jobs[j].tag, count, whole, limit));
+    else if (!last && options == 2'b10)
+      fail($sformatf("beat %0d of tag %0d is not marked last, the frame needs %s beats (case %0d)", limit,
+                     jobs[j].tag, choose(whole < 0, "up to 73", $sformatf("%0d", whole)),
+                     cases[jobs[j].case_index].number));
+  endfunction
+
+  function automatic string limit_status_name(int status);
+    return status == StatusLimit ? "limit" : status_name(status);
+  endfunction
+
+  // The first job ahead of j in the order of last beats that is not cut, or -1
+  function automatic int overtaken(int j);
+    foreach (tlast_order[k]) begin
+      if (tlast_order[k] == j)
+        return -1;
+      if (!jobs[tlast_order[k]].cut)
+        return tlast_order[k];
+    end
+    return -1;
+  endfunction
+
+  // A cut job: its status, or the slice's own error ahead of it, and the first beats of the reference
+  function automatic void check_cut_result(int j, int status);
+    int c;
+    int expected;
+    int sent;
+    int mismatch;
+    c = jobs[j].case_index;
+    expected = cases[c].status != StatusOk ? cases[c].status : StatusLimit;
+    sent = BeatBytes * jobs[j].field;
+    if (status != expected)
+      fail($sformatf("cut tag %0d case %0d: status %s, expected %s", jobs[j].tag, cases[c].number,
+                     limit_status_name(status), limit_status_name(expected)));
+    if (jobs[j].out_bytes != sent)
+      fail($sformatf("cut tag %0d case %0d: %0d bytes sent, expected %0d", jobs[j].tag, cases[c].number,
+                     jobs[j].out_bytes, sent));
+    mismatch = -1;
+    for (int i = 0; i < sent && i < jobs[j].out_bytes && mismatch < 0; i++)
+      if (result[j % 256][i] !== case_bytes[cases[c].out_offset + i])
+        mismatch = i;
+    if (mismatch >= 0)
+      fail($sformatf("cut tag %0d case %0d: output byte %0d is %02x, expected %02x", jobs[j].tag, cases[c].number,
+                     mismatch, result[j % 256][mismatch], case_bytes[cases[c].out_offset + mismatch]));
+  endfunction
+
+  // Rows of the ECO vectors: a case, the limit field and the enable, and what the job sends and completes with
+  typedef struct {
+    int case_index;
+    int field;
+    bit enable;
+    int full_bytes;
+    int beats;
+    int last_bytes;
+    int status;
+    int bytes;
+    int cut;
+    int most;
+  } limit_row_t;
+  limit_row_t limit_rows [$];
+  logic [31:0] limit_words [LimitRowsMax * 8 + 8];
+
+  function automatic int known(logic [31:0] word);
+    return word == 32'hFFFF_FFFF ? -1 : int'(word);
+  endfunction
+
+  // The bench's own reading of the limit, against which every row is checked as it is read. Where the
+  // output has no defined length only the status and the bound are known, and -1 stands for the rest.
+  function automatic void limit_rule(int c, int field, bit enable, output int beats, output int status,
+                                     output int bytes, output int cut, output int most);
+    int whole;
+    bit limited;
+    whole = whole_beats(c);
+    limited = cases[c].kind == 0 && enable && field != 0;
+    status = cases[c].status;
+    most = limited ? BeatBytes * field : -1;
+    if (whole < 0) begin
+      beats = -1;
+      bytes = -1;
+      cut = -1;
+    end else if (limited && whole > field) begin
+      beats = field;
+      bytes = BeatBytes * field;
+      cut = 1;
+      status = status != StatusOk ? status : StatusLimit;
+      most = bytes;
+    end else begin
+      beats = whole;
+      bytes = cases[c].out_length;
+      cut = 0;
+      most = bytes;
+    end
+  endfunction
+
+  function automatic int load_limit_rows(string folder);
+    int number;
+    int c;
+    limit_row_t row;
+    int beats;
+    int status;
+    int bytes;
+    int cut;
+    int most;
+
+    for (int i = 0; i < LimitRowsMax * 8 + 8; i++)
+      limit_words[i] = '1;
+    $readmemh({folder, "/limits.hex"}, limit_words);
+    limit_rows.delete();
+    for (int r = 0; r < LimitRowsMax; r++) begin
+      if (limit_words[8 * r] == 32'hFFFF_FFFF && limit_words[8 * r + 1] == 32'hFFFF_FFFF)
+        break;
+      number = int'(limit_words[8 * r][31:16]);
+      c = -1;
+      for (int k = 0; k < case_count; k++)
+        if (cases[k].number == number)
+          c = k;
+      if (c < 0) begin
+        fail($sformatf("limit row %0d names case %0d, which %s has not", r, number, case_folder));
+        return 0;
+      end
+      row.case_index = c;
+      row.field = int'(limit_words[8 * r][15:8]);
+      row.enable = limit_words[8 * r][0];
+      row.full_bytes = known(limit_words[8 * r + 1]);
+      row.beats = known(limit_words[8 * r + 2]);
+      row.last_bytes = known(limit_words[8 * r + 3]);
+      row.status = int'(limit_words[8 * r + 4]);
+      row.bytes = known(limit_words[8 * r + 5]);
+      row.cut = known(limit_words[8 * r + 6]);
+      row.most = known(limit_words[8 * r + 7]);
+
+      // The row must describe this case set and agree with the bench's reading of the limit
+      limit_rule(c, row.field, row.enable, beats, status, bytes, cut, most);
+      if (row.full_bytes != (cases[c].out_length == Unchecked ? -1 : cases[c].out_length)
+          || beats != row.beats || status != row.status || bytes != row.bytes || cut != row.cut || most != row.most)
+        fail({$sformatf("limit row %0d (case %0d, limit %0d, enable %0d) gives %0d beats, %s, %0d bytes, ", r, number,
+                        row.field, row.enable, row.beats, limit_status_name(row.status), row.bytes),
+              $sformatf("cut %0d, at most %0d, the bench reads %0d beats, %s, %0d bytes, cut %0d, at most %0d",
+                        row.cut, row.most, beats, limit_status_name(status), bytes, cut, most)});
+      limit_rows.push_back(row);
+    end
+    if (limit_rows.size() == 0 || limit_rows.size() == LimitRowsMax) begin
+      fail($sformatf("no limit rows, or no end marker, in %s/limits.hex", folder));
+      return 0;
+    end
+    return limit_rows.size();
+  endfunction
+
+  function automatic void check_limit_row(int j, int status, int bytes);
+    limit_row_t row;
+    string what;
+    row = limit_rows[jobs[j].limit_row];
+    what = $sformatf("tag %0d, case %0d with limit %0d and the enable at %0d", jobs[j].tag,
+                     cases[row.case_index].number, row.field, row.enable);
+    if (enable_options(j) != (2'b01 << row.enable) || jobs[j].field != row.field)
+      fail($sformatf("%s: ran with limit field %0d and enable options %b", what, jobs[j].field, enable_options(j)));
+    if (row.cut >= 0 && int'(jobs[j].cut) != row.cut)
+      fail($sformatf("%s: %s, the row says %s", what, choose(jobs[j].cut, "cut", "not cut"),
+                     choose(row.cut == 1, "cut", "not cut")));
+    if (row.beats >= 0 && jobs[j].beats_out != row.beats
+        && !(row.status != StatusOk && row.cut == 0 && row.full_bytes % BeatBytes == 0))
+      fail($sformatf("%s: %0d beats, the row says %0d", what, jobs[j].beats_out, row.beats));
+    if (row.last_bytes >= 0 && row.beats == jobs[j].beats_out
+        && jobs[j].out_bytes - BeatBytes * (jobs[j].beats_out - 1) != row.last_bytes)
+      fail($sformatf("%s: last beat of %0d bytes, the row says %0d", what,
+                     jobs[j].out_bytes - BeatBytes * (jobs[j].beats_out - 1), row.last_bytes));
+    if (status != row.status)
+      fail($sformatf("%s: status %s, the row says %s", what, limit_status_name(status),
+                     limit_status_name(row.status)));
+    if (row.bytes >= 0 && bytes != row.bytes)
+      fail($sformatf("%s: %0d bytes, the row says %0d", what, bytes, row.bytes));
+    if (row.most >= 0 && (bytes > row.most || jobs[j].beats_out > (row.most + BeatBytes - 1) / BeatBytes))
+      fail($sformatf("%s: %0d bytes in %0d beats, the row allows %0d bytes", what, bytes, jobs[j].beats_out,
+                     row.most));
+  endfunction
+
+  function automatic void submit_limited(int c, int limit, int row = -1);
+    submit(c);
+    jobs[job_count - 1].limit = limit;
+    jobs[job_count - 1].limit_row = row;
+  endfunction
+
   // Fair merge: while the output is saturated, an active job waits at most a bounded number of other beats
   bit fair_check;
   int fair_limit;
@@ -630,10 +919,18 @@
 
   task automatic csr_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
     int acks_before;
+    int written;
     bit acknowledged;
     acks_before = csr_acks;
     csr_start(write, address, data);
+    written = -1;
+    if (write && address == AddrCtrl) begin
+      written = control_writes.size();
+      control_writes.push_back('{req: req_cycle, ack: EdgeNever, value: data[1]});
+    end
     csr_finish(0, read_data, acknowledged);
+    if (acknowledged && written >= 0 && written < control_writes.size())
+      control_writes[written].ack = ack_cycle;
     if (acknowledged && csr_acks != acks_before + 1)
       fail($sformatf("%0d acknowledges for one access to %h", csr_acks - acks_before, address));
   endtask
@@ -841,6 +1138,7 @@
     end
     cancel_offer = 1'b1;
     tlast_order.delete();
+    control_writes.delete();
     jobs_done = 0;
     jobs_failed = 0;
     for (int s = 0; s < Slices; s++)
@@ -1569,7 +1867,7 @@
 
     // Only the defined control bits hold
     csr_write(AddrCtrl, 32'hFFFF_FFFF);
-    csr_expect(AddrCtrl, CtrlReset, "control, all ones written");
+    csr_expect(AddrCtrl, CtrlReset | CtrlLimitEnable, "control, all ones written");
     csr_write(AddrCtrl, 32'h0000_5A00);
     csr_expect(AddrCtrl, 32'h0000_5A00, "control written");
 
@@ -2132,6 +2430,460 @@
       fail($sformatf("decompression at %0.3f bytes a cycle, below 60.8", decompress_rate));
   endtask
 
+  // Runs of the output limit
+
+  // First good compression page of a page class
+  function automatic int class_page(int index);
+    int list [$];
+    void'(class_pages(index, list));
+    return list.size() > 0 ? list[0] : 0;
+  endfunction
+
+  function automatic int long_compression_frame();
+    for (int c = 0; c < case_count; c++)
+      if (cases[c].kind == 0 && cases[c].status == StatusFrame && cases[c].in_length > PageBytes)
+        return c;
+    fail("no compression frame longer than a page");
+    return 0;
+  endfunction
+
+  // Rows of the ECO vectors with the enable at ENABLE, shuffled, under gaps and short output stalls. With
+  // the enable at 1, decompression jobs of group offsets with random fields run among them.
+  task automatic limit_rows_run(bit enable);
+    int order [$];
+    int pick;
+    int r;
+    int first;
+    int offsets [$];
+
+    csr_write(AddrCtrl, CtrlReset | (enable ? CtrlLimitEnable : 32'h0));
+    set_traffic(10, 10, 30, 90, 90);
+    dout_stall_pct = 2;
+    dout_stall_max = 150;
+    foreach (limit_rows[k])
+      if (limit_rows[k].enable == enable)
+        order.push_back(k);
+    for (int i = order.size() - 1; i > 0; i--) begin
+      pick = random_below(i + 1);
+      r = order[i];
+      order[i] = order[pick];
+      order[pick] = r;
+    end
+    void'(select_cases(1 << GroupOffsets, 2'b10, offsets));
+    first = job_count;
+    foreach (order[i]) begin
+      submit_limited(limit_rows[order[i]].case_index, limit_rows[order[i]].field, order[i]);
+      if (enable && i % 8 == 3 && offsets.size() > 0)
+        submit_limited(offsets[i % offsets.size()], -1);
+    end
+    wait_done(400000);
+    for (int j = first; j < job_count; j++)
+      if (cases[jobs[j].case_index].status == StatusFrame)
+        $display("frame error case %0d with limit %0d and the enable at %0d: %0d beats, %0d bytes, %s",
+                 cases[jobs[j].case_index].number, jobs[j].field, enable, jobs[j].beats_out, jobs[j].out_bytes,
+                 choose(jobs[j].cut, "cut", "not cut"));
+    $display("limit rows with the enable at %0d: %0d jobs on %0d slices", enable, job_count - first,
+             slices_used(first, job_count - 1));
+    dout_stall_pct = 0;
+    check_counters($sformatf("limit rows with the enable at %0d", enable));
+  endtask
+
+  // One slice enabled, so that each cut job is followed by another job on its slice
+  task automatic limit_same_slice();
+    int first;
+    int random_page;
+    int zero_page;
+
+    random_page = class_page(0);
+    zero_page = class_page(ClassCount - 1);
+    set_traffic(0, 10, 0, 100, 100);
+    csr_write(AddrCtrl, 32'h0000_0801 | CtrlLimitEnable);
+    first = job_count;
+    submit_limited(random_page, 1);
+    submit_limited(long_compression_frame(), 1);
+    submit_limited(pick_case(1, 1'b0, 64, 64), 1);
+    submit_limited(zero_page, 1);
+    wait_done(60000);
+    for (int j = first; j < job_count; j++)
+      if (jobs[j].slice != 3)
+        fail($sformatf("job of tag %0d ran on slice %0d with only slice 3 enabled", jobs[j].tag, jobs[j].slice));
+    check_counters("cut jobs followed by others on one slice");
+  endtask
+
+  // dout_tready held low. First a cut job alone, whose slice finishes the page while its cut beat waits,
+  // so its completion must follow the cut beat at once. Then the cut beat taken and the output held while
+  // other slices' beats fill the output queue.
+  task automatic limit_dout_held();
+    int first;
+    int count;
+    longint latency;
+
+    csr_write(AddrCtrl, CtrlReset | CtrlLimitEnable);
+    set_traffic(0, 0, 0, 0, 100);
+    first = job_count;
+    submit_limited(class_page(0), 1);
+    wait_jobs(first, first, 0, 3000);
+    wait_cycles(1600);
+    if (jobs[first].tlast_edge >= 0 || !dout_tvalid || int'(dout_tid) != jobs[first].tag || !dout_tlast)
+      fail($sformatf("with dout_tready low, the cut beat of tag %0d is not the beat offered", jobs[first].tag));
+    dout_ready_pct = 100;
+    wait_done(5000);
+    latency = jobs[first].cmpl_edge - jobs[first].tlast_edge;
+    $display("cut job held on its cut beat: completion %0d edges after the beat", latency);
+    if (latency > CmplBound)
+      fail($sformatf("cut tag %0d: completion %0d edges after its cut beat, though its page had ended",
+                     jobs[first].tag, latency));
+
+    first = job_count;
+    submit_limited(class_page(0), 2);
+    wait_jobs(first, first, 1, 3000);
+    dout_ready_pct = 0;
+    for (count = 0; count < 8; count++)
+      submit_limited(pick_case(1, 1'b1, 64, PageBytes), 0);
+    wait_cycles(600);
+    dout_ready_pct = 100;
+    wait_done(20000);
+    check_counters("dout_tready held during a discard");
+  endtask
+
+  // cmpl_ready held low: the discard goes on, every slice keeps its compression job, cut or not, and a
+  // decompression after them waits
+  task automatic limit_cmpl_held();
+    int first;
+
+    csr_write(AddrCtrl, CtrlReset | CtrlLimitEnable);
+    set_traffic(0, 0, 0, 100, 0);
+    first = job_count;
+    for (int k = 0; k < Slices; k++)
+      submit_limited(k % 2 == 0 ? class_page(0) : class_page(ClassCount - 1), k % 2 == 0 ? 1 + k : 0);
+    submit_limited(pick_case(1, 1'b0, 64, 64), 1);
+    wait_jobs(first, first + Slices - 1, 1, 5000);
+    wait_cycles(300);
+    if (jobs[first + Slices].first_beat_edge >= 0)
+      fail("with completions held, a frame went to a slice that holds a cut job");
+    cmpl_ready_pct = 100;
+    wait_done(20000);
+    check_counters("cmpl_ready held during a discard");
+  endtask
+
+  // Jobs that end while a page cut at limit 1 is still being compressed: a compression page that started
+  // just ahead of it, and decompressions that start after its cut beat. With cmpl_ready high, their
+  // completions leave within a fixed bound of their last beats and ahead of the cut job's.
+  task automatic limit_not_held();
+    int cut_job;
+    int first;
+    longint latency;
+    longint worst;
+
+    csr_write(AddrCtrl, CtrlReset | CtrlLimitEnable);
+    set_traffic(0, 0, 0, 100, 100);
+    first = job_count;
+    submit_limited(class_page(1), 0);
+    cut_job = job_count;
+    submit_limited(class_page(0), 1);
+    wait_jobs(cut_job, cut_job, 1, 3000);
+    repeat (3) submit_limited(pick_case(1, 1'b0, 64, 64), 1);
+    submit_limited(pick_case(1, 1'b1, 64, PageBytes), 0);
+    repeat (2) submit_limited(pick_case(1, 1'b0, 64, 64), 0);
+    wait_jobs(cut_job + 1, job_count - 1, 2, 5000);
+    wait_jobs(first, first, 2, 3000);
+    if (jobs[cut_job].finished)
+      fail($sformatf("cut tag %0d completed before the jobs that end during its discard", jobs[cut_job].tag));
+    worst = 0;
+    for (int j = first; j < job_count; j++) begin
+      if (j == cut_job)
+        continue;
+      latency = jobs[j].cmpl_edge - jobs[j].tlast_edge;
+      worst = latency > worst ? latency : worst;
+      if (latency > CmplBound)
+        fail($sformatf("tag %0d completed %0d edges after its last beat, held behind cut tag %0d", jobs[j].tag,
+                       latency, jobs[cut_job].tag));
+    end
+    wait_done(5000);
+    $display("jobs ending during a discard: completions at most %0d edges after their last beats", worst);
+    $display("the cut job's completion %0d edges after its cut beat, %0d after the compression page beside it",
+             jobs[cut_job].cmpl_edge - jobs[cut_job].tlast_edge, jobs[cut_job].cmpl_edge - jobs[first].cmpl_edge);
+    check_counters("jobs ending during a discard");
+  endtask
+
+  // A CTRL write of limit_enable while jobs run. Jobs whose frames began before the write to 1 are not
+  // cut, though their fields are set, jobs whose descriptors follow its acknowledge are, and those between
+  // may go either way. The write back to 0 comes once those frames have begun and while a cut job still
+  // discards, and that job stays cut.
+  function automatic void submit_cuttable(int count);
+    for (int i = 0; i < count; i++)
+      case ((job_count + i) % 3)
+        0: submit_limited(class_page(0), 1 + i % 4);
+        1: submit_limited(class_page(1), 2);
+        default: submit_limited(pick_case(1, 1'b1, 64, PageBytes), 1);
+      endcase
+  endfunction
+
+  task automatic limit_enable_write();
+    int first;
+    int second;
+    int third;
+    int options_count [4];
+    int cut_open;
+    bit [1:0] options;
+
+    csr_write(AddrCtrl, CtrlReset);
+    set_traffic(10, 10, 0, 100, 100);
+    first = job_count;
+    submit_cuttable(6);
+    wait_jobs(first, first + 5, 0, 5000);
+    submit_cuttable(3);
+    csr_write(AddrCtrl, CtrlReset | CtrlLimitEnable);
+    second = job_count;
+    submit_cuttable(8);
+    wait_jobs(second, second + 7, 0, 5000);
+    cut_open = -1;
+    while (cut_open < 0 && open_jobs > 0 && error_count < ErrorLimit) begin
+      @(posedge eng_clk);
+      for (int j = second; j < job_count; j++)
+        if (jobs[j].cut && !jobs[j].finished)
+          cut_open = j;
+    end
+    csr_write(AddrCtrl, CtrlReset);
+    third = job_count;
+    submit_cuttable(6);
+    if (cut_open < 0 || jobs[cut_open].finished)
+      fail("no cut job was still open when the enable was written back to 0");
+    wait_done(60000);
+
+    for (int k = 0; k < 4; k++)
+      options_count[k] = 0;
+    for (int j = first; j < job_count; j++) begin
+      options = enable_options(j);
+      options_count[options]++;
+      if ((j < first + 6 || j >= third) && options != 2'b01 || j >= second && j < third && options != 2'b10)
+        fail($sformatf("tag %0d: enable options %b around the writes", jobs[j].tag, options));
+    end
+    $display("enable written while jobs run: %0d jobs saw 0, %0d saw 1, %0d either; tag %0d cut before the write of 0",
+             options_count[1], options_count[2], options_count[3], cut_open < 0 ? -1 : jobs[cut_open].tag);
+    check_counters("limit_enable written while jobs run");
+  endtask
+
+  // Engine reset in each phase of a discard: 0 before the cut beat, 1 while it is offered, 2 during the
+  // discard, 3 with the completion waiting. The cut job gets no completion and no beat after the reset,
+  // CTRL is back at its reset value, and the first descriptor after it is not cut though its field is set.
+  task automatic limit_reset(int phase);
+    int cut_job;
+    int after;
+    string phases [4];
+
+    phases = '{"before the cut beat", "with the cut beat offered", "during the discard",
+               "with the completion waiting"};
+
+    // With completions held, the completion of an earlier job would wait ahead of the cut job's
+    if (phase == 3)
+      wait_done(20000);
+    csr_write(AddrCtrl, CtrlReset | CtrlLimitEnable);
+    set_traffic(0, 0, 0, phase == 1 ? 0 : 100, phase == 3 ? 0 : 100);
+    cut_job = job_count;
+    submit_limited(class_page(0), phase == 0 ? 40 : 1);
+    case (phase)
+      0: while (jobs[cut_job].beats_out < 5 && cycle < cycle_limit)
+           @(posedge eng_clk);
+      1: begin
+        while (!(dout_tvalid && int'(dout_tid) == jobs[cut_job].tag) && cycle < cycle_limit)
+          @(posedge eng_clk);
+        wait_cycles(20);
+      end
+      2: begin
+        wait_jobs(cut_job, cut_job, 1, 3000);
+        wait_cycles(300);
+      end
+      default: begin
+        while (!(cmpl_valid && int'(cmpl_data[7:0]) == jobs[cut_job].tag) && cycle < cycle_limit)
+          @(posedge eng_clk);
+        wait_cycles(10);
+      end
+    endcase
+    if (jobs[cut_job].finished || (phase < 2) != (jobs[cut_job].tlast_edge < 0))
+      fail($sformatf("engine reset %s: the cut job is not in that phase", phases[phase]));
+    $display("engine reset %s of tag %0d, %0d beats out", phases[phase], jobs[cut_job].tag, jobs[cut_job].beats_out);
+    eng_reset(EngResetCycles, 0.2 + 0.2 * real'(phase));
+    set_traffic(0, 0, 0, 100, 100);
+    csr_expect(AddrCtrl, CtrlReset, $sformatf("control after an engine reset %s", phases[phase]));
+
+    // Two beats out show that the job was not cut at 1. The next phase's reset may then take it.
+    after = job_count;
+    submit_limited(class_page(1), 1);
+    while (jobs[after].beats_out < 2 && !jobs[after].finished && cycle < cycle_limit && error_count < ErrorLimit)
+      @(posedge eng_clk);
+  endtask
+
+  task automatic run_limit();
+    int first;
+    int reset_phases [4];
+
+    if (load_limit_rows(limit_folder) == 0)
+      return;
+    $display("%0d limit rows from %s", limit_rows.size(), limit_folder);
+    reset_phases = '{1, 0, 2, 3};
+    default_limit = 0;
+    cuts_seen = 0;
+    frame_error_cuts = 0;
+
+    csr_expect(AddrId, IdValue, "identity");
+    csr_write(AddrCtrl, CtrlLimitEnable);
+    csr_expect(AddrCtrl, CtrlLimitEnable, "control, limit enable alone");
+    csr_write(AddrCtrl, CtrlReset | CtrlLimitEnable);
+    csr_expect(AddrCtrl, CtrlReset | CtrlLimitEnable, "control with the limit enabled");
+
+    limit_rows_run(1'b1);
+    $display("cycle %0d: rows with the enable at 1 done", cycle);
+    limit_rows_run(1'b0);
+    $display("cycle %0d: rows with the enable at 0 done", cycle);
+    limit_same_slice();
+    $display("cycle %0d: jobs after cut jobs on one slice done", cycle);
+    limit_dout_held();
+    $display("cycle %0d: dout_tready held done", cycle);
+    limit_cmpl_held();
+    $display("cycle %0d: cmpl_ready held done", cycle);
+    limit_not_held();
+    $display("cycle %0d: jobs ending during a discard done", cycle);
+    limit_enable_write();
+    $display("cycle %0d: enable written in traffic done", cycle);
+
+    // The reset with the cut beat offered comes first, because it holds dout_tready low and no other
+    // beat may wait ahead of the cut beat
+    foreach (reset_phases[k])
+      limit_reset(reset_phases[k]);
+
+    // The job after the last reset runs on while the enable is written again, and the next job is cut
+    first = job_count;
+    csr_write(AddrCtrl, CtrlReset | CtrlLimitEnable);
+    submit_limited(class_page(1), 1);
+    wait_done(20000);
+    if (!jobs[first].cut)
+      fail("no cut once the enable was written again after the resets");
+    check_counters("limit");
+    csr_write(AddrCtrl, CtrlReset);
+
+    $display("limit: %0d cut jobs, %0d of them frame errors", cuts_seen, frame_error_cuts);
+    if (frame_error_cuts == 0)
+      fail("no compression frame of the wrong length was cut");
+  endtask
+
+  // Decompression rate of a slice kept busy, times the slices. A pair is two consecutive decompression jobs
+  // of one slice where the later frame began before the earlier job's last beat, and it takes the cycles
+  // between their last beats. The pairs of all slices are pooled, since a slice that holds a cut page has
+  // fewer of them.
+  function automatic real busy_decompress_rate(int first, int last);
+    longint cycles;
+    int pairs;
+    int previous [Slices];
+    int s;
+    cycles = 0;
+    pairs = 0;
+    for (int k = 0; k < Slices; k++)
+      previous[k] = -1;
+    for (int j = first; j <= last; j++) begin
+      if (!jobs[j].finished)
+        continue;
+      s = jobs[j].slice;
+      if (jobs[j].op == 1 && previous[s] >= 0 && jobs[previous[s]].op == 1
+          && jobs[j].first_beat_edge < jobs[previous[s]].tlast_edge) begin
+        cycles += jobs[j].tlast_edge - jobs[previous[s]].tlast_edge;
+        pairs++;
+      end
+      previous[s] = j;
+    end
+    return cycles > 0 ? real'(Slices) * real'(PageBytes) * real'(pairs) / real'(cycles) : 0.0;
+  endfunction
+
+  // Every eighth job from FIRST on gets a limit, 16 where its frame has more than 16 beats and 1 otherwise,
+  // taking turns where both would cut
+  int cut_turn;
+
+  function automatic void cut_every_eighth(int first);
+    int whole;
+    for (int j = first; j < job_count; j++)
+      if ((j - first) % 8 == 7) begin
+        whole = whole_beats(jobs[j].case_index);
+        jobs[j].limit = (whole > 16 && cut_turn % 2 == 1) ? 16 : 1;
+        cut_turn++;
+      end
+  endfunction
+
+  // The workload with the enable at 1 and one limited job in every eight dispatches. In the decompression
+  // part every eighth job is a random page cut at 1 or 16.
+  task automatic run_limit_workload();
+    int first;
+    int last;
+    int list [$];
+    int case_of [$];
+    longint cycles_of [$];
+    longint last_done [Slices];
+    int s;
+    int cut_pages;
+    real lowest_rate;
+    real decompress_rate;
+
+    check_classes();
+    csr_write(AddrCtrl, CtrlReset | CtrlLimitEnable);
+    default_limit = 0;
+    cut_turn = 0;
+    cuts_seen = 0;
+    set_traffic(0, 0, 0, 100, 100);
+    first = job_count;
+    submit_spread(1 << GroupWorkCompress, 2'b01, 4);
+    last = job_count - 1;
+    for (int k = 0; k < ClassCount; k++)
+      if (class_pages(k, list) > 0)
+        for (int i = 0; i < Slices; i++)
+          submit(list[i % list.size()]);
+    cut_every_eighth(first);
+    wait_done(400000);
+    cut_pages = cuts_seen;
+
+    for (int k = 0; k < Slices; k++)
+      last_done[k] = -1;
+    for (int j = first; j < job_count; j++) begin
+      if (!jobs[j].finished)
+        continue;
+      s = jobs[j].slice;
+      if (j > last && last_done[s] >= 0) begin
+        case_of.push_back(jobs[j].case_index);
+        cycles_of.push_back(jobs[j].cmpl_edge - last_done[s]);
+      end
+      last_done[s] = jobs[j].cmpl_edge;
+    end
+    lowest_rate = class_rates(case_of, cycles_of, Slices);
+
+    first = job_count;
+    void'(select_cases(1 << GroupWorkDecompress, 2'b10, list));
+    for (int i = 0; i < 6 * Slices; i++) begin
+      if (i % 8 == 7) begin
+        submit_limited(class_page(0), cut_turn % 2 == 1 ? 16 : 1);
+        cut_turn++;
+      end
+      submit(list[i % list.size()]);
+    end
+    wait_done(200000);
+    decompress_rate = busy_decompress_rate(first, job_count - 1);
+
+    first = job_count;
+    submit_group(1 << GroupTopMixed, 2'b11, 1'b1, 1000);
+    cut_every_eighth(first);
+    wait_done(200000);
+    check_counters("limit workload");
+    csr_write(AddrCtrl, CtrlReset);
+
+    $display("limit workload: %0d cut jobs, %0d of them among the compression pages", cuts_seen, cut_pages);
+    $display("FIGURE limit_compress_bytes_per_cycle %0.3f", lowest_rate);
+    $display("FIGURE limit_decompress_bytes_per_cycle %0.3f", decompress_rate);
+    if (cut_pages < 8)
+      fail($sformatf("only %0d compression pages were cut", cut_pages));
+    if (lowest_rate < 0.9 * Slices * `LZE_HASH_LANES)
+      fail($sformatf("compression beside cut pages at %0.3f bytes a cycle on its slowest class, below 0.9 x %0d x %0d",
+                     lowest_rate, Slices, `LZE_HASH_LANES));
+    if (decompress_rate < 60.8)
+      fail($sformatf("decompression beside cut pages at %0.3f bytes a cycle, below 60.8", decompress_rate));
+  endtask
+
   task automatic finish_run();
     if (error_count == 0)
       $display("BENCH PASS");
@@ -2198,6 +2950,7 @@
     desc_hold_until = 0;
     din_hold_until = 0;
     frames_early = 1'b0;
+    default_limit = -1;
     for (int s = 0; s < Slices; s++)
       slice_jobs[s] = 0;
     set_traffic(0, 0, 0, 100, 100);
@@ -2207,6 +2960,8 @@
       test_name = "basic";
     if (!$value$plusargs("cases=%s", case_folder))
       case_folder = "tests/cases";
+    if (!$value$plusargs("limits=%s", limit_folder))
+      limit_folder = "tests/cases/eco1";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
@@ -2256,6 +3011,10 @@
         run_mixed();
       "workload":
         run_workload();
+      "limit":
+        run_limit();
+      "limit_workload":
+        run_limit_workload();
       default:
         fail($sformatf("unknown test %s", test_name));
     endcase
