// First pass and shot buffers against the reference lists
module tb_first_pass;
  import edp_pkg::*;

  logic                                 clk = 1'b0;
  logic                                 rst_n = 1'b0;
  logic                                 clear = 1'b0;
  logic [1:0][15:0]                     split_delta;
  logic                                 c_valid = 1'b0;
  logic                                 c_first = 1'b0;
  logic [7:0]                           c_index = '0;
  logic                                 c_mode = 1'b0;
  logic                                 mode_in_effect = 1'b0;
  logic [4:0]                           c_channel = '0;
  logic [7:0]                           c_number = '0;
  logic [LANES-1:0][FILTER_BITS-1:0]    c_y = '0;
  logic [LANES-1:0][BUFFER_BITS-1:0]    c_y16 = '0;
  logic [LANES*SAMPLE_BITS-1:0]         c_sample = '0;
  logic [LANES-1:0]                     c_overrange = '0;
  logic [LANES-1:0]                     c_detect = '0;
  logic [1:0]                           pair_release = '0;

  logic                                 buffer_write;
  logic                                 buffer_pair;
  logic [7:0]                           buffer_address;
  logic [47:0]                          buffer_raw_word;
  logic [63:0]                          buffer_filter_word;
  logic                                 shot_skipped;
  logic                                 shot_overflow;
  logic                                 first_pass_idle;
  logic [1:0]                           bank_ready;
  logic [1:0][3:0]                      bank_count;
  logic [1:0]                           bank_more;
  logic [1:0]                           bank_mode;
  logic [1:0]                           bank_window;
  logic                                 window_enable = 1'b0;
  logic [1:0][4:0]                      bank_channel;
  logic [1:0][7:0]                      bank_number;
  logic [1:0][8:0]                      bank_length;
  logic                                 list_bank = 1'b0;
  logic [2:0]                           list_index = '0;
  logic [9:0]                           list_start;
  logic [9:0]                           list_end;
  logic [9:0]                           list_peak_first;
  logic [9:0]                           list_peak_last;
  logic [FILTER_BITS-1:0]               list_peak;
  logic                                 list_overrange;

  logic                                 buffer_read_pair = 1'b0;
  logic                                 raw_read = 1'b0;
  logic [7:0]                           raw_read_address = '0;
  logic                                 filter_read = 1'b0;
  logic [7:0]                           filter_read_address = '0;
  logic [1:0][47:0]                     raw_read_data;
  logic [1:0][63:0]                     filter_read_data;

  edp_first_pass u_first_pass (.*);

  edp_shot_buffers u_shot_buffers (.*);

  always #5 clk = ~clk;

  int errors = 0;
  int cycles;
  int stimulus_file;
  int lists_file;
  int writes_file;
  int summary_file;
  int scanned;
  logic [1:0] read_done = '0;
  int skipped_seen = 0;
  int overflow_seen = 0;
  int writes_seen = 0;
  int shots_checked = 0;
  int entries_checked = 0;
  int stimulus_done = 0;
  int lists_done = 0;
  int skipped_numbers[$];

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at cycle %0d: %s", cycles, message);
    end
  endtask

  // Stimulus driver and write, skip and overflow monitors
  initial begin
    int valid;
    int first;
    int index;
    int mode;
    int channel;
    int number;
    int y[4];
    int y16[4];
    int sample[4];
    int overrange[4];
    int detect[4];
    int release_mask;
    int mode_ahead;
    int delta0;
    int delta1;
    int lines;
    int write_pair;
    int write_address;
    logic [47:0] write_raw;
    logic [63:0] write_filter;

    stimulus_file = $fopen("stimulus.txt", "r");
    writes_file = $fopen("writes.txt", "r");
    if (stimulus_file == 0 || writes_file == 0) begin
      $display("FAIL: stimulus files missing");
      $finish;
    end
    scanned = $fscanf(stimulus_file, "%h %h %h\n", delta0, delta1, lines);
    split_delta[0] = 16'(delta0);
    split_delta[1] = 16'(delta1);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (!first_pass_idle || bank_ready != 2'b00) begin
      fail("not idle after reset");
    end

    for (cycles = 0; cycles < lines; cycles++) begin
      @(negedge clk);

      // Outputs of the edge that took the previous line
      if (shot_skipped) begin
        skipped_numbers.push_back(int'(c_number));
        skipped_seen++;
      end
      if (shot_overflow) begin
        overflow_seen++;
      end
      if (c_valid && first_pass_idle) begin
        fail("idle with a word at the CFAR output");
      end

      // Next line
      scanned = $fscanf(stimulus_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                        valid, first, index, mode, channel, number,
                        y[0], y[1], y[2], y[3], y16[0], y16[1], y16[2], y16[3],
                        sample[0], sample[1], sample[2], sample[3],
                        overrange[0], overrange[1], overrange[2], overrange[3],
                        detect[0], detect[1], detect[2], detect[3], release_mask, mode_ahead);
      mode_in_effect = 1'(mode_ahead);
      c_valid = 1'(valid);
      c_first = 1'(first);
      c_index = 8'(index);
      c_mode = 1'(mode);
      c_channel = 5'(channel);
      c_number = 8'(number);
      for (int lane = 0; lane < LANES; lane++) begin
        c_y[lane] = FILTER_BITS'(y[lane]);
        c_y16[lane] = BUFFER_BITS'(y16[lane]);
        c_sample[SAMPLE_BITS * lane +: SAMPLE_BITS] = SAMPLE_BITS'(sample[lane]);
        c_overrange[lane] = 1'(overrange[lane]);
        c_detect[lane] = 1'(detect[lane]);
      end
      pair_release = 2'(release_mask);

      // Write port of this line, ahead of its edge
      #1;
      if (buffer_write) begin
        scanned = $fscanf(writes_file, "%h %h %h %h\n", write_pair, write_address, write_raw, write_filter);
        if (scanned != 4) begin
          fail("unexpected buffer write");
        end
        else if (buffer_pair != 1'(write_pair) || buffer_address != 8'(write_address) ||
                 buffer_raw_word != write_raw || buffer_filter_word != write_filter) begin
          fail($sformatf("buffer write pair %0d address %0d raw %h filter %h, expected %0d %0d %h %h",
                         buffer_pair, buffer_address, buffer_raw_word, buffer_filter_word,
                         write_pair, write_address, write_raw, write_filter));
        end
        writes_seen++;
        if (bank_ready[buffer_pair]) begin
          fail("write into a pair that waits for the second pass");
        end
      end
      for (int pair = 0; pair < 2; pair++) begin
        if (pair_release[pair]) begin
          if (!bank_ready[pair] || !read_done[pair]) begin
            fail($sformatf("release of pair %0d before it was listed and read", pair));
          end
        end
      end
    end
    stimulus_done = 1;
  end

  // A released bank is read again only once it is ready for a new shot
  always @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      if (pair_release[pair]) begin
        read_done[pair] <= 1'b0;
      end
    end
  end

  // Second pass stand-in: banks in order, list and buffer read-back
  initial begin
    int pair;
    int number;
    int mode;
    int channel;
    int length;
    int count;
    int more;
    int start;
    int stop;
    int peak_first;
    int peak_last;
    int peak;
    int overrange;
    int readbacks;
    int address;
    logic [47:0] raw;
    logic [63:0] filtered;
    int wait_cycles;

    lists_file = $fopen("lists.txt", "r");
    @(posedge rst_n);
    forever begin
      scanned = $fscanf(lists_file, "%h %h %h %h %h %h %h\n", pair, number, mode, channel, length, count, more);
      if (scanned != 7) begin
        break;
      end
      wait_cycles = 0;
      while (!bank_ready[pair] || read_done[pair]) begin
        @(negedge clk);
        wait_cycles++;
        if (wait_cycles > 2000) begin
          fail($sformatf("bank %0d of shot %0d never ready", pair, number));
          break;
        end
      end
      #1;
      if (bank_number[pair] != 8'(number) || bank_mode[pair] != 1'(mode) ||
          bank_channel[pair] != 5'(channel) || bank_length[pair] != 9'(length) ||
          bank_count[pair] != 4'(count) || bank_more[pair] != 1'(more)) begin
        fail($sformatf("bank %0d header number %0d mode %0d channel %0d length %0d count %0d more %0d, expected %0d %0d %0d %0d %0d %0d",
                       pair, bank_number[pair], bank_mode[pair], bank_channel[pair], bank_length[pair],
                       bank_count[pair], bank_more[pair], number, mode, channel, length, count, more));
      end
      for (int entry = 0; entry < count; entry++) begin
        scanned = $fscanf(lists_file, "%h %h %h %h %h %h\n", start, stop, peak_first, peak_last, peak, overrange);
        @(negedge clk);
        list_bank = 1'(pair);
        list_index = 3'(entry);
        #1;
        if (list_start != 10'(start) || list_end != 10'(stop) || list_peak_first != 10'(peak_first) ||
            list_peak_last != 10'(peak_last) || list_peak != FILTER_BITS'(peak) || list_overrange != 1'(overrange)) begin
          fail($sformatf("shot %0d entry %0d: start %0d end %0d peak_first %0d peak_last %0d peak %h overrange %0d, expected %0d %0d %0d %0d %h %0d",
                         number, entry, list_start, list_end, list_peak_first, list_peak_last, list_peak,
                         list_overrange, start, stop, peak_first, peak_last, peak, overrange));
        end
        entries_checked++;
      end
      scanned = $fscanf(lists_file, "%h\n", readbacks);
      for (int k = 0; k < readbacks; k++) begin
        scanned = $fscanf(lists_file, "%h %h %h\n", address, raw, filtered);
        @(negedge clk);
        buffer_read_pair = 1'(pair);
        raw_read = 1'b1;
        filter_read = 1'b1;
        raw_read_address = 8'(address);
        filter_read_address = 8'(address);
        @(negedge clk);
        raw_read = 1'b0;
        filter_read = 1'b0;
        if (raw_read_data[pair] != raw || filter_read_data[pair] != filtered) begin
          fail($sformatf("shot %0d word %0d read back raw %h filter %h, expected %h %h",
                         number, address, raw_read_data[pair], filter_read_data[pair], raw, filtered));
        end
      end
      read_done[pair] = 1'b1;
      shots_checked++;
    end
    lists_done = 1;
  end

  // Final counts
  initial begin
    int analysed;
    int skipped;
    int overflows;
    int number;
    logic [47:0] raw;
    logic [63:0] filtered;
    int pair;
    int address;

    wait (stimulus_done == 1);
    repeat (4) @(negedge clk);
    summary_file = $fopen("summary.txt", "r");
    scanned = $fscanf(summary_file, "%h %h %h\n", analysed, skipped, overflows);
    if (lists_done != 1 || shots_checked != analysed) begin
      fail($sformatf("%0d banks checked, expected %0d", shots_checked, analysed));
    end
    if (skipped_seen != skipped) begin
      fail($sformatf("%0d shots skipped, expected %0d", skipped_seen, skipped));
    end
    for (int k = 0; k < skipped && k < skipped_seen; k++) begin
      scanned = $fscanf(summary_file, "%h\n", number);
      if (skipped_numbers[k] != number) begin
        fail($sformatf("skipped shot %0d, expected %0d", skipped_numbers[k], number));
      end
    end
    if (overflow_seen != overflows) begin
      fail($sformatf("%0d overflow pulses, expected %0d", overflow_seen, overflows));
    end
    if ($fscanf(writes_file, "%h %h %h %h\n", pair, address, raw, filtered) == 4) begin
      fail("buffer writes missing");
    end
    if (!first_pass_idle) begin
      fail("not idle at the end");
    end
    $display("cycles %0d, banks %0d, entries %0d, buffer writes %0d, skipped %0d, overflow %0d",
             cycles, shots_checked, entries_checked, writes_seen, skipped_seen, overflow_seen);
    if (errors == 0) begin
      $display("PASS");
    end
    else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
