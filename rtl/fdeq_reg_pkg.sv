package fdeq_reg_pkg;

  // register word addresses, apb_paddr[15:2]
  localparam logic [13:0] WORD_CTRL = 14'h0000;
  localparam logic [13:0] WORD_COMMIT = 14'h0001;
  localparam logic [13:0] WORD_STATUS = 14'h0002;
  localparam logic [13:0] WORD_STEP = 14'h0003;

  // tap window 0x8000 to 0x9ffc, apb_paddr[15:13]
  localparam logic [2:0] TAP_WINDOW = 3'b100;

  // core registers behind the handshake
  localparam logic [1:0] TARGET_STATUS = 2'd0;
  localparam logic [1:0] TARGET_STEP = 2'd1;
  localparam logic [1:0] TARGET_COMMIT = 2'd2;
  localparam logic [1:0] TARGET_TAP = 2'd3;

  // STATUS bits
  localparam int STATUS_FROZEN = 0;
  localparam int STATUS_LOADED = 1;
  localparam int STATUS_CORE_RESET = 8;
  localparam int STATUS_SPEC_FRAME = 9;
  localparam int STATUS_ERR_FRAME = 10;
  localparam int STATUS_OUT_SAT = 11;
  localparam int STATUS_OUT_SAT_X = 12;
  localparam int STATUS_OUT_SAT_Y = 13;

  localparam logic [15:0] STEP_RESET = 16'hffff;

endpackage
