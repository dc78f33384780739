// Render partition for one 320-pixel strip of the line. It registers the span
// bus and the chains once at its edge, keeps the beats that touch its strip in
// the span FIFO, and sweeps each one across its lanes, which blend into their
// line buffers. Finished lines are read out on drain requests. LANES must be a
// power of two that divides the strip (2 or 4).
module sre_strip
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   strip_id,

  input  logic         span_in_valid,
  input  logic [127:0] span_in_beat,
  input  logic         span_in_drain,
  input  logic [1:0]   span_in_drain_slot,
  output logic         span_out_valid,
  output logic [127:0] span_out_beat,
  output logic         span_out_drain,
  output logic [1:0]   span_out_drain_slot,

  input  logic         stall_in,
  output logic         stall_out,
  input  logic         ready_in,
  output logic         ready_out,

  input  logic         drain_in_valid,
  input  logic [47:0]  drain_in_data,
  output logic         drain_out_valid,
  output logic [47:0]  drain_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int GROUP_BITS = $clog2(LANE_PIXELS);
  localparam int ADDR_BITS = $clog2(3 * LANE_PIXELS);

  logic strip_rst_n;
  logic test_enable;

  logic         fifo_stall;
  logic         head_valid;
  logic [123:0] head_beat;
  logic         head_pop;

  logic                  hold;
  logic                  op_valid;
  logic                  op_line_end;
  logic                  op_image;
  logic [1:0]            op_slot;
  logic [GROUP_BITS-1:0] op_group;
  logic [LANES-1:0]      op_lane_enable;
  logic [LANE_BITS-1:0]  op_image_lane;
  logic signed [16:0]    op_distance_left;
  logic signed [16:0]    op_distance_right;
  logic [4:0]            op_slope_left;
  logic [4:0]            op_slope_right;
  logic [4:0]            op_row_cover;
  logic [3:0][19:0]      op_channel;
  logic [3:0][7:0]       op_step;
  logic [31:0]           op_pixel_first;
  logic [31:0]           op_pixel_second;

  logic [LANES-1:0]        need_read;
  logic [LANES-1:0][31:0]  lane_data;
  logic [LANES-1:0]        lane_line_done;
  logic [LANES-1:0]        drain_read;
  logic [ADDR_BITS-1:0]    drain_addr;

  logic        answer_valid;
  logic [47:0] answer_data;
  logic        line_pending;

  // Reset and test control
  sre_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (strip_rst_n)
  );

  assign test_enable = scan_en | test_mode;

  // The chains are stitched in the layout flow, which replaces this tie.
  assign scan_out = '0;

  // Bus and chain registers
  sre_bus_stage u_bus_stage (
    .clk                 (clk),
    .rst_n               (strip_rst_n),
    .pin_rst_n           (rst_n),
    .span_in_valid       (span_in_valid),
    .span_in_beat        (span_in_beat),
    .span_in_drain       (span_in_drain),
    .span_in_drain_slot  (span_in_drain_slot),
    .span_out_valid      (span_out_valid),
    .span_out_beat       (span_out_beat),
    .span_out_drain      (span_out_drain),
    .span_out_drain_slot (span_out_drain_slot),
    .stall_in            (stall_in),
    .stall_local         (fifo_stall),
    .stall_out           (stall_out),
    .ready_in            (ready_in),
    .ready_local         (line_pending),
    .ready_out           (ready_out),
    .drain_in_valid      (drain_in_valid),
    .drain_in_data       (drain_in_data),
    .answer_valid        (answer_valid),
    .answer_data         (answer_data),
    .drain_out_valid     (drain_out_valid),
    .drain_out_data      (drain_out_data)
  );

  // Span FIFO
  sre_span_fifo u_span_fifo (
    .clk         (clk),
    .rst_n       (strip_rst_n),
    .pin_rst_n   (rst_n),
    .test_enable (test_enable),
    .strip_id    (strip_id),
    .in_valid    (span_out_valid),
    .in_beat     (span_out_beat[123:0]),
    .stall       (fifo_stall),
    .out_valid   (head_valid),
    .out_beat    (head_beat),
    .out_pop     (head_pop)
  );

  // Decode and sweep
  sre_span_decode u_span_decode (
    .clk               (clk),
    .rst_n             (strip_rst_n),
    .test_enable       (test_enable),
    .strip_id          (strip_id),
    .head_valid        (head_valid),
    .head_beat         (head_beat),
    .head_pop          (head_pop),
    .hold              (hold),
    .op_valid          (op_valid),
    .op_line_end       (op_line_end),
    .op_image          (op_image),
    .op_slot           (op_slot),
    .op_group          (op_group),
    .op_lane_enable    (op_lane_enable),
    .op_image_lane     (op_image_lane),
    .op_distance_left  (op_distance_left),
    .op_distance_right (op_distance_right),
    .op_slope_left     (op_slope_left),
    .op_slope_right    (op_slope_right),
    .op_row_cover      (op_row_cover),
    .op_channel        (op_channel),
    .op_step           (op_step),
    .op_pixel_first    (op_pixel_first),
    .op_pixel_second   (op_pixel_second)
  );

  // A drain read that meets a blend read holds every lane for a cycle
  assign hold = (|drain_read) && (|need_read);

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    sre_lane #(
      .LANE (lane)
    ) u_lane (
      .clk               (clk),
      .rst_n             (strip_rst_n),
      .test_enable       (test_enable),
      .hold              (hold),
      .op_valid          (op_valid),
      .op_line_end       (op_line_end),
      .op_image          (op_image),
      .op_slot           (op_slot),
      .op_group          (op_group),
      .op_enable         (op_lane_enable[lane]),
      .op_image_lane     (op_image_lane),
      .op_distance_left  (op_distance_left),
      .op_distance_right (op_distance_right),
      .op_slope_left     (op_slope_left),
      .op_slope_right    (op_slope_right),
      .op_row_cover      (op_row_cover),
      .op_channel        (op_channel),
      .op_step           (op_step),
      .op_pixel_first    (op_pixel_first),
      .op_pixel_second   (op_pixel_second),
      .drain_read        (drain_read[lane]),
      .drain_addr        (drain_addr),
      .need_read         (need_read[lane]),
      .read_data         (lane_data[lane]),
      .line_done         (lane_line_done[lane])
    );
  end

  // Drain answers and line flag
  sre_drain u_drain (
    .clk           (clk),
    .rst_n         (strip_rst_n),
    .pin_rst_n     (rst_n),
    .strip_id      (strip_id),
    .request_valid (span_out_drain),
    .request_slot  (span_out_drain_slot),
    .line_done     (&lane_line_done),
    .read_lanes    (drain_read),
    .read_addr     (drain_addr),
    .lane_data     (lane_data),
    .render_valid  (op_valid),
    .render_slot   (op_slot),
    .answer_valid  (answer_valid),
    .answer_data   (answer_data),
    .line_pending  (line_pending)
  );

  // The constraints time strip_id as a multicycle path, which holds only
  // while the pins never change after reset. The reset pin counts too,
  // because the synchronized reset can start high in simulation until the
  // first clock edge clears it. The units' assertions take the pin for the
  // same reason.
  assert property (@(posedge clk) disable iff (!rst_n || !strip_rst_n) $stable(strip_id))
  else $error("strip_id changed while the partition runs");

endmodule
