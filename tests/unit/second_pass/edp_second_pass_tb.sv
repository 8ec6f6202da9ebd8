// Unit testbench of the second pass and the record builder
`timescale 1ns/1ps

module edp_second_pass_tb;
  import edp_pkg::*;

  localparam int MAX_SHOTS = 1024;
  localparam int MAX_EXPECTED = 65536;
  localparam int RETURN_BUDGET = 30;
  localparam int BANK_START_SLACK = 2;
  localparam int WAIT_LIMIT = 20000;
  localparam int QUIET_CYCLES = 40;
  localparam int REPORTED_ERRORS = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.5714 clk = !clk;

  // Unit ports
  logic                      clear = 1'b0;
  logic                      stop = 1'b0;
  logic [8:0]                fifo_free = '0;
  logic [1:0]                bank_ready = '0;
  logic [1:0][3:0]           bank_count = '0;
  logic [1:0]                bank_more = '0;
  logic [1:0]                bank_mode = '0;
  logic [1:0]                bank_window = '0;
  logic [1:0][4:0]           bank_channel = '0;
  logic [1:0][7:0]           bank_number = '0;
  logic [1:0][8:0]           bank_length = '0;
  logic                      list_bank;
  logic [2:0]                list_index;
  logic [9:0]                list_start;
  logic [9:0]                list_end;
  logic [9:0]                list_peak_first;
  logic [9:0]                list_peak_last;
  logic                      list_overrange;
  logic [1:0]                pair_release;
  logic                      buffer_read_pair;
  logic                      raw_read;
  logic [7:0]                raw_read_address;
  logic                      filter_read;
  logic [7:0]                filter_read_address;
  logic [1:0][47:0]          raw_read_data = '0;
  logic [1:0][63:0]          filter_read_data = '0;
  logic                      record_valid;
  logic [4:0]                record_channel;
  logic [2:0]                record_index;
  logic [15:0]               record_range;
  logic [15:0]               record_amplitude;
  logic [9:0]                record_width;
  logic                      record_saturated;
  logic                      record_more;
  logic                      record_window;
  logic                      record_mode;
  logic [7:0]                record_number;
  logic                      beat_valid;
  logic                      beat_zero;
  logic [47:0]               beat_raw;
  logic                      record_dropped;
  logic                      second_pass_idle;
  logic                      fifo_write;
  logic [63:0]               fifo_data;

  edp_second_pass dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clear               (clear),
    .stop                (stop),
    .fifo_free           (fifo_free),
    .bank_ready          (bank_ready),
    .bank_count          (bank_count),
    .bank_more           (bank_more),
    .bank_mode           (bank_mode),
    .bank_window         (bank_window),
    .bank_channel        (bank_channel),
    .bank_number         (bank_number),
    .bank_length         (bank_length),
    .list_bank           (list_bank),
    .list_index          (list_index),
    .list_start          (list_start),
    .list_end            (list_end),
    .list_peak_first     (list_peak_first),
    .list_peak_last      (list_peak_last),
    .list_overrange      (list_overrange),
    .pair_release        (pair_release),
    .buffer_read_pair    (buffer_read_pair),
    .raw_read            (raw_read),
    .raw_read_address    (raw_read_address),
    .filter_read         (filter_read),
    .filter_read_address (filter_read_address),
    .raw_read_data       (raw_read_data),
    .filter_read_data    (filter_read_data),
    .record_valid        (record_valid),
    .record_channel      (record_channel),
    .record_index        (record_index),
    .record_range        (record_range),
    .record_amplitude    (record_amplitude),
    .record_width        (record_width),
    .record_saturated    (record_saturated),
    .record_more         (record_more),
    .record_window       (record_window),
    .record_mode         (record_mode),
    .record_number       (record_number),
    .beat_valid          (beat_valid),
    .beat_zero           (beat_zero),
    .beat_raw            (beat_raw),
    .record_dropped      (record_dropped),
    .second_pass_idle    (second_pass_idle)
  );

  edp_record_builder builder (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .record_valid     (record_valid),
    .record_channel   (record_channel),
    .record_index     (record_index),
    .record_range     (record_range),
    .record_amplitude (record_amplitude),
    .record_width     (record_width),
    .record_saturated (record_saturated),
    .record_more      (record_more),
    .record_window    (record_window),
    .record_mode      (record_mode),
    .record_number    (record_number),
    .beat_valid       (beat_valid),
    .beat_zero        (beat_zero),
    .beat_raw         (beat_raw),
    .fifo_write       (fifo_write),
    .fifo_data        (fifo_data)
  );

  // Cases from the reference
  logic [63:0] headers [MAX_SHOTS];
  logic [31:0] bookkeeping [MAX_SHOTS];
  logic [40:0] entries [MAX_SHOTS*RETURNS];
  logic [63:0] filter_words [MAX_SHOTS*SHOT_WORDS];
  logic [47:0] raw_words [MAX_SHOTS*SHOT_WORDS];
  logic [63:0] expected [MAX_EXPECTED];
  logic [31:0] totals [3];

  // Banks and buffers of the first pass
  logic [40:0] bank_entries [2][RETURNS];
  logic [47:0] raw_memory [2][SHOT_WORDS];
  logic [63:0] filter_memory [2][SHOT_WORDS];

  assign list_start = bank_entries[list_bank][list_index][40:31];
  assign list_end = bank_entries[list_bank][list_index][30:21];
  assign list_peak_first = bank_entries[list_bank][list_index][20:11];
  assign list_peak_last = bank_entries[list_bank][list_index][10:1];
  assign list_overrange = bank_entries[list_bank][list_index][0];

  // Bench state
  int          cycle = 0;
  int          errors = 0;
  int          pointer = 0;
  int          drops_seen = 0;
  int          beats_left = 0;
  logic [1:0]  raise_request = '0;
  logic        free_load = 1'b0;
  logic [8:0]  free_value = '0;
  logic [1:0]  picked = '0;
  logic [1:0]  read_since_ready = '0;
  int          last_read_cycle [2];
  int          raise_cycle [2];
  logic [1:0]  raised_idle = '0;
  logic        stop_group = 1'b0;
  int          stop_cycle = 0;
  logic        stop_idle_seen = 1'b0;
  int          last_record_cycle = 0;
  logic [63:0] last_record = '0;
  int          interval_window = 0;
  int          interval_plain = 0;
  int          longest_full_bank = 0;
  int          records_seen = 0;
  int          entries_seen = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= REPORTED_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Macros, reads clocked at the end of the cycle that requests them
  always @(posedge clk) begin
    if (rst_n && filter_read) begin
      filter_read_data[buffer_read_pair] <= filter_memory[buffer_read_pair][filter_read_address];
    end
    if (rst_n && raw_read) begin
      raw_read_data[buffer_read_pair] <= raw_memory[buffer_read_pair][raw_read_address];
    end
  end

  // Read rules
  always @(posedge clk) begin
    if (rst_n && (filter_read || raw_read)) begin
      if (!bank_ready[buffer_read_pair]) begin
        report($sformatf("read of pair %0d while its bank is not ready", buffer_read_pair));
      end
      if (filter_read && ({1'b0, filter_read_address} >= bank_length[buffer_read_pair])) begin
        report($sformatf("filter read of word %0d beyond the shot", filter_read_address));
      end
      if (raw_read && ({1'b0, raw_read_address} >= bank_length[buffer_read_pair])) begin
        report($sformatf("raw read of word %0d beyond the shot", raw_read_address));
      end
      last_read_cycle[buffer_read_pair] <= cycle;
      read_since_ready[buffer_read_pair] <= 1'b1;
    end
  end

  // Bank ready, pick and release
  always @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      if (clear) begin
        bank_ready[pair] <= 1'b0;
        picked[pair] <= 1'b0;
      end else if (raise_request[pair]) begin
        bank_ready[pair] <= 1'b1;
        picked[pair] <= 1'b0;
        read_since_ready[pair] <= 1'b0;
        raise_cycle[pair] <= cycle;
        raised_idle[pair] <= second_pass_idle && !bank_ready[1-pair];
      end else if (pair_release[pair]) begin
        if (!bank_ready[pair]) begin
          report($sformatf("release of pair %0d, which is not ready", pair));
        end
        if (read_since_ready[pair] && (cycle - last_read_cycle[pair] < 2)) begin
          report($sformatf("pair %0d released before its last read data was captured", pair));
        end
        if (raised_idle[pair] && (bank_count[pair] != 0)
            && (cycle - raise_cycle[pair] > RETURN_BUDGET * bank_count[pair] + BANK_START_SLACK)) begin
          report($sformatf("bank of %0d returns took %0d cycles", bank_count[pair], cycle - raise_cycle[pair]));
        end
        if (raised_idle[pair] && (bank_count[pair] == RETURNS) && (cycle - raise_cycle[pair] > longest_full_bank)) begin
          longest_full_bank <= cycle - raise_cycle[pair];
        end
        bank_ready[pair] <= 1'b0;
        picked[pair] <= 1'b1;
      end else if (bank_ready[pair] && filter_read && (buffer_read_pair == pair)) begin
        picked[pair] <= 1'b1;
      end
    end
  end

  // Record FIFO: free entries, contents, whole records
  always @(posedge clk) begin
    if (free_load) begin
      fifo_free <= free_value;
    end else if (fifo_write) begin
      fifo_free <= fifo_free - 1'b1;
    end

    if (rst_n && fifo_write) begin
      if (fifo_free == 0) begin
        report("write into a full FIFO");
      end
      if (stop_idle_seen) begin
        report("write after the flush reported idle");
      end
      if (pointer >= totals[1]) begin
        report($sformatf("unexpected entry %016x", fifo_data));
      end else if (fifo_data !== expected[pointer]) begin
        report($sformatf("entry %0d is %016x, expected %016x", pointer, fifo_data, expected[pointer]));
      end
      pointer <= pointer + 1;
      entries_seen <= entries_seen + 1;
      if (beats_left == 0) begin
        records_seen <= records_seen + 1;
        if (stop && (cycle - stop_cycle > 3)) begin
          report("record started after stop");
        end
        if ((fifo_data[7:0] == last_record[7:0]) && (fifo_data[58:56] == last_record[58:56] + 3'd1)) begin
          if (last_record[11] && (cycle - last_record_cycle > interval_window)) begin
            interval_window <= cycle - last_record_cycle;
          end
          if (!last_record[11] && (cycle - last_record_cycle > interval_plain)) begin
            interval_plain <= cycle - last_record_cycle;
          end
        end
        last_record <= fifo_data;
        last_record_cycle <= cycle;
        beats_left <= fifo_data[11] ? WINDOW_BEATS : 0;
      end else begin
        beats_left <= beats_left - 1;
      end
    end else if (rst_n && (beats_left != 0)) begin
      report("raw-window beats not in consecutive cycles");
      beats_left <= 0;
    end

    if (rst_n && record_dropped && !stop_group) begin
      drops_seen <= drops_seen + 1;
    end
  end

  // Shot sequence
  int     shots;
  int     next_pair;
  string  cases;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet();
    int waited = 0;
    while (bank_ready != 2'b00 || !second_pass_idle || beats_left != 0 || fifo_write) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        report("second pass did not finish");
        return;
      end
    end
  endtask

  task automatic load_shot(input int shot, input int pair);
    logic [63:0] header;
    header = headers[shot];
    for (int word = 0; word < SHOT_WORDS; word++) begin
      raw_memory[pair][word] = raw_words[shot*SHOT_WORDS + word];
      filter_memory[pair][word] = filter_words[shot*SHOT_WORDS + word];
    end
    for (int index = 0; index < RETURNS; index++) begin
      bank_entries[pair][index] = entries[shot*RETURNS + index];
    end
    bank_length[pair] <= header[8:0];
    bank_count[pair] <= header[12:9];
    bank_more[pair] <= header[13];
    bank_mode[pair] <= header[14];
    bank_channel[pair] <= header[19:15];
    bank_number[pair] <= header[27:20];
    bank_window[pair] <= header[28];
    raise_request[pair] <= 1'b1;
    @(posedge clk);
    raise_request[pair] <= 1'b0;
    // picked is cleared by the raise only after this edge
    @(posedge clk);
  endtask

  task automatic run_group(input int first, input int last);
    logic [63:0] header;
    int waited;
    header = headers[first];

    wait_quiet();
    if (pointer != bookkeeping[first][19:0]) begin
      report($sformatf("group at shot %0d starts after %0d entries, expected %0d", first, pointer, bookkeeping[first][19:0]));
    end
    free_value <= header[38:30];
    free_load <= 1'b1;
    @(posedge clk);
    free_load <= 1'b0;
    stop_group <= header[39];
    stop_idle_seen <= 1'b0;

    for (int shot = first; shot <= last && !stop; shot++) begin
      int pair;
      pair = next_pair;
      next_pair = 1 - next_pair;
      waited = 0;
      while (bank_ready[pair] && !stop && waited < WAIT_LIMIT) begin
        @(posedge clk);
        waited++;
      end
      if (stop) begin
        break;
      end
      wait_cycles(int'(headers[shot][55:48]));
      load_shot(shot, pair);
      if (header[39] && shot == first) begin
        fork
          begin
            wait_cycles(int'(header[47:40]));
            stop <= 1'b1;
            stop_cycle <= cycle;
          end
        join_none
      end
      waited = 0;
      while (!picked[pair] && !stop && waited < WAIT_LIMIT) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= WAIT_LIMIT) begin
        report($sformatf("shot %0d never picked", shot));
      end
      // Header changes after the pick must not reach the bank in progress
      bank_window[pair] <= $urandom_range(1, 0);
    end

    if (header[39]) begin
      waited = 0;
      while ((!stop || !second_pass_idle) && waited < WAIT_LIMIT) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= WAIT_LIMIT) begin
        report("flush never reported idle");
      end
      stop_idle_seen <= 1'b1;
      wait_cycles(QUIET_CYCLES);
      if (beats_left != 0) begin
        report("flush ended inside a record");
      end
      clear <= 1'b1;
      wait_cycles(2);
      clear <= 1'b0;
      stop <= 1'b0;
      stop_idle_seen <= 1'b0;
      next_pair = 0;
      pointer <= bookkeeping[last][19:0] + bookkeeping[last][27:20];
      last_record <= '0;
      wait_cycles(2);
    end else begin
      wait_quiet();
      if (pointer != bookkeeping[last][19:0] + bookkeeping[last][27:20]) begin
        report($sformatf("group ending at shot %0d wrote %0d entries, expected %0d", last, pointer, bookkeeping[last][19:0] + bookkeeping[last][27:20]));
      end
    end
    stop_group <= 1'b0;
  endtask

  initial begin
    int first;
    if (!$value$plusargs("cases=%s", cases)) begin
      $display("BENCH FAIL: no +cases=DIRECTORY");
      $finish;
    end
    $readmemh({cases, "/headers.hex"}, headers);
    $readmemh({cases, "/bookkeeping.hex"}, bookkeeping);
    $readmemh({cases, "/entries.hex"}, entries);
    $readmemh({cases, "/filter.hex"}, filter_words);
    $readmemh({cases, "/raw.hex"}, raw_words);
    $readmemh({cases, "/expected.hex"}, expected);
    $readmemh({cases, "/totals.hex"}, totals);
    shots = int'(totals[0]);
    if (shots <= 0 || shots > MAX_SHOTS || totals[1] > MAX_EXPECTED) begin
      $display("BENCH FAIL: no usable cases in %s", cases);
      $finish;
    end
    next_pair = 0;

    wait_cycles(3);
    rst_n <= 1'b1;
    wait_cycles(3);

    first = 0;
    for (int shot = 1; shot <= shots; shot++) begin
      if (shot == shots || headers[shot][29]) begin
        run_group(first, shot - 1);
        first = shot;
      end
    end
    wait_quiet();

    if (drops_seen != int'(totals[2])) begin
      report($sformatf("%0d records dropped, expected %0d", drops_seen, totals[2]));
    end
    $display("FIGURE shots %0d, records written %0d, FIFO entries written %0d, records dropped %0d", shots, records_seen, entries_seen, drops_seen);
    $display("FIGURE cycles between records of a shot: %0d with window, %0d without", interval_window, interval_plain);
    $display("FIGURE eight-return bank, ready to release: %0d cycles", longest_full_bank);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
