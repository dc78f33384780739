// Drain answers and the finished-line flag of one partition.
// Every partition counts all 640 drain requests of a line and answers the 160
// that fall in its strip with two pixels read from port A of two lanes. An
// answer leaves on drain_out 4 cycles (d = 4) after its request is in the
// partition's input register: one cycle to decode the request, two for the
// SRAM and its capture register, and the drain chain register.
module sre_drain
  import sre_pkg::*;
#(
  localparam int LANE_BITS = $clog2(LANES),
  localparam int PAIR_BITS = LANE_BITS > 1 ? LANE_BITS - 1 : 1,
  localparam int ADDR_BITS = $clog2(3 * LANE_PIXELS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            strip_id,

  input  logic                  request_valid,
  input  logic [1:0]            request_slot,
  input  logic                  line_done,

  output logic [LANES-1:0]      read_lanes,
  output logic [ADDR_BITS-1:0]  read_addr,
  input  logic [LANES-1:0][31:0] lane_data,

  output logic                  answer_valid,
  output logic [47:0]           answer_data,
  output logic                  line_pending
);

  localparam int LINE_REQUESTS = LINE_PIXELS / 2;
  localparam int STRIP_REQUESTS = STRIP_PIXELS / 2;

  logic [9:0]           request_count;
  logic                 request_last;
  logic [9:0]           own_first;
  logic [9:0]           own_index;
  logic                 own;
  logic [8:0]           own_pixel;

  logic                 read_valid;
  logic [PAIR_BITS-1:0] read_pair;
  logic                 wait_valid;
  logic [PAIR_BITS-1:0] wait_pair;
  logic [PAIR_BITS-1:0] answer_pair;
  logic [LANE_BITS-1:0] read_lane;
  logic [LANE_BITS-1:0] answer_lane;
  logic [LANE_BITS-1:0] answer_lane_next;

  logic [1:0]           lines_finished;

  // Request position in the line
  assign request_last = request_count == 10'(LINE_REQUESTS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_count <= '0;
    end else if (request_valid) begin
      request_count <= request_last ? '0 : request_count + 1'b1;
    end
  end

  assign own_first = 10'(strip_id) * 10'(STRIP_REQUESTS);
  assign own_index = request_count - own_first;
  assign own = request_count >= own_first && own_index < 10'(STRIP_REQUESTS);
  assign own_pixel = {own_index[7:0], 1'b0};

  // The first pixel of a pair always sits in an even lane, so only the pair
  // index is kept.
  function automatic logic [LANE_BITS-1:0] pair_lane(input logic [PAIR_BITS-1:0] pair);
    pair_lane = LANE_BITS'({pair, 1'b0});
  endfunction

  // Read request to the two lanes of the pixel pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      wait_valid <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      read_valid <= request_valid && own;
      wait_valid <= read_valid;
      answer_valid <= wait_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= ADDR_BITS'(request_slot) * ADDR_BITS'(LANE_PIXELS) + ADDR_BITS'(own_pixel[8:LANE_BITS]);
    read_pair <= PAIR_BITS'(own_pixel[LANE_BITS-1:0] >> 1);
    wait_pair <= read_pair;
    answer_pair <= wait_pair;
  end

  assign read_lane = pair_lane(read_pair);
  assign answer_lane = pair_lane(answer_pair);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_lanes[lane] = read_valid && (LANE_BITS'(lane) == read_lane || LANE_BITS'(lane) == read_lane + 1'b1);
    end
  end

  // Answer from the SRAM capture registers
  assign answer_lane_next = answer_lane + 1'b1;
  assign answer_data = {lane_data[answer_lane_next][23:0], lane_data[answer_lane][23:0]};

  // Lines written but not yet drained
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_finished <= '0;
    end else begin
      lines_finished <= lines_finished + 2'(line_done) - 2'(request_valid && request_last);
    end
  end

  assign line_pending = lines_finished != '0;

  assert property (@(posedge clk) disable iff (!rst_n) !(line_done && lines_finished == 2'd3))
  else $error("more than three finished lines");

  assert property (@(posedge clk) disable iff (!rst_n) !(request_valid && request_last && !line_done && lines_finished == 2'd0))
  else $error("line drained before it was finished");

endmodule
