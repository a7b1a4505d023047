// Shared sizes and fixed unit latencies of the decoder.
package tdec_pkg;

  // FRAME AND CODE
  localparam int SYMBOLS = 1260;           // PPM symbols per frame
  localparam int STEPS = 2520;             // outer trellis steps per frame
  localparam int INFO_BITS = 2518;         // decoded bits per frame
  localparam int WINDOW = 64;              // steps per window
  localparam int OUT_WORDS = 79;           // outbound words per frame

  // METRIC AND LLR WIDTHS
  localparam int LLR_W = 6;
  localparam int INNER_METRIC_W = 10;
  localparam int OUTER_METRIC_W = 9;
  localparam int KNOWN_STATE_OFFSET = 128; // other states start at minus this

  // FIXED LATENCIES, input cycle to output cycle
  localparam int FB_READ_LAT = 4;          // decoder frame-buffer read request to data
  localparam int INNER_FWD_LAT = 6;        // fwd_valid to ws_valid
  localparam int INNER_BWD_LAT = 12;       // bwd_valid to ext_valid
  localparam int OUTER_FWD_LAT = 3;
  localparam int OUTER_BWD_LAT = 8;

endpackage
