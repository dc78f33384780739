--- a/tb/sre_tb.sv
+++ b/tb/sre_tb.sv
@@ -21,7 +21,7 @@
   localparam int OVERRUN_COUNT = 'h0A;
   localparam int FRAME_COUNT = 'h0B;
   localparam int AXI_ERROR_COUNT = 'h0C;
-  localparam bit [31:0] ID_VALUE = 32'h5352_4501;
+  localparam bit [31:0] ID_VALUE = 32'h5352_4502;
 
   real period_ns = 8.0;
   string test = "shapes";
