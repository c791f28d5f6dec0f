// Rowanberry-MLSE shared parameters
package mlse_pkg;

  // look-ahead depth, 4 to 8
  localparam int LOOKAHEAD = 4;

  localparam int SYMBOLS = 96;
  localparam int SYMBOL_BITS = 7;
  localparam int TILES = 16;
  localparam int TILE_SYMBOLS = 6;
  localparam int WARMUP = 4;
  localparam int REF_BITS = 128;
  localparam int TXB_BITS = 392;
  localparam int SCAN_CHAINS = 36;

endpackage
