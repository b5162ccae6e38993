Release 2.2: the 90 MHz grade's ID register reads 4B530002
--- a/tb/kayagum_tb_pkg.sv
+++ b/tb/kayagum_tb_pkg.sv
@@ -21,7 +21,7 @@
   localparam logic [11:0] REG_COUNTERS = 12'h100;
   localparam logic [11:0] REG_SENT = 12'h400;
   localparam logic [11:0] REG_RETURNED = 12'h500;
-  localparam logic [31:0] ID_VALUE = 32'h4B53_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4B53_0002;
 
   // Counter indices (SENT 0 to 31, RETURNED 32 to 63, then the register order)
   localparam int CNT_HDR_CRC = 64;
