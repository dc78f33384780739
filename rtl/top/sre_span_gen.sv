// Turns each command of the line walk into span bus beats, in command order.
// A rectangle or gradient row gives one SHAPE beat when it is visible, an image row gives one IMAGE
// beat for each pixel pair with a pixel on screen, and FILL and LINE_END pass straight through.
// A row inside a rounded corner needs a square root, which the front stage works out over four cycles
// while the slope stage divides and forms the beat of the row before.
module sre_span_gen
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // commands
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [1:0]   cmd_kind,
  input  logic [127:0] cmd_header,
  input  logic [8:0]   cmd_line,
  input  logic [1:0]   cmd_slot,

  // image pixel pairs
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [63:0]  pix_data,
  input  logic         pix_error,

  // span beats
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat
);

  localparam logic [1:0] CMD_FILL = 2'd0;
  localparam logic [1:0] CMD_OBJECT = 2'd1;
  localparam logic [1:0] CMD_LINE_END = 2'd3;

  // Front stage: command register and square root
  logic         front_valid;
  logic [1:0]   front_count;
  logic [1:0]   front_kind;
  logic [127:0] front_header;
  logic [8:0]   front_line;
  logic [1:0]   front_slot;
  logic [13:0]  front_radicand;
  logic [10:0]  front_remainder;
  logic [9:0]   front_value;

  logic [1:0]   object_kind;
  logic [8:0]   first_line;
  logic [8:0]   last_line;
  logic [14:0]  left_edge;
  logic [14:0]  right_edge;
  logic [5:0]   radius;
  logic [3:0]   top_coverage;
  logic [3:0]   bottom_coverage;
  logic [31:0]  color;
  logic [31:0]  steps;
  logic [10:0]  image_width;

  assign object_kind = front_header[1:0];
  assign first_line = front_header[10:2];
  assign last_line = front_header[19:11];
  assign left_edge = front_header[34:20];
  assign right_edge = front_header[49:35];
  assign radius = front_header[55:50];
  assign top_coverage = front_header[59:56];
  assign bottom_coverage = front_header[63:60];
  assign color = front_header[95:64];
  assign steps = front_header[127:96];
  assign image_width = front_header[106:96];

  // Command decode
  logic         is_object;
  logic         is_rect;
  logic         is_image;
  logic         is_dropped;
  logic [1:0]   front_beat_kind;

  assign is_object = front_kind == CMD_OBJECT;
  assign is_rect = is_object && object_kind == KIND_RECT;
  assign is_image = is_object && object_kind == KIND_IMAGE;
  assign is_dropped = is_object && (object_kind == KIND_SKIPPED || (object_kind == KIND_IMAGE && image_width == 11'd0));

  always_comb begin
    case (front_kind)
      CMD_FILL: front_beat_kind = BEAT_FILL;
      CMD_OBJECT: front_beat_kind = is_image ? BEAT_IMAGE : BEAT_SHAPE;
      default: front_beat_kind = BEAT_LINE_END;
    endcase
  end

  // Distance to the nearer end line
  logic [8:0]   from_first;
  logic [8:0]   from_last;
  logic [8:0]   distance;
  logic         in_corner;
  logic [5:0]   corner_depth;

  assign from_first = front_line - first_line;
  assign from_last = last_line - front_line;
  assign distance = (from_first < from_last) ? from_first : from_last;
  assign in_corner = is_rect && distance < {3'd0, radius};
  assign corner_depth = radius - distance[5:0] - 6'd1;

  // Row coverage
  logic [4:0]   top_full;
  logic [4:0]   bottom_full;
  logic [4:0]   front_row;

  assign top_full = (top_coverage == 4'd0) ? 5'd16 : {1'b0, top_coverage};
  assign bottom_full = (bottom_coverage == 4'd0) ? 5'd16 : {1'b0, bottom_coverage};

  always_comb begin
    front_row = 5'd16;
    if (is_rect && from_first == 9'd0 && from_last == 9'd0) begin
      front_row = (top_full < bottom_full) ? top_full : bottom_full;
    end else if (is_rect && from_first == 9'd0) begin
      front_row = top_full;
    end else if (is_rect && from_last == 9'd0) begin
      front_row = bottom_full;
    end
  end

  // Radicand
  // We use 256 r^2 - v^2 = (16 r - v) (16 r + v) = 64 (2 d + 1) (4 r - 2 d - 1), which needs one
  // 7 by 8 bit product instead of two squares. The factor 64 gives three zero digit pairs at the end.
  logic [6:0]   near_factor;
  logic [7:0]   far_factor;
  logic [13:0]  radicand;

  assign near_factor = {distance[5:0], 1'b1};
  assign far_factor = {radius, 2'b00} - {1'b0, distance[5:0], 1'b1};
  assign radicand = near_factor * far_factor;

  // Square root digits
  typedef struct packed {
    logic [10:0] remainder;
    logic [9:0]  value;
  } root_state_t;

  // Digit n sees a root of n bits and a remainder of n + 1 bits. We mask both to those widths to let
  // synthesis build narrow subtractors for the early digits, which is how the first cycle fits four.
  function automatic root_state_t root_digit(root_state_t state, logic [1:0] pair, int digit);
    root_state_t result;
    logic [10:0] remainder;
    logic [9:0]  value;
    logic [12:0] partial;
    logic [13:0] trial;

    remainder = state.remainder & 11'((1 << (digit + 1)) - 1);
    value = state.value & 10'((1 << digit) - 1);
    partial = {remainder, pair};
    trial = {1'b0, partial} - {2'b00, value, 2'b01};
    if (trial[13]) begin
      result.remainder = partial[10:0];
      result.value = {value[8:0], 1'b0};
    end else begin
      result.remainder = trial[10:0];
      result.value = {value[8:0], 1'b1};
    end
    return result;
  endfunction

  logic [19:0]  root_operand;
  root_state_t  root_next;

  assign root_operand = {front_radicand, 6'd0};

  always_comb begin
    root_next = {front_remainder, front_value};
    case (front_count)
      2'd1: begin
        for (int digit = 0; digit < 4; digit++) begin
          root_next = root_digit(root_next, root_operand[19 - 2 * digit -: 2], digit);
        end
      end
      2'd2: begin
        for (int digit = 4; digit < 7; digit++) begin
          root_next = root_digit(root_next, root_operand[19 - 2 * digit -: 2], digit);
        end
      end
      default: begin
        for (int digit = 7; digit < 10; digit++) begin
          root_next = root_digit(root_next, root_operand[19 - 2 * digit -: 2], digit);
        end
      end
    endcase
  end

  // Front handshake
  logic         front_done;
  logic         front_forward;
  logic         front_leave;
  logic         slope_valid;

  assign front_done = !in_corner || front_count == 2'd3;
  assign front_forward = front_valid && !is_dropped && front_done && !slope_valid;
  assign front_leave = front_forward || (front_valid && is_dropped);

  // Only a corner row lets the next command in during the cycle it leaves, to keep to four cycles a
  // row. Other commands leave a gap of one cycle, which keeps cmd_ready a function of registers.
  assign cmd_ready = !front_valid || (front_count == 2'd3 && !slope_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      front_count <= 2'd0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        front_valid <= 1'b1;
      end else if (front_leave) begin
        front_valid <= 1'b0;
      end

      if (front_leave) begin
        front_count <= 2'd0;
      end else if (front_valid && !front_done) begin
        front_count <= front_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      front_kind <= cmd_kind;
      front_header <= cmd_header;
      front_line <= cmd_line;
      front_slot <= cmd_slot;
    end

    if (front_count == 2'd0) begin
      front_radicand <= radicand;
      front_remainder <= 11'd0;
      front_value <= 10'd0;
    end else if (!front_done) begin
      front_remainder <= root_next.remainder;
      front_value <= root_next.value;
    end
  end

  // Slope stage: inset and 16 h / v in two cycles, edges, image pairs
  logic         slope_second;
  logic         slope_full;
  logic [1:0]   slope_kind;
  logic [1:0]   slope_slot;
  logic [14:0]  slope_left;
  logic [14:0]  slope_right;
  logic [4:0]   slope_row;
  logic [31:0]  slope_color;
  logic [31:0]  slope_steps;
  logic [9:0]   slope_inset;
  logic [5:0]   slope_radius;
  logic [5:0]   slope_depth;
  logic [9:0]   slope_remainder;
  logic [1:0]   slope_quotient;
  logic [11:0]  pair_x;
  logic [10:0]  pixels_left;

  // Division digits
  logic [9:0]   slope_v;
  logic [9:0]   division_remainder;
  logic [1:0]   division_bits;

  assign slope_v = {slope_depth, 4'b1000};

  always_comb begin
    logic [10:0] shifted;
    logic [11:0] difference;

    division_remainder = slope_remainder;
    division_bits = 2'b00;
    for (int digit = 0; digit < 2; digit++) begin
      shifted = {division_remainder, 1'b0};
      difference = {1'b0, shifted} - {2'b00, slope_v};
      if (difference[11]) begin
        division_remainder = shifted[9:0];
        division_bits = {division_bits[0], 1'b0};
      end else begin
        division_remainder = difference[9:0];
        division_bits = {division_bits[0], 1'b1};
      end
    end
  end

  // Slope and edges
  logic [3:0]   quotient;
  logic [4:0]   slope_g;
  logic [15:0]  span_left;
  logic [16:0]  span_right;
  logic         shape_visible;

  assign quotient = {slope_quotient, division_bits};
  assign slope_g = slope_full ? 5'd16 : (quotient == 4'd0) ? 5'd1 : {1'b0, quotient};
  assign span_left = {1'b0, slope_left} + {6'd0, slope_inset};
  assign span_right = {2'b00, slope_right} - {7'd0, slope_inset};

  // A span is dropped only when no partition's range test would take it, that is when
  // (xl >> 4) - 8 is 1280 or more. A tighter test could lose a span whose soft edge still
  // covers pixel 1279.
  assign shape_visible = !span_right[16] && span_left < span_right[15:0] && span_left[15:4] < 12'(LINE_PIXELS + 8);

  // Image pair mask
  logic [1:0]   pair_mask;
  logic [31:0]  pair_even;
  logic [31:0]  pair_odd;
  logic         last_pair;

  assign pair_mask[0] = pair_x < 12'(LINE_PIXELS);
  assign pair_mask[1] = pair_x < 12'(LINE_PIXELS - 1) && pixels_left > 11'd1;
  assign pair_even = (pair_mask[0] && !pix_error) ? pix_data[31:0] : 32'd0;
  assign pair_odd = (pair_mask[1] && !pix_error) ? pix_data[63:32] : 32'd0;
  assign last_pair = pixels_left < 11'd3;

  // Slope handshake
  logic         beat_accept;
  logic         shape_last;
  logic         one_beat_done;
  logic         one_beat_send;
  logic         one_beat_leave;
  logic         image_active;
  logic         pair_taken;
  logic         slope_leave;
  logic         beat_load;

  assign beat_accept = !beat_valid || beat_ready;
  assign shape_last = slope_full || slope_second;
  assign one_beat_done = slope_valid && slope_kind != BEAT_IMAGE && (slope_kind != BEAT_SHAPE || shape_last);
  assign one_beat_send = slope_kind != BEAT_SHAPE || shape_visible;
  assign one_beat_leave = one_beat_done && (beat_accept || !one_beat_send);
  assign image_active = slope_valid && slope_kind == BEAT_IMAGE;
  assign pix_ready = image_active && (beat_accept || pair_mask == 2'b00);
  assign pair_taken = pix_valid && pix_ready;
  assign slope_leave = one_beat_leave || (pair_taken && last_pair);
  assign beat_load = (one_beat_leave && one_beat_send) || (pair_taken && pair_mask != 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_valid <= 1'b0;
      slope_second <= 1'b0;
    end else begin
      if (front_forward) begin
        slope_valid <= 1'b1;
      end else if (slope_leave) begin
        slope_valid <= 1'b0;
      end

      if (front_forward) begin
        slope_second <= 1'b0;
      end else if (slope_valid && !shape_last) begin
        slope_second <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (front_forward) begin
      slope_full <= !in_corner;
      slope_kind <= front_beat_kind;
      slope_slot <= front_slot;
      slope_left <= left_edge;
      slope_right <= right_edge;
      slope_row <= front_row;
      slope_color <= (front_kind == CMD_FILL) ? {8'd0, front_header[23:0]} : color;
      slope_steps <= is_rect ? 32'd0 : steps;
      slope_inset <= 10'd0;
      slope_radius <= radius;
      slope_depth <= corner_depth;
      slope_remainder <= root_next.value;
      pair_x <= {1'b0, left_edge[14:4]};
      pixels_left <= image_width;
    end else begin
      if (!slope_second) begin
        slope_remainder <= division_remainder;
        slope_quotient <= division_bits;
      end

      if (!shape_last) begin
        slope_full <= slope_v <= slope_remainder;
        slope_inset <= {slope_radius, 4'b0000} - slope_remainder;
      end

      if (pair_taken) begin
        pair_x <= pair_x + 12'd2;
        pixels_left <= pixels_left - 11'd2;
      end
    end
  end

  // Beat register
  // Bits 127:124 are 0 in every kind of beat and have no register.
  logic [123:0] beat_next;
  logic [123:0] beat_payload;

  always_comb begin
    case (slope_kind)
      BEAT_FILL: beat_next = {96'd0, slope_color[23:0], slope_slot, BEAT_FILL};
      BEAT_SHAPE: beat_next = {slope_steps, slope_color, slope_left[14:4], slope_row, slope_g, slope_g,
                               span_right[14:0], span_left[14:0], slope_slot, BEAT_SHAPE};
      BEAT_IMAGE: beat_next = {43'd0, pair_odd, pair_even, pair_mask, pair_x[10:0], slope_slot, BEAT_IMAGE};
      default: beat_next = {120'd0, slope_slot, BEAT_LINE_END};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (beat_load) begin
      beat_valid <= 1'b1;
    end else if (beat_ready) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_payload <= beat_next;
    end
  end

  assign beat = {4'd0, beat_payload};

  // Command kinds
  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      assert (cmd_kind inside {CMD_FILL, CMD_OBJECT, CMD_LINE_END});
    end
  end

endmodule
