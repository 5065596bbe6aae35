package ofe_pkg;

  // sizing
  // the released level has three paths, and a build sets OFE_NUM_PATHS to 4 for the four-path level
`ifdef OFE_NUM_PATHS
  localparam int NUM_PATHS = `OFE_NUM_PATHS;
`else
  localparam int NUM_PATHS = 3;
`endif
  localparam int NUM_STREAMS = 4;
  localparam int NUM_CAND = 24;
  localparam int NUM_LOCAL = 9;
  localparam int NUM_COLUMNS = 128;

  // widths
  localparam int DESC_W = 24;
  localparam int COST_W = 5;
  localparam int PATH_W = 8;
  localparam int SUM_W = 10;
  localparam int CAND_W = 900;
  localparam int FLOW_W = 64;

  // per-stream configuration: p1 [7:0], p2 [15:8], cost_limit [25:16], ratio [33:26]
  localparam int CFG_W = 34;
  localparam int CFG_TABLE_W = NUM_STREAMS * CFG_W;

  // status word: frame counters [63:0], frame done [67:64], order error [68]
  localparam int COUNT_W = 16;
  localparam int EVENT_W = 5;
  localparam int STATUS_W = NUM_STREAMS * COUNT_W + EVENT_W;

  // output queue and pipeline
  localparam int QUEUE_DEPTH = 24;
  localparam int PIPE_LATENCY = 18;

endpackage
