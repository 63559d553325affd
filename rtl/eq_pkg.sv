// Bojnice-EQ shared parameters

package eq_pkg;

  // window and tables
  localparam int TAPS = 4;
  localparam int POSITIONS = 8;
  localparam int LANES = 4;
  localparam int LANE_POSITIONS = POSITIONS / LANES;
  localparam int BANKS = 2 * TAPS;
  localparam int OVERLAP_SYMBOLS = TAPS - 1;
  localparam int WINDOW_SYMBOLS = TAPS + LANE_POSITIONS - 1;

  // symbol codes
  localparam int CODE_W = 3;
  localparam int POL_W = 2 * CODE_W;
  localparam int SYMBOL_W = 2 * POL_W;
  localparam int CODE_DATA_W = POSITIONS * SYMBOL_W;
  localparam int OVERLAP_W = OVERLAP_SYMBOLS * SYMBOL_W;
  localparam int WINDOW_W = WINDOW_SYMBOLS * SYMBOL_W;

  // table entries
  localparam int ADDR_W = 6;
  localparam int ENTRIES = 1 << ADDR_W;
  localparam int FIELDS = 4;
  localparam int FIELD_W = 16;
  localparam int ENTRY_W = FIELDS * FIELD_W;
  localparam int TREE_W = FIELD_W + $clog2(BANKS);

  // outputs and errors
  localparam int SOFT_W = 8;
  localparam int ERR_W = 10;
  localparam int LANE_SOFT_W = LANE_POSITIONS * FIELDS * SOFT_W;
  localparam int LANE_ERR_W = LANE_POSITIONS * FIELDS * ERR_W;
  localparam int SOFT_DATA_W = POSITIONS * FIELDS * SOFT_W;

  // update word and training sample
  localparam int UPD_ADDR_W = BANKS * ADDR_W;
  localparam int UPD_DATA_W = BANKS * ENTRY_W;
  localparam int SAMP_ERR_W = FIELDS * ERR_W;

  // register bus
  localparam int CFG_ADDR_W = 12;
  localparam int CFG_DATA_W = 32;

  // scan chains per level
  localparam int LANE_CHAINS = 4;
  localparam int TRAIN_CHAINS = 6;
  localparam int TOP_CLK_CHAINS = 3;
  localparam int TOP_ACLK_CHAINS = 1;
  localparam int SCAN_CHAINS = LANES * LANE_CHAINS + TRAIN_CHAINS + TOP_CLK_CHAINS + TOP_ACLK_CHAINS;

  // error statistics registers
  localparam int STAT_WINDOW_W = 24;
  localparam int STAT_SEQ_W = 16;
  localparam int STAT_COUNT_W = 32;
  localparam int STAT_SUM_W = 48;

  // training arithmetic
  localparam int STEP_W = ERR_W + 3;
  localparam int STEP_SUM_W = STEP_W + 3;

endpackage
