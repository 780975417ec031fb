package cde_pkg;

  // pixel lanes of every head, 4 to 8
  localparam int PIXEL_LANES = 4;

  // monitor and tile geometry
  localparam int TILE_SIZE = 32;
  localparam int TILES_X_MAX = 80;
  localparam int TILES_Y_MAX = 50;
  localparam int TILE_BITS = 12;
  localparam int BEATS_PER_TILE = 128;

  // descriptors
  localparam int WINDOWS = 16;
  localparam int COORD_BITS = 12;
  localparam int RECT_BITS = 4 * COORD_BITS;

  // read and stream ports
  localparam int ADDR_BITS = 40;
  localparam int DATA_BITS = 256;
  localparam int MAX_BURST_BEATS = 4;
  localparam int EPOCH_BITS = 8;
  localparam int TUSER_BITS = 22;

  // tile-state table
  localparam int SIGNATURE_BITS = 32;
  localparam int STATE_BITS = 7;
  localparam int BANKS = 8;
  localparam int BANK_ROWS = 2048;
  localparam int HEADS = 4;

endpackage
