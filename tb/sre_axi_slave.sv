// AXI4 read slave over the bench memory, with random latency and interleaved IDs
module sre_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        arvalid,
  output logic        arready,
  input  logic [31:0] araddr,
  input  logic [7:0]  arlen,
  input  logic [2:0]  arsize,
  input  logic [1:0]  arburst,
  input  logic [1:0]  arid,
  output logic        rvalid,
  input  logic        rready,
  output logic [63:0] rdata,
  output logic [1:0]  rresp,
  output logic        rlast,
  output logic [1:0]  rid
);

  timeunit 1ns;
  timeprecision 1ps;

  import sre_tb_pkg::*;

  typedef struct {
    bit [31:0] address;
    int beats_left;
    longint start;
  } burst_t;

  burst_t bursts[2][$];
  longint cycle;
  int current_id;
  bit request_pending;
  bit [46:0] request_seen;
  sre_random random;

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(seed + 1);
  end


  function automatic bit [1:0] response_for(bit [31:0] address);
    if (memory.error(address))
      return random.chance(50) ? 2'd2 : 2'd3;
    return random.chance(5) ? 2'd1 : 2'd0;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arready <= 1'b0;
      rvalid <= 1'b0;
      rdata <= '0;
      rresp <= '0;
      rlast <= 1'b0;
      rid <= '0;
      bursts[0].delete();
      bursts[1].delete();
      request_pending <= 1'b0;
      axi_outstanding = 0;
    end else begin
      automatic bit sent = 0;
      cycle <= cycle + 1;

      // address channel
      if (request_pending && (!arvalid || {araddr, arlen, arsize, arburst, arid} != request_seen))
        fail($sformatf("AXI read address %08h id %0d changed or dropped before arready",
                       request_seen[46:15], request_seen[1:0]));
      request_pending <= arvalid && !arready;
      request_seen <= {araddr, arlen, arsize, arburst, arid};
      if (arvalid && arready) begin
        burst_t burst;
        if (arsize != 3'd3 || arburst != 2'd1 || arlen > 8'd15 || araddr[2:0] != 0 || arid > 2'd1)
          fail($sformatf("AXI read address %08h len %0d size %0d burst %0d id %0d breaks the rules",
                         araddr, arlen, arsize, arburst, arid));
        if ({20'd0, araddr[11:0]} + 32'(8 * (int'(arlen) + 1)) > 32'd4096)
          fail($sformatf("AXI burst at %08h length %0d crosses 4 KB", araddr, arlen + 1));
        burst.address = araddr;
        burst.beats_left = int'(arlen) + 1;
        burst.start = cycle + longint'(random.range(axi_latency_min, axi_latency_max));
        bursts[arid[0]].push_back(burst);
        axi_bursts++;
        axi_outstanding++;
      end
      arready <= random.chance(arready_percent);

      // data channel
      if (rvalid && rready) begin
        if (rresp >= 2'd2)
          axi_error_beats++;
        bursts[rid[0]][0].beats_left--;
        bursts[rid[0]][0].address += 8;
        if (bursts[rid[0]][0].beats_left == 0) begin
          void'(bursts[rid[0]].pop_front());
          axi_outstanding--;
        end
      end

      if (!rvalid || rready) begin
        automatic bit ready0 = bursts[0].size() > 0 && bursts[0][0].start <= cycle;
        automatic bit ready1 = bursts[1].size() > 0 && bursts[1][0].start <= cycle;
        automatic bit mid_burst = rvalid && !rlast;
        automatic int choice = -1;
        if (mid_burst && !axi_interleave)
          choice = current_id;
        else if (ready0 && ready1)
          choice = random.chance(50) ? 1 : 0;
        else if (ready0)
          choice = 0;
        else if (ready1)
          choice = 1;
        if (choice >= 0 && !(choice == 0 ? ready0 : ready1))
          choice = -1;
        if (choice >= 0 && random.chance(axi_gap_percent))
          choice = -1;
        if (choice >= 0) begin
          automatic burst_t burst = bursts[choice][0];
          rvalid <= 1'b1;
          rid <= 2'(choice);
          rdata <= memory.read(burst.address);
          rresp <= response_for(burst.address);
          rlast <= burst.beats_left == 1;
          current_id <= choice;
          sent = 1;
        end
        if (!sent)
          rvalid <= 1'b0;
      end
    end
  end

  // The port is reset with the core, so nothing may be asked of it
  // meanwhile. From a random start the reset acts only at the first clock
  // edge of the run, so that edge is not judged.
  logic first_edge_done = 1'b0;

  always @(posedge clk)
    first_edge_done <= 1'b1;

  always @(posedge clk)
    if (!rst_n && first_edge_done && (arvalid || rready))
      fail("axi_arvalid or axi_rready asserted during core reset");

endmodule
