# Release 1.3: reset X check with the new ID and an unmapped read moved to 0x0048
--- a/tests/reset_xcheck_tb.sv
+++ b/tests/reset_xcheck_tb.sv
@@ -21,7 +21,7 @@
     localparam int      READY_QUIET_CYCLES = 16;
     localparam int      READY_LIMIT_CYCLES = 42;
     localparam int      HANDSHAKE_LIMIT    = 64;
-    localparam [31:0]   ID_VALUE           = 32'h53514D01;
+    localparam [31:0]   ID_VALUE           = 32'h53514D02;
     localparam [1:0]    OKAY               = 2'b00;
     localparam [1:0]    SLVERR             = 2'b10;
 
@@ -399,7 +399,7 @@
         if (response !== OKAY) begin
             report($sformatf("CTRL write resp %b", response));
         end
-        axi_read(16'h0040, read_data, response, accept_cycles);
+        axi_read(16'h0048, read_data, response, accept_cycles);
         if (read_data !== 32'h0 || response !== SLVERR) begin
             report($sformatf("unmapped read 0x%08h resp %b", read_data, response));
         end
