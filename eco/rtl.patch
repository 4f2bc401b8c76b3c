# Release 1.3: ALARM_MASK and ALARM_LOG in the register file
--- a/rtl/sqm_regs.sv
+++ b/rtl/sqm_regs.sv
@@ -76,7 +76,8 @@
     output logic        alarm
 );
 
-    localparam logic [31:0] BLOCK_ID = 32'h5351_4D01;
+    // Version 2 (release 1.3) adds ALARM_MASK and ALARM_LOG
+    localparam logic [31:0] BLOCK_ID = 32'h5351_4D02;
 
     localparam logic [1:0] TARGET_TWID = 2'd0;
     localparam logic [1:0] TARGET_SPEC = 2'd1;
@@ -115,7 +116,18 @@
     logic [4:0] settle_count;
     logic       settling;
 
-    assign settling = (settle_count != 5'd0);
+    // ALARM_MASK keeps a verdict off the alarm, and ALARM_LOG records each
+    // verdict that has driven the alarm to 1 (added in release 1.3). Bit 0
+    // is the spectrum verdict, bit 1 the tap verdict.
+    logic [1:0] alarm_mask;
+    logic [1:0] alarm_log;
+    logic [1:0] alarm_term;
+    logic       alarm_load;
+    logic [1:0] alarm_log_clear;
+
+    assign settling   = (settle_count != 5'd0);
+    assign alarm_term = {tap_fail & ~alarm_mask[1], spec_fail & ~alarm_mask[0]};
+    assign alarm_load = ~(cfg_enable & ~enable_q) & ~settling;
 
     always_ff @(posedge clk or negedge rst_clk_n) begin
         if (!rst_clk_n) begin
@@ -131,11 +143,21 @@
                 settle_count <= settle_count - 5'd1;
                 alarm        <= 1'b0;
             end else begin
-                alarm <= spec_fail | tap_fail;
+                alarm <= |alarm_term;
             end
         end
     end
 
+    // A log bit is set in every cycle in which the alarm loads 1 with its
+    // verdict's term at 1; a set wins over a clear in the same cycle.
+    always_ff @(posedge clk or negedge rst_clk_n) begin
+        if (!rst_clk_n) begin
+            alarm_log <= 2'b00;
+        end else begin
+            alarm_log <= (alarm_load ? alarm_term : 2'b00) | (alarm_log & ~alarm_log_clear);
+        end
+    end
+
     // =========================================================================
     // Address decode
     // =========================================================================
@@ -146,6 +168,7 @@
     logic       in_spec;
     logic       in_avg;
     logic       in_window;
+    logic       in_alarm;
     logic [3:0] reg_index;
 
     assign in_regs   = (axi_addr[15:6] == 10'd0);
@@ -155,6 +178,7 @@
     assign in_avg    = (axi_addr[15:11] == 5'b10000);
     assign in_window = in_twid | in_mask | in_spec | in_avg;
     assign reg_index = axi_addr[5:2];
+    assign in_alarm  = (axi_addr[15:3] == 13'h0008);  // 0x0040 and 0x0044
 
     // =========================================================================
     // Register read data
@@ -163,6 +187,7 @@
     logic        snaps_zero;
     logic        epochs_zero;
     logic [31:0] reg_rdata;
+    logic [31:0] alarm_rdata;
     logic [7:0]  status_word;
 
     assign status_word = {spec_valid, tap_valid, tap_set, alarm, tap_fail, spec_fail, held, busy};
@@ -188,6 +213,8 @@
         endcase
     end
 
+    assign alarm_rdata = {30'd0, axi_addr[2] ? alarm_log : alarm_mask};
+
     // =========================================================================
     // Request handling
     // =========================================================================
@@ -207,6 +234,7 @@
     logic        write_ctrl;
     logic        write_snaps;
     logic        write_epochs;
+    logic        write_alarm;
     logic        use_div4;
     logic        request_dropped;
     logic        window_ack;
@@ -225,7 +253,8 @@
     assign write_ctrl     = in_regs & (reg_index == 4'h1) & ~enable_refused;
     assign write_snaps  = in_regs & (reg_index == 4'h3) & ~busy;
     assign write_epochs = in_regs & (reg_index == 4'h4) & ~busy;
-    assign reg_write_ok = axi_strobe_ok & (write_ctrl | write_snaps | write_epochs);
+    assign write_alarm  = in_alarm;
+    assign reg_write_ok = axi_strobe_ok & (write_ctrl | write_snaps | write_epochs | write_alarm);
 
     assign window_ok = ~busy & (axi_write ? (axi_strobe_ok & (in_twid | in_mask)) : in_window);
 
@@ -233,10 +262,22 @@
         if (axi_write) begin
             request_error = ~(reg_write_ok | window_ok);
         end else begin
-            request_error = ~(in_regs | window_ok);
+            request_error = ~(in_regs | in_alarm | window_ok);
         end
     end
 
+    // ALARM_MASK takes a write at any time; a write of 1 clears ALARM_LOG
+    always_ff @(posedge clk or negedge rst_clk_n) begin
+        if (!rst_clk_n) begin
+            alarm_mask <= 2'b00;
+        end else if (start && axi_write && axi_strobe_ok && write_alarm && !axi_addr[2]) begin
+            alarm_mask <= axi_wdata[1:0];
+        end
+    end
+
+    assign alarm_log_clear = (start && axi_write && axi_strobe_ok && write_alarm && axi_addr[2])
+                           ? axi_wdata[1:0] : 2'b00;
+
     // The clk_div4 agent serves the mask bank alone
     assign div4_req_target = 2'd0;
     assign div4_req_high   = 1'b0;
@@ -359,7 +400,7 @@
         end else if (start && !window_ok) begin
             regs_ack   <= 1'b1;
             regs_error <= request_error;
-            regs_rdata <= (request_error || axi_write) ? 32'd0 : reg_rdata;
+            regs_rdata <= (request_error || axi_write) ? 32'd0 : (in_alarm ? alarm_rdata : reg_rdata);
         end else if (state == WINDOW && window_ack && !request_dropped && axi_req) begin
             regs_ack   <= 1'b1;
             regs_error <= 1'b0;
