--- a/tb/xmv_tb.sv
+++ b/tb/xmv_tb.sv
@@ -15,7 +15,7 @@
   localparam logic [11:0] REG_WALKS = 12'h01C;
   localparam logic [11:0] REG_LINES = 12'h020;
   localparam logic [11:0] REG_SCRATCH = 12'h024;
-  localparam logic [31:0] ID_VALUE = 32'h584D_5601;
+  localparam logic [31:0] ID_VALUE = 32'h584D_5603;
   localparam logic [31:0] CONTROL_PURGE = 32'h1;
   localparam logic [31:0] CONTROL_RESUME = 32'h2;
   localparam logic [31:0] CONTROL_CLEAR = 32'h4;
