// Sizes shared by the Villach-RDC units.
package rdc_pkg;

  localparam int REPLAY_WIDTH = 7;             // samples per replay beat
  localparam int FIELD_BEATS = 16;
  localparam int FIELD_LEN = FIELD_BEATS * REPLAY_WIDTH;
  localparam int FIELD_BYTES = FIELD_LEN / 8;
  localparam int BANKS = 16;
  localparam int SCAN_CHAINS = 16;
  localparam int GAP_MAX = 8192;
  localparam int OVERRUN_GUARD = 16;

  typedef logic [23:0] sample_index_t;
  typedef logic [21:0] word_index_t;

endpackage
