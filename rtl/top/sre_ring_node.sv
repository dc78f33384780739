// Register ring node 0x20, in the ring clock domain.
// Every packet that is not a request to this node is passed to ring_out one
// cycle later. A request to the node is taken off the ring and handed to the
// core over a four-phase level handshake, and its response goes out in the
// first empty slot. A request that arrives while an access is open, or while
// the node recovers from a ring reset, is answered BUSY in its own slot.
module sre_ring_node
  import sre_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,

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

  output logic        access_req,
  output logic        access_write,
  output logic [5:0]  access_index,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic [31:0] access_rdata,
  input  logic        access_error,
  output logic        core_running
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  // Resets and synchronizers
  // The core reset synchronizer's output falls with rst_n at any point of a
  // ring cycle. It passes two more ring flops that rst_n does not clear, and
  // only their output, core_running, feeds the node's logic. It falls two or
  // three ring edges after rst_n and rises four after its release, so a core
  // reset shorter than a ring cycle is still seen. core_running also goes to
  // the core, which performs no access after its reset until it has seen
  // core_running low and high again.
  logic node_rst_n;
  logic core_released;
  logic ack_seen;

  sre_reset_sync u_node_reset (
    .clk (ring_clk),
    .rst_n_in (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (node_rst_n)
  );

  sre_reset_sync u_core_reset (
    .clk (ring_clk),
    .rst_n_in (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_released)
  );

  sre_sync #(.WIDTH(1)) u_core_sync (
    .clk (ring_clk),
    .rst_n (node_rst_n),
    .d (core_released),
    .q (core_running)
  );

  sre_sync #(.WIDTH(1)) u_ack_sync (
    .clk (ring_clk),
    .rst_n (node_rst_n),
    .d (access_ack),
    .q (ack_seen)
  );

  // Recovery after a ring reset
  // The acknowledge synchronizer restarts from 0 with the node, so we wait
  // until it carries the core's real acknowledge and then until that is low.
  // An access that the reset cut off has then been finished by the core.
  logic [1:0] settle_count;
  logic       recovering;

  always_ff @(posedge ring_clk or negedge node_rst_n) begin
    if (!node_rst_n) begin
      settle_count <= '0;
      recovering <= 1'b1;
    end else begin
      if (settle_count != 2'd2) begin
        settle_count <= settle_count + 2'd1;
      end

      if (settle_count == 2'd2 && !ack_seen) begin
        recovering <= 1'b0;
      end
    end
  end

  // Packet decode
  logic to_node;
  logic open;
  logic busy;
  logic take;
  logic response_pending;
  logic send;

  assign to_node = ring_in_valid & ~ring_in_resp & (ring_in_addr[15:8] == RING_NODE);
  assign busy = open | recovering;
  assign take = to_node & ~busy;
  assign send = response_pending & ~ring_in_valid;

  // Access bundle
  // Not reset, so that an access the core already holds finishes with its
  // own address and data when the ring is reset behind it. It is written on
  // the edge that raises access_req, and the core reads it only after two
  // synchronizer stages, so it has long settled by then.
  logic        held_write;
  logic [15:0] held_addr;

  always_ff @(posedge ring_clk) begin
    if (take) begin
      held_write <= ring_in_write;
      held_addr <= ring_in_addr;
      access_wdata <= ring_in_data;
    end
  end

  assign access_write = held_write;
  assign access_index = held_addr[7:2];

  // Handshake and response
  // Once the core has been seen in reset during an access, up to the edge
  // that sends the response, the response is BUSY whatever the core
  // answered before.
  logic [31:0] response_data;
  logic [1:0]  response_status;

  always_ff @(posedge ring_clk or negedge node_rst_n) begin
    if (!node_rst_n) begin
      open <= 1'b0;
      access_req <= 1'b0;
      response_pending <= 1'b0;
      response_data <= '0;
      response_status <= STATUS_OK;
    end else begin
      if (take) begin
        open <= 1'b1;
      end else if (open && !access_req && !response_pending && !ack_seen) begin
        open <= 1'b0;
      end

      if (take) begin
        access_req <= core_running;
      end else if (!core_running || ack_seen) begin
        access_req <= 1'b0;
      end

      if (take) begin
        response_pending <= ~core_running;
      end else if (access_req && (!core_running || ack_seen)) begin
        response_pending <= 1'b1;
      end else if (send) begin
        response_pending <= 1'b0;
      end

      if (take || !core_running) begin
        response_data <= '0;
        response_status <= STATUS_BUSY;
      end else if (access_req && ack_seen) begin
        response_data <= access_rdata;
        response_status <= access_error ? STATUS_ERROR : STATUS_OK;
      end
    end
  end

  // Ring output
  always_ff @(posedge ring_clk or negedge node_rst_n) begin
    if (!node_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_resp <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_addr <= '0;
      ring_out_data <= '0;
      ring_out_status <= '0;
    end else if (to_node && busy) begin
      ring_out_valid <= 1'b1;
      ring_out_resp <= 1'b1;
      ring_out_write <= ring_in_write;
      ring_out_addr <= ring_in_addr;
      ring_out_data <= '0;
      ring_out_status <= STATUS_BUSY;
    end else if (take) begin
      ring_out_valid <= 1'b0;
      ring_out_resp <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_addr <= '0;
      ring_out_data <= '0;
      ring_out_status <= '0;
    end else if (send) begin
      ring_out_valid <= 1'b1;
      ring_out_resp <= 1'b1;
      ring_out_write <= held_write;
      ring_out_addr <= held_addr;
      ring_out_data <= core_running ? response_data : 32'd0;
      ring_out_status <= core_running ? response_status : STATUS_BUSY;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_resp <= ring_in_resp;
      ring_out_write <= ring_in_write;
      ring_out_addr <= ring_in_addr;
      ring_out_data <= ring_in_data;
      ring_out_status <= ring_in_status;
    end
  end

endmodule
