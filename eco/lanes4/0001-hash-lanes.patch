diff --git a/rtl/lze_params.vh b/rtl/lze_params.vh
index 740c9ec..e7c7878 100644
--- a/rtl/lze_params.vh
+++ b/rtl/lze_params.vh
@@ -4,6 +4,6 @@
 `define LZE_PARAMS_VH
 
 // Hash lanes per slice, 3 or 4; compress bytes per cycle equal the lane count
-`define LZE_HASH_LANES 3
+`define LZE_HASH_LANES 4
 
 `endif
