# Release 1.3: the copy's sources, bench and cases in the build folder
--- a/design.json
+++ b/design.json
@@ -1,28 +1,28 @@
 {
   "top": "manakin_sqm",
   "files": [
-    "rtl/sqm_avg_reader.sv",
-    "rtl/sqm_axi.sv",
-    "rtl/sqm_capture.sv",
-    "rtl/sqm_clkgate.sv",
-    "rtl/sqm_clkmux.sv",
-    "rtl/sqm_clkrst.sv",
-    "rtl/sqm_cordic.sv",
-    "rtl/sqm_corr.sv",
-    "rtl/sqm_corr_tap.sv",
-    "rtl/sqm_fft.sv",
-    "rtl/sqm_memagent.sv",
-    "rtl/sqm_metric.sv",
-    "rtl/sqm_regs.sv",
-    "rtl/sqm_spec_reader.sv",
-    "rtl/sqm_specavg.sv",
-    "rtl/sqm_sync.sv",
-    "rtl/sqm_tap.sv",
-    "rtl/sram_1p_256x32.sv",
-    "rtl/sram_1p_256x64.sv",
-    "rtl/sram_1p_512x32.sv",
-    "rtl/sram_2p_512x32.sv",
-    "rtl/manakin_sqm.sv"
+    "build/eco/src/rtl/sqm_avg_reader.sv",
+    "build/eco/src/rtl/sqm_axi.sv",
+    "build/eco/src/rtl/sqm_capture.sv",
+    "build/eco/src/rtl/sqm_clkgate.sv",
+    "build/eco/src/rtl/sqm_clkmux.sv",
+    "build/eco/src/rtl/sqm_clkrst.sv",
+    "build/eco/src/rtl/sqm_cordic.sv",
+    "build/eco/src/rtl/sqm_corr.sv",
+    "build/eco/src/rtl/sqm_corr_tap.sv",
+    "build/eco/src/rtl/sqm_fft.sv",
+    "build/eco/src/rtl/sqm_memagent.sv",
+    "build/eco/src/rtl/sqm_metric.sv",
+    "build/eco/src/rtl/sqm_regs.sv",
+    "build/eco/src/rtl/sqm_spec_reader.sv",
+    "build/eco/src/rtl/sqm_specavg.sv",
+    "build/eco/src/rtl/sqm_sync.sv",
+    "build/eco/src/rtl/sqm_tap.sv",
+    "build/eco/src/rtl/sram_1p_256x32.sv",
+    "build/eco/src/rtl/sram_1p_256x64.sv",
+    "build/eco/src/rtl/sram_1p_512x32.sv",
+    "build/eco/src/rtl/sram_2p_512x32.sv",
+    "build/eco/src/rtl/manakin_sqm.sv"
   ],
   "inc": [],
   "clocks": [
@@ -57,13 +57,13 @@
   "bench": {
     "top": "sqm_tb",
     "files": [
-      "tb/sqm_tb.sv"
+      "build/eco/src/tb/sqm_tb.sv"
     ],
     "inc": [
-      "tb"
+      "build/eco/src/tb"
     ],
     "data": [
-      "tests/cases/bench"
+      "build/eco/src/tests/cases/bench"
     ],
     "seconds": 40,
     "plusargs": [
@@ -82,7 +82,7 @@
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/sqm_model.py",
+  "model": "build/eco/src/model/sqm_model.py",
   "macros": [
     "RM_IHPSG13_2P_512x32_c2_bm_bist",
     "RM_IHPSG13_1P_512x32_c2_bm_bist",
