--- a/rtl/lze_hash_search.v
+++ b/rtl/lze_hash_search.v
@@ -3,8 +3,8 @@
 // cycle and give each bank to its lowest requesting lane, which looks up and inserts in the same cycle. A same-cycle
 // read returns the old word, so a group never sees its own inserts and always sees those of earlier groups. The
 // lookup result is checked against the six stored bytes. For the first lane of a group with a six-byte candidate we
-// also compare the next eight bytes, and for the later lanes that continue its source run as well, so that match
-// select can code most six-byte matches without waiting.
+// also compare the next nine bytes, and for the later lanes that continue its source run as well, so that match
+// select can code most six-byte matches, those of exactly 14 bytes included, without waiting.
 
 `include "lze_params.vh"
 
@@ -44,8 +44,8 @@
 
   localparam N      = HASH_LANES;
   localparam GROUPS = (4096 + N - 1) / N;
-  localparam SPAN   = N + 13;
-  localparam RUN_BYTES = N + 7;
+  localparam SPAN   = N + 14;
+  localparam RUN_BYTES = N + 8;
   localparam DEPTH  = 6;
   localparam [3:0] LANES = N[3:0];
 
@@ -274,7 +274,7 @@
     end
   end
 
-  // Early extension of the group's first six-byte candidate: read the eight bytes after it. A group that lies
+  // Early extension of the group's first six-byte candidate: read the nine bytes after it. A group that lies
   // inside a match being extended is left out, because its bank reads would only slow that extension down.
   reg               early_valid;
   reg  [3*N-1:0]    early_len;
@@ -365,12 +365,16 @@
     compare_room   <= early_room;
   end
 
-  // Candidate code: 0 no match, 3 to 5 a short match, 6 to 10 or 13 a six-byte match that ends there, 14 a
-  // match of 14 bytes or more, 15 a six-byte match of unknown length. Match select extends 14 and 15 itself,
-  // from the 15th byte on for 14. Lengths 11 and 12 stay at 15 because a released nibble would code their
-  // last one or two bytes as literals, which match select then reads from the page.
+  // Candidate code: 0 no match, 3 to 5 a short match, 6 to 10 or 13 a six-byte match that ends there, 12 a
+  // six-byte match of exactly 14 bytes, 14 a match of 14 bytes or more, 15 a six-byte match of unknown length.
+  // Match select extends 14 and 15 itself, from the 15th byte on for 14. Lengths 11 and 12 stay at 15 because a
+  // released nibble would code their last one or two bytes as literals, which match select then reads from the
+  // page; a released match of 14 leaves a match of 4, which needs no page byte.
   // The source words are lined up with the lanes, so byte i of source_run is the source byte after lane i's
-  // first six. A later lane whose eight bytes pass the end of the two words stays at code 15.
+  // first six. A later lane whose bytes pass the end of the two words is coded when its first differing byte,
+  // or the page end, comes before that end; otherwise it stays at code 15, or gets 14 when its eight bytes are
+  // in the words and equal but its ninth is not in them. The first lane's nine bytes always lie in the two
+  // words. A ninth byte past the page end ends the match at 14 bytes.
   wire [1:0]        compare_next = compare_bank + 2'd1;
   wire [127:0]      source_pair  = {pb_rd_data[64*compare_next +: 64], pb_rd_data[64*compare_bank +: 64]};
   wire [4:0]        source_at    = {2'd0, compare_phase} + 5'd3 - {3'd0, compare_lane};
@@ -379,20 +383,29 @@
 
   reg  [3:0]     lead;
   reg            same;
+  reg            in_words;
+  reg            ended;
+  reg            ends_14;
   reg  [4*N-1:0] code;
 
   always @(*) begin
     code = {4*N{1'b0}};
     for (i = 0; i < N; i = i + 1) begin
-      lead = 4'd0;
-      same = 1'b1;
+      lead  = 4'd0;
+      same  = 1'b1;
+      ended = 1'b0;
       for (k = 0; k < 8; k = k + 1) begin
+        in_words = source_at + i[4:0] + k[4:0] <= 5'd18;
+        ended    = ended || (same && (compare_room <= i[12:0] + k[12:0] ||
+                                      (in_words && source_run[8*(i+k) +: 8] != compare_bytes[8*(i+k) +: 8])));
         same = same && source_run[8*(i+k) +: 8] == compare_bytes[8*(i+k) +: 8] &&
-               compare_room > i[12:0] + k[12:0];
+               compare_room > i[12:0] + k[12:0] && in_words;
         if (same) begin
           lead = k[3:0] + 4'd1;
         end
       end
+      ends_14 = compare_room <= i[12:0] + 13'd8 ||
+                (source_at + i[4:0] <= 5'd10 && source_run[8*(i+8) +: 8] != compare_bytes[8*(i+8) +: 8]);
 
       if (compare_len[3*i +: 3] >= 3'd3) begin
         code[4*i +: 4] = {1'b0, compare_len[3*i +: 3]};
@@ -400,10 +413,10 @@
       if (compare_len[3*i +: 3] == 3'd6) begin
         code[4*i +: 4] = 4'd15;
       end
-      if (compare_found && compare_run[i] && source_at + i[4:0] <= 5'd11) begin
+      if (compare_found && compare_run[i]) begin
         if (lead[3]) begin
-          code[4*i +: 4] = 4'd14;
-        end else if (lead != 4'd5 && lead != 4'd6) begin
+          code[4*i +: 4] = ends_14 ? 4'd12 : 4'd14;
+        end else if (ended && lead != 4'd5 && lead != 4'd6) begin
           code[4*i +: 4] = 4'd6 + lead;
         end
       end
--- a/rtl/lze_match_select.v
+++ b/rtl/lze_match_select.v
@@ -2,7 +2,8 @@
 // Candidate groups from the hash search wait in a ring of sixteen groups. Every cycle the greedy parse takes the
 // HASH_LANES positions from the next token start on, so a cycle with matches moves further than one group. A
 // six-byte candidate of unknown length at a token start stops the parse until the extension unit finds the end
-// of the match, and the parse resumes in the cycle of that last compare. Meanwhile the ring is drained up to the
+// of the match, and the parse resumes in the cycle of that last compare. A match whose length the hash search
+// measured, 14 bytes included, is coded without stopping. Meanwhile the ring is drained up to the
 // extension's position, so the hash search keeps running.
 
 `include "lze_params.vh"
@@ -48,7 +49,7 @@
   localparam GROUPS = (4096 + N - 1) / N;
   localparam RING_BITS = 4;
   localparam RING      = 1 << RING_BITS;
-  localparam ENTRY  = 24;
+  localparam ENTRY  = 26;
   localparam [12:0] GROUP = N[12:0];
   localparam SLOT   = ENTRY * N;
 
@@ -75,14 +76,22 @@
     end
   end
 
+  // An entry holds the candidate's kind as two flags beside its code, worked out here before the ring so that
+  // the parse reads them from flops: a six-byte match that the hash search measured (codes 6 to 13, where 12
+  // means exactly 14 bytes and the entry holds 14 as its length), and one that match select extends (14 and
+  // 15, held as they are).
   function [ENTRY*N-1:0] pack_entries;
     input [4*N-1:0]  codes;
     input [12*N-1:0] offsets;
     input [8*N-1:0]  bytes;
     integer lane;
+    reg [3:0] in_code;
     begin
       for (lane = 0; lane < N; lane = lane + 1) begin
-        pack_entries[ENTRY*lane +: ENTRY] = {codes[4*lane +: 4], offsets[12*lane +: 12], bytes[8*lane +: 8]};
+        in_code = codes[4*lane +: 4];
+        pack_entries[ENTRY*lane +: ENTRY] = {in_code >= 4'd6 && in_code <= 4'd13, in_code >= 4'd14,
+                                             in_code == 4'd12 ? 4'd14 : in_code,
+                                             offsets[12*lane +: 12], bytes[8*lane +: 8]};
       end
     end
   endfunction
@@ -124,6 +133,8 @@
   // Greedy parse over the window
   reg  [ENTRY-1:0]  entry;
   reg  [3:0]        code;
+  reg               measured;
+  reg               extended;
   reg  [4:0]        reach;
   reg               has_short;
   reg  [3:0]        short_len;
@@ -159,6 +170,8 @@
       slot   = {1'b0, offset_in_head[1:0]} + j[2:0];
       entry  = window[ENTRY*slot +: ENTRY];
       code   = entry[23:20];
+      measured = entry[25];
+      extended = entry[24];
       forced = j[3:0] < force_left;
       lane_byte[8*j +: 8]     = entry[7:0];
       lane_len[4*j +: 4]      = code;
@@ -166,13 +179,13 @@
       if (!stop && reach == j[4:0]) begin
         if ({8'd0, j[4:0]} >= remain) begin
           stop = 1'b1;
-        end else if (!forced && code >= 4'd6 && code <= 4'd13) begin
+        end else if (!forced && measured) begin
           lane_token[j] = 1'b1;
           lane_match[j] = 1'b1;
           has_short     = 1'b1;
           short_len     = code;
           reach         = reach + {1'b0, code};
-        end else if (!forced && code >= 4'd14) begin
+        end else if (!forced && extended) begin
           stop        = 1'b1;
           has_long    = 1'b1;
           long_lane   = j[2:0];
