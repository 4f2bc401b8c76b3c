# Release 1.7: each path also stops at its boundary once the other has stopped,
# HELD no longer reads HOLD, and the ID's version is 3
--- a/rtl/manakin_sqm.sv
+++ b/rtl/manakin_sqm.sv
@@ -191,6 +191,7 @@ module manakin_sqm #(
         .bank_run        (bank_run),
         .cfg_enable      (cfg_enable),
         .cfg_hold        (cfg_hold),
+        .capture_stopped (capture_stopped),
         .cfg_epochs      (cfg_epochs),
         .avg_en          (avg_en),
         .avg_we          (avg_we),
@@ -230,6 +231,7 @@ module manakin_sqm #(
         .bank_first      (bank_first),
         .bank_run        (bank_run),
         .cfg_hold        (cfg_hold),
+        .corr_stopped    (corr_stopped),
         .cfg_snaps       (cfg_snaps),
         .cap_we0         (cap_we0),
         .cap_we1         (cap_we1),
--- a/rtl/sqm_capture.sv
+++ b/rtl/sqm_capture.sv
@@ -10,6 +10,7 @@ module sqm_capture (
     input  logic        bank_first,
     input  logic        bank_run,
     input  logic        cfg_hold,
+    input  logic        corr_stopped,
     input  logic [7:0]  cfg_snaps,
     output logic        cap_we0,
     output logic        cap_we1,
@@ -73,7 +74,9 @@ module sqm_capture (
             if (complete) begin
                 write_bank <= ~sample_bank;
                 snap_index <= interval_last ? '0 : sample_index + 8'd1;
-                if (interval_last && cfg_hold) begin
+                // Release 1.7: a hold that the correlator has taken is
+                // taken here too, whatever HOLD now reads
+                if (interval_last && (cfg_hold || corr_stopped)) begin
                     capture_stopped <= 1'b1;
                 end
             end else begin
--- a/rtl/sqm_corr.sv
+++ b/rtl/sqm_corr.sv
@@ -18,6 +18,7 @@ module sqm_corr #(
     input  logic              bank_run,
     input  logic              cfg_enable,
     input  logic              cfg_hold,
+    input  logic              capture_stopped,
     input  logic [7:0]        cfg_epochs,
     output logic              avg_en,
     output logic              avg_we,
@@ -100,7 +101,9 @@ module sqm_corr #(
                 if (start) begin
                     active <= 1'b1;
                 end
-                if (close && cfg_hold) begin
+                // Release 1.7: a hold that the capture has taken is taken
+                // here too, whatever HOLD now reads
+                if (close && (cfg_hold || capture_stopped)) begin
                     stopped <= 1'b1;
                 end
             end
--- a/rtl/sqm_regs.sv
+++ b/rtl/sqm_regs.sv
@@ -77,7 +77,7 @@ module sqm_regs #(
 );
 
     // Version 2 (release 1.3) adds ALARM_MASK and ALARM_LOG
-    localparam logic [31:0] BLOCK_ID = 32'h5351_4D02;
+    localparam logic [31:0] BLOCK_ID = 32'h5351_4D03;
 
     localparam logic [1:0] TARGET_TWID = 2'd0;
     localparam logic [1:0] TARGET_SPEC = 2'd1;
@@ -91,7 +91,9 @@ module sqm_regs #(
     logic held_now;
     logic busy;
 
-    assign held_now = cfg_enable & cfg_hold & capture_stopped & corr_stopped
+    // Release 1.7: the hold is committed by the first path that takes it, so
+    // HELD no longer reads HOLD
+    assign held_now = cfg_enable & capture_stopped & corr_stopped
                     & ~capture_busy & ~corr_busy & ~fft_busy & ~specavg_busy & ~metric_busy;
 
     assign busy = (cfg_enable & ~held) | corr_busy | capture_busy | fft_busy | specavg_busy | metric_busy;
