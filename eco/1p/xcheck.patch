# Release 1.7: the reset X check expects ID 0x53514D03
--- a/tests/reset_xcheck_tb.sv
+++ b/tests/reset_xcheck_tb.sv
@@ -21,7 +21,7 @@
     localparam int      READY_QUIET_CYCLES = 16;
     localparam int      READY_LIMIT_CYCLES = 42;
     localparam int      HANDSHAKE_LIMIT    = 64;
-    localparam [31:0]   ID_VALUE           = 32'h53514D02;
+    localparam [31:0]   ID_VALUE           = 32'h53514D03;
     localparam [1:0]    OKAY               = 2'b00;
     localparam [1:0]    SLVERR             = 2'b10;
 
