// Self-checking testbench of sre_top
module sre_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sre_model_pkg::*;
  import sre_tb_pkg::*;

  // register indices
  localparam int ID = 'h00;
  localparam int CTRL = 'h01;
  localparam int STATUS = 'h02;
  localparam int LIST_BASE = 'h03;
  localparam int LIST_COUNT = 'h04;
  localparam int LINE_BUDGET = 'h05;
  localparam int FRAME_LINES = 'h06;
  localparam int BACKGROUND = 'h07;
  localparam int HELD_COUNT = 'h08;
  localparam int DISCARD_COUNT = 'h09;
  localparam int OVERRUN_COUNT = 'h0A;
  localparam int FRAME_COUNT = 'h0B;
  localparam int AXI_ERROR_COUNT = 'h0C;
  localparam bit [31:0] ID_VALUE = 32'h5352_4501;

  real period_ns = 8.0;
  string test = "shapes";
  int seed = 1;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic        axi_arvalid;
  logic        axi_arready;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic [1:0]  axi_arid;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic [1:0]  axi_rid;
  logic        disp_valid;
  logic        disp_ready;
  logic [47:0] disp_data;
  logic        disp_sof;
  logic        disp_eol;
  logic        ring_in_valid;
  logic        ring_in_resp;
  logic        ring_in_write;
  logic [15:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic [1:0]  ring_in_status;
  logic        ring_out_valid;
  logic        ring_out_resp;
  logic        ring_out_write;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic [1:0]  ring_out_status;
  logic [32:0] scan_out;

  sre_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arid        (axi_arid),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_rid         (axi_rid),
    .disp_valid      (disp_valid),
    .disp_ready      (disp_ready),
    .disp_data       (disp_data),
    .disp_sof        (disp_sof),
    .disp_eol        (disp_eol),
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
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (33'd0),
    .scan_out        (scan_out)
  );

  sre_axi_slave u_axi (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arid    (axi_arid),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rid     (axi_rid)
  );

  sre_display_sink u_display (
    .clk        (clk),
    .rst_n      (rst_n),
    .disp_valid (disp_valid),
    .disp_ready (disp_ready),
    .disp_data  (disp_data),
    .disp_sof   (disp_sof),
    .disp_eol   (disp_eol)
  );

  sre_ring_host u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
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
    .ring_out_status (ring_out_status)
  );

  // Clocks
  initial
    void'($value$plusargs("period_ns=%f", period_ns));

  always #(period_ns / 2.0) clk = !clk;

  // Both resets fall before the first clock edge, so that every register
  // with an asynchronous reset is cleared whatever state it starts in.
  initial begin
    #0.5;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  // The ring clock is offset so that its edges never meet the core's
  initial begin
    #1.7;
    forever #25 ring_clk = !ring_clk;
  end

  sre_model model;
  sre_random random;
  int held_expected;
  int discard_expected;
  int overrun_expected;
  int episode_first_frame;
  longint cycle;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_ring(int edges);
    repeat (edges) @(posedge ring_clk);
  endtask

  // Bench state that a core reset clears along with the engine's counters
  task automatic clear_observed();
    frames_started = 0;
    frames_done = 0;
    frame_beat = 0;
    axi_error_beats = 0;
    held_expected = 0;
    discard_expected = 0;
    overrun_expected = 0;
    eol_cycles.delete();
  endtask

  task automatic core_reset(int cycles);
    #1.3 rst_n = 1'b0;
    clear_observed();
    wait_cycles(cycles);
    #2.1 rst_n = 1'b1;
  endtask

  task automatic write_settings(sre_settings settings);
    u_ring.write_register(LIST_BASE, settings.list_base);
    u_ring.write_register(LIST_COUNT, settings.list_count);
    u_ring.write_register(LINE_BUDGET, settings.line_budget);
    u_ring.write_register(FRAME_LINES, settings.frame_lines);
    u_ring.write_register(BACKGROUND, settings.background);
  endtask

  task automatic prepare(sre_settings settings);
    model.settings = settings;
    model.render_frame();
    expected = model.beats;
    expected_lines = model.lines;
    episode_first_frame = frames_done;
    $display("[%0t] episode: %0d lines, %0d objects; per frame %0d held, %0d discarded, %0d overruns",
             $time, model.lines, model.list_count(), model.held, model.discarded, model.overruns);
    write_settings(settings);
  endtask

  task automatic wait_frames(int frames, longint timeout_cycles);
    longint start = cycle;
    while (frames_started < frames) begin
      @(posedge clk);
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("only %0d of %0d frames started on the display", frames_started, frames));
        finish_run();
      end
    end
  endtask

  // Stop after the frame in progress, drain the display and book the counters
  task automatic stop_engine();
    bit [31:0] status;
    longint idle_since;
    u_ring.write_register(CTRL, 0);
    ready_mode = READY_HIGH;
    for (int poll = 0; poll < 2000; poll++) begin
      u_ring.read_register(STATUS, status);
      if (status[1:0] == 0)
        break;
      wait_ring(10);
    end
    if (status[1:0] != 0)
      fail("STATUS stays busy after ENABLE was cleared");
    // A line issued just before STATUS fell can take a whole line budget to reach the display
    idle_since = cycle;
    while (cycle - idle_since < 5000) begin
      @(posedge clk);
      if (disp_valid || frame_beat != 0)
        idle_since = cycle;
      if (cycle - idle_since > 200000) begin
        fail("display never came to rest after ENABLE was cleared");
        break;
      end
    end
    if (frame_beat != 0)
      fail($sformatf("display stopped inside a frame, at beat %0d", frame_beat));
    held_expected += model.held * (frames_done - episode_first_frame);
    discard_expected += model.discarded * (frames_done - episode_first_frame);
    overrun_expected += model.overruns * (frames_done - episode_first_frame);
  endtask

  function automatic bit [31:0] saturated(int value);
    return (value > 'hFFFF) ? 32'hFFFF : 32'(value);
  endfunction

  task automatic check_counters();
    u_ring.expect_register(HELD_COUNT, saturated(held_expected), "HELD_COUNT");
    u_ring.expect_register(DISCARD_COUNT, saturated(discard_expected), "DISCARD_COUNT");
    u_ring.expect_register(OVERRUN_COUNT, saturated(overrun_expected), "OVERRUN_COUNT");
    u_ring.expect_register(FRAME_COUNT, saturated(frames_done), "FRAME_COUNT");
    u_ring.expect_register(AXI_ERROR_COUNT, saturated(axi_error_beats), "AXI_ERROR_COUNT");
    $display("[%0t] counters: %0d frames, %0d held, %0d discarded, %0d overruns, %0d AXI errors",
             $time, frames_done, held_expected, discard_expected, overrun_expected, axi_error_beats);
  endtask

  task automatic clear_counters();
    for (int index = HELD_COUNT; index <= AXI_ERROR_COUNT; index++) begin
      u_ring.write_register(index, 32'hFFFF_FFFF);
      u_ring.expect_register(index, 0, $sformatf("counter %02h after its clear", index));
    end
  endtask

  // The display is left pulling with disp_ready high
  task automatic episode(sre_settings settings, int frames, longint timeout_cycles);
    prepare(settings);
    u_ring.write_register(CTRL, 1);
    wait_frames(frames_started + frames, timeout_cycles);
    stop_engine();
  endtask

  // Line periods between disp_eol beats, in cycles
  function automatic longint line_period(int line);
    return eol_cycles[line] - eol_cycles[line - 1];
  endfunction

  task automatic check_reset_values();
    u_ring.expect_register(ID, ID_VALUE, "ID");
    u_ring.expect_register(CTRL, 0, "CTRL");
    u_ring.expect_register(STATUS, 0, "STATUS");
    u_ring.expect_register(LIST_COUNT, 0, "LIST_COUNT");
    u_ring.expect_register(LINE_BUDGET, 3960, "LINE_BUDGET");
    u_ring.expect_register(FRAME_LINES, 480, "FRAME_LINES");
    u_ring.expect_register(BACKGROUND, 0, "BACKGROUND");
    for (int index = HELD_COUNT; index <= AXI_ERROR_COUNT; index++)
      u_ring.expect_register(index, 0, $sformatf("counter %02h", index));
  endtask

  // Access whose outcome may be either answer, checked by reading the register back
  int either_busy;

  task automatic access_either(bit [7:0] byte_address, bit [31:0] data, bit [31:0] old_value,
                               bit may_be_lost, string name);
    bit answered;
    bit [1:0] status;
    bit [31:0] read_data;
    bit [31:0] value;
    u_ring.access(1'b1, byte_address, data, 60, answered, status, read_data);
    wait_ring(12);
    u_ring.read_register(byte_address >> 2, value);
    if (!answered && !may_be_lost)
      fail($sformatf("%s: no answer", name));
    else if (!answered && value != old_value)
      fail($sformatf("%s: lost, yet the register reads %08h", name, value));
    else if (answered && status == 2'd0 && value != data)
      fail($sformatf("%s: answered OK, yet the register reads %08h", name, value));
    else if (answered && status == 2'd1 && value != old_value)
      fail($sformatf("%s: answered BUSY, yet the register reads %08h", name, value));
    else if (answered && status > 2'd1)
      fail($sformatf("%s: answered %0d", name, status));
    if (answered && status == 2'd1)
      either_busy++;
    $display("[%0t] %s: %s", $time, name, !answered ? "lost" : status == 0 ? "OK" : "BUSY");
  endtask

  // Tests
  task automatic test_shapes();
    episode(scene_shapes(random, 8, 6, 0), 3, 200000);
    episode(scene_corners(random), 1, 200000);
    check_counters();
    clear_counters();
  endtask

  task automatic test_axi();
    sre_settings settings = scene_shapes(random, 6, 10, 3);
    int marked = 0;
    memory.set_error(LIST_ADDRESS + 16 * 3);
    memory.set_error(LIST_ADDRESS + 16 * 9 + 8);
    foreach (memory.words[word])
      if (word >= (IMAGE_ADDRESS >> 3) && random.chance(3)) begin
        memory.set_error(word << 3);
        marked++;
      end
    $display("[%0t] %0d image words answer with an error", $time, marked);
    axi_latency_min = 20;
    axi_latency_max = 400;
    axi_gap_percent = 30;
    arready_percent = 40;
    ready_mode = READY_LONG_LOW;
    episode(settings, 2, 400000);
    if (axi_error_beats == 0)
      fail("no AXI error response was given");
    check_counters();
  endtask

  task automatic test_turns();
    ready_mode = READY_HIGH;
    episode(scene_turns(random, 16), 2, 200000);
    episode(scene_gradients(random, 6), 1, 200000);
    check_counters();
  endtask

  task automatic test_images();
    axi_latency_min = 2;
    axi_latency_max = 6;
    axi_gap_percent = 0;
    arready_percent = 100;
    ready_mode = READY_HIGH;
    episode(scene_images(random, 6), 1, 200000);
    for (int line = 1; line <= 3; line++) begin
      $display("[%0t] line %0d of four images: %0d cycles, cost %0d, budget %0d", $time, line,
               line_period(line), model.line_cost[line], model.settings.line_budget);
      if (line_period(line) > model.line_cost[line])
        fail($sformatf("line %0d of four images took %0d cycles, over its cost of %0d", line,
                       line_period(line), model.line_cost[line]));
    end
    check_counters();
  endtask

  // The display paced as the panel paces it, one line every LINE_BUDGET cycles, behind lines
  // costed near the budget: 45 full-width translucent layers, then five full-width images with
  // shapes, then narrow rectangles that start inside a lane group. The image and rectangle lines
  // run first with disp_ready always high, where the line period is the engine's own.
  task automatic test_budget();
    sre_settings settings;
    int lines = 20;
    int first;
    int worst_cost = 0;
    int least_cost = 1 << 30;
    longint worst_free = 0;
    longint worst_paced = 0;

    axi_gap_percent = 0;
    arready_percent = 100;
    panel_period = 3960;
    ready_mode = READY_PANEL;
    episode(scene_layers(random, 3, 45, 1'b0), 2, 100000);

    // five images, first in paint order
    axi_latency_min = 2;
    axi_latency_max = 6;
    settings = scene_budget(random, lines, 1'b0);
    panel_period = settings.line_budget;
    ready_mode = READY_HIGH;
    first = eol_cycles.size();
    episode(settings, 2, 400000);
    for (int line = 0; line < lines; line++) begin
      if (model.line_cost[line] > worst_cost)
        worst_cost = model.line_cost[line];
      if (model.line_cost[line] < least_cost)
        least_cost = model.line_cost[line];
    end
    if (least_cost * 100 < settings.line_budget * 99 || worst_cost > settings.line_budget)
      fail($sformatf("line costs %0d to %0d are not within 1%% below the budget of %0d", least_cost,
                     worst_cost, settings.line_budget));
    for (int line = first + 1; line < eol_cycles.size(); line++)
      if (line_period(line) > worst_free)
        worst_free = line_period(line);
    $display("[%0t] images, display always ready: worst line period %0d cycles over %0d lines, cost %0d to %0d, budget %0d",
             $time, worst_free, eol_cycles.size() - first - 1, least_cost, worst_cost, settings.line_budget);
    if (worst_free > settings.line_budget)
      fail($sformatf("a line costed at most %0d took %0d cycles, over the budget of %0d", worst_cost,
                     worst_free, settings.line_budget));

    // images last, where the drain reads of the paced display meet their beats
    first = eol_cycles.size();
    settings = scene_budget(random, lines, 1'b1);
    ready_mode = READY_PANEL;
    episode(settings, 2, 400000);
    for (int line = first + 1; line < first + 2 * lines; line++)
      if (line_period(line) > worst_paced)
        worst_paced = line_period(line);
    for (int line = 0; line < lines; line++)
      if (model.line_cost[line] * 100 < settings.line_budget * 99 || model.line_cost[line] > settings.line_budget)
        fail($sformatf("paced scene: line %0d costs %0d", line, model.line_cost[line]));
    $display("[%0t] images, paced by the panel every %0d cycles: worst line period %0d cycles over %0d lines, cost %0d to %0d",
             $time, panel_period, worst_paced, 2 * lines - 1, least_cost, worst_cost);

    // rectangles that each touch one lane group more than their pixels fill
    lines = 8;
    worst_free = 0;
    settings = scene_groups(random, lines);
    ready_mode = READY_HIGH;
    first = eol_cycles.size();
    episode(settings, 1, 200000);
    for (int line = first + 1; line < eol_cycles.size(); line++)
      if (line_period(line) > worst_free)
        worst_free = line_period(line);
    $display("[%0t] rectangles, display always ready: worst line period %0d cycles, cost %0d, budget %0d",
             $time, worst_free, model.line_cost[1], settings.line_budget);
    if (model.line_cost[1] * 100 < settings.line_budget * 99)
      fail($sformatf("rectangle lines cost %0d, not within 1%% below the budget", model.line_cost[1]));
    if (worst_free > model.line_cost[1])
      fail($sformatf("a rectangle line costed %0d took %0d cycles", model.line_cost[1], worst_free));
    ready_mode = READY_PANEL;
    episode(settings, 2, 200000);
    check_counters();
  endtask

  task automatic test_costs();
    episode(scene_costs(random), 2, 300000);
    episode(scene_junction(random), 1, 200000);
    check_counters();
  endtask

  task automatic test_list129();
    episode(scene_list129(random), 2, 300000);
    check_counters();
  endtask

  task automatic test_list256();
    ready_mode = READY_HIGH;
    episode(scene_list256(random), 2, 300000);
    check_counters();
  endtask

  task automatic short_reset_during_enable(bit over_edge);
    bit answered;
    bit [1:0] status;
    bit [31:0] read_data;
    int bursts = axi_bursts;
    int beats = beats_seen;
    sre_settings settings = scene_shapes(random, 8, 3, 1);
    write_settings(settings);
    @(posedge ring_clk);
    #5;
    fork
      u_ring.access(1'b1, 8'(CTRL << 2), 1, 60, answered, status, read_data);
      begin
        // the node takes the request at the second ring edge from here
        @(posedge ring_clk);
        @(posedge ring_clk);
        if (over_edge) begin
          #30 rst_n = 1'b0;
          #40 rst_n = 1'b1;
        end else begin
          #5 rst_n = 1'b0;
          #40 rst_n = 1'b1;
        end
      end
    join
    clear_observed();
    if (!answered || status != 2'd1)
      fail($sformatf("CTRL write across a 40 ns core reset (%s): answered %0d status %0d",
                     over_edge ? "over a ring edge" : "between ring edges", answered, status));
    wait_cycles(500);
    u_ring.expect_register(CTRL, 0, "CTRL after a reset during its write");
    u_ring.expect_register(LIST_BASE, 0, "LIST_BASE after a core reset");
    wait_cycles(200);
    if (axi_bursts != bursts || beats_seen != beats)
      fail("the engine started after a core reset that cut its ENABLE write");
  endtask

  task automatic test_core_reset();
    bit answered;
    bit [1:0] status;
    bit [31:0] read_data;
    sre_settings settings;

    // reset in mid-traffic, with bursts open and a line on the display
    ready_mode = READY_RANDOM;
    axi_latency_max = 60;
    settings = scene_shapes(random, 6, 6, 2);
    prepare(settings);
    u_ring.write_register(CTRL, 1);
    wait_frames(2, 400000);
    for (int wait_count = 0; wait_count < 20000; wait_count++) begin
      @(posedge clk);
      if (axi_outstanding > 0 && frame_beat % 640 > 200)
        break;
    end
    $display("[%0t] core reset with %0d bursts open, display at beat %0d", $time, axi_outstanding,
             frame_beat);
    #1.3 rst_n = 1'b0;
    clear_observed();
    u_ring.access(1'b0, 8'(ID << 2), 0, 60, answered, status, read_data);
    if (!answered || status != 2'd1)
      fail($sformatf("read during core reset: answered %0d status %0d", answered, status));

    // release so that a write reaches the node at the first ring edge after it
    @(posedge ring_clk);
    #10;
    fork
      access_either(8'(LIST_BASE << 2), 32'h00AB_C000, 0, 1'b0, "write in the first cycle after core reset");
      begin
        @(posedge ring_clk);
        #20 rst_n = 1'b1;
      end
    join
    wait_cycles(100);
    u_ring.write_register(LIST_BASE, 0);
    check_reset_values();

    // short resets while the node holds a write to CTRL
    short_reset_during_enable(1'b0);
    short_reset_during_enable(1'b1);

    // writes that the node takes before it sees a short core reset
    short_resets_race_writes();

    // the engine runs normally afterwards
    short_core_resets();
    wait_cycles(20);
    ready_mode = READY_RANDOM;
    episode(scene_shapes(random, 6, 4, 1), 2, 200000);
    check_counters();

    // every line overruns and every object is held until the frame ends
    core_reset(7);
    wait_cycles(20);
    settings = scene_layers(random, 4, 5, 1'b1);
    settings.line_budget = 150;
    ready_mode = READY_LONG_LOW;
    episode(settings, 2, 200000);
    check_counters();
  endtask

  task automatic test_ring_reset();
    bit answered;
    bit [1:0] status;
    bit [31:0] read_data;
    bit [31:0] value;
    sre_settings settings;

    // register map
    u_ring.traffic = 1'b1;
    check_reset_values();
    u_ring.write_register(LIST_BASE, 32'hFFFF_FFFF);
    u_ring.expect_register(LIST_BASE, 32'hFFFF_FFF0, "LIST_BASE");
    u_ring.write_register(LIST_COUNT, 32'hFFFF_FE05);
    u_ring.expect_register(LIST_COUNT, 5, "LIST_COUNT");
    u_ring.write_register(LINE_BUDGET, 32'hFFFF_1234);
    u_ring.expect_register(LINE_BUDGET, 32'h1234, "LINE_BUDGET");
    u_ring.write_register(FRAME_LINES, 32'hFFFF_FE07);
    u_ring.expect_register(FRAME_LINES, 7, "FRAME_LINES");
    u_ring.write_register(BACKGROUND, 32'hFFAB_CDEF);
    u_ring.expect_register(BACKGROUND, 32'h00AB_CDEF, "BACKGROUND");
    u_ring.write_register(CTRL, 32'hFFFF_FFFE);
    u_ring.expect_register(CTRL, 0, "CTRL");
    u_ring.write_register(ID, 0);
    u_ring.write_register(STATUS, 32'hFFFF_FFFF);
    u_ring.expect_register(ID, ID_VALUE, "ID after a write");
    u_ring.expect_register(STATUS, 0, "STATUS after a write");
    u_ring.access(1'b0, 8'h03, 0, 60, answered, status, read_data);
    if (!answered || status != 0 || read_data != ID_VALUE)
      fail($sformatf("read of byte address 03: status %0d data %08h", status, read_data));
    for (int index = 0; index < 4; index++) begin
      bit [7:0] unmapped[4] = '{8'h34, 8'h80, 8'hA8, 8'hFC};
      u_ring.access(index[0], unmapped[index], 32'h55, 60, answered, status, read_data);
      if (!answered || status != 2'd2)
        fail($sformatf("access to unmapped byte address %02h: status %0d", unmapped[index], status));
    end

    // a request right behind another is answered BUSY in its own slot
    fork
      begin
        u_ring.access(1'b0, 8'(ID << 2), 0, 60, answered, status, read_data);
        if (!answered || status != 0)
          fail("first of two back-to-back requests not answered OK");
      end
      begin
        bit second_answered;
        bit [1:0] second_status;
        bit [31:0] second_data;
        u_ring.access(1'b0, 8'(LINE_BUDGET << 2), 0, 60, second_answered, second_status, second_data);
      end
    join
    u_ring.traffic = 1'b0;

    // A response that waits for an empty slot keeps its access open, so a
    // second request that arrives meanwhile is answered BUSY and the first
    // answer still goes out once the ring has a gap.
    for (int delay = 4; delay <= 24; delay += 10) begin
      bit second_answered;
      bit [1:0] second_status;
      bit [31:0] second_data;
      @(posedge ring_clk);
      #3;
      fork
        u_ring.access(1'b0, 8'(ID << 2), 0, 120, answered, status, read_data);
        begin
          @(posedge ring_clk);
          @(posedge ring_clk);
          u_ring.flood = 1'b1;
          wait_ring(delay);
          u_ring.access(1'b0, 8'(LINE_BUDGET << 2), 0, 6, second_answered, second_status,
                        second_data);
          wait_ring(4);
          u_ring.flood = 1'b0;
        end
      join
      if (!answered || status != 2'd0 || read_data != ID_VALUE)
        fail($sformatf("read held back by a full ring: answered %0d status %0d data %08h", answered,
                       status, read_data));
      if (!second_answered || second_status != 2'd1)
        fail($sformatf("request %0d slots into a full ring, behind an unsent answer: answered %0d status %0d",
                       delay, second_answered, second_status));
    end

    // ring reset at each phase of a write's handshake
    value = 32'hFFFF_FFF0;
    for (int step = 0; step < 20; step++) begin
      bit [31:0] data = 32'h0100_0000 + 32'(step << 4);
      @(posedge ring_clk);
      #3;
      fork
        u_ring.access(1'b1, 8'(LIST_BASE << 2), data, 30, answered, status, read_data);
        begin
          @(posedge ring_clk);
          @(posedge ring_clk);
          #(1.0 + 23.0 * step);
          ring_rst_n = 1'b0;
          #(60 + 11 * (step % 3));
          ring_rst_n = 1'b1;
        end
      join
      wait_ring(8);
      u_ring.read_register(LIST_BASE, read_data);
      if (read_data != value && read_data != data)
        fail($sformatf("ring reset %0d ns into a write: LIST_BASE reads %08h, neither %08h nor %08h",
                       1 + 23 * step, read_data, value, data));
      if (answered && status == 0 && read_data != data)
        fail($sformatf("ring reset %0d ns into a write answered OK: LIST_BASE reads %08h",
                       1 + 23 * step, read_data));
      value = read_data;
      u_ring.expect_register(LINE_BUDGET, 32'h1234, "LINE_BUDGET after a ring reset");
      u_ring.expect_register(BACKGROUND, 32'h00AB_CDEF, "BACKGROUND after a ring reset");
    end

    // an access in the first ring cycle after a ring reset
    @(posedge ring_clk);
    #3 ring_rst_n = 1'b0;
    wait_ring(3);
    #5;
    fork
      access_either(8'(LINE_BUDGET << 2), 32'h0F00, 32'h1234, 1'b1, "write in the first cycle after ring reset");
      begin
        @(posedge ring_clk);
        #20 ring_rst_n = 1'b1;
      end
    join
    u_ring.write_register(LINE_BUDGET, 3960);

    // ring reset while frames of one line are rendered and displayed
    ready_mode = READY_RANDOM;
    settings = scene_shapes(random, 1, 3, 1);
    settings.frame_lines = 0;
    prepare(settings);
    u_ring.write_register(CTRL, 1);
    u_ring.traffic = 1'b1;
    wait_frames(3, 400000);
    u_ring.traffic = 1'b0;
    wait_ring(3);
    fork
      u_ring.access(1'b1, 8'(CTRL << 2), 1, 30, answered, status, read_data);
      begin
        @(posedge ring_clk);
        @(posedge ring_clk);
        #(17.0 + random.range(0, 150));
        ring_rst_n = 1'b0;
        #120;
        ring_rst_n = 1'b1;
      end
    join
    wait_frames(8, 400000);
    stop_engine();
    u_ring.expect_register(LINE_BUDGET, 3960, "LINE_BUDGET after a ring reset in traffic");
    check_counters();
    clear_counters();
  endtask

  task automatic test_workload();
    real cycles_per_line;
    int pixels_per_line;
    ready_mode = READY_HIGH;
    axi_gap_percent = 0;
    arready_percent = 100;
    episode(scene_layers(random, 8, 45, 1'b1), 1, 100000);
    cycles_per_line = real'(eol_cycles[7] - eol_cycles[3]) / 4.0;
    pixels_per_line = 1280 * (1 + model.line_layers[6]);
    for (int line = 4; line <= 7; line++) begin
      $display("[%0t] line %0d: %0d cycles", $time, line, line_period(line));
      if (line_period(line) * 16 > 1280 * (1 + model.line_layers[line]))
        fail($sformatf("line %0d of %0d opaque layers took %0d cycles, below 16 pixels a cycle", line,
                       model.line_layers[line], line_period(line)));
    end
    $display("FIGURE px_per_cycle %.2f", pixels_per_line / cycles_per_line);
    check_counters();
  endtask

  task automatic test_random();
    sre_settings settings = scene_shapes(random, 10, 8, 2);
    memory.set_error(LIST_ADDRESS + 16 * 5 + 8);
    foreach (memory.words[word])
      if (word >= (IMAGE_ADDRESS >> 3) && random.chance(1))
        memory.set_error(word << 3);
    axi_latency_max = 120;
    u_ring.traffic = 1'b1;
    episode(settings, 2, 300000);
    check_counters();
  endtask

  // A frame of background lines, stopped while its successor is on the display. The display
  // then holds the last beat of line 15 of that frame, where lines 16 to 18 can be issued and
  // line 19 cannot, because its line buffer still holds line 16. STATUS is polled back to back
  // throughout, and every read made wholly within the hold must find STATUS[0] still high.
  task automatic status_until_last_line();
    sre_settings settings = default_settings();
    bit [31:0] status;
    int lines = 20;
    int held_reads = 0;
    int beats_before;
    int frame;

    settings.list_base = LIST_ADDRESS;
    settings.list_count = 0;
    settings.frame_lines = lines;
    settings.line_budget = 65535;
    settings.background = 32'h12_3456;
    ready_mode = READY_HIGH;
    prepare(settings);
    u_ring.write_register(CTRL, 1);
    wait_frames(frames_started + 2, 100000);
    frame = frames_done;
    while (frame_beat < 3 * 640)
      @(posedge clk);
    u_ring.write_register(CTRL, 0);

    hold_beat = (lines - 4) * 640 - 1;
    for (int poll = 0; poll < 400 && held_reads < 8; poll++) begin
      beats_before = beats_seen;
      u_ring.read_register(STATUS, status);
      if (beats_seen == beats_before && frame_beat == hold_beat && frames_done == frame) begin
        held_reads++;
        if (!status[0])
          fail($sformatf("STATUS reads %08h while the display holds the last beat of line %0d",
                         status, hold_beat / 640));
      end
    end
    $display("[%0t] %0d STATUS reads while the display held the last beat of line %0d", $time,
             held_reads, hold_beat / 640);
    if (held_reads < 8)
      fail($sformatf("only %0d STATUS reads fell within the display's hold", held_reads));
    hold_beat = -1;
    stop_engine();
    if (frames_done != frame + 1)
      fail($sformatf("%0d frames ended after ENABLE was cleared, expected 1", frames_done - frame));
    check_counters();
  endtask

  // Two full-width images on every line of 7-line frames behind a slow interconnect, stopped
  // while the second frame is on the display. STATUS is polled back to back until it falls, and
  // the reads that find it high while image bursts are open show that the poll went on through
  // the fetch of the last rows.
  task automatic status_until_last_row();
    sre_settings settings = default_settings();
    bit [31:0] address = IMAGE_ADDRESS;
    bit [31:0] status;
    int stride = image_stride(1280, 0);
    int busy_reads = 0;
    int last_busy_line = -1;

    settings.list_base = LIST_ADDRESS;
    settings.list_count = 2;
    settings.frame_lines = 7;
    settings.background = 32'h40_3020;
    for (int index = 0; index < 2; index++) begin
      fill_image(random, address, 1280, 7, stride);
      memory.write_header(LIST_ADDRESS + 16 * index,
                          image_header(0, 6, 8 * index, address, 1280, stride));
      address += 32'h1_0000;
    end
    axi_latency_min = 20;
    axi_latency_max = 300;
    axi_gap_percent = 0;
    arready_percent = 100;
    ready_mode = READY_HIGH;
    prepare(settings);
    u_ring.write_register(CTRL, 1);
    wait_frames(frames_started + 2, 200000);
    while (frame_beat < 640)
      @(posedge clk);
    u_ring.write_register(CTRL, 0);

    for (int poll = 0; poll < 2000; poll++) begin
      u_ring.read_register(STATUS, status);
      if (!status[0])
        break;
      if (axi_outstanding > 0) begin
        busy_reads++;
        last_busy_line = frame_beat / 640;
      end
    end
    $display("[%0t] %0d STATUS reads with image bursts open, the last on line %0d", $time,
             busy_reads, last_busy_line);
    if (busy_reads == 0)
      fail("no STATUS read found image bursts open after ENABLE was cleared");
    stop_engine();
    check_counters();
  endtask

  // Short core resets, each followed at once by a write that enters the ring
  // in the slot after the release. The node takes it before it has seen the
  // reset, so it must be answered BUSY and leave the register at its reset
  // value, or be answered OK and be performed (specification, Register ring
  // and Resets). The engine is idle; the resets start at four points of a
  // ring cycle and last from a fraction of a cycle to three cycles.
  task automatic short_resets_race_writes();
    real lengths[4] = '{0.3, 10.6, 1.5 * period_ns, 3.0 * period_ns};
    real phases[4] = '{0.2, 0.42, 0.65, 0.9};
    int busy_before = either_busy;
    int cases = 0;

    foreach (lengths[length_index])
      foreach (phases[phase_index]) begin
        bit background = (cases % 2) == 0;
        bit [31:0] value = background ? 32'h0041_6A55 ^ 32'(cases) : 32'h0000_B626 ^ 32'(cases);
        @(posedge ring_clk);
        #(phases[phase_index] * 50.0);
        rst_n = 1'b0;
        clear_observed();
        #(lengths[length_index]) rst_n = 1'b1;
        access_either(background ? 8'(BACKGROUND << 2) : 8'(LINE_BUDGET << 2), value,
                      background ? 32'd0 : 32'd3960, 1'b0,
                      $sformatf("%s write after a core reset of %.2f ns at %.2f of a ring cycle",
                                background ? "BACKGROUND" : "LINE_BUDGET", lengths[length_index],
                                phases[phase_index]));
        cases++;
      end
    // The node must have taken some of the writes before it saw the reset
    if (either_busy == busy_before)
      fail("no write raced a short core reset: none was answered BUSY");
    $display("[%0t] %0d writes raced short core resets, %0d answered BUSY", $time, cases,
             either_busy - busy_before);
    core_reset(4);
    wait_cycles(100);
    check_reset_values();
  endtask

  // Core resets shorter than two cycles while a line is drained, each released in mid-cycle
  task automatic short_core_resets();
    real lengths[4] = '{0.3, 3.1, 0.9 * period_ns, 1.7 * period_ns};
    sre_settings settings = scene_shapes(random, 6, 4, 2);
    real delay;

    foreach (lengths[index]) begin
      ready_mode = READY_HIGH;
      prepare(settings);
      u_ring.write_register(CTRL, 1);
      wait_frames(frames_started + 2, 200000);
      for (int wait_count = 0; axi_outstanding == 0 || frame_beat < 640 || frame_beat % 640 <= 200;
           wait_count++) begin
        @(posedge clk);
        if (wait_count > 20000) begin
          fail("no image burst open while a line was drained");
          break;
        end
      end

      // The release comes half a cycle after a clock edge, so a pulse longer
      // than half a cycle starts one or two cycles before that edge.
      @(posedge clk);
      delay = period_ns / 2.0 - lengths[index];
      while (delay < 0.0)
        delay += period_ns;
      #(delay);
      $display("[%0t] core reset of %.2f ns with %0d bursts open, display at beat %0d", $time,
               lengths[index], axi_outstanding, frame_beat);
      rst_n = 1'b0;
      clear_observed();
      #(lengths[index]) rst_n = 1'b1;
      wait_cycles(4);
      check_reset_values();
    end
  endtask

  // STATUS[0] falls only once the last line is issued, which is at most three lines ahead of
  // the display. So at each read that gave 0 the display had at most four lines left to take,
  // counting the one it was in. The reads are judged once no beat has come for 1000 cycles.
  int display_rest;

  always @(posedge clk) begin
    display_rest = (disp_valid || frame_beat != 0) ? 0 : display_rest + 1;
    if (display_rest >= 1000 && idle_status_beats.size() > 0) begin
      foreach (idle_status_beats[index])
        if (beats_seen - idle_status_beats[index] > 4 * 640)
          fail($sformatf("STATUS[0] read 0 with %0d display beats still to come",
                         beats_seen - idle_status_beats[index]));
      idle_status_beats.delete();
    end
  end

  always @(negedge rst_n)
    idle_status_beats.delete();

  // Watchdog
  initial begin
    longint limit_us = 1000;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1us);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    memory = new();
    model = new(memory);
    errors = 0;
    $timeformat(-9, 1, " ns", 12);
    clear_observed();

    if (self_check() != 0)
      fail("the reference model fails its hand-worked pixels");

    #100 ring_rst_n = 1'b1;
    #37 rst_n = 1'b1;
    wait_cycles(10);
    $display("[%0t] test %s, seed %0d, clock %.2f ns", $time, test, seed, period_ns);
    u_ring.expect_register(ID, ID_VALUE, "ID");

    case (test)
      "shapes": test_shapes();
      "axi": begin
        test_axi();
        status_until_last_row();
      end
      "turns": begin
        test_turns();
        status_until_last_line();
      end
      "images": test_images();
      "costs": test_costs();
      "list129": test_list129();
      "list256": test_list256();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "workload": test_workload();
      "random": test_random();
      "budget": test_budget();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
