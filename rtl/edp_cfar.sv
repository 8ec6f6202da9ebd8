// One-sided CFAR on the filter output, four cells a cycle. Lane 0 of word w sums words w-10 to w-3, so
// one adder moves the window sum by Y[w-2] - Y[w-10], a word-sum difference formed a cycle earlier;
// lane j adds the first j samples of word w-2 and drops those of word w-10. The threshold of a cell,
// ((mean * cfar_scale) >>> 4) + cfar_offset with mean = S >>> 5, is a shift-add carry-save tree at
// edge 8, resolved and compared at edge 9; the first START_WORDS words of a shot use start_threshold.
module edp_cfar
  import edp_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   clear,

  input  logic                                   f_valid,
  input  logic                                   f_first,
  input  logic [7:0]                             f_index,
  input  logic                                   f_mode,
  input  logic [4:0]                             f_channel,
  input  logic [7:0]                             f_number,
  input  logic [LANES-1:0][FILTER_BITS-1:0]      f_y,
  input  logic [LANES*SAMPLE_BITS-1:0]           f_sample,
  input  logic [LANES-1:0]                       f_overrange,

  input  logic [1:0][7:0]                        cfar_scale,
  input  logic [1:0][FILTER_BITS-1:0]            cfar_offset,
  input  logic [1:0][FILTER_BITS-1:0]            start_threshold,
  input  logic [1:0][1:0]                        buffer_shift,

  // c_* leave at edge 9, two cycles after f_*; c_detect is low on words with c_valid low
  output logic                                   c_valid,
  output logic                                   c_first,
  output logic [7:0]                             c_index,
  output logic                                   c_mode,
  output logic [4:0]                             c_channel,
  output logic [7:0]                             c_number,
  output logic [LANES-1:0][FILTER_BITS-1:0]      c_y,
  output logic [LANES-1:0][BUFFER_BITS-1:0]      c_y16,
  output logic [LANES*SAMPLE_BITS-1:0]           c_sample,
  output logic [LANES-1:0]                       c_overrange,
  output logic [LANES-1:0]                       c_detect
);

  localparam int WINDOW_WORDS = WINDOW / LANES;
  localparam int MEAN_SHIFT = $clog2(WINDOW);
  localparam int SUM_BITS = FILTER_BITS + MEAN_SHIFT;
  localparam int PREFIX_BITS = FILTER_BITS + 2;
  localparam int SCALE_BITS = 8;
  localparam int SCALE_SHIFT = 4;
  localparam int PRODUCT_BITS = FILTER_BITS + SCALE_BITS + 1;
  localparam int THRESHOLD_BITS = PRODUCT_BITS - SCALE_SHIFT;
  localparam int PRODUCT_ROWS = SCALE_BITS + 2;

  // Each scaled mean row and the offset row carry their sign bit inverted; this constant subtracts
  // the weight that the inversion adds to every one of them.
  localparam logic [PRODUCT_BITS-1:0] SIGN_CORRECTION =
      PRODUCT_BITS'(-(((1 << SCALE_BITS) - 1) << (FILTER_BITS - 1))
                    - (1 << (FILTER_BITS - 1 + SCALE_SHIFT)));

  // prefix[j] sums the first j+1 samples of the word at the input, prefix[LANES-1] being its word
  // sum; prefix_line[d] holds the prefixes of the word d+1 cycles before it
  logic [LANES-1:0][SUM_BITS-1:0]                   lane_y;
  logic [1:0][SUM_BITS-1:0]                         word_rows;
  logic [1:0][SUM_BITS-1:0]                         difference_rows;
  logic [1:0][SUM_BITS-1:0]                         third_rows;
  logic [LANES-1:0][PREFIX_BITS-1:0]                prefix;
  logic [WINDOW_WORDS:0][LANES-1:0][PREFIX_BITS-1:0] prefix_line;
  logic [SUM_BITS-1:0]                              leaving_word;
  logic [SUM_BITS-1:0]                              difference;
  logic [SUM_BITS-1:0]                              difference_q;
  logic                                             difference_first;
  logic [SUM_BITS-1:0]                              window_sum;
  logic [LANES-1:0][SUM_BITS-1:0]                   cell_sum;
  logic [LANES-1:0][SUM_BITS-1:0]                   cell_sum_q;
  logic [SCALE_BITS-1:0]                            scale_q;
  logic [FILTER_BITS-1:0]                           offset_q;
  logic [LANES-1:0][1:0][PRODUCT_BITS-1:0]          threshold_rows;
  logic [LANES-1:0][1:0][PRODUCT_BITS-1:0]          threshold_rows_q;

  logic                                             d_valid;
  logic                                             d_first;
  logic [7:0]                                       d_index;
  logic                                             d_mode;
  logic [4:0]                                       d_channel;
  logic [7:0]                                       d_number;
  logic                                             d_start;
  logic [FILTER_BITS-1:0]                           d_start_threshold;
  logic [1:0]                                       d_buffer_shift;
  logic [LANES-1:0][FILTER_BITS-1:0]                d_y;
  logic [LANES*SAMPLE_BITS-1:0]                     d_sample;
  logic [LANES-1:0]                                 d_overrange;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_y
    assign lane_y[lane] = SUM_BITS'($signed(f_y[lane]));
  end

  // Word prefix sums at edge 8
  assign prefix[0] = PREFIX_BITS'($signed(f_y[0]));
  assign prefix[1] = PREFIX_BITS'($signed(f_y[0])) + PREFIX_BITS'($signed(f_y[1]));

  edp_carry_save_tree #(
    .WIDTH    (SUM_BITS),
    .ROWS     (3),
    .OUT_ROWS (2)
  ) u_third_tree (
    .rows_in  (lane_y[2:0]),
    .rows_out (third_rows)
  );

  edp_carry_save_tree #(
    .WIDTH    (SUM_BITS),
    .ROWS     (4),
    .OUT_ROWS (2)
  ) u_word_tree (
    .rows_in  (lane_y),
    .rows_out (word_rows)
  );

  assign prefix[2] = PREFIX_BITS'(third_rows[0] + third_rows[1]);
  assign prefix[3] = PREFIX_BITS'(word_rows[0] + word_rows[1]);

  // Word-sum difference, Y[w-2] - Y[w-10], with the words before the shot start taken as zero
  assign leaving_word = (f_index >= 8'(WINDOW_WORDS))
                        ? SUM_BITS'($signed(prefix_line[WINDOW_WORDS-1][LANES-1]))
                        : '0;

  edp_carry_save_tree #(
    .WIDTH    (SUM_BITS),
    .ROWS     (4),
    .OUT_ROWS (2)
  ) u_difference_tree (
    .rows_in  ({word_rows[1], word_rows[0], ~leaving_word, SUM_BITS'(1)}),
    .rows_out (difference_rows)
  );

  assign difference = difference_rows[0] + difference_rows[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefix_line <= '0;
      difference_q <= '0;
      difference_first <= 1'b0;
    end else begin
      prefix_line <= {prefix_line[WINDOW_WORDS-1:0], prefix};
      difference_q <= difference;
      difference_first <= f_first;
    end
  end

  // Window sum loop; the shot's first word starts it again from zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_sum <= '0;
    end else begin
      window_sum <= (difference_first ? '0 : window_sum) + difference_q;
    end
  end

  // Cell sums: lane j adds the first j samples of word w-2 and drops those of word w-10
  assign cell_sum[0] = window_sum;

  for (genvar lane = 1; lane < LANES; lane++) begin : g_cell
    logic [1:0][SUM_BITS-1:0] cell_rows;

    edp_carry_save_tree #(
      .WIDTH    (SUM_BITS),
      .ROWS     (4),
      .OUT_ROWS (2)
    ) u_cell_tree (
      .rows_in  ({window_sum,
                  SUM_BITS'($signed(prefix_line[0][lane-1])),
                  ~SUM_BITS'($signed(prefix_line[WINDOW_WORDS][lane-1])),
                  SUM_BITS'(1)}),
      .rows_out (cell_rows)
    );

    assign cell_sum[lane] = cell_rows[0] + cell_rows[1];
  end

  // The scale and offset are taken with the cell sums from the mode of the word before, which is
  // the same shot for every word past the start words.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_sum_q <= '0;
      scale_q <= '0;
      offset_q <= '0;
    end else begin
      cell_sum_q <= cell_sum;
      scale_q <= cfar_scale[f_mode];
      offset_q <= cfar_offset[f_mode];
    end
  end

  // Threshold partial products at edge 8
  for (genvar lane = 0; lane < LANES; lane++) begin : g_threshold
    logic [FILTER_BITS-1:0] mean;
    logic [PRODUCT_ROWS-1:0][PRODUCT_BITS-1:0] rows;

    assign mean = cell_sum_q[lane][SUM_BITS-1:MEAN_SHIFT];

    for (genvar bit_index = 0; bit_index < SCALE_BITS; bit_index++) begin : g_row
      logic [FILTER_BITS-1:0] term;

      assign term = mean & {FILTER_BITS{scale_q[bit_index]}};
      assign rows[bit_index] = PRODUCT_BITS'({~term[FILTER_BITS-1], term[FILTER_BITS-2:0]}) << bit_index;
    end

    assign rows[SCALE_BITS] = PRODUCT_BITS'({~offset_q[FILTER_BITS-1], offset_q[FILTER_BITS-2:0]})
                              << SCALE_SHIFT;
    assign rows[SCALE_BITS+1] = SIGN_CORRECTION;

    edp_carry_save_tree #(
      .WIDTH    (PRODUCT_BITS),
      .ROWS     (PRODUCT_ROWS),
      .OUT_ROWS (2)
    ) u_product_tree (
      .rows_in  (rows),
      .rows_out (threshold_rows[lane])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_rows_q <= '0;
      d_y <= '0;
      d_sample <= '0;
      d_overrange <= '0;
    end else begin
      threshold_rows_q <= threshold_rows;
      d_y <= f_y;
      d_sample <= f_sample;
      d_overrange <= f_overrange;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_first <= 1'b0;
      d_index <= '0;
      d_mode <= MODE_HR;
      d_channel <= '0;
      d_number <= '0;
      d_start <= 1'b0;
      d_start_threshold <= '0;
      d_buffer_shift <= '0;
    end else if (clear) begin
      d_valid <= 1'b0;
      d_first <= 1'b0;
      d_index <= '0;
      d_mode <= MODE_HR;
      d_channel <= '0;
      d_number <= '0;
      d_start <= 1'b0;
      d_start_threshold <= '0;
      d_buffer_shift <= '0;
    end else begin
      d_valid <= f_valid;
      d_first <= f_first;
      d_index <= f_index;
      d_mode <= f_mode;
      d_channel <= f_channel;
      d_number <= f_number;
      d_start <= f_index < 8'(START_WORDS);
      d_start_threshold <= start_threshold[f_mode];
      d_buffer_shift <= buffer_shift[f_mode];
    end
  end

  // Threshold, compare and buffer word at edge 9
  logic [LANES-1:0]                        detect;
  logic [LANES-1:0][BUFFER_BITS-1:0]       scaled;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_compare
    logic [PRODUCT_BITS-1:0]   product;
    logic [THRESHOLD_BITS-1:0] threshold;
    logic                      above_window;
    logic                      above_start;
    logic [FILTER_BITS-1:0]    shifted;
    logic                      fits;

    // Both compares run in parallel, so that d_start selects one bit and not the threshold
    assign product = threshold_rows_q[lane][0] + threshold_rows_q[lane][1];
    assign threshold = product[PRODUCT_BITS-1:SCALE_SHIFT];
    assign above_window = $signed(THRESHOLD_BITS'($signed(d_y[lane]))) > $signed(threshold);
    assign above_start = $signed(d_y[lane]) > $signed(d_start_threshold);
    assign detect[lane] = d_valid & (d_start ? above_start : above_window);

    assign shifted = $signed(d_y[lane]) >>> d_buffer_shift;
    assign fits = (shifted[FILTER_BITS-1:BUFFER_BITS-1] == '0)
                  | (shifted[FILTER_BITS-1:BUFFER_BITS-1] == '1);
    assign scaled[lane] = fits ? shifted[BUFFER_BITS-1:0]
                               : {shifted[FILTER_BITS-1], {(BUFFER_BITS-1){~shifted[FILTER_BITS-1]}}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_first <= 1'b0;
      c_index <= '0;
      c_mode <= MODE_HR;
      c_channel <= '0;
      c_number <= '0;
      c_detect <= '0;
    end else if (clear) begin
      c_valid <= 1'b0;
      c_first <= 1'b0;
      c_index <= '0;
      c_mode <= MODE_HR;
      c_channel <= '0;
      c_number <= '0;
      c_detect <= '0;
    end else begin
      c_valid <= d_valid;
      c_first <= d_first;
      c_index <= d_index;
      c_mode <= d_mode;
      c_channel <= d_channel;
      c_number <= d_number;
      c_detect <= detect;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_y <= '0;
      c_y16 <= '0;
      c_sample <= '0;
      c_overrange <= '0;
    end else begin
      c_y <= d_y;
      c_y16 <= scaled;
      c_sample <= d_sample;
      c_overrange <= d_overrange;
    end
  end

endmodule
