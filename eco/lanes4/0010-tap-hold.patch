--- a/rtl/lze_data_dist.v
+++ b/rtl/lze_data_dist.v
@@ -2,12 +2,17 @@
 // descriptor, taken from a queue of slice numbers in dispatch order. A beat is accepted
 // only while that slice has an input credit. It is registered at the west edge and then
 // runs east along the channel through one tap per column of slices, and each slice takes
-// its beats from the tap of its own column.
+// its beats from the tap of its own column. Where the credit loop is longer than four beat
+// slots cover, a slice has one or two credits more, and the last one or two taps on its path
+// hold its beats until the slice has room, which a counter of its credits next to it keeps.
+// A frame then starts only once no tap on its path can still hold a beat of the frame before.
 
 module lze_data_dist #(
   parameter COLUMNS = 5,
   // Column of each slice, three bits per slice, column 0 at the west edge
-  parameter [23:0] SLICE_COLUMN = {3'd2, 3'd1, 3'd0, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0}
+  parameter [23:0] SLICE_COLUMN = {3'd2, 3'd1, 3'd0, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0},
+  // Taps that hold beats for a column's slices, 0 to 2, three bits per column
+  parameter [14:0] HOLD_TAPS = {3'd2, 3'd2, 3'd1, 3'd0, 3'd0}
 ) (
   input                    clk,
   input                    rst_n,
@@ -25,6 +30,7 @@
   output                   route_ready,
 
   input  [7:0]             in_credit,
+  input  [7:0]             in_credit_near,
 
   output [7:0]             in_valid,
   output [512*COLUMNS-1:0] tap_data,
@@ -74,30 +80,83 @@
 
   assign route_ready = route_ready_q;
 
+  // Holding taps
+
+  function [2:0] slice_column(input [2:0] slice);
+    slice_column = SLICE_COLUMN[3*slice +: 3];
+  endfunction
+
+  function [2:0] depth(input [2:0] slice);
+    depth = HOLD_TAPS[3*slice_column(slice) +: 3];
+  endfunction
+
+  // Slices with a holding tap that a beat for the given slice passes
+  function [7:0] passed(input [2:0] slice);
+    integer n;
+    for (n = 0; n < 8; n = n + 1) begin
+      passed[n] = (depth(n[2:0]) != 3'd0) && (n[2:0] != slice) &&
+                  ({1'b0, slice_column(slice)} + {1'b0, depth(n[2:0])} > {1'b0, slice_column(n[2:0])});
+    end
+  endfunction
+
+  // Slices whose second holding tap is the given one
+  function [7:0] second_at(input [2:0] tap_column);
+    integer n;
+    for (n = 0; n < 8; n = n + 1) begin
+      second_at[n] = (depth(n[2:0]) == 3'd2) && (slice_column(n[2:0]) == tap_column + 3'd1);
+    end
+  endfunction
+
   // Input credits
 
-  reg [2:0] credits [0:7];
-  wire [7:0] has_credit;
+  reg [2:0]  credits [0:7];
+  wire [7:0] draining;
+  wire [7:0] open;
   wire [7:0] take;
 
   genvar s;
   generate
     for (s = 0; s < 8; s = s + 1) begin : g_credit
+      localparam [2:0] DEPTH = depth(s[2:0]);
+      localparam [7:0] PASSED = passed(s[2:0]);
+
       // A credit arriving this cycle may be spent at once
-      assign has_credit[s] = (credits[s] != 3'd0) || in_credit[s];
+      wire has_credit = (credits[s] != 3'd0) || in_credit[s];
+
+      assign open[s] = has_credit && ((draining & PASSED) == 8'd0);
       assign take[s] = din_tvalid && din_tready && (frame_slice == s);
 
+      wire [2:0] credits_next = credits[s] + {2'd0, in_credit[s]} - {2'd0, take[s]};
+
       always @(posedge clk) begin
         if (!rst_n) begin
-          credits[s] <= 3'd0;
+          credits[s] <= DEPTH;
         end else begin
-          credits[s] <= credits[s] + {2'd0, in_credit[s]} - {2'd0, take[s]};
+          credits[s] <= credits_next;
         end
       end
+
+      // A tap can hold a beat only while more than four of the slice's credits are out, so
+      // after the frame's last beat the next frame waits until that is no longer the case
+      if (DEPTH != 3'd0) begin : g_drain
+        reg drain_q;
+
+        always @(posedge clk) begin
+          if (!rst_n) begin
+            drain_q <= 1'b0;
+          end else begin
+            drain_q <= (credits_next < DEPTH) && (drain_q || (frame_end && frame_slice == s));
+          end
+        end
+
+        assign draining[s] = drain_q;
+      end else begin : g_free
+        assign draining[s] = 1'b0;
+      end
     end
   endgenerate
 
-  assign din_tready = port_enable && frame_known && has_credit[frame_slice];
+  assign din_tready = port_enable && frame_known && open[frame_slice];
 
   wire accept = din_tvalid && din_tready;
 
@@ -152,7 +211,9 @@
   endfunction
 
   wire [7:0]   tap_valid [0:COLUMNS-1];
+  wire [7:0]   tap_forward [0:COLUMNS-1];
   wire [519:0] tap [0:COLUMNS-1];
+  wire [7:0]   advance;
 
   genvar c;
   generate
@@ -166,7 +227,7 @@
         assign valid_in = input_valid;
         assign tap_in = {input_data, input_count, input_last};
       end else begin : g_next
-        assign valid_in = tap_valid[c-1];
+        assign valid_in = tap_forward[c-1];
         assign tap_in = tap[c-1];
       end
 
@@ -180,8 +241,13 @@
         end
       end
 
+      localparam [7:0] SECOND = second_at(c[2:0]);
+
       assign tap_valid[c] = valid_q;
 
+      // A beat in its slice's second holding tap moves on only when the next tap is free
+      assign tap_forward[c] = (valid_q & ~SECOND) | (advance & SECOND);
+
       // A tap loads only for beats that go at least this far
       wire tap_clk;
 
@@ -210,9 +276,62 @@
     end
   endgenerate
 
+  // Valid to each slice, with the hold of its taps
+
   generate
     for (s = 0; s < 8; s = s + 1) begin : g_valid
-      assign in_valid[s] = tap_valid[SLICE_COLUMN[3*s +: 3]][s];
+      localparam [2:0] COLUMN = slice_column(s[2:0]);
+      localparam [2:0] DEPTH = depth(s[2:0]);
+
+      wire arrive = tap_valid[COLUMN][s];
+
+      if (DEPTH == 3'd0) begin : g_direct
+        assign in_valid[s] = arrive;
+        assign advance[s] = 1'b0;
+
+        wire unused_credit = in_credit_near[s];
+      end else begin : g_hold
+        reg       credit_q;
+        reg [2:0] slots;
+        reg       held;
+
+        // Free slots of the slice, from its own credits
+        wire room = (slots != 3'd0) || credit_q;
+        wire waiting = arrive || held;
+
+        assign in_valid[s] = waiting && room;
+
+        always @(posedge clk) begin
+          if (!rst_n) begin
+            credit_q <= 1'b0;
+            slots    <= 3'd0;
+            held     <= 1'b0;
+          end else begin
+            credit_q <= in_credit_near[s];
+            slots    <= slots + {2'd0, credit_q} - {2'd0, in_valid[s]};
+            held     <= waiting && !room;
+          end
+        end
+
+        if (DEPTH == 3'd2) begin : g_second
+          reg second_held;
+
+          wire second_waiting = tap_valid[COLUMN-1][s] || second_held;
+
+          // Taken one column west, where the second tap is
+          assign advance[s] = second_waiting && (!waiting || room);
+
+          always @(posedge clk) begin
+            if (!rst_n) begin
+              second_held <= 1'b0;
+            end else begin
+              second_held <= second_waiting && !advance[s];
+            end
+          end
+        end else begin : g_first
+          assign advance[s] = 1'b0;
+        end
+      end
     end
   endgenerate
 
--- a/rtl/lze_top.v
+++ b/rtl/lze_top.v
@@ -161,29 +161,31 @@
   // Distribution
 
   wire [7:0]             in_credit_west;
+  wire [7:0]             in_credit_near;
   wire [7:0]             in_valid;
   wire [512*COLUMNS-1:0] tap_data;
   wire [7*COLUMNS-1:0]   tap_count;
   wire [COLUMNS-1:0]     tap_last;
 
   lze_data_dist #(.COLUMNS(COLUMNS), .SLICE_COLUMN(SLICE_COLUMN)) u_data_dist (
-    .clk         (eng_clk),
-    .rst_n       (rst_n),
-    .scan_en     (scan_en),
-    .port_enable (eng_rst_sync_n),
-    .din_tdata   (din_tdata),
-    .din_tkeep   (din_tkeep),
-    .din_tlast   (din_tlast),
-    .din_tvalid  (din_tvalid),
-    .din_tready  (din_tready),
-    .route_valid (route_valid),
-    .route_slice (route_slice),
-    .route_ready (route_ready),
-    .in_credit   (in_credit_west),
-    .in_valid    (in_valid),
-    .tap_data    (tap_data),
-    .tap_count   (tap_count),
-    .tap_last    (tap_last)
+    .clk            (eng_clk),
+    .rst_n          (rst_n),
+    .scan_en        (scan_en),
+    .port_enable    (eng_rst_sync_n),
+    .din_tdata      (din_tdata),
+    .din_tkeep      (din_tkeep),
+    .din_tlast      (din_tlast),
+    .din_tvalid     (din_tvalid),
+    .din_tready     (din_tready),
+    .route_valid    (route_valid),
+    .route_slice    (route_slice),
+    .route_ready    (route_ready),
+    .in_credit      (in_credit_west),
+    .in_credit_near (in_credit_near),
+    .in_valid       (in_valid),
+    .tap_data       (tap_data),
+    .tap_count      (tap_count),
+    .tap_last       (tap_last)
   );
 
   // Slices and their channels
@@ -261,6 +263,8 @@
         .done_idle       (done_idle)
       );
 
+      assign in_credit_near[s] = in_credit;
+
       lze_slice u_slice (
         .eng_clk     (eng_clk),
         .eng_rst_n   (slice_rst_n),
