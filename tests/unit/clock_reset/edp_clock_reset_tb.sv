// Unit testbench of the clock and reset control
`timescale 1ns/1fs

`ifdef EDP_PLAIN_CLOCK_MUX
// Deliberately broken stand-in for the clock OR: a plain mux on the request, with no enables
module edp_clock_or (
  input  logic clock_a,
  input  logic clock_b,
  output logic clock_out
);
  assign clock_out = edp_clock_reset_tb.dut.lr_request ? edp_clock_reset_tb.adc_lr_clk : edp_clock_reset_tb.adc_hr_clk;
endmodule
`endif

module edp_clock_reset_tb;

  localparam real HR_PERIOD = 7.1428;
  localparam real LR_PERIOD = 10.0;
  localparam real FAB_PERIOD = 13.333;
  localparam real SCAN_PERIOD = 40.0;
  localparam real MIN_PHASE = 3.571;
  localparam real LR_JITTER = 0.05;
  localparam real EDGE_TOLERANCE = 0.001;
  localparam int SWITCHES = 100;
  localparam int RESET_PULSES = 9;
  localparam real SETTLE_NS = 250.0;
  localparam real WATCHDOG_NS = 200000.0;

  logic adc_hr_clk = 1'b0;
  logic adc_lr_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic rst_n = 1'b0;
  logic select_lr;
  logic observe_enable;
  logic core_clk;
  logic fab_clk_root;
  logic core_rst_n;
  logic fab_rst_n;
  logic mode_lr_core;
  logic scan_clock_observe;

  edp_clock_reset dut (
    .adc_hr_clk         (adc_hr_clk),
    .adc_lr_clk         (adc_lr_clk),
    .fab_clk            (fab_clk),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_enable        (scan_enable),
    .rst_n              (rst_n),
    .select_lr          (select_lr),
    .observe_enable     (observe_enable),
    .core_clk           (core_clk),
    .fab_clk_root       (fab_clk_root),
    .core_rst_n         (core_rst_n),
    .fab_rst_n          (fab_rst_n),
    .mode_lr_core       (mode_lr_core),
    .scan_clock_observe (scan_clock_observe)
  );

  // Random numbers
  // A xorshift generator of our own, so that both simulators draw the same sequence from a seed.
  int unsigned main_state = 32'h2545_f491;
  int unsigned jitter_state = 32'h9e37_79b9;

  function automatic int unsigned xorshift(input int unsigned state);
    int unsigned value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic real uniform(input real low, input real high);
    main_state = xorshift(main_state);
    return low + (high - low) * (real'(main_state) / 4294967296.0);
  endfunction

  // Failures
  int errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR at %0.4f ns: %s", $realtime, message);
  endtask

  // Clocks
  real hr_phase;
  real lr_phase;
  real fab_phase;
  logic clocks_started = 1'b0;

  initial begin
    wait (clocks_started);
    #(hr_phase);
    forever begin
      adc_hr_clk = 1'b1;
      #(HR_PERIOD / 2.0);
      adc_hr_clk = 1'b0;
      #(HR_PERIOD / 2.0);
    end
  end

  // The LR clock drifts by a random walk against the HR clock, since the two periods are almost
  // exactly 7 to 5 and a fixed offset would meet only a few relative phases.
  initial begin
    real half_period;
    wait (clocks_started);
    #(lr_phase);
    forever begin
      jitter_state = xorshift(jitter_state);
      half_period = (LR_PERIOD + LR_JITTER * (2.0 * real'(jitter_state) / 4294967296.0 - 1.0)) / 2.0;
      adc_lr_clk = 1'b1;
      #(half_period);
      adc_lr_clk = 1'b0;
      #(half_period);
    end
  end

  initial begin
    wait (clocks_started);
    #(fab_phase);
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD / 2.0);
      fab_clk = 1'b0;
      #(FAB_PERIOD / 2.0);
    end
  end

  initial begin
    wait (clocks_started);
    forever begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2.0);
    end
  end

  // Core registers that drive the unit
  logic requested_lr = 1'b0;
  logic observe_requested = 1'b1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      select_lr <= 1'b0;
      observe_enable <= 1'b0;
    end else begin
      select_lr <= requested_lr;
      observe_enable <= observe_requested;
    end
  end

  // Phase monitors
  logic monitor_on = 1'b0;
  logic in_switches = 1'b0;
  real core_last_edge = 0.0;
  real observe_last_edge = 0.0;
  real core_min_phase = 1.0e9;
  real observe_min_phase = 1.0e9;
  real longest_stop = 0.0;
  logic core_last_value = 1'b0;
  logic observe_last_value = 1'b0;

  always @(posedge core_clk or negedge core_clk) begin
    real phase;
    if (core_clk === 1'b0 || core_clk === 1'b1) begin
      if (core_clk !== core_last_value) begin
        phase = $realtime - core_last_edge;
        if (monitor_on) begin
          if (phase < core_min_phase) begin
            core_min_phase = phase;
          end
          if (in_switches && core_clk === 1'b1 && phase > longest_stop) begin
            longest_stop = phase;
          end
          if (phase < MIN_PHASE) begin
            fail($sformatf("core_clk phase of %0.4f ns, ending at a %s edge", phase, core_clk ? "rising" : "falling"));
          end
        end
        core_last_edge = $realtime;
        core_last_value = core_clk;
      end
    end
  end

  always @(posedge scan_clock_observe or negedge scan_clock_observe) begin
    real phase;
    if (scan_clock_observe === 1'b0 || scan_clock_observe === 1'b1) begin
      if (scan_clock_observe !== observe_last_value) begin
        phase = $realtime - observe_last_edge;
        if (monitor_on) begin
          if (phase < observe_min_phase) begin
            observe_min_phase = phase;
          end
          if (phase < MIN_PHASE) begin
            fail($sformatf("scan_clock_observe phase of %0.4f ns, ending at a %s edge", phase, scan_clock_observe ? "rising" : "falling"));
          end
        end
        observe_last_edge = $realtime;
        observe_last_value = scan_clock_observe;
      end
    end
  end

  // Source of each core edge
  // Edges coincide in a simulation without delays, so each rising core edge is matched with the ADC
  // clock that rose at the same instant.
  real hr_last_rise = -1.0;
  real lr_last_rise = -1.0;
  int core_source = 0;
  int core_rises_since_release = 0;

  always @(posedge adc_hr_clk) begin
    hr_last_rise = $realtime;
  end

  always @(posedge adc_lr_clk) begin
    lr_last_rise = $realtime;
  end

  always @(posedge core_clk) begin
    core_rises_since_release = core_rises_since_release + 1;
    if (!scan_mode) begin
      if ($realtime == hr_last_rise && $realtime != lr_last_rise) begin
        core_source = 1;
      end else if ($realtime == lr_last_rise && $realtime != hr_last_rise) begin
        core_source = 2;
      end else begin
        core_source = 0;
        if (monitor_on) begin
          fail("core_clk rose with neither ADC clock");
        end
      end
    end
  end

  // The mode may change only on an edge of the clock that it names
  always @(posedge mode_lr_core or negedge mode_lr_core) begin
    if (monitor_on && !scan_mode && core_rst_n === 1'b1 && mode_lr_core !== (core_source == 2)) begin
      fail($sformatf("mode_lr_core changed to %b on an edge of the %s clock", mode_lr_core, core_source == 2 ? "LR" : "HR"));
    end
  end

  // Core reset release
  real release_time = 0.0;
  real longest_release = 0.0;

  always @(posedge rst_n) begin
    release_time = $realtime;
  end

  always @(posedge core_rst_n) begin
    if (!scan_mode) begin
      if (core_rises_since_release < 2) begin
        fail($sformatf("core_rst_n released after %0d core edges", core_rises_since_release));
      end
      if ($realtime - release_time > longest_release) begin
        longest_release = $realtime - release_time;
      end
    end
  end

  // Switch time, from select_lr to mode_lr_core
  real select_time = 0.0;
  real longest_switch = 0.0;

  always @(posedge select_lr or negedge select_lr) begin
    select_time = $realtime;
  end

  always @(posedge mode_lr_core or negedge mode_lr_core) begin
    if (in_switches && $realtime - select_time > longest_switch) begin
      longest_switch = $realtime - select_time;
    end
  end

  // Checks
  // A request that flips back and forth can pass through the target mode on its way, so the mode
  // counts as reached once it has held for longer than a whole switch.
  task automatic wait_for_mode(input logic lr, input real limit);
    real start;
    real held_since;
    start = $realtime;
    held_since = $realtime;
    while ($realtime - start < limit && (mode_lr_core !== lr || $realtime - held_since < SETTLE_NS)) begin
      if (mode_lr_core !== lr) begin
        held_since = $realtime;
      end
      #1.0;
    end
    if (mode_lr_core !== lr) begin
      fail($sformatf("mode_lr_core did not reach %b within %0.1f ns", lr, limit));
    end
  endtask

  task automatic check_period(input logic lr);
    real expected;
    real tolerance;
    real last_rise;
    real period;
    expected = lr ? LR_PERIOD : HR_PERIOD;
    tolerance = lr ? LR_JITTER + EDGE_TOLERANCE : EDGE_TOLERANCE;
    @(posedge core_clk);
    last_rise = $realtime;
    repeat (4) begin
      @(posedge core_clk);
      period = $realtime - last_rise;
      last_rise = $realtime;
      if (period < expected - tolerance || period > expected + tolerance) begin
        fail($sformatf("core_clk period %0.4f ns in %s mode", period, lr ? "LR" : "HR"));
      end
      if (core_source != (lr ? 2 : 1)) begin
        fail($sformatf("core_clk not from the %s clock", lr ? "LR" : "HR"));
      end
    end
  endtask

  task automatic check_known(input string where);
    logic [5:0] outputs;
    outputs = {core_clk, fab_clk_root, core_rst_n, fab_rst_n, mode_lr_core, scan_clock_observe};
    // Reduction rather than $isunknown, which Icarus 13 gets wrong on a concatenation
    if (^outputs === 1'bx) begin
      fail($sformatf("unknown output %s: %b", where, outputs));
    end
  endtask

  task automatic check_reset_asserted(input string where);
    #0.001;
    if (core_rst_n !== 1'b0 || fab_rst_n !== 1'b0 || mode_lr_core !== 1'b0) begin
      fail($sformatf("resets not asserted at once %s", where));
    end
  endtask

  task automatic pulse_reset(input real length);
    rst_n = 1'b0;
    requested_lr = 1'b0;
    check_reset_asserted("in a reset pulse");
    #(length - 0.001);
    rst_n = 1'b1;
    core_rises_since_release = 0;
  endtask

  task automatic check_after_reset();
    wait_for_mode(1'b0, 1000.0);
    while (core_rst_n !== 1'b1 || fab_rst_n !== 1'b1) begin
      #1.0;
    end
    check_period(1'b0);
    check_known("after reset");
  endtask

  // Stimulus
  int seed = 1;
  int reversals = 0;
  int switches_done = 0;
  int resets_done = 0;
  logic target_lr;
  int core_rises_in_reset;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      main_state = main_state ^ (seed * 32'h85eb_ca6b);
      jitter_state = jitter_state ^ (seed * 32'hc2b2_ae35);
    end
    hr_phase = uniform(0.0, HR_PERIOD);
    lr_phase = uniform(0.0, LR_PERIOD);
    fab_phase = uniform(0.0, FAB_PERIOD);
    $display("seed %0d, phases HR %0.4f LR %0.4f fabric %0.4f ns", seed, hr_phase, lr_phase, fab_phase);
    clocks_started = 1'b1;

    // Power-on reset
    #(uniform(60.0, 150.0));
    check_reset_asserted("in the power-on reset");
    core_rises_in_reset = core_rises_since_release;
    #40.0;
    if (core_rises_since_release != core_rises_in_reset) begin
      fail("core_clk runs during reset");
    end
    rst_n = 1'b1;
    core_rises_since_release = 0;
    check_after_reset();
    monitor_on = 1'b1;

    // Mode switches
    in_switches = 1'b1;
    for (int index = 0; index < SWITCHES; index++) begin
      target_lr = !mode_lr_core;
      #(uniform(0.0, 120.0));
      requested_lr = target_lr;
      if (index % 2 == 1) begin
        #(uniform(5.0, 30.0));
        requested_lr = !target_lr;
        #(uniform(5.0, 30.0));
        requested_lr = target_lr;
        reversals = reversals + 1;
      end
      wait_for_mode(target_lr, 1000.0);
      check_period(target_lr);
      switches_done = switches_done + 1;
    end

    in_switches = 1'b0;

    // Reset pulses in LR, and in switches both ways
    for (int index = 0; index < RESET_PULSES; index++) begin
      if (index % 3 != 2) begin
        requested_lr = 1'b1;
        wait_for_mode(1'b1, 1000.0);
      end
      if (index % 3 == 0) begin
        #(uniform(0.0, 30.0));
      end else begin
        requested_lr = !requested_lr;
        #(uniform(0.0, 80.0));
      end
      pulse_reset(uniform(20.0, 100.0));
      check_after_reset();
      resets_done = resets_done + 1;
    end

    // Observation gate
    observe_requested = 1'b0;
    #(uniform(30.0, 40.0));
    repeat (10) begin
      @(posedge core_clk);
      #0.001;
      if (scan_clock_observe !== 1'b0) begin
        fail("scan_clock_observe runs with observe_enable low");
      end
    end
    observe_requested = 1'b1;
    #(uniform(30.0, 40.0));
    repeat (10) begin
      @(posedge core_clk);
      #0.001;
      if (scan_clock_observe !== 1'b1) begin
        fail("scan_clock_observe stopped with observe_enable high");
      end
    end

    // Scan mode
    monitor_on = 1'b0;
    #(uniform(0.0, 20.0));
    scan_mode = 1'b1;
    scan_enable = 1'b1;
    observe_requested = 1'b0;
    repeat (40) begin
      #(uniform(1.0, 9.0));
      if (core_clk !== scan_clk || fab_clk_root !== scan_clk || scan_clock_observe !== scan_clk) begin
        fail("scan_mode does not give scan_clk on every root");
      end
    end
    repeat (4) begin
      #(uniform(10.0, 60.0));
      rst_n = !rst_n;
      #0.001;
      if (core_rst_n !== rst_n || fab_rst_n !== rst_n) begin
        fail("resets do not follow rst_n in scan_mode");
      end
    end

    $display("switches %0d, quick reversals %0d, reset pulses %0d", switches_done, reversals, resets_done);
    $display("FIGURE core_clk_min_phase_ns %0.4f", core_min_phase);
    $display("FIGURE observe_min_phase_ns %0.4f", observe_min_phase);
    $display("FIGURE core_clk_longest_switch_stop_ns %0.4f", longest_stop);
    $display("FIGURE longest_switch_ns %0.4f", longest_switch);
    $display("FIGURE longest_core_reset_release_ns %0.4f", longest_release);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("watchdog at %0.1f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
