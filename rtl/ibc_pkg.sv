package ibc_pkg;

  // coarse positions a cycle: 16, 18 or 24
  localparam int COARSE_W = 16;

  localparam int ENGINES = 8;
  localparam int MACROS = 10;

  // engine west pins (last REC beat) to east pins (result)
  localparam int ENGINE_LATENCY = 2078;

  // MBIST read sampled at the engine pins to its fail flags
  localparam int BIST_LATENCY = 4;

  localparam logic [2:0] BEAT_HDR = 3'd1;
  localparam logic [2:0] BEAT_SRC = 3'd2;
  localparam logic [2:0] BEAT_REC = 3'd3;

endpackage
