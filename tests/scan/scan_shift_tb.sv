// Scan shift through every chain of one level's netlist
`timescale 1ns/10ps

module scan_shift_tb;

  // CHAINS, RECORDED[] and the design's module name
  `include "chains.svh"

  localparam real PERIOD = 50.0;
  localparam int MARGIN = 16;

  function automatic int longest();
    int result = 0;
    foreach (RECORDED[k]) begin
      if (RECORDED[k] > result) result = RECORDED[k];
    end
    return result;
  endfunction

  localparam int WINDOW = longest() + MARGIN;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Only clocks, reset and scan are driven. With scan_en high every flop
  // takes its scan input, so the functional inputs may float.
  `SCAN_DESIGN dut (
    .clk       (clk),
`ifdef SCAN_RING_CLOCK
    .ring_clk  (clk),
    .ring_rst_n(rst_n),
`endif
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int measured [CHAINS];
  int unknown [CHAINS];
  int mismatches [CHAINS];
  logic pattern [CHAINS][$];
  logic seen [CHAINS][$];

  // Inputs change and outputs are read at the falling edge, half a cycle
  // clear of the shifting edge.
  task automatic shift(input logic [CHAINS-1:0] value);
    @(negedge clk);
    for (int k = 0; k < CHAINS; k++) begin
      pattern[k].push_back(value[k]);
      seen[k].push_back(scan_out[k]);
    end
    scan_in = value;
  endtask

  initial begin
    automatic int failed = 0;

    // Flush with zeros from the unknown start
    repeat (WINDOW) shift('0);
    for (int k = 0; k < CHAINS; k++) begin
      pattern[k].delete();
      seen[k].delete();
    end

    // Walking one, then an alternating pattern
    shift('1);
    repeat (WINDOW) shift('0);
    for (int t = 0; t < 2 * WINDOW; t++) begin
      shift(t % 2 ? '1 : '0);
    end
    shift('0);

    foreach (measured[k]) begin
      measured[k] = -1;
      unknown[k] = 0;
      mismatches[k] = 0;
      for (int t = 1; t <= WINDOW; t++) begin
        if ($isunknown(seen[k][t])) unknown[k]++;
        else if (seen[k][t] === 1'b1 && measured[k] < 0) measured[k] = t;
      end
      for (int t = WINDOW + 1; t < seen[k].size(); t++) begin
        automatic int length = measured[k] > 0 ? measured[k] : RECORDED[k];
        if ($isunknown(seen[k][t])) unknown[k]++;
        else if (t - length > WINDOW && seen[k][t] !== pattern[k][t - length]) mismatches[k]++;
      end
    end

    $display("chain  recorded  measured  unknown  mismatches");
    for (int k = 0; k < CHAINS; k++) begin
      logic good;
      good = measured[k] == RECORDED[k] && RECORDED[k] > 0 && unknown[k] == 0 && mismatches[k] == 0;
      $display("%5d  %8d  %8d  %7d  %10d  %s", k, RECORDED[k], measured[k], unknown[k], mismatches[k],
               good ? "ok" : "FAILED");
      if (!good) failed++;
    end

    if (failed == 0) begin
      $display("PASS scan shift: %0d chains of %s", CHAINS, DESIGN);
    end else begin
      $display("FAIL scan shift: %0d of %0d chains of %s", failed, CHAINS, DESIGN);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
