// Sizes and constants shared by the canceller's units.
package rrs_pkg;

  // SIZING
  localparam int SLOTS_PER_SECTOR = 1;
  localparam int SECTORS = 4;
  localparam int RINGS = SECTORS * SLOTS_PER_SECTOR;
  localparam int RING_PAIRS = 2 * SLOTS_PER_SECTOR;

  // PARTITION PORT WIDTHS
  localparam int CFG_ADDR_W = 6;
  localparam int STS_ADDR_W = 6;
  localparam int RING_ADDR_W = 7;
  localparam int TIME_W = 32;
  localparam int SECTOR_CHAINS = 4;
  localparam int TOP_CHAINS = 2 + SECTORS * SECTOR_CHAINS;

  // CONFIGURATION WORD ADDRESSES
  localparam logic [5:0] CFG_METER = 6'h30;
  localparam logic [5:0] CFG_APPLY = 6'h3F;
  localparam int CFG_SLOT_WORDS = 11;

  // STATUS WORD ADDRESSES
  localparam logic [5:0] STS_SECTOR = 6'h30;
  localparam int STS_SLOT_WORDS = 12;
  localparam int STS_SECTOR_WORDS = 8;

  // DELAY RANGE
  localparam int DELAY_MIN = 8;
  localparam int DELAY_MAX = 224;

  // SLOT TIMING
  localparam int EXTRAPOLATION_LIMIT_LOG2 = 16;
  localparam int WINDOW_AGE_MAX = 247;
  localparam int SLOT_LATENCY = 19;  // receive sample to its estimate, core cycles

endpackage
