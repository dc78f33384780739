// Display panel: pulls beats as the test asks and checks each one against the model
module sre_display_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        disp_valid,
  output logic        disp_ready,
  input  logic [47:0] disp_data,
  input  logic        disp_sof,
  input  logic        disp_eol
);

  timeunit 1ns;
  timeprecision 1ps;

  import sre_tb_pkg::*;

  localparam int BEATS = 640;

  sre_random random;

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(seed + 5);
  end
  longint cycle;
  int stretch;
  bit waiting;
  bit [49:0] waiting_beat;
  longint panel_start;
  bit panel_synced;
  int mismatches;


  function automatic void check_beat();
    int line = frame_beat / BEATS;
    int beat = frame_beat % BEATS;
    bit [47:0] expected_data;
    if (frame_beat == 0)
      frames_started++;
    if (line >= expected_lines) begin
      fail("display beat past the end of the expected frame");
      return;
    end
    expected_data = expected[frame_beat];
    if (disp_sof != (frame_beat == 0) || disp_eol != (beat == BEATS - 1) || disp_data != expected_data) begin
      mismatches++;
      if (mismatches <= 8)
        fail($sformatf("display frame %0d beat %0d (line %0d, pixel %0d): expected %012h sof %0d eol %0d, got %012h sof %0d eol %0d",
                       frames_done, frame_beat, line, 2 * beat, expected_data, frame_beat == 0,
                       beat == BEATS - 1, disp_data, disp_sof, disp_eol));
      else
        errors++;
    end
    beats_seen++;
    if (beat == BEATS - 1)
      eol_cycles.push_back(cycle);
    frame_beat++;
    if (frame_beat == expected_lines * BEATS) begin
      frame_beat = 0;
      frames_done++;
    end
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_HIGH:
        return 1'b1;
      READY_RANDOM:
        return random.chance(70);
      READY_LONG_LOW: begin
        if (stretch == 0)
          stretch = disp_ready ? -random.range(300, 3000) : random.range(20, 1500);
        if (stretch > 0) begin
          stretch--;
          return 1'b1;
        end
        stretch++;
        return 1'b0;
      end
      default: begin
        if (!panel_synced)
          return 1'b0;
        return (cycle + 1 - panel_start) % panel_period < BEATS;
      end
    endcase
  endfunction

  logic first_edge_done = 1'b0;

  always @(posedge clk)
    first_edge_done <= 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      // From a random start the reset acts only at the first clock edge of
      // the run, so that edge is not judged.
      if (disp_valid && first_edge_done)
        fail("disp_valid asserted during core reset");
      frame_beat = 0;
      waiting <= 1'b0;
      panel_synced <= 1'b0;
      disp_ready <= 1'b0;
    end else begin
      automatic int beat = frame_beat % BEATS;

      // a valid beat stays until taken
      if (waiting && (!disp_valid || {disp_sof, disp_eol, disp_data} != waiting_beat))
        fail($sformatf("display beat %0d changed or dropped before disp_ready", frame_beat));

      // within a line every cycle with disp_ready must carry a beat
      if (disp_ready && !disp_valid && (beat != 0 || (ready_mode == READY_PANEL && panel_synced)))
        fail($sformatf("display underflow: frame %0d line %0d beat %0d missing", frames_done,
                       frame_beat / BEATS, beat));

      if (disp_valid && disp_ready)
        check_beat();
      waiting <= disp_valid && !disp_ready;
      waiting_beat <= {disp_sof, disp_eol, disp_data};

      // the panel's line timing starts again at each paced episode
      if (ready_mode == READY_PANEL && !panel_synced && disp_valid) begin
        panel_synced <= 1'b1;
        panel_start <= cycle + 1;
        disp_ready <= 1'b1;
      end else begin
        if (ready_mode != READY_PANEL)
          panel_synced <= 1'b0;
        disp_ready <= next_ready() && frame_beat != hold_beat;
      end
    end
  end

endmodule
