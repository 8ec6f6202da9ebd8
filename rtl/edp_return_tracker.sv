// Return tracker of the first pass
//
// Runs the return state machine of the first pass over the four lanes of a
// word in one cycle. The state is kept as the state before the last word,
// which lanes of that word took over the peak, valley and start, and that
// word's samples. The stage ahead compares each new sample with the word's
// other samples, the last word's samples and the state before it, so the lane
// walk only picks one-bit results by small sources, with no magnitude compare
// or value mux on it. At most three returns close in one word, shot end
// included, and their fields are resolved a cycle later.
module edp_return_tracker
  import edp_pkg::*;
#(
  parameter int ENTRIES = 3
)
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 clear,

  // CFAR stream and the shot mode's split delta
  input  logic                                 c_valid,
  input  logic                                 c_first,
  input  logic [7:0]                           c_index,
  input  logic [LANES-1:0][FILTER_BITS-1:0]    c_y,
  input  logic [LANES-1:0]                     c_detect,
  input  logic [LANES-1:0]                     c_overrange,
  input  logic [15:0]                          split_delta,

  // Returns closed by the word, in order
  output logic                                 entry_valid,
  output logic                                 entry_first,
  output logic                                 entry_last,
  output logic [7:0]                           entry_index,
  output logic [1:0]                           entry_count,
  output logic [ENTRIES-1:0][9:0]              entry_start,
  output logic [ENTRIES-1:0][9:0]              entry_end,
  output logic [ENTRIES-1:0][9:0]              entry_peak_first,
  output logic [ENTRIES-1:0][9:0]              entry_peak_last,
  output logic [ENTRIES-1:0][FILTER_BITS-1:0]  entry_peak,
  output logic [ENTRIES-1:0]                   entry_overrange
);

  localparam int WIDE_BITS = FILTER_BITS + 2;

  // Closing positions: lanes 0 to 3 and the shot end after lane 3
  localparam int POSITIONS = LANES + 1;

  // Sources: bit 0 the base register, bit 1 + j lane j of the held word
  localparam int SOURCES = LANES + 1;

  // Start sources: bit 0 base start, bit 1 base valley index + 1, bit 2 + j lane j
  localparam int START_SOURCES = LANES + 2;

  // End sources: bit 0 base valley index, bit 1 + j lane j, bit 5 the sample before the word
  localparam int END_SOURCES = LANES + 2;

  logic                                    word_valid;
  logic                                    word_first;
  logic [7:0]                              word_index;
  logic [LANES-1:0][FILTER_BITS-1:0]       word_y;
  logic [LANES-1:0][WIDE_BITS-1:0]         word_low;
  logic [LANES-1:0][WIDE_BITS-1:0]         word_high;
  logic [LANES-1:0]                        word_detect;
  logic [LANES-1:0]                        word_overrange;
  logic [LANES-1:0][LANES-1:0]             word_higher;
  logic [LANES-1:0][LANES-1:0]             word_equal;
  logic [LANES-1:0][LANES-1:0]             word_lower;
  logic [LANES-1:0][LANES-1:0]             word_drop;
  logic [LANES-1:0][LANES-1:0]             word_rise;
  logic [LANES-1:0][LANES-1:0]             word_cross_higher;
  logic [LANES-1:0][LANES-1:0]             word_cross_equal;
  logic [LANES-1:0][LANES-1:0]             word_cross_lower;
  logic [LANES-1:0][LANES-1:0]             word_cross_drop;
  logic [LANES-1:0][LANES-1:0]             word_cross_rise;
  logic [LANES-1:0]                        word_state_higher;
  logic [LANES-1:0]                        word_state_equal;
  logic [LANES-1:0]                        word_state_drop;
  logic [LANES-1:0]                        word_state_lower;
  logic [LANES-1:0]                        word_state_rise;

  logic [LANES-1:0][WIDE_BITS-1:0]         low;
  logic [LANES-1:0][WIDE_BITS-1:0]         high;
  logic [WIDE_BITS-1:0]                    peak_low;
  logic [WIDE_BITS-1:0]                    valley_high;
  logic [LANES-1:0][LANES-1:0]             higher;
  logic [LANES-1:0][LANES-1:0]             equal;
  logic [LANES-1:0][LANES-1:0]             lower;
  logic [LANES-1:0][LANES-1:0]             drop;
  logic [LANES-1:0][LANES-1:0]             rise;
  logic [LANES-1:0][LANES-1:0]             cross_higher;
  logic [LANES-1:0][LANES-1:0]             cross_equal;
  logic [LANES-1:0][LANES-1:0]             cross_lower;
  logic [LANES-1:0][LANES-1:0]             cross_drop;
  logic [LANES-1:0][LANES-1:0]             cross_rise;
  logic [LANES-1:0]                        state_higher;
  logic [LANES-1:0]                        state_equal;
  logic [LANES-1:0]                        state_drop;
  logic [LANES-1:0]                        state_lower;
  logic [LANES-1:0]                        state_rise;

  // State before the held word, the held word, and what its lanes changed
  logic                                    state_open;
  logic                                    state_falling;
  logic                                    state_overrange;
  logic [9:0]                              base_start;
  logic [FILTER_BITS-1:0]                  base_peak;
  logic [9:0]                              base_peak_first;
  logic [9:0]                              base_peak_last;
  logic [FILTER_BITS-1:0]                  base_valley;
  logic [9:0]                              base_valley_index;
  logic [LANES-1:0][FILTER_BITS-1:0]       held_y;
  logic [7:0]                              held_index;
  logic [SOURCES-1:0]                      peak_source;
  logic [SOURCES-1:0]                      last_source;
  logic [SOURCES-1:0]                      valley_source;
  logic [START_SOURCES-1:0]                start_source;

  logic [9:0]                              after_valley;
  logic [9:0]                              word_before;
  logic [9:0]                              current_start;
  logic [FILTER_BITS-1:0]                  current_peak;
  logic [9:0]                              current_peak_first;
  logic [9:0]                              current_peak_last;
  logic [FILTER_BITS-1:0]                  current_valley;
  logic [9:0]                              current_valley_index;

  logic [LANES-1:0][SOURCES-1:0]           higher_row;
  logic [LANES-1:0][SOURCES-1:0]           equal_row;
  logic [LANES-1:0][SOURCES-1:0]           drop_row;
  logic [LANES-1:0][SOURCES-1:0]           lower_row;
  logic [LANES-1:0][SOURCES-1:0]           rise_row;
  logic                                    word_last;

  logic                                    open_now;
  logic                                    falling_now;
  logic                                    overrange_now;
  logic [SOURCES-1:0]                      peak_now;
  logic [SOURCES-1:0]                      last_now;
  logic [SOURCES-1:0]                      valley_now;
  logic [START_SOURCES-1:0]                start_now;
  logic                                    above;
  logic                                    level;
  logic                                    falls;
  logic                                    below;
  logic                                    rises;

  logic [POSITIONS-1:0]                    close;
  logic [POSITIONS-1:0][START_SOURCES-1:0] close_start;
  logic [POSITIONS-1:0][END_SOURCES-1:0]   close_end;
  logic [POSITIONS-1:0][SOURCES-1:0]       close_peak;
  logic [POSITIONS-1:0][SOURCES-1:0]       close_last;
  logic [POSITIONS-1:0]                    close_overrange;
  logic [POSITIONS*ENTRIES-1:0]            close_entry;
  logic [1:0]                              closes;

  logic [POSITIONS-1:0]                    closed;
  logic [POSITIONS-1:0][START_SOURCES-1:0] closed_start;
  logic [POSITIONS-1:0][END_SOURCES-1:0]   closed_end;
  logic [POSITIONS-1:0][SOURCES-1:0]       closed_peak;
  logic [POSITIONS-1:0][SOURCES-1:0]       closed_last;
  logic [POSITIONS-1:0]                    closed_overrange;

  logic [ENTRIES-1:0][START_SOURCES-1:0]   entry_start_source;
  logic [ENTRIES-1:0][END_SOURCES-1:0]     entry_end_source;
  logic [ENTRIES-1:0][SOURCES-1:0]         entry_peak_source;
  logic [ENTRIES-1:0][SOURCES-1:0]         entry_last_source;

  // One-hot selects over a base register and the held word's lanes
  function automatic logic [9:0] pick_index(
    input logic [SOURCES-1:0] source,
    input logic [9:0]         base,
    input logic [7:0]         index
  );
    logic [9:0] result;
    result = {10{source[0]}} & base;
    for (int lane = 0; lane < LANES; lane++) begin
      result = result | ({10{source[lane + 1]}} & {index, lane[1:0]});
    end
    return result;
  endfunction

  function automatic logic [FILTER_BITS-1:0] pick_value(
    input logic [SOURCES-1:0]                  source,
    input logic [FILTER_BITS-1:0]              base,
    input logic [LANES-1:0][FILTER_BITS-1:0]   lanes
  );
    logic [FILTER_BITS-1:0] result;
    result = {FILTER_BITS{source[0]}} & base;
    for (int lane = 0; lane < LANES; lane++) begin
      result = result | ({FILTER_BITS{source[lane + 1]}} & lanes[lane]);
    end
    return result;
  endfunction

  function automatic logic [9:0] pick_start(
    input logic [START_SOURCES-1:0] source,
    input logic [9:0]               base,
    input logic [9:0]               after_base_valley,
    input logic [7:0]               index
  );
    logic [9:0] result;
    result = ({10{source[0]}} & base) | ({10{source[1]}} & after_base_valley);
    for (int lane = 0; lane < LANES; lane++) begin
      result = result | ({10{source[lane + 2]}} & {index, lane[1:0]});
    end
    return result;
  endfunction

  function automatic logic [9:0] pick_end(
    input logic [END_SOURCES-1:0] source,
    input logic [9:0]             base_valley_position,
    input logic [9:0]             sample_before,
    input logic [7:0]             index
  );
    logic [9:0] result;
    result = ({10{source[0]}} & base_valley_position) | ({10{source[LANES + 1]}} & sample_before);
    for (int lane = 0; lane < LANES; lane++) begin
      result = result | ({10{source[lane + 1]}} & {index, lane[1:0]});
    end
    return result;
  endfunction

  function automatic logic pick_bit(
    input logic [SOURCES-1:0] source,
    input logic               base,
    input logic [LANES-1:0]   lanes
  );
    return (source & {lanes, base}) != '0;
  endfunction

  // Comparisons one stage ahead: within the word, against the last word's
  // samples, and against the state before the last word. v - y > D is taken
  // as y <= v - D - 1, and y - v > D as y >= v + D + 1, so that every bit is
  // a single magnitude compare; the word's own v - D - 1 and v + D + 1 are
  // kept for the next word.
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      low[j] = WIDE_BITS'($signed(c_y[j])) - WIDE_BITS'(split_delta) - WIDE_BITS'(1);
      high[j] = WIDE_BITS'($signed(c_y[j])) + WIDE_BITS'(split_delta) + WIDE_BITS'(1);
    end
    peak_low = WIDE_BITS'($signed(current_peak)) - WIDE_BITS'(split_delta) - WIDE_BITS'(1);
    valley_high = WIDE_BITS'($signed(current_valley)) + WIDE_BITS'(split_delta) + WIDE_BITS'(1);
  end

  for (genvar i = 0; i < LANES; i++) begin : g_compare
    for (genvar j = 0; j < LANES; j++) begin : g_cross
      assign cross_higher[i][j] = $signed(c_y[i]) > $signed(word_y[j]);
      assign cross_equal[i][j] = c_y[i] == word_y[j];
      assign cross_lower[i][j] = ~cross_higher[i][j] & ~cross_equal[i][j];
      assign cross_drop[i][j] = $signed(WIDE_BITS'($signed(c_y[i]))) <= $signed(word_low[j]);
      assign cross_rise[i][j] = $signed(WIDE_BITS'($signed(c_y[i]))) >= $signed(word_high[j]);
    end

    assign state_higher[i] = $signed(c_y[i]) > $signed(current_peak);
    assign state_equal[i] = c_y[i] == current_peak;
    assign state_drop[i] = $signed(WIDE_BITS'($signed(c_y[i]))) <= $signed(peak_low);
    assign state_lower[i] = $signed(c_y[i]) < $signed(current_valley);
    assign state_rise[i] = $signed(WIDE_BITS'($signed(c_y[i]))) >= $signed(valley_high);

    for (genvar j = 0; j < LANES; j++) begin : g_within
      if (j < i) begin : g_earlier
        assign higher[i][j] = $signed(c_y[i]) > $signed(c_y[j]);
        assign equal[i][j] = c_y[i] == c_y[j];
        assign lower[i][j] = ~higher[i][j] & ~equal[i][j];
        assign drop[i][j] = $signed(WIDE_BITS'($signed(c_y[i]))) <= $signed(low[j]);
        assign rise[i][j] = $signed(WIDE_BITS'($signed(c_y[i]))) >= $signed(high[j]);
      end
      else begin : g_later
        assign higher[i][j] = 1'b0;
        assign equal[i][j] = 1'b0;
        assign lower[i][j] = 1'b0;
        assign drop[i][j] = 1'b0;
        assign rise[i][j] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_index <= '0;
      word_y <= '0;
      word_low <= '0;
      word_high <= '0;
      word_detect <= '0;
      word_overrange <= '0;
      word_higher <= '0;
      word_equal <= '0;
      word_lower <= '0;
      word_drop <= '0;
      word_rise <= '0;
      word_cross_higher <= '0;
      word_cross_equal <= '0;
      word_cross_lower <= '0;
      word_cross_drop <= '0;
      word_cross_rise <= '0;
      word_state_higher <= '0;
      word_state_equal <= '0;
      word_state_drop <= '0;
      word_state_lower <= '0;
      word_state_rise <= '0;
    end
    else begin
      word_valid <= c_valid & ~clear;
      word_first <= c_first;
      word_index <= c_index;
      word_y <= c_y;
      word_low <= low;
      word_high <= high;
      word_detect <= c_detect;
      word_overrange <= c_overrange;
      word_higher <= higher;
      word_equal <= equal;
      word_lower <= lower;
      word_drop <= drop;
      word_rise <= rise;
      word_cross_higher <= cross_higher;
      word_cross_equal <= cross_equal;
      word_cross_lower <= cross_lower;
      word_cross_drop <= cross_drop;
      word_cross_rise <= cross_rise;
      word_state_higher <= state_higher;
      word_state_equal <= state_equal;
      word_state_drop <= state_drop;
      word_state_lower <= state_lower;
      word_state_rise <= state_rise;
    end
  end

  // State at the start of the word, resolved from registers
  assign after_valley = base_valley_index + 10'd1;
  assign current_start = pick_start(start_source, base_start, after_valley, held_index);
  assign current_peak = pick_value(peak_source, base_peak, held_y);
  assign current_peak_first = pick_index(peak_source, base_peak_first, held_index);
  assign current_peak_last = pick_index(last_source, base_peak_last, held_index);
  assign current_valley = pick_value(valley_source, base_valley, held_y);
  assign current_valley_index = pick_index(valley_source, base_valley_index, held_index);

  // Lane against the current peak and valley: the register's bit picked by
  // what the last word changed, beside the word's own results
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      higher_row[i] = {word_higher[i], pick_bit(peak_source, word_state_higher[i], word_cross_higher[i])};
      equal_row[i] = {word_equal[i], pick_bit(peak_source, word_state_equal[i], word_cross_equal[i])};
      drop_row[i] = {word_drop[i], pick_bit(peak_source, word_state_drop[i], word_cross_drop[i])};
      lower_row[i] = {word_lower[i], pick_bit(valley_source, word_state_lower[i], word_cross_lower[i])};
      rise_row[i] = {word_rise[i], pick_bit(valley_source, word_state_rise[i], word_cross_rise[i])};
    end
  end

  // The shot ends after index 255, before a new first word, or when valid falls
  assign word_last = word_valid & ((word_index == 8'd255) | c_first | ~c_valid);

  // Lane walk
  always_comb begin
    open_now = state_open & word_valid & ~word_first;
    falling_now = state_falling;
    overrange_now = state_overrange;
    peak_now = SOURCES'(1);
    last_now = SOURCES'(1);
    valley_now = SOURCES'(1);
    start_now = START_SOURCES'(1);

    for (int i = 0; i < LANES; i++) begin
      above = |(peak_now & higher_row[i]);
      level = |(peak_now & equal_row[i]);
      falls = |(peak_now & drop_row[i]);
      below = |(valley_now & lower_row[i]);
      rises = |(valley_now & rise_row[i]);

      // Return open on entry to the lane
      close[i] = 1'b0;
      close_start[i] = start_now;
      close_peak[i] = peak_now;
      close_last[i] = last_now;
      close_overrange[i] = overrange_now;
      if (word_detect[i]) begin
        close_end[i] = {1'b0, valley_now};
      end
      else if (i == 0) begin
        close_end[i] = END_SOURCES'(1) << (LANES + 1);
      end
      else begin
        close_end[i] = END_SOURCES'(1) << i;
      end

      if (!(word_detect[i] & word_valid)) begin
        close[i] = open_now;
        open_now = 1'b0;
      end
      else if (!open_now) begin
        open_now = 1'b1;
        falling_now = 1'b0;
        overrange_now = word_overrange[i];
        start_now = START_SOURCES'(1) << (i + 2);
        peak_now = SOURCES'(1) << (i + 1);
        last_now = SOURCES'(1) << (i + 1);
      end
      else if (!falling_now) begin
        if (above) begin
          peak_now = SOURCES'(1) << (i + 1);
          last_now = SOURCES'(1) << (i + 1);
        end
        else if (level) begin
          last_now = SOURCES'(1) << (i + 1);
        end
        else if (falls) begin
          falling_now = 1'b1;
          valley_now = SOURCES'(1) << (i + 1);
        end
        overrange_now = overrange_now | word_overrange[i];
      end
      else if (below) begin
        valley_now = SOURCES'(1) << (i + 1);
        overrange_now = overrange_now | word_overrange[i];
      end
      else if (rises) begin
        close[i] = 1'b1;
        falling_now = 1'b0;
        overrange_now = word_overrange[i];
        start_now = {valley_now[LANES-1:1], 1'b0, valley_now[0], 1'b0};
        peak_now = SOURCES'(1) << (i + 1);
        last_now = SOURCES'(1) << (i + 1);
      end
      else begin
        overrange_now = overrange_now | word_overrange[i];
      end
    end

    // Shot end after lane 3
    close[LANES] = open_now & word_last;
    close_start[LANES] = start_now;
    close_end[LANES] = END_SOURCES'(1) << LANES;
    close_peak[LANES] = peak_now;
    close_last[LANES] = last_now;
    close_overrange[LANES] = overrange_now;
  end

  // Tracking state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_open <= 1'b0;
      state_falling <= 1'b0;
      state_overrange <= 1'b0;
      base_start <= '0;
      base_peak <= '0;
      base_peak_first <= '0;
      base_peak_last <= '0;
      base_valley <= '0;
      base_valley_index <= '0;
      held_y <= '0;
      held_index <= '0;
      peak_source <= SOURCES'(1);
      last_source <= SOURCES'(1);
      valley_source <= SOURCES'(1);
      start_source <= START_SOURCES'(1);
    end
    else begin
      state_open <= open_now & ~word_last & ~clear;
      state_falling <= falling_now;
      state_overrange <= overrange_now;
      base_start <= current_start;
      base_peak <= current_peak;
      base_peak_first <= current_peak_first;
      base_peak_last <= current_peak_last;
      base_valley <= current_valley;
      base_valley_index <= current_valley_index;
      held_y <= word_y;
      held_index <= word_index;
      peak_source <= peak_now;
      last_source <= last_now;
      valley_source <= valley_now;
      start_source <= start_now;
    end
  end

  // Returns closed by the word, as sources by position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_first <= 1'b0;
      entry_last <= 1'b0;
      closed <= '0;
      closed_start <= '0;
      closed_end <= '0;
      closed_peak <= '0;
      closed_last <= '0;
      closed_overrange <= '0;
    end
    else begin
      entry_valid <= word_valid & ~clear;
      entry_first <= word_first;
      entry_last <= word_last;
      closed <= close;
      closed_start <= close_start;
      closed_end <= close_end;
      closed_peak <= close_peak;
      closed_last <= close_last;
      closed_overrange <= close_overrange;
    end
  end

  // Closed returns packed in order
  always_comb begin
    closes = 2'd0;
    for (int position = 0; position < POSITIONS; position++) begin
      for (int k = 0; k < ENTRIES; k++) begin
        close_entry[position*ENTRIES + k] = closed[position] & (closes == 2'(k));
      end
      closes = closes + 2'(closed[position]);
    end
    entry_count = closes;
    for (int k = 0; k < ENTRIES; k++) begin
      entry_start_source[k] = '0;
      entry_end_source[k] = '0;
      entry_peak_source[k] = '0;
      entry_last_source[k] = '0;
      entry_overrange[k] = 1'b0;
      for (int position = 0; position < POSITIONS; position++) begin
        entry_start_source[k] = entry_start_source[k] | ({START_SOURCES{close_entry[position*ENTRIES + k]}} & closed_start[position]);
        entry_end_source[k] = entry_end_source[k] | ({END_SOURCES{close_entry[position*ENTRIES + k]}} & closed_end[position]);
        entry_peak_source[k] = entry_peak_source[k] | ({SOURCES{close_entry[position*ENTRIES + k]}} & closed_peak[position]);
        entry_last_source[k] = entry_last_source[k] | ({SOURCES{close_entry[position*ENTRIES + k]}} & closed_last[position]);
        entry_overrange[k] = entry_overrange[k] | (close_entry[position*ENTRIES + k] & closed_overrange[position]);
      end
    end
  end

  // Entry fields from the base registers and the held word
  assign entry_index = held_index;
  assign word_before = {held_index, 2'b00} - 10'd1;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      entry_start[k] = pick_start(entry_start_source[k], base_start, after_valley, held_index);
      entry_end[k] = pick_end(entry_end_source[k], base_valley_index, word_before, held_index);
      entry_peak_first[k] = pick_index(entry_peak_source[k], base_peak_first, held_index);
      entry_peak_last[k] = pick_index(entry_last_source[k], base_peak_last, held_index);
      entry_peak[k] = pick_value(entry_peak_source[k], base_peak, held_y);
    end
  end

endmodule
