diff --git a/rtl/top/sre_disp_out.sv b/rtl/top/sre_disp_out.sv
index 8e2fbe5..e0eb6eb 100644
--- a/rtl/top/sre_disp_out.sv
+++ b/rtl/top/sre_disp_out.sv
@@ -11,6 +11,8 @@ module sre_disp_out
   input  logic        clk,
   input  logic        rst_n,
 
+  input  logic        cfg_bgr,
+
   input  logic        line_push,
   input  logic        line_first,
   output logic        drain_req,
@@ -167,9 +169,32 @@ module sre_disp_out
   logic                    head_line_start;
   logic                    load;
 
+  // Pixel order
+  // The order is taken when a frame's first beat is written into the FIFO
+  // and kept for the rest of the frame, so a frame never mixes orders. BGR
+  // swaps red and blue in both pixels of a beat. At that write at most 15
+  // earlier beats wait in the FIFO, so the display has already taken the
+  // 17th beat before the frame's first.
+  logic        frame_bgr;
+  logic        beat_bgr;
+  logic [47:0] beat_pixels;
+
+  assign beat_bgr = (drain_valid & answer_first & line_frame_first) ? cfg_bgr : frame_bgr;
+  assign beat_pixels = beat_bgr ? {drain_data[31:24], drain_data[39:32], drain_data[47:40],
+                                   drain_data[7:0], drain_data[15:8], drain_data[23:16]}
+                                : drain_data;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      frame_bgr <= 1'b0;
+    end else begin
+      frame_bgr <= beat_bgr;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (drain_valid) begin
-      fifo[write_pointer] <= {answer_last, answer_first & line_frame_first, answer_first, drain_data};
+      fifo[write_pointer] <= {answer_last, answer_first & line_frame_first, answer_first, beat_pixels};
     end
   end
 
diff --git a/rtl/top/sre_regs.sv b/rtl/top/sre_regs.sv
index a79c477..c35d585 100644
--- a/rtl/top/sre_regs.sv
+++ b/rtl/top/sre_regs.sv
@@ -19,6 +19,7 @@ module sre_regs
   output logic        access_error,
 
   output logic        cfg_enable,
+  output logic        cfg_bgr,
   output logic [31:4] cfg_list_base,
   output logic [8:0]  cfg_list_count,
   output logic [15:0] cfg_line_budget,
@@ -91,6 +92,7 @@ module sre_regs
 
   // Configuration registers
   logic        ctrl_enable;
+  logic        ctrl_bgr;
   logic [31:4] list_base;
   logic [8:0]  list_count;
   logic [15:0] line_budget;
@@ -100,6 +102,7 @@ module sre_regs
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       ctrl_enable <= 1'b0;
+      ctrl_bgr <= 1'b0;
       list_base <= '0;
       list_count <= '0;
       line_budget <= BUDGET_RESET;
@@ -107,7 +110,10 @@ module sre_regs
       background <= '0;
     end else if (write_now) begin
       case (access_index)
-        INDEX_CTRL: ctrl_enable <= access_wdata[0];
+        INDEX_CTRL: begin
+          ctrl_enable <= access_wdata[0];
+          ctrl_bgr <= access_wdata[1];
+        end
         INDEX_LIST_BASE: list_base <= access_wdata[31:4];
         INDEX_LIST_COUNT: list_count <= access_wdata[8:0];
         INDEX_LINE_BUDGET: line_budget <= access_wdata[15:0];
@@ -121,6 +127,7 @@ module sre_regs
   // Configuration outputs
   // The registers read back as written, and the limits apply on the way out.
   assign cfg_enable = ctrl_enable;
+  assign cfg_bgr = ctrl_bgr;
   assign cfg_list_base = list_base;
   assign cfg_list_count = (list_count > 9'(MAX_OBJECTS)) ? 9'(MAX_OBJECTS) : list_count;
   assign cfg_line_budget = line_budget;
@@ -165,7 +172,7 @@ module sre_regs
   always_comb begin
     case (access_index)
       INDEX_ID: read_value = ENGINE_ID;
-      INDEX_CTRL: read_value = {31'd0, ctrl_enable};
+      INDEX_CTRL: read_value = {30'd0, ctrl_bgr, ctrl_enable};
       INDEX_STATUS: read_value = {30'd0, st_loading, st_running};
       INDEX_LIST_BASE: read_value = {list_base, 4'd0};
       INDEX_LIST_COUNT: read_value = {23'd0, list_count};
diff --git a/rtl/top/sre_top.sv b/rtl/top/sre_top.sv
index 956a542..15a0896 100644
--- a/rtl/top/sre_top.sv
+++ b/rtl/top/sre_top.sv
@@ -74,6 +74,7 @@ module sre_top
   logic        access_error;
 
   logic        cfg_enable;
+  logic        cfg_bgr;
   logic [31:4] cfg_list_base;
   logic [8:0]  cfg_list_count;
   logic [15:0] cfg_line_budget;
@@ -124,6 +125,7 @@ module sre_top
     .access_rdata    (access_rdata),
     .access_error    (access_error),
     .cfg_enable      (cfg_enable),
+    .cfg_bgr         (cfg_bgr),
     .cfg_list_base   (cfg_list_base),
     .cfg_list_count  (cfg_list_count),
     .cfg_line_budget (cfg_line_budget),
@@ -410,6 +412,7 @@ module sre_top
   sre_disp_out u_disp_out (
     .clk          (clk),
     .rst_n        (core_rst_n),
+    .cfg_bgr      (cfg_bgr),
     .line_push    (line_push),
     .line_first   (line_push_first),
     .drain_req    (drain_req),
