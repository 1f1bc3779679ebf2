// Shared sizes and formats of the ordering unit.
package olu_pkg;

  // UNIT SIZE
  localparam int NUM_BANKS   = 8;
  localparam int NUM_LANES   = 4;
  localparam int NUM_RELEASE = 2;
  localparam int WARP_LANES  = 32;
  localparam int MERGE_WIDTH = 4;   // lanes merged per cycle; 32 / MERGE_WIDTH cycles a warp

  // FORMATS
  localparam int FRAG_W  = 64;
  localparam int KEY_W   = 24;
  localparam int REL_W   = 40;
  localparam int SRC_W   = 16;
  localparam int TAG_W   = 14;
  localparam int INDEX_W = 10;
  localparam int BANK_W  = 3;
  localparam int SET_W   = 7;
  localparam int SEED_W  = 10;

  // BANK TABLES
  localparam int SETS       = 128;
  localparam int WAYS       = 4;
  localparam int HELD_DEPTH = 256;
  localparam int HELD_W     = 8;
  localparam int ENTRY_W    = 32;

  // PARTITION FLOW CONTROL
  localparam int LOOKUP_CREDITS = 7;   // the 6-cycle loop of column 3, and one release
  localparam int WAKE_CREDITS   = 4;

  // SCAN
  localparam int BANK_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS  = 41;
  localparam int SCAN_CHAINS      = NUM_BANKS * BANK_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // HASH
  // The low five bits of x and y map one to one onto the index, so an aligned
  // 32 x 32 patch fills every (bank, set) pair once.
  function automatic logic [INDEX_W-1:0] pixel_index(input logic [KEY_W-1:0] key,
                                                     input logic [SEED_W-1:0] seed);
    logic [11:0] x;
    logic [11:0] y;
    logic [TAG_W-1:0] tag;
    x   = key[11:0];
    y   = key[23:12];
    tag = {y[11:5], x[11:5]};
    return {y[4:1], x[4:2], y[0], x[1], x[0]} ^ tag[9:0] ^ {6'b0, tag[13:10]} ^ seed;
  endfunction

  function automatic logic [TAG_W-1:0] pixel_tag(input logic [KEY_W-1:0] key);
    return {key[23:17], key[11:5]};
  endfunction

  // TOP LEVEL
  localparam int NUM_COLUMNS          = NUM_BANKS / 2;   // column k holds banks 2k and 2k+1
  localparam int LANE_W               = 2;
  localparam int WARP_COUNT_W         = 6;               // 0 to 32 lanes

endpackage
