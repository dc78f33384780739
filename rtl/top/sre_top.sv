// Semnan-SRE top level: the shared units and the four partitions of the column.
// The loader, scheduler, span generator and image fetcher feed the issue register, which drives the
// span bus down from P0 to P3. Stall, line-ready and drain answers come back up the same column into
// the issue register and the display output. The two fixed bus latencies are checked here on the nets
// between the units.
module sre_top
  import sre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // AXI4 read master
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  output logic [1:0]  axi_arid,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,
  input  logic [1:0]  axi_rid,

  // display stream
  output logic        disp_valid,
  input  logic        disp_ready,
  output logic [47:0] disp_data,
  output logic        disp_sof,
  output logic        disp_eol,

  // register ring
  input  logic        ring_in_valid,
  input  logic        ring_in_resp,
  input  logic        ring_in_write,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  input  logic [1:0]  ring_in_status,
  output logic        ring_out_valid,
  output logic        ring_out_resp,
  output logic        ring_out_write,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,
  output logic [1:0]  ring_out_status,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [32:0] scan_in,
  output logic [32:0] scan_out
);

  // core reset
  logic core_rst_n;

  sre_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // register ring and registers
  logic        access_req;
  logic        access_write;
  logic [5:0]  access_index;
  logic [31:0] access_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;
  logic        access_error;
  logic        node_running;

  logic        cfg_enable;
  logic [31:4] cfg_list_base;
  logic [8:0]  cfg_list_count;
  logic [15:0] cfg_line_budget;
  logic [8:0]  cfg_frame_lines;
  logic [23:0] cfg_background;
  logic        ev_held;
  logic        ev_discard;
  logic        ev_overrun;
  logic        ev_frame_done;
  logic        ev_axi_error;
  logic        st_running;
  logic        st_loading;

  sre_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .core_rst_n      (rst_n),
    .test_mode       (test_mode),
    .ring_in_valid   (ring_in_valid),
    .ring_in_resp    (ring_in_resp),
    .ring_in_write   (ring_in_write),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_in_status  (ring_in_status),
    .ring_out_valid  (ring_out_valid),
    .ring_out_resp   (ring_out_resp),
    .ring_out_write  (ring_out_write),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .ring_out_status (ring_out_status),
    .access_req      (access_req),
    .access_write    (access_write),
    .access_index    (access_index),
    .access_wdata    (access_wdata),
    .access_ack      (access_ack),
    .access_rdata    (access_rdata),
    .access_error    (access_error),
    .core_running    (node_running)
  );

  sre_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .access_req      (access_req),
    .access_write    (access_write),
    .access_index    (access_index),
    .access_wdata    (access_wdata),
    .access_ack      (access_ack),
    .access_rdata    (access_rdata),
    .access_error    (access_error),
    .node_running    (node_running),
    .cfg_enable      (cfg_enable),
    .cfg_list_base   (cfg_list_base),
    .cfg_list_count  (cfg_list_count),
    .cfg_line_budget (cfg_line_budget),
    .cfg_frame_lines (cfg_frame_lines),
    .cfg_background  (cfg_background),
    .ev_held         (ev_held),
    .ev_discard      (ev_discard),
    .ev_overrun      (ev_overrun),
    .ev_frame_done   (ev_frame_done),
    .ev_axi_error    (ev_axi_error),
    .st_running      (st_running),
    .st_loading      (st_loading)
  );

  // AXI read master, port 0 for the loader and port 1 for the image fetcher
  logic        list_req_valid;
  logic        list_req_ready;
  logic [31:3] list_req_addr;
  logic [3:0]  list_req_len;
  logic        list_rsp_valid;
  logic        list_rsp_ready;
  logic [63:0] list_rsp_data;
  logic        list_rsp_error;
  logic        list_rsp_last;
  logic        image_req_valid;
  logic        image_req_ready;
  logic [31:3] image_req_addr;
  logic [3:0]  image_req_len;
  logic        image_rsp_valid;
  logic        image_rsp_ready;
  logic [63:0] image_rsp_data;
  logic        image_rsp_error;
  logic        image_rsp_last;

  sre_axi_rd u_axi_rd (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .req0_valid   (list_req_valid),
    .req0_ready   (list_req_ready),
    .req0_addr    (list_req_addr),
    .req0_len     (list_req_len),
    .rsp0_valid   (list_rsp_valid),
    .rsp0_ready   (list_rsp_ready),
    .rsp0_data    (list_rsp_data),
    .rsp0_error   (list_rsp_error),
    .rsp0_last    (list_rsp_last),
    .req1_valid   (image_req_valid),
    .req1_ready   (image_req_ready),
    .req1_addr    (image_req_addr),
    .req1_len     (image_req_len),
    .rsp1_valid   (image_rsp_valid),
    .rsp1_ready   (image_rsp_ready),
    .rsp1_data    (image_rsp_data),
    .rsp1_error   (image_rsp_error),
    .rsp1_last    (image_rsp_last),
    .ev_axi_error (ev_axi_error),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arid     (axi_arid),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .axi_rid      (axi_rid)
  );

  // loader and header banks
  logic         load_start;
  logic         render_bank;
  logic         load_busy;
  logic         load_done;
  logic [8:0]   load_frame_lines;
  logic         hdr_en;
  logic [7:0]   hdr_addr;
  logic [127:0] hdr_rdata;
  logic         head_en;
  logic [8:0]   head_addr;
  logic [15:0]  head_rdata;
  logic         link_en;
  logic         link_we;
  logic [7:0]   link_addr;
  logic [15:0]  link_wdata;
  logic [15:0]  link_rdata;

  sre_loader u_loader (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cfg_list_base   (cfg_list_base),
    .cfg_list_count  (cfg_list_count),
    .cfg_frame_lines (cfg_frame_lines),
    .start           (load_start),
    .render_bank     (render_bank),
    .busy            (load_busy),
    .done            (load_done),
    .frame_lines     (load_frame_lines),
    .req_valid       (list_req_valid),
    .req_ready       (list_req_ready),
    .req_addr        (list_req_addr),
    .req_len         (list_req_len),
    .rsp_valid       (list_rsp_valid),
    .rsp_ready       (list_rsp_ready),
    .rsp_data        (list_rsp_data),
    .rsp_error       (list_rsp_error),
    .rsp_last        (list_rsp_last),
    .hdr_en          (hdr_en),
    .hdr_addr        (hdr_addr),
    .hdr_rdata       (hdr_rdata),
    .head_en         (head_en),
    .head_addr       (head_addr),
    .head_rdata      (head_rdata),
    .link_en         (link_en),
    .link_we         (link_we),
    .link_addr       (link_addr),
    .link_wdata      (link_wdata),
    .link_rdata      (link_rdata)
  );

  assign st_loading = load_busy;

  // scheduler
  logic         cmd_valid;
  logic         cmd_ready;
  logic [1:0]   cmd_kind;
  logic [127:0] cmd_header;
  logic [8:0]   cmd_line;
  logic [1:0]   cmd_slot;
  logic         row_valid;
  logic         row_ready;
  logic [31:3]  row_address;
  logic [15:3]  row_stride;
  logic [8:0]   row_offset;
  logic [10:0]  row_pairs;
  logic         line_valid;
  logic         line_first;
  logic         line_last;
  logic         line_pop;

  sre_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cfg_enable       (cfg_enable),
    .cfg_line_budget  (cfg_line_budget),
    .cfg_background   (cfg_background),
    .ev_held          (ev_held),
    .ev_discard       (ev_discard),
    .ev_overrun       (ev_overrun),
    .st_running       (st_running),
    .load_start       (load_start),
    .render_bank      (render_bank),
    .load_busy        (load_busy),
    .load_done        (load_done),
    .load_frame_lines (load_frame_lines),
    .hdr_en           (hdr_en),
    .hdr_addr         (hdr_addr),
    .hdr_rdata        (hdr_rdata),
    .head_en          (head_en),
    .head_addr        (head_addr),
    .head_rdata       (head_rdata),
    .link_en          (link_en),
    .link_we          (link_we),
    .link_addr        (link_addr),
    .link_wdata       (link_wdata),
    .link_rdata       (link_rdata),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_kind         (cmd_kind),
    .cmd_header       (cmd_header),
    .cmd_line         (cmd_line),
    .cmd_slot         (cmd_slot),
    .row_valid        (row_valid),
    .row_ready        (row_ready),
    .row_address      (row_address),
    .row_stride       (row_stride),
    .row_offset       (row_offset),
    .row_pairs        (row_pairs),
    .line_valid       (line_valid),
    .line_first       (line_first),
    .line_last        (line_last),
    .line_pop         (line_pop)
  );

  // image rows
  logic        pix_valid;
  logic        pix_ready;
  logic [63:0] pix_data;
  logic        pix_error;

  sre_image_fetch u_image_fetch (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .row_valid   (row_valid),
    .row_ready   (row_ready),
    .row_address (row_address),
    .row_stride  (row_stride),
    .row_offset  (row_offset),
    .row_pairs   (row_pairs),
    .req_valid   (image_req_valid),
    .req_ready   (image_req_ready),
    .req_addr    (image_req_addr),
    .req_len     (image_req_len),
    .rsp_valid   (image_rsp_valid),
    .rsp_ready   (image_rsp_ready),
    .rsp_data    (image_rsp_data),
    .rsp_error   (image_rsp_error),
    .rsp_last    (image_rsp_last),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_error   (pix_error)
  );

  // span generator
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat;

  sre_span_gen u_span_gen (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_kind   (cmd_kind),
    .cmd_header (cmd_header),
    .cmd_line   (cmd_line),
    .cmd_slot   (cmd_slot),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .pix_data   (pix_data),
    .pix_error  (pix_error),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat       (beat)
  );

  // issue register and display output
  logic         drain_req;
  logic [1:0]   drain_slot;
  logic         line_drained;
  logic         line_push;
  logic         line_push_first;
  logic         issue_valid;
  logic [127:0] issue_beat;
  logic         issue_drain;
  logic [1:0]   issue_drain_slot;

  // column nets, index k is Pk's output
  logic         span_valid      [STRIPS];
  logic [127:0] span_beat       [STRIPS];
  logic         span_drain      [STRIPS];
  logic [1:0]   span_drain_slot [STRIPS];
  logic         stall           [STRIPS];
  logic         ready           [STRIPS];
  logic         drain_valid     [STRIPS];
  logic [47:0]  drain_data      [STRIPS];

  sre_issue u_issue (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat            (beat),
    .drain_req       (drain_req),
    .drain_slot      (drain_slot),
    .line_drained    (line_drained),
    .line_valid      (line_valid),
    .line_first_in   (line_first),
    .line_last_in    (line_last),
    .line_pop        (line_pop),
    .line_push       (line_push),
    .line_first      (line_push_first),
    .ev_frame_done   (ev_frame_done),
    .stall_in        (stall[0]),
    .span_valid      (issue_valid),
    .span_beat       (issue_beat),
    .span_drain      (issue_drain),
    .span_drain_slot (issue_drain_slot)
  );

  sre_disp_out u_disp_out (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .line_push    (line_push),
    .line_first   (line_push_first),
    .drain_req    (drain_req),
    .drain_slot   (drain_slot),
    .line_drained (line_drained),
    .drain_valid  (drain_valid[0]),
    .drain_data   (drain_data[0]),
    .lines_ready  (ready[0]),
    .disp_valid   (disp_valid),
    .disp_ready   (disp_ready),
    .disp_data    (disp_data),
    .disp_sof     (disp_sof),
    .disp_eol     (disp_eol)
  );

  // partitions, P0 at the top of the column
  for (genvar k = 0; k < STRIPS; k++) begin : g_strip
    localparam int SOUTH = (k < STRIPS - 1) ? k + 1 : k;
    localparam bit FOOT = k == STRIPS - 1;

    logic         north_valid;
    logic [127:0] north_beat;
    logic         north_drain;
    logic [1:0]   north_drain_slot;
    logic         south_stall;
    logic         south_ready;
    logic         south_drain_valid;
    logic [47:0]  south_drain_data;

    if (k == 0) begin : g_head
      assign north_valid = issue_valid;
      assign north_beat = issue_beat;
      assign north_drain = issue_drain;
      assign north_drain_slot = issue_drain_slot;
    end else begin : g_below
      assign north_valid = span_valid[k-1];
      assign north_beat = span_beat[k-1];
      assign north_drain = span_drain[k-1];
      assign north_drain_slot = span_drain_slot[k-1];
    end

    // P3's south side is tied off
    assign south_stall = FOOT ? 1'b0 : stall[SOUTH];
    assign south_ready = FOOT ? 1'b1 : ready[SOUTH];
    assign south_drain_valid = FOOT ? 1'b0 : drain_valid[SOUTH];
    assign south_drain_data = FOOT ? 48'd0 : drain_data[SOUTH];

    sre_strip u_strip (
      .clk                 (clk),
      .rst_n               (core_rst_n),
      .strip_id            (2'(k)),
      .span_in_valid       (north_valid),
      .span_in_beat        (north_beat),
      .span_in_drain       (north_drain),
      .span_in_drain_slot  (north_drain_slot),
      .span_out_valid      (span_valid[k]),
      .span_out_beat       (span_beat[k]),
      .span_out_drain      (span_drain[k]),
      .span_out_drain_slot (span_drain_slot[k]),
      .stall_in            (south_stall),
      .stall_out           (stall[k]),
      .ready_in            (south_ready),
      .ready_out           (ready[k]),
      .drain_in_valid      (south_drain_valid),
      .drain_in_data       (south_drain_data),
      .drain_out_valid     (drain_valid[k]),
      .drain_out_data      (drain_data[k]),
      .scan_en             (scan_en),
      .test_mode           (test_mode),
      .scan_in             (scan_in[6*k+5:6*k]),
      .scan_out            (scan_out[6*k+5:6*k])
    );
  end

  // the top's own chains are not stitched yet
  assign scan_out[32:24] = '0;

  // Bus latency checks
  // Each check looks back over several edges, and a partition leaves reset
  // two edges after the top. A short core reset clears the bus registers in
  // between, so a window counts only when core_rst_n was high at every edge
  // that it covers and at the two before.

  // span bus latency: a beat issued in cycle t is P3's span_out in cycle t + 4
  property span_reaches_foot;
    @(posedge clk) disable iff (!core_rst_n)
      $past(issue_valid, 4)
        && $past(core_rst_n, 1) && $past(core_rst_n, 2) && $past(core_rst_n, 3)
        && $past(core_rst_n, 4) && $past(core_rst_n, 5) && $past(core_rst_n, 6)
        |-> span_valid[STRIPS-1] && (span_beat[STRIPS-1] == $past(issue_beat, 4));
  endproperty
  assert property (span_reaches_foot) else $error("span beat not at P3 four cycles after issue");

  property drain_reaches_foot;
    @(posedge clk) disable iff (!core_rst_n)
      $past(issue_drain, 4)
        && $past(core_rst_n, 1) && $past(core_rst_n, 2) && $past(core_rst_n, 3)
        && $past(core_rst_n, 4) && $past(core_rst_n, 5) && $past(core_rst_n, 6)
        |-> span_drain[STRIPS-1] && (span_drain_slot[STRIPS-1] == $past(issue_drain_slot, 4));
  endproperty
  assert property (drain_reaches_foot) else $error("drain request not at P3 four cycles after issue");

  // stall latency: P3's stall in cycle t leaves the issue register empty from cycle t + 5
  property stall_holds_issue;
    @(posedge clk) disable iff (!core_rst_n)
      $past(stall[STRIPS-1], 5)
        && $past(core_rst_n, 1) && $past(core_rst_n, 2) && $past(core_rst_n, 3)
        && $past(core_rst_n, 4) && $past(core_rst_n, 5) && $past(core_rst_n, 6)
        && $past(core_rst_n, 7)
        |-> !issue_valid;
  endproperty
  assert property (stall_holds_issue) else $error("issue register not held five cycles after P3's stall");

endmodule
