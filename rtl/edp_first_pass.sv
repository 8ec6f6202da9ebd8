// First pass: return lists, pair choice and shot-buffer writes
//
// Each shot takes the pair that the last analysed shot did not use, checked
// with the CFAR word that carries c_first. A pair stays held from that word
// until the second pass releases it, and a shot that finds its pair held is
// skipped without writes or list. Words of an analysed shot are written to
// the pair's buffers at the edge after the CFAR output, and the tracker's
// entries reach the pair's list bank two edges later, together with
// bank_ready on the shot's last word.
module edp_first_pass
  import edp_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 clear,

  // Settings per mode
  input  logic [1:0][15:0]                     split_delta,
  input  logic                                 mode_in_effect,
  input  logic                                 window_enable,

  // CFAR stream
  input  logic                                 c_valid,
  input  logic                                 c_first,
  input  logic [7:0]                           c_index,
  input  logic                                 c_mode,
  input  logic [4:0]                           c_channel,
  input  logic [7:0]                           c_number,
  input  logic [LANES-1:0][FILTER_BITS-1:0]    c_y,
  input  logic [LANES-1:0][BUFFER_BITS-1:0]    c_y16,
  input  logic [LANES*SAMPLE_BITS-1:0]         c_sample,
  input  logic [LANES-1:0]                     c_overrange,
  input  logic [LANES-1:0]                     c_detect,

  // Shot-buffer write port
  output logic                                 buffer_write,
  output logic                                 buffer_pair,
  output logic [7:0]                           buffer_address,
  output logic [47:0]                          buffer_raw_word,
  output logic [63:0]                          buffer_filter_word,

  // Shot events
  output logic                                 shot_skipped,
  output logic                                 shot_overflow,
  output logic                                 first_pass_idle,

  // Banks to the second pass
  input  logic [1:0]                           pair_release,
  output logic [1:0]                           bank_ready,
  output logic [1:0][3:0]                      bank_count,
  output logic [1:0]                           bank_more,
  output logic [1:0]                           bank_mode,
  output logic [1:0]                           bank_window,
  output logic [1:0][4:0]                      bank_channel,
  output logic [1:0][7:0]                      bank_number,
  output logic [1:0][8:0]                      bank_length,
  input  logic                                 list_bank,
  input  logic [2:0]                           list_index,
  output logic [9:0]                           list_start,
  output logic [9:0]                           list_end,
  output logic [9:0]                           list_peak_first,
  output logic [9:0]                           list_peak_last,
  output logic [FILTER_BITS-1:0]               list_peak,
  output logic                                 list_overrange
);

  // At most three returns close in one word, shot end included
  localparam int ENTRIES = 3;

  logic                                  last_pair;
  logic [1:0]                            pair_held;
  logic                                  shot_analysed;
  logic                                  next_pair;
  logic                                  take;
  logic                                  skip;
  logic                                  word_analysed;
  logic                                  word_pair;
  logic [47:0]                           raw_word;

  logic                                  word_valid;
  logic                                  word_shot_analysed;
  logic                                  word_shot_pair;
  logic                                  word_mode;
  logic [4:0]                            word_channel;
  logic [7:0]                            word_number;
  logic                                  entry_shot_analysed;
  logic                                  entry_shot_pair;
  logic                                  entry_mode;
  logic [4:0]                            entry_channel;
  logic [7:0]                            entry_number;

  logic                                  entry_valid;
  logic                                  entry_first;
  logic                                  entry_last;
  logic [7:0]                            entry_index;
  logic [1:0]                            entry_count;
  logic [ENTRIES-1:0][9:0]               entry_start;
  logic [ENTRIES-1:0][9:0]               entry_end;
  logic [ENTRIES-1:0][9:0]               entry_peak_first;
  logic [ENTRIES-1:0][9:0]               entry_peak_last;
  logic [ENTRIES-1:0][FILTER_BITS-1:0]   entry_peak;
  logic [ENTRIES-1:0]                    entry_overrange;
  logic                                  entry_write;
  logic                                  listed;

  // Pair choice at the shot's first word
  assign next_pair = ~last_pair;
  assign take = c_valid & c_first & ~pair_held[next_pair];
  assign skip = c_valid & c_first & pair_held[next_pair];
  assign word_analysed = c_valid & (c_first ? ~pair_held[next_pair] : shot_analysed);
  assign word_pair = c_first ? next_pair : last_pair;

  // Overrange span over the filter's taps
  // A return's overrange flag takes every raw sample that its filter outputs
  // take in, so a clip shorter than the filter delay still marks it. Words
  // of the previous shot never count.
  logic [4*LANES-1:0]                    overrange_history;
  logic [4*LANES-1:0]                    overrange_earlier;
  logic [5*LANES-1:0]                    overrange_samples;
  logic [LANES-1:0]                      overrange_span;

  assign overrange_earlier = c_first ? '0 : overrange_history;
  assign overrange_samples = {c_overrange, overrange_earlier};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      overrange_span[lane] = |overrange_samples[4 * LANES + lane -: TAPS];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrange_history <= '0;
    end
    else if (clear) begin
      overrange_history <= '0;
    end
    else if (c_valid) begin
      overrange_history <= overrange_samples[5*LANES-1:LANES];
    end
  end

  // Split delta of the mode in effect
  // A mode switch waits until no word of a shot is left in the pipeline, so
  // the mode in effect equals the shot mode of every word that reaches the
  // tracker. Selecting it a cycle ahead keeps the mode mux out of the
  // tracker's compare stage.
  logic [15:0]                           split_delta_shot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_delta_shot <= '0;
    end
    else begin
      split_delta_shot <= split_delta[mode_in_effect];
    end
  end

  // Raw word: detection bits on top, lane j {overrange, sample} at 11j
  always_comb begin
    raw_word[47:44] = c_detect;
    for (int lane = 0; lane < LANES; lane++) begin
      raw_word[11 * lane +: 11] = {c_overrange[lane], c_sample[SAMPLE_BITS * lane +: SAMPLE_BITS]};
    end
  end

  assign entry_write = entry_valid & entry_shot_analysed;
  assign listed = entry_write & entry_last;

  // Pair state: held from the take until the release, ready once listed.
  // A release clears the pair at the end of its cycle, so a shot checked in
  // that same cycle still finds the pair held and is skipped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pair <= 1'b1;
      pair_held <= '0;
      bank_ready <= '0;
      shot_analysed <= 1'b0;
      shot_skipped <= 1'b0;
    end
    else if (clear) begin
      last_pair <= 1'b1;
      pair_held <= '0;
      bank_ready <= '0;
      shot_analysed <= 1'b0;
      shot_skipped <= 1'b0;
    end
    else begin
      shot_skipped <= skip;
      if (c_valid & c_first) begin
        shot_analysed <= take;
      end
      if (take) begin
        last_pair <= next_pair;
      end
      for (int pair = 0; pair < 2; pair++) begin
        if (take & (next_pair == pair[0])) begin
          pair_held[pair] <= 1'b1;
        end
        else if (pair_release[pair]) begin
          pair_held[pair] <= 1'b0;
        end
        if (pair_release[pair]) begin
          bank_ready[pair] <= 1'b0;
        end
        else if (listed & (entry_shot_pair == pair[0])) begin
          bank_ready[pair] <= 1'b1;
        end
      end
    end
  end

  // Buffer write port, straight from the CFAR registers to the macro pins
  assign buffer_write = word_analysed;
  assign buffer_pair = word_pair;
  assign buffer_address = c_index;
  assign buffer_raw_word = raw_word;
  assign buffer_filter_word = c_y16;

  // Shot tag along the tracker's two stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_shot_analysed <= 1'b0;
      word_shot_pair <= 1'b0;
      word_mode <= 1'b0;
      word_channel <= '0;
      word_number <= '0;
      entry_shot_analysed <= 1'b0;
      entry_shot_pair <= 1'b0;
      entry_mode <= 1'b0;
      entry_channel <= '0;
      entry_number <= '0;
    end
    else begin
      word_valid <= c_valid & ~clear;
      word_shot_analysed <= word_analysed & ~clear;
      word_shot_pair <= word_pair;
      word_mode <= c_mode;
      word_channel <= c_channel;
      word_number <= c_number;
      entry_shot_analysed <= word_shot_analysed & ~clear;
      entry_shot_pair <= word_shot_pair;
      entry_mode <= word_mode;
      entry_channel <= word_channel;
      entry_number <= word_number;
    end
  end

  // Nothing of a shot from the CFAR output to the list
  assign first_pass_idle = ~c_valid & ~word_valid & ~entry_valid;

  edp_return_tracker #(
    .ENTRIES          (ENTRIES)
  ) u_return_tracker (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .c_valid          (c_valid),
    .c_first          (c_first),
    .c_index          (c_index),
    .c_y              (c_y),
    .c_detect         (c_detect),
    .c_overrange      (overrange_span),
    .split_delta      (split_delta_shot),
    .entry_valid      (entry_valid),
    .entry_first      (entry_first),
    .entry_last       (entry_last),
    .entry_index      (entry_index),
    .entry_count      (entry_count),
    .entry_start      (entry_start),
    .entry_end        (entry_end),
    .entry_peak_first (entry_peak_first),
    .entry_peak_last  (entry_peak_last),
    .entry_peak       (entry_peak),
    .entry_overrange  (entry_overrange)
  );

  edp_return_list #(
    .ENTRIES          (ENTRIES)
  ) u_return_list (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .entry_write      (entry_write),
    .entry_bank       (entry_shot_pair),
    .entry_first      (entry_first),
    .entry_last       (entry_last),
    .entry_index      (entry_index),
    .entry_count      (entry_count),
    .entry_start      (entry_start),
    .entry_end        (entry_end),
    .entry_peak_first (entry_peak_first),
    .entry_peak_last  (entry_peak_last),
    .entry_peak       (entry_peak),
    .entry_overrange  (entry_overrange),
    .entry_mode       (entry_mode),
    .entry_window     (window_enable),
    .entry_channel    (entry_channel),
    .entry_number     (entry_number),
    .bank_count       (bank_count),
    .bank_more        (bank_more),
    .bank_mode        (bank_mode),
    .bank_window      (bank_window),
    .bank_channel     (bank_channel),
    .bank_number      (bank_number),
    .bank_length      (bank_length),
    .shot_overflow    (shot_overflow),
    .list_bank        (list_bank),
    .list_index       (list_index),
    .list_start       (list_start),
    .list_end         (list_end),
    .list_peak_first  (list_peak_first),
    .list_peak_last   (list_peak_last),
    .list_peak        (list_peak),
    .list_overrange   (list_overrange)
  );

endmodule
