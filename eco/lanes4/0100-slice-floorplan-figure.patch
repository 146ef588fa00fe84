diff --git a/flow/lze_slice/setup.tcl b/flow/lze_slice/setup.tcl
index 01a8c02..2fa4955 100644
--- a/flow/lze_slice/setup.tcl
+++ b/flow/lze_slice/setup.tcl
@@ -2,10 +2,10 @@
 
 set design_name lze_slice
 
-# Floorplan: the outline fixed at RTL freeze, 52% full on the frozen netlist
+# Floorplan: the released outline, 57% full on the four-lane netlist
 set die_width_um 118.314
 set die_height_um 174.960
-set core_utilization 0.52
+set core_utilization 0.570
 set aspect_limit 1.5
 set site_name asap7sc7p5t
 set core_margin_um 0.54
