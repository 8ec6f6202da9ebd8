// Purcell-EDP shared sizes
package edp_pkg;

  // Template taps, set from the first synthesis (8 to 16 allowed)
  localparam int TAPS = 8;

  // Sample and filter widths
  localparam int SAMPLE_BITS = 10;
  localparam int LANES = 4;
  localparam int FILTER_BITS = 19;
  localparam int BUFFER_BITS = 16;

  // CFAR window and guard, samples
  localparam int WINDOW = 32;
  localparam int GUARD = 8;
  localparam int START_WORDS = (WINDOW + GUARD) / LANES;

  // Shots and returns
  localparam int SHOT_WORDS = 256;
  localparam int RETURNS = 8;
  localparam int WINDOW_BEATS = 8;

  // Mode encoding
  localparam logic MODE_HR = 1'b0;
  localparam logic MODE_LR = 1'b1;

endpackage
