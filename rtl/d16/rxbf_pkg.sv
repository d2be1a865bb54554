// Shared sizes and constants of the receive beamformer.
package rxbf_pkg;

  // DELAY LINE
  localparam int LINE_DEPTH = 16;              // samples per line, 12 to 24, multiple of 4
  localparam int BANK_DEPTH = LINE_DEPTH / 4;
  localparam int SLOT_BITS = $clog2(LINE_DEPTH);

  // ARRAY
  localparam int TILES = 16;
  localparam int TILE_ELEMENTS = 16;
  localparam int SAMPLE_BITS = 10;

  // TRACKER
  localparam int TRACK_BITS = 24;              // M, A0, A1
  localparam int DELAY_BITS = 14;              // T, 1/32 sample
  localparam int SEED_BITS = 3 * TRACK_BITS + DELAY_BITS;
  localparam int SEED_BYTES = 11;

  // TILE LATENCIES
  localparam int TILE_READ_LATENCY = 35;       // registered seq_frame to the last delay-line read
  localparam int TILE_OUTPUT_LATENCY = 41;     // seq_frame to the beam-0 word, both at the tile pins

  // OUTPUT
  localparam int SUM_BITS = 16;

endpackage
