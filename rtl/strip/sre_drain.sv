// Drain answers and the finished-line flag of one partition.
// Every partition counts all 640 drain requests of a line and answers the 160
// that fall in its strip. The first request of a lane group reads port A of
// every lane and keeps the pixels it does not answer in a register, and the
// later requests of the group are answered from that register, so a line costs
// 80 drain reads at four lanes. Every answer leaves on drain_out 4 cycles
// (d = 4) after its request is in the partition's input register: one cycle to
// decode the request, two for the SRAM and its capture register, and the drain
// chain register.
module sre_drain
  import sre_pkg::*;
#(
  localparam int GROUP_PAIRS = LANES / 2,
  localparam int PAIR_BITS = GROUP_PAIRS > 1 ? $clog2(GROUP_PAIRS) : 1,
  localparam int KEPT_PAIRS = GROUP_PAIRS > 1 ? GROUP_PAIRS - 1 : 1,
  localparam int ADDR_BITS = $clog2(3 * LANE_PIXELS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pin_rst_n,
  input  logic [1:0]            strip_id,

  input  logic                  request_valid,
  input  logic [1:0]            request_slot,
  input  logic                  line_done,

  output logic [LANES-1:0]      read_lanes,
  output logic [ADDR_BITS-1:0]  read_addr,
  input  logic [LANES-1:0][31:0] lane_data,

  input  logic                  render_valid,
  input  logic [1:0]            render_slot,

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
  logic [PAIR_BITS-1:0] own_pair;
  logic [ADDR_BITS-1:0] own_group;

  logic                 read_valid;
  logic                 step_valid;
  logic [PAIR_BITS-1:0] step_pair;
  logic                 wait_valid;
  logic [PAIR_BITS-1:0] wait_pair;
  logic [PAIR_BITS-1:0] answer_pair;

  logic [KEPT_PAIRS-1:0][47:0] kept_pairs;
  logic                 kept_waiting;
  logic [1:0]           drain_slot;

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
  assign own_pair = PAIR_BITS'(own_index % 10'(GROUP_PAIRS));
  assign own_group = ADDR_BITS'(own_index / 10'(GROUP_PAIRS));

  // Group read on the first pair, then three stages to the answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      step_valid <= 1'b0;
      wait_valid <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      read_valid <= request_valid && own && own_pair == '0;
      step_valid <= request_valid && own;
      wait_valid <= step_valid;
      answer_valid <= wait_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= ADDR_BITS'(request_slot) * ADDR_BITS'(LANE_PIXELS) + own_group;
    step_pair <= own_pair;
    wait_pair <= step_pair;
    answer_pair <= wait_pair;
  end

  assign read_lanes = {LANES{read_valid}};

  // Answer from the SRAM capture registers or the kept pairs. The capture
  // registers hold the group read only in the answer cycle of its first pair,
  // because a blend read may follow, so the other pairs are copied then.
  always_ff @(posedge clk) begin
    if (answer_valid && answer_pair == '0) begin
      for (int pair = 1; pair < GROUP_PAIRS; pair++) begin
        kept_pairs[pair-1] <= {lane_data[2*pair+1][23:0], lane_data[2*pair][23:0]};
      end
    end
  end

  always_comb begin
    if (answer_pair == '0) begin
      answer_data = {lane_data[1][23:0], lane_data[0][23:0]};
    end else begin
      answer_data = kept_pairs[answer_pair - 1'b1];
    end
  end

  // Lines written but not yet drained
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_finished <= '0;
    end else begin
      lines_finished <= lines_finished + 2'(line_done) - 2'(request_valid && request_last);
    end
  end

  assign line_pending = lines_finished != '0;

  assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) !(line_done && lines_finished == 2'd3))
  else $error("more than three finished lines");

  assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) !(request_valid && request_last && !line_done && lines_finished == 2'd0))
  else $error("line drained before it was finished");

  // Kept pairs and their slot, for the check below
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_waiting <= 1'b0;
    end else if (answer_valid) begin
      kept_waiting <= answer_pair != PAIR_BITS'(GROUP_PAIRS - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid && own) begin
      drain_slot <= request_slot;
    end
  end

  // The kept pairs are not refreshed, so the slot being drained must not be
  // rendered until its last own request has been answered. The top issues the
  // fill of line L + 3 only after the last drain request of line L.
  assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n)
                   !((kept_waiting || step_valid || wait_valid || answer_valid) && render_valid && render_slot == drain_slot))
  else $error("slot %0d rendered while its drain is in progress", drain_slot);

endmodule
