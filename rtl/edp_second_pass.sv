// Second pass. Serves the ready return-list banks in shot order and measures each listed return: it
// reads the two filter words around the peak, finds saturation, range and width, and hands the record
// to the record builder, followed by the eight raw-window words when the bank's window is enabled.
// Every return runs the same schedule of steps, so the raw-window reads are issued early enough that
// their words reach the builder in the cycles right behind the record.
module edp_second_pass
  import edp_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              clear,
  input  logic                              stop,
  input  logic [8:0]                        fifo_free,

  // Return-list banks
  input  logic [1:0]                        bank_ready,
  input  logic [1:0][3:0]                   bank_count,
  input  logic [1:0]                        bank_more,
  input  logic [1:0]                        bank_mode,
  input  logic [1:0]                        bank_window,
  input  logic [1:0][4:0]                   bank_channel,
  input  logic [1:0][7:0]                   bank_number,
  input  logic [1:0][8:0]                   bank_length,
  output logic                              list_bank,
  output logic [2:0]                        list_index,
  input  logic [9:0]                        list_start,
  input  logic [9:0]                        list_end,
  input  logic [9:0]                        list_peak_first,
  input  logic [9:0]                        list_peak_last,
  input  logic                              list_overrange,
  output logic [1:0]                        pair_release,

  // Shot-buffer reads
  output logic                              buffer_read_pair,
  output logic                              raw_read,
  output logic [7:0]                        raw_read_address,
  output logic                              filter_read,
  output logic [7:0]                        filter_read_address,
  input  logic [1:0][LANES*12-1:0]          raw_read_data,
  input  logic [1:0][LANES*BUFFER_BITS-1:0] filter_read_data,

  // To the record builder
  output logic                              record_valid,
  output logic [4:0]                        record_channel,
  output logic [2:0]                        record_index,
  output logic [15:0]                       record_range,
  output logic [BUFFER_BITS-1:0]            record_amplitude,
  output logic [9:0]                        record_width,
  output logic                              record_saturated,
  output logic                              record_more,
  output logic                              record_window,
  output logic                              record_mode,
  output logic [7:0]                        record_number,
  output logic                              beat_valid,
  output logic                              beat_zero,
  output logic [LANES*12-1:0]               beat_raw,

  output logic                              record_dropped,
  output logic                              second_pass_idle
);

  localparam int QUOTIENT_BITS = 6;
  localparam int STEP_BITS = 5;

  // Address register to captured read data, in cycles
  localparam int READ_DELAY = 3;

  // Schedule of one return
  localparam int STEP_FIRST_READ = 1;
  localparam int STEP_SECOND_READ = 2;
  localparam int STEP_FIRST_DATA = STEP_FIRST_READ + READ_DELAY;
  localparam int STEP_SECOND_DATA = STEP_SECOND_READ + READ_DELAY;
  localparam int STEP_DIVIDE = STEP_SECOND_DATA + 1;
  localparam int STEP_RECORD = STEP_DIVIDE + QUOTIENT_BITS + 1;
  localparam int STEP_COMMIT = STEP_RECORD + 1 - READ_DELAY;
  localparam int STEP_LAST_BEAT = STEP_COMMIT + WINDOW_BEATS - 1;

  localparam logic [BUFFER_BITS-1:0] SAMPLE_MAX = {1'b0, {(BUFFER_BITS-1){1'b1}}};
  localparam logic [BUFFER_BITS-1:0] SAMPLE_MIN = {1'b1, {(BUFFER_BITS-1){1'b0}}};

  // Sequencer state
  logic                 running;
  logic [STEP_BITS-1:0] step;
  logic                 bank_select;
  logic                 older_bank;
  logic [1:0]           bank_finished;
  logic [2:0]           return_index;
  logic                 record_open;

  // Shot of the bank in progress
  logic [3:0] shot_count;
  logic       shot_more;
  logic       shot_mode;
  logic [4:0] shot_channel;
  logic [7:0] shot_number;
  logic [7:0] shot_last_word;
  logic       shot_window;

  // Listed return
  logic [9:0] entry_start;
  logic [9:0] entry_end;
  logic [9:0] peak_first;
  logic [9:0] peak_last;
  logic       entry_overrange;

  // Measurement
  logic                              peak_at_first;
  logic                              peak_at_last;
  logic                              plateau;
  logic [10:0]                       peak_sum;
  logic [9:0]                        width;
  logic [7:0]                        window_start;
  logic [1:0][LANES*BUFFER_BITS-1:0] filter_pair_data;
  logic [LANES*BUFFER_BITS-1:0]      filter_data;
  logic [BUFFER_BITS-1:0]            sample_a;
  logic [BUFFER_BITS-1:0]            sample_b_early;
  logic [BUFFER_BITS-1:0]            sample_b;
  logic [BUFFER_BITS:0]              numerator;
  logic [BUFFER_BITS+1:0]            denominator;
  logic                              saturated;
  logic                              interpolate;
  logic                              numerator_negative;
  logic                              divider_busy;
  logic [QUOTIENT_BITS-1:0]          quotient;

  // Raw window
  logic [1:0][LANES*12-1:0] raw_pair_data;
  logic [READ_DELAY-1:0]    beat_stage_valid;
  logic [READ_DELAY-1:0]    beat_stage_zero;
  logic [READ_DELAY-1:0]    beat_stage_last;
  logic [READ_DELAY-1:0]    beat_stage_bank;
  logic                     fifo_writing;

  // Bank choice
  logic [1:0] bank_eligible;
  logic       pick_bank;
  logic       pick_valid;
  logic       pick_empty;

  assign bank_eligible = bank_ready & ~bank_finished;
  assign pick_bank = bank_eligible[older_bank] ? older_bank : !older_bank;
  assign pick_valid = !running && !stop && (bank_eligible != 2'b00);
  assign pick_empty = pick_valid && (bank_count[pick_bank] == 4'd0);

  // Return sequencing
  logic at_commit;
  logic record_fits;
  logic commit;
  logic drop;
  logic return_done;
  logic last_return;
  logic abort;
  logic bank_done;
  logic release_now;

  assign last_return = ({1'b0, return_index} == shot_count - 4'd1);
  assign at_commit = running && (step == STEP_BITS'(STEP_COMMIT));
  assign record_fits = shot_window ? (fifo_free >= 9'd9) : (fifo_free >= 9'd1);
  assign commit = at_commit && record_fits && !stop;
  assign drop = at_commit && !record_fits && !stop;
  assign abort = running && stop && !record_open;
  assign return_done = (at_commit && !commit)
                    || (running && record_open && !shot_window && (step == STEP_BITS'(STEP_RECORD)))
                    || (running && record_open && shot_window && (step == STEP_BITS'(STEP_LAST_BEAT)));
  assign bank_done = return_done && last_return && !stop;
  assign release_now = bank_done && !(record_open && shot_window);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running       <= 1'b0;
      step          <= '0;
      bank_select   <= 1'b0;
      older_bank    <= 1'b0;
      bank_finished <= 2'b00;
      return_index  <= '0;
      record_open   <= 1'b0;
    end else if (clear) begin
      running       <= 1'b0;
      step          <= '0;
      bank_select   <= 1'b0;
      older_bank    <= 1'b0;
      bank_finished <= 2'b00;
      return_index  <= '0;
      record_open   <= 1'b0;
    end else begin
      // A served bank stays blocked until the first pass lowers its ready
      bank_finished <= bank_finished & bank_ready;

      if (pick_valid) begin
        bank_select  <= pick_bank;
        return_index <= '0;
        step         <= '0;
        if (pick_empty) begin
          bank_finished[pick_bank] <= 1'b1;
          older_bank               <= !pick_bank;
        end else begin
          running <= 1'b1;
        end
      end else if (abort) begin
        running <= 1'b0;
        step    <= '0;
      end else if (return_done) begin
        record_open  <= 1'b0;
        step         <= '0;
        return_index <= return_index + 1'b1;
        if (stop) begin
          running <= 1'b0;
        end else if (last_return) begin
          running                    <= 1'b0;
          bank_finished[bank_select] <= 1'b1;
          older_bank                 <= !bank_select;
        end
      end else if (running) begin
        step <= step + 1'b1;
        if (commit) begin
          record_open <= 1'b1;
        end
      end
    end
  end

  assign list_bank = bank_select;
  assign list_index = return_index;

  // Shot fields, taken when the bank starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_count     <= '0;
      shot_more      <= 1'b0;
      shot_mode      <= 1'b0;
      shot_channel   <= '0;
      shot_number    <= '0;
      shot_last_word <= '0;
      shot_window    <= 1'b0;
    end else if (clear) begin
      shot_count     <= '0;
      shot_more      <= 1'b0;
      shot_mode      <= 1'b0;
      shot_channel   <= '0;
      shot_number    <= '0;
      shot_last_word <= '0;
      shot_window    <= 1'b0;
    end else if (pick_valid) begin
      shot_count     <= bank_count[pick_bank];
      shot_more      <= bank_more[pick_bank];
      shot_mode      <= bank_mode[pick_bank];
      shot_channel   <= bank_channel[pick_bank];
      shot_number    <= bank_number[pick_bank];
      shot_last_word <= 8'(bank_length[pick_bank] - 9'd1);
      shot_window    <= bank_window[pick_bank];
    end
  end

  // Listed return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_start     <= '0;
      entry_end       <= '0;
      peak_first      <= '0;
      peak_last       <= '0;
      entry_overrange <= 1'b0;
    end else if (running && (step == '0)) begin
      entry_start     <= list_start;
      entry_end       <= list_end;
      peak_first      <= list_peak_first;
      peak_last       <= list_peak_last;
      entry_overrange <= list_overrange;
    end
  end

  // Peak position and window
  logic [7:0] word_before;
  logic [7:0] word_after;
  logic [1:0] lane_before;
  logic [1:0] lane_after;
  logic [7:0] peak_word;
  logic [9:0] width_span;

  assign word_before = 8'((peak_first - 10'd1) >> 2);
  assign word_after = 8'((peak_first + 10'd1) >> 2);
  assign lane_before = peak_first[1:0] - 2'd1;
  assign lane_after = peak_first[1:0] + 2'd1;
  assign peak_word = peak_first[9:2];
  assign width_span = entry_end - entry_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_at_first <= 1'b0;
      peak_at_last  <= 1'b0;
      plateau       <= 1'b0;
      peak_sum      <= '0;
      width         <= '0;
      window_start  <= '0;
    end else if (running && (step == STEP_BITS'(STEP_FIRST_READ))) begin
      peak_at_first <= (peak_first == 10'd0);
      peak_at_last  <= (peak_first == {shot_last_word, 2'b11});
      plateau       <= (peak_last != peak_first);
      peak_sum      <= {1'b0, peak_first} + {1'b0, peak_last};
      width         <= (&width_span) ? width_span : width_span + 10'd1;
      if (peak_word < 8'd4) begin
        window_start <= 8'd0;
      end else if (peak_word > 8'd252) begin
        window_start <= 8'd248;
      end else begin
        window_start <= peak_word - 8'd4;
      end
    end
  end

  // Filter reads: the word of p-1 (of p at the shot's first sample), then the word of p+1 (of p at
  // its last sample). Together they always hold all three samples.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_read         <= 1'b0;
      filter_read_address <= '0;
    end else if (clear) begin
      filter_read         <= 1'b0;
      filter_read_address <= '0;
    end else if (running && !abort && (step == STEP_BITS'(STEP_FIRST_READ))) begin
      filter_read         <= 1'b1;
      filter_read_address <= (peak_first == 10'd0) ? peak_word : word_before;
    end else if (running && !abort && (step == STEP_BITS'(STEP_SECOND_READ))) begin
      filter_read         <= 1'b1;
      filter_read_address <= peak_at_last ? peak_word : word_after;
    end else begin
      filter_read <= 1'b0;
    end
  end

  assign buffer_read_pair = bank_select;

  // Read data capture from both pairs' macro pins, with nothing ahead; the pair is chosen behind
  // these registers because the macro's clock-to-data leaves no time for a mux.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_pair_data <= '0;
      raw_pair_data    <= '0;
    end else begin
      filter_pair_data <= filter_read_data;
      raw_pair_data    <= raw_read_data;
    end
  end

  assign filter_data = filter_pair_data[bank_select];

  // Sample selection and parabola terms
  logic [BUFFER_BITS-1:0] sample_c_now;
  logic [BUFFER_BITS-1:0] sample_b_now;
  logic                   extreme_a;
  logic                   extreme_b;
  logic                   extreme_c;

  assign sample_c_now = filter_data[BUFFER_BITS*lane_after +: BUFFER_BITS];
  assign sample_b_now = (peak_first[1:0] == 2'd0) ? filter_data[BUFFER_BITS-1:0] : sample_b_early;
  assign extreme_a = (sample_a == SAMPLE_MAX) || (sample_a == SAMPLE_MIN);
  assign extreme_b = (sample_b_now == SAMPLE_MAX) || (sample_b_now == SAMPLE_MIN);
  assign extreme_c = (sample_c_now == SAMPLE_MAX) || (sample_c_now == SAMPLE_MIN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_a       <= '0;
      sample_b_early <= '0;
      sample_b       <= '0;
      numerator      <= '0;
      denominator    <= '0;
      saturated      <= 1'b0;
    end else if (running && (step == STEP_BITS'(STEP_FIRST_DATA))) begin
      sample_a       <= filter_data[BUFFER_BITS*lane_before +: BUFFER_BITS];
      sample_b_early <= filter_data[BUFFER_BITS*peak_first[1:0] +: BUFFER_BITS];
    end else if (running && (step == STEP_BITS'(STEP_SECOND_DATA))) begin
      sample_b    <= sample_b_now;
      numerator   <= {sample_c_now[BUFFER_BITS-1], sample_c_now} - {sample_a[BUFFER_BITS-1], sample_a};
      denominator <= {sample_b_now[BUFFER_BITS-1], sample_b_now, 1'b0}
                   - {{2{sample_a[BUFFER_BITS-1]}}, sample_a}
                   - {{2{sample_c_now[BUFFER_BITS-1]}}, sample_c_now};
      saturated   <= entry_overrange
                  || (!peak_at_first && extreme_a)
                  || extreme_b
                  || (!peak_at_last && extreme_c);
    end
  end

  // Division, started only for a positive divisor
  logic                   interpolate_now;
  logic                   divider_start;
  logic [BUFFER_BITS-1:0] numerator_magnitude;

  assign interpolate_now = !saturated
                        && !plateau
                        && !peak_at_first
                        && !peak_at_last
                        && !denominator[BUFFER_BITS+1]
                        && (denominator != '0);
  assign divider_start = running && !abort && (step == STEP_BITS'(STEP_DIVIDE)) && interpolate_now;
  assign numerator_magnitude = numerator[BUFFER_BITS] ? BUFFER_BITS'(-numerator) : numerator[BUFFER_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interpolate        <= 1'b0;
      numerator_negative <= 1'b0;
    end else if (running && (step == STEP_BITS'(STEP_DIVIDE))) begin
      interpolate        <= interpolate_now;
      numerator_negative <= numerator[BUFFER_BITS];
    end
  end

  edp_divider #(
    .DIVIDEND_BITS (BUFFER_BITS),
    .DIVISOR_BITS  (BUFFER_BITS + 1),
    .QUOTIENT_BITS (QUOTIENT_BITS)
  ) u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (clear),
    .start    (divider_start),
    .dividend (numerator_magnitude),
    .divisor  (denominator[BUFFER_BITS:0]),
    .busy     (divider_busy),
    .quotient (quotient)
  );

  // Range in 1/64 sample
  logic [QUOTIENT_BITS-1:0] fraction_magnitude;
  logic [15:0]              fraction;

  assign fraction_magnitude = quotient[QUOTIENT_BITS-1] ? QUOTIENT_BITS'(32) : {1'b0, quotient[QUOTIENT_BITS-2:0]};

  always_comb begin
    fraction = '0;
    if (interpolate) begin
      fraction = numerator_negative ? -16'(fraction_magnitude) : 16'(fraction_magnitude);
    end
    if (saturated || plateau) begin
      record_range = {peak_sum, 5'b00000};
    end else begin
      record_range = {peak_first, 6'b000000} + fraction;
    end
  end

  // Record fields
  assign record_valid = running && record_open && (step == STEP_BITS'(STEP_RECORD));
  assign record_channel = shot_channel;
  assign record_index = return_index;
  assign record_amplitude = sample_b;
  assign record_width = width;
  assign record_saturated = saturated;
  assign record_more = shot_more && (return_index == 3'(RETURNS - 1));
  assign record_window = shot_window;
  assign record_mode = shot_mode;
  assign record_number = shot_number;

  // Raw-window reads; words at or beyond the shot length are not read and go out as zero
  logic       beat_issue;
  logic [2:0] beat_offset;
  logic [7:0] beat_word;
  logic       beat_beyond;

  assign beat_offset = 3'(step - STEP_BITS'(STEP_COMMIT));
  assign beat_word = window_start + {5'b00000, beat_offset};
  assign beat_beyond = (beat_word > shot_last_word);
  assign beat_issue = shot_window
                   && (commit
                       || (running && record_open
                           && (step > STEP_BITS'(STEP_COMMIT))
                           && (step <= STEP_BITS'(STEP_LAST_BEAT))));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_read         <= 1'b0;
      raw_read_address <= '0;
      beat_stage_valid <= '0;
      beat_stage_zero  <= '0;
      beat_stage_last  <= '0;
      beat_stage_bank  <= '0;
    end else if (clear) begin
      raw_read         <= 1'b0;
      raw_read_address <= '0;
      beat_stage_valid <= '0;
      beat_stage_zero  <= '0;
      beat_stage_last  <= '0;
      beat_stage_bank  <= '0;
    end else begin
      raw_read <= beat_issue && !beat_beyond;
      if (beat_issue) begin
        raw_read_address <= beat_word;
      end
      beat_stage_valid <= {beat_stage_valid[READ_DELAY-2:0], beat_issue};
      beat_stage_zero  <= {beat_stage_zero[READ_DELAY-2:0], beat_beyond};
      beat_stage_last  <= {beat_stage_last[READ_DELAY-2:0],
                           beat_issue && last_return && !stop && (step == STEP_BITS'(STEP_LAST_BEAT))};
      beat_stage_bank  <= {beat_stage_bank[READ_DELAY-2:0], bank_select};
    end
  end

  assign beat_valid = beat_stage_valid[READ_DELAY-1];
  assign beat_zero = beat_stage_zero[READ_DELAY-1];
  assign beat_raw = raw_pair_data[beat_stage_bank[READ_DELAY-1]];

  // Pair release, after the bank's last read data is captured
  logic [1:0] release_next;

  always_comb begin
    release_next = 2'b00;
    if (pick_empty) begin
      release_next[pick_bank] = 1'b1;
    end
    if (release_now) begin
      release_next[bank_select] = 1'b1;
    end
    if (beat_stage_valid[READ_DELAY-2] && beat_stage_last[READ_DELAY-2]) begin
      release_next[beat_stage_bank[READ_DELAY-2]] = 1'b1;
    end
  end

  // Drop, release and idle flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_release   <= 2'b00;
      record_dropped <= 1'b0;
      fifo_writing   <= 1'b0;
    end else if (clear) begin
      pair_release   <= 2'b00;
      record_dropped <= 1'b0;
      fifo_writing   <= 1'b0;
    end else begin
      pair_release   <= release_next;
      record_dropped <= drop;
      fifo_writing   <= record_valid || beat_valid;
    end
  end

  assign second_pass_idle = !running
                         && (beat_stage_valid == '0)
                         && !fifo_writing
                         && !divider_busy;

endmodule
