Release 2.2: the 90 MHz grade's ID register reads 4B530002
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -58,7 +58,7 @@
     if (rst_n == 1'b0)
       reset_seen <= 1'b1;
 
-  localparam logic [31:0] ID_VALUE = 32'h4B53_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4B53_0002;
 
   // Word addresses, haddr[11:2]
   localparam logic [9:0] ADDR_ID = 10'h000;
