// Bit-exact reference model of the render engine as seen at its ports
package sre_model_pkg;

  import sre_pkg::LANES;
  import sre_pkg::LINE_PIXELS;
  import sre_pkg::STRIP_PIXELS;
  import sre_pkg::STRIPS;
  import sre_pkg::MAX_OBJECTS;
  import sre_pkg::ACTIVE_ENTRIES;
  import sre_pkg::LINE_OVERHEAD_CYCLES;

  // a line with an image pays the drain reads of three more partitions
  localparam int IMAGE_DRAIN_CYCLES = 240;

  // wider images are taken as this wide
  localparam int MAX_IMAGE_WIDTH = 2040;

  localparam int BEATS_PER_LINE = LINE_PIXELS / 2;

  // System memory in 8-byte words
  class sre_memory;
    bit [63:0] words[int unsigned];
    bit error_words[int unsigned];

    function bit [63:0] read(bit [31:0] address);
      int unsigned index = address >> 3;
      if (words.exists(index))
        return words[index];
      return 64'd0;
    endfunction

    function bit error(bit [31:0] address);
      return error_words.exists(address >> 3);
    endfunction

    function void write(bit [31:0] address, bit [63:0] data);
      words[address >> 3] = data;
    endfunction

    function void write_pixel(bit [31:0] address, bit [31:0] pixel);
      bit [63:0] word = read(address);
      if (address[2])
        word[63:32] = pixel;
      else
        word[31:0] = pixel;
      write(address, word);
    endfunction

    function void write_header(bit [31:0] address, bit [127:0] header);
      write(address, header[63:0]);
      write(address + 8, header[127:64]);
    endfunction

    function void set_error(bit [31:0] address);
      error_words[address >> 3] = 1'b1;
    endfunction

    function void clear();
      words.delete();
      error_words.delete();
    endfunction
  endclass

  // Header builders
  function automatic bit [127:0] rect_header(int y0, int y1, int x0, int x1, bit [31:0] color,
                                             int radius = 0, int top_coverage = 0,
                                             int bottom_coverage = 0);
    bit [127:0] h = '0;
    h[1:0] = 2'd0;
    h[10:2] = 9'(y0);
    h[19:11] = 9'(y1);
    h[34:20] = 15'(x0);
    h[49:35] = 15'(x1);
    h[55:50] = 6'(radius);
    h[59:56] = 4'(top_coverage);
    h[63:60] = 4'(bottom_coverage);
    h[95:64] = color;
    return h;
  endfunction

  function automatic bit [127:0] gradient_header(int y0, int y1, int x0, int x1, bit [31:0] color,
                                                 bit [31:0] steps);
    bit [127:0] h = '0;
    h[1:0] = 2'd1;
    h[10:2] = 9'(y0);
    h[19:11] = 9'(y1);
    h[34:20] = 15'(x0);
    h[49:35] = 15'(x1);
    h[95:64] = color;
    h[127:96] = steps;
    return h;
  endfunction

  function automatic bit [127:0] image_header(int y0, int y1, int x0, bit [31:0] address, int width,
                                              int stride);
    bit [127:0] h = '0;
    h[1:0] = 2'd2;
    h[10:2] = 9'(y0);
    h[19:11] = 9'(y1);
    h[34:20] = 15'(x0);
    h[95:64] = address;
    h[106:96] = 11'(width);
    h[127:112] = 16'(stride);
    return h;
  endfunction

  // Pixel arithmetic
  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int isqrt(int value);
    int root = 0;
    while ((root + 1) * (root + 1) <= value)
      root++;
    return root;
  endfunction

  function automatic bit [7:0] blend_channel(bit [7:0] source, bit [7:0] destination, int alpha);
    int weight = alpha + (alpha >> 7);
    return 8'((int'(source) * weight + int'(destination) * (256 - weight)) >> 8);
  endfunction

  function automatic bit [23:0] blend(bit [23:0] source, bit [23:0] destination, int alpha);
    bit [23:0] result;
    if (alpha == 0)
      return destination;
    result[23:16] = blend_channel(source[23:16], destination[23:16], alpha);
    result[15:8] = blend_channel(source[15:8], destination[15:8], alpha);
    result[7:0] = blend_channel(source[7:0], destination[7:0], alpha);
    return result;
  endfunction

  function automatic int coverage(int x, int xl, int xr, int gl, int gr, int row_coverage);
    int left = clamp(8 + (((16 * x + 8 - xl) * gl) >>> 4), 0, 16);
    int right = clamp(8 + (((xr - 16 * x - 8) * gr) >>> 4), 0, 16);
    int nearest = (left < right) ? left : right;
    return (nearest * row_coverage) >> 4;
  endfunction

  function automatic int gradient_channel(int start, bit [7:0] step, int offset);
    int value = 16 * start + int'($signed(step)) * offset + 8;
    return clamp(value >>> 4, 0, 255);
  endfunction

  // Rounded rectangle edges on one line
  function automatic void rect_edges(int y, int y0, int y1, int x0, int x1, int radius,
                                     output int xl, output int xr, output int slope);
    int d = ((y - y0) < (y1 - y)) ? (y - y0) : (y1 - y);
    int inset = 0;
    slope = 16;
    if (d < radius) begin
      int v = 16 * (radius - d) - 8;
      int h = isqrt(256 * radius * radius - v * v);
      inset = 16 * radius - h;
      if (v > h) begin
        slope = (16 * h) / v;
        if (slope < 1)
          slope = 1;
      end
    end
    xl = x0 + inset;
    xr = x1 - inset;
  endfunction

  function automatic int object_cost(bit [127:0] h);
    int units;
    if (h[1:0] == 2'd2) begin
      int width = h[106:96];
      units = (((width + 1) / 2) + 3) / 4;
    end else begin
      int left = h[34:20] >> 4;
      int right = (int'(h[49:35]) + 15) >> 4;
      int widest = 0;
      if (right > LINE_PIXELS)
        right = LINE_PIXELS;
      // lane groups touched in the busiest strip
      for (int strip = 0; strip < STRIPS; strip++) begin
        int low = (left > strip * STRIP_PIXELS) ? left : strip * STRIP_PIXELS;
        int high = (right < (strip + 1) * STRIP_PIXELS) ? right : (strip + 1) * STRIP_PIXELS;
        int groups = (high > low) ? (high + LANES - 1) / LANES - low / LANES : 0;
        if (groups > widest)
          widest = groups;
      end
      units = (widest + 3) / 4;
    end
    return (units > 255) ? 255 : units;
  endfunction

  // Registers as written by the host; the model applies the documented limits
  typedef struct {
    bit [31:0] list_base;
    bit [31:0] list_count;
    bit [31:0] line_budget;
    bit [31:0] frame_lines;
    bit [31:0] background;
  } sre_settings;

  function automatic sre_settings default_settings();
    sre_settings settings;
    settings.list_base = 0;
    settings.list_count = 0;
    settings.line_budget = 3960;
    settings.frame_lines = 480;
    settings.background = 0;
    return settings;
  endfunction

  class sre_model;
    sre_memory memory;
    sre_settings settings;

    // One frame, as every frame of a run with fixed settings and memory
    int lines;
    bit [47:0] beats[];
    int line_cost[];
    int line_layers[];
    int held;
    int discarded;
    int overruns;

    bit [127:0] headers[MAX_OBJECTS];
    bit listed[MAX_OBJECTS];
    int costs[MAX_OBJECTS];
    bit [23:0] pixels[LINE_PIXELS];

    function new(sre_memory memory);
      this.memory = memory;
      settings = default_settings();
    endfunction

    function int frame_lines();
      int value = settings.frame_lines[8:0];
      if (value == 0)
        return 1;
      if (value > 480)
        return 480;
      return value;
    endfunction

    function int list_count();
      int value = settings.list_count[8:0];
      return (value > MAX_OBJECTS) ? MAX_OBJECTS : value;
    endfunction

    function void load_list();
      bit [31:0] base = {settings.list_base[31:4], 4'd0};
      for (int index = 0; index < MAX_OBJECTS; index++) begin
        bit [31:0] address = base + 32'(16 * index);
        bit [127:0] h;
        listed[index] = 1'b0;
        costs[index] = 0;
        headers[index] = '0;
        if (index >= list_count())
          continue;
        h = {memory.read(address + 8), memory.read(address)};
        if (memory.error(address) || memory.error(address + 8))
          h[1:0] = 2'd3;
        if (h[1:0] == 2'd2 && h[106:96] > MAX_IMAGE_WIDTH)
          h[106:96] = MAX_IMAGE_WIDTH;
        headers[index] = h;
        if (h[1:0] == 2'd3 || h[10:2] > h[19:11] || int'(h[10:2]) >= frame_lines())
          continue;
        if (h[1:0] != 2'd2 && h[34:20] >= h[49:35])
          continue;
        listed[index] = 1'b1;
        costs[index] = object_cost(h);
      end
    endfunction

    function void draw_shape(bit [127:0] h, int y);
      int y0 = h[10:2];
      int y1 = h[19:11];
      int x0 = h[34:20];
      int x1 = h[49:35];
      int xl;
      int xr;
      int slope;
      int row_coverage = 16;
      bit gradient = (h[1:0] == 2'd1);
      int origin = x0 >> 4;

      if (gradient) begin
        xl = x0;
        xr = x1;
        slope = 16;
      end else begin
        int top = (h[59:56] == 0) ? 16 : int'(h[59:56]);
        int bottom = (h[63:60] == 0) ? 16 : int'(h[63:60]);
        rect_edges(y, y0, y1, x0, x1, h[55:50], xl, xr, slope);
        if (y == y0 && y == y1)
          row_coverage = (top < bottom) ? top : bottom;
        else if (y == y0)
          row_coverage = top;
        else if (y == y1)
          row_coverage = bottom;
      end
      if (xl >= xr)
        return;

      for (int x = 0; x < LINE_PIXELS; x++) begin
        int edge_coverage = coverage(x, xl, xr, slope, slope, row_coverage);
        int alpha_source = h[95:88];
        bit [23:0] color = h[87:64];
        int alpha;
        if (edge_coverage == 0)
          continue;
        if (gradient) begin
          int offset = x - origin;
          alpha_source = gradient_channel(h[95:88], h[127:120], offset);
          color[23:16] = 8'(gradient_channel(h[87:80], h[119:112], offset));
          color[15:8] = 8'(gradient_channel(h[79:72], h[111:104], offset));
          color[7:0] = 8'(gradient_channel(h[71:64], h[103:96], offset));
        end
        alpha = (alpha_source * edge_coverage + 8) >> 4;
        pixels[x] = blend(color, pixels[x], alpha);
      end
    endfunction

    function void draw_image(bit [127:0] h, int y);
      bit [31:0] row = {h[95:67], 3'd0} + 32'(y - int'(h[10:2])) * {h[127:115], 3'd0};
      int width = h[106:96];
      int start = h[34:20] >> 4;
      for (int j = 0; j < width; j++) begin
        int x = start + j;
        bit [31:0] address = row + 32'(4 * j);
        bit [31:0] pixel;
        if (x >= LINE_PIXELS)
          break;
        pixel = memory.error(address) ? 32'd0 : (address[2] ? memory.read(address) >> 32 :
                                                  memory.read(address) & 64'hFFFF_FFFF);
        pixels[x] = blend(pixel[23:0], pixels[x], pixel[31:24]);
      end
    endfunction

    // Admission of every line, then the pixels of the active objects
    function void render_frame();
      int active[$];
      int held_list[$];

      lines = frame_lines();
      beats = new[lines * BEATS_PER_LINE];
      line_cost = new[lines];
      line_layers = new[lines];
      held = 0;
      discarded = 0;
      overruns = 0;
      load_list();

      for (int line = 0; line < lines; line++) begin
        int budget = settings.line_budget[15:0];
        int total = LINE_OVERHEAD_CYCLES;
        bit image_line = 0;
        int candidates[$];
        bit was_held[$];
        int next_held[$];
        bit failed = 0;

        for (int slot = active.size() - 1; slot >= 0; slot--)
          if (int'(headers[active[slot]][19:11]) < line)
            active.delete(slot);

        foreach (active[slot]) begin
          total += 4 * costs[active[slot]];
          if (headers[active[slot]][1:0] == 2'd2)
            image_line = 1;
        end
        if (image_line)
          total += IMAGE_DRAIN_CYCLES;
        if (total > budget)
          overruns++;

        foreach (held_list[slot]) begin
          candidates.push_back(held_list[slot]);
          was_held.push_back(1'b1);
        end
        for (int index = 0; index < MAX_OBJECTS; index++)
          if (listed[index] && int'(headers[index][10:2]) == line) begin
            candidates.push_back(index);
            was_held.push_back(1'b0);
          end

        foreach (candidates[slot]) begin
          int index = candidates[slot];
          int grown = total + 4 * costs[index];
          if (was_held[slot] && !failed && int'(headers[index][19:11]) < line) begin
            discarded++;
            continue;
          end
          if (headers[index][1:0] == 2'd2 && !image_line)
            grown += IMAGE_DRAIN_CYCLES;
          if (!failed && grown <= budget && active.size() < ACTIVE_ENTRIES) begin
            int position = 0;
            while (position < active.size() && active[position] < index)
              position++;
            active.insert(position, index);
            total = grown;
            if (headers[index][1:0] == 2'd2)
              image_line = 1;
          end else begin
            failed = 1;
            next_held.push_back(index);
            held++;
          end
        end
        held_list = next_held;
        line_cost[line] = total;
        line_layers[line] = active.size();

        foreach (pixels[x])
          pixels[x] = settings.background[23:0];
        foreach (active[slot]) begin
          bit [127:0] h = headers[active[slot]];
          if (h[1:0] == 2'd2)
            draw_image(h, line);
          else
            draw_shape(h, line);
        end
        for (int beat = 0; beat < BEATS_PER_LINE; beat++)
          beats[line * BEATS_PER_LINE + beat] = {pixels[2 * beat + 1], pixels[2 * beat]};
      end

      discarded += held_list.size();
    endfunction

    function bit [23:0] pixel_of(int line, int x);
      bit [47:0] beat = beats[line * BEATS_PER_LINE + x / 2];
      return x[0] ? beat[47:24] : beat[23:0];
    endfunction
  endclass

  // Hand-worked pixels, checked before any bench run relies on the model
  function automatic int self_check();
    sre_memory memory = new();
    sre_model model = new(memory);
    int errors = 0;
    bit [23:0] got;

    // half-covered left edge, rounded corner row, gradient clamp, image over background
    memory.write_header(32'h100, rect_header(0, 9, 168, 320, 32'hFFFF_FFFF));
    memory.write_header(32'h110, rect_header(1, 50, 1600, 3200, 32'hFFFF_FFFF, 4));
    memory.write_header(32'h120, gradient_header(2, 2, 0, 20480, 32'hFFFA_0A80, 32'h0020_F000));
    memory.write_header(32'h130, image_header(3, 3, 64, 32'h1000, 3, 64));
    memory.write_pixel(32'h1000, 32'hFF11_2233);
    memory.write_pixel(32'h1004, 32'h80FF_FFFF);
    memory.write_pixel(32'h1008, 32'h00AB_CDEF);
    model.settings.list_base = 32'h100;
    model.settings.list_count = 4;
    model.settings.frame_lines = 4;
    model.settings.background = 32'h0020_4060;
    model.render_frame();

    for (int check = 0; check < 14; check++) begin
      int line;
      int x;
      bit [23:0] expected;
      case (check)
        0: begin line = 0; x = 9;  expected = 24'h204060; end
        1: begin line = 0; x = 10; expected = 24'h90A0B0; end
        2: begin line = 0; x = 11; expected = 24'hFFFFFF; end
        3: begin line = 0; x = 20; expected = 24'h204060; end
        4: begin line = 1; x = 100; expected = 24'h204060; end
        5: begin line = 1; x = 101; expected = 24'h49637D; end
        6: begin line = 1; x = 102; expected = 24'hB9C3CD; end
        7: begin line = 2; x = 2;  expected = 24'hFE0880; end
        8: begin line = 2; x = 3;  expected = 24'hFF0780; end
        9: begin line = 2; x = 11; expected = 24'hFF0080; end
        10: begin line = 3; x = 4; expected = 24'h112233; end
        11: begin line = 3; x = 5; expected = 24'h90A0B0; end
        12: begin line = 3; x = 6; expected = 24'h204060; end
        default: begin line = 2; x = 0; expected = 24'hFA0A80; end
      endcase
      got = model.pixel_of(line, x);
      if (got !== expected) begin
        $display("model self-check: line %0d pixel %0d expected %06h got %06h", line, x, expected, got);
        errors++;
      end
    end

    // costs in units of 4 cycles
    if (object_cost(rect_header(0, 0, 0, 20480, 0)) != 20)
      errors++;
    if (object_cost(rect_header(0, 0, 0, 1600, 0)) != 7)
      errors++;
    if (object_cost(rect_header(0, 0, 16, 16 * 129, 0)) != 9)
      errors++;
    if (object_cost(image_header(0, 0, 0, 0, 1280, 0)) != 160)
      errors++;
    if (object_cost(image_header(0, 0, 0, 0, 2047, 0)) != 255)
      errors++;

    // a line that takes three 80-cycle layers in a 400-cycle budget
    memory.clear();
    for (int index = 0; index < 4; index++)
      memory.write_header(32'h200 + 16 * index, rect_header(0, index == 3 ? 0 : 1, 0, 20480,
                                                           32'hFF00_0010 + index));
    model.settings.list_base = 32'h200;
    model.settings.line_budget = 400;
    model.settings.frame_lines = 2;
    model.render_frame();
    if (model.held != 1 || model.discarded != 1 || model.pixel_of(0, 5) != 24'h000012 ||
        model.line_cost[0] != 400)
      errors++;
    return errors;
  endfunction

endpackage
