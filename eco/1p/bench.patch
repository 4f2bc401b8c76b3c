# Release 1.7: testbench on the copy's cases, the new ID and the outcome of a HOLD trial
--- a/tb/sqm_tb.sv
+++ b/tb/sqm_tb.sv
@@ -10,7 +10,7 @@
     // Settings
     // =========================================================================
 
-    localparam string CASES      = "build/eco/src/tests/cases/bench/";
+    localparam string CASES      = "build/1p_eco/src/tests/cases/bench/";
     localparam int    OPS_MAX    = 16384;
     localparam int    TABLE_MAX  = 32768;
     localparam int    SEGMENTS   = 64;
@@ -43,6 +43,7 @@
     localparam [7:0] OP_ALARM_WRITE = 8'h26;
     localparam [7:0] OP_LOG_RACE    = 8'h27;
     localparam [7:0] OP_LOG_TRAIN   = 8'h28;
+    localparam [7:0] OP_HOLD_PAIR   = 8'h29;
     localparam [7:0] OP_RESET       = 8'h30;
     localparam [7:0] OP_FLIGHT      = 8'h31;
     localparam [7:0] OP_SWEEP       = 8'h32;
@@ -58,13 +59,14 @@
     localparam [15:0] ID          = 16'h0000;
     localparam [15:0] CTRL        = 16'h0004;
     localparam [15:0] STATUS      = 16'h0008;
+    localparam [15:0] SPEC_COUNT  = 16'h0014;
     localparam [15:0] TAP_COUNT   = 16'h0018;
     localparam [15:0] SNAP_CYCLES = 16'h0034;
     localparam [15:0] LATENCY     = 16'h0038;
     localparam [15:0] ALARM_MASK  = 16'h0040;
     localparam [15:0] ALARM_LOG   = 16'h0044;
 
-    localparam [31:0] ID_VALUE = 32'h53514D02;
+    localparam [31:0] ID_VALUE = 32'h53514D03;
 
     // =========================================================================
     // Clocks
@@ -1215,6 +1217,39 @@
             clk_step();
     endtask
 
+    // Outcome of a HOLD trial whose write may land on either side of the
+    // paths' samples. Both paths must stop together, at one of two given
+    // pairs of SPEC_COUNT and TAP_COUNT, and a sweep must show both pairs.
+    bit [1:0] hold_pairs_seen = '0;
+
+    task automatic op_hold_pair(input [31:0] first, input [31:0] second, input int limit, input bit last);
+        logic [31:0] data;
+        logic [31:0] pair;
+        logic [1:0]  resp;
+        bit          done;
+        poll(STATUS, 32'h2, 32'h2, limit);
+        axi_read(STATUS, data, resp, done);
+        if (done && data[1:0] !== 2'b10)
+            fail($sformatf("STATUS 0x%08h after the wait for HELD, expected BUSY 0 and HELD 1", data));
+        axi_read(SPEC_COUNT, data, resp, done);
+        pair[31:16] = data[15:0];
+        axi_read(TAP_COUNT, data, resp, done);
+        pair[15:0] = data[15:0];
+        if (pair === first)
+            hold_pairs_seen[0] = 1'b1;
+        else if (pair === second)
+            hold_pairs_seen[1] = 1'b1;
+        else
+            fail($sformatf("held at SPEC_COUNT %0d and TAP_COUNT %0d, expected %0d and %0d or %0d and %0d",
+                           pair[31:16], pair[15:0], first[31:16], first[15:0], second[31:16], second[15:0]));
+        $display("HOLD trial held at SPEC_COUNT %0d TAP_COUNT %0d", pair[31:16], pair[15:0]);
+        if (last) begin
+            if (hold_pairs_seen !== 2'b11)
+                fail($sformatf("HOLD sweep saw only outcomes %b", hold_pairs_seen));
+            hold_pairs_seen = '0;
+        end
+    endtask
+
     // =========================================================================
     // Shift mode
     // =========================================================================
@@ -1842,6 +1877,9 @@
                 OP_LOG_TRAIN: begin
                     op_log_train(data, mask, arg, flags[0]);
                 end
+                OP_HOLD_PAIR: begin
+                    op_hold_pair(data, mask, arg, flags[0]);
+                end
                 OP_RESET: begin
                     op_reset(flags, addr, data, mask, arg);
                 end
