// Objects active on the current line, kept in flops and sorted by object index.
// An insert compares the new index with every entry in parallel and shifts the entries above it up by one.
// For removal the scheduler marks entries by position while it walks a line, since it reads their headers
// then, and each remove takes out the lowest marked entry and shifts the rest down, marks included.
// One operation is performed per cycle, and the caller never inserts into a full list.
module sre_active_list
  import sre_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       clear,
  input  logic       mark,
  input  logic [6:0] mark_position,
  input  logic       remove,
  input  logic       insert,
  input  logic [7:0] insert_index,

  input  logic [6:0] read_position,
  output logic [7:0] read_index,
  output logic [7:0] count,
  output logic       any_marked
);

  localparam int ENTRIES = ACTIVE_ENTRIES;

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] marked;
  logic [7:0]         index [ENTRIES];

  // insert point
  logic [ENTRIES-1:0] above;
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      above[i] = !valid[i] || (index[i] > insert_index);
    end
  end

  // lowest marked entry and everything above it, as a parallel prefix OR
  logic [ENTRIES-1:0] prefix [8];
  logic [ENTRIES-1:0] shift_down;
  always_comb begin
    prefix[0] = marked;
    for (int s = 0; s < 7; s++) begin
      prefix[s+1] = prefix[s] | (prefix[s] << (1 << s));
    end
    shift_down = prefix[7];
  end

  // next state of each entry
  logic [ENTRIES-1:0] valid_next;
  logic [ENTRIES-1:0] marked_next;
  logic [7:0]         index_next [ENTRIES];
  logic [ENTRIES-1:0] load;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    localparam int BELOW = (i > 0) ? i - 1 : 0;
    localparam int ABOVE = (i < ENTRIES - 1) ? i + 1 : i;
    localparam bit HIGHEST = i == ENTRIES - 1;

    logic from_below;
    assign from_below = (i > 0) && above[BELOW];

    always_comb begin
      valid_next[i] = valid[i];
      marked_next[i] = marked[i];
      index_next[i] = index[i];
      load[i] = 1'b0;

      if (clear) begin
        valid_next[i] = 1'b0;
        marked_next[i] = 1'b0;
      end else if (mark) begin
        marked_next[i] = marked[i] || (mark_position == 7'(i));
      end else if (insert && above[i]) begin
        load[i] = 1'b1;
        if (from_below) begin
          valid_next[i] = valid[BELOW];
          marked_next[i] = marked[BELOW];
          index_next[i] = index[BELOW];
        end else begin
          valid_next[i] = 1'b1;
          marked_next[i] = 1'b0;
          index_next[i] = insert_index;
        end
      end else if (remove && shift_down[i]) begin
        load[i] = 1'b1;
        valid_next[i] = !HIGHEST && valid[ABOVE];
        marked_next[i] = !HIGHEST && marked[ABOVE];
        index_next[i] = index[ABOVE];
      end
    end
  end

  // control flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      marked <= '0;
      count <= '0;
    end else begin
      valid <= valid_next;
      marked <= marked_next;
      if (clear) begin
        count <= '0;
      end else if (insert) begin
        count <= count + 8'd1;
      end else if (remove && any_marked) begin
        count <= count - 8'd1;
      end
    end
  end

  // entry payload, guarded by valid
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (load[i]) begin
        index[i] <= index_next[i];
      end
    end
  end

  assign any_marked = |marked;
  assign read_index = index[read_position];

  // the scheduler holds admissions at 128 entries
  always_ff @(posedge clk) begin
    if (rst_n && insert) begin
      assert (!valid[ENTRIES-1]) else $error("insert into a full active list");
    end
  end

endmodule
