# Release 1.7: the copy's sources, bench and cases in the ECO's own folder
--- a/design.json
+++ b/design.json
@@ -1,29 +1,29 @@
 {
   "top": "manakin_sqm",
   "files": [
-    "build/1p/src/rtl/sqm_avg_reader.sv",
-    "build/1p/src/rtl/sqm_axi.sv",
-    "build/1p/src/rtl/sqm_cap_port.sv",
-    "build/1p/src/rtl/sqm_capture.sv",
-    "build/1p/src/rtl/sqm_clkgate.sv",
-    "build/1p/src/rtl/sqm_clkmux.sv",
-    "build/1p/src/rtl/sqm_clkrst.sv",
-    "build/1p/src/rtl/sqm_cordic.sv",
-    "build/1p/src/rtl/sqm_corr.sv",
-    "build/1p/src/rtl/sqm_corr_tap.sv",
-    "build/1p/src/rtl/sqm_fft.sv",
-    "build/1p/src/rtl/sqm_memagent.sv",
-    "build/1p/src/rtl/sqm_metric.sv",
-    "build/1p/src/rtl/sqm_regs.sv",
-    "build/1p/src/rtl/sqm_spec_reader.sv",
-    "build/1p/src/rtl/sqm_specavg.sv",
-    "build/1p/src/rtl/sqm_sync.sv",
-    "build/1p/src/rtl/sqm_tap.sv",
-    "build/1p/src/rtl/sram_1p_256x32.sv",
-    "build/1p/src/rtl/sram_1p_256x64.sv",
-    "build/1p/src/rtl/sram_1p_512x32.sv",
-    "build/1p/src/rtl/sram_2p_512x32.sv",
-    "build/1p/src/rtl/manakin_sqm.sv"
+    "build/1p_eco/src/rtl/sqm_avg_reader.sv",
+    "build/1p_eco/src/rtl/sqm_axi.sv",
+    "build/1p_eco/src/rtl/sqm_cap_port.sv",
+    "build/1p_eco/src/rtl/sqm_capture.sv",
+    "build/1p_eco/src/rtl/sqm_clkgate.sv",
+    "build/1p_eco/src/rtl/sqm_clkmux.sv",
+    "build/1p_eco/src/rtl/sqm_clkrst.sv",
+    "build/1p_eco/src/rtl/sqm_cordic.sv",
+    "build/1p_eco/src/rtl/sqm_corr.sv",
+    "build/1p_eco/src/rtl/sqm_corr_tap.sv",
+    "build/1p_eco/src/rtl/sqm_fft.sv",
+    "build/1p_eco/src/rtl/sqm_memagent.sv",
+    "build/1p_eco/src/rtl/sqm_metric.sv",
+    "build/1p_eco/src/rtl/sqm_regs.sv",
+    "build/1p_eco/src/rtl/sqm_spec_reader.sv",
+    "build/1p_eco/src/rtl/sqm_specavg.sv",
+    "build/1p_eco/src/rtl/sqm_sync.sv",
+    "build/1p_eco/src/rtl/sqm_tap.sv",
+    "build/1p_eco/src/rtl/sram_1p_256x32.sv",
+    "build/1p_eco/src/rtl/sram_1p_256x64.sv",
+    "build/1p_eco/src/rtl/sram_1p_512x32.sv",
+    "build/1p_eco/src/rtl/sram_2p_512x32.sv",
+    "build/1p_eco/src/rtl/manakin_sqm.sv"
   ],
   "inc": [],
   "clocks": [
@@ -58,13 +58,13 @@
   "bench": {
     "top": "sqm_tb",
     "files": [
-      "build/1p/src/tb/sqm_tb.sv"
+      "build/1p_eco/src/tb/sqm_tb.sv"
     ],
     "inc": [
-      "build/1p/src/tb"
+      "build/1p_eco/src/tb"
     ],
     "data": [
-      "build/eco/src/tests/cases/bench"
+      "build/1p_eco/src/tests/cases/bench"
     ],
     "seconds": 40,
     "plusargs": [
@@ -83,7 +83,7 @@
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "build/1p/src/model/sqm_model.py",
+  "model": "build/1p_eco/src/model/sqm_model.py",
   "macros": [
     "RM_IHPSG13_2P_512x32_c2_bm_bist",
     "RM_IHPSG13_1P_512x32_c2_bm_bist",
