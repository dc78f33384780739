package sre_pkg;

  // lanes per partition, four pixels per cycle per partition at 4
  localparam int LANES = 4;

  localparam int STRIPS = 4;
  localparam int LINE_PIXELS = 1280;
  localparam int STRIP_PIXELS = LINE_PIXELS / STRIPS;
  localparam int LANE_PIXELS = (STRIP_PIXELS + LANES - 1) / LANES;
  localparam int MAX_LINES = 480;
  localparam int MAX_OBJECTS = 256;
  localparam int ACTIVE_ENTRIES = 128;

  // span bus
  localparam int BEAT_BITS = 128;
  localparam logic [1:0] BEAT_FILL = 2'd0;
  localparam logic [1:0] BEAT_SHAPE = 2'd1;
  localparam logic [1:0] BEAT_IMAGE = 2'd2;
  localparam logic [1:0] BEAT_LINE_END = 2'd3;

  // header kinds
  localparam logic [1:0] KIND_RECT = 2'd0;
  localparam logic [1:0] KIND_GRADIENT = 2'd1;
  localparam logic [1:0] KIND_IMAGE = 2'd2;
  localparam logic [1:0] KIND_SKIPPED = 2'd3;

  // scheduler
  localparam int LINE_OVERHEAD_CYCLES = 160;
  localparam int STALL_FREE_ENTRIES = 11;
  localparam int SPAN_FIFO_DEPTH = 16;
  localparam int DRAIN_GAP_CYCLES = 12;

  localparam logic [7:0] RING_NODE = 8'h20;

endpackage
