// Wetzlar-HIST shared constants

package wetzlar_pkg;

  localparam int CHANNELS = 8;
  localparam int LANES = 4;
  localparam int REQUEST_LANES = 8;
  localparam int BIN_BITS = 10;
  localparam int CHAN_BITS = 3;
  localparam int ENTRY_BITS = CHAN_BITS + BIN_BITS;
  localparam int WORDS = 128;
  localparam int WORD_BITS = 7;
  localparam int RING_ENTRIES = 1024;
  localparam int RING_PTR_BITS = 11;
  localparam int WINDOW_BITS = 7;
  localparam int WINDOW_DEFAULT = 64;
  localparam int WINDOW_MIN = 2;
  localparam int WINDOW_MAX = 64;
  localparam int COUNT_BITS = 32;

endpackage
