package fdeq_pkg;

  // block modes
  localparam logic [1:0] MODE_HOLD = 2'd0;
  localparam logic [1:0] MODE_UPDATE = 2'd1;
  localparam logic [1:0] MODE_COPY = 2'd2;

  localparam logic [3:0] STEP_STOP = 4'd15;

  // partition pipeline, in edges from the one that samples the word at the top's pins
  localparam int EDGE_INPUT = 2;
  localparam int EDGE_TAP_READ = EDGE_INPUT + 1;
  localparam int EDGE_TAP_REGISTER = EDGE_TAP_READ + 1;
  localparam int EDGE_GRADIENT = EDGE_TAP_REGISTER + 1;
  localparam int EDGE_NEW_TAP = EDGE_GRADIENT + 1;
  localparam int EDGE_TAP_WRITE = EDGE_NEW_TAP + 1;

  // words of a block whose read can meet the previous block's write
  localparam int HEAD_DEPTH = EDGE_TAP_WRITE - EDGE_TAP_READ;

endpackage
