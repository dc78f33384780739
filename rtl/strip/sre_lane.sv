// One lane of the partition: coverage, color and blend of every LANES-th
// pixel, with a read-modify-write of the lane's line-buffer SRAM. Three
// stages turn the group op into a pixel color and alpha, then port A reads
// the old pixel and port B writes the blend three cycles later. Opaque pixels
// skip the read. A read of an address that is still in the write pipeline
// takes the newer value from the write history, and a drain read on port A
// holds the stages up to the read for a cycle.
module sre_lane
  import sre_pkg::*;
#(
  parameter int LANE = 0,
  localparam int LANE_BITS = $clog2(LANES),
  localparam int GROUP_BITS = $clog2(LANE_PIXELS),
  localparam int ADDR_BITS = $clog2(3 * LANE_PIXELS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  hold,

  input  logic                  op_valid,
  input  logic                  op_line_end,
  input  logic                  op_image,
  input  logic [1:0]            op_slot,
  input  logic [GROUP_BITS-1:0] op_group,
  input  logic                  op_enable,
  input  logic [LANE_BITS-1:0]  op_image_lane,
  input  logic signed [16:0]    op_distance_left,
  input  logic signed [16:0]    op_distance_right,
  input  logic [4:0]            op_slope_left,
  input  logic [4:0]            op_slope_right,
  input  logic [4:0]            op_row_cover,
  input  logic [3:0][19:0]      op_channel,
  input  logic [3:0][7:0]       op_step,
  input  logic [31:0]           op_pixel_first,
  input  logic [31:0]           op_pixel_second,

  input  logic                  drain_read,
  input  logic [ADDR_BITS-1:0]  drain_addr,

  output logic                  need_read,
  output logic [31:0]           read_data,
  output logic                  line_done
);

  localparam int ALPHA = 3;
  localparam logic signed [16:0] LANE_DISTANCE = 17'(16 * LANE);
  localparam logic signed [19:0] LANE_FACTOR = 20'(LANE);
  localparam bit WRAP_LANE = LANE == 0;

  logic data_clk;
  logic busy;

  logic [GROUP_BITS-1:0] group_here;
  logic [ADDR_BITS-1:0]  addr_here;
  logic signed [16:0]    distance_left_here;
  logic signed [16:0]    distance_right_here;
  logic [31:0]           pixel_here;
  logic [3:0][7:0]       channel_here;

  logic                  p1_valid;
  logic                  p1_line_end;
  logic [ADDR_BITS-1:0]  p1_addr;
  logic signed [8:0]     p1_distance_left;
  logic signed [8:0]     p1_distance_right;
  logic [4:0]            p1_slope_left;
  logic [4:0]            p1_slope_right;
  logic [4:0]            p1_row_cover;
  logic [3:0][7:0]       p1_channel;

  logic [4:0]            cover_left;
  logic [4:0]            cover_right;
  logic [4:0]            edge_cover;
  logic [8:0]            cover_product;

  logic                  p2_valid;
  logic                  p2_line_end;
  logic [ADDR_BITS-1:0]  p2_addr;
  logic [4:0]            p2_cover;
  logic [3:0][7:0]       p2_channel;

  logic [12:0]           alpha_product;
  logic [7:0]            alpha;

  logic                  p3_write;
  logic                  p3_need_read;
  logic                  p3_line_end;
  logic [ADDR_BITS-1:0]  p3_addr;
  logic [8:0]            p3_weight;
  logic [2:0][7:0]       p3_color;

  logic                  blend_read;
  logic                  read_enable;
  logic [ADDR_BITS-1:0]  read_addr;

  logic                  m_valid;
  logic                  m_line_end;
  logic [ADDR_BITS-1:0]  m_addr;
  logic                  m_blend;
  logic [8:0]            m_keep;
  logic [2:0][15:0]      m_source;

  logic                  b_valid;
  logic                  b_line_end;
  logic [ADDR_BITS-1:0]  b_addr;
  logic                  b_blend;
  logic [8:0]            b_keep;
  logic [2:0][15:0]      b_source;
  logic                  b_from_write;
  logic                  b_from_last;
  logic                  b_from_older;

  logic [23:0]           destination;
  logic [2:0][15:0]      blend_sum;
  logic [2:0][7:0]       result;

  logic                  w_valid;
  logic                  w_line_end;
  logic [ADDR_BITS-1:0]  w_addr;
  logic [23:0]           w_data;
  logic                  last_valid;
  logic [ADDR_BITS-1:0]  last_addr;
  logic [23:0]           last_data;
  logic [23:0]           older_data;

  function automatic logic signed [8:0] clamp_distance(input logic signed [16:0] distance);
    if (distance < -17'sd128) begin
      clamp_distance = -9'sd128;
    end else if (distance > 17'sd128) begin
      clamp_distance = 9'sd128;
    end else begin
      clamp_distance = 9'(distance);
    end
  endfunction

  function automatic logic [7:0] clamp_level(input logic signed [19:0] value);
    if (value < 0) begin
      clamp_level = 8'd0;
    end else if (value > 20'sd255) begin
      clamp_level = 8'd255;
    end else begin
      clamp_level = value[7:0];
    end
  endfunction

  function automatic logic [4:0] edge_coverage(input logic signed [8:0] distance, input logic [4:0] slope);
    logic signed [14:0] product;
    logic signed [10:0] level;
    product = distance * $signed({1'b0, slope});
    level = 11'(product >>> 4) + 11'sd8;
    if (level < 0) begin
      edge_coverage = 5'd0;
    end else if (level > 11'sd16) begin
      edge_coverage = 5'd16;
    end else begin
      edge_coverage = level[4:0];
    end
  endfunction

  // Pipeline registers idle between spans
  assign busy = op_valid | p1_valid | p2_valid | p3_write | m_valid | b_valid | w_valid | last_valid;

  sre_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  // Stage 1: this lane's pixel, distances and channels. The second pixel of
  // an image pair can fall into lane 0 of the next group.
  assign group_here = op_group + GROUP_BITS'(WRAP_LANE && op_image && op_image_lane == '1);
  assign addr_here = ADDR_BITS'(op_slot) * ADDR_BITS'(LANE_PIXELS) + ADDR_BITS'(group_here);
  assign distance_left_here = op_distance_left + LANE_DISTANCE;
  assign distance_right_here = op_distance_right - LANE_DISTANCE;
  assign pixel_here = LANE_BITS'(LANE) == op_image_lane ? op_pixel_first : op_pixel_second;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      if (op_image) begin
        channel_here[channel] = pixel_here[8*channel +: 8];
      end else begin
        channel_here[channel] = clamp_level(($signed(op_channel[channel])
                                           + $signed(op_step[channel]) * LANE_FACTOR) >>> 4);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_line_end <= 1'b0;
    end else if (!hold) begin
      p1_valid <= op_valid && op_enable;
      p1_line_end <= op_valid && op_line_end;
    end
  end

  always_ff @(posedge data_clk) begin
    if (!hold) begin
      p1_addr <= addr_here;
      p1_distance_left <= clamp_distance(distance_left_here);
      p1_distance_right <= clamp_distance(distance_right_here);
      p1_slope_left <= op_slope_left;
      p1_slope_right <= op_slope_right;
      p1_row_cover <= op_row_cover;
      p1_channel <= channel_here;
    end
  end

  // Stage 2: coverage
  assign cover_left = edge_coverage(p1_distance_left, p1_slope_left);
  assign cover_right = edge_coverage(p1_distance_right, p1_slope_right);
  assign edge_cover = cover_left < cover_right ? cover_left : cover_right;
  assign cover_product = edge_cover * p1_row_cover;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p2_line_end <= 1'b0;
    end else if (!hold) begin
      p2_valid <= p1_valid;
      p2_line_end <= p1_line_end;
    end
  end

  always_ff @(posedge data_clk) begin
    if (!hold) begin
      p2_addr <= p1_addr;
      p2_cover <= 5'(cover_product >> 4);
      p2_channel <= p1_channel;
    end
  end

  // Stage 3: effective alpha, and whether the old pixel is needed
  assign alpha_product = p2_channel[ALPHA] * p2_cover + 13'd8;
  assign alpha = 8'(alpha_product >> 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_write <= 1'b0;
      p3_need_read <= 1'b0;
      p3_line_end <= 1'b0;
    end else if (!hold) begin
      p3_write <= p2_valid && alpha != 8'd0;
      p3_need_read <= p2_valid && alpha != 8'd0 && alpha != 8'd255;
      p3_line_end <= p2_line_end;
    end
  end

  always_ff @(posedge data_clk) begin
    if (!hold) begin
      p3_addr <= p2_addr;
      p3_weight <= {1'b0, alpha} + 9'(alpha[7]);
      p3_color <= p2_channel[2:0];
    end
  end

  assign need_read = p3_need_read;

  // Port A: drain read or blend read. The write of this cycle is to the same
  // address when the read comes from the write history, and the macro must
  // never see that pair, so the read is dropped.
  assign blend_read = p3_need_read && !hold && !(w_valid && w_addr == p3_addr);
  assign read_enable = drain_read || blend_read;
  assign read_addr = drain_read ? drain_addr : p3_addr;

  // Memory stage: the source term does not depend on the old pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_line_end <= 1'b0;
    end else begin
      m_valid <= p3_write && !hold;
      m_line_end <= p3_line_end && !hold;
    end
  end

  always_ff @(posedge data_clk) begin
    m_addr <= p3_addr;
    m_blend <= p3_need_read;
    m_keep <= 9'd256 - p3_weight;
    for (int channel = 0; channel < 3; channel++) begin
      m_source[channel] <= 16'(p3_color[channel]) * 16'(p3_weight);
    end
  end

  // Write history matches, one cycle ahead of the blend
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_line_end <= 1'b0;
    end else begin
      b_valid <= m_valid;
      b_line_end <= m_line_end;
    end
  end

  always_ff @(posedge data_clk) begin
    b_addr <= m_addr;
    b_blend <= m_blend;
    b_keep <= m_keep;
    b_source <= m_source;
    b_from_write <= b_valid && b_addr == m_addr;
    b_from_last <= w_valid && w_addr == m_addr;
    b_from_older <= last_valid && last_addr == m_addr;
  end

  // Blend stage
  always_comb begin
    if (b_from_write) begin
      destination = w_data;
    end else if (b_from_last) begin
      destination = last_data;
    end else if (b_from_older) begin
      destination = older_data;
    end else begin
      destination = read_data[23:0];
    end
    if (!b_blend) begin
      destination = '0;
    end
  end

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      blend_sum[channel] = b_source[channel] + 16'(destination[8*channel +: 8]) * 16'(b_keep);
      result[channel] = blend_sum[channel][15:8];
    end
  end

  // Write stage and its history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_line_end <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      w_valid <= b_valid;
      w_line_end <= b_line_end;
      last_valid <= w_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    w_addr <= b_addr;
    w_data <= result;
    last_addr <= w_addr;
    last_data <= w_data;
    older_data <= last_data;
  end

  assign line_done = w_line_end;

  // Line buffer
  if (ADDR_BITS == 8) begin : g_buffer
    sre_sram_2p_256x32 u_buffer (
      .clk     (clk),
      .rd_en   (read_enable),
      .rd_addr (read_addr),
      .rd_data (read_data),
      .wr_en   (w_valid),
      .wr_addr (w_addr),
      .wr_data ({8'd0, w_data})
    );
  end else begin : g_buffer
    sre_sram_2p_512x32 u_buffer (
      .clk     (clk),
      .rd_en   (read_enable),
      .rd_addr (read_addr),
      .rd_data (read_data),
      .wr_en   (w_valid),
      .wr_addr (w_addr),
      .wr_data ({8'd0, w_data})
    );
  end

endmodule
