diff --git a/flow/scripts/eco.tcl b/flow/scripts/eco.tcl
index bab56aa..0aefef1 100644
--- a/flow/scripts/eco.tcl
+++ b/flow/scripts/eco.tcl
@@ -46,10 +46,17 @@ extract_for_timing [file join $build_dir 5_3_eco.spef]
 
 # Slew on the extracted wires. A net that the router leads round a crowded
 # spot can come out three times its estimate, so drivers still over the
-# limit are repaired on the extraction and their nets routed again.
+# limit are repaired on the extraction and their nets routed again. A new
+# buffer's own net can detour as well, so up to three rounds are run.
 set slew_violations [sta::max_slew_violation_count]
 puts "eco: $slew_violations pins over their slew limit on the extracted wires"
-if {$slew_violations > 0} {
+set slew_round 0
+while {$slew_violations > 0} {
+  incr slew_round
+  if {$slew_round > 3} {
+    save_stage 5_3_eco
+    error "eco: $slew_violations pins stay over their slew limit on the extracted wires after three rounds"
+  }
   remove_fillers
   set before [net_pin_places]
   global_route -start_incremental
@@ -72,11 +79,7 @@ if {$slew_violations > 0} {
   }
   extract_for_timing [file join $build_dir 5_3_eco.spef]
   set slew_violations [sta::max_slew_violation_count]
-  puts "eco: $slew_violations pins over their slew limit after the repair"
-  if {$slew_violations > 0} {
-    save_stage 5_3_eco
-    error "eco: $slew_violations pins stay over their slew limit on the extracted wires"
-  }
+  puts "eco: $slew_violations pins over their slew limit after repair round $slew_round"
 }
 report_design_figures 5_3_eco
 report_stage_timing 5_3_eco
