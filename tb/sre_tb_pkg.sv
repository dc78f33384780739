// Shared state, random numbers and display lists of the testbench
package sre_tb_pkg;

  import sre_model_pkg::*;

  // xorshift, so that a seed gives the same scene in every simulator
  class sre_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed * 32'h9E37_79B9 + 32'h1234_5677;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function bit [7:0] alpha();
      case (next() % 4)
        0: return 8'hFF;
        1: return 8'h00;
        default: return 8'(next());
      endcase
    endfunction
  endclass

  typedef enum int {
    READY_HIGH,
    READY_RANDOM,
    READY_LONG_LOW,
    READY_PANEL
  } ready_mode_t;

  // Bench settings, written by the top and read by the port models
  sre_memory memory;
  int errors;
  ready_mode_t ready_mode = READY_RANDOM;
  int axi_latency_min = 1;
  int axi_latency_max = 8;
  int axi_gap_percent = 10;
  int arready_percent = 80;
  bit axi_interleave = 1'b1;
  int panel_period = 3960;

  // Expected display, the same for every frame of an episode
  bit [47:0] expected[];
  int expected_lines;

  // Observed at the ports
  int axi_error_beats;
  int axi_bursts;
  int axi_outstanding;
  int frames_started;
  int frames_done;
  int frame_beat;
  int beats_seen;
  longint eol_cycles[$];

  // beats_seen at each STATUS read that gave [0] = 0, judged once the display rests
  int idle_status_beats[$];

  // The display holds back this beat of a frame, unless it is negative
  int hold_beat = -1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("[%0t] ERROR: %s", $time, message);
    if (errors == 21)
      $display("[%0t] further errors are counted only", $time);
  endfunction

  function automatic bit [31:0] random_color(sre_random random);
    return {random.alpha(), 24'(random.next())};
  endfunction

  // Image rows of random pixels, each row `stride` bytes apart
  function automatic void fill_image(sre_random random, bit [31:0] address, int width, int rows,
                                     int stride);
    for (int row = 0; row < rows; row++)
      for (int j = 0; j < width; j++)
        memory.write_pixel(address + 32'(row * stride + 4 * j), random_color(random));
  endfunction

  function automatic int image_stride(int width, int padding);
    return ((4 * width + 7) / 8) * 8 + 8 * padding;
  endfunction

  localparam bit [31:0] LIST_ADDRESS = 32'h0001_0000;
  localparam bit [31:0] IMAGE_ADDRESS = 32'h0010_0000;

  // Random rectangles, gradients and images, with a few objects that are not listed
  function automatic sre_settings scene_shapes(sre_random random, int lines, int images,
                                               int per_line_images);
    sre_settings settings = default_settings();
    bit [31:0] image_next = IMAGE_ADDRESS;
    int index = 0;

    settings.list_base = LIST_ADDRESS;
    settings.frame_lines = lines;
    settings.background = random.next() & 32'hFF_FFFF;

    for (int count = 0; count < 22; count++) begin
      int y0 = random.range(0, lines - 1);
      int x0 = random.range(0, 21000);
      memory.write_header(LIST_ADDRESS + 16 * index++,
                          rect_header(y0, y0 + random.range(0, 12), x0, x0 + random.range(1, 6000),
                                      random_color(random), random.chance(30) ? random.range(0, 63) :
                                      random.range(0, 6), random.range(0, 15), random.range(0, 15)));
    end

    for (int count = 0; count < 8; count++) begin
      int y0 = random.range(0, lines - 1);
      int x0 = random.range(0, 20000);
      memory.write_header(LIST_ADDRESS + 16 * index++,
                          gradient_header(y0, y0 + random.range(0, 10), x0, x0 + random.range(16, 9000),
                                          random_color(random), random.next()));
    end

    for (int count = 0; count < images; count++) begin
      int y0 = random.range(0, lines - 1);
      int y1 = y0 + random.range(0, 8);
      int width = random.range(1, 420);
      int stride = image_stride(width, random.range(0, 3));
      int x0 = random.chance(20) ? random.range(1100 * 16, 1279 * 16) : random.range(0, 1279 * 16);
      int rows = ((y1 < lines) ? y1 : lines - 1) - y0 + 1;
      if (count < per_line_images) begin
        y0 = 0;
        y1 = lines - 1;
        rows = lines;
      end
      fill_image(random, image_next, width, rows, stride);
      memory.write_header(LIST_ADDRESS + 16 * index++,
                          image_header(y0, y1, x0, image_next + 32'(random.range(0, 1) * 4), width,
                                       stride));
      image_next += 32'((rows * stride + 4095) / 4096 * 4096 + 4096);
    end

    // two spans on one pixel, back to back, in two lanes
    for (int lane = 0; lane < 2; lane++)
      for (int count = 0; count < 2; count++)
        memory.write_header(LIST_ADDRESS + 16 * index++,
                            rect_header(1, lines - 2, 16 * (501 + lane), 16 * (502 + lane),
                                        {8'h80 + 8'(count * 16), 24'(random.next())}));
    memory.write_header(LIST_ADDRESS + 16 * index++,
                        rect_header(2, lines, 16 * 330 + 5, 16 * 620 + 9, 32'h60C0_4020, 9, 3, 5));
    memory.write_header(LIST_ADDRESS + 16 * index++,
                        rect_header(2, lines, 16 * 331 + 7, 16 * 619 + 1, 32'h7020_80F0, 7, 11, 0));

    // translucent layer through the last line
    memory.write_header(LIST_ADDRESS + 16 * index++,
                        rect_header(lines - 3, lines + 20, 0, 20480, 32'h5A30_6090, 2, 6, 0));

    // not listed: skipped kind, y0 above y1, y0 past the frame, empty rectangle
    memory.write_header(LIST_ADDRESS + 16 * index++,
                        rect_header(0, lines, 0, 20480, 32'hFFFF_0000) | 128'd3);
    memory.write_header(LIST_ADDRESS + 16 * index++, rect_header(5, 4, 0, 20480, 32'hFF00_FF00));
    memory.write_header(LIST_ADDRESS + 16 * index++, rect_header(lines, lines + 2, 0, 20480,
                                                                 32'hFF00_00FF));
    memory.write_header(LIST_ADDRESS + 16 * index++, rect_header(0, lines, 9000, 9000, 32'hFFFF_FFFF));

    settings.list_count = index;
    return settings;
  endfunction

  // Different content in each strip on every line, the last objects of a line only in P3's strip
  function automatic sre_settings scene_turns(sre_random random, int lines);
    sre_settings settings = default_settings();
    int index = 0;

    settings.list_base = LIST_ADDRESS;
    settings.frame_lines = lines;
    settings.background = 32'h10_2030;

    for (int line = 0; line < lines; line++) begin
      if (line % 2 == 0)
        for (int strip = 0; strip < 4; strip++) begin
          int x0 = 16 * (320 * strip + random.range(0, 200)) + random.range(0, 15);
          memory.write_header(LIST_ADDRESS + 16 * index++,
                              rect_header(line, line, x0, x0 + random.range(16, 16 * 150),
                                          {random.chance(50) ? 8'hFF : 8'(random.next()),
                                           24'(random.next())}, random.range(0, 3)));
        end
      memory.write_header(LIST_ADDRESS + 16 * index++,
                          gradient_header(line, line, 16 * random.range(960, 1100) + random.range(0, 15),
                                          16 * random.range(1150, 1279), random_color(random),
                                          random.next()));
      memory.write_header(LIST_ADDRESS + 16 * index++,
                          rect_header(line, line, 16 * 1270 + random.range(0, 15), 16 * 1280,
                                      32'hC0FF_FF00 ^ 32'(line)));
    end

    settings.list_count = index;
    return settings;
  endfunction

  // Full-width layers on every line of the frame
  function automatic sre_settings scene_layers(sre_random random, int lines, int layers, bit opaque);
    sre_settings settings = default_settings();
    settings.list_base = LIST_ADDRESS;
    settings.frame_lines = lines;
    settings.background = 32'h00_4080;
    for (int index = 0; index < layers; index++)
      memory.write_header(LIST_ADDRESS + 16 * index,
                          rect_header(0, lines + 1, 0, 20480,
                                      {opaque ? 8'hFF : 8'(random.range(32, 224)), 24'(random.next())}));
    settings.list_count = layers;
    return settings;
  endfunction

  // Four full-width image layers, then a clipped image and one wider than the line
  function automatic sre_settings scene_images(sre_random random, int lines);
    sre_settings settings = default_settings();
    bit [31:0] address = IMAGE_ADDRESS;
    int index = 0;

    settings.list_base = LIST_ADDRESS;
    settings.frame_lines = lines;
    settings.background = 32'h20_2020;

    for (int layer = 0; layer < 4; layer++) begin
      int stride = image_stride(1280, layer);
      fill_image(random, address, 1280, lines - 2, stride);
      memory.write_header(LIST_ADDRESS + 16 * index++,
                          image_header(0, lines - 3, layer * 3, address, 1280, stride));
      address += 32'((lines * stride + 4095) / 4096 * 4096);
    end

    fill_image(random, address, 600, 2, image_stride(600, 0));
    memory.write_header(LIST_ADDRESS + 16 * index++,
                        image_header(lines - 2, lines + 1, 16 * 1000 + 9, address, 600,
                                     image_stride(600, 0)));
    address += 32'h1_0000;
    fill_image(random, address, 2047, 2, image_stride(2047, 0));
    memory.write_header(LIST_ADDRESS + 16 * index++,
                        image_header(lines - 2, lines - 1, 0, address, 2047, image_stride(2047, 0)));
    memory.write_header(LIST_ADDRESS + 16 * index++,
                        rect_header(lines - 2, lines + 3, 16 * 200, 16 * 1100, 32'h8080_FF80, 20));

    settings.list_count = index;
    return settings;
  endfunction

  // Holds behind a 1280-wide image, a saturated cost and holds on the last line
  function automatic sre_settings scene_costs(sre_random random);
    sre_settings settings = default_settings();
    bit [31:0] address = IMAGE_ADDRESS;
    int index = 0;
    int stride = image_stride(1280, 1);

    settings.list_base = LIST_ADDRESS;
    settings.frame_lines = 12;
    settings.line_budget = 900;
    settings.background = 32'h30_3030;

    fill_image(random, address, 1280, 2, stride);
    fill_image(random, address + 32'h4000, 1280, 10, stride);

    memory.write_header(LIST_ADDRESS + 16 * index++, rect_header(2, 9, 0, 1600, 32'hFF80_0000, 5));
    memory.write_header(LIST_ADDRESS + 16 * index++, image_header(2, 3, 0, address, 1280, stride));
    memory.write_header(LIST_ADDRESS + 16 * index++, rect_header(2, 6, 0, 20480, 32'h9000_80FF, 0, 8, 4));
    memory.write_header(LIST_ADDRESS + 16 * index++, image_header(6, 7, 0, address, 2047, stride));
    memory.write_header(LIST_ADDRESS + 16 * index++,
                        image_header(11, 20, 0, address + 32'h4000, 1280, stride));
    memory.write_header(LIST_ADDRESS + 16 * index++, rect_header(11, 11, 0, 20480, 32'h7000_FF00));
    memory.write_header(LIST_ADDRESS + 16 * index++, rect_header(11, 30, 0, 20480, 32'hFFFF_FFFF));
    memory.write_header(LIST_ADDRESS + 16 * index++,
                        gradient_header(11, 11, 0, 20480, 32'hFF00_0000, 32'h0010_2030));
    memory.write_header(LIST_ADDRESS + 16 * index++,
                        rect_header(0, 11, 16 * 600, 16 * 700, 32'h60FF_00FF, 12));

    // a one-line object held behind a failed one stays held on the next line
    memory.write_header(LIST_ADDRESS + 16 * index++, image_header(8, 9, 0, address, 2047, stride));
    memory.write_header(LIST_ADDRESS + 16 * index++, rect_header(8, 8, 16 * 900, 16 * 990, 32'hFF12_3456));

    settings.list_count = index;
    return settings;
  endfunction

  // Opaque rounded rectangles side by side, their top corner rows on every line of the frame
  function automatic sre_settings scene_corners(sre_random random);
    sre_settings settings = default_settings();
    int radii[16] = '{10, 12, 15, 16, 17, 19, 21, 23, 26, 41, 42, 56, 58, 59, 61, 62};
    int left = 4;

    settings.list_base = LIST_ADDRESS;
    settings.frame_lines = 14;
    settings.background = 32'h10_1010;

    foreach (radii[index]) begin
      int x0 = 16 * left + random.range(0, 15);
      int x1 = x0 + 16 * (2 * radii[index] + 1) + random.range(0, 15);
      memory.write_header(LIST_ADDRESS + 16 * index,
                          rect_header(0, 100, x0, x1, {8'hFF, 24'(random.next())}, radii[index]));
      left += 2 * radii[index] + 2;
    end

    settings.list_count = 16;
    return settings;
  endfunction

  // Translucent gradients across each strip, so that drain reads meet the blend reads of a sweep
  function automatic sre_settings scene_gradients(sre_random random, int lines);
    sre_settings settings = default_settings();
    int index = 0;

    settings.list_base = LIST_ADDRESS;
    settings.frame_lines = lines;
    settings.background = 32'h30_5070;

    for (int strip = 0; strip < 4; strip++)
      for (int layer = 0; layer < 6; layer++) begin
        bit [31:0] steps;
        bit [31:0] color = {8'(random.range(96, 192)), 8'(random.range(64, 191)),
                            8'(random.range(64, 191)), 8'(random.range(64, 191))};
        for (int channel = 0; channel < 4; channel++)
          steps[8 * channel +: 8] = 8'(random.range(-8, 8));
        memory.write_header(LIST_ADDRESS + 16 * index++,
                            gradient_header(0, lines, 16 * 320 * strip + random.range(0, 15),
                                            16 * 320 * (strip + 1) - random.range(0, 15), color,
                                            steps));
      end

    settings.list_count = index;
    return settings;
  endfunction

  // Held lists that end in a held object while the line has new objects of its own, so that
  // the held chain is joined to the line's bucket; the first holds run out on line 1
  function automatic sre_settings scene_junction(sre_random random);
    sre_settings settings = default_settings();
    int index = 0;

    settings.list_base = LIST_ADDRESS;
    settings.frame_lines = 7;
    settings.line_budget = 320;
    settings.background = 32'h20_1008;

    for (int count = 0; count < 2; count++)
      memory.write_header(LIST_ADDRESS + 16 * index++,
                          rect_header(0, 3, 0, 20480, {8'hFF, 24'(random.next())}));
    for (int count = 0; count < 3; count++)
      memory.write_header(LIST_ADDRESS + 16 * index++,
                          rect_header(0, 0, 0, 20480, {8'h90, 24'(random.next())}));
    memory.write_header(LIST_ADDRESS + 16 * index++, rect_header(0, 6, 0, 20480, 32'h70C0_3010));
    memory.write_header(LIST_ADDRESS + 16 * index++,
                        rect_header(1, 6, 16 * 100 + 5, 16 * 300, 32'hE030_A0F0, 4));
    memory.write_header(LIST_ADDRESS + 16 * index++,
                        rect_header(2, 6, 16 * 700, 16 * 790 + 9, 32'hC0F0_F020, 2));

    settings.list_count = index;
    return settings;
  endfunction

  // 129 one-line objects starting on line 1; the last is held and then discarded
  function automatic sre_settings scene_list129(sre_random random);
    sre_settings settings = default_settings();
    int index = 0;
    bit [31:0] address = IMAGE_ADDRESS;

    settings.list_base = LIST_ADDRESS;
    settings.frame_lines = 6;
    settings.background = 32'h00_0000;

    for (int count = 0; count < 129; count++) begin
      int x0 = 16 * ((count * 9) % 1266) + random.range(0, 15);
      memory.write_header(LIST_ADDRESS + 16 * index++,
                          rect_header(1, 1, x0, x0 + random.range(16, 12 * 16),
                                      {8'(random.range(64, 255)), 24'(random.next())}));
    end
    memory.write_header(LIST_ADDRESS + 16 * index++, rect_header(2, 5, 4000, 9000, 32'hC012_3456, 8));
    memory.write_header(LIST_ADDRESS + 16 * index++,
                        gradient_header(3, 5, 100, 20000, 32'h80FF_0000, 32'h0002_FE01));
    fill_image(random, address, 300, 5, image_stride(300, 0));
    memory.write_header(LIST_ADDRESS + 16 * index++,
                        image_header(2, 6, 16 * 900, address, 300, image_stride(300, 0)));

    settings.list_count = index;
    return settings;
  endfunction

  // 256 objects starting on line 2, a list count above 256 and an object past the list
  function automatic sre_settings scene_list256(sre_random random);
    sre_settings settings = default_settings();

    settings.list_base = LIST_ADDRESS;
    settings.frame_lines = 6;
    settings.background = 32'h40_0040;

    for (int index = 0; index < 256; index++) begin
      int x0 = 16 * ((index * 37) % 1262) + random.range(0, 15);
      int y1;
      if (index < 128)
        y1 = (index % 8 == 7) ? 2 + random.range(1, 3) : 2;
      else
        y1 = (index % 3 == 0) ? 2 : 2 + random.range(1, 3);
      memory.write_header(LIST_ADDRESS + 16 * index,
                          rect_header(2, y1, x0, x0 + random.range(16, 16 * 16),
                                      {8'(random.range(64, 255)), 24'(random.next())},
                                      random.range(0, 2)));
    end
    memory.write_header(LIST_ADDRESS + 16 * 256, rect_header(0, 5, 0, 20480, 32'hFFFF_0000));

    settings.list_count = 300;
    return settings;
  endfunction

  // Every line costed at LINE_BUDGET with the largest image share that the cost rules admit:
  // five full-width images, then translucent shapes that fill the rest, so every line costs
  // 160 + 240 + 5 x 640 + 4 x 80 + 40 = 3,960 cycles. The images come first in paint order or last.
  function automatic sre_settings scene_budget(sre_random random, int lines, bit images_last);
    sre_settings settings = default_settings();
    bit [31:0] address = IMAGE_ADDRESS;
    int index = images_last ? 5 : 0;

    settings.list_base = LIST_ADDRESS;
    settings.frame_lines = lines;
    settings.background = 32'h18_2838;

    for (int layer = 0; layer < 5; layer++) begin
      int stride = image_stride(1280, layer % 3);
      fill_image(random, address, 1280, lines, stride);
      memory.write_header(LIST_ADDRESS + 16 * index++,
                          image_header(0, lines - 1, layer * 5, address, 1280, stride));
      address += 32'((lines * stride + 4095) / 4096 * 4096);
    end
    if (images_last)
      index = 0;

    // four full-width translucent layers, rectangles and gradients in turn
    for (int layer = 0; layer < 4; layer++) begin
      bit [31:0] color = {8'(random.range(40, 200)), 24'(random.next())};
      if (layer % 2 == 0)
        memory.write_header(LIST_ADDRESS + 16 * index++,
                            rect_header(0, lines + 2, 0, 20480, color, random.range(0, 3)));
      else
        memory.write_header(LIST_ADDRESS + 16 * index++,
                            gradient_header(0, lines - 1, random.range(0, 15), 20480, color,
                                            random.next() & 32'h0303_0303));
    end

    // 160 pixels inside P2's strip: 10 units, 40 cycles
    memory.write_header(LIST_ADDRESS + 16 * index++,
                        rect_header(0, lines - 1, 16 * 700 + 3, 16 * 860, {8'h90, 24'(random.next())}));

    settings.list_count = 10;
    return settings;
  endfunction

  // 118 translucent rectangles of 128 pixels inside P0's strip, each starting one pixel into a lane
  // group, so each touches 33 groups and costs 36 cycles
  function automatic sre_settings scene_groups(sre_random random, int lines);
    sre_settings settings = default_settings();
    settings.list_base = LIST_ADDRESS;
    settings.frame_lines = lines;
    settings.background = 32'h20_1008;
    for (int index = 0; index < 118; index++) begin
      int left = 4 * random.range(0, 47) + 1;
      memory.write_header(LIST_ADDRESS + 16 * index,
                          rect_header(0, lines - 1, 16 * left, 16 * (left + 128),
                                      {8'(random.range(32, 224)), 24'(random.next())}));
    end
    settings.list_count = 118;
    return settings;
  endfunction

endpackage
