package dcc_pkg;

  // encoder lanes per slice (4 or 8)
  localparam int LANES = 8;

  // block and header line addressing
  localparam int ADDR_W = 36;
  localparam int LINE_ADDR_W = 39;
  localparam int ID_W = 11;

  // slice resources
  localparam int SLOTS = 16;
  localparam int OQ_BLOCKS = 16;

  // credit pools of the write combiner
  localparam int BLK_CREDITS = 16;
  localparam int HDR_CREDITS = 4;

  // order tracker and header buffer
  localparam int TRACKER_ENTRIES = 32;
  localparam int WRITEOUT_SLOTS = 32;
  localparam int RETRY_ENTRIES = 4;

  // report kinds on the slice report port
  localparam logic [1:0] RPT_COMMIT = 2'd1;
  localparam logic [1:0] RPT_SKIP = 2'd2;
  localparam logic [1:0] RPT_DROP = 2'd3;

  // header codes
  localparam logic [3:0] HDR_RAW = 4'd0;
  localparam logic [3:0] HDR_2TO1 = 4'd1;
  localparam logic [3:0] HDR_4TO1 = 4'd2;

endpackage
