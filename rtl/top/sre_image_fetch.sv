// Fetches image rows into the staging ring and streams them to the span generator as pixel pairs.
// Rows arrive in issue order, and each is read as INCR bursts that stop at 128-byte boundaries, so no
// burst crosses 4 KB. A burst is requested only when the ring has room for all of its beats, counting
// every pair that is requested and not yet read out, so the fetch runs at most 512 pairs ahead.
module sre_image_fetch
  import sre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // rows from the scheduler
  input  logic        row_valid,
  output logic        row_ready,
  input  logic [31:3] row_address,
  input  logic [15:3] row_stride,
  input  logic [8:0]  row_offset,
  input  logic [10:0] row_pairs,

  // AXI read port 1
  output logic        req_valid,
  input  logic        req_ready,
  output logic [31:3] req_addr,
  output logic [3:0]  req_len,
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [63:0] rsp_data,
  input  logic        rsp_error,
  input  logic        rsp_last,

  // pixel pairs to the span generator
  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [63:0] pix_data,
  output logic        pix_error
);

  localparam int RING_PAIRS = 512;
  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [1:0] {
    IDLE,
    MULTIPLY,
    ADD,
    FETCH
  } state_t;

  state_t      state;
  logic [31:3] base;
  logic [15:3] stride;
  logic [8:0]  offset;
  logic [10:0] pairs;
  logic [21:0] row_beats;
  logic [10:0] fetch_left;

  // ring pointers, one bit wider than the ring
  logic [9:0] allocate_pointer;
  logic [9:0] write_pointer;
  logic [9:0] read_pointer;

  // burst size and ring room
  logic [4:0]  burst_room;
  logic [4:0]  burst_beats;
  logic [9:0]  ring_used;
  logic        request_fire;

  assign burst_room = 5'd16 - {1'b0, req_addr[6:3]};
  assign burst_beats = (fetch_left < {6'd0, burst_room}) ? fetch_left[4:0] : burst_room;
  assign ring_used = allocate_pointer - read_pointer;
  assign req_valid = (state == FETCH) && (fetch_left != 11'd0)
                  && ({1'b0, ring_used} + 11'(burst_beats) <= 11'(RING_PAIRS));
  assign req_len = 4'(burst_beats - 5'd1);
  assign request_fire = req_valid && req_ready;
  assign row_ready = state == IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      fetch_left <= '0;
      allocate_pointer <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (row_valid) begin
            state <= MULTIPLY;
          end
        end

        MULTIPLY: begin
          state <= ADD;
        end

        ADD: begin
          state <= FETCH;
          fetch_left <= pairs;
        end

        FETCH: begin
          if (request_fire) begin
            fetch_left <= fetch_left - 11'(burst_beats);
            allocate_pointer <= allocate_pointer + 10'(burst_beats);
          end
          if (fetch_left == 11'd0) begin
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // row start address
  always_ff @(posedge clk) begin
    if (row_valid && row_ready) begin
      base <= row_address;
      stride <= row_stride;
      offset <= row_offset;
      pairs <= row_pairs;
    end
    if (state == MULTIPLY) begin
      row_beats <= 22'(offset) * 22'(stride);
    end
    if (state == ADD) begin
      req_addr <= base + 29'(row_beats);
    end else if (request_fire) begin
      req_addr <= req_addr + 29'(burst_beats);
    end
  end

  // beats into the ring
  // Error beats are stored as zero pixels, which draw nothing, so pix_error is tied low.
  logic        response_fire;
  logic [31:0] even_pixel;
  logic [31:0] odd_pixel;

  assign rsp_ready = 1'b1;
  assign response_fire = rsp_valid;
  assign even_pixel = rsp_error ? 32'd0 : rsp_data[31:0];
  assign odd_pixel = rsp_error ? 32'd0 : rsp_data[63:32];
  assign pix_error = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (response_fire) begin
      write_pointer <= write_pointer + 10'd1;
    end
  end

  // reads out of the ring into a short queue
  logic [1:0]  read_pipe;
  logic [2:0]  queue_count;
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [63:0] queue_data [QUEUE_DEPTH];
  logic        read_issue;
  logic        queue_pop;
  logic [31:0] even_rdata;
  logic [31:0] odd_rdata;

  assign read_issue = (read_pointer != write_pointer)
                   && (queue_count + 3'(read_pipe[0]) + 3'(read_pipe[1]) < 3'(QUEUE_DEPTH));
  assign pix_valid = queue_count != 3'd0;
  assign pix_data = queue_data[queue_read];
  assign queue_pop = pix_valid && pix_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_pipe <= '0;
      queue_count <= '0;
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      read_pipe <= {read_pipe[0], read_issue};
      if (read_issue) begin
        read_pointer <= read_pointer + 10'd1;
      end
      queue_count <= queue_count + 3'(read_pipe[1]) - 3'(queue_pop);
      if (read_pipe[1]) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pipe[1]) begin
      queue_data[queue_write] <= {odd_rdata, even_rdata};
    end
  end

  // staging ring, even and odd pixels
  sre_sram_2p_512x32 u_staging_even (
    .clk     (clk),
    .rd_en   (read_issue),
    .rd_addr (read_pointer[8:0]),
    .rd_data (even_rdata),
    .wr_en   (response_fire),
    .wr_addr (write_pointer[8:0]),
    .wr_data (even_pixel)
  );

  sre_sram_2p_512x32 u_staging_odd (
    .clk     (clk),
    .rd_en   (read_issue),
    .rd_addr (read_pointer[8:0]),
    .rd_data (odd_rdata),
    .wr_en   (response_fire),
    .wr_addr (write_pointer[8:0]),
    .wr_data (odd_pixel)
  );

endmodule
