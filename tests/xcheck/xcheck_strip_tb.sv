// Four-state check of sre_strip alone: no control output unknown after reset
`timescale 1ns/10ps

module xcheck_strip_tb;

  localparam real PERIOD = 8.0;
  localparam int IDLE_CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n;

  always #(PERIOD / 2) clk = ~clk;

  // The foot of the column: nothing from the north, south side tied off as at the top
  logic         span_out_valid;
  logic [127:0] span_out_beat;
  logic         span_out_drain;
  logic [1:0]   span_out_drain_slot;
  logic         stall_out;
  logic         ready_out;
  logic         drain_out_valid;
  logic [47:0]  drain_out_data;
  logic [5:0]   scan_out;

  sre_strip dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .strip_id            (2'd3),
    .span_in_valid       (1'b0),
    .span_in_beat        (128'd0),
    .span_in_drain       (1'b0),
    .span_in_drain_slot  (2'd0),
    .span_out_valid      (span_out_valid),
    .span_out_beat       (span_out_beat),
    .span_out_drain      (span_out_drain),
    .span_out_drain_slot (span_out_drain_slot),
    .stall_in            (1'b0),
    .stall_out           (stall_out),
    .ready_in            (1'b1),
    .ready_out           (ready_out),
    .drain_in_valid      (1'b0),
    .drain_in_data       (48'd0),
    .drain_out_valid     (drain_out_valid),
    .drain_out_data      (drain_out_data),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (6'd0),
    .scan_out            (scan_out)
  );

  // Watch from the first edge after reset is asserted
  bit watching = 0;
  int unknown = 0;

  always @(negedge clk) begin
    if (watching && $isunknown({span_out_valid, span_out_drain, stall_out, ready_out, drain_out_valid})) begin
      if (unknown < 5) begin
        $display("%t: unknown output span_valid=%b drain_request=%b stall=%b ready=%b drain_valid=%b",
                 $time, span_out_valid, span_out_drain, stall_out, ready_out, drain_out_valid);
      end
      unknown++;
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 10);
    // Reset from the unknown start, before the first clock edge
    #1;
    rst_n = 1'b0;
    @(posedge clk);
    watching = 1;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);

    $display("unknown samples: %0d", unknown);
    if (unknown == 0) begin
      $display("PASS four-state check: sre_strip");
    end else begin
      $display("FAIL four-state check: sre_strip");
      $error("four-state check failed");
    end
    $finish;
  end

endmodule
