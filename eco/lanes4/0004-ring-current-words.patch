--- a/rtl/lze_match_extend.v
+++ b/rtl/lze_match_extend.v
@@ -1,9 +1,10 @@
 // Extension of six-byte matches, eight bytes per step from two page-buffer read streams.
 // One stream follows the match source and one the current position. Each keeps four words, so the next words
 // are fetched while the current pair is compared, and a stream that loses a bank to the other one stays a word
-// behind it instead of colliding again on every step. Reads for the next compare go before every other reader,
-// and reads further ahead yield to the early extension of the hash search. The step that finds the end is
-// reported as it happens, so that match select resumes in the same cycle.
+// behind it instead of colliding again on every step. A current word that match select's ring still holds is
+// taken from there without a read. Reads for the next compare go before every other reader, and reads further
+// ahead yield to the early extension of the hash search. The step that finds the end is reported as it happens,
+// so that match select resumes in the same cycle.
 
 // The port name abort is fixed by the slice boundary and only clashes with a C++ name in the lint model.
 /* verilator lint_off SYMRSVDWORD */
@@ -21,6 +22,9 @@
   input              req_known,
   input  [12:0]      req_source,
 
+  input  [10:0]      ring_tail,
+  input  [511:0]     ring_words,
+
   output reg [3:0]   pb_need,
   output [3:0]       pb_rd_en,
   output [27:0]      pb_rd_addr,
@@ -82,10 +86,15 @@
 
   // Word reads, current position first; words past the page read as zero without a read. The two words of
   // the next compare take their banks first. The words further ahead take what the hash search leaves.
+  // A current word is taken from match select's ring instead while the ring holds both its groups, from the
+  // landing of the second until the first is written over sixteen groups later. The source words then have the
+  // banks to themselves, which saves a cycle whenever the two sides share banks.
   // Fields are written by constant index or by shift, because Yosys writes a variable-index store as a
   // part-select with a negative base, which Verilator reads as zero.
   reg  [SLOTS-1:0] wanted [0:1];
   reg  [SLOTS-1:0] zero_fill [0:1];
+  reg  [SLOTS-1:0] ring_fill;
+  reg  [63:0] ring_data [0:SLOTS-1];
   reg  [1:0]  slot_bank [0:1][0:SLOTS-1];
   reg  [6:0]  slot_addr [0:1][0:SLOTS-1];
   reg  [9:0]  word;
@@ -97,8 +106,13 @@
         slot_bank[i][k] = word[1:0];
         slot_addr[i][k] = word[8:2];
         zero_fill[i][k] = running && !cur_have[i][k] && !cur_flight[i][k] && word[9];
+        if (i == 0) begin
+          ring_fill[k] = running && !cur_have[0][k] && !cur_flight[0][k] && {word, 1'b1} < ring_tail &&
+                         {1'b0, word, 1'b0} + 12'd16 >= {1'b0, ring_tail};
+          ring_data[k] = ring_words[64*word[2:0] +: 64];
+        end
         wanted[i][k]    = running && !cur_have[i][k] && !cur_flight[i][k] && !word[9] &&
-                          {word, 3'b000} + 13'd8 <= loaded;
+                          {word, 3'b000} + 13'd8 <= loaded && !(i == 0 && ring_fill[k]);
       end
     end
   end
@@ -233,16 +247,16 @@
       base[i] <= step ? cur_base[i] + 10'd1 : cur_base[i];
       for (k = 0; k < SLOTS; k = k + 1) begin
         if (step && k < SLOTS - 1) begin
-          have[i][k]   <= cur_have[i][k+1] || cur_flight[i][k+1] || zero_fill[i][k+1];
+          have[i][k]   <= cur_have[i][k+1] || cur_flight[i][k+1] || zero_fill[i][k+1] || (i == 0 && ring_fill[k+1]);
           flight[i][k] <= issue[i][k+1];
-          data[i][k]   <= zero_fill[i][k+1] ? 64'd0 : view[i][k+1];
+          data[i][k]   <= zero_fill[i][k+1] ? 64'd0 : i == 0 && ring_fill[k+1] ? ring_data[k+1] : view[i][k+1];
         end else if (step) begin
           have[i][k]   <= 1'b0;
           flight[i][k] <= 1'b0;
         end else begin
-          have[i][k]   <= cur_have[i][k] || cur_flight[i][k] || zero_fill[i][k];
+          have[i][k]   <= cur_have[i][k] || cur_flight[i][k] || zero_fill[i][k] || (i == 0 && ring_fill[k]);
           flight[i][k] <= issue[i][k];
-          data[i][k]   <= zero_fill[i][k] ? 64'd0 : view[i][k];
+          data[i][k]   <= zero_fill[i][k] ? 64'd0 : i == 0 && ring_fill[k] ? ring_data[k] : view[i][k];
         end
       end
     end
--- a/rtl/lze_match_select.v
+++ b/rtl/lze_match_select.v
@@ -4,7 +4,8 @@
 // six-byte candidate of unknown length at a token start stops the parse until the extension unit finds the end
 // of the match, and the parse resumes in the cycle of that last compare. A match whose length the hash search
 // measured, 11, 12 and 14 bytes included, is coded without stopping. Meanwhile the ring is drained up to the
-// extension's position, so the hash search keeps running.
+// extension's position, so the hash search keeps running. At four lanes the extension also takes the current
+// side of a match from the page bytes in the ring, where the hash search has already passed them.
 
 `include "lze_params.vh"
 
@@ -437,6 +438,27 @@
     ext_source <= long_source;
   end
 
+  // Page bytes of the ring as words for the extension's current side
+  // At four lanes word w is groups 2w and 2w+1, in slots 2w and 2w+1 mod 16. At three lanes a word does not
+  // fall on groups, so the ring is not offered and the extension reads every word (tail held at zero).
+  wire [511:0] ring_words;
+  wire [10:0]  ring_tail = N == 4 ? tail : 11'd0;
+
+  genvar word_index;
+  generate
+    for (word_index = 0; word_index < 8; word_index = word_index + 1) begin : g_ring_word
+      if (N == 4) begin : g_bytes
+        assign ring_words[64*word_index +: 64] = {
+          ring[2*word_index + 1][3*ENTRY +: 8], ring[2*word_index + 1][2*ENTRY +: 8],
+          ring[2*word_index + 1][ENTRY +: 8], ring[2*word_index + 1][7:0],
+          ring[2*word_index][3*ENTRY +: 8], ring[2*word_index][2*ENTRY +: 8],
+          ring[2*word_index][ENTRY +: 8], ring[2*word_index][7:0]};
+      end else begin : g_none
+        assign ring_words[64*word_index +: 64] = 64'd0;
+      end
+    end
+  endgenerate
+
   lze_match_extend u_extend (
     .clk         (clk),
     .rst_n       (rst_n),
@@ -448,6 +470,8 @@
     .req_next    (ext_next),
     .req_known   (ext_known),
     .req_source  (ext_source),
+    .ring_tail   (ring_tail),
+    .ring_words  (ring_words),
     .pb_rd_en    (pb_rd_en),
     .pb_rd_addr  (pb_rd_addr),
     .pb_rd_data  (pb_rd_data),
