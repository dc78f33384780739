// Span FIFO, filled only by beats that can touch this strip
module sre_span_fifo
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pin_rst_n,
  input  logic         test_enable,
  input  logic [1:0]   strip_id,

  input  logic         in_valid,
  input  logic [123:0] in_beat,
  output logic         stall,

  output logic         out_valid,
  output logic [123:0] out_beat,
  input  logic         out_pop
);

  localparam int POINTER_BITS = $clog2(SPAN_FIFO_DEPTH);
  localparam int STALL_COUNT = SPAN_FIFO_DEPTH - STALL_FREE_ENTRIES;

  logic [1:0]  kind;
  logic [10:0] strip_first;
  logic [11:0] strip_end;
  logic [11:0] shape_left;
  logic [11:0] shape_right;
  logic        shape_hit;
  logic [11:0] image_x;
  logic [11:0] image_next;
  logic        image_hit;
  logic        push;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [SPAN_FIFO_DEPTH-1:0] entry_clk;
  logic [123:0] entry [SPAN_FIFO_DEPTH];

  // Strip bounds in pixels
  assign strip_first = 11'(strip_id) * 11'(STRIP_PIXELS);
  assign strip_end = 12'(strip_first) + 12'(STRIP_PIXELS);

  // A shape reaches at most 8 pixels beyond its edges at the smallest slope
  assign kind = in_beat[1:0];
  assign shape_left = 12'(in_beat[18:8]);
  assign shape_right = 12'((16'(in_beat[33:19]) + 16'd15) >> 4);
  assign shape_hit = (shape_left < strip_end + 12'd8) && (shape_right + 12'd8 > 12'(strip_first));

  assign image_x = 12'(in_beat[14:4]);
  assign image_next = image_x + 12'd1;
  assign image_hit = (in_beat[15] && image_x >= 12'(strip_first) && image_x < strip_end)
                   || (in_beat[16] && image_next >= 12'(strip_first) && image_next < strip_end);

  always_comb begin
    case (kind)
      BEAT_SHAPE: push = in_valid && shape_hit;
      BEAT_IMAGE: push = in_valid && image_hit;
      default:    push = in_valid;
    endcase
  end

  // Pointers and fill level
  assign out_valid = count != '0;
  assign stall = count >= (POINTER_BITS+1)'(STALL_COUNT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (out_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(out_pop);
    end
  end

  // Entries, each clocked only when written
  for (genvar i = 0; i < SPAN_FIFO_DEPTH; i++) begin : g_entry
    sre_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[i])
    );

    logic [123:0] data;

    always_ff @(posedge entry_clk[i]) begin
      data <= in_beat;
    end

    assign entry[i] = data;
  end

  assign out_beat = entry[read_pointer];

  // The stall threshold leaves room for every beat in flight
  assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) !(push && count == (POINTER_BITS+1)'(SPAN_FIFO_DEPTH)))
  else $error("span FIFO overflow");

  assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) !(out_pop && !out_valid))
  else $error("span FIFO underflow");

endmodule
