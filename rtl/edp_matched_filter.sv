// Polyphase matched filter: four outputs a cycle, y[n] = sum of c[k] * x[n-k] over TAPS taps, with the
// samples before the shot start taken as zero. Each 4-bit coefficient times a 10-bit sample is four
// shifted partial products, the one of the sign bit inverted, and every lane sums its 4*TAPS rows in a
// carry-save tree over edges 5 and 6; edge 7 adds the two rows and the constant of all sign corrections.
// Each lane has its own copy of the coefficient register, so that a coefficient bit drives one lane.
module edp_matched_filter #(
  parameter int TAPS = edp_pkg::TAPS
) (
  input  logic                                                      clk,
  input  logic                                                      rst_n,
  input  logic                                                      clear,

  input  logic                                                      s4_valid,
  input  logic                                                      s4_first,
  input  logic [7:0]                                                s4_index,
  input  logic                                                      s4_mode,
  input  logic [4:0]                                                s4_channel,
  input  logic [7:0]                                                s4_number,
  input  logic [edp_pkg::LANES*edp_pkg::SAMPLE_BITS-1:0]            s4_sample,
  input  logic [edp_pkg::LANES-1:0]                                 s4_overrange,

  // shot_template changes only at a shot-start read and is taken every cycle, so the coefficient
  // copies hold the shot's template from edge 4, together with its first word
  input  logic [63:0]                                               shot_template,

  output logic                                                      f_valid,
  output logic                                                      f_first,
  output logic [7:0]                                                f_index,
  output logic                                                      f_mode,
  output logic [4:0]                                                f_channel,
  output logic [7:0]                                                f_number,
  output logic [edp_pkg::LANES-1:0][edp_pkg::FILTER_BITS-1:0]       f_y,
  output logic [edp_pkg::LANES*edp_pkg::SAMPLE_BITS-1:0]            f_sample,
  output logic [edp_pkg::LANES-1:0]                                 f_overrange
);

  import edp_pkg::*;

  localparam int COEFFICIENT_BITS = 4;
  localparam int HISTORY_WORDS = (TAPS + LANES - 2) / LANES;
  localparam int WINDOW_SAMPLES = LANES * (HISTORY_WORDS + 1);
  localparam int PRODUCT_ROWS = COEFFICIENT_BITS * TAPS;
  localparam int FIRST_LEVELS = 6;
  localparam int STAGES = 3;

  // The inverted sign-bit product of a tap is 8 * (1023 - x) when the sign bit is set and 8 * 1023
  // when it is not; one constant per lane removes the 8 * 1023 of every tap.
  localparam int NEGATIVE_SHIFT = COEFFICIENT_BITS - 1;
  localparam logic [FILTER_BITS-1:0] SIGN_CORRECTION =
      FILTER_BITS'(-TAPS * (((1 << SAMPLE_BITS) - 1) << NEGATIVE_SHIFT));

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  localparam int MIDDLE_ROWS = rows_after(PRODUCT_ROWS, FIRST_LEVELS);

  logic [HISTORY_WORDS-1:0][LANES*SAMPLE_BITS-1:0]             history;
  logic [WINDOW_SAMPLES-1:0][SAMPLE_BITS-1:0]                  window;
  logic [LANES-1:0][PRODUCT_ROWS-1:0][FILTER_BITS-1:0]         product_rows;
  logic [LANES-1:0][MIDDLE_ROWS-1:0][FILTER_BITS-1:0]          middle_rows;
  logic [LANES-1:0][MIDDLE_ROWS-1:0][FILTER_BITS-1:0]          middle_rows_q;
  logic [LANES-1:0][1:0][FILTER_BITS-1:0]                      final_rows;
  logic [LANES-1:0][1:0][FILTER_BITS-1:0]                      final_rows_q;
  logic [LANES-1:0][FILTER_BITS-1:0]                           final_sum;

  logic [STAGES:1]                                             stage_valid;
  logic [STAGES:1]                                             stage_first;
  logic [STAGES:1][7:0]                                        stage_index;
  logic [STAGES:1]                                             stage_mode;
  logic [STAGES:1][4:0]                                        stage_channel;
  logic [STAGES:1][7:0]                                        stage_number;
  logic [STAGES:1][LANES*SAMPLE_BITS-1:0]                      stage_sample;
  logic [STAGES:1][LANES-1:0]                                  stage_overrange;

  // Delay line, cleared at the shot start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history[0] <= s4_sample;
      for (int word = 1; word < HISTORY_WORDS; word++) begin
        history[word] <= s4_first ? '0 : history[word-1];
      end
    end
  end

  // window[i] holds sample x[4w + 3 - i] of the word w at the filter input
  for (genvar position = 0; position < WINDOW_SAMPLES; position++) begin : g_window
    localparam int WORD = position / LANES;
    localparam int LANE = LANES - 1 - position % LANES;
    if (WORD == 0) begin : g_current
      assign window[position] = s4_sample[LANE*SAMPLE_BITS +: SAMPLE_BITS];
    end else begin : g_history
      assign window[position] = history[WORD-1][LANE*SAMPLE_BITS +: SAMPLE_BITS]
                                & {SAMPLE_BITS{~s4_first}};
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [TAPS-1:0][COEFFICIENT_BITS-1:0] coefficient;

    // Coefficient copy of this lane. The four copies are identical, and keep stops synthesis from
    // merging them back into one register.
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        coefficient <= '0;
      end else begin
        coefficient <= shot_template[COEFFICIENT_BITS*TAPS-1:0];
      end
    end

    // Partial products
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      logic [SAMPLE_BITS-1:0] sample;
      logic [COEFFICIENT_BITS-1:0] weight;
      logic [COEFFICIENT_BITS-1:0][SAMPLE_BITS-1:0] product_bits;

      assign sample = window[LANES - 1 - lane + tap];
      assign weight = coefficient[tap];

      for (genvar bit_index = 0; bit_index < COEFFICIENT_BITS; bit_index++) begin : g_bit
        if (bit_index == NEGATIVE_SHIFT) begin : g_negative
          assign product_bits[bit_index] = ~(sample & {SAMPLE_BITS{weight[bit_index]}});
        end else begin : g_positive
          assign product_bits[bit_index] = sample & {SAMPLE_BITS{weight[bit_index]}};
        end
        assign product_rows[lane][COEFFICIENT_BITS*tap+bit_index] =
            FILTER_BITS'(product_bits[bit_index]) << bit_index;
      end
    end

    // Edge 5 tree
    edp_carry_save_tree #(
      .WIDTH    (FILTER_BITS),
      .ROWS     (PRODUCT_ROWS),
      .OUT_ROWS (MIDDLE_ROWS)
    ) u_first_tree (
      .rows_in  (product_rows[lane]),
      .rows_out (middle_rows[lane])
    );

    // Edge 6 tree
    edp_carry_save_tree #(
      .WIDTH    (FILTER_BITS),
      .ROWS     (MIDDLE_ROWS),
      .OUT_ROWS (2)
    ) u_second_tree (
      .rows_in  (middle_rows_q[lane]),
      .rows_out (final_rows[lane])
    );

    // Edge 7 sum
    assign final_sum[lane] = final_rows_q[lane][0] + final_rows_q[lane][1] + SIGN_CORRECTION;
  end

  // Filter stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_rows_q <= '0;
      final_rows_q <= '0;
      f_y <= '0;
    end else begin
      middle_rows_q <= middle_rows;
      final_rows_q <= final_rows;
      f_y <= final_sum;
    end
  end

  // Tag and raw data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_index <= '0;
      stage_mode <= '0;
      stage_channel <= '0;
      stage_number <= '0;
    end else if (clear) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_index <= '0;
      stage_mode <= '0;
      stage_channel <= '0;
      stage_number <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], s4_valid};
      stage_first <= {stage_first[STAGES-1:1], s4_first};
      stage_index <= {stage_index[STAGES-1:1], s4_index};
      stage_mode <= {stage_mode[STAGES-1:1], s4_mode};
      stage_channel <= {stage_channel[STAGES-1:1], s4_channel};
      stage_number <= {stage_number[STAGES-1:1], s4_number};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_sample <= '0;
      stage_overrange <= '0;
    end else begin
      stage_sample <= {stage_sample[STAGES-1:1], s4_sample};
      stage_overrange <= {stage_overrange[STAGES-1:1], s4_overrange};
    end
  end

  assign f_valid = stage_valid[STAGES];
  assign f_first = stage_first[STAGES];
  assign f_index = stage_index[STAGES];
  assign f_mode = stage_mode[STAGES];
  assign f_channel = stage_channel[STAGES];
  assign f_number = stage_number[STAGES];
  assign f_sample = stage_sample[STAGES];
  assign f_overrange = stage_overrange[STAGES];

endmodule
