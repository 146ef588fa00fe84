--- a/rtl/lze_hash_search.v
+++ b/rtl/lze_hash_search.v
@@ -4,7 +4,7 @@
 // read returns the old word, so a group never sees its own inserts and always sees those of earlier groups. The
 // lookup result is checked against the six stored bytes. For the first lane of a group with a six-byte candidate we
 // also compare the next nine bytes, and for the later lanes that continue its source run as well, so that match
-// select can code most six-byte matches, those of exactly 14 bytes included, without waiting.
+// select can code most six-byte matches, those of 11, 12 and exactly 14 bytes included, without waiting.
 
 `include "lze_params.vh"
 
@@ -365,14 +365,12 @@
     compare_room   <= early_room;
   end
 
-  // Candidate code: 0 no match, 3 to 5 a short match, 6 to 10 or 13 a six-byte match that ends there, 12 a
-  // six-byte match of exactly 14 bytes, 14 a match of 14 bytes or more, 15 a six-byte match of unknown length.
-  // Match select extends 14 and 15 itself, from the 15th byte on for 14. Lengths 11 and 12 stay at 15 because a
-  // released nibble would code their last one or two bytes as literals, which match select then reads from the
-  // page; a released match of 14 leaves a match of 4, which needs no page byte.
+  // Candidate code: 0 no match, 3 to 5 a short match, 6 to 13 a six-byte match of that many bytes, 2 a six-byte
+  // match of exactly 14 bytes, 14 a match of 14 bytes or more, 15 a six-byte match of unknown length. Match
+  // select extends 14 and 15 itself, from the 15th byte on for 14.
   // The source words are lined up with the lanes, so byte i of source_run is the source byte after lane i's
-  // first six. A later lane whose bytes pass the end of the two words is coded when its first differing byte,
-  // or the page end, comes before that end; otherwise it stays at code 15, or gets 14 when its eight bytes are
+  // first six. A later lane whose bytes pass the end of the two words is coded when its match ends inside them,
+  // at a differing byte or at the page end; otherwise it stays at code 15, or gets 14 when its eight bytes are
   // in the words and equal but its ninth is not in them. The first lane's nine bytes always lie in the two
   // words. A ninth byte past the page end ends the match at 14 bytes.
   wire [1:0]        compare_next = compare_bank + 2'd1;
@@ -387,9 +385,10 @@
   reg            ended;
   reg            ends_14;
   reg  [4*N-1:0] code;
+  reg  [4*N-1:0] measured_code;
 
   always @(*) begin
-    code = {4*N{1'b0}};
+    measured_code = {4*N{1'b0}};
     for (i = 0; i < N; i = i + 1) begin
       lead  = 4'd0;
       same  = 1'b1;
@@ -408,17 +407,67 @@
                 (source_at + i[4:0] <= 5'd10 && source_run[8*(i+8) +: 8] != compare_bytes[8*(i+8) +: 8]);
 
       if (compare_len[3*i +: 3] >= 3'd3) begin
-        code[4*i +: 4] = {1'b0, compare_len[3*i +: 3]};
+        measured_code[4*i +: 4] = {1'b0, compare_len[3*i +: 3]};
       end
       if (compare_len[3*i +: 3] == 3'd6) begin
-        code[4*i +: 4] = 4'd15;
+        measured_code[4*i +: 4] = 4'd15;
       end
       if (compare_found && compare_run[i]) begin
         if (lead[3]) begin
-          code[4*i +: 4] = ends_14 ? 4'd12 : 4'd14;
-        end else if (ended && lead != 4'd5 && lead != 4'd6) begin
-          code[4*i +: 4] = 4'd6 + lead;
+          measured_code[4*i +: 4] = ends_14 ? 4'd2 : 4'd14;
+        end else if (ended) begin
+          measured_code[4*i +: 4] = 4'd6 + lead;
+        end
+      end
+    end
+  end
+
+  // Rest bytes of a match of 11 or 12
+  // A released nibble codes the last one or two bytes of such a match as literals, so match select needs the
+  // bytes at p+10 and p+11 of its lowest lane with code 11 or 12. The interface has no field for them, and we
+  // send them in the offset fields of two other lanes of the group: lanes with code 0 do not use theirs, and
+  // lanes with code 2, 6 to 10, 13 or 14 share the offset of the 11 or 12 lane, which match select restores.
+  // A group with too few such lanes sends its 11 and 12 as code 15. At most two lanes of a group have code 11
+  // or 12 (a 12 and the 11 after it), and the 11 then takes the byte at p+11 of the 12.
+  reg            rest_found;
+  reg  [15:0]    rest_bytes;
+  reg  [2:0]     hosts;
+  reg            carried;
+  reg  [3:0]     lane_code;
+  reg  [12*N-1:0] sent_offset;
+
+  always @(*) begin
+    rest_found = 1'b0;
+    rest_bytes = 16'd0;
+    hosts      = 3'd0;
+    for (i = 0; i < N; i = i + 1) begin
+      lane_code = measured_code[4*i +: 4];
+      if ((lane_code == 4'd11 || lane_code == 4'd12) && !rest_found) begin
+        rest_found = 1'b1;
+        rest_bytes = compare_bytes[8*(i+4) +: 16];
+      end
+    end
+
+    sent_offset = compare_offset;
+    for (i = 0; i < N; i = i + 1) begin
+      lane_code = measured_code[4*i +: 4];
+      if (lane_code == 4'd0 || lane_code == 4'd2 || (lane_code >= 4'd6 && lane_code <= 4'd10) ||
+          lane_code == 4'd13 || lane_code == 4'd14) begin
+        if (hosts == 3'd0) begin
+          sent_offset[12*i +: 12] = {4'd0, rest_bytes[7:0]};
+        end else if (hosts == 3'd1) begin
+          sent_offset[12*i +: 12] = {4'd0, rest_bytes[15:8]};
         end
+        hosts = hosts + 3'd1;
+      end
+    end
+
+    carried = rest_found && hosts >= 3'd2;
+    code    = measured_code;
+    for (i = 0; i < N; i = i + 1) begin
+      lane_code = measured_code[4*i +: 4];
+      if (!carried && (lane_code == 4'd11 || lane_code == 4'd12)) begin
+        code[4*i +: 4] = 4'd15;
       end
     end
   end
@@ -430,7 +479,7 @@
       cand_valid <= compare_valid;
     end
     cand_code   <= code;
-    cand_offset <= compare_offset;
+    cand_offset <= carried ? sent_offset : compare_offset;
     cand_byte   <= compare_byte;
   end
 
--- a/rtl/lze_match_select.v
+++ b/rtl/lze_match_select.v
@@ -3,7 +3,7 @@
 // HASH_LANES positions from the next token start on, so a cycle with matches moves further than one group. A
 // six-byte candidate of unknown length at a token start stops the parse until the extension unit finds the end
 // of the match, and the parse resumes in the cycle of that last compare. A match whose length the hash search
-// measured, 14 bytes included, is coded without stopping. Meanwhile the ring is drained up to the
+// measured, 11, 12 and 14 bytes included, is coded without stopping. Meanwhile the ring is drained up to the
 // extension's position, so the hash search keeps running.
 
 `include "lze_params.vh"
@@ -61,6 +61,7 @@
 
   // Candidate ring, one slot per group
   reg  [SLOT-1:0]    ring [0:RING-1];
+  reg  [16:0]        ring_rest [0:RING-1];
   reg  [10:0]        tail;
   reg  [10:0]        head;
   reg  [12:0]        head_pos;
@@ -72,27 +73,89 @@
       tail <= tail + 11'd1;
     end
     if (cand_valid) begin
-      ring[tail[RING_BITS-1:0]] <= pack_entries(cand_code, cand_offset, cand_byte);
+      ring[tail[RING_BITS-1:0]]      <= pack_entries(cand_code, cand_offset, cand_byte);
+      ring_rest[tail[RING_BITS-1:0]] <= pack_rest(cand_code, cand_offset);
     end
   end
 
   // An entry holds the candidate's kind as two flags beside its code, worked out here before the ring so that
-  // the parse reads them from flops: a six-byte match that the hash search measured (codes 6 to 13, where 12
-  // means exactly 14 bytes and the entry holds 14 as its length), and one that match select extends (14 and
-  // 15, held as they are).
+  // the parse reads them from flops: a six-byte match that the hash search measured (codes 6 to 13, and 2 for
+  // exactly 14 bytes, which the entry holds as length 14), and one that match select extends (14 and 15, held
+  // as they are).
+  function is_rest_code;
+    input [3:0] value;
+    begin
+      is_rest_code = value == 4'd11 || value == 4'd12;
+    end
+  endfunction
+
+  // Lanes whose offset field carries a rest byte when the group has a match of 11 or 12
+  function is_host_code;
+    input [3:0] value;
+    begin
+      is_host_code = value == 4'd0 || value == 4'd2 || (value >= 4'd6 && value <= 4'd10) ||
+                     value == 4'd13 || value == 4'd14;
+    end
+  endfunction
+
   function [ENTRY*N-1:0] pack_entries;
     input [4*N-1:0]  codes;
     input [12*N-1:0] offsets;
     input [8*N-1:0]  bytes;
     integer lane;
-    reg [3:0] in_code;
+    reg [3:0]  in_code;
+    reg [11:0] in_offset;
+    reg        has_rest;
+    reg [11:0] run_offset;
+    begin
+      has_rest   = 1'b0;
+      run_offset = 12'd0;
+      for (lane = 0; lane < N; lane = lane + 1) begin
+        if (is_rest_code(codes[4*lane +: 4])) begin
+          has_rest   = 1'b1;
+          run_offset = offsets[12*lane +: 12];
+        end
+      end
+      for (lane = 0; lane < N; lane = lane + 1) begin
+        in_code   = codes[4*lane +: 4];
+        in_offset = has_rest && (in_code == 4'd2 || (in_code >= 4'd6 && in_code <= 4'd14)) ?
+                    run_offset : offsets[12*lane +: 12];
+        pack_entries[ENTRY*lane +: ENTRY] = {(in_code >= 4'd6 && in_code <= 4'd13) || in_code == 4'd2,
+                                             in_code >= 4'd14, in_code == 4'd2 ? 4'd14 : in_code,
+                                             in_offset, bytes[8*lane +: 8]};
+      end
+    end
+  endfunction
+
+  // Rest bytes of the group, from the low bytes of its first two host lanes' offsets. With a 12 in the group,
+  // an 11 is the lane after it and takes the upper byte.
+  function [16:0] pack_rest;
+    input [4*N-1:0]  codes;
+    input [12*N-1:0] offsets;
+    integer lane;
+    reg [1:0]  hosts;
+    reg        pair;
+    reg [15:0] bytes;
     begin
+      hosts = 2'd0;
+      pair  = 1'b0;
+      bytes = 16'd0;
       for (lane = 0; lane < N; lane = lane + 1) begin
-        in_code = codes[4*lane +: 4];
-        pack_entries[ENTRY*lane +: ENTRY] = {in_code >= 4'd6 && in_code <= 4'd13, in_code >= 4'd14,
-                                             in_code == 4'd12 ? 4'd14 : in_code,
-                                             offsets[12*lane +: 12], bytes[8*lane +: 8]};
+        if (codes[4*lane +: 4] == 4'd12) begin
+          pair = 1'b1;
+        end
+        if (is_host_code(codes[4*lane +: 4])) begin
+          if (hosts == 2'd0) begin
+            bytes[7:0] = offsets[12*lane +: 8];
+          end else if (hosts == 2'd1) begin
+            bytes[15:8] = offsets[12*lane +: 8];
+          end
+          if (hosts != 2'd2) begin
+            hosts = hosts + 2'd1;
+          end
+        end
       end
+      pack_rest = {pair, bytes};
     end
   endfunction
 
@@ -125,6 +188,8 @@
   wire [SLOT-1:0]      head_slot = ring[head[RING_BITS-1:0]];
   wire [SLOT-1:0]      second_slot = ring[second[RING_BITS-1:0]];
   wire [2*SLOT-1:0]    window = {second_slot, head_slot};
+  wire [16:0]          head_rest = ring_rest[head[RING_BITS-1:0]];
+  wire [16:0]          second_rest = ring_rest[second[RING_BITS-1:0]];
   wire                 head_landed   = head < tail;
   wire                 second_landed = second < tail || {2'd0, second} >= GROUPS[12:0];
   wire                 out_free = !tok_valid || tok_ready;
@@ -138,6 +203,9 @@
   reg  [4:0]        reach;
   reg               has_short;
   reg  [3:0]        short_len;
+  reg  [15:0]       short_rest;
+  reg  [16:0]       group_rest;
+  reg  [15:0]       lane_rest;
   reg               stop;
   reg               has_long;
   reg  [2:0]        long_lane;
@@ -156,6 +224,7 @@
     stop        = 1'b0;
     has_short   = 1'b0;
     short_len   = 4'd0;
+    short_rest  = 16'd0;
     has_long    = 1'b0;
     long_lane   = 3'd0;
     long_offset = 12'd0;
@@ -173,6 +242,8 @@
       measured = entry[25];
       extended = entry[24];
       forced = j[3:0] < force_left;
+      group_rest = slot >= N[2:0] ? second_rest : head_rest;
+      lane_rest  = code == 4'd11 && group_rest[16] ? {8'd0, group_rest[15:8]} : group_rest[15:0];
       lane_byte[8*j +: 8]     = entry[7:0];
       lane_len[4*j +: 4]      = code;
       lane_offset[12*j +: 12] = entry[19:8];
@@ -184,6 +255,7 @@
           lane_match[j] = 1'b1;
           has_short     = 1'b1;
           short_len     = code;
+          short_rest    = lane_rest;
           reach         = reach + {1'b0, code};
         end else if (!forced && extended) begin
           stop        = 1'b1;
@@ -402,7 +474,7 @@
       tok_len      <= lane_len;
       tok_offset   <= resume ? {{12*(N-1){1'b0}}, match_offset} : lane_offset;
       tok_long_len <= found_length;
-      tok_rest     <= found_rest;
+      tok_rest     <= mode == RUN ? short_rest : found_rest;
     end
   end
 
