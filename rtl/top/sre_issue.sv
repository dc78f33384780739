// Issue register at the head of the span bus.
// A span beat is taken from the span generator unless the registered stall from P0 is up, and a FILL
// also needs a free line buffer slot. Three slots are free at reset, each FILL takes one and each drained
// line gives one back. Drain requests ride in the same register with their own valid and are never held.
module sre_issue
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // beats from the span generator
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat,

  // drain requests and line turns from the display side
  input  logic         drain_req,
  input  logic [1:0]   drain_slot,
  input  logic         line_drained,

  // line descriptors from the scheduler
  input  logic         line_valid,
  input  logic         line_first_in,
  input  logic         line_last_in,
  output logic         line_pop,

  // issued lines to the display side
  output logic         line_push,
  output logic         line_first,
  output logic         ev_frame_done,

  // stall from P0
  input  logic         stall_in,

  // span bus head
  output logic         span_valid,
  output logic [127:0] span_beat,
  output logic         span_drain,
  output logic [1:0]   span_drain_slot
);

  logic       stall;
  logic [1:0] free_slots;
  logic       is_fill;
  logic       is_line_end;
  logic       fire;

  assign is_fill = beat[1:0] == BEAT_FILL;
  assign is_line_end = beat[1:0] == BEAT_LINE_END;
  assign beat_ready = !stall && !(is_fill && free_slots == 2'd0);
  assign fire = beat_valid && beat_ready;
  assign line_pop = fire && is_line_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
      free_slots <= 2'd3;
      span_valid <= 1'b0;
      span_drain <= 1'b0;
      span_drain_slot <= '0;
      line_push <= 1'b0;
      line_first <= 1'b0;
      ev_frame_done <= 1'b0;
    end else begin
      stall <= stall_in;
      free_slots <= free_slots - 2'(fire && is_fill) + 2'(line_drained);
      span_valid <= fire;
      span_drain <= drain_req;
      span_drain_slot <= drain_slot;
      line_push <= line_pop;
      line_first <= line_pop && line_first_in;
      ev_frame_done <= line_pop && line_last_in;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      span_beat <= beat;
    end
  end

  // every LINE_END has its descriptor, and a slot is never returned twice
  always_ff @(posedge clk) begin
    if (rst_n && line_pop) begin
      assert (line_valid) else $error("LINE_END issued without a line descriptor");
    end
    if (rst_n && line_drained && !(fire && is_fill)) begin
      assert (free_slots != 2'd3) else $error("line drained with every slot free");
    end
  end

endmodule
