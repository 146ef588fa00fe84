ECO 1 of the four-lane top: output limit, RTL

The dispatch takes descriptor bits 23:16 into its input register and keeps a seven-bit limit with
each queued descriptor, 0 for a field of 128 or more. The new bits stand above the released ones in
both registers, so that the released bits keep their places. A compression job dispatched while CTRL bit 1
(limit_enable, reset 0) is set passes its limit on with its command, and every other job passes 0.
ID reads version 2 (0x4C5A0204).

The limit runs east on a seven-bit bus with the same number of stages to each column as the command
itself, one stage near the west edge and one beside each column. Each beat assembler loads a
seven-bit count of the beats left with its command's limit and counts it down, to 0 and no further,
as beats close. A limit of 0 therefore never cuts. When a full buffer closes with the count at 1 and
the next word has bytes, that beat goes out as the job's last with a cut bit, and the job's later
words are taken as before and written into the open buffer, which does not close again, up to and
including the job's last word. Taking a word and the byte enables are as released.

The cut bit rides above the released bits of the conveyor and the output queue. The acceptance of a
cut beat does not end its job. The data collection keeps a wait flag for the cut job's slice until
the slice's done_ record is at the completion queue, and then puts the job's end into the released
end register, lowest slice first. A record counts from the cycle in which it arrives: the wait
flags and that cycle's records, which come from every column, are registered as ready flags, and
the end is chosen from those a cycle later, when the record is present. An uncut job's last beat
accepted in the cycle of a cut end has its end held for one cycle, and no cut end goes while one
is held, so dout_tready reaches only the end register's valid bit and the hold flag. The
completion queue's order queue keeps its released logic. The acceptance of
a cut beat is registered before its slice is decoded, also to keep dout_tready's path short. The
completion queue marks the slice as cut from the flag until the record leaves for the staging
register, which keeps the mark, and the record then takes status 6, unless the slice reported an
error, and 64 x limit bytes on its way from the staging register to the port register.

diff -ruN a/rtl/lze_cmpl_queue.v b/rtl/lze_cmpl_queue.v
--- a/rtl/lze_cmpl_queue.v
+++ b/rtl/lze_cmpl_queue.v
@@ -1,6 +1,9 @@
 // Completion queue. done_ records wait per slice until their job's dout_tlast beat has been
 // accepted, and completions leave in the order of those beats, which a queue of slice
-// numbers keeps. Each slice holds at most two jobs, so two records per slice are enough.
+// numbers keeps. Each slice holds at most two jobs, so two records per slice are enough. The
+// end of a job cut to its output limit comes from the data collection like any other, once
+// its record is here, and its record leaves with status 6, unless its slice reported an
+// error, and with its limit's bytes.
 
 module lze_cmpl_queue (
   input         clk,
@@ -16,8 +19,13 @@
   input  [2:0]  issue_slice,
   input         issue_op,
 
+  input  [7:0]  cmd_valid,
+  input  [6:0]  cmd_limit,
+
   input         tlast_valid,
   input  [2:0]  tlast_slice,
+  input  [7:0]  cut_wait,
+  output [7:0]  record_present,
 
   output [63:0] cmpl_data,
   output        cmpl_valid,
@@ -38,7 +46,6 @@
   reg [1:0]  records_held [0:7];
 
   wire [7:0] release_slice;
-  wire [7:0] record_present;
 
   genvar s;
   generate
@@ -90,6 +97,34 @@
     end
   endgenerate
 
+  // Cut jobs. A compression job is alone on its slice, so the record present after its cut
+  // beat is its own. The slice takes no new command before that completion has been accepted,
+  // so the limit kept from the command is still the job's when the record leaves. Limits are
+  // held as the complement, which the command register's inverted outputs give.
+
+  reg [6:0] limit_n [0:7];
+  reg [7:0] cut_record;
+
+  genvar c;
+  generate
+    for (c = 0; c < 8; c = c + 1) begin : g_limit
+      always @(posedge clk) begin
+        if (cmd_valid[c]) begin
+          limit_n[c] <= ~cmd_limit;
+        end
+      end
+    end
+  endgenerate
+
+  // Set while the cut end waits in the data collection, held until the record leaves
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      cut_record <= 8'd0;
+    end else begin
+      cut_record <= (cut_record | cut_wait) & ~release_slice;
+    end
+  end
+
   // Order of accepted dout_tlast beats
 
   reg [2:0] order [0:15];
@@ -165,13 +200,23 @@
     end
   end
 
+  // A cut job's record takes status 6 and its limit's bytes on its way from the staging register
+  // to the port register. The staging register keeps the cut bit, and its slice still holds the
+  // job, so the slice's limit is still the job's.
+  reg out_cut;
+
+  wire [2:0]  out_record_status = out_record[15:13];
+  wire [2:0]  cut_status = (out_record_status == 3'd0) ? 3'd6 : out_record_status;
+  wire [24:0] cut_patched = {out_record[24:16], cut_status, ~limit_n[out_slice], 6'd0};
+
   always @(posedge clk) begin
     if (order_pop) begin
       out_record <= record0[order_head];
       out_slice  <= order_head;
+      out_cut    <= cut_record[order_head];
     end
     if (port_load) begin
-      port_record <= out_record;
+      port_record <= out_cut ? cut_patched : out_record;
       port_slice  <= out_slice;
     end
   end
diff -ruN a/rtl/lze_csr.v b/rtl/lze_csr.v
--- a/rtl/lze_csr.v
+++ b/rtl/lze_csr.v
@@ -13,6 +13,7 @@
   output [31:0] access_rdata,
 
   output        dispatch_enable,
+  output        limit_enable,
   output [7:0]  slice_enable,
 
   input  [7:0]  slice_busy,
@@ -30,9 +31,10 @@
   localparam [11:0] ADDR_JOBS_FAILED = 12'h014;
 
   localparam [3:0]  HASH_LANES = `LZE_HASH_LANES;
-  localparam [31:0] ID_VALUE = {16'h4C5A, 8'h01, 4'h0, HASH_LANES};
+  localparam [31:0] ID_VALUE = {16'h4C5A, 8'h02, 4'h0, HASH_LANES};
 
   reg        dispatch_enable_q;
+  reg        limit_enable_q;
   reg [7:0]  slice_enable_q;
   reg [31:0] jobs_done;
   reg [31:0] jobs_failed;
@@ -42,12 +44,14 @@
   always @(posedge clk) begin
     if (!rst_n) begin
       dispatch_enable_q <= 1'b1;
+      limit_enable_q    <= 1'b0;
       slice_enable_q    <= 8'hFF;
       jobs_done         <= 32'd0;
       jobs_failed       <= 32'd0;
     end else begin
       if (ctrl_write) begin
         dispatch_enable_q <= access_wdata[0];
+        limit_enable_q    <= access_wdata[1];
         slice_enable_q    <= access_wdata[15:8];
       end
       if (count_done) begin
@@ -60,6 +64,7 @@
   end
 
   assign dispatch_enable = dispatch_enable_q;
+  assign limit_enable = limit_enable_q;
   assign slice_enable = slice_enable_q;
 
   // Read data
@@ -69,7 +74,7 @@
   always @(*) begin
     case (access_addr)
       ADDR_ID:          rdata = ID_VALUE;
-      ADDR_CTRL:        rdata = {16'd0, slice_enable_q, 7'd0, dispatch_enable_q};
+      ADDR_CTRL:        rdata = {16'd0, slice_enable_q, 6'd0, limit_enable_q, dispatch_enable_q};
       ADDR_STATUS:      rdata = {14'd0, cmpl_queue_empty, desc_queue_empty, slice_ready, slice_busy};
       ADDR_JOBS_DONE:   rdata = jobs_done;
       ADDR_JOBS_FAILED: rdata = jobs_failed;
@@ -80,6 +85,6 @@
   assign access_rdata = rdata;
 
   // Other write data bits are reserved
-  wire unused_wdata = &{1'b0, access_wdata[31:16], access_wdata[7:1]};
+  wire unused_wdata = &{1'b0, access_wdata[31:16], access_wdata[7:2]};
 
 endmodule
diff -ruN a/rtl/lze_data_collect.v b/rtl/lze_data_collect.v
--- a/rtl/lze_data_collect.v
+++ b/rtl/lze_data_collect.v
@@ -4,7 +4,10 @@
 // slot in eight and a beat is only ever placed into an empty slot of its own slice. The
 // conveyor stops as a whole when the output queue at the west edge could overflow; the stop
 // takes effect three cycles after it is decided, and the queue keeps room for the beats
-// already on their way.
+// already on their way. The last beat of a job cut to its output limit carries a cut bit.
+// Such a job ends only once its cut beat has been accepted and its slice's done_ record has
+// reached the completion queue. Its end then goes into the end register, and an uncut job's
+// end accepted in the same cycle waits one cycle.
 
 module lze_data_collect #(
   parameter WORDS = 8,
@@ -27,6 +30,7 @@
   input  [7:0]    slice_idle,
   input  [7:0]    cmd_valid,
   input  [63:0]   cmd_tag,
+  input  [55:0]   cmd_limit,
 
   output [511:0]  dout_tdata,
   output [63:0]   dout_tkeep,
@@ -35,11 +39,15 @@
   output          dout_tvalid,
   input           dout_tready,
 
+  input  [7:0]    done_valid,
+  input  [7:0]    record_present,
   output          tlast_valid,
-  output [2:0]    tlast_slice
+  output [2:0]    tlast_slice,
+  output [7:0]    cut_wait
 );
 
-  localparam ENTRY = 531;
+  // Beat data and fields, with the cut bit above them, so that the other bits keep their places
+  localparam ENTRY = 532;
   localparam OUT_POINTER = $clog2(OUT_DEPTH);
 
   // Conveyor advance, decided at the west edge and applied at every stage three cycles later.
@@ -72,12 +80,14 @@
   wire [511:0] beat_data0 [0:7];
   wire [511:0] beat_data1 [0:7];
   wire [18:0]  beat_fields [0:7];
+  wire [7:0]   beat_cut;
 
   genvar s;
   generate
     for (s = 0; s < 8; s = s + 1) begin : g_slice
       wire [6:0]   count;
       wire         last;
+      wire         cut;
       wire [7:0]   tag;
 
       lze_top_assembler #(.WORDS(WORDS)) u_assembler (
@@ -93,6 +103,7 @@
         .slice_idle (slice_idle[s]),
         .cmd_valid  (cmd_valid[s]),
         .cmd_tag    (cmd_tag[8*s +: 8]),
+        .cmd_limit  (cmd_limit[7*s +: 7]),
         .beat_ready (beat_ready[s]),
         .send       (send[s]),
         .beat_select(beat_select[s]),
@@ -100,12 +111,14 @@
         .beat_data1 (beat_data1[s]),
         .beat_count (count),
         .beat_last  (last),
+        .beat_cut   (cut),
         .beat_tag   (tag)
       );
 
       localparam [2:0] SLICE = s;
 
       assign beat_fields[s] = {count, last, tag, SLICE};
+      assign beat_cut[s] = cut;
     end
   endgenerate
 
@@ -152,8 +165,8 @@
         inserted = {ENTRY{1'b0}};
         for (m = 0; m < 8; m = m + 1) begin
           inserted = inserted |
-                     ({ENTRY{insert[k][m] && !beat_select[m]}} & {beat_data0[m], beat_fields[m]}) |
-                     ({ENTRY{insert[k][m] && beat_select[m]}} & {beat_data1[m], beat_fields[m]});
+                     ({ENTRY{insert[k][m] && !beat_select[m]}} & {beat_cut[m], beat_data0[m], beat_fields[m]}) |
+                     ({ENTRY{insert[k][m] && beat_select[m]}} & {beat_cut[m], beat_data1[m], beat_fields[m]});
         end
       end
 
@@ -314,22 +327,70 @@
     end
   endgenerate
 
+  // Job ends
+
+  wire       head_cut = head[531];
+  wire       last_accepted = out_pop && dout_tlast && !head_cut;
+
+  // A cut beat's acceptance is registered first, which keeps the decode of its slice off the
+  // path from dout_tready
+  reg       cut_taken_q;
+  reg [2:0] cut_taken_slice_q;
+  reg [7:0] cut_wait_q;
+
+  wire [7:0] cut_accepted = cut_taken_q ? (8'd1 << cut_taken_slice_q) : 8'd0;
+
+  // A record counts from the cycle in which it arrives, and the ready flags register that
+  // cycle's flags and records, which come from every column. A waiting cut end goes before an
+  // uncut last beat accepted in the same cycle, whose end is held for one cycle, so that
+  // dout_tready does not reach the choice.
+  reg        end_held_q;
+  reg  [7:0] cut_ready_q;
+
+  wire [7:0] cut_first = cut_ready_q & (~cut_ready_q + 8'd1);
+  wire       cut_end = !end_held_q && (cut_ready_q != 8'd0);
+  wire [7:0] cut_wait_next = (cut_wait_q | cut_accepted) & ~(cut_end ? cut_first : 8'd0);
+
+  reg [2:0] cut_slice;
+
+  integer slice;
+  always @(*) begin
+    cut_slice = 3'd0;
+    for (slice = 0; slice < 8; slice = slice + 1) begin
+      if (cut_first[slice]) begin
+        cut_slice = slice[2:0];
+      end
+    end
+  end
+
+  // A held end goes first, then a waiting cut end. cut_taken_slice_q holds the head's slice of
+  // the cycle before, which is also the held end's slice.
   reg       tlast_valid_q;
   reg [2:0] tlast_slice_q;
 
   always @(posedge clk) begin
     if (!rst_n) begin
       tlast_valid_q <= 1'b0;
+      end_held_q    <= 1'b0;
+      cut_taken_q   <= 1'b0;
+      cut_wait_q    <= 8'd0;
+      cut_ready_q   <= 8'd0;
     end else begin
-      tlast_valid_q <= out_pop && dout_tlast;
+      tlast_valid_q <= last_accepted || cut_end || end_held_q;
+      end_held_q    <= last_accepted && (cut_end || end_held_q);
+      cut_taken_q   <= out_pop && dout_tlast && head_cut;
+      cut_wait_q    <= cut_wait_next;
+      cut_ready_q   <= cut_wait_next & (record_present | done_valid);
     end
   end
 
   always @(posedge clk) begin
-    tlast_slice_q <= head[2:0];
+    tlast_slice_q     <= cut_end ? cut_slice : end_held_q ? cut_taken_slice_q : head[2:0];
+    cut_taken_slice_q <= head[2:0];
   end
 
   assign tlast_valid = tlast_valid_q;
   assign tlast_slice = tlast_slice_q;
+  assign cut_wait = cut_wait_q;
 
 endmodule
diff -ruN a/rtl/lze_desc_dispatch.v b/rtl/lze_desc_dispatch.v
--- a/rtl/lze_desc_dispatch.v
+++ b/rtl/lze_desc_dispatch.v
@@ -2,7 +2,8 @@
 // slice per cycle: an enabled, ready slice with a command credit, preferring idle slices,
 // and for a decompression also a slice whose only job is a decompression. Among equal
 // candidates the first at or after a rotating pointer wins. A job counts against its slice
-// from dispatch until its completion is accepted on cmpl_.
+// from dispatch until its completion is accepted on cmpl_. A compression job dispatched with
+// the limit enabled passes its output limit on with its command.
 
 module lze_desc_dispatch (
   input            clk,
@@ -14,6 +15,7 @@
   output           desc_ready,
 
   input            dispatch_enable,
+  input            limit_enable,
   input  [7:0]     slice_enable,
 
   input  [7:0]     cmd_credit,
@@ -23,6 +25,7 @@
   output [7:0]     cmd_valid,
   output           cmd_op,
   output [7:0]     cmd_tag,
+  output [6:0]     cmd_limit,
 
   output           route_valid,
   output [2:0]     route_slice,
@@ -37,27 +40,31 @@
   // Input register at the west edge: an accepted descriptor waits there one cycle, so that
   // the desc_ pins drive only flops next to them
 
-  reg       in_valid;
-  reg [8:0] in_desc;
+  reg        in_valid;
+  reg [16:0] in_desc;
 
   // Reserved descriptor bits are ignored
-  wire unused_desc = &{1'b0, desc_data[127:16], desc_data[7:1]};
+  wire unused_desc = &{1'b0, desc_data[127:24], desc_data[7:1]};
 
   // Descriptor queue
 
-  reg [8:0] queue [0:3];
-  reg [1:0] queue_rd;
-  reg [1:0] queue_wr;
-  reg [2:0] queue_count;
-  reg       ready_q;
+  reg [15:0] queue [0:3];
+  reg [1:0]  queue_rd;
+  reg [1:0]  queue_wr;
+  reg [2:0]  queue_count;
+  reg        ready_q;
 
   wire       accept = desc_valid && desc_ready;
   wire       push = in_valid;
   wire       pop;
   wire       head_valid = (queue_count != 3'd0);
   wire [7:0] head_tag = queue[queue_rd][7:0];
+  wire [6:0] head_limit = queue[queue_rd][15:9];
   reg        head_op;
 
+  // A limit of 128 or more is queued as 0, since no page needs that many beats
+  wire [6:0] in_limit = in_desc[16] ? 7'd0 : in_desc[15:9];
+
   assign desc_ready = ready_q && port_enable;
 
   always @(posedge clk) begin
@@ -70,13 +77,13 @@
 
   always @(posedge clk) begin
     if (accept) begin
-      in_desc <= {desc_data[0], desc_data[15:8]};
+      in_desc <= {desc_data[23:16], desc_data[0], desc_data[15:8]};
     end
   end
 
   always @(posedge clk) begin
     if (push) begin
-      queue[queue_wr] <= in_desc;
+      queue[queue_wr] <= {in_limit, in_desc[8:0]};
     end
   end
 
@@ -230,6 +237,7 @@
   reg [7:0] cmd_valid_q;
   reg       cmd_op_q;
   reg [7:0] cmd_tag_q;
+  reg [6:0] cmd_limit_q;
 
   always @(posedge clk) begin
     if (!rst_n) begin
@@ -241,14 +249,16 @@
 
   always @(posedge clk) begin
     if (pop) begin
-      cmd_op_q  <= head_op;
-      cmd_tag_q <= head_tag;
+      cmd_op_q    <= head_op;
+      cmd_tag_q   <= head_tag;
+      cmd_limit_q <= (limit_enable && !head_op) ? head_limit : 7'd0;
     end
   end
 
   assign cmd_valid = cmd_valid_q;
   assign cmd_op = cmd_op_q;
   assign cmd_tag = cmd_tag_q;
+  assign cmd_limit = cmd_limit_q;
 
   assign route_valid = pop;
   assign route_slice = pick_index;
diff -ruN a/rtl/lze_top.v b/rtl/lze_top.v
--- a/rtl/lze_top.v
+++ b/rtl/lze_top.v
@@ -77,6 +77,7 @@
   wire [31:0] access_wdata;
   wire [31:0] access_rdata;
   wire        dispatch_enable;
+  wire        limit_enable;
   wire [7:0]  slice_enable;
   wire [7:0]  slice_busy;
   wire [7:0]  slice_ready;
@@ -112,6 +113,7 @@
     .access_wdata     (access_wdata),
     .access_rdata     (access_rdata),
     .dispatch_enable  (dispatch_enable),
+    .limit_enable     (limit_enable),
     .slice_enable     (slice_enable),
     .slice_busy       (slice_busy),
     .slice_ready      (slice_ready),
@@ -126,6 +128,7 @@
   wire [7:0] cmd_valid_west;
   wire       cmd_op_west;
   wire [7:0] cmd_tag_west;
+  wire [6:0] cmd_limit_west;
   wire [7:0] cmd_credit_west;
   wire [7:0] done_idle_west;
   wire [7:0] job_end;
@@ -142,6 +145,7 @@
     .desc_valid      (desc_valid),
     .desc_ready      (desc_ready),
     .dispatch_enable (dispatch_enable),
+    .limit_enable    (limit_enable),
     .slice_enable    (slice_enable),
     .cmd_credit      (cmd_credit_west),
     .slice_idle      (done_idle_west),
@@ -149,6 +153,7 @@
     .cmd_valid       (cmd_valid_west),
     .cmd_op          (cmd_op_west),
     .cmd_tag         (cmd_tag_west),
+    .cmd_limit       (cmd_limit_west),
     .route_valid     (route_valid),
     .route_slice     (route_slice),
     .route_op        (route_op),
@@ -158,6 +163,46 @@
     .queue_empty     (desc_queue_empty)
   );
 
+  // Limit bus. The limit of the command in flight runs east with the same number of stages
+  // to each column as the command itself, so an assembler finds its command's limit on its
+  // column's stage as the command arrives. The stage near the west edge feeds columns 0 to 2,
+  // and a column with one stage more takes the limit from the column west of it. Like the
+  // channel stages, the stages hold the limit and its complement in turn.
+
+  reg [6:0]            limit_west_n;
+  wire [7*COLUMNS-1:0] limit_column;
+
+  always @(posedge eng_clk) begin
+    limit_west_n <= ~cmd_limit_west;
+  end
+
+  genvar c;
+  generate
+    for (c = 0; c < COLUMNS; c = c + 1) begin : g_limit
+      localparam [2:0] STAGES = COLUMN_STAGES[3*c +: 3];
+      wire [6:0] source;
+      reg [6:0]  stage;
+
+      if (STAGES == 3'd2) begin : g_near
+        assign source = ~limit_west_n;
+      end else begin : g_far
+        assign source = limit_column[7*(c-1) +: 7];
+      end
+
+      if (STAGES[0]) begin : g_complement
+        always @(posedge eng_clk) begin
+          stage <= ~source;
+        end
+        assign limit_column[7*c +: 7] = ~stage;
+      end else begin : g_true
+        always @(posedge eng_clk) begin
+          stage <= source;
+        end
+        assign limit_column[7*c +: 7] = stage;
+      end
+    end
+  endgenerate
+
   // Distribution
 
   wire [7:0]             in_credit_west;
@@ -198,6 +243,7 @@
   wire [7:0]   out_credit_near;
   wire [7:0]   cmd_valid_near;
   wire [63:0]  cmd_tag_near;
+  wire [55:0]  cmd_limit_near;
   wire [7:0]   done_valid_west;
   wire [63:0]  done_tag_west;
   wire [23:0]  done_status_west;
@@ -264,6 +310,7 @@
       );
 
       assign in_credit_near[s] = in_credit;
+      assign cmd_limit_near[7*s +: 7] = limit_column[7*COLUMN +: 7];
 
       lze_slice u_slice (
         .eng_clk     (eng_clk),
@@ -299,53 +346,63 @@
 
   wire       tlast_valid;
   wire [2:0] tlast_slice;
+  wire [7:0] cut_wait;
+  wire [7:0] record_present;
 
   lze_data_collect #(.STAGES(COLUMNS), .SLICE_STAGE(SLICE_COLUMN)) u_data_collect (
-    .clk         (eng_clk),
-    .rst_n       (rst_n),
-    .scan_en     (scan_en),
-    .port_enable (eng_rst_sync_n),
-    .word_valid  (word_valid),
-    .word_data   (word_data),
-    .word_start  (word_start),
-    .word_count  (word_count),
-    .word_last   (word_last),
-    .out_credit  (out_credit_near),
-    .slice_idle  (done_idle_west),
-    .cmd_valid   (cmd_valid_near),
-    .cmd_tag     (cmd_tag_near),
-    .dout_tdata  (dout_tdata),
-    .dout_tkeep  (dout_tkeep),
-    .dout_tlast  (dout_tlast),
-    .dout_tid    (dout_tid),
-    .dout_tvalid (dout_tvalid),
-    .dout_tready (dout_tready),
-    .tlast_valid (tlast_valid),
-    .tlast_slice (tlast_slice)
+    .clk            (eng_clk),
+    .rst_n          (rst_n),
+    .scan_en        (scan_en),
+    .port_enable    (eng_rst_sync_n),
+    .word_valid     (word_valid),
+    .word_data      (word_data),
+    .word_start     (word_start),
+    .word_count     (word_count),
+    .word_last      (word_last),
+    .out_credit     (out_credit_near),
+    .slice_idle     (done_idle_west),
+    .cmd_valid      (cmd_valid_near),
+    .cmd_tag        (cmd_tag_near),
+    .cmd_limit      (cmd_limit_near),
+    .dout_tdata     (dout_tdata),
+    .dout_tkeep     (dout_tkeep),
+    .dout_tlast     (dout_tlast),
+    .dout_tid       (dout_tid),
+    .dout_tvalid    (dout_tvalid),
+    .dout_tready    (dout_tready),
+    .done_valid     (done_valid_west),
+    .record_present (record_present),
+    .tlast_valid    (tlast_valid),
+    .tlast_slice    (tlast_slice),
+    .cut_wait       (cut_wait)
   );
 
   // Completions
 
   lze_cmpl_queue u_cmpl_queue (
-    .clk          (eng_clk),
-    .rst_n        (rst_n),
-    .port_enable  (eng_rst_sync_n),
-    .done_valid   (done_valid_west),
-    .done_tag     (done_tag_west),
-    .done_status  (done_status_west),
-    .done_bytes   (done_bytes_west),
-    .issue_valid  (route_valid),
-    .issue_slice  (route_slice),
-    .issue_op     (route_op),
-    .tlast_valid  (tlast_valid),
-    .tlast_slice  (tlast_slice),
-    .cmpl_data    (cmpl_data),
-    .cmpl_valid   (cmpl_valid),
-    .cmpl_ready   (cmpl_ready),
-    .job_end      (job_end),
-    .count_done   (count_done),
-    .count_failed (count_failed),
-    .queue_empty  (cmpl_queue_empty)
+    .clk            (eng_clk),
+    .rst_n          (rst_n),
+    .port_enable    (eng_rst_sync_n),
+    .done_valid     (done_valid_west),
+    .done_tag       (done_tag_west),
+    .done_status    (done_status_west),
+    .done_bytes     (done_bytes_west),
+    .issue_valid    (route_valid),
+    .issue_slice    (route_slice),
+    .issue_op       (route_op),
+    .cmd_valid      (cmd_valid_west),
+    .cmd_limit      (cmd_limit_west),
+    .tlast_valid    (tlast_valid),
+    .tlast_slice    (tlast_slice),
+    .cut_wait       (cut_wait),
+    .record_present (record_present),
+    .cmpl_data      (cmpl_data),
+    .cmpl_valid     (cmpl_valid),
+    .cmpl_ready     (cmpl_ready),
+    .job_end        (job_end),
+    .count_done     (count_done),
+    .count_failed   (count_failed),
+    .queue_empty    (cmpl_queue_empty)
   );
 
   // Top chains 32 to 35 are stitched after synthesis
diff -ruN a/rtl/lze_top_assembler.v b/rtl/lze_top_assembler.v
--- a/rtl/lze_top_assembler.v
+++ b/rtl/lze_top_assembler.v
@@ -4,7 +4,10 @@
 // or once it holds 64 bytes and the next word is seen, and waits there for the merge to take
 // it while the other buffer fills. A credit goes back for every word that leaves the head
 // for a buffer; the first go out once the slice reports idle. The head and the queue hold
-// the words of every credit, so the queue has one entry less than there are credits.
+// the words of every credit, so the queue has one entry less than there are credits. A job
+// with an output limit closes its beat at the limit as its last, marked cut, when more output
+// follows, and its later words then leave the head as they arrive, written nowhere, up to
+// and including its last word.
 //
 // The head register keeps the queue's read multiplexer and its state off the paths to the
 // 1,024 buffer flops and their 128 clock gates: those start at the head and at the small
@@ -30,6 +33,7 @@
 
   input          cmd_valid,
   input  [7:0]   cmd_tag,
+  input  [6:0]   cmd_limit,
 
   output         beat_ready,
   input          send,
@@ -38,6 +42,7 @@
   output [511:0] beat_data1,
   output [6:0]   beat_count,
   output         beat_last,
+  output         beat_cut,
   output [7:0]   beat_tag
 );
 
@@ -159,8 +164,21 @@
   reg       send_select;
   reg [2:0] fill_slot;
   reg       full;
+  reg       discard;
 
+  // Beats left of the current job's limit, counted down to 0. The beat being filled is the
+  // limit's beat at 1, and a limit of 0 never cuts.
+  reg [6:0] beats_left;
+
+  wire at_limit = (beats_left == 7'd1);
+
+  // Taking a word, and where its bytes go, is decided as in the released assembler, so a
+  // discard changes no byte enable or queue read. A full buffer at the limit closes as the
+  // job's last beat, like one before an empty last word. When the next word has bytes the
+  // job is cut: from there on the job's words are written into the open buffer, which never
+  // closes, up to and including the job's last word.
   wire       empty_last = next_last && (next_count == 4'd0);
+  wire       cut = full && at_limit && !empty_last;
   wire       target = full ? !fill_select : fill_select;
   wire       sending_target = send && (send_select == target);
   wire       can_take = (full && empty_last) || !closed[target] || sending_target;
@@ -176,10 +194,12 @@
   wire       close_fill = take && (full || next_last);
   wire       close_target = take && full && !empty_last && next_last;
   wire [6:0] fill_count = full ? 7'd64 : new_bytes;
-  wire       fill_last = full ? empty_last : 1'b1;
+  wire       fill_last = full ? (empty_last || at_limit) : 1'b1;
 
+  // Neither buffer closes while the job's rest is dropped, nor the other one behind a cut
   wire [1:0] fill_mask = fill_select ? 2'b10 : 2'b01;
-  wire [1:0] close_mask = ({2{close_fill}} & fill_mask) | ({2{close_target}} & ~fill_mask);
+  wire [1:0] close_mask = discard ? 2'b00 :
+                          ({2{close_fill}} & fill_mask) | ({2{close_target && !at_limit}} & ~fill_mask);
   wire [1:0] send_mask = send ? (send_select ? 2'b10 : 2'b01) : 2'b00;
 
   always @(posedge clk) begin
@@ -189,16 +209,20 @@
       send_select <= 1'b0;
       fill_slot   <= 3'd0;
       full        <= 1'b0;
+      discard     <= 1'b0;
     end else begin
       closed <= (closed & ~send_mask) | close_mask;
       if (send) begin
         send_select <= !send_select;
       end
       if (take) begin
+        discard <= (discard || cut) && !next_last;
+      end
+      if (take && !discard) begin
         if (full) begin
           full <= 1'b0;
-          fill_slot <= (empty_last || next_last) ? 3'd0 : new_bytes[5:3];
-          if (empty_last || !next_last) begin
+          fill_slot <= (empty_last || next_last || at_limit) ? 3'd0 : new_bytes[5:3];
+          if (empty_last || !next_last || at_limit) begin
             fill_select <= !fill_select;
           end
         end else if (next_last) begin
@@ -214,6 +238,17 @@
     end
   end
 
+  // A compression job is alone on its slice, so its command comes after the last close of any
+  // earlier job and before its own first word. A decompression may have the command of the
+  // job behind it load the count early, which is harmless, since both limits are 0.
+  always @(posedge clk) begin
+    if (cmd_valid) begin
+      beats_left <= cmd_limit;
+    end else if (close_fill && beats_left != 7'd0) begin
+      beats_left <= beats_left - 7'd1;
+    end
+  end
+
   // Tags of the slice's jobs in order
 
   reg [7:0] tag_head;
@@ -300,6 +335,8 @@
   reg [6:0] count1;
   reg       last0;
   reg       last1;
+  reg       cut0;
+  reg       cut1;
   reg [7:0] tag0;
   reg [7:0] tag1;
 
@@ -310,19 +347,23 @@
     if (field_fill[0]) begin
       count0 <= fill_count;
       last0  <= fill_last;
+      cut0   <= cut;
       tag0   <= tag_head;
     end else if (field_target[0]) begin
       count0 <= new_bytes;
       last0  <= 1'b1;
+      cut0   <= 1'b0;
       tag0   <= tag_head;
     end
     if (field_fill[1]) begin
       count1 <= fill_count;
       last1  <= fill_last;
+      cut1   <= cut;
       tag1   <= tag_head;
     end else if (field_target[1]) begin
       count1 <= new_bytes;
       last1  <= 1'b1;
+      cut1   <= 1'b0;
       tag1   <= tag_head;
     end
   end
@@ -333,6 +374,7 @@
   assign beat_data1 = buffer1;
   assign beat_count = send_select ? count1 : count0;
   assign beat_last = send_select ? last1 : last0;
+  assign beat_cut = send_select ? cut1 : cut0;
   assign beat_tag = send_select ? tag1 : tag0;
 
   // Credits
