// Runs the frames and, for each line, admits objects into the active list and sends the line's commands.
// We take the candidates (the held list, then the line's bucket) by following the links memory, whose words
// also carry each object's cost, and the held list is simply the unadmitted rest of that chain. The line is
// then walked in index order into a FILL, one OBJECT per entry and a LINE_END, and that walk also marks the
// entries that end on this line and sums the cost of those that continue to the next.
module sre_scheduler
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // registers
  input  logic         cfg_enable,
  input  logic [15:0]  cfg_line_budget,
  input  logic [23:0]  cfg_background,
  output logic         ev_held,
  output logic         ev_discard,
  output logic         ev_overrun,
  output logic         st_running,

  // loader
  output logic         load_start,
  output logic         render_bank,
  input  logic         load_busy,
  input  logic         load_done,
  input  logic [8:0]   load_frame_lines,
  output logic         hdr_en,
  output logic [7:0]   hdr_addr,
  input  logic [127:0] hdr_rdata,
  output logic         head_en,
  output logic [8:0]   head_addr,
  input  logic [15:0]  head_rdata,
  output logic         link_en,
  output logic         link_we,
  output logic [7:0]   link_addr,
  output logic [15:0]  link_wdata,
  input  logic [15:0]  link_rdata,

  // span generator commands
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [1:0]   cmd_kind,
  output logic [127:0] cmd_header,
  output logic [8:0]   cmd_line,
  output logic [1:0]   cmd_slot,

  // image rows
  output logic         row_valid,
  input  logic         row_ready,
  output logic [31:3]  row_address,
  output logic [15:3]  row_stride,
  output logic [8:0]   row_offset,
  output logic [10:0]  row_pairs,

  // line descriptors for the issue
  output logic         line_valid,
  output logic         line_first,
  output logic         line_last,
  input  logic         line_pop
);

  // Image beats feed one partition at a time, so the drain reads of each
  // partition can stall the issue in turn rather than overlap. A line with an
  // image is charged the drain reads of the other three partitions too.
  localparam int IMAGE_DRAIN_CYCLES = 240;

  localparam logic [1:0] CMD_FILL = 2'd0;
  localparam logic [1:0] CMD_OBJECT = 2'd1;
  localparam logic [1:0] CMD_LINE_END = 2'd3;

  typedef enum logic [4:0] {
    IDLE,
    LOAD,
    FRAME_START,
    DROP,
    COST,
    HEAD_WAIT,
    HEAD,
    CANDIDATE_READ,
    CANDIDATE_WAIT,
    CANDIDATE,
    JUNCTION,
    ADMITTED,
    FILL,
    WALK,
    LINE_END,
    FRAME_END
  } state_t;

  typedef enum logic [1:0] {
    NEXT_NONE,
    NEXT_LOADING,
    NEXT_READY
  } next_t;

  state_t      state;
  next_t       next_frame;
  logic [8:0]  frame_lines;
  logic [8:0]  line;
  logic [1:0]  slot;
  logic [17:0] line_cost;
  logic [17:0] continuing_cost;
  logic        line_image;
  logic        continuing_image;

  // held list
  logic        held_valid;
  logic [7:0]  held_head;
  logic [8:0]  held_count;

  // candidate walk
  logic [7:0]  current;
  logic        in_held;
  logic        bucket_valid;
  logic [7:0]  bucket_head;
  logic        failed;
  logic [7:0]  new_held_head;
  logic [8:0]  new_held_count;
  logic [7:0]  junction_cost;

  // active list
  logic        list_clear;
  logic        list_mark;
  logic        list_remove;
  logic        list_insert;
  logic [7:0]  list_insert_index;
  logic [6:0]  list_mark_position;
  logic [7:0]  list_read_index;
  logic [7:0]  list_count;
  logic        list_any_marked;
  logic [7:0]  walk_position;
  logic [1:0]  walk_pipe;
  logic [6:0]  walk_pipe_position [2];

  sre_active_list u_active_list (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (list_clear),
    .mark          (list_mark),
    .mark_position (list_mark_position),
    .remove        (list_remove),
    .insert        (list_insert),
    .insert_index  (list_insert_index),
    .read_position (walk_position[6:0]),
    .read_index    (list_read_index),
    .count         (list_count),
    .any_marked    (list_any_marked)
  );

  assign list_clear = state == FRAME_END;
  assign list_mark = walk_data && (walk_last_line <= line);
  assign list_mark_position = walk_pipe_position[1];
  assign list_remove = (state == DROP) && list_any_marked;

  // command queue to the span generator
  logic [140:0] cmd_entry [2];
  logic [1:0]   cmd_count;
  logic         cmd_write_pointer;
  logic         cmd_read_pointer;
  logic         cmd_push;
  logic [140:0] cmd_push_entry;
  logic         cmd_pop;

  assign cmd_valid = cmd_count != 2'd0;
  assign {cmd_kind, cmd_line, cmd_slot, cmd_header} = cmd_entry[cmd_read_pointer];
  assign cmd_pop = cmd_valid && cmd_ready;

  // row queue to the image fetcher
  logic [61:0] row_entry [2];
  logic [1:0]  row_count;
  logic        row_write_pointer;
  logic        row_read_pointer;
  logic        row_push;
  logic [61:0] row_push_entry;
  logic        row_pop;

  assign row_valid = row_count != 2'd0;
  assign {row_address, row_stride, row_offset, row_pairs} = row_entry[row_read_pointer];
  assign row_pop = row_valid && row_ready;

  // line descriptors, one per line between its FILL here and its LINE_END at the issue
  logic [1:0] line_entry [4];
  logic [2:0] line_count;
  logic [1:0] line_write_pointer;
  logic [1:0] line_read_pointer;
  logic       line_push;

  assign line_valid = line_count != 3'd0;
  assign {line_first, line_last} = line_entry[line_read_pointer];

  // cost of the objects that continue onto this line
  logic [17:0] line_start_cost;

  assign line_start_cost = 18'(LINE_OVERHEAD_CYCLES) + continuing_cost
                         + (continuing_image ? 18'(IMAGE_DRAIN_CYCLES) : 18'd0);

  // candidate decision
  logic [7:0]  candidate_cost;
  logic [7:0]  candidate_next;
  logic [8:0]  candidate_last;
  logic        candidate_end;
  logic        candidate_expired;
  logic [17:0] candidate_grown;
  logic        candidate_fits;
  logic        candidate_held;
  logic        candidate_image;
  logic [17:0] candidate_drain;

  assign candidate_cost = link_rdata[15:8];
  assign candidate_next = link_rdata[7:0];
  assign candidate_last = hdr_rdata[19:11];
  assign candidate_end = candidate_next == current;
  assign candidate_expired = in_held && (candidate_last < line);
  assign candidate_image = hdr_rdata[1:0] == KIND_IMAGE;
  assign candidate_drain = (candidate_image && !line_image) ? 18'(IMAGE_DRAIN_CYCLES) : 18'd0;
  assign candidate_grown = line_cost + {8'd0, candidate_cost, 2'b00} + candidate_drain;
  assign candidate_fits = (candidate_grown <= {2'b00, cfg_line_budget}) && !list_count[7];
  assign candidate_held = failed || (!candidate_expired && !candidate_fits);

  // walk reads
  logic [2:0]  walk_in_flight;
  logic        walk_issue;
  logic        walk_data;
  logic [1:0]  walk_kind;
  logic [8:0]  walk_first_line;
  logic [8:0]  walk_last_line;
  logic [10:0] walk_width;

  assign walk_in_flight = {2'b00, walk_pipe[0]} + {2'b00, walk_pipe[1]};
  assign walk_issue = (state == WALK)
                   && (walk_position != list_count)
                   && ({1'b0, cmd_count} + walk_in_flight < 3'd2)
                   && ({1'b0, row_count} + walk_in_flight < 3'd2);
  assign walk_data = walk_pipe[1];
  assign walk_kind = hdr_rdata[1:0];
  assign walk_first_line = hdr_rdata[10:2];
  assign walk_last_line = hdr_rdata[19:11];
  assign walk_width = hdr_rdata[106:96];

  // memory requests
  logic [7:0] candidate_address;
  logic       candidate_read;

  always_comb begin
    candidate_read = 1'b0;
    candidate_address = current;
    if (state == CANDIDATE_READ) begin
      candidate_read = 1'b1;
    end else if (state == CANDIDATE) begin
      if (!candidate_end) begin
        candidate_read = 1'b1;
        candidate_address = candidate_next;
      end else if (in_held && bucket_valid && !candidate_held) begin
        candidate_read = 1'b1;
        candidate_address = bucket_head;
      end
    end
  end

  assign hdr_en = candidate_read || walk_issue;
  assign hdr_addr = (state == WALK) ? list_read_index : candidate_address;
  assign head_en = state == COST;
  assign head_addr = line;
  assign link_en = candidate_read || walk_issue || (state == JUNCTION);
  assign link_we = state == JUNCTION;
  assign link_addr = hdr_addr;
  assign link_wdata = {junction_cost, bucket_head};

  // queue pushes
  always_comb begin
    cmd_push = 1'b0;
    cmd_push_entry = {CMD_OBJECT, line, slot, hdr_rdata};
    row_push = 1'b0;
    row_push_entry = {hdr_rdata[95:67], hdr_rdata[127:115], 9'(line - walk_first_line), 11'((12'(walk_width) + 12'd1) >> 1)};
    line_push = 1'b0;

    case (state)
      FILL: begin
        cmd_push = (cmd_count != 2'd2) && (line_count != 3'd4);
        cmd_push_entry = {CMD_FILL, line, slot, 104'd0, cfg_background};
        line_push = cmd_push;
      end
      WALK: begin
        cmd_push = walk_data;
        row_push = walk_data && (walk_kind == KIND_IMAGE) && (walk_width != 11'd0);
      end
      LINE_END: begin
        cmd_push = cmd_count != 2'd2;
        cmd_push_entry = {CMD_LINE_END, line, slot, 128'd0};
      end
      default: begin
      end
    endcase
  end

  // frame and line sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      next_frame <= NEXT_NONE;
      load_start <= 1'b0;
      render_bank <= 1'b1;
      frame_lines <= 9'd1;
      line <= '0;
      slot <= '0;
      line_cost <= '0;
      continuing_cost <= '0;
      line_image <= 1'b0;
      continuing_image <= 1'b0;
      held_valid <= 1'b0;
      held_head <= '0;
      held_count <= '0;
      current <= '0;
      in_held <= 1'b0;
      bucket_valid <= 1'b0;
      bucket_head <= '0;
      failed <= 1'b0;
      new_held_head <= '0;
      new_held_count <= '0;
      junction_cost <= '0;
      list_insert <= 1'b0;
      walk_position <= '0;
      walk_pipe <= '0;
      ev_held <= 1'b0;
      ev_discard <= 1'b0;
      ev_overrun <= 1'b0;
    end else begin
      load_start <= 1'b0;
      list_insert <= 1'b0;
      ev_held <= 1'b0;
      ev_discard <= 1'b0;
      ev_overrun <= 1'b0;
      walk_pipe <= {walk_pipe[0], walk_issue};

      // the other bank's list
      if (load_done) begin
        next_frame <= NEXT_READY;
      end
      if (cfg_enable && next_frame == NEXT_NONE && !load_busy && !load_start
          && state != IDLE && state != FRAME_START) begin
        load_start <= 1'b1;
        next_frame <= NEXT_LOADING;
      end

      case (state)
        IDLE: begin
          if (cfg_enable) begin
            state <= LOAD;
          end
        end

        // wait for the next list, or stop once ENABLE is clear and the loader is quiet
        LOAD: begin
          if (cfg_enable && next_frame == NEXT_READY) begin
            state <= FRAME_START;
          end else if (!cfg_enable && !load_busy && !load_start && next_frame != NEXT_LOADING) begin
            state <= IDLE;
            next_frame <= NEXT_NONE;
          end
        end

        FRAME_START: begin
          state <= DROP;
          next_frame <= NEXT_NONE;
          render_bank <= !render_bank;
          frame_lines <= load_frame_lines;
          line <= '0;
          continuing_cost <= '0;
          continuing_image <= 1'b0;
        end

        // drop the entries that ended on the line before
        DROP: begin
          if (!list_any_marked) begin
            state <= COST;
          end
        end

        COST: begin
          state <= HEAD_WAIT;
          line_cost <= line_start_cost;
          line_image <= continuing_image;
          ev_overrun <= line_start_cost > {2'b00, cfg_line_budget};
        end

        HEAD_WAIT: begin
          state <= HEAD;
        end

        // candidates: the held list first, then this line's bucket
        HEAD: begin
          bucket_valid <= head_rdata[8];
          bucket_head <= head_rdata[7:0];
          failed <= 1'b0;
          new_held_count <= '0;
          if (held_valid) begin
            state <= CANDIDATE_READ;
            current <= held_head;
            in_held <= 1'b1;
          end else if (head_rdata[8]) begin
            state <= CANDIDATE_READ;
            current <= head_rdata[7:0];
            in_held <= 1'b0;
          end else begin
            state <= ADMITTED;
          end
        end

        CANDIDATE_READ: begin
          state <= CANDIDATE_WAIT;
        end

        CANDIDATE_WAIT: begin
          state <= CANDIDATE;
        end

        CANDIDATE: begin
          if (candidate_held) begin
            ev_held <= 1'b1;
            new_held_count <= new_held_count + 9'd1;
            if (!failed) begin
              failed <= 1'b1;
              new_held_head <= current;
            end
          end else if (candidate_expired) begin
            ev_discard <= 1'b1;
          end else begin
            list_insert <= 1'b1;
            line_cost <= candidate_grown;
            line_image <= line_image || candidate_image;
          end

          if (!candidate_end) begin
            state <= CANDIDATE_WAIT;
            current <= candidate_next;
          end else if (in_held && bucket_valid && candidate_held) begin
            state <= JUNCTION;
            junction_cost <= candidate_cost;
          end else if (in_held && bucket_valid) begin
            state <= CANDIDATE_WAIT;
            current <= bucket_head;
            in_held <= 1'b0;
          end else begin
            state <= ADMITTED;
          end
        end

        // the last held entry now links on into the bucket
        JUNCTION: begin
          state <= CANDIDATE_READ;
          current <= bucket_head;
          in_held <= 1'b0;
        end

        ADMITTED: begin
          state <= FILL;
          held_valid <= failed;
          held_head <= new_held_head;
          held_count <= failed ? new_held_count : 9'd0;
        end

        FILL: begin
          if (cmd_push) begin
            state <= WALK;
            walk_position <= '0;
            continuing_cost <= '0;
            continuing_image <= 1'b0;
          end
        end

        WALK: begin
          if (walk_issue) begin
            walk_position <= walk_position + 8'd1;
          end
          if (walk_data && walk_last_line > line) begin
            continuing_cost <= continuing_cost + {8'd0, link_rdata[15:8], 2'b00};
            if (walk_kind == KIND_IMAGE) begin
              continuing_image <= 1'b1;
            end
          end
          if (walk_position == list_count && walk_in_flight == 3'd0) begin
            state <= LINE_END;
          end
        end

        LINE_END: begin
          if (cmd_push) begin
            slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
            if (line == frame_lines - 9'd1) begin
              state <= FRAME_END;
            end else begin
              state <= DROP;
              line <= line + 9'd1;
            end
          end
        end

        // discard what is still held and empty the active list
        FRAME_END: begin
          if (held_count != 9'd0) begin
            ev_discard <= 1'b1;
            held_count <= held_count - 9'd1;
          end else begin
            state <= LOAD;
            held_valid <= 1'b0;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // admitted entry and walk positions
  always_ff @(posedge clk) begin
    if (state == CANDIDATE) begin
      list_insert_index <= current;
    end
    walk_pipe_position[0] <= walk_position[6:0];
    walk_pipe_position[1] <= walk_pipe_position[0];
  end

  // queues
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_count <= '0;
      cmd_write_pointer <= 1'b0;
      cmd_read_pointer <= 1'b0;
      row_count <= '0;
      row_write_pointer <= 1'b0;
      row_read_pointer <= 1'b0;
      line_count <= '0;
      line_write_pointer <= '0;
      line_read_pointer <= '0;
    end else begin
      cmd_count <= cmd_count + 2'(cmd_push) - 2'(cmd_pop);
      cmd_write_pointer <= cmd_write_pointer ^ cmd_push;
      cmd_read_pointer <= cmd_read_pointer ^ cmd_pop;
      row_count <= row_count + 2'(row_push) - 2'(row_pop);
      row_write_pointer <= row_write_pointer ^ row_push;
      row_read_pointer <= row_read_pointer ^ row_pop;
      line_count <= line_count + 3'(line_push) - 3'(line_pop);
      line_write_pointer <= line_write_pointer + 2'(line_push);
      line_read_pointer <= line_read_pointer + 2'(line_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_push) begin
      cmd_entry[cmd_write_pointer] <= cmd_push_entry;
    end
    if (row_push) begin
      row_entry[row_write_pointer] <= row_push_entry;
    end
    if (line_push) begin
      line_entry[line_write_pointer] <= {line == 9'd0, line == frame_lines - 9'd1};
    end
  end

  // running until the last LINE_END has left the issue register
  assign st_running = (state != IDLE) || load_busy || line_valid;

  // the issue pops a descriptor only for a line that it has
  always_ff @(posedge clk) begin
    if (rst_n && line_pop) begin
      assert (line_valid) else $error("line descriptor popped from an empty queue");
    end
  end

endmodule
