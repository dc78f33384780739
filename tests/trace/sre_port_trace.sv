// Port trace of the budget bench's sre_top, one line a core clock cycle
module sre_port_trace (
  input logic        clk,
  input logic        rst_n,
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic        axi_arvalid,
  input logic        axi_arready,
  input logic [31:0] axi_araddr,
  input logic [7:0]  axi_arlen,
  input logic [2:0]  axi_arsize,
  input logic [1:0]  axi_arburst,
  input logic [1:0]  axi_arid,
  input logic        axi_rvalid,
  input logic        axi_rready,
  input logic [63:0] axi_rdata,
  input logic [1:0]  axi_rresp,
  input logic        axi_rlast,
  input logic [1:0]  axi_rid,
  input logic        disp_valid,
  input logic        disp_ready,
  input logic [47:0] disp_data,
  input logic        disp_sof,
  input logic        disp_eol,
  input logic        ring_in_valid,
  input logic        ring_in_resp,
  input logic        ring_in_write,
  input logic [15:0] ring_in_addr,
  input logic [31:0] ring_in_data,
  input logic [1:0]  ring_in_status,
  input logic        ring_out_valid,
  input logic        ring_out_resp,
  input logic        ring_out_write,
  input logic [15:0] ring_out_addr,
  input logic [31:0] ring_out_data,
  input logic [1:0]  ring_out_status,
  input logic        scan_en,
  input logic        test_mode,
  input logic [32:0] scan_in,
  input logic [32:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  int file;
  string path = "ports.trace";
  longint cycle = 0;

  initial begin
    void'($value$plusargs("trace_file=%s", path));
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "port trace: cannot open %s", path);
    $fwrite(file, "# cycle time_ns rst_n ring_rst_n ring_clk scan_en test_mode scan_in");
    $fwrite(file, " axi_arvalid axi_arready axi_araddr axi_arlen axi_arsize axi_arburst axi_arid");
    $fwrite(file, " axi_rvalid axi_rready axi_rdata axi_rresp axi_rlast axi_rid");
    $fwrite(file, " disp_valid disp_ready disp_data disp_sof disp_eol");
    $fwrite(file, " ring_in_valid ring_in_resp ring_in_write ring_in_addr ring_in_data ring_in_status");
    $fwrite(file, " ring_out_valid ring_out_resp ring_out_write ring_out_addr ring_out_data ring_out_status");
    $fwrite(file, " scan_out\n");
  end

  // Values as the design's own flops see them at the edge, so that inputs
  // driven at the same edge and the asynchronous ring clock cannot race the
  // sample.
  always @(posedge clk) begin
    $fwrite(file, "%0d %.2f %h %h %h %h %h %h", cycle, $realtime, $sampled(rst_n), $sampled(ring_rst_n),
            $sampled(ring_clk), $sampled(scan_en), $sampled(test_mode), $sampled(scan_in));
    $fwrite(file, " %h %h %h %h %h %h %h", $sampled(axi_arvalid), $sampled(axi_arready), $sampled(axi_araddr),
            $sampled(axi_arlen), $sampled(axi_arsize), $sampled(axi_arburst), $sampled(axi_arid));
    $fwrite(file, " %h %h %h %h %h %h", $sampled(axi_rvalid), $sampled(axi_rready), $sampled(axi_rdata),
            $sampled(axi_rresp), $sampled(axi_rlast), $sampled(axi_rid));
    $fwrite(file, " %h %h %h %h %h", $sampled(disp_valid), $sampled(disp_ready), $sampled(disp_data),
            $sampled(disp_sof), $sampled(disp_eol));
    $fwrite(file, " %h %h %h %h %h %h", $sampled(ring_in_valid), $sampled(ring_in_resp), $sampled(ring_in_write),
            $sampled(ring_in_addr), $sampled(ring_in_data), $sampled(ring_in_status));
    $fwrite(file, " %h %h %h %h %h %h", $sampled(ring_out_valid), $sampled(ring_out_resp),
            $sampled(ring_out_write), $sampled(ring_out_addr), $sampled(ring_out_data), $sampled(ring_out_status));
    $fwrite(file, " %h\n", $sampled(scan_out));
    cycle <= cycle + 1;
  end

  // The comparison takes a trace without this line as cut short.
  final begin
    $fwrite(file, "# end after %0d cycles\n", cycle);
    $fclose(file);
  end

endmodule

// The budget bench's own instance of sre_top, reached by name
bind sre_budget_tb sre_port_trace u_port_trace (
  .clk             (dut.clk),
  .rst_n           (dut.rst_n),
  .ring_clk        (dut.ring_clk),
  .ring_rst_n      (dut.ring_rst_n),
  .axi_arvalid     (dut.axi_arvalid),
  .axi_arready     (dut.axi_arready),
  .axi_araddr      (dut.axi_araddr),
  .axi_arlen       (dut.axi_arlen),
  .axi_arsize      (dut.axi_arsize),
  .axi_arburst     (dut.axi_arburst),
  .axi_arid        (dut.axi_arid),
  .axi_rvalid      (dut.axi_rvalid),
  .axi_rready      (dut.axi_rready),
  .axi_rdata       (dut.axi_rdata),
  .axi_rresp       (dut.axi_rresp),
  .axi_rlast       (dut.axi_rlast),
  .axi_rid         (dut.axi_rid),
  .disp_valid      (dut.disp_valid),
  .disp_ready      (dut.disp_ready),
  .disp_data       (dut.disp_data),
  .disp_sof        (dut.disp_sof),
  .disp_eol        (dut.disp_eol),
  .ring_in_valid   (dut.ring_in_valid),
  .ring_in_resp    (dut.ring_in_resp),
  .ring_in_write   (dut.ring_in_write),
  .ring_in_addr    (dut.ring_in_addr),
  .ring_in_data    (dut.ring_in_data),
  .ring_in_status  (dut.ring_in_status),
  .ring_out_valid  (dut.ring_out_valid),
  .ring_out_resp   (dut.ring_out_resp),
  .ring_out_write  (dut.ring_out_write),
  .ring_out_addr   (dut.ring_out_addr),
  .ring_out_data   (dut.ring_out_data),
  .ring_out_status (dut.ring_out_status),
  .scan_en         (dut.scan_en),
  .test_mode       (dut.test_mode),
  .scan_in         (dut.scan_in),
  .scan_out        (dut.scan_out)
);
