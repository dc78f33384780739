// Four-state check of sre_top: no control output unknown after reset
`timescale 1ns/10ps

module xcheck_top_tb;

  localparam real CORE_PERIOD = 8.0;
  localparam real RING_PERIOD = 50.0;
  localparam int IDLE_CYCLES = 400;
  localparam logic [7:0] NODE = 8'h20;
  localparam logic [5:0] BACKGROUND = 6'h07;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Idle peers: no read data, the display takes nothing, an empty ring
  logic        axi_arvalid;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic [1:0]  axi_arid;
  logic        axi_rready;
  logic        disp_valid;
  logic [47:0] disp_data;
  logic        disp_sof;
  logic        disp_eol;

  logic        ring_in_valid = 1'b0;
  logic        ring_in_resp = 1'b0;
  logic        ring_in_write = 1'b0;
  logic [15:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic [1:0]  ring_in_status = '0;
  logic        ring_out_valid;
  logic        ring_out_resp;
  logic        ring_out_write;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic [1:0]  ring_out_status;
  logic [32:0] scan_out;

  sre_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (1'b0),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arid        (axi_arid),
    .axi_rvalid      (1'b0),
    .axi_rready      (axi_rready),
    .axi_rdata       (64'd0),
    .axi_rresp       (2'd0),
    .axi_rlast       (1'b0),
    .axi_rid         (2'd0),
    .disp_valid      (disp_valid),
    .disp_ready      (1'b0),
    .disp_data       (disp_data),
    .disp_sof        (disp_sof),
    .disp_eol        (disp_eol),
    .ring_in_valid   (ring_in_valid),
    .ring_in_resp    (ring_in_resp),
    .ring_in_write   (ring_in_write),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_in_status  (ring_in_status),
    .ring_out_valid  (ring_out_valid),
    .ring_out_resp   (ring_out_resp),
    .ring_out_write  (ring_out_write),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .ring_out_status (ring_out_status),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (33'd0),
    .scan_out        (scan_out)
  );

  // Watch from the first edge after reset is asserted
  bit watching = 0;
  int unknown_core = 0;
  int unknown_ring = 0;
  int problems = 0;

  always @(negedge clk) begin
    if (watching && $isunknown({axi_arvalid, axi_rready, disp_valid, disp_sof, disp_eol})) begin
      if (unknown_core < 5) begin
        $display("%t: unknown core output arvalid=%b rready=%b disp_valid=%b sof=%b eol=%b",
                 $time, axi_arvalid, axi_rready, disp_valid, disp_sof, disp_eol);
      end
      unknown_core++;
    end
  end

  always @(negedge ring_clk) begin
    if (watching && $isunknown({ring_out_valid, ring_out_resp})) begin
      if (unknown_ring < 5) begin
        $display("%t: unknown ring output valid=%b resp=%b", $time, ring_out_valid, ring_out_resp);
      end
      unknown_ring++;
    end
  end

  // One request on the ring, then its response from the node. A BUSY
  // answer comes back in the request's own slot, one cycle later.
  task automatic access(input logic write, input logic [5:0] index, input logic [31:0] data,
                        output logic [1:0] status, output logic [31:0] read_data);
    logic [15:0] address = {NODE, index, 2'b00};
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_addr = address;
    ring_in_data = data;
    status = 2'bxx;
    read_data = 'x;
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_write = 1'b0;
      ring_in_addr = '0;
      ring_in_data = '0;
      if (ring_out_valid === 1'b1 && ring_out_resp === 1'b1 && ring_out_addr === address) begin
        status = ring_out_status;
        read_data = ring_out_data;
        return;
      end
    end
  endtask

  // Repeated while the node answers BUSY, as a host would
  task automatic register_access(input logic write, input logic [5:0] index, input logic [31:0] data,
                                 output logic [1:0] status, output logic [31:0] read_data);
    for (int attempt = 0; attempt < 8; attempt++) begin
      access(write, index, data, status, read_data);
      if (status !== 2'd1) return;
      repeat (4) @(negedge ring_clk);
    end
  endtask

  initial begin
    logic [1:0] status;
    logic [31:0] data;

    $timeformat(-9, 1, " ns", 10);

    // Both resets from the unknown start, before the first clock edge
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    @(posedge clk);
    watching = 1;
    repeat (4) @(posedge ring_clk);
    #1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Idle, then a register write and its read-back
    repeat (IDLE_CYCLES) @(posedge clk);
    register_access(1'b1, BACKGROUND, 32'h00a5c35a, status, data);
    if (status !== 2'd0) begin
      $display("write of BACKGROUND answered with status %b", status);
      problems++;
    end
    register_access(1'b0, BACKGROUND, '0, status, data);
    if (status !== 2'd0 || data !== 32'h00a5c35a) begin
      $display("read of BACKGROUND answered with status %b, data %h", status, data);
      problems++;
    end
    repeat (50) @(posedge clk);

    $display("unknown samples: core outputs %0d, ring outputs %0d", unknown_core, unknown_ring);
    if (unknown_core == 0 && unknown_ring == 0 && problems == 0) begin
      $display("PASS four-state check: sre_top");
    end else begin
      $display("FAIL four-state check: sre_top");
      $error("four-state check failed");
    end
    $finish;
  end

endmodule
