// Partition registers of the span bus and of the three chains
module sre_bus_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pin_rst_n,

  input  logic         span_in_valid,
  input  logic [127:0] span_in_beat,
  input  logic         span_in_drain,
  input  logic [1:0]   span_in_drain_slot,
  output logic         span_out_valid,
  output logic [127:0] span_out_beat,
  output logic         span_out_drain,
  output logic [1:0]   span_out_drain_slot,

  input  logic         stall_in,
  input  logic         stall_local,
  output logic         stall_out,

  input  logic         ready_in,
  input  logic         ready_local,
  output logic         ready_out,

  input  logic         drain_in_valid,
  input  logic [47:0]  drain_in_data,
  input  logic         answer_valid,
  input  logic [47:0]  answer_data,
  output logic         drain_out_valid,
  output logic [47:0]  drain_out_data
);

  // Span bus input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_out_valid <= 1'b0;
      span_out_drain <= 1'b0;
    end else begin
      span_out_valid <= span_in_valid;
      span_out_drain <= span_in_drain;
    end
  end

  always_ff @(posedge clk) begin
    span_out_beat <= span_in_beat;
    span_out_drain_slot <= span_in_drain_slot;
  end

  // Stall and line-ready chains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_out <= 1'b0;
      ready_out <= 1'b0;
    end else begin
      stall_out <= stall_in | stall_local;
      ready_out <= ready_in & ready_local;
    end
  end

  // Drain chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_out_valid <= 1'b0;
    end else begin
      drain_out_valid <= answer_valid | drain_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    drain_out_data <= answer_valid ? answer_data : drain_in_data;
  end

  // The line-turn gap in the drain requests keeps the answers of two lines
  // apart. A collision here means that gap or the read latency is wrong.
  assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) !(answer_valid && drain_in_valid))
  else $error("own drain answer and a drain_in answer in the same cycle");

endmodule
