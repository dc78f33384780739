diff --git a/model/sre_model_pkg.sv b/model/sre_model_pkg.sv
index ebe1765..70f1686 100644
--- a/model/sre_model_pkg.sv
+++ b/model/sre_model_pkg.sv
@@ -135,6 +135,17 @@ package sre_model_pkg;
     return result;
   endfunction
 
+  // Display beat in a frame's pixel order: BGR swaps red and blue in both pixels
+  function automatic bit [23:0] blue_first(bit [23:0] pixel);
+    return {pixel[7:0], pixel[15:8], pixel[23:16]};
+  endfunction
+
+  function automatic bit [47:0] pixel_order(bit [47:0] beat, bit bgr);
+    if (!bgr)
+      return beat;
+    return {blue_first(beat[47:24]), blue_first(beat[23:0])};
+  endfunction
+
   function automatic int coverage(int x, int xl, int xr, int gl, int gr, int row_coverage);
     int left = clamp(8 + (((16 * x + 8 - xl) * gl) >>> 4), 0, 16);
     int right = clamp(8 + (((xr - 16 * x - 8) * gr) >>> 4), 0, 16);
@@ -427,6 +438,11 @@ package sre_model_pkg;
       discarded += held_list.size();
     endfunction
 
+    // Every beat of a frame takes the order that the frame took at its first beat
+    function bit [47:0] display_beat(int index, bit bgr);
+      return pixel_order(beats[index], bgr);
+    endfunction
+
     function bit [23:0] pixel_of(int line, int x);
       bit [47:0] beat = beats[line * BEATS_PER_LINE + x / 2];
       return x[0] ? beat[47:24] : beat[23:0];
@@ -481,6 +497,11 @@ package sre_model_pkg;
       end
     end
 
+    // blue-first order of the beat with pixels 4 and 5 of line 3
+    if (model.display_beat(3 * BEATS_PER_LINE + 2, 1'b1) != 48'hB0A090_332211 ||
+        model.display_beat(3 * BEATS_PER_LINE + 2, 1'b0) != 48'h90A0B0_112233)
+      errors++;
+
     // costs in units of 4 cycles
     if (object_cost(rect_header(0, 0, 0, 20480, 0)) != 20)
       errors++;
diff --git a/tb/sre_display_sink.sv b/tb/sre_display_sink.sv
index 971d0bc..a242b73 100644
--- a/tb/sre_display_sink.sv
+++ b/tb/sre_display_sink.sv
@@ -13,6 +13,7 @@ module sre_display_sink (
   timeprecision 1ps;
 
   import sre_tb_pkg::*;
+  import sre_model_pkg::pixel_order;
 
   localparam int BEATS = 640;
 
@@ -30,39 +31,83 @@ module sre_display_sink (
   longint panel_start;
   bit panel_synced;
   int mismatches;
+  bit [1:0] frame_allowed;
+  bit [1:0] frame_orders;
+  int frame_mismatches;
+
+  // Pixel order window
+  // A frame takes its order as its first beat enters the display FIFO, which
+  // is no earlier than the acceptance of the 17th beat before it. So the
+  // frame may take any value that BGR held from that acceptance until the
+  // first beat appears. since_beat keeps those values for the recent beats,
+  // counted from the last core reset.
+  localparam int WINDOW_BEATS = 17;
+  bit [1:0] since_beat[32];
+  bit [1:0] since_reset;
+  int beats_taken;
+  int queued_first = -1;
+  bit [1:0] queued_orders;
+
+  function automatic bit [1:0] window_orders(int first);
+    if (first < WINDOW_BEATS)
+      return since_reset;
+    return since_beat[(first - WINDOW_BEATS) % 32];
+  endfunction
 
+  function automatic string order_name(bit [1:0] orders);
+    case (orders)
+      2'b01: return "RGB";
+      2'b10: return "BGR";
+      default: return "RGB or BGR";
+    endcase
+  endfunction
 
+  // A frame whose order is free keeps both orders until a beat tells them apart
   function automatic void check_beat();
     int line = frame_beat / BEATS;
     int beat = frame_beat % BEATS;
     bit [47:0] expected_data;
+    bit [1:0] matching;
     if (frame_beat == 0)
       frames_started++;
     if (line >= expected_lines) begin
       fail("display beat past the end of the expected frame");
       return;
     end
-    expected_data = expected[frame_beat];
-    if (disp_sof != (frame_beat == 0) || disp_eol != (beat == BEATS - 1) || disp_data != expected_data) begin
+    expected_data = pixel_order(expected[frame_beat], frame_orders == 2'b10);
+    matching[0] = disp_data == expected[frame_beat];
+    matching[1] = disp_data == pixel_order(expected[frame_beat], 1'b1);
+    if (disp_sof != (frame_beat == 0) || disp_eol != (beat == BEATS - 1) || (matching & frame_orders) == 0) begin
       mismatches++;
+      frame_mismatches++;
       if (mismatches <= 8)
-        fail($sformatf("display frame %0d beat %0d (line %0d, pixel %0d): expected %012h sof %0d eol %0d, got %012h sof %0d eol %0d",
-                       frames_done, frame_beat, line, 2 * beat, expected_data, frame_beat == 0,
-                       beat == BEATS - 1, disp_data, disp_sof, disp_eol));
+        fail($sformatf("display frame %0d beat %0d (line %0d, pixel %0d): expected %012h (%s) sof %0d eol %0d, got %012h sof %0d eol %0d",
+                       frames_done, frame_beat, line, 2 * beat, expected_data, order_name(frame_orders),
+                       frame_beat == 0, beat == BEATS - 1, disp_data, disp_sof, disp_eol));
       else
         errors++;
+    end else begin
+      frame_orders &= matching;
     end
     beats_seen++;
     if (beat == BEATS - 1)
       eol_cycles.push_back(cycle);
     frame_beat++;
     if (frame_beat == expected_lines * BEATS) begin
+      if ((log_orders || frame_allowed != 2'b01) && frame_mismatches == 0)
+        $display("[%0t] display frame %0d in %s order, %s allowed", $time, frames_done,
+                 order_name(frame_orders), order_name(frame_allowed));
+      else if (log_orders || frame_allowed != 2'b01)
+        $display("[%0t] display frame %0d: %0d beats not in the %s order", $time, frames_done,
+                 frame_mismatches, order_name(frame_allowed));
       frame_beat = 0;
       frames_done++;
     end
   endfunction
 
   function automatic bit next_ready();
+    if (hold_frame_end && frame_beat == expected_lines * BEATS - 1)
+      return 1'b0;
     case (ready_mode)
       READY_HIGH:
         return 1'b1;
@@ -91,6 +136,17 @@ module sre_display_sink (
   always @(posedge clk)
     first_edge_done <= 1'b1;
 
+  // A core reset clears BGR
+  always @(negedge rst_n) begin
+    orders_allowed = 2'b01;
+    bgr_written = 1'b0;
+    since_reset = 2'b01;
+    beats_taken = 0;
+    queued_first = -1;
+    enable_seen = 1'b0;
+    enable_answered = 1'b0;
+  end
+
   always @(posedge clk) begin
     cycle <= cycle + 1;
     if (!rst_n) begin
@@ -109,13 +165,41 @@ module sre_display_sink (
       if (waiting && (!disp_valid || {disp_sof, disp_eol, disp_data} != waiting_beat))
         fail($sformatf("display beat %0d changed or dropped before disp_ready", frame_beat));
 
+      // values of BGR since each recent beat was taken
+      if (enable_answered) begin
+        since_reset = orders_allowed;
+        enable_answered = 1'b0;
+      end
+      since_reset |= orders_allowed;
+      foreach (since_beat[index])
+        since_beat[index] |= orders_allowed;
+
+      if (first_beat_queued) begin
+        queued_first = beats_taken + expected_lines * BEATS - frame_beat;
+        if (queued_first - WINDOW_BEATS >= beats_taken)
+          fail("the next frame's window was closed before it opened");
+        queued_orders = window_orders(queued_first);
+        first_beat_queued = 1'b0;
+      end
+
+      // the orders allowed as a frame's first beat appears hold for the whole frame
+      if (disp_valid && disp_sof && !waiting) begin
+        frame_allowed = (queued_first == beats_taken) ? queued_orders : window_orders(beats_taken);
+        frame_orders = frame_allowed;
+        frame_mismatches = 0;
+        queued_first = -1;
+      end
+
       // within a line every cycle with disp_ready must carry a beat
       if (disp_ready && !disp_valid && (beat != 0 || (ready_mode == READY_PANEL && panel_synced)))
         fail($sformatf("display underflow: frame %0d line %0d beat %0d missing", frames_done,
                        frame_beat / BEATS, beat));
 
-      if (disp_valid && disp_ready)
+      if (disp_valid && disp_ready) begin
         check_beat();
+        since_beat[beats_taken % 32] = orders_allowed;
+        beats_taken++;
+      end
       waiting <= disp_valid && !disp_ready;
       waiting_beat <= {disp_sof, disp_eol, disp_data};
 
diff --git a/tb/sre_ring_host.sv b/tb/sre_ring_host.sv
index dee35eb..59a3193 100644
--- a/tb/sre_ring_host.sv
+++ b/tb/sre_ring_host.sv
@@ -23,6 +23,7 @@ module sre_ring_host (
 
   localparam bit [7:0] NODE = 8'h20;
   localparam int BUSY_RETRIES = 400;
+  localparam bit [5:0] CTRL_INDEX = 6'h01;
 
   typedef struct packed {
     bit valid;
@@ -47,6 +48,7 @@ module sre_ring_host (
     int id;
     bit write;
     bit [15:0] addr;
+    bit [31:0] data;
     int epoch;
     bit settled;
   } open_t;
@@ -114,6 +116,17 @@ module sre_ring_host (
     if (sent.request && sent.expect_busy && sent.id == open_requests[found].id && packet.status != 2'd1)
       fail($sformatf("request to addr %04h during an open access answered %0d", packet.addr,
                      packet.status));
+    // pixel order of later frames
+    if (packet.write && packet.addr[7:2] == CTRL_INDEX) begin
+      if (packet.status == 2'd0)
+        bgr_written = open_requests[found].data[1];
+      orders_allowed = 2'b01 << bgr_written;
+      if (packet.status == 2'd0 && open_requests[found].data[0] && !enable_seen) begin
+        enable_seen = 1'b1;
+        enable_answered = 1'b1;
+      end
+    end
+
     answers.push_back('{open_requests[found].id, packet});
     open_requests.delete(found);
   endfunction
@@ -165,7 +178,10 @@ module sre_ring_host (
       // answered BUSY in its own slot.
       drive.expect_busy = drive.settled && history[0].request && history[0].settled &&
                           history[0].epoch == epoch;
-      open_requests.push_back('{drive.id, drive.packet.write, drive.packet.addr, epoch, drive.settled});
+      open_requests.push_back('{drive.id, drive.packet.write, drive.packet.addr, drive.packet.data, epoch,
+                                drive.settled});
+      if (drive.packet.write && drive.packet.addr[7:2] == CTRL_INDEX)
+        orders_allowed[drive.packet.data[1]] = 1'b1;
     end else if (ring_rst_n && (flood || (traffic && random.chance(30)))) begin
       drive.packet = random_through();
       drive.through = 1;
diff --git a/tb/sre_tb.sv b/tb/sre_tb.sv
index a1da9fe..1e7ca53 100644
--- a/tb/sre_tb.sv
+++ b/tb/sre_tb.sv
@@ -535,19 +535,76 @@ module sre_tb;
       fail("the engine started after a core reset that cut its ENABLE write");
   endtask
 
+  // The last beat of a frame stays on the display until hold_frame_end clears, so no frame starts
+  task automatic hold_at_frame_end();
+    longint start = cycle;
+    hold_frame_end = 1'b1;
+    do begin
+      @(negedge clk);
+      if (cycle - start > 100000) begin
+        fail("the display never reached the end of a frame");
+        finish_run();
+      end
+    end while (!(disp_valid && disp_eol && !disp_ready && frame_beat == expected_lines * 640 - 1));
+  endtask
+
+  // CTRL write sent when the display has this many beats of the frame left, so that the core
+  // performs it about when the next frame's first beat enters the display FIFO. That frame may
+  // take either order and the one after it must take the new one.
+  task automatic order_change_near_frame_start(bit [31:0] value, int beats_left);
+    int first = frames_started;
+    while (frame_beat < expected_lines * 640 - beats_left)
+      @(negedge clk);
+    u_ring.write_register(CTRL, value);
+    wait_frames(first + 2, 100000);
+  endtask
+
   task automatic test_core_reset();
     bit answered;
     bit [1:0] status;
     bit [31:0] read_data;
+    int first;
     sre_settings settings;
 
-    // reset in mid-traffic, with bursts open and a line on the display
+    // BGR from the first frame
+    log_orders = 1'b1;
     ready_mode = READY_RANDOM;
     axi_latency_max = 60;
-    settings = scene_shapes(random, 6, 6, 2);
+    settings = scene_shapes(random, 3, 4, 2);
     prepare(settings);
+    u_ring.write_register(CTRL, 3);
+    u_ring.expect_register(CTRL, 3, "CTRL with BGR");
+    wait_frames(frames_started + 1, 200000);
+
+    // in mid-frame: the frame in progress stays BGR and the next one is RGB
+    while (frame_beat < 640 + 100)
+      @(negedge clk);
+    first = frames_started;
     u_ring.write_register(CTRL, 1);
-    wait_frames(2, 400000);
+    if (frames_started != first)
+      fail("the CTRL write meant for mid-frame was answered after the frame's end");
+    wait_frames(first + 1, 100000);
+
+    // Between frames, with the display held: the next frame keeps RGB and the one after it is
+    // BGR. The engine renders up to two lines ahead, and lines of this scene cost far less than
+    // the budget, so after one line budget of hold the next frame's first beat is in the display
+    // FIFO before the write.
+    hold_at_frame_end();
+    first = frames_started;
+    wait_cycles(settings.line_budget);
+    first_beat_queued = 1'b1;
+    wait (!first_beat_queued);
+    u_ring.write_register(CTRL, 3);
+    wait_cycles(100);
+    hold_frame_end = 1'b0;
+    wait_frames(first + 2, 100000);
+
+    // as a frame starts, either order for that frame alone
+    order_change_near_frame_start(1, 8);
+    order_change_near_frame_start(3, 12);
+
+    // reset in mid-traffic, with bursts open, a line on the display and BGR set
+    wait_frames(frames_started + 1, 100000);
     for (int wait_count = 0; wait_count < 20000; wait_count++) begin
       @(posedge clk);
       if (axi_outstanding > 0 && frame_beat % 640 > 200)
@@ -617,7 +674,7 @@ module sre_tb;
     u_ring.write_register(BACKGROUND, 32'hFFAB_CDEF);
     u_ring.expect_register(BACKGROUND, 32'h00AB_CDEF, "BACKGROUND");
     u_ring.write_register(CTRL, 32'hFFFF_FFFE);
-    u_ring.expect_register(CTRL, 0, "CTRL");
+    u_ring.expect_register(CTRL, 2, "CTRL");
     u_ring.write_register(ID, 0);
     u_ring.write_register(STATUS, 32'hFFFF_FFFF);
     u_ring.expect_register(ID, ID_VALUE, "ID after a write");
diff --git a/tb/sre_tb_pkg.sv b/tb/sre_tb_pkg.sv
index a88f208..f88315d 100644
--- a/tb/sre_tb_pkg.sv
+++ b/tb/sre_tb_pkg.sv
@@ -60,6 +60,25 @@ package sre_tb_pkg;
   bit [47:0] expected[];
   int expected_lines;
 
+  // Values that CTRL.BGR may hold now, bit 0 for RGB and bit 1 for BGR. A
+  // write adds its value when its request enters the ring and settles it
+  // with its answer, because the core performs the write in between.
+  bit [1:0] orders_allowed = 2'b01;
+  bit bgr_written;
+
+  // Set by the ring host at the first write of ENABLE after a core reset,
+  // before which no frame can start
+  bit enable_answered;
+  bit enable_seen;
+
+  // The display holds the last beat of a frame until the test clears this
+  bit hold_frame_end;
+
+  // Set by the test once the next frame's first beat is surely in the
+  // display FIFO, which closes that frame's window early
+  bit first_beat_queued;
+  bit log_orders;
+
   // Observed at the ports
   int axi_error_beats;
   int axi_bursts;
