`timescale 1ns/1ps

// Self-checking top-level testbench of purcell_edp
module purcell_edp_tb;

  // Case sizes
  localparam int STIMULUS_SIZE = 131072;
  localparam int EXPECTED_SIZE = 65536;
  localparam int SHOT_SIZE = 4096;
  localparam int REGISTER_SIZE = 512;
  localparam logic [64:0] UNREAD = {1'b1, 64'hDEAD_0000_0000_BEEF};

  // Limits from the specification
  localparam real PHASE_MIN_NS = 3.571;
  localparam real TIME_TOLERANCE_NS = 0.0015;
  localparam real RESET_NS = 60.0;
  localparam int GAIN_STEP_LIMIT = 8;
  localparam int FABRIC_LATENCY_LIMIT = 3;

  // Port timing from the interface (section Port timing). The AFE ports count from the ADC clock edge at the pin,
  // the fabric ports from fab_clk's mean arrival at the block's port registers (+fab_insertion_ns, 0 in RTL).
  // An input is unknown from the end of its hold until its latest valid time, and each output is sampled at its
  // latest valid time: the output delay before the next edge.
  localparam real AFE_HOLD_NS = 0.4;
  localparam real AFE_INPUT_HR_NS = 3.2;
  localparam real AFE_INPUT_LR_NS = 4.5;
  localparam real AFE_OUTPUT_HR_NS = 2.5;
  localparam real AFE_OUTPUT_LR_NS = 3.5;
  localparam real FABRIC_HOLD_NS = 0.0;
  localparam real FABRIC_INPUT_NS = 6.0;
  localparam real FABRIC_OUTPUT_NS = 6.7;
  // The bench's own step after a fabric edge, so that no input changes in the time step of the edge itself
  localparam real FABRIC_STEP_NS = 0.01;
  // Latest time after rst_n falls by which each output is at its reset level (interface, section Reset)
  localparam real RESET_GAIN_STEP_NS = 7.2;
  localparam real RESET_REC_VALID_NS = 5.5;
  localparam real RESET_REC_DATA_NS = 8.0;
  localparam real RESET_REC_LAST_NS = 6.1;
  localparam real RESET_REG_ACK_NS = 3.9;
  localparam real RESET_REG_RDATA_NS = 6.4;

  // Register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_GAIN = 16'h0010;
  localparam logic [15:0] ADDRESS_SHOTS = 16'h0020;
  localparam logic [15:0] ADDRESS_DROPPED = 16'h0022;
  localparam logic [15:0] ADDRESS_TEMPLATE = 16'h0100;
  localparam logic [31:0] ID_VALUE = 32'h4544_5001;

  localparam logic [31:0] CONTROL_MODE = 32'h1;
  localparam logic [31:0] CONTROL_WINDOW = 32'h2;
  localparam logic [31:0] CONTROL_CORE_RESET = 32'h4;
  localparam logic [31:0] CONTROL_OBSERVE = 32'h8;
  localparam logic [31:0] STATUS_MODE = 32'h1;
  localparam logic [31:0] STATUS_ARMED = 32'h2;
  localparam logic [31:0] STATUS_CORE_RESET_DONE = 32'h4;
  localparam logic [31:0] STATUS_PENDING = 32'h8;

  // Ports
  logic adc_hr_clk;
  logic adc_lr_clk;
  logic fab_clk;
  logic scan_clk;
  logic rst_n;
  logic [39:0] afe_sample;
  logic [3:0] afe_overrange;
  logic afe_shot_start;
  logic [4:0] afe_channel;
  logic afe_gain_step;
  logic rec_valid;
  logic [63:0] rec_data;
  logic rec_last;
  logic rec_ready;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_mode;
  logic scan_enable;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic scan_clock_observe;

  purcell_edp dut (
    .adc_hr_clk(adc_hr_clk),
    .adc_lr_clk(adc_lr_clk),
    .afe_sample(afe_sample),
    .afe_overrange(afe_overrange),
    .afe_shot_start(afe_shot_start),
    .afe_channel(afe_channel),
    .afe_gain_step(afe_gain_step),
    .fab_clk(fab_clk),
    .rst_n(rst_n),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_last(rec_last),
    .rec_ready(rec_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_clock_observe(scan_clock_observe)
  );

  // Values that the bench drives onto the fabric inputs at their latest valid time
  logic rec_ready_drive;
  logic reg_req_drive;
  logic reg_write_drive;
  logic [15:0] reg_addr_drive;
  logic [31:0] reg_wdata_drive;
  // Each fabric output's latest valid time in the cycle
  event fab_sample;

  // Run state
  string test_name;
  int unsigned seed;
  int error_count;
  string first_error;
  bit run_over;
  bit reset_acted;
  int reset_count;

  // Case data
  logic [63:0] stimulus [0:STIMULUS_SIZE-1];
  logic [64:0] expected [0:EXPECTED_SIZE-1];
  logic [63:0] templates [0:63];
  logic [47:0] register_list [0:REGISTER_SIZE-1];
  logic [15:0] counters [0:3];
  logic [23:0] shot_list [0:SHOT_SIZE-1];
  int stimulus_count;
  int expected_count;
  int register_count;
  int shot_count;
  int expected_records;

  // Stimulus prescan
  int shot_start_index [$];
  int switch_count;
  bit template_used [0:63];
  int throughput_first_tag;
  int throughput_last_tag;
  int early_write_index [0:STIMULUS_SIZE-1];

  // Clocks
  real hr_period;
  real lr_period;
  real fab_period;
  real scan_period;
  real hr_stretch;
  real lr_stretch;
  bit lr_clock_hold;
  bit lr_clock_stopped;
  real fab_drive_delay;
  real fab_insertion;
  realtime reset_fall_time;
  bit scan_noise;

  // Model of the block's settings and registers
  logic [63:0] template_shadow [0:63];
  bit template_known [0:63];
  int gain_threshold [0:1];
  int gain_hold [0:1];
  logic [31:0] control_value;

  // Error reporting

  // Errors by kind: the message with each figure (a run of digits, hex digits, x, z, '_' and '.' that holds a
  // decimal digit) replaced by '#'
  localparam int ERROR_KINDS = 64;

`ifdef VERILATOR
  // The Verilator build copies a function's body into each caller, and the bench's main process holds over a
  // thousand error calls once its tasks are copied in: as an object's methods the tally is called, not copied.
  // Icarus Verilog, which runs the timed tests, keeps no arrays in a class, so it takes the module's arrays and
  // functions below.
  class error_tally;
    string kind [0:ERROR_KINDS-1];
    int kind_count [0:ERROR_KINDS-1];
    int kinds;
    int kinds_lost;

    static function bit figure_char(input byte c);
      return (c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F") || c == "x" || c == "z"
             || c == "X" || c == "Z" || c == "_" || c == ".";
    endfunction

    static function string kind_of(input string message);
      string kind;
      string token;
      bit digit;
      byte c;
      kind = "";
      token = "";
      digit = 1'b0;
      for (int index = 0; index <= message.len(); index++) begin
        c = 8'h00;
        if (index < message.len()) c = message[index];
        if (index < message.len() && figure_char(c)) begin
          token = {token, string'(c)};
          if (c >= "0" && c <= "9") digit = 1'b1;
        end
        else begin
          if (digit) kind = {kind, "#"};
          else kind = {kind, token};
          if (index < message.len()) kind = {kind, string'(c)};
          token = "";
          digit = 1'b0;
        end
      end
      return kind;
    endfunction

    function void count(input string message);
      string message_kind;
      message_kind = kind_of(message);
      for (int index = 0; index < kinds; index++) begin
        if (kind[index] == message_kind) begin
          kind_count[index]++;
          return;
        end
      end
      if (kinds < ERROR_KINDS) begin
        kind[kinds] = message_kind;
        kind_count[kinds] = 1;
        kinds++;
      end
      else kinds_lost++;
    endfunction

    function void report();
      for (int index = 0; index < kinds; index++) begin
        $display("ERROR KIND %0d of: %s", kind_count[index], kind[index]);
      end
      if (kinds_lost != 0) $display("ERROR KIND %0d of kinds past the first %0d", kinds_lost, ERROR_KINDS);
    endfunction
  endclass

  error_tally tally = new;
`else
  string error_kind [0:ERROR_KINDS-1];
  int error_kind_count [0:ERROR_KINDS-1];
  int error_kinds;
  int error_kinds_lost;

  function automatic bit figure_char(input byte c);
    return (c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F") || c == "x" || c == "z"
           || c == "X" || c == "Z" || c == "_" || c == ".";
  endfunction

  function automatic string kind_of(input string message);
    string kind;
    string token;
    bit digit;
    byte c;
    kind = "";
    token = "";
    digit = 1'b0;
    for (int index = 0; index <= message.len(); index++) begin
      c = 8'h00;
      if (index < message.len()) c = message[index];
      if (index < message.len() && figure_char(c)) begin
        token = {token, string'(c)};
        if (c >= "0" && c <= "9") digit = 1'b1;
      end
      else begin
        if (digit) kind = {kind, "#"};
        else kind = {kind, token};
        if (index < message.len()) kind = {kind, string'(c)};
        token = "";
        digit = 1'b0;
      end
    end
    return kind;
  endfunction

  function automatic void count_kind(input string message);
    string kind;
    kind = kind_of(message);
    for (int index = 0; index < error_kinds; index++) begin
      if (error_kind[index] == kind) begin
        error_kind_count[index]++;
        return;
      end
    end
    if (error_kinds < ERROR_KINDS) begin
      error_kind[error_kinds] = kind;
      error_kind_count[error_kinds] = 1;
      error_kinds++;
    end
    else error_kinds_lost++;
  endfunction

`endif


  function automatic void error(input string message);
    if (run_over) return;
    error_count++;
    if (error_count == 1) first_error = message;
    if (error_count <= 30) $display("ERROR %0.3f ns: %s", $realtime, message);
`ifdef VERILATOR
    tally.count(message);
`else
    count_kind(message);
`endif
  endfunction

  function automatic void note(input string message);
    if (!run_over) $display("NOTE %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (run_over) return;
`ifdef VERILATOR
    tally.report();
`else
    for (int index = 0; index < error_kinds; index++) begin
      $display("ERROR KIND %0d of: %s", error_kind_count[index], error_kind[index]);
    end
    if (error_kinds_lost != 0) $display("ERROR KIND %0d of kinds past the first %0d", error_kinds_lost, ERROR_KINDS);
`endif
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    run_over = 1'b1;
    $finish(0);
  endtask

  task automatic stop_run(input string reason);
    error(reason);
    finish_run();
  endtask

  function automatic real random_real(input real low, input real high);
    return low + (high - low) * real'($urandom_range(10000, 0)) / 10000.0;
  endfunction

  // Clocks: edges scheduled from absolute times, so the mean period is exact

  function automatic real take_stretch(input int which);
    real stretch;
    stretch = 0.0;
    if (which == 0) begin
      stretch = hr_stretch;
      hr_stretch = 0.0;
    end
    if (which == 1) begin
      stretch = lr_stretch;
      lr_stretch = 0.0;
    end
    return stretch;
  endfunction

  function automatic void set_clock(input int which, input logic level);
    case (which)
      0: adc_hr_clk = level;
      1: adc_lr_clk = level;
      2: fab_clk = level;
      default: scan_clk = level;
    endcase
  endfunction

  task automatic run_clock(input int which, input real period, input real first_rise);
    real rise;
    rise = first_rise;
    forever begin
      #(rise - $realtime);
      set_clock(which, 1'b1);
      #(rise + period / 2.0 - $realtime);
      set_clock(which, 1'b0);
      rise = rise + period + take_stretch(which);

      // adc_lr_clk held low on request, then restarted with a full low phase at least
      if (which == 1 && lr_clock_hold) begin
        lr_clock_stopped = 1'b1;
        wait (!lr_clock_hold);
        lr_clock_stopped = 1'b0;
        rise = $realtime + random_real(period / 2.0, period);
      end
    end
  endtask

  // A bus in its change: each bit that moves is unknown
  function automatic logic [63:0] changing(input logic [63:0] now, input logic [63:0] next);
    logic [63:0] differ;
    differ = now ^ next;
    return (now & ~differ) | (differ & 64'bx);
  endfunction

  // AFE driver

  bit afe_mode;
  int afe_tag;
  int afe_index;

  task automatic wait_afe_edge();
    if (afe_mode) @(posedge adc_lr_clk);
    else @(posedge adc_hr_clk);
  endtask

  // Each bit that changes is unknown from the end of the AFE's hold until its latest valid time; a bit that keeps its
  // level does not move
  task automatic drive_afe(input logic [63:0] word, input int tag);
    bit mode;
    wait_afe_edge();
    mode = afe_mode;
    #(AFE_HOLD_NS);
    afe_sample = 40'(changing(64'(afe_sample), 64'(word[39:0])));
    afe_overrange = 4'(changing(64'(afe_overrange), 64'(word[43:40])));
    afe_shot_start = 1'(changing(64'(afe_shot_start), 64'(word[44])));
    afe_channel = 5'(changing(64'(afe_channel), 64'(word[49:45])));
    #((mode ? AFE_INPUT_LR_NS : AFE_INPUT_HR_NS) - AFE_HOLD_NS);
    afe_sample = word[39:0];
    afe_overrange = word[43:40];
    afe_shot_start = word[44];
    afe_channel = word[49:45];
    afe_tag = tag;
  endtask

  task automatic drive_quiet(input int words);
    for (int count = 0; count < words; count++) drive_afe(64'h0, 0);
  endtask

  function automatic bit word_raises(input logic [63:0] word, input int threshold);
    bit raise;
    raise = |word[43:40];
    for (int lane = 0; lane < 4; lane++) begin
      if (int'(word[10*lane +: 10]) > threshold) raise = 1'b1;
    end
    return raise;
  endfunction

  // Gain step model, one step per edge of the AFE clock in effect.
  // Exact: the flag must equal the model. Otherwise (a disarm whose moment the
  // bench cannot see) the flag may only be high where the word stream, taken as
  // armed, would hold it high.

  bit gain_exact;
  bit gain_armed;
  bit gain_gate;
  int gain_count_exact;
  int gain_count_upper;
  bit [1:0] gain_history_exact;
  bit [1:0] gain_history_upper;
  int afe_edge_count;
  bit gain_episode_open;
  int gain_episode_edge;
  int gain_episodes;
  int gain_latency_worst;
  realtime throughput_first_time;
  realtime throughput_last_time;
  int throughput_first_edge;
  int throughput_last_edge;
  bit throughput_last_mode;

  function automatic void gain_disarm_uncertain();
    gain_exact = 1'b0;
    gain_episode_open = 1'b0;
  endfunction

  function automatic void gain_disarm_certain();
    gain_exact = 1'b1;
    gain_armed = 1'b0;
    gain_gate = 1'b0;
    gain_count_exact = 0;
    gain_count_upper = 0;
    gain_history_exact = 2'b00;
    gain_history_upper = 2'b00;
    gain_episode_open = 1'b0;
  endfunction

  function automatic void gain_armed_seen();
    gain_armed = 1'b1;
    gain_gate = 1'b0;
  endfunction

  function automatic void capture_word(input bit mode);
    logic [63:0] word;
    bit raise;
    bit raise_exact;
    int hold;
    word = {14'h0, afe_channel, afe_shot_start, afe_overrange, afe_sample};
    afe_edge_count++;
    if (afe_tag != 0 && afe_tag == throughput_first_tag) begin
      throughput_first_time = $realtime;
      throughput_first_edge = afe_edge_count;
    end
    if (afe_tag != 0 && afe_tag == throughput_last_tag) begin
      throughput_last_time = $realtime;
      throughput_last_edge = afe_edge_count;
      throughput_last_mode = mode;
    end
    hold = gain_hold[mode];
    raise = word_raises(word, gain_threshold[mode]) && hold != 0;
    if (gain_armed && afe_shot_start === 1'b1) gain_gate = 1'b1;
    raise_exact = raise && gain_armed && gain_gate;
    if (gain_history_exact[1]) gain_count_exact = hold;
    else if (gain_count_exact > 0) gain_count_exact--;
    if (gain_history_upper[1]) gain_count_upper = hold;
    else if (gain_count_upper > 0) gain_count_upper--;
    if (gain_exact && raise_exact && !gain_episode_open && !gain_history_exact[0] && gain_count_exact <= 1) begin
      gain_episode_open = 1'b1;
      gain_episode_edge = afe_edge_count;
    end
    gain_history_exact = {gain_history_exact[0], raise_exact};
    gain_history_upper = {gain_history_upper[0], raise};
  endfunction

  function automatic void check_gain_flag();
    logic flag;
    int latency;
    flag = afe_gain_step;
    if (!reset_acted) return;
    if (rst_n !== 1'b1) begin
      if ($realtime >= reset_fall_time + RESET_GAIN_STEP_NS && flag !== 1'b0) error("afe_gain_step not low during rst_n");
      return;
    end
    if (gain_exact) begin
      if (flag !== (gain_count_exact != 0)) begin
        error($sformatf("afe_gain_step %b, expected %b (edge %0d, hold left %0d)",
                        flag, gain_count_exact != 0, afe_edge_count, gain_count_exact));
      end
    end
    else begin
      if (flag !== 1'b0 && !(flag === 1'b1 && gain_count_upper != 0)) begin
        error($sformatf("afe_gain_step %b with no word to raise it", flag));
      end
    end
    if (gain_episode_open && afe_edge_count > gain_episode_edge) begin
      latency = afe_edge_count - gain_episode_edge;
      if (flag === 1'b1) begin
        gain_episode_open = 1'b0;
        gain_episodes++;
        if (latency > gain_latency_worst) gain_latency_worst = latency;
      end
      else if (latency > GAIN_STEP_LIMIT) begin
        gain_episode_open = 1'b0;
        error($sformatf("afe_gain_step not raised within %0d cycles of the word", GAIN_STEP_LIMIT));
      end
    end
  endfunction

  // afe_gain_step is judged at its latest valid time, the AFE's output delay before the next edge
  task automatic capture_loop();
    bit mode;
    forever begin
      mode = afe_mode;

      // No word while adc_lr_clk is stopped; the loop moves to adc_hr_clk once HR is in effect
      if (mode && lr_clock_stopped) begin
        wait (!lr_clock_stopped || !afe_mode);
        continue;
      end
      if (mode) @(posedge adc_lr_clk or posedge lr_clock_stopped);
      else @(posedge adc_hr_clk);
      if (mode && lr_clock_stopped) continue;
      capture_word(mode);
      if (mode) #(lr_period - AFE_OUTPUT_LR_NS);
      else #(hr_period - AFE_OUTPUT_HR_NS);
      check_gain_flag();
    end
  endtask

  // Fabric inputs: each bit that changes is unknown from the end of its hold until its latest valid time after the
  // fab_clk edge at the registers. The bench sets the next values one step after the edge, and this loop reads them
  // one step later.
  task automatic fabric_input_loop();
    forever begin
      @(posedge fab_clk);
      #(fab_insertion + FABRIC_HOLD_NS + 2.0 * FABRIC_STEP_NS);
      rec_ready = 1'(changing(64'(rec_ready), 64'(rec_ready_drive)));
      reg_req = 1'(changing(64'(reg_req), 64'(reg_req_drive)));
      reg_write = 1'(changing(64'(reg_write), 64'(reg_write_drive)));
      reg_addr = 16'(changing(64'(reg_addr), 64'(reg_addr_drive)));
      reg_wdata = 32'(changing(64'(reg_wdata), 64'(reg_wdata_drive)));
      #(FABRIC_INPUT_NS - FABRIC_HOLD_NS - 2.0 * FABRIC_STEP_NS);
      rec_ready = rec_ready_drive;
      reg_req = reg_req_drive;
      reg_write = reg_write_drive;
      reg_addr = reg_addr_drive;
      reg_wdata = reg_wdata_drive;
    end
  endtask

  // Fabric outputs are judged at their latest valid time, the output delay before the next edge at the registers
  task automatic fabric_sample_loop();
    forever begin
      @(posedge fab_clk);
      #(fab_period - FABRIC_OUTPUT_NS + fab_insertion);
      -> fab_sample;
    end
  endtask

  // Record stream

  typedef enum int {STREAM_OFF, STREAM_COMPARE, STREAM_SUBSEQUENCE} stream_mode_t;
  typedef enum int {READY_RANDOM, READY_LOW, READY_HIGH, READY_BURST} ready_pattern_t;

  stream_mode_t stream_mode;
  ready_pattern_t ready_pattern;
  int ready_duty;
  int ready_hold_index;
  int burst_left;
  int burst_low_length;
  bit burst_level;
  int stream_index;
  int beats_in_record;
  int beats_received;
  int records_received;
  int records_skipped;
  int subsequence_record;
  realtime last_beat_time;
  bit beat_matched [0:EXPECTED_SIZE-1];
  bit beat_is_header [0:EXPECTED_SIZE-1];
  int shot_number_base;
  int stream_shot_base;
  int stream_passes;
  int stream_pass;
  int record_start [0:EXPECTED_SIZE-1];

  task automatic ready_loop();
    forever begin
      @(posedge fab_clk);
      #(fab_drive_delay);
      if (ready_hold_index == stream_index) rec_ready_drive = 1'b0;
      else begin
        case (ready_pattern)
          READY_LOW: rec_ready_drive = 1'b0;
          READY_HIGH: rec_ready_drive = 1'b1;
          READY_BURST: begin
            if (burst_left == 0) begin
              burst_level = !burst_level;
              if (burst_level) burst_left = burst_low_length + $urandom_range(32, 0);
              else begin
                burst_left = $urandom_range(64, 1);
                burst_low_length = burst_left;
              end
            end
            burst_left--;
            rec_ready_drive = burst_level;
          end
          default: rec_ready_drive = $urandom_range(99, 0) < ready_duty;
        endcase
      end
    end
  endtask

  function automatic void start_stream(input stream_mode_t mode);
    stream_mode = mode;
    stream_shot_base = shot_number_base;
    stream_passes = 1;
    stream_pass = 0;
    stream_index = 1;
    beats_in_record = 0;
    beats_received = 0;
    records_received = 0;
    records_skipped = 0;
    subsequence_record = 1;
    last_beat_time = $realtime;
    for (int index = 0; index <= expected_count; index++) beat_matched[index] = 1'b0;
  endfunction

  // Shot numbers count from the last rst_n or core-only reset
  function automatic logic [64:0] expected_beat(input int index);
    logic [64:0] beat;
    beat = expected[index];
    if (beat_is_header[index]) beat[7:0] = beat[7:0] + 8'(stream_shot_base + stream_pass * int'(counters[0]));
    return beat;
  endfunction

  function automatic void accept_beat(input logic [63:0] data, input logic last);
    logic [64:0] beat;
    int record;
    beat = {last, data};
    beats_received++;
    last_beat_time = $realtime;
    if (stream_mode == STREAM_OFF) begin
      error($sformatf("record beat %h_%h with no record due", last, data));
      return;
    end
    // Records over several passes of the case, in order, whole ones dropped
    if (stream_mode == STREAM_SUBSEQUENCE && beats_in_record == 0) begin
      record = subsequence_record;
      forever begin
        if (record > expected_records * stream_passes) break;
        stream_pass = (record - 1) / expected_records;
        if (expected_beat(record_start[(record - 1) % expected_records + 1]) === beat) break;
        record++;
      end
      if (record > expected_records * stream_passes) begin
        error($sformatf("record %h matches no later expected record", data));
        stream_mode = STREAM_OFF;
        return;
      end
      records_skipped += record - subsequence_record;
      stream_index = record_start[(record - 1) % expected_records + 1];
      subsequence_record = record + 1;
    end
    if (stream_index > expected_count) begin
      error($sformatf("extra record beat %h_%h after the %0d expected", last, data, expected_count));
    end
    else if (beat !== expected_beat(stream_index)) begin
      error($sformatf("record beat %0d: %h_%h, expected %h_%h", stream_index, last, data,
                      expected_beat(stream_index)[64], expected_beat(stream_index)[63:0]));
    end
    else beat_matched[stream_index] = 1'b1;
    stream_index++;
    if (last === 1'b1) begin
      beats_in_record = 0;
      records_received++;
    end
    else beats_in_record++;
  endfunction

  task automatic stream_loop();
    bit held;
    logic [63:0] held_data;
    logic held_last;
    logic valid;
    logic [63:0] data;
    logic last;
    int seen_reset;
    held = 1'b0;
    seen_reset = 0;
    forever begin
      @(fab_sample);
      valid = rec_valid;
      data = rec_data;
      last = rec_last;
      if (!reset_acted) continue;
      if (rst_n !== 1'b1 || seen_reset != reset_count) begin
        if (rst_n !== 1'b1 && $realtime >= reset_fall_time + RESET_REC_VALID_NS && valid !== 1'b0) begin
          error("rec_valid not low during rst_n");
        end
        if (rst_n !== 1'b1 && $realtime >= reset_fall_time + RESET_REC_DATA_NS && data !== 64'h0) begin
          error("rec_data not zero during rst_n");
        end
        if (rst_n !== 1'b1 && $realtime >= reset_fall_time + RESET_REC_LAST_NS && last !== 1'b0) begin
          error("rec_last not low during rst_n");
        end
        held = 1'b0;
        seen_reset = reset_count;
        continue;
      end
      if (valid !== 1'b0 && valid !== 1'b1) error("rec_valid unknown");
      if (held && (valid !== 1'b1 || data !== held_data || last !== held_last)) begin
        error($sformatf("record beat %h_%h withdrawn or changed before it transferred", held_last, held_data));
      end
      if (stream_mode == STREAM_OFF && valid === 1'b1 && !held) error("rec_valid with no record due");
      held = 1'b0;
      if (valid === 1'b1 && rec_ready === 1'b1) begin
        @(posedge fab_clk);
        if (rst_n === 1'b1) accept_beat(data, last);
      end
      else if (valid === 1'b1) begin
        held = 1'b1;
        held_data = data;
        held_last = last;
      end
    end
  endtask

  // Register port

  bit reg_busy;
  bit reg_in_flight;
  bit reg_write_in_flight;
  int unsigned reg_sequence;
  int unsigned reg_release_sequence;
  realtime reg_ack_edge;
  int reg_latency;
  int reg_timeout;
  realtime reg_start;
  realtime reset_release;

  task automatic release_loop();
    forever begin
      @(posedge fab_clk);
      #(fab_drive_delay);
      if (reg_release_sequence != 0 && reg_release_sequence == reg_sequence) begin
        reg_req_drive = 1'b0;
        reg_write_drive = 1'b0;
        reg_addr_drive = 16'h0;
        reg_wdata_drive = 32'h0;
      end
      reg_release_sequence = 0;
    end
  endtask

  // One request; done is low when rst_n cut it short
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int unsigned request_number;
    int cycles;
    while (reg_busy) @(negedge fab_clk);
    reg_busy = 1'b1;
    if ($realtime != reg_ack_edge) @(posedge fab_clk);
    #(fab_drive_delay);
    reg_sequence++;
    request_number = reg_sequence;
    reg_req_drive = 1'b1;
    reg_write_drive = write;
    reg_addr_drive = address;
    reg_wdata_drive = write ? data : 32'h0;
    reg_in_flight = 1'b1;
    reg_write_in_flight = write;
    reg_start = $realtime;
    cycles = 0;
    done = 1'b0;
    read_data = 32'h0;
    forever begin
      @(fab_sample);
      cycles++;
      if (rst_n !== 1'b1) begin
        reg_req_drive = 1'b0;
        reg_write_drive = 1'b0;
        reg_addr_drive = 16'h0;
        reg_wdata_drive = 32'h0;
        break;
      end
      if (reg_ack === 1'b1) begin
        read_data = reg_rdata;
        done = 1'b1;
        break;
      end
      if (cycles > reg_timeout) begin
        stop_run($sformatf("no reg_ack in %0d cycles for %s of 0x%h", cycles, write ? "write" : "read", address));
      end
    end
    reg_latency = cycles;
    if (done) begin
      @(posedge fab_clk);
      reg_ack_edge = $realtime;
      reg_release_sequence = request_number;
    end
    reg_in_flight = 1'b0;
    reg_busy = 1'b0;
  endtask

  function automatic bit fabric_register(input logic [15:0] address);
    return address < 16'h0020;
  endfunction

  // The fabric domain may still be leaving rst_n in its first few cycles
  function automatic void check_latency(input logic [15:0] address);
    if (reg_start < reset_release + 4.0 * fab_period) return;
    if (fabric_register(address) && reg_latency > FABRIC_LATENCY_LIMIT) begin
      error($sformatf("register 0x%h answered after %0d cycles", address, reg_latency));
    end
  endfunction

  function automatic void note_setting(input logic [15:0] address, input logic [31:0] data);
    if (address == ADDRESS_GAIN || address == ADDRESS_GAIN + 16'd8) begin
      gain_threshold[address[3]] = int'(data[9:0]);
      gain_hold[address[3]] = int'(data[23:16]);
    end
    if (address == ADDRESS_CONTROL) control_value = data & 32'hF;
  endfunction

  task automatic reg_write_checked(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit done;
    if (address == ADDRESS_CONTROL && data[3] != observe_on) observe_settled = 1.0e12;
    reg_access(1'b1, address, data, read_data, done);
    if (!done) stop_run($sformatf("write of 0x%h cut by a reset", address));
    note_setting(address, data);
    if (address == ADDRESS_CONTROL) set_observe(data[3]);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] read_data);
    bit done;
    reg_access(1'b0, address, 32'h0, read_data, done);
    if (!done) stop_run($sformatf("read of 0x%h cut by a reset", address));
    check_latency(address);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] read_data;
    reg_read(address, read_data);
    if (read_data !== value) error($sformatf("%s: register 0x%h reads 0x%h, expected 0x%h", what, address, read_data, value));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    realtime limit;
    limit = $realtime + 100000.0;
    forever begin
      reg_read(ADDRESS_STATUS, status);
      if ((status & mask) == value) break;
      if ($realtime > limit) stop_run($sformatf("STATUS 0x%h: %s not reached in 100 us", status, what));
    end
  endtask

  function automatic logic [15:0] template_address(input int address, input bit half);
    return ADDRESS_TEMPLATE + 16'(2 * address + half);
  endfunction

  task automatic write_template(input int address, input logic [63:0] word);
    reg_write_checked(template_address(address, 1'b0), word[31:0]);
    reg_write_checked(template_address(address, 1'b1), word[63:32]);
    template_shadow[address] = word;
    template_known[address] = 1'b1;
  endtask

  task automatic check_template(input int address, input string what);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(template_address(address, 1'b0), low);
    reg_read(template_address(address, 1'b1), high);
    if ({high, low} !== template_shadow[address]) begin
      error($sformatf("%s: template %0d reads %h, expected %h", what, address, {high, low}, template_shadow[address]));
    end
  endtask

  task automatic protocol_loop();
    logic ack_before;
    bit ack_settled;
    bit rdata_settled;
    ack_before = 1'b0;
    forever begin
      @(fab_sample);
      if (!reset_acted) continue;
      // While rst_n is low, each output is judged once the reset has had its propagation time to reach it
      ack_settled = rst_n === 1'b1 || $realtime >= reset_fall_time + RESET_REG_ACK_NS;
      rdata_settled = rst_n === 1'b1 || $realtime >= reset_fall_time + RESET_REG_RDATA_NS;
      if (rst_n !== 1'b1 && ack_settled && reg_ack !== 1'b0) error("reg_ack not low during rst_n");
      if (ack_settled) begin
        if (reg_ack === 1'b1 && ack_before === 1'b1) error("reg_ack high for two cycles");
        if (reg_ack === 1'b1 && !reg_in_flight) error("reg_ack with no request");
        if (reg_ack !== 1'b1 && reg_ack !== 1'b0) error("reg_ack unknown");
      end
      if (rdata_settled && !(reg_ack === 1'b1 && !reg_write_in_flight) && reg_rdata !== 32'h0) begin
        error($sformatf("reg_rdata 0x%h outside a read acknowledge", reg_rdata));
      end
      if (scan_mode === 1'b0 && scan_out !== 8'h00) error($sformatf("scan_out 0x%h with scan_mode low", scan_out));
      ack_before = reg_ack;
    end
  endtask

  // Core clock observation

  bit observe_on;
  realtime observe_settled;
  realtime observe_steady_since;
  realtime observe_last_edge;
  int observe_phases;
  real observe_shortest_high;
  real observe_shortest_low;

  function automatic void observe_steady(input bit steady);
    observe_steady_since = steady ? $realtime : 1.0e12;
  endfunction

  task automatic observe_loop();
    realtime now;
    real phase;
    real half;
    forever begin
      @(scan_clock_observe);
      now = $realtime;
      if (!reset_acted || rst_n !== 1'b1 || now < observe_settled) begin
        observe_last_edge = -1.0;
        continue;
      end
      if (!observe_on) begin
        error("scan_clock_observe toggles with CONTROL.observe_enable clear");
        continue;
      end
      if (scan_clock_observe !== 1'b0 && scan_clock_observe !== 1'b1) error("scan_clock_observe unknown");
      if (observe_last_edge >= 0.0) begin
        phase = now - observe_last_edge;
        observe_phases++;
        if (scan_clock_observe === 1'b0 && phase < observe_shortest_high) observe_shortest_high = phase;
        if (scan_clock_observe === 1'b1 && phase < observe_shortest_low) observe_shortest_low = phase;
        if (phase < PHASE_MIN_NS - 0.0005) begin
          error($sformatf("core clock %s phase of %0.4f ns at scan_clock_observe",
                          scan_clock_observe === 1'b0 ? "high" : "low", phase));
        end
        half = (afe_mode ? lr_period : hr_period) / 2.0;
        if (observe_last_edge >= observe_steady_since && (phase < half - TIME_TOLERANCE_NS || phase > half + TIME_TOLERANCE_NS)) begin
          error($sformatf("core clock phase %0.4f ns at scan_clock_observe, expected %0.4f ns in %s mode",
                          phase, half, afe_mode ? "LR" : "HR"));
        end
      end
      observe_last_edge = now;
    end
  endtask

  // Resets

  function automatic void settings_after_reset();
    gain_threshold[0] = 900;
    gain_threshold[1] = 900;
    gain_hold[0] = 16;
    gain_hold[1] = 16;
    control_value = 32'h0;
    observe_on = 1'b0;
    observe_settled = $realtime + 4.0 * fab_period;
    observe_steady(1'b0);
  endfunction

  // scan_mode inside rst_n: with scan_enable high the core clock at
  // scan_clock_observe follows scan_clk
  task automatic scan_clock_check();
    #(random_real(1.0, 5.0));
    scan_mode = 1'b1;
    #(random_real(1.0, 5.0));
    scan_enable = 1'b1;
    repeat (2) @(posedge scan_clk);
    for (int cycle = 0; cycle < 8; cycle++) begin
      @(posedge scan_clk);
      #(scan_period / 4.0);
      if (scan_clock_observe !== 1'b1) error($sformatf("scan_clock_observe %b in the high phase of scan_clk in scan mode", scan_clock_observe));
      @(negedge scan_clk);
      #(scan_period / 4.0);
      if (scan_clock_observe !== 1'b0) error($sformatf("scan_clock_observe %b in the low phase of scan_clk in scan mode", scan_clock_observe));
    end
    scan_enable = 1'b0;
    #(random_real(1.0, 5.0));
    scan_mode = 1'b0;
    #(random_real(5.0, 20.0));
  endtask

  // Pulse rst_n at its minimum length, or around a scan-mode check, then
  // access the port in the first cycle after
  task automatic pulse_reset(input bit scan = 1'b0);
    logic [31:0] read_data;
    @(posedge fab_clk);
    #(random_real(0.5, 6.0));
    rst_n = 1'b0;
    reset_acted = 1'b1;
    reset_count++;
    shot_number_base = 0;
    shots_driven = 0;
    stream_mode = STREAM_OFF;
    gain_disarm_certain();
    settings_after_reset();
    ready_hold_index = -1;
    ready_pattern = READY_HIGH;
    if (scan) scan_clock_check();
    else #(RESET_NS);
    rst_n = 1'b1;
    reset_release = $realtime;
    reg_read(ADDRESS_ID, read_data);
    if (read_data !== ID_VALUE) error($sformatf("ID reads 0x%h in the first cycle after rst_n", read_data));
    for (int address = 0; address < 64; address++) begin
      if (template_known[address]) begin
        check_template(address, "template kept through rst_n");
        break;
      end
    end
  endtask

  // Settings and mode

  task automatic write_control_and_wait(input logic [31:0] value);
    bit mode;
    mode = value[0];
    observe_steady(1'b0);
    gain_disarm_uncertain();
    if (mode != afe_mode) begin
      if (mode) lr_stretch = random_real(0.0, lr_period);
      else hr_stretch = random_real(0.0, hr_period);
    end
    reg_write_checked(ADDRESS_CONTROL, value);
    settle_after_control(value);
  endtask

  task automatic settle_after_control(input logic [31:0] value);
    bit mode;
    mode = value[0];
    wait_status(STATUS_PENDING, 32'h0, "settings applied");
    gain_disarm_certain();
    wait_status(STATUS_MODE | STATUS_ARMED, {30'h0, 1'b1, mode}, "mode in effect and armed");
    afe_mode = mode;
    gain_armed_seen();
    repeat ($urandom_range(8, 2)) @(posedge fab_clk);
    observe_steady(1'b1);
  endtask

  function automatic void set_observe(input bit enable);
    if (enable != observe_on || observe_settled > $realtime + 4.0 * fab_period) begin
      observe_on = enable;
      observe_settled = $realtime + 4.0 * fab_period;
    end
  endfunction

  task automatic write_case_registers();
    logic [15:0] address;
    logic [31:0] data;
    for (int line = 1; line <= register_count; line++) begin
      address = register_list[line][47:32];
      data = register_list[line][31:0];
      if (address == ADDRESS_CONTROL) write_control_and_wait((data & (CONTROL_MODE | CONTROL_WINDOW)) | (control_value & CONTROL_OBSERVE));
      else reg_write_checked(address, data);
    end
  endtask

  task automatic load_templates();
    for (int address = 0; address < 64; address++) write_template(address, templates[address]);
  endtask

  // Traffic

  bit traffic_abort;
  bit traffic_running;
  int traffic_end_edge;
  logic [31:0] early_value;
  int switches_done;
  int shots_driven;
  bit switch_write_done;
  bit switch_write_busy;
  bit read_shots_in_switch;

  int early_writes;

  task automatic early_control_write(input logic [31:0] value);
    early_writes++;
    switch_write_busy = 1'b1;
    switch_write_done = 1'b0;
    observe_steady(1'b0);
    gain_disarm_uncertain();
    if (value[0] != afe_mode) begin
      if (value[0]) lr_stretch = random_real(0.0, lr_period);
      else hr_stretch = random_real(0.0, hr_period);
    end
    reg_write_checked(ADDRESS_CONTROL, value);
    switch_write_done = 1'b1;
    switch_write_busy = 1'b0;
  endtask

  task automatic perform_switch(input bit mode);
    logic [31:0] value;
    logic [31:0] shots;
    value = (control_value & ~CONTROL_MODE) | {31'h0, mode};
    drive_quiet($urandom_range(24, 1));
    if (switch_write_busy || switch_write_done) begin
      wait (!switch_write_busy);
    end
    else begin
      observe_steady(1'b0);
      gain_disarm_uncertain();
      if (mode != afe_mode) begin
        if (mode) lr_stretch = random_real(0.0, lr_period);
        else hr_stretch = random_real(0.0, hr_period);
      end
      reg_write_checked(ADDRESS_CONTROL, value);
    end
    switch_write_done = 1'b0;
    if (read_shots_in_switch && switches_done % 4 == 0) begin
      reg_read(ADDRESS_SHOTS, shots);
      if (shots !== 32'(shots_driven % 65536)) error($sformatf("SHOTS reads %0d during a mode switch, expected %0d", shots, shots_driven));
    end
    settle_after_control(value);
    switches_done++;
    drive_quiet($urandom_range(16, 4));
  endtask

  task automatic run_traffic();
    logic [63:0] word;
    traffic_running = 1'b1;
    traffic_abort = 1'b0;
    switches_done = 0;
    shots_driven = 0;
    switch_write_done = 1'b0;
    switch_write_busy = 1'b0;
    drive_quiet($urandom_range(8, 2));
    for (int index = 1; index <= stimulus_count; index++) begin
      if (traffic_abort) break;
      word = stimulus[index];
      if (early_write_index[index] != 0 && !switch_write_busy) begin
        early_value = (control_value & ~CONTROL_MODE) | {31'h0, stimulus[early_write_index[index]][57]};
        switch_write_busy = 1'b1;
        fork
          early_control_write(early_value);
        join_none
      end
      if (word[56]) perform_switch(word[57]);
      afe_index = index;
      drive_afe(word, index);
      if (word[44] && gain_armed) shots_driven++;
    end
    drive_afe(64'h0, 0);
    traffic_end_edge = afe_edge_count;
    shot_number_base += shots_driven;
    traffic_running = 1'b0;
  endtask

  task automatic start_traffic();
    traffic_running = 1'b1;
    fork
      run_traffic();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_abort = 1'b1;
    wait (!traffic_running);
    traffic_abort = 1'b0;
  endtask

  // Wait for every expected beat, then for strays, then compare the counters
  task automatic drain_and_check(input bit counters_too);
    realtime drain_start;
    drain_start = $realtime;
    while (stream_index <= expected_count) begin
      @(posedge fab_clk);
      if ($realtime - (last_beat_time > drain_start ? last_beat_time : drain_start) > 40000.0) begin
        error($sformatf("record stream stopped after %0d of %0d beats", stream_index - 1, expected_count));
        break;
      end
    end
    repeat (120) @(posedge fab_clk);
    while (afe_edge_count < traffic_end_edge + 360) @(posedge fab_clk);
    if (counters_too) check_counters(1'b0);
  endtask

  task automatic check_counters(input bit skip_dropped);
    string names [0:3];
    names = '{"SHOTS", "SKIPPED_SHOTS", "DROPPED_RECORDS", "OVERFLOW_SHOTS"};
    for (int counter = 0; counter < 4; counter++) begin
      if (!(skip_dropped && counter == 2)) reg_expect(ADDRESS_SHOTS + 16'(counter), {16'h0, counters[counter]}, names[counter]);
    end
    reg_expect(ADDRESS_STATUS, {28'h0, 1'b0, 1'b0, 1'b1, afe_mode}, "STATUS after the case");
  endtask

  task automatic run_case();
    start_stream(STREAM_COMPARE);
    run_traffic();
    drain_and_check(1'b1);
  endtask

  // Throughput over shots whose records all matched
  task automatic report_throughput(input string figure);
    int beat;
    int records;
    bit matched;
    bit last;
    longint samples;
    int matched_shots;
    real duration;
    beat = 1;
    samples = 0;
    matched_shots = 0;
    for (int shot = 1; shot <= shot_count; shot++) begin
      records = int'(shot_list[shot][14:11]);
      matched = 1'b1;
      for (int record = 0; record < records; record++) begin
        last = 1'b0;
        while (!last && beat <= expected_count) begin
          if (!beat_matched[beat]) matched = 1'b0;
          last = expected[beat][64];
          beat++;
        end
        if (!last) matched = 1'b0;
      end
      if (matched) begin
        samples += longint'(shot_list[shot][10:0]);
        matched_shots++;
      end
    end
    if (beat != expected_count + 1) error("shots.hex and expected.hex disagree on the records");
    if (throughput_first_time < 0.0 || throughput_last_time < throughput_first_time) begin
      error("throughput window not seen");
      return;
    end
    // Edges times the period, since edge times are rounded to the picosecond
    if (switch_count == 0) duration = real'(throughput_last_edge - throughput_first_edge + 1) * (throughput_last_mode ? lr_period : hr_period);
    else duration = throughput_last_time - throughput_first_time + (throughput_last_mode ? lr_period : hr_period);
    note($sformatf("%0d of %0d shots matched, %0d samples in %0.3f ns", matched_shots, shot_count, samples, duration));
    $display("FIGURE %s %0.3f", figure, real'(samples) * 1000.0 / duration);

    // Window of sustained traffic, from the first shot's first word to the end of the last shot's last word
    $display("FIGURE %s_traffic_from_ns %0.3f", figure.substr(0, 1), throughput_first_time);
    $display("FIGURE %s_traffic_to_ns %0.3f", figure.substr(0, 1),
             throughput_last_time + (throughput_last_mode ? lr_period : hr_period));
  endtask

  // Case files

  function automatic string case_file(input string name);
    return {"tests/cases/", test_name, "/", name};
  endfunction

  task automatic load_case();
    stimulus[0] = UNREAD[63:0];
    expected[0] = UNREAD;
    register_list[0] = UNREAD[47:0];
    shot_list[0] = UNREAD[23:0];
    templates[63] = UNREAD[63:0];
    counters[3] = 16'hDEAD;
    $readmemh(case_file("stimulus.hex"), stimulus);
    $readmemh(case_file("expected.hex"), expected);
    $readmemh(case_file("templates.hex"), templates);
    $readmemh(case_file("registers.hex"), register_list);
    $readmemh(case_file("counters.hex"), counters);
    $readmemh(case_file("shots.hex"), shot_list);
    if (stimulus[0] === UNREAD[63:0]) stop_run({"missing ", case_file("stimulus.hex")});
    if (expected[0] === UNREAD) stop_run({"missing ", case_file("expected.hex")});
    if (register_list[0] === UNREAD[47:0]) stop_run({"missing ", case_file("registers.hex")});
    if (shot_list[0] === UNREAD[23:0]) stop_run({"missing ", case_file("shots.hex")});
    if (templates[63] === UNREAD[63:0]) stop_run({"missing or short ", case_file("templates.hex")});
    if (counters[3] === 16'hDEAD) stop_run({"missing or short ", case_file("counters.hex")});
    stimulus_count = int'(stimulus[0]);
    expected_count = int'(expected[0]);
    register_count = int'(register_list[0]);
    shot_count = int'(shot_list[0]);
    if (stimulus_count >= STIMULUS_SIZE || expected_count >= EXPECTED_SIZE || register_count >= REGISTER_SIZE || shot_count >= SHOT_SIZE) begin
      stop_run("case larger than the bench's arrays");
    end
    expected_records = 0;
    for (int beat = 1; beat <= expected_count; beat++) begin
      beat_is_header[beat] = beat == 1 || expected[beat - 1][64];
      if (beat_is_header[beat]) begin
        expected_records++;
        record_start[expected_records] = beat;
      end
    end
  endtask

  // Shot starts, switches, templates in use, throughput window and early switch writes
  task automatic prescan();
    bit mode;
    int last_start;
    int low;
    int high;
    logic [63:0] word;
    mode = 1'b0;
    for (int line = 1; line <= register_count; line++) begin
      if (register_list[line][47:32] == ADDRESS_CONTROL) mode = register_list[line][0];
    end
    switch_count = 0;
    last_start = 0;
    throughput_first_tag = 0;
    throughput_last_tag = 0;
    for (int address = 0; address < 64; address++) template_used[address] = 1'b0;
    for (int index = 1; index <= stimulus_count; index++) begin
      word = stimulus[index];
      early_write_index[index] = 0;
      if (word[56]) begin
        switch_count++;
        // A random share of the writes lands while the last shot is still open
        if (last_start != 0 && $urandom_range(2, 0) == 0) begin
          low = last_start + 128;
          high = index - 1;
          if (low <= high) early_write_index[$urandom_range(high, low)] = index;
        end
        mode = word[57];
        last_start = 0;
      end
      if (word[44]) begin
        shot_start_index.push_back(index);
        template_used[{mode, word[49:45]}] = 1'b1;
        if (throughput_first_tag == 0) throughput_first_tag = index;
        last_start = index;
      end
    end
    if (shot_start_index.size() > 0) begin
      last_start = shot_start_index[shot_start_index.size() - 1];
      throughput_last_tag = last_start + 255 < stimulus_count ? last_start + 255 : stimulus_count;
    end
  endtask

  // Runs

  task automatic run_plain();
    load_templates();
    write_case_registers();
    run_case();
  endtask

  task automatic run_workload(input string figure);
    run_plain();
    report_throughput(figure);
  endtask

  // Strong words between arming and the first shot start, which must not raise the flag
  task automatic drive_strong_before_shot();
    logic [63:0] word;
    int threshold;
    threshold = gain_threshold[afe_mode];
    if (threshold >= 1023) return;
    repeat ($urandom_range(12, 4)) begin
      word = 64'h0;
      word[10 * $urandom_range(3, 0) +: 10] = 10'($urandom_range(1023, threshold + 1));
      drive_afe(word, 0);
    end
    drive_quiet(3);
  endtask

  // Outside any shot: each lane at the threshold, one above it, and overrange alone
  task automatic drive_gain_boundaries();
    logic [63:0] word;
    int threshold;
    int gap;
    int episodes;
    threshold = gain_threshold[afe_mode];
    gap = gain_hold[afe_mode] + 6;
    episodes = gain_episodes;
    for (int lane = 0; lane < 4; lane++) begin
      word = 64'h0;
      word[10 * lane +: 10] = 10'(threshold);
      drive_afe(word, 0);
      drive_quiet(gap);
      if (threshold < 1023) begin
        word[10 * lane +: 10] = 10'(threshold + 1);
        drive_afe(word, 0);
        drive_quiet(gap);
      end
      word = 64'h0;
      word[40 + lane] = 1'b1;
      drive_afe(word, 0);
      drive_quiet(gap);
    end
    if (gain_hold[afe_mode] != 0 && gain_episodes - episodes != (threshold < 1023 ? 8 : 4)) begin
      error($sformatf("%0d gain step episodes from the boundary words in %s", gain_episodes - episodes, afe_mode ? "LR" : "HR"));
    end
  endtask

  function automatic int case_setting(input logic [15:0] address, input int default_value);
    int value;
    value = default_value;
    for (int line = 1; line <= register_count; line++) begin
      if (register_list[line][47:32] == address) value = int'(signed'(register_list[line][18:0]));
    end
    return value;
  endfunction

  task automatic run_gain_step();
    int last_start;
    bit other;
    load_templates();
    write_case_registers();
    start_stream(STREAM_COMPARE);
    drive_strong_before_shot();
    run_traffic();
    last_start = shot_start_index.size() > 0 ? shot_start_index[shot_start_index.size() - 1] : 0;
    drive_quiet(last_start + 256 > stimulus_count ? last_start + 257 - stimulus_count : 1);
    drive_gain_boundaries();
    traffic_end_edge = afe_edge_count;
    drain_and_check(1'b1);

    // The other mode's threshold and hold, after one empty shot opens the flag.
    // An empty shot sends no record while both of its thresholds are positive.
    other = !afe_mode;
    if (case_setting(16'h0012 + (other ? 16'd8 : 16'd0), 256) >= 0 && case_setting(16'h0013 + (other ? 16'd8 : 16'd0), 4096) >= 0) begin
      write_control_and_wait((control_value & ~CONTROL_MODE) | {31'h0, other});
      drive_strong_before_shot();
      drive_afe(64'h0000_1000_0000_0000, 0);
      drive_quiet(260);
      drive_gain_boundaries();
      traffic_end_edge = afe_edge_count;
      drain_and_check(1'b0);
      reg_expect(ADDRESS_SHOTS, {16'h0, counters[0] + 16'd1}, "SHOTS after the empty shot");
    end
    else note("the other mode's thresholds are negative: no boundary words there");
    drive_gain_update();
    if (gain_episodes == 0) error("no word raised afe_gain_step");
    note($sformatf("%0d gain step episodes", gain_episodes));
    $display("FIGURE gain_step_cycles %0d", gain_latency_worst);
  endtask

  // A template whose coefficients are all zero or positive
  function automatic bit template_positive(input int address);
    if (!template_known[address]) return 1'b0;
    for (int field = 0; field < 16; field++) begin
      if (template_shadow[address][4 * field + 3]) return 1'b0;
    end
    return 1'b1;
  endfunction

  bit gain_write_done;

  // GAIN written while a shot is open, then read back through STATUS
  task automatic gain_write_in_shot(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] read_data;
    bit done;
    reg_access(1'b1, address, value, read_data, done);
    if (!done) stop_run("GAIN write cut by a reset");
    gain_write_done = 1'b1;
    reg_read(ADDRESS_STATUS, read_data);
    if (read_data[3] !== 1'b1) error("STATUS.settings_pending clear after a GAIN write in an open shot");
  endtask

  // Two back-to-back empty shots with GAIN written early in the first: the
  // old threshold and hold act until the line ends, the new ones after it,
  // and the settings-only update leaves the flag armed between shots.
  // Samples stay below every threshold, so no record is due.
  task automatic drive_gain_update();
    int mode;
    int threshold;
    int hold;
    int new_threshold;
    int new_hold;
    int level;
    int channel;
    int episodes;
    bit applied;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] shots;
    logic [63:0] word;
    mode = afe_mode;
    threshold = gain_threshold[mode];
    hold = gain_hold[mode];
    channel = -1;
    for (int index = 0; index < 32; index++) begin
      if (channel < 0 && template_positive(32 * mode + index)) channel = index;
    end
    if (!gain_exact || threshold < 8 || hold == 0 || hold > 200 || channel < 0
        || case_setting(16'h0012 + (mode ? 16'd8 : 16'd0), 256) < 0
        || case_setting(16'h0013 + (mode ? 16'd8 : 16'd0), 4096) <= 7 * threshold) begin
      note("no GAIN update check with these settings");
      return;
    end
    new_threshold = threshold / 2;
    new_hold = hold + 5;
    level = (new_threshold + threshold + 1) / 2;
    address = ADDRESS_GAIN + (mode ? 16'd8 : 16'd0);
    value = {8'h0, 8'(new_hold), 6'h0, 10'(new_threshold)};
    reg_read(ADDRESS_SHOTS, shots);
    drive_quiet(hold + 4);
    episodes = gain_episodes;
    gain_write_done = 1'b0;
    for (int index = 0; index < 512; index++) begin
      word = 64'h0;
      if (index % 256 == 0) begin
        word[44] = 1'b1;
        word[49:45] = 5'(channel);
      end
      if (index == 8) begin
        fork
          gain_write_in_shot(address, value);
        join_none
      end
      if (index == 90 && !gain_write_done) error("GAIN write in an open shot not acknowledged within 80 words");
      // Overrange alone raises the flag without a detection
      if (index == 100 || index == 200 || index == 261) word[40 + $urandom_range(3, 0)] = 1'b1;
      // Above the new threshold only, and early enough for the start threshold
      if (index == 258) word[10 * $urandom_range(3, 0) +: 10] = 10'(level);
      drive_afe(word, 0);
    end
    applied = 1'b0;
    fork
      begin
        wait_status(STATUS_PENDING, 32'h0, "GAIN update applied after the line");
        applied = 1'b1;
      end
    join_none
    while (!applied) drive_quiet(1);
    drive_quiet(4);
    note_setting(address, value);
    if (gain_episodes - episodes != 3) error($sformatf("%0d gain step episodes in the shots after the GAIN write, 3 expected", gain_episodes - episodes));

    // Between shots, armed, on the new settings
    word = 64'h0;
    word[10 * $urandom_range(3, 0) +: 10] = 10'(level);
    drive_afe(word, 0);
    drive_quiet(new_hold + 6);
    word = 64'h0;
    word[40 + $urandom_range(3, 0)] = 1'b1;
    drive_afe(word, 0);
    drive_quiet(new_hold + 6);
    if (gain_episodes - episodes != 5) error($sformatf("%0d gain step episodes after the GAIN update, 2 expected", gain_episodes - episodes - 3));
    reg_expect(ADDRESS_SHOTS, shots + 32'd2, "SHOTS after the GAIN update shots");
  endtask

  task automatic run_mode_switch();
    control_value = CONTROL_OBSERVE;
    read_shots_in_switch = 1'b1;
    if (switch_count < 100) error($sformatf("the mode_switch case has %0d switches, not 100", switch_count));
    run_plain();
    if (switches_done != switch_count) error($sformatf("%0d of %0d switches done", switches_done, switch_count));
    if (observe_phases < 100) error($sformatf("only %0d core clock phases seen at scan_clock_observe", observe_phases));
    note($sformatf("%0d switches (%0d written before the last shot had closed), %0d phases timed, shortest high %0.4f ns, shortest low %0.4f ns",
                   switches_done, early_writes, observe_phases, observe_shortest_high, observe_shortest_low));
  endtask

  // Core-only reset, released as soon as STATUS.core_reset_done is seen.
  // The AFE keeps sending until then.
  task automatic core_reset_cycle();
    logic [31:0] status;
    logic [31:0] shots;
    realtime limit;
    gain_disarm_uncertain();
    observe_steady(1'b0);
    reg_write_checked(ADDRESS_CONTROL, control_value | CONTROL_CORE_RESET);
    limit = $realtime + 100000.0;
    forever begin
      reg_read(ADDRESS_STATUS, status);
      if (status[2]) break;
      if ($realtime > limit) stop_run("STATUS.core_reset_done not set in 100 us");
    end
    if (beats_in_record != 0) error($sformatf("core_reset_done with a record cut after %0d beats", beats_in_record));
    stream_mode = STREAM_OFF;
    gain_disarm_certain();
    stop_traffic();
    shot_number_base = 0;
    ready_pattern = READY_HIGH;
    reg_write_checked(ADDRESS_CONTROL, control_value & ~CONTROL_CORE_RESET);
    reg_read(ADDRESS_SHOTS, shots);
    if (shots !== 32'h0) error($sformatf("SHOTS reads %0d in the first cycle after the core-only reset", shots));
    wait_status(STATUS_CORE_RESET_DONE | STATUS_PENDING | STATUS_ARMED | STATUS_MODE, {30'h0, 1'b1, afe_mode}, "core-only reset released");
    gain_armed_seen();
    observe_steady(1'b1);
    repeat ($urandom_range(8, 2)) @(posedge fab_clk);
    ready_pattern = READY_RANDOM;
  endtask

  task automatic rst_n_cycle(input bit scan = 1'b0);
    stop_traffic();
    pulse_reset(scan);
    ready_hold_index = -1;
    ready_pattern = READY_HIGH;
    reg_expect(ADDRESS_STATUS, 32'h0, "STATUS after rst_n");
    reg_expect(ADDRESS_CONTROL, 32'h0, "CONTROL after rst_n");
    reg_expect(ADDRESS_SHOTS, 32'h0, "SHOTS after rst_n");
    ready_pattern = READY_RANDOM;
    write_case_registers();
  endtask

  task automatic wait_for_index(input int index);
    while (afe_index < index && traffic_running) @(posedge fab_clk);
  endtask

  task automatic wait_for_presented_beat(input int beat);
    realtime limit;
    limit = $realtime + 200000.0;
    forever begin
      @(fab_sample);
      if (stream_index == beat && rec_valid === 1'b1) break;
      if ($realtime > limit) stop_run($sformatf("record beat %0d never presented", beat));
    end
  endtask

  task automatic clean_rerun(input string what);
    start_stream(STREAM_COMPARE);
    run_traffic();
    drain_and_check(1'b1);
    if (error_count == 0) note({"case matched after ", what});
  endtask

  task automatic run_resets();
    int target;
    int windowed;
    int closing_start;
    int latency;
    logic [31:0] read_data;
    run_plain();

    // Mid-traffic, each alone
    start_stream(STREAM_COMPARE);
    start_traffic();
    wait_for_index($urandom_range(stimulus_count * 3 / 4, stimulus_count / 4));
    rst_n_cycle();
    clean_rerun("rst_n in mid-traffic");
    start_stream(STREAM_COMPARE);
    start_traffic();
    wait_for_index($urandom_range(stimulus_count * 3 / 4, stimulus_count / 4));
    core_reset_cycle();
    clean_rerun("core-only reset in mid-traffic");

    // Core-only resets swept word by word over the second pass's work on a shot with two
    // returns, so the stop meets a return before its record is committed and while its window is sent
    closing_start = 0;
    for (int shot = 0; shot + 1 < shot_start_index.size() && closing_start == 0; shot++) begin
      if (shot_list[shot + 1][14:11] == 4'd2) closing_start = shot_start_index[shot + 1];
    end
    if (closing_start == 0) error("the resets case has no shot with two returns before another shot");
    else begin
      for (int offset = 0; offset < 56; offset++) begin
        start_stream(STREAM_COMPARE);
        start_traffic();
        wait_for_index(closing_start + offset);
        core_reset_cycle();
      end
      clean_rerun("core-only resets during the second pass");
    end

    // Each beat of a record with a raw window, rec_ready held low
    windowed = 0;
    for (int record = 1; record <= expected_records && windowed == 0; record++) begin
      if (expected[record_start[record]][11]) windowed = record_start[record];
    end
    if (windowed == 0) error("the resets case has no record with a raw window");
    else begin
      for (int beat = 0; beat < 9; beat++) begin
        target = windowed + beat;
        start_stream(STREAM_COMPARE);
        ready_hold_index = target;
        start_traffic();
        wait_for_presented_beat(target);
        fork
          begin
            repeat ($urandom_range(20, 4)) @(posedge fab_clk);
            ready_hold_index = -1;
          end
        join_none
        core_reset_cycle();
        if (stream_index <= windowed + 8) error($sformatf("record at beat %0d cut by the core-only reset", target));
        clean_rerun($sformatf("core-only reset at beat %0d of a record", beat));
      end
      for (int beat = 0; beat < 9; beat++) begin
        target = windowed + beat;
        start_stream(STREAM_COMPARE);
        ready_hold_index = target;
        start_traffic();
        wait_for_presented_beat(target);
        rst_n_cycle();
        clean_rerun($sformatf("rst_n at beat %0d of a record", beat));
      end
    end

    // Both together: rst_n during the core-only reset's flush
    start_stream(STREAM_COMPARE);
    start_traffic();
    wait_for_index($urandom_range(stimulus_count * 3 / 4, stimulus_count / 4));
    gain_disarm_uncertain();
    reg_write_checked(ADDRESS_CONTROL, control_value | CONTROL_CORE_RESET);
    repeat ($urandom_range(6, 0)) @(posedge fab_clk);
    rst_n_cycle();
    clean_rerun("rst_n during a core-only reset");

    // rst_n in each cycle of a template access crossing into the core
    reg_read(template_address(5, 1'b1), read_data);
    latency = reg_latency;
    for (int cycle = 0; cycle <= latency && cycle < 10; cycle++) begin
      fork
        begin
          // Cut short by rst_n, so neither outcome is checked
          automatic logic [31:0] discard;
          automatic bit cut;
          if (cycle % 2 == 0) reg_access(1'b0, template_address(cycle, 1'b0), 32'h0, discard, cut);
          else reg_access(1'b1, template_address(cycle, 1'b1), template_shadow[cycle][63:32], discard, cut);
        end
      join_none
      wait (reg_in_flight);
      repeat (cycle) @(posedge fab_clk);
      rst_n_cycle();
      clean_rerun($sformatf("rst_n in cycle %0d of a template access", cycle));
    end

    // adc_lr_clk stopped low in HR and kept stopped through rst_n
    lr_clock_hold = 1'b1;
    wait (lr_clock_stopped);
    repeat ($urandom_range(20, 4)) @(posedge fab_clk);
    rst_n_cycle();
    lr_clock_hold = 1'b0;
    wait (!lr_clock_stopped);
    write_control_and_wait(control_value | CONTROL_MODE);
    write_control_and_wait(control_value & ~CONTROL_MODE);
    note("rst_n with adc_lr_clk stopped in HR, then a switch to LR and back");

    // rst_n in LR with adc_lr_clk stopped low from within the reset until after a case in HR. The LR chain must
    // clear without an adc_lr_clk edge, or the HR chain never starts the core clock.
    write_control_and_wait(control_value | CONTROL_MODE);
    fork
      begin
        wait (rst_n === 1'b0);
        lr_clock_hold = 1'b1;
      end
    join_none
    rst_n_cycle();
    if (!lr_clock_stopped) error("adc_lr_clk not stopped within rst_n");
    clean_rerun("rst_n in LR with adc_lr_clk stopped");
    lr_clock_hold = 1'b0;
    wait (!lr_clock_stopped);
    write_control_and_wait(control_value | CONTROL_MODE);
    write_control_and_wait(control_value & ~CONTROL_MODE);
    note("switch to LR and back once adc_lr_clk runs again");
  endtask

  task automatic run_reset_lr();
    logic [31:0] status;
    int resume;
    load_templates();
    write_case_registers();
    if (!afe_mode) error("the reset_lr case does not run in LR");
    start_stream(STREAM_COMPARE);
    start_traffic();
    wait_for_index($urandom_range(stimulus_count / 2, stimulus_count / 8));
    resume = afe_index + 600;
    pulse_reset();
    // The AFE goes on in LR on adc_lr, while the block must stay disarmed
    while (traffic_running && afe_index < resume) begin
      reg_read(ADDRESS_STATUS, status);
      if (status[1] !== 1'b0 || status[0] !== 1'b0) error($sformatf("STATUS 0x%h while LR words arrive after rst_n", status));
    end
    for (int line = 1; line <= register_count; line++) begin
      if (register_list[line][47:32] != ADDRESS_CONTROL) reg_write_checked(register_list[line][47:32], register_list[line][31:0]);
    end
    reg_read(ADDRESS_STATUS, status);
    if (status[1] !== 1'b0) error("STATUS.armed set before CONTROL was written");
    stop_traffic();
    reg_expect(ADDRESS_SHOTS, 32'h0, "SHOTS after LR words into a disarmed block");
    write_case_registers();
    clean_rerun("rst_n in LR traffic");
  endtask

  // Fabric registers: reset values, fields, unmapped addresses
  task automatic run_registers();
    logic [15:0] address;
    logic [31:0] value;
    logic [15:0] unmapped [0:15];
    logic [31:0] masks [0:5];
    logic [31:0] resets [0:5];
    logic [31:0] written [0:15];
    unmapped = '{16'h0003, 16'h000F, 16'h0016, 16'h0017, 16'h001E, 16'h001F, 16'h0024, 16'h002F,
                 16'h0030, 16'h00FF, 16'h0180, 16'h01FF, 16'h0200, 16'h1000, 16'h8101, 16'hFFFF};
    masks = '{32'h00FF_03FF, 32'h0000_00FF, 32'h0007_FFFF, 32'h0007_FFFF, 32'h0000_FFFF, 32'h0000_0003};
    resets = '{32'h0010_0384, 32'd48, 32'd256, 32'd4096, 32'd256, 32'd2};

    reg_expect(ADDRESS_ID, ID_VALUE, "ID");
    reg_expect(ADDRESS_CONTROL, 32'h0, "CONTROL reset value");
    reg_expect(ADDRESS_STATUS, 32'h0, "STATUS reset value");
    for (int mode = 0; mode < 2; mode++) begin
      for (int field = 0; field < 6; field++) reg_expect(ADDRESS_GAIN + 16'(8 * mode + field), resets[field], "setting reset value");
    end
    for (int counter = 0; counter < 4; counter++) reg_expect(ADDRESS_SHOTS + 16'(counter), 32'h0, "counter reset value");
    for (int index = 0; index < 16; index++) reg_expect(unmapped[index], 32'h0, "unmapped address");

    // Settings: every bit written, fields read back
    for (int mode = 0; mode < 2; mode++) begin
      for (int field = 0; field < 6; field++) begin
        address = ADDRESS_GAIN + 16'(8 * mode + field);
        value = $urandom;
        reg_write_checked(address, value | ~masks[field]);
        reg_expect(address, (value | ~masks[field]) & masks[field], "setting read-back");
        written[8 * mode + field] = value & masks[field];
        reg_write_checked(address, value & masks[field]);
      end
    end
    wait_status(STATUS_PENDING, 32'h0, "settings applied");

    // Read-only and unmapped writes are ignored
    reg_write_checked(ADDRESS_ID, $urandom);
    reg_write_checked(ADDRESS_STATUS, 32'hFFFF_FFFF);
    for (int counter = 0; counter < 4; counter++) reg_write_checked(ADDRESS_SHOTS + 16'(counter), $urandom);
    for (int index = 0; index < 16; index++) reg_write_checked(unmapped[index], $urandom);
    reg_expect(ADDRESS_ID, ID_VALUE, "ID after writes");
    for (int counter = 0; counter < 4; counter++) reg_expect(ADDRESS_SHOTS + 16'(counter), 32'h0, "counter after a write");
    for (int index = 0; index < 16; index++) reg_expect(unmapped[index], 32'h0, "unmapped address after a write");
    for (int mode = 0; mode < 2; mode++) begin
      for (int field = 0; field < 6; field++) reg_expect(ADDRESS_GAIN + 16'(8 * mode + field), written[8 * mode + field], "setting after unmapped writes");
    end
    wait_status(STATUS_PENDING, 32'h0, "settings applied");

    // CONTROL fields, observation on and off, LR and back with no traffic
    write_control_and_wait(32'hFFFF_FFF0 | CONTROL_OBSERVE | CONTROL_WINDOW);
    reg_expect(ADDRESS_CONTROL, CONTROL_OBSERVE | CONTROL_WINDOW, "CONTROL fields");
    observe_phases = 0;
    repeat (40) @(posedge fab_clk);
    if (observe_phases < 100) error($sformatf("%0d core clock phases at scan_clock_observe with observe_enable set", observe_phases));
    write_control_and_wait(CONTROL_OBSERVE | CONTROL_MODE);
    reg_expect(ADDRESS_STATUS, STATUS_ARMED | STATUS_MODE, "STATUS in LR");
    observe_phases = 0;
    repeat (40) @(posedge fab_clk);
    if (observe_phases < 80) error($sformatf("%0d core clock phases at scan_clock_observe in LR", observe_phases));
    write_control_and_wait(32'h0);
    reg_expect(ADDRESS_STATUS, STATUS_ARMED, "STATUS back in HR");
    repeat (40) @(posedge fab_clk);

    // Template store: random words, then the case's, every word read back
    for (int word = 0; word < 64; word++) write_template(word, {$urandom, $urandom});
    for (int word = 0; word < 64; word++) check_template(word, "template read-back");
    load_templates();
    for (int word = 0; word < 64; word++) check_template(word, "template read-back");

    // Case with a settings write while a shot is open
    write_case_registers();
    fork
      pending_probe();
    join_none
    run_case();
    wait (!pending_probe_busy);

    // Core-only reset clears the counters and keeps the settings
    core_reset_cycle();
    for (int counter = 0; counter < 4; counter++) reg_expect(ADDRESS_SHOTS + 16'(counter), 32'h0, "counter after the core-only reset");
    for (int line = 1; line <= register_count; line++) begin
      address = register_list[line][47:32];
      if (address >= ADDRESS_GAIN && address < ADDRESS_SHOTS) begin
        reg_expect(address, register_list[line][31:0] & masks[address[2:0]], "setting after the core-only reset");
      end
    end

    // Scan mode within rst_n, then the case again in functional mode
    rst_n_cycle(1'b1);
    clean_rerun("scan mode within rst_n");
  endtask

  bit pending_probe_busy;

  // A settings write in an open shot stays pending, and a second one is held
  // until the chain of back-to-back shots has ended
  task automatic pending_probe();
    int start;
    int chain_end;
    int next;
    logic [31:0] status;
    logic [31:0] gain;
    int keep_timeout;
    pending_probe_busy = 1'b1;
    start = 0;
    for (int shot = 0; shot < shot_start_index.size() && start == 0; shot++) begin
      if (shot_start_index[shot] + 200 < stimulus_count) start = shot_start_index[shot];
    end
    if (start == 0) begin
      note("no shot for the settings-pending probe");
      pending_probe_busy = 1'b0;
      return;
    end
    chain_end = start + 255;
    foreach (shot_start_index[shot]) begin
      next = shot_start_index[shot];
      if (next > start && next <= chain_end + 1 && !stimulus[next][56]) chain_end = next + 255;
    end
    if (chain_end > stimulus_count) chain_end = stimulus_count;
    wait_for_index(start + 40);
    gain = {8'h0, 8'(gain_hold[afe_mode]), 6'h0, 10'(gain_threshold[afe_mode])};
    reg_write_checked(ADDRESS_GAIN + (afe_mode ? 16'd8 : 16'd0), gain);
    reg_read(ADDRESS_STATUS, status);
    if (status[3] !== 1'b1) error("STATUS.settings_pending clear while a shot is open");
    keep_timeout = reg_timeout;
    reg_timeout = 4 * (chain_end - start + 400) + 4000;
    reg_write_checked(ADDRESS_GAIN + (afe_mode ? 16'd8 : 16'd0), gain);
    reg_timeout = keep_timeout;
    if (afe_index < chain_end) error($sformatf("second settings write acknowledged at word %0d, before the shots ended at word %0d", afe_index, chain_end));
    pending_probe_busy = 1'b0;
  endtask

  task automatic run_stalls();
    int dropped;
    int passes;
    logic [31:0] read_data;
    ready_pattern = READY_BURST;
    run_plain();
    ready_pattern = READY_RANDOM;

    // Full stall over enough passes of the case to overflow the FIFO: whole
    // records are dropped, the rest leave in order
    core_reset_cycle();
    ready_pattern = READY_LOW;
    start_stream(STREAM_SUBSEQUENCE);
    passes = expected_count > 0 ? 640 / expected_count + 1 : 1;
    if (passes > 16) passes = 16;
    stream_passes = passes;
    for (int pass = 0; pass < passes; pass++) begin
      run_traffic();
      drive_quiet(300);
    end
    while (afe_edge_count < traffic_end_edge + 400) @(posedge fab_clk);
    reg_read(ADDRESS_DROPPED, read_data);
    dropped = int'(read_data);
    ready_pattern = READY_RANDOM;
    last_beat_time = $realtime;
    while ($realtime - last_beat_time < 10000.0) @(posedge fab_clk);
    if (beats_in_record != 0) error("record cut in the full stall");
    if (records_received + dropped != expected_records * passes) begin
      error($sformatf("full stall: %0d records received and %0d dropped, %0d expected", records_received, dropped, expected_records * passes));
    end
    if (expected_count * passes > 300 && dropped == 0) error("full stall dropped no record");
    note($sformatf("full stall over %0d passes: %0d records received, %0d dropped", passes, records_received, dropped));
    reg_expect(ADDRESS_SHOTS, 32'(int'(counters[0]) * passes % 65536), "SHOTS after the full stall");
    reg_expect(ADDRESS_SHOTS + 16'd1, 32'(int'(counters[1]) * passes % 65536), "SKIPPED_SHOTS after the full stall");
    reg_expect(ADDRESS_SHOTS + 16'd3, 32'(int'(counters[3]) * passes % 65536), "OVERFLOW_SHOTS after the full stall");
  endtask

  // Template accesses aimed at the cycles around shot-start reads
  bit race_busy;
  int race_accesses;

  task automatic race_probe();
    int address;
    bit half;
    int offset;
    int shot_index;
    int start;
    int channel;
    logic [31:0] value;
    logic [31:0] read_data;
    int last_address;
    bit last_half;
    race_busy = 1'b1;
    last_address = -1;
    last_half = 0;
    shot_index = 0;
    foreach (shot_start_index[shot]) begin
      start = shot_start_index[shot];
      channel = int'(stimulus[start][49:45]);
      offset = -16 + (shot_index * 7) % 20;
      shot_index++;
      if (afe_index >= start + offset) continue;
      wait_for_index(start + offset);
      if (!traffic_running) break;
      if (shot_index % 2 == 1 || last_address < 0) begin
        address = $urandom_range(63, 0);
        if (address % 32 == channel) address = address ^ 1;
        half = 1'($urandom_range(1, 0));
        value = template_used[address] ? (half ? template_shadow[address][63:32] : template_shadow[address][31:0]) : $urandom;
        reg_write_checked(template_address(address, half), value);
        if (half) template_shadow[address][63:32] = value;
        else template_shadow[address][31:0] = value;
        last_address = address;
        last_half = half;
      end
      else begin
        reg_read(template_address(last_address, last_half), read_data);
        value = last_half ? template_shadow[last_address][63:32] : template_shadow[last_address][31:0];
        if (read_data !== value) error($sformatf("template %0d half %0d reads 0x%h, written 0x%h", last_address, last_half, read_data, value));
        last_address = -1;
      end
      race_accesses++;
    end
    race_busy = 1'b0;
  endtask

  task automatic run_template_race();
    load_templates();
    write_case_registers();
    race_accesses = 0;
    fork
      race_probe();
    join_none
    run_case();
    wait (!race_busy);
    for (int address = 0; address < 64; address++) check_template(address, "template after the race");
    note($sformatf("%0d template accesses aimed at shot starts", race_accesses));
    if (race_accesses < 2) error("too few shots for the template race");
  endtask

  // Start-up

  initial begin
    adc_hr_clk = 1'b0;
    adc_lr_clk = 1'b0;
    fab_clk = 1'b0;
    scan_clk = 1'b0;
    rst_n = 1'b1;
    afe_sample = 40'h0;
    afe_overrange = 4'h0;
    afe_shot_start = 1'b0;
    afe_channel = 5'h0;
    rec_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'h0;
    reg_wdata = 32'h0;
    rec_ready_drive = 1'b0;
    reg_req_drive = 1'b0;
    reg_write_drive = 1'b0;
    reg_addr_drive = 16'h0;
    reg_wdata_drive = 32'h0;
    scan_mode = 1'b0;
    scan_enable = 1'b0;
    scan_in = 8'h0;
    error_count = 0;
    first_error = "";
`ifdef VERILATOR
    tally = new;
`else
    error_kinds = 0;
    error_kinds_lost = 0;
`endif
    reset_fall_time = 0.0;
    run_over = 1'b0;
    reset_acted = 1'b0;
    reset_count = 0;
    hr_stretch = 0.0;
    lr_stretch = 0.0;
    lr_clock_hold = 1'b0;
    lr_clock_stopped = 1'b0;
    afe_mode = 1'b0;
    afe_tag = 0;
    afe_index = 0;
    afe_edge_count = 0;
    gain_episodes = 0;
    gain_latency_worst = 0;
    throughput_first_time = -1.0;
    throughput_last_time = -1.0;
    throughput_first_edge = 0;
    throughput_last_edge = 0;
    throughput_last_mode = 1'b0;
    stream_mode = STREAM_OFF;
    ready_pattern = READY_HIGH;
    ready_hold_index = -1;
    burst_left = 0;
    burst_low_length = 1;
    burst_level = 1'b1;
    stream_index = 1;
    beats_in_record = 0;
    last_beat_time = 0.0;
    shot_number_base = 0;
    stream_shot_base = 0;
    stream_passes = 1;
    stream_pass = 0;
    reg_busy = 1'b0;
    reg_in_flight = 1'b0;
    reg_write_in_flight = 1'b0;
    reg_sequence = 0;
    reg_release_sequence = 0;
    reg_ack_edge = -1.0;
    reg_latency = 0;
    reg_timeout = 4000;
    reg_start = 0.0;
    reset_release = 0.0;
    observe_on = 1'b0;
    observe_settled = 0.0;
    observe_steady_since = 1.0e12;
    observe_last_edge = -1.0;
    observe_phases = 0;
    observe_shortest_high = 1.0e9;
    observe_shortest_low = 1.0e9;
    traffic_abort = 1'b0;
    traffic_running = 1'b0;
    read_shots_in_switch = 1'b0;
    early_writes = 0;
    pending_probe_busy = 1'b0;
    race_busy = 1'b0;
    for (int address = 0; address < 64; address++) template_known[address] = 1'b0;
    settings_after_reset();
    gain_disarm_certain();

    test_name = "hr_workload";
    seed = 1;
    hr_period = 7.1428;
    lr_period = 10.0;
    fab_period = 13.333;
    scan_period = 40.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", hr_period));
    // Mean fab_clk arrival at the block's port registers, for a netlist with delays
    fab_insertion = 0.0;
    void'($value$plusargs("fab_insertion_ns=%f", fab_insertion));
    void'($urandom(seed));
    fab_drive_delay = FABRIC_STEP_NS;
    ready_duty = $urandom_range(90, 50);
    scan_noise = !(test_name == "hr_workload" || test_name == "lr_workload");
    $display("NOTE test %s seed %0d: HR %0.4f ns, LR %0.4f ns, fabric %0.3f ns, rec_ready duty %0d%%",
             test_name, seed, hr_period, lr_period, fab_period, ready_duty);
    $display("NOTE port timing: AFE inputs valid %0.1f (HR) and %0.1f ns (LR) after the edge, held %0.1f ns; afe_gain_step sampled %0.4f (HR) and %0.4f ns (LR) after the edge; fabric inputs valid %0.3f ns and outputs sampled %0.3f ns after the edge at the pin (fab_clk insertion %0.3f ns)",
             AFE_INPUT_HR_NS, AFE_INPUT_LR_NS, AFE_HOLD_NS, hr_period - AFE_OUTPUT_HR_NS, lr_period - AFE_OUTPUT_LR_NS,
             fab_insertion + FABRIC_INPUT_NS, fab_insertion + fab_period - FABRIC_OUTPUT_NS, fab_insertion);

    load_case();
    prescan();

    fork
      run_clock(0, hr_period, random_real(0.0, hr_period));
      run_clock(1, lr_period, random_real(0.0, lr_period));
      run_clock(2, fab_period, random_real(0.0, fab_period));
      run_clock(3, scan_period, random_real(0.0, scan_period));
      capture_loop();
      stream_loop();
      ready_loop();
      release_loop();
      fabric_input_loop();
      fabric_sample_loop();
      forever begin
        @(negedge rst_n);
        reset_fall_time = $realtime;
      end
      protocol_loop();
      observe_loop();
      begin
        forever begin
          @(negedge scan_clk);
          if (scan_noise) scan_in = 8'($urandom);
        end
      end
      begin
        real limit;
        limit = 400000.0 + real'(stimulus_count) * 12.0 * ((test_name == "resets") ? 60.0 : 4.0);
        #(limit);
        stop_run($sformatf("watchdog after %0.0f ns", limit));
      end
    join_none

    // rst_n at its minimum length from a random start. It is high for 100 to 200 ns first, so that its fall is an
    // edge: an always_ff with an asynchronous reset that is low from time zero never sees one in simulation, where a
    // level-sensitive clear in silicon would act.
    #(random_real(100.0, 200.0));
    rst_n = 1'b0;
    reset_acted = 1'b1;
    ready_pattern = READY_HIGH;
    #(RESET_NS);
    rst_n = 1'b1;
    reset_release = $realtime;
    begin
      logic [31:0] read_data;
      reg_read(ADDRESS_ID, read_data);
      if (read_data !== ID_VALUE) error($sformatf("ID reads 0x%h in the first cycle after rst_n", read_data));
      ready_pattern = READY_RANDOM;
    end

    if (test_name == "hr_workload") run_workload("hr_msps");
    else if (test_name == "lr_workload") run_workload("lr_msps");
    else if (test_name == "gain_step") run_gain_step();
    else if (test_name == "mode_switch") run_mode_switch();
    else if (test_name == "resets") run_resets();
    else if (test_name == "registers") run_registers();
    else if (test_name == "stalls") run_stalls();
    else if (test_name == "template_race") run_template_race();
    else if (test_name == "reset_lr") run_reset_lr();
    else run_plain();
    finish_run();
  end

endmodule
