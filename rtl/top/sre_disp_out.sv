// Drain requests, display FIFO and the display stream.
// Lines are drained in the order sre_issue reports them finished. Each line
// waits for a gap of DRAIN_GAP_CYCLES after the previous line's last request
// and for the line-ready chain, then gets 640 requests, one per cycle while
// credits last. Answers come back from P0's drain register in request order
// and are shown on the display stream from a FIFO that the credits cannot
// overflow.
module sre_disp_out
  import sre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        line_push,
  input  logic        line_first,
  output logic        drain_req,
  output logic [1:0]  drain_slot,
  output logic        line_drained,

  input  logic        drain_valid,
  input  logic [47:0] drain_data,
  input  logic        lines_ready,

  output logic        disp_valid,
  input  logic        disp_ready,
  output logic [47:0] disp_data,
  output logic        disp_sof,
  output logic        disp_eol
);

  localparam int LINE_BEATS = LINE_PIXELS / 2;

  // Drain round trip
  // A credit comes back 5 + 2k + DRAIN_LATENCY cycles after its request was
  // decided: the drain_req register, the issue register, the partitions and
  // their drain registers, the FIFO write and the move to the output register.
  // With k = 3 and a read latency of 4 that is 15 cycles, and one spare
  // credit covers a further register on the way.
  localparam int DRAIN_LATENCY = 4;
  localparam int ROUND_TRIP = 5 + 2 * (STRIPS - 1) + DRAIN_LATENCY;
  localparam int DEPTH = ROUND_TRIP + 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int POINTER_BITS = $clog2(DEPTH);

  // A line starts on the display only with this many of its beats in the
  // FIFO. Answers from P1 to P3 come back 2, 4 and 6 cycles later than a
  // steady stream from P0 would, and the first beats cover those holes.
  localparam int START_BEATS = 2 * (STRIPS - 1) + 1;

  // Finished lines from the issue
  // At most three lines are finished and not yet drained, because the issue
  // waits for line_drained of line L before the fill of line L + 3.
  logic [1:0] lines_pending;
  logic [2:0] first_queue;
  logic       line_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_pending <= '0;
      first_queue <= '0;
    end else begin
      case ({line_push, line_done})
        2'b10: begin
          lines_pending <= lines_pending + 2'd1;
          first_queue[lines_pending] <= line_first;
        end
        2'b01: begin
          lines_pending <= lines_pending - 2'd1;
          first_queue <= {1'b0, first_queue[2:1]};
        end
        2'b11: begin
          first_queue <= {1'b0, first_queue[2:1]};
          first_queue[lines_pending - 2'd1] <= line_first;
        end
        default: ;
      endcase
    end
  end

  // Drain requests
  logic                  requesting;
  logic [9:0]            request_count;
  logic [4:0]            gap_count;
  logic [COUNT_BITS-1:0] credits;
  logic                  request_now;
  logic                  line_start;
  logic                  line_frame_first;
  logic                  pop;

  assign line_start = ~requesting & (lines_pending != 2'd0) & (gap_count == 5'd0) & lines_ready;
  assign request_now = (requesting | line_start) & (credits != '0);
  assign line_done = request_now & requesting & (request_count == 10'(LINE_BEATS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requesting <= 1'b0;
      request_count <= '0;
      gap_count <= '0;
      drain_req <= 1'b0;
      drain_slot <= '0;
      line_drained <= 1'b0;
      line_frame_first <= 1'b0;
    end else begin
      drain_req <= request_now;
      line_drained <= drain_req & ~requesting;

      if (line_start) begin
        requesting <= 1'b1;
        request_count <= request_now ? 10'd1 : 10'd0;
        line_frame_first <= first_queue[0];
      end else if (line_done) begin
        requesting <= 1'b0;
      end else if (request_now) begin
        request_count <= request_count + 10'd1;
      end

      // The gap counts from the cycle after the last request, and
      // lines_ready is looked at only once it has passed, so the register
      // after the decision makes 13 cycles without requests on drain_req.
      if (line_done) begin
        gap_count <= 5'(DRAIN_GAP_CYCLES + 1);
      end else if (gap_count != 5'd0) begin
        gap_count <= gap_count - 5'd1;
      end

      if (drain_req && !requesting) begin
        drain_slot <= (drain_slot == 2'd2) ? 2'd0 : drain_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= COUNT_BITS'(DEPTH);
    end else if (request_now && !pop) begin
      credits <= credits - 1'b1;
    end else if (pop && !request_now) begin
      credits <= credits + 1'b1;
    end
  end

  // Drain answers
  // Answers of one line arrive in order and finish before the next line's
  // first answer, so the flag latched at the line's first request still
  // belongs to the line when its first answer arrives.
  logic [9:0] answer_count;
  logic       answer_first;
  logic       answer_last;

  assign answer_first = answer_count == 10'd0;
  assign answer_last = answer_count == 10'(LINE_BEATS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_count <= '0;
    end else if (drain_valid) begin
      answer_count <= answer_last ? 10'd0 : answer_count + 10'd1;
    end
  end

  // Display FIFO
  logic [50:0]             fifo [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   fifo_count;
  logic [50:0]             head;
  logic                    head_line_start;
  logic                    load;

  always_ff @(posedge clk) begin
    if (drain_valid) begin
      fifo[write_pointer] <= {answer_last, answer_first & line_frame_first, answer_first, drain_data};
    end
  end

  assign head = fifo[read_pointer];
  assign head_line_start = head[48];

  assign load = ~disp_valid | disp_ready;
  assign pop = load & (fifo_count != '0) & (~head_line_start | (fifo_count >= COUNT_BITS'(START_BEATS)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (drain_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end

      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end

      if (drain_valid && !pop) begin
        fifo_count <= fifo_count + 1'b1;
      end else if (pop && !drain_valid) begin
        fifo_count <= fifo_count - 1'b1;
      end
    end
  end

  // Display stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_valid <= 1'b0;
      disp_sof <= 1'b0;
      disp_eol <= 1'b0;
    end else if (load) begin
      disp_valid <= pop;
      disp_sof <= pop & head[49];
      disp_eol <= pop & head[50];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      disp_data <= head[47:0];
    end
  end

  // FIFO bounds
  assert property (@(posedge clk) disable iff (!rst_n) !(drain_valid && fifo_count == COUNT_BITS'(DEPTH) && !pop));
  assert property (@(posedge clk) disable iff (!rst_n) !(line_push && lines_pending == 2'd3 && !line_done));

endmodule
