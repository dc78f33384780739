// AXI4 read master shared by the loader (ARID 0) and the image fetcher (ARID 1).
// Requests are granted round robin into one address register. Read beats are
// routed by RID into a two-entry buffer per requester. rready is registered,
// so it is raised only while both buffers can take a beat in the next cycle.
module sre_axi_rd
  import sre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req0_valid,
  output logic        req0_ready,
  input  logic [31:3] req0_addr,
  input  logic [3:0]  req0_len,
  output logic        rsp0_valid,
  input  logic        rsp0_ready,
  output logic [63:0] rsp0_data,
  output logic        rsp0_error,
  output logic        rsp0_last,

  input  logic        req1_valid,
  output logic        req1_ready,
  input  logic [31:3] req1_addr,
  input  logic [3:0]  req1_len,
  output logic        rsp1_valid,
  input  logic        rsp1_ready,
  output logic [63:0] rsp1_data,
  output logic        rsp1_error,
  output logic        rsp1_last,

  output logic        ev_axi_error,

  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  output logic [1:0]  axi_arid,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,
  input  logic [1:0]  axi_rid
);

  // Address arbitration
  // A requester is served only while the address register is empty. This
  // keeps axi_arready off the requesters' ready paths, at the price of one
  // burst every second cycle at most.
  logic last_grant;
  logic grant0;
  logic grant1;

  assign grant0 = req0_valid & (~req1_valid | last_grant);
  assign grant1 = req1_valid & (~req0_valid | ~last_grant);
  assign req0_ready = ~axi_arvalid & grant0;
  assign req1_ready = ~axi_arvalid & grant1;

  logic [31:3] ar_addr;
  logic [3:0]  ar_len;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      axi_arid <= 2'd0;
      last_grant <= 1'b1;
    end else if (!axi_arvalid && (grant0 || grant1)) begin
      axi_arvalid <= 1'b1;
      axi_arid <= {1'b0, grant1};
      last_grant <= grant1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!axi_arvalid) begin
      ar_addr <= grant1 ? req1_addr : req0_addr;
      ar_len <= grant1 ? req1_len : req0_len;
    end
  end

  assign axi_araddr = {ar_addr, 3'd0};
  assign axi_arlen = {4'd0, ar_len};
  assign axi_arsize = 3'd3;
  assign axi_arburst = 2'd1;

  // Read beat routing
  // Only RID bit 0 is decoded, because IDs 2 and 3 are never issued.
  logic       beat_taken;
  logic [1:0] push;
  logic [1:0] pop;
  logic [1:0] fill [2];
  logic [1:0] fill_next [2];
  logic [1:0] room;

  assign beat_taken = axi_rvalid & axi_rready;
  assign push[0] = beat_taken & ~axi_rid[0];
  assign push[1] = beat_taken & axi_rid[0];
  assign pop[0] = rsp0_valid & rsp0_ready;
  assign pop[1] = rsp1_valid & rsp1_ready;

  // Response buffers
  logic [1:0]  write_slot;
  logic [1:0]  read_slot;
  logic [65:0] entry [2][2];
  logic [65:0] head [2];

  for (genvar p = 0; p < 2; p++) begin : g_buffer
    always_comb begin
      fill_next[p] = fill[p];
      if (push[p] && !pop[p]) begin
        fill_next[p] = fill[p] + 2'd1;
      end else if (pop[p] && !push[p]) begin
        fill_next[p] = fill[p] - 2'd1;
      end
    end

    assign room[p] = fill_next[p] != 2'd2;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fill[p] <= '0;
        write_slot[p] <= 1'b0;
        read_slot[p] <= 1'b0;
      end else begin
        fill[p] <= fill_next[p];
        if (push[p]) begin
          write_slot[p] <= ~write_slot[p];
        end
        if (pop[p]) begin
          read_slot[p] <= ~read_slot[p];
        end
      end
    end

    // The free entry takes the bus in every cycle, and push only moves the
    // pointer. This keeps axi_rvalid off the enables of 132 flops, because
    // the R inputs arrive 3.6 ns into the cycle.
    always_ff @(posedge clk) begin
      if (fill[p] != 2'd2) begin
        entry[p][write_slot[p]] <= {axi_rresp[1], axi_rlast, axi_rdata};
      end
    end

    assign head[p] = entry[p][read_slot[p]];
  end

  assign rsp0_valid = fill[0] != 2'd0;
  assign rsp0_data = head[0][63:0];
  assign rsp0_last = head[0][64];
  assign rsp0_error = head[0][65];
  assign rsp1_valid = fill[1] != 2'd0;
  assign rsp1_data = head[1][63:0];
  assign rsp1_last = head[1][64];
  assign rsp1_error = head[1][65];

  // Read handshake and error events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
      ev_axi_error <= 1'b0;
    end else begin
      axi_rready <= room[0] & room[1];
      ev_axi_error <= beat_taken & axi_rresp[1];
    end
  end

endmodule
