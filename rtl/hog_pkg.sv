package hog_pkg;

  // pipeline
  localparam int LANE_LATENCY = 16;
  localparam int FIFO_DEPTH = 32;
  localparam int MAX_WORDS = 480;
  localparam int DRAIN_CYCLES = 64;

  // ring node
  localparam logic [7:0] ID_CODE = 8'h48;
  localparam logic [7:0] RESET_WIDTH = 8'd240;
  localparam logic [7:0] RESET_HEIGHT = 8'd135;

  // geometry limits, in cells
  localparam logic [7:0] MIN_WIDTH = 8'd8;
  localparam logic [7:0] MAX_WIDTH = 8'd240;
  localparam logic [7:0] MIN_HEIGHT = 8'd2;
  localparam logic [7:0] MAX_HEIGHT = 8'd255;

endpackage
