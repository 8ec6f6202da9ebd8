// Front-end unit testbench: drives the lines of the generated case file and checks every edge
module front_tb;

  import edp_pkg::*;

  parameter int TAPS = edp_pkg::TAPS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clear = 1'b0;

  always #5 clk = ~clk;

  // Stimulus
  logic [39:0]       afe_sample = '0;
  logic [3:0]        afe_overrange = '0;
  logic              afe_shot_start = 1'b0;
  logic [4:0]        afe_channel = '0;
  logic              armed = 1'b0;
  logic              mode_in_effect = 1'b0;
  logic [1:0][9:0]   gain_threshold;
  logic [1:0][7:0]   gain_hold;
  logic [1:0][7:0]   cfar_scale;
  logic [1:0][18:0]  cfar_offset;
  logic [1:0][18:0]  start_threshold;
  logic [1:0][1:0]   buffer_shift;
  logic              access_request = 1'b0;
  logic              access_write = 1'b0;
  logic [5:0]        access_address = '0;
  logic              access_half = 1'b0;
  logic [31:0]       access_wdata = '0;

  // Design outputs
  logic              afe_gain_step;
  logic              shot_accept;
  logic              shot_open;
  logic              tpl_read;
  logic [5:0]        tpl_address;
  logic [63:0]       shot_template;
  logic              access_done;
  logic [31:0]       access_rdata;
  logic              s4_valid;
  logic              s4_first;
  logic [7:0]        s4_index;
  logic              s4_mode;
  logic [4:0]        s4_channel;
  logic [7:0]        s4_number;
  logic [39:0]       s4_sample;
  logic [3:0]        s4_overrange;
  logic              f_valid;
  logic              f_first;
  logic [7:0]        f_index;
  logic              f_mode;
  logic [4:0]        f_channel;
  logic [7:0]        f_number;
  logic [3:0][18:0]  f_y;
  logic [39:0]       f_sample;
  logic [3:0]        f_overrange;
  logic              c_valid;
  logic              c_first;
  logic [7:0]        c_index;
  logic              c_mode;
  logic [4:0]        c_channel;
  logic [7:0]        c_number;
  logic [3:0][18:0]  c_y;
  logic [3:0][15:0]  c_y16;
  logic [39:0]       c_sample;
  logic [3:0]        c_overrange;
  logic [3:0]        c_detect;

  edp_input_stage u_input_stage (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .afe_sample     (afe_sample),
    .afe_overrange  (afe_overrange),
    .afe_shot_start (afe_shot_start),
    .afe_channel    (afe_channel),
    .afe_gain_step  (afe_gain_step),
    .armed          (armed),
    .mode_in_effect (mode_in_effect),
    .gain_threshold (gain_threshold),
    .gain_hold      (gain_hold),
    .shot_accept    (shot_accept),
    .shot_open      (shot_open),
    .tpl_read       (tpl_read),
    .tpl_address    (tpl_address),
    .s4_valid       (s4_valid),
    .s4_first       (s4_first),
    .s4_index       (s4_index),
    .s4_mode        (s4_mode),
    .s4_channel     (s4_channel),
    .s4_number      (s4_number),
    .s4_sample      (s4_sample),
    .s4_overrange   (s4_overrange)
  );

  edp_template_store u_template_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .tpl_read       (tpl_read),
    .tpl_address    (tpl_address),
    .shot_template  (shot_template),
    .access_request (access_request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_half    (access_half),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  edp_matched_filter #(
    .TAPS (TAPS)
  ) u_matched_filter (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .s4_valid      (s4_valid),
    .s4_first      (s4_first),
    .s4_index      (s4_index),
    .s4_mode       (s4_mode),
    .s4_channel    (s4_channel),
    .s4_number     (s4_number),
    .s4_sample     (s4_sample),
    .s4_overrange  (s4_overrange),
    .shot_template (shot_template),
    .f_valid       (f_valid),
    .f_first       (f_first),
    .f_index       (f_index),
    .f_mode        (f_mode),
    .f_channel     (f_channel),
    .f_number      (f_number),
    .f_y           (f_y),
    .f_sample      (f_sample),
    .f_overrange   (f_overrange)
  );

  edp_cfar u_cfar (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .f_valid         (f_valid),
    .f_first         (f_first),
    .f_index         (f_index),
    .f_mode          (f_mode),
    .f_channel       (f_channel),
    .f_number        (f_number),
    .f_y             (f_y),
    .f_sample        (f_sample),
    .f_overrange     (f_overrange),
    .cfar_scale      (cfar_scale),
    .cfar_offset     (cfar_offset),
    .start_threshold (start_threshold),
    .buffer_shift    (buffer_shift),
    .c_valid         (c_valid),
    .c_first         (c_first),
    .c_index         (c_index),
    .c_mode          (c_mode),
    .c_channel       (c_channel),
    .c_number        (c_number),
    .c_y             (c_y),
    .c_y16           (c_y16),
    .c_sample        (c_sample),
    .c_overrange     (c_overrange),
    .c_detect        (c_detect)
  );

  // Expected values of the line whose edge has just passed
  logic              expect_gain;
  logic              expect_done;
  logic              expect_read;
  logic [31:0]       expect_rdata;
  logic              expect_valid;
  logic              expect_first;
  logic [7:0]        expect_index;
  logic              expect_mode;
  logic [4:0]        expect_channel;
  logic [7:0]        expect_number;
  logic [39:0]       expect_sample;
  logic [3:0]        expect_overrange;
  logic [3:0][18:0]  expect_y;
  logic [3:0][15:0]  expect_y16;
  logic [3:0]        expect_detect;

  int errors = 0;
  int lines = 0;
  int words = 0;
  int detected = 0;
  int gain_cycles = 0;
  int reads = 0;

  task automatic report(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    errors++;
    if (errors <= 20) begin
      $display("line %0d: %s is %h, expected %h", lines, what, seen, wanted);
    end
  endtask

  task automatic check();
    if (afe_gain_step !== expect_gain) report("afe_gain_step", 64'(afe_gain_step), 64'(expect_gain));
    if (access_done !== expect_done) report("access_done", 64'(access_done), 64'(expect_done));
    if (expect_read && access_rdata !== expect_rdata) report("access_rdata", 64'(access_rdata), 64'(expect_rdata));
    if (c_valid !== expect_valid) report("c_valid", 64'(c_valid), 64'(expect_valid));
    if (c_detect !== expect_detect) report("c_detect", 64'(c_detect), 64'(expect_detect));
    if (expect_valid) begin
      if (c_first !== expect_first) report("c_first", 64'(c_first), 64'(expect_first));
      if (c_index !== expect_index) report("c_index", 64'(c_index), 64'(expect_index));
      if (c_mode !== expect_mode) report("c_mode", 64'(c_mode), 64'(expect_mode));
      if (c_channel !== expect_channel) report("c_channel", 64'(c_channel), 64'(expect_channel));
      if (c_number !== expect_number) report("c_number", 64'(c_number), 64'(expect_number));
      if (c_sample !== expect_sample) report("c_sample", 64'(c_sample), 64'(expect_sample));
      if (c_overrange !== expect_overrange) report("c_overrange", 64'(c_overrange), 64'(expect_overrange));
      for (int lane = 0; lane < 4; lane++) begin
        if (c_y[lane] !== expect_y[lane]) report($sformatf("c_y[%0d]", lane), 64'(c_y[lane]), 64'(expect_y[lane]));
        if (c_y16[lane] !== expect_y16[lane]) report($sformatf("c_y16[%0d]", lane), 64'(c_y16[lane]), 64'(expect_y16[lane]));
      end
      words++;
      detected += $countones(c_detect);
    end
    gain_cycles += int'(afe_gain_step);
    reads += int'(expect_read);
  endtask

  int file;

  function automatic logic [63:0] field();
    logic [63:0] value;
    int count;
    value = '0;
    count = $fscanf(file, "%h", value);
    return value;
  endfunction

  initial begin
    string path;
    string header;
    int count;
    logic started;

    if (!$value$plusargs("cases=%s", path)) begin
      $display("FAIL: no +cases=FILE");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end
    count = $fgets(header, file);

    gain_threshold = '0;
    gain_hold = '0;
    cfar_scale = '0;
    cfar_offset = '0;
    start_threshold = '0;
    buffer_shift = '0;
    started = 1'b0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    forever begin
      logic [63:0] kind;
      kind = 64'hx;
      count = $fscanf(file, "%h", kind);
      if (count != 1) break;

      // Settings take effect at once, between two edges
      if (kind == 64'd1) begin
        for (int m = 0; m < 2; m++) gain_threshold[m] = 10'(field());
        for (int m = 0; m < 2; m++) gain_hold[m] = 8'(field());
        for (int m = 0; m < 2; m++) cfar_scale[m] = 8'(field());
        for (int m = 0; m < 2; m++) cfar_offset[m] = 19'(field());
        for (int m = 0; m < 2; m++) start_threshold[m] = 19'(field());
        for (int m = 0; m < 2; m++) buffer_shift[m] = 2'(field());
        continue;
      end

      // Check the previous line after its edge, then drive this one
      if (started) begin
        check();
      end
      afe_sample = 40'(field());
      afe_overrange = 4'(field());
      afe_shot_start = 1'(field());
      afe_channel = 5'(field());
      armed = 1'(field());
      mode_in_effect = 1'(field());
      clear = 1'(field());
      access_request = 1'(field());
      access_write = 1'(field());
      access_address = 6'(field());
      access_half = 1'(field());
      access_wdata = 32'(field());
      expect_gain = 1'(field());
      expect_done = 1'(field());
      expect_read = 1'(field());
      expect_rdata = 32'(field());
      expect_valid = 1'(field());
      expect_first = 1'(field());
      expect_index = 8'(field());
      expect_mode = 1'(field());
      expect_channel = 5'(field());
      expect_number = 8'(field());
      expect_sample = 40'(field());
      expect_overrange = 4'(field());
      for (int lane = 0; lane < 4; lane++) expect_y[lane] = 19'(field());
      for (int lane = 0; lane < 4; lane++) expect_y16[lane] = 16'(field());
      expect_detect = 4'(field());
      started = 1'b1;
      lines++;
      @(negedge clk);
    end
    if (started) begin
      check();
    end
    $fclose(file);

    $display("front_tb: taps %0d, %0d lines, %0d words, %0d detected cells, %0d gain cycles, %0d read-backs",
             TAPS, lines, words, detected, gain_cycles, reads);
    if (errors == 0 && lines > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
