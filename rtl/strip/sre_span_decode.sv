// Span decode and sweep sequencer of one partition.
// A beat from the span FIFO is clipped to the strip in the clip stage, which
// also finds the first and last lane group it touches, and the sweep stage
// then walks those groups one per cycle, handing every lane the same group
// op. The op carries the values at lane 0's pixel; each lane adds its own
// offset. Fills and images are set up as full-coverage shapes, so the lanes
// see a single kind of work.
module sre_span_decode
  import sre_pkg::*;
#(
  localparam int LANE_BITS = $clog2(LANES),
  localparam int GROUP_BITS = $clog2(LANE_PIXELS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic [1:0]            strip_id,

  input  logic                  head_valid,
  input  logic [123:0]          head_beat,
  output logic                  head_pop,

  input  logic                  hold,

  output logic                  op_valid,
  output logic                  op_line_end,
  output logic                  op_image,
  output logic [1:0]            op_slot,
  output logic [GROUP_BITS-1:0] op_group,
  output logic [LANES-1:0]      op_lane_enable,
  output logic [LANE_BITS-1:0]  op_image_lane,
  output logic signed [16:0]    op_distance_left,
  output logic signed [16:0]    op_distance_right,
  output logic [4:0]            op_slope_left,
  output logic [4:0]            op_slope_right,
  output logic [4:0]            op_row_cover,
  output logic [3:0][19:0]      op_channel,
  output logic [3:0][7:0]       op_step,
  output logic [31:0]           op_pixel_first,
  output logic [31:0]           op_pixel_second
);

  // Fills and images start this far inside both edges, so that every lane
  // still clamps to full coverage after a whole strip of steps.
  localparam logic signed [16:0] INSIDE = 17'sd16384;

  logic data_clk;

  logic [1:0]           head_kind;
  logic [10:0]          strip_first;
  logic [6:0]           reach_left;
  logic [6:0]           reach_right;
  logic signed [16:0]   left_sum;
  logic signed [16:0]   right_sum;
  logic signed [12:0]   left_pixel;
  logic signed [12:0]   right_pixel;
  logic signed [12:0]   first_pixel;
  logic signed [12:0]   last_pixel;
  logic [8:0]           first_local;
  logic [8:0]           last_local;
  logic                 shape_empty;
  logic [LANES-1:0]     shape_first_mask;
  logic signed [11:0]   image_local;
  logic                 image_take_first;
  logic                 image_take_second;
  logic [LANE_BITS-1:0] image_lane;
  logic [LANE_BITS-1:0] image_lane_next;
  logic [LANES-1:0]     image_mask;

  logic                  head_empty;
  logic [GROUP_BITS-1:0] head_first_group;
  logic [GROUP_BITS-1:0] head_last_group;
  logic [LANES-1:0]      head_first_mask;
  logic [LANE_BITS-1:0]  head_last_lane;
  logic [10-LANE_BITS:0] head_x_first;

  logic                  head_line_end;
  logic                  absorb;

  logic                  clip_valid;
  logic                  clip_ready;
  logic                  clip_end_after;
  logic [123:0]          clip_beat;
  logic [GROUP_BITS-1:0] clip_first_group;
  logic [GROUP_BITS-1:0] clip_last_group;
  logic [LANES-1:0]      clip_first_mask;
  logic [LANE_BITS-1:0]  clip_last_lane;
  logic [10-LANE_BITS:0] clip_x_first;

  logic [1:0]           clip_kind;
  logic [14:0]          clip_left;
  logic [14:0]          clip_right;
  logic signed [11:0]   origin_offset;
  logic signed [16:0]   setup_distance_left;
  logic signed [16:0]   setup_distance_right;
  logic [4:0]           setup_slope_left;
  logic [4:0]           setup_slope_right;
  logic [4:0]           setup_row_cover;
  logic [3:0][19:0]     setup_channel;
  logic [3:0][7:0]      setup_step;

  logic                  sweep_valid;
  logic                  sweep_line_end;
  logic                  sweep_end_after;
  logic                  sweep_image;
  logic                  sweep_first;
  logic [GROUP_BITS-1:0] sweep_last_group;
  logic [LANES-1:0]      sweep_first_mask;
  logic [LANE_BITS-1:0]  sweep_last_lane;
  logic [LANES-1:0]      sweep_last_mask;
  logic                  sweep_last;
  logic                  sweep_take;

  // Decode registers idle between beats
  sre_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (head_valid | clip_valid | sweep_valid),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  // Pixels reached by an edge of slope g. Coverage is above zero where
  // (16x + 8 - edge) g >= -112, so the reach in 1/16 pixel is 112 / g.
  // Slopes outside 1 to 16 never occur and get the widest reach.
  function automatic logic [6:0] slope_reach(input logic [4:0] slope);
    case (slope)
      5'd1:    slope_reach = 7'd112;
      5'd2:    slope_reach = 7'd56;
      5'd3:    slope_reach = 7'd37;
      5'd4:    slope_reach = 7'd28;
      5'd5:    slope_reach = 7'd22;
      5'd6:    slope_reach = 7'd18;
      5'd7:    slope_reach = 7'd16;
      5'd8:    slope_reach = 7'd14;
      5'd9:    slope_reach = 7'd12;
      5'd10:   slope_reach = 7'd11;
      5'd11:   slope_reach = 7'd10;
      5'd12:   slope_reach = 7'd9;
      5'd13:   slope_reach = 7'd8;
      5'd14:   slope_reach = 7'd8;
      5'd15:   slope_reach = 7'd7;
      5'd16:   slope_reach = 7'd7;
      default: slope_reach = 7'd112;
    endcase
  endfunction

  // Strip bounds
  assign strip_first = 11'(strip_id) * 11'(STRIP_PIXELS);

  // Shape pixel range, clipped to the strip
  assign head_kind = head_beat[1:0];
  assign reach_left = slope_reach(head_beat[38:34]);
  assign reach_right = slope_reach(head_beat[43:39]);
  assign left_sum = $signed({2'b00, head_beat[18:4]}) + 17'sd7 - $signed({10'd0, reach_left});
  assign right_sum = $signed({2'b00, head_beat[33:19]}) - 17'sd8 + $signed({10'd0, reach_right});
  assign left_pixel = 13'(left_sum >>> 4);
  assign right_pixel = 13'(right_sum >>> 4);

  always_comb begin
    first_pixel = left_pixel;
    if (left_pixel < $signed({2'b00, strip_first})) begin
      first_pixel = $signed({2'b00, strip_first});
    end
    last_pixel = right_pixel;
    if (right_pixel > $signed({2'b00, strip_first}) + 13'(STRIP_PIXELS - 1)) begin
      last_pixel = $signed({2'b00, strip_first}) + 13'(STRIP_PIXELS - 1);
    end
  end

  assign shape_empty = first_pixel > last_pixel;
  assign first_local = 9'(first_pixel - $signed({2'b00, strip_first}));
  assign last_local = 9'(last_pixel - $signed({2'b00, strip_first}));

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      shape_first_mask[lane] = LANE_BITS'(lane) >= first_local[LANE_BITS-1:0];
    end
  end

  // Image pair, each pixel kept only inside the strip
  assign image_local = $signed({1'b0, head_beat[14:4]}) - $signed({1'b0, strip_first});
  assign image_take_first = head_beat[15] && image_local >= 0 && image_local < 12'(STRIP_PIXELS);
  assign image_take_second = head_beat[16] && image_local >= -1 && image_local < 12'(STRIP_PIXELS - 1);
  assign image_lane = head_beat[LANE_BITS+3:4];
  assign image_lane_next = image_lane + 1'b1;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      image_mask[lane] = (image_take_first && LANE_BITS'(lane) == image_lane)
                       || (image_take_second && LANE_BITS'(lane) == image_lane_next);
    end
  end

  // Clip stage inputs by beat kind
  always_comb begin
    head_empty = 1'b0;
    head_first_group = '0;
    head_last_group = GROUP_BITS'(LANE_PIXELS - 1);
    head_first_mask = '1;
    head_last_lane = '1;
    head_x_first = strip_first[10:LANE_BITS];
    case (head_kind)
      BEAT_SHAPE: begin
        head_empty = shape_empty;
        head_first_group = first_local[GROUP_BITS+LANE_BITS-1:LANE_BITS];
        head_last_group = last_local[GROUP_BITS+LANE_BITS-1:LANE_BITS];
        head_first_mask = shape_first_mask;
        head_last_lane = last_local[LANE_BITS-1:0];
        head_x_first = first_pixel[10:LANE_BITS];
      end
      BEAT_IMAGE: begin
        head_empty = !image_take_first && !image_take_second;
        head_first_group = image_local[GROUP_BITS+LANE_BITS-1:LANE_BITS];
        head_last_group = image_local[GROUP_BITS+LANE_BITS-1:LANE_BITS];
        head_first_mask = image_mask;
      end
      BEAT_LINE_END: begin
        head_last_group = '0;
        head_first_mask = '0;
      end
      default: begin
      end
    endcase
  end

  // Sweep control. A LINE_END behind a waiting beat is absorbed into it and
  // marks that beat's last op, so a line end costs no sweep cycle.
  assign sweep_last = sweep_last_group == op_group;
  assign sweep_take = !hold && (!sweep_valid || sweep_last);
  assign clip_ready = !clip_valid || sweep_take;
  assign head_line_end = head_kind == BEAT_LINE_END;
  assign absorb = head_valid && head_line_end && clip_valid && !clip_end_after && clip_kind != BEAT_LINE_END;
  assign head_pop = head_valid && (clip_ready || absorb);

  // Clip stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_valid <= 1'b0;
      clip_end_after <= 1'b0;
    end else if (absorb && !clip_ready) begin
      clip_end_after <= 1'b1;
    end else if (clip_ready) begin
      clip_valid <= head_valid && !head_empty && !absorb;
      clip_end_after <= 1'b0;
    end
  end

  always_ff @(posedge data_clk) begin
    if (clip_ready && !absorb) begin
      clip_beat <= head_beat;
      clip_first_group <= head_first_group;
      clip_last_group <= head_last_group;
      clip_first_mask <= head_first_mask;
      clip_last_lane <= head_last_lane;
      clip_x_first <= head_x_first;
    end
  end

  // Start values at lane 0 of the first group
  assign clip_kind = clip_beat[1:0];
  assign clip_left = clip_beat[18:4];
  assign clip_right = clip_beat[33:19];
  assign origin_offset = $signed({1'b0, clip_x_first, LANE_BITS'(0)}) - $signed({1'b0, clip_beat[59:49]});

  always_comb begin
    setup_distance_left = INSIDE;
    setup_distance_right = INSIDE;
    setup_slope_left = 5'd16;
    setup_slope_right = 5'd16;
    setup_row_cover = 5'd16;
    setup_channel = '0;
    setup_step = '0;
    case (clip_kind)
      BEAT_SHAPE: begin
        setup_distance_left = $signed({2'b00, clip_x_first, LANE_BITS'(0), 4'd8}) - $signed({2'b00, clip_left});
        setup_distance_right = $signed({2'b00, clip_right}) - $signed({2'b00, clip_x_first, LANE_BITS'(0), 4'd8});
        setup_slope_left = clip_beat[38:34];
        setup_slope_right = clip_beat[43:39];
        setup_row_cover = clip_beat[48:44];
        for (int channel = 0; channel < 4; channel++) begin
          setup_step[channel] = clip_beat[92+8*channel +: 8];
          setup_channel[channel] = $signed({8'd0, clip_beat[60+8*channel +: 8], 4'd8})
                                 + $signed(clip_beat[92+8*channel +: 8]) * origin_offset;
        end
      end
      BEAT_FILL: begin
        for (int channel = 0; channel < 3; channel++) begin
          setup_channel[channel] = {8'd0, clip_beat[4+8*channel +: 8], 4'd8};
        end
        setup_channel[3] = {8'd0, 8'd255, 4'd8};
      end
      default: begin
      end
    endcase
  end

  // Sweep stage, one lane group per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_valid <= 1'b0;
      sweep_end_after <= 1'b0;
    end else if (sweep_take) begin
      sweep_valid <= clip_valid;
      sweep_end_after <= clip_end_after || absorb;
    end
  end

  always_ff @(posedge data_clk) begin
    if (sweep_take) begin
      sweep_line_end <= clip_kind == BEAT_LINE_END;
      sweep_image <= clip_kind == BEAT_IMAGE;
      sweep_first <= 1'b1;
      sweep_last_group <= clip_last_group;
      sweep_first_mask <= clip_first_mask;
      sweep_last_lane <= clip_last_lane;
      op_slot <= clip_beat[3:2];
      op_group <= clip_first_group;
      op_image_lane <= clip_beat[LANE_BITS+3:4];
      op_distance_left <= setup_distance_left;
      op_distance_right <= setup_distance_right;
      op_slope_left <= setup_slope_left;
      op_slope_right <= setup_slope_right;
      op_row_cover <= setup_row_cover;
      op_channel <= setup_channel;
      op_step <= setup_step;
      op_pixel_first <= clip_beat[48:17];
      op_pixel_second <= clip_beat[80:49];
    end else if (!hold) begin
      sweep_first <= 1'b0;
      op_group <= op_group + 1'b1;
      op_distance_left <= op_distance_left + 17'(16 * LANES);
      op_distance_right <= op_distance_right - 17'(16 * LANES);
      for (int channel = 0; channel < 4; channel++) begin
        op_channel[channel] <= op_channel[channel] + 20'($signed(op_step[channel]) * LANES);
      end
    end
  end

  // Group op to the lanes
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      sweep_last_mask[lane] = LANE_BITS'(lane) <= sweep_last_lane;
    end
  end

  assign op_valid = sweep_valid;
  assign op_line_end = sweep_line_end || (sweep_end_after && sweep_last);
  assign op_image = sweep_image;
  assign op_lane_enable = (sweep_first ? sweep_first_mask : '1) & (sweep_last ? sweep_last_mask : '1);

endmodule
