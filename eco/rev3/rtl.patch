--- a/rtl/xmv_pkg.sv
+++ b/rtl/xmv_pkg.sv
@@ -28,7 +28,9 @@
   parameter logic [11:0] REG_WALKS      = 12'h01C;
   parameter logic [11:0] REG_LINES      = 12'h020;
   parameter logic [11:0] REG_SCRATCH    = 12'h024;
-  parameter logic [31:0] ID_VALUE       = 32'h584D_5601;
+  parameter logic [23:0] ID_BLOCK_CODE  = 24'h584D56;
+  parameter logic [7:0]  ID_REVISION    = 8'h03;
+  parameter logic [31:0] ID_VALUE       = {ID_BLOCK_CODE, ID_REVISION};
 
   // CONFIG contents and CONTROL bits
   parameter logic [31:0] CONFIG_VALUE = {8'd0, 8'(CPL_RECORDS), 8'(SLOTS), 4'd0, 4'(QUEUE_DEPTH)};
