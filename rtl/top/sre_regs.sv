// Register file in the core domain and the core side of the ring handshake.
// The ring node raises access_req with the access bundle already stable. We
// synchronize the request, perform the access in one cycle and raise
// access_ack with the read data and error flag, then drop it once the request
// has gone low. After a core reset no access is performed until the node's
// copy of the reset has been seen low, then the request low, then the copy
// high again. So a request that the node took before it saw the reset, and
// answers BUSY, is never performed, and an access open across the reset is
// not repeated.
module sre_regs
  import sre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_req,
  input  logic        access_write,
  input  logic [5:0]  access_index,
  input  logic [31:0] access_wdata,
  output logic        access_ack,
  output logic [31:0] access_rdata,
  output logic        access_error,
  input  logic        node_running,

  output logic        cfg_enable,
  output logic [31:4] cfg_list_base,
  output logic [8:0]  cfg_list_count,
  output logic [15:0] cfg_line_budget,
  output logic [8:0]  cfg_frame_lines,
  output logic [23:0] cfg_background,

  input  logic        ev_held,
  input  logic        ev_discard,
  input  logic        ev_overrun,
  input  logic        ev_frame_done,
  input  logic        ev_axi_error,

  input  logic        st_running,
  input  logic        st_loading
);

  localparam logic [31:0] ENGINE_ID = 32'h5352_4501;
  localparam logic [15:0] BUDGET_RESET = 16'd3960;

  localparam logic [5:0] INDEX_ID = 6'h00;
  localparam logic [5:0] INDEX_CTRL = 6'h01;
  localparam logic [5:0] INDEX_STATUS = 6'h02;
  localparam logic [5:0] INDEX_LIST_BASE = 6'h03;
  localparam logic [5:0] INDEX_LIST_COUNT = 6'h04;
  localparam logic [5:0] INDEX_LINE_BUDGET = 6'h05;
  localparam logic [5:0] INDEX_FRAME_LINES = 6'h06;
  localparam logic [5:0] INDEX_BACKGROUND = 6'h07;
  localparam logic [5:0] INDEX_HELD = 6'h08;
  localparam logic [5:0] INDEX_DISCARD = 6'h09;
  localparam logic [5:0] INDEX_OVERRUN = 6'h0A;
  localparam logic [5:0] INDEX_FRAMES = 6'h0B;
  localparam logic [5:0] INDEX_AXI_ERRORS = 6'h0C;
  localparam logic [5:0] INDEX_LAST = 6'h0C;

  // Request synchronizer
  // The inverted request is synchronized so that the flops' reset value
  // reads as a raised request. A request still high from before the reset
  // is then never mistaken for a new one.
  logic request_low;
  logic request_seen;

  sre_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .rst_n (rst_n),
    .d (~access_req),
    .q (request_low)
  );

  assign request_seen = ~request_low;

  // Node reset handshake
  // The ring node sees a core reset two or three ring edges after rst_n
  // falls, and until then it can still take a request and raise access_req,
  // into a core that may already have left a short reset. The node answers
  // such a request BUSY and drops it one ring edge after its copy of the
  // reset, node_running, falls. The inverted copy is synchronized, so the
  // flops' reset value reads as a node that has not yet seen the reset. The
  // core arms once it has seen the copy low, then the request low, then the
  // copy high again: every request that the node raised before it saw the
  // reset has then been dropped, and every later one was taken after the
  // node saw the release. The registered flags give the request one cycle
  // more than the copy to pass its synchronizer.
  logic node_in_reset;
  logic node_reset_seen;
  logic request_dropped;
  logic armed;
  logic perform;

  sre_sync #(.WIDTH(1)) u_node_sync (
    .clk (clk),
    .rst_n (rst_n),
    .d (~node_running),
    .q (node_in_reset)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node_reset_seen <= 1'b0;
      request_dropped <= 1'b0;
      armed <= 1'b0;
    end else begin
      if (node_in_reset) begin
        node_reset_seen <= 1'b1;
      end

      if (node_reset_seen && !request_seen) begin
        request_dropped <= 1'b1;
      end

      if (request_dropped && !node_in_reset) begin
        armed <= 1'b1;
      end
    end
  end

  assign perform = armed & request_seen & ~access_ack;

  // Access decode
  logic write_now;
  logic mapped;

  assign write_now = perform & access_write;
  assign mapped = access_index <= INDEX_LAST;

  // Configuration registers
  logic        ctrl_enable;
  logic [31:4] list_base;
  logic [8:0]  list_count;
  logic [15:0] line_budget;
  logic [8:0]  frame_lines;
  logic [23:0] background;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      list_base <= '0;
      list_count <= '0;
      line_budget <= BUDGET_RESET;
      frame_lines <= 9'(MAX_LINES);
      background <= '0;
    end else if (write_now) begin
      case (access_index)
        INDEX_CTRL: ctrl_enable <= access_wdata[0];
        INDEX_LIST_BASE: list_base <= access_wdata[31:4];
        INDEX_LIST_COUNT: list_count <= access_wdata[8:0];
        INDEX_LINE_BUDGET: line_budget <= access_wdata[15:0];
        INDEX_FRAME_LINES: frame_lines <= access_wdata[8:0];
        INDEX_BACKGROUND: background <= access_wdata[23:0];
        default: ;
      endcase
    end
  end

  // Configuration outputs
  // The registers read back as written, and the limits apply on the way out.
  assign cfg_enable = ctrl_enable;
  assign cfg_list_base = list_base;
  assign cfg_list_count = (list_count > 9'(MAX_OBJECTS)) ? 9'(MAX_OBJECTS) : list_count;
  assign cfg_line_budget = line_budget;
  assign cfg_background = background;

  always_comb begin
    if (frame_lines == 9'd0) begin
      cfg_frame_lines = 9'd1;
    end else if (frame_lines > 9'(MAX_LINES)) begin
      cfg_frame_lines = 9'(MAX_LINES);
    end else begin
      cfg_frame_lines = frame_lines;
    end
  end

  // Event counters
  // A clearing write and an event in the same cycle leave the count at 1,
  // so no event is lost at the clear.
  logic [4:0]  counter_event;
  logic [4:0]  counter_clear;
  logic [15:0] counter [5];

  assign counter_event = {ev_axi_error, ev_frame_done, ev_overrun, ev_discard, ev_held};

  for (genvar i = 0; i < 5; i++) begin : g_counter
    assign counter_clear[i] = write_now & (access_index == INDEX_HELD + 6'(i));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (counter_clear[i]) begin
        counter[i] <= {15'd0, counter_event[i]};
      end else if (counter_event[i] && counter[i] != 16'hFFFF) begin
        counter[i] <= counter[i] + 16'd1;
      end
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    case (access_index)
      INDEX_ID: read_value = ENGINE_ID;
      INDEX_CTRL: read_value = {31'd0, ctrl_enable};
      INDEX_STATUS: read_value = {30'd0, st_loading, st_running};
      INDEX_LIST_BASE: read_value = {list_base, 4'd0};
      INDEX_LIST_COUNT: read_value = {23'd0, list_count};
      INDEX_LINE_BUDGET: read_value = {16'd0, line_budget};
      INDEX_FRAME_LINES: read_value = {23'd0, frame_lines};
      INDEX_BACKGROUND: read_value = {8'd0, background};
      INDEX_HELD: read_value = {16'd0, counter[0]};
      INDEX_DISCARD: read_value = {16'd0, counter[1]};
      INDEX_OVERRUN: read_value = {16'd0, counter[2]};
      INDEX_FRAMES: read_value = {16'd0, counter[3]};
      INDEX_AXI_ERRORS: read_value = {16'd0, counter[4]};
      default: read_value = '0;
    endcase
  end

  // Acknowledge and response
  // The response is held from the acknowledge until the next access, which
  // covers the node's sampling window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_ack <= 1'b0;
    end else if (perform) begin
      access_ack <= 1'b1;
    end else if (!request_seen) begin
      access_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      access_rdata <= access_write ? 32'd0 : read_value;
      access_error <= ~mapped;
    end
  end

endmodule
