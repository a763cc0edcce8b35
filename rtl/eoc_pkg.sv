package eoc_pkg;

  // sizing
  localparam int N_CONTEXTS_DEFAULT = 6;
  localparam int REGIONS_PER_QUADRANT = 4;
  localparam int QUADRANTS = 4;
  localparam int REGIONS = 16;
  localparam int LINKS = 4;

  // crossing counter and index table
  localparam int CROSSING_BITS = 12;
  localparam int GROUPS = 32;
  localparam int BUFFER_DEPTH = 256;
  localparam int STAGE_DEPTH = 8;
  localparam int TRIGGER_QUEUE_DEPTH = 8;
  localparam int TAG_BITS = 8;
  localparam int LATENCY_BITS = 7;
  localparam int WINDOW_BITS = 3;
  localparam int LATENCY_MIN = 8;

  // frame words
  localparam logic [31:0] FILLER_WORD = 32'hFFFF_FFFF;

  function automatic int latency_max(input int contexts);
    return 128 - 8 - 8 * contexts;
  endfunction

endpackage
