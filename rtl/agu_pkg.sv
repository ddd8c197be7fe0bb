package agu_pkg;

  localparam int LANES = 4;
  localparam int TILES = 8;
  localparam int WAVE = TILES * LANES;

  localparam int ADDR_W = 48;
  localparam int LINE_W = 41;
  localparam int BYTE_W = 7;

  localparam int TILE_CHAINS = 4;
  localparam int TOP_CHAINS = 5;

endpackage
