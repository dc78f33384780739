--- a/rtl/top/sre_regs.sv
+++ b/rtl/top/sre_regs.sv
@@ -36,7 +36,8 @@
   input  logic        st_loading
 );
 
-  localparam logic [31:0] ENGINE_ID = 32'h5352_4501;
+  // ID[7:0] names the clock grade: 0x02 is the 140 MHz grade
+  localparam logic [31:0] ENGINE_ID = 32'h5352_4502;
   localparam logic [15:0] BUDGET_RESET = 16'd3960;
 
   localparam logic [5:0] INDEX_ID = 6'h00;
