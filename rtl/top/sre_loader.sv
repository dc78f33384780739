// Reads a frame's display list into the loading bank and builds its per-line bucket lists.
// The headers stream in over AXI and are written to the header store while the bucket heads are cleared.
// We then walk the objects from the highest index down and push each listed one onto the head of the
// bucket of its first line, which leaves every bucket in ascending index order without a tail pointer.
// The loader owns both banks' memories and gives the rendering bank to the scheduler.
module sre_loader
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // configuration, sampled at start
  input  logic [31:4]  cfg_list_base,
  input  logic [8:0]   cfg_list_count,
  input  logic [8:0]   cfg_frame_lines,

  // frame control
  input  logic         start,
  input  logic         render_bank,
  output logic         busy,
  output logic         done,
  output logic [8:0]   frame_lines,

  // AXI read port 0
  output logic         req_valid,
  input  logic         req_ready,
  output logic [31:3]  req_addr,
  output logic [3:0]   req_len,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [63:0]  rsp_data,
  input  logic         rsp_error,
  input  logic         rsp_last,

  // rendering bank, for the scheduler
  input  logic         hdr_en,
  input  logic [7:0]   hdr_addr,
  output logic [127:0] hdr_rdata,
  input  logic         head_en,
  input  logic [8:0]   head_addr,
  output logic [15:0]  head_rdata,
  input  logic         link_en,
  input  logic         link_we,
  input  logic [7:0]   link_addr,
  input  logic [15:0]  link_wdata,
  output logic [15:0]  link_rdata
);

  localparam int MAX_IMAGE_WIDTH = 2040;

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    READ,
    WAIT,
    DECODE,
    SPAN,
    COST,
    LINK
  } state_t;

  state_t state;

  logic [8:0]  list_count;
  logic [9:0]  request_left;
  logic [9:0]  received;
  logic [8:0]  clear_line;
  logic [63:0] low_data;
  logic        low_error;
  logic [7:0]  build_index;

  logic        decode_listed;
  logic        decode_image;
  logic [8:0]  decode_y0;
  logic [10:0] decode_left;
  logic [10:0] decode_right;
  logic [10:0] decode_pairs;
  logic [8:0]  overlap [STRIPS];
  logic [7:0]  cost;

  // loader side of the memories
  logic         load_hdr_en;
  logic         load_hdr_we;
  logic [7:0]   load_hdr_addr;
  logic [63:0]  load_low_wdata;
  logic [127:0] load_hdr_rdata;
  logic         load_head_en;
  logic [8:0]   load_head_addr;
  logic [15:0]  load_head_wdata;
  logic [15:0]  load_head_rdata;
  logic         load_link_en;
  logic [15:0]  load_link_wdata;

  // burst requests
  logic [4:0] burst_room;
  logic [4:0] burst_beats;
  logic       request_fire;

  assign burst_room = 5'd16 - {1'b0, req_addr[6:3]};
  assign burst_beats = (request_left < {5'd0, burst_room}) ? request_left[4:0] : burst_room;
  assign req_valid = (state == FETCH) && (request_left != 10'd0);
  assign req_len = 4'(burst_beats - 5'd1);
  assign request_fire = req_valid && req_ready;

  // header beats
  logic response_fire;
  logic header_error;

  assign rsp_ready = state == FETCH;
  assign response_fire = rsp_valid && rsp_ready;
  assign header_error = low_error || rsp_error;

  // header fields on the loader's read port
  logic [1:0]  field_kind;
  logic [8:0]  field_y0;
  logic [8:0]  field_y1;
  logic [14:0] field_x0;
  logic [14:0] field_x1;
  logic [10:0] field_width;
  logic [11:0] right_pixel;

  assign field_kind = load_hdr_rdata[1:0];
  assign field_y0 = load_hdr_rdata[10:2];
  assign field_y1 = load_hdr_rdata[19:11];
  assign field_x0 = load_hdr_rdata[34:20];
  assign field_x1 = load_hdr_rdata[49:35];
  assign field_width = load_hdr_rdata[106:96];
  assign right_pixel = 12'((16'(field_x1) + 16'd15) >> 4);

  // lane groups of the span inside each strip, since a partition sweeps
  // every group that the span touches
  logic [8:0] overlap_next [STRIPS];

  for (genvar k = 0; k < STRIPS; k++) begin : g_strip
    localparam logic [10:0] STRIP_START = 11'(k * STRIP_PIXELS);
    localparam logic [10:0] STRIP_END = 11'((k + 1) * STRIP_PIXELS);

    logic [10:0] span_start;
    logic [10:0] span_end;

    assign span_start = (decode_left > STRIP_START) ? decode_left : STRIP_START;
    assign span_end = (decode_right < STRIP_END) ? decode_right : STRIP_END;
    assign overlap_next[k] = (span_end > span_start)
                           ? 9'((span_end + 11'(LANES - 1)) / 11'(LANES) - span_start / 11'(LANES)) : 9'd0;
  end

  // widest part of the span inside one strip
  logic [8:0] strip_groups;
  always_comb begin
    strip_groups = overlap[0];
    for (int k = 1; k < STRIPS; k++) begin
      if (overlap[k] > strip_groups) begin
        strip_groups = overlap[k];
      end
    end
  end

  // cost in units of 4 cycles
  logic [7:0] shape_units;
  logic [9:0] image_units;

  assign shape_units = 8'((strip_groups + 9'd3) >> 2);
  assign image_units = 10'((11'(decode_pairs) + 11'd3) >> 2);

  // memory control
  always_comb begin
    load_hdr_en = 1'b0;
    load_hdr_we = 1'b0;
    load_hdr_addr = build_index;
    load_low_wdata = {low_data[63:2], header_error ? KIND_SKIPPED : low_data[1:0]};
    load_head_en = 1'b0;
    load_head_addr = decode_y0;
    load_head_wdata = {7'd0, 1'b1, build_index};
    load_link_en = 1'b0;
    load_link_wdata = {cost, load_head_rdata[8] ? load_head_rdata[7:0] : build_index};

    case (state)
      FETCH: begin
        load_hdr_en = response_fire && received[0];
        load_hdr_we = 1'b1;
        load_hdr_addr = received[8:1];
        load_head_en = clear_line != 9'(MAX_LINES);
        load_head_addr = clear_line;
        load_head_wdata = '0;
      end
      READ: begin
        load_hdr_en = 1'b1;
      end
      SPAN: begin
        load_head_en = decode_listed;
      end
      LINK: begin
        load_head_en = decode_listed;
        load_link_en = decode_listed;
      end
      default: begin
      end
    endcase
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      frame_lines <= 9'(MAX_LINES);
      list_count <= '0;
      request_left <= '0;
      received <= '0;
      clear_line <= '0;
      build_index <= '0;
      req_addr <= '0;
    end else begin
      done <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state <= FETCH;
            frame_lines <= cfg_frame_lines;
            list_count <= cfg_list_count;
            request_left <= {cfg_list_count, 1'b0};
            received <= '0;
            clear_line <= '0;
            req_addr <= {cfg_list_base, 1'b0};
          end
        end

        FETCH: begin
          if (request_fire) begin
            req_addr <= req_addr + 29'(burst_beats);
            request_left <= request_left - 10'(burst_beats);
          end
          if (response_fire) begin
            received <= received + 10'd1;
          end
          if (clear_line != 9'(MAX_LINES)) begin
            clear_line <= clear_line + 9'd1;
          end
          if (received == {list_count, 1'b0} && clear_line == 9'(MAX_LINES)) begin
            if (list_count == 9'd0) begin
              state <= IDLE;
              done <= 1'b1;
            end else begin
              state <= READ;
              build_index <= 8'(list_count - 9'd1);
            end
          end
        end

        READ: state <= WAIT;
        WAIT: state <= DECODE;
        DECODE: state <= SPAN;
        SPAN: state <= COST;
        COST: state <= LINK;

        LINK: begin
          if (build_index == 8'd0) begin
            state <= IDLE;
            done <= 1'b1;
          end else begin
            state <= READ;
            build_index <= build_index - 8'd1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign busy = state != IDLE;

  // Image widths above 2,040 are stored as 2,040. No pixel past that can
  // reach the screen, and the row then fits the 8-bit cost.
  logic [63:0] load_high_wdata;

  assign load_high_wdata = (low_data[1:0] == KIND_IMAGE && rsp_data[42:32] > 11'(MAX_IMAGE_WIDTH))
                         ? {rsp_data[63:43], 11'(MAX_IMAGE_WIDTH), rsp_data[31:0]} : rsp_data;

  // first beat of each header
  always_ff @(posedge clk) begin
    if (response_fire && !received[0]) begin
      low_data <= rsp_data;
      low_error <= rsp_error;
    end
  end

  // decode and cost
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      decode_listed <= (field_kind != KIND_SKIPPED)
                    && (field_y0 <= field_y1)
                    && (field_y0 < frame_lines)
                    && ((field_kind == KIND_IMAGE) || (field_x0 < field_x1));
      decode_image <= field_kind == KIND_IMAGE;
      decode_y0 <= field_y0;
      decode_left <= field_x0[14:4];
      decode_right <= (right_pixel > 12'(LINE_PIXELS)) ? 11'(LINE_PIXELS) : right_pixel[10:0];
      decode_pairs <= 11'((12'(field_width) + 12'd1) >> 1);
    end

    if (state == SPAN) begin
      overlap <= overlap_next;
    end

    if (state == COST) begin
      if (!decode_image) begin
        cost <= shape_units;
      end else if (image_units > 10'd255) begin
        cost <= 8'd255;
      end else begin
        cost <= image_units[7:0];
      end
    end
  end

  // both banks, the loader owning the one that is not being rendered
  logic [63:0]  low_rdata  [2];
  logic [63:0]  high_rdata [2];
  logic [15:0]  head_bank_rdata [2];
  logic [15:0]  link_bank_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic loader_owns;
    assign loader_owns = render_bank != 1'(b);

    sre_sram_1p_256x64 u_header_low (
      .clk   (clk),
      .en    (loader_owns ? load_hdr_en : hdr_en),
      .we    (loader_owns && load_hdr_we),
      .addr  (loader_owns ? load_hdr_addr : hdr_addr),
      .wdata (load_low_wdata),
      .rdata (low_rdata[b])
    );

    sre_sram_1p_256x64 u_header_high (
      .clk   (clk),
      .en    (loader_owns ? load_hdr_en : hdr_en),
      .we    (loader_owns && load_hdr_we),
      .addr  (loader_owns ? load_hdr_addr : hdr_addr),
      .wdata (load_high_wdata),
      .rdata (high_rdata[b])
    );

    sre_sram_1p_512x16 u_bucket_head (
      .clk   (clk),
      .en    (loader_owns ? load_head_en : head_en),
      .we    (loader_owns ? (state == FETCH || state == LINK) : 1'b0),
      .addr  (loader_owns ? load_head_addr : head_addr),
      .wdata (load_head_wdata),
      .rdata (head_bank_rdata[b])
    );

    sre_sram_1p_256x16 u_link (
      .clk   (clk),
      .en    (loader_owns ? load_link_en : link_en),
      .we    (loader_owns ? 1'b1 : link_we),
      .addr  (loader_owns ? build_index : link_addr),
      .wdata (loader_owns ? load_link_wdata : link_wdata),
      .rdata (link_bank_rdata[b])
    );
  end

  assign hdr_rdata = {high_rdata[render_bank], low_rdata[render_bank]};
  assign head_rdata = head_bank_rdata[render_bank];
  assign link_rdata = link_bank_rdata[render_bank];
  assign load_hdr_rdata = {high_rdata[!render_bank], low_rdata[!render_bank]};
  assign load_head_rdata = head_bank_rdata[!render_bank];

endmodule
