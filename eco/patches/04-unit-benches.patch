--- a/tests/unit/fabric/edp_register_core_tb.sv
+++ b/tests/unit/fabric/edp_register_core_tb.sv
@@ -564,7 +564,7 @@
     logic [15:0] unlisted [12];
     unlisted = '{16'h0003, 16'h000f, 16'h0016, 16'h0017, 16'h001e, 16'h001f, 16'h0024, 16'h00ff,
                  16'h0180, 16'h0200, 16'h8000, 16'hffff};
-    expect_register(16'h0000, 32'h4544_5001, {what, " ID"});
+    expect_register(16'h0000, 32'h4544_5002, {what, " ID"});
     if (last_ack_cycle != 2) begin
       error($sformatf("%s: ID answered in cycle %0d of the request", what, last_ack_cycle));
     end
@@ -646,7 +646,7 @@
     write_register(16'h0016, 32'hffff_ffff);
     write_register(16'h0020, 32'hffff_ffff);
     write_register(16'h0200, 32'hffff_ffff);
-    expect_register(16'h0000, 32'h4544_5001, "ID after write");
+    expect_register(16'h0000, 32'h4544_5002, "ID after write");
     expect_register(16'h0002, 32'h0, "STATUS after write");
     expect_register(16'h0016, 32'h0, "unlisted after write");
     expect_register(16'h0020, 32'h0, "SHOTS after write");
--- /dev/null
+++ b/tests/unit/counters/Makefile
@@ -0,0 +1,47 @@
+# Unit testbench of the core counters, and its runs on saturation mutants
+ROOT := ../../..
+BUILD := $(ROOT)/build/unit/counters
+RTL := $(addprefix $(ROOT)/rtl/,edp_sync.sv edp_core_control.sv)
+BENCH := edp_counters_tb.sv
+SEEDS := 1 2
+COUNTERS := skipped dropped overflow
+VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
+	--build-jobs 3 --top-module edp_counters_tb
+
+.PHONY: all mutant clean
+
+all: $(BUILD)/verilator/Vedp_counters_tb
+	@for seed in $(SEEDS); do \
+	  log=$(BUILD)/seed$$seed.log; \
+	  $< +seed=$$seed > $$log 2>&1; \
+	  grep -v -e '^- ' -e 'finish called' $$log | tail -n 1 | grep -q '^BENCH PASS' || { echo "seed $$seed failed, see $$log"; exit 1; }; \
+	  grep FIGURE $$log | sed "s/^/seed $$seed: /"; \
+	done
+	@echo "COUNTERS UNIT PASS"
+
+$(BUILD)/verilator/Vedp_counters_tb: $(RTL) $(BENCH)
+	mkdir -p $(BUILD)
+	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/verilator $(RTL) $(BENCH) > $(BUILD)/verilator.log 2>&1
+
+# Each error counter's stop at 0xFFFF taken out of a copy of the RTL, so that it wraps
+# again; the bench must fail on every one of them
+mutant: $(RTL) $(BENCH)
+	@for counter in $(COUNTERS); do \
+	  dir=$(BUILD)/mutant_$$counter; \
+	  mkdir -p $$dir; \
+	  sed "s/assign $${counter}_step = \(.*\) && ($${counter}_count != 16'hFFFF);/assign $${counter}_step = \1;/" \
+	    $(ROOT)/rtl/edp_core_control.sv > $$dir/edp_core_control.sv; \
+	  if cmp -s $(ROOT)/rtl/edp_core_control.sv $$dir/edp_core_control.sv; then \
+	    echo "mutant $$counter: the stop at 0xFFFF was not found in the RTL"; exit 1; \
+	  fi; \
+	  verilator $(VERILATOR_FLAGS) --Mdir $$dir/verilator $(ROOT)/rtl/edp_sync.sv $$dir/edp_core_control.sv \
+	    $(BENCH) > $$dir/verilator.log 2>&1 || { echo "mutant $$counter: build failed, see $$dir/verilator.log"; exit 1; }; \
+	  $$dir/verilator/Vedp_counters_tb +seed=1 > $$dir/seed1.log 2>&1; \
+	  grep -v -e '^- ' -e 'finish called' $$dir/seed1.log | tail -n 1 | grep -q '^BENCH FAIL' \
+	    || { echo "mutant $$counter: not caught, see $$dir/seed1.log"; exit 1; }; \
+	  echo "mutant $$counter: caught, $$(grep -m 1 ERROR $$dir/seed1.log)"; \
+	done
+	@echo "COUNTERS MUTANTS CAUGHT"
+
+clean:
+	rm -rf $(BUILD)
--- /dev/null
+++ b/tests/unit/counters/edp_counters_tb.sv
@@ -0,0 +1,314 @@
+// Unit testbench of the core counters in edp_core_control
+`timescale 1ns/1ps
+
+module edp_counters_tb;
+
+  localparam real CORE_PERIOD = 7.1428;
+  localparam int  ACCESS_TIMEOUT = 200;
+  localparam int  TOP = 65535;
+
+  int seed = 1;
+
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+
+  always #(CORE_PERIOD / 2.0) clk = !clk;
+
+  // Device under test
+  logic             update_acknowledge_toggle;
+  logic             control_core_reset = 1'b0;
+  logic             core_request_toggle = 1'b0;
+  logic [6:0]       core_address = '0;
+  logic             core_acknowledge_toggle;
+  logic [31:0]      core_read_data;
+  logic             status_mode;
+  logic             core_reset_done;
+  logic             select_lr;
+  logic             observe_enable;
+  logic             armed;
+  logic             stop;
+  logic             clear;
+  logic             second_pass_idle = 1'b1;
+  logic [3:0]       events = '0;
+  logic             flush_request;
+  logic             flush_done = 1'b0;
+  logic             access_request;
+  logic             access_write;
+  logic [5:0]       access_address;
+  logic             access_half;
+  logic [31:0]      access_wdata;
+  logic             window_enable;
+  logic [1:0][9:0]  gain_threshold;
+  logic [1:0][7:0]  gain_hold;
+  logic [1:0][7:0]  cfar_scale;
+  logic [1:0][18:0] cfar_offset;
+  logic [1:0][18:0] start_threshold;
+  logic [1:0][15:0] split_delta;
+  logic [1:0][1:0]  buffer_shift;
+
+  edp_core_control dut (
+    .clk                       (clk),
+    .rst_n                     (rst_n),
+    .staged_mode               (1'b0),
+    .staged_window_enable      (1'b0),
+    .staged_control_written    (1'b0),
+    .staged_gain_threshold     ('0),
+    .staged_gain_hold          ('0),
+    .staged_cfar_scale         ('0),
+    .staged_cfar_offset        ('0),
+    .staged_start_threshold    ('0),
+    .staged_split_delta        ('0),
+    .staged_buffer_shift       ('0),
+    .update_request_toggle     (1'b0),
+    .update_acknowledge_toggle (update_acknowledge_toggle),
+    .control_core_reset        (control_core_reset),
+    .control_observe_enable    (1'b0),
+    .core_request_toggle       (core_request_toggle),
+    .core_select_template      (1'b0),
+    .core_write                (1'b0),
+    .core_address              (core_address),
+    .core_write_data           (32'h0),
+    .core_acknowledge_toggle   (core_acknowledge_toggle),
+    .core_read_data            (core_read_data),
+    .status_mode               (status_mode),
+    .core_reset_done           (core_reset_done),
+    .mode_lr_core              (1'b0),
+    .select_lr                 (select_lr),
+    .observe_enable            (observe_enable),
+    .armed                     (armed),
+    .stop                      (stop),
+    .clear                     (clear),
+    .shot_open                 (1'b0),
+    .first_pass_idle           (1'b1),
+    .second_pass_idle          (second_pass_idle),
+    .shot_accept               (events[0]),
+    .shot_skipped              (events[1]),
+    .record_dropped            (events[2]),
+    .shot_overflow             (events[3]),
+    .flush_request             (flush_request),
+    .flush_done                (flush_done),
+    .access_request            (access_request),
+    .access_write              (access_write),
+    .access_address            (access_address),
+    .access_half               (access_half),
+    .access_wdata              (access_wdata),
+    .access_done               (1'b0),
+    .access_rdata              (32'h0),
+    .window_enable             (window_enable),
+    .gain_threshold            (gain_threshold),
+    .gain_hold                 (gain_hold),
+    .cfar_scale                (cfar_scale),
+    .cfar_offset               (cfar_offset),
+    .start_threshold           (start_threshold),
+    .split_delta               (split_delta),
+    .buffer_shift              (buffer_shift)
+  );
+
+  // Reference counts
+  // SHOTS wraps at 16 bits, the three error counters stop at 0xFFFF
+  string names [4] = '{"SHOTS", "SKIPPED_SHOTS", "DROPPED_RECORDS", "OVERFLOW_SHOTS"};
+  int expected [4] = '{0, 0, 0, 0};
+  int errors = 0;
+  int reads = 0;
+  int shot_events = 0;
+
+  task automatic error(string text);
+    errors++;
+    $display("ERROR at %0.1f ns: %s", $realtime, text);
+  endtask
+
+  function automatic int next_count(int counter, int count);
+    if (counter == 0) begin
+      return (count + 1) % 65536;
+    end
+    return (count == TOP) ? TOP : count + 1;
+  endfunction
+
+  // One core cycle of events; the counters take them at the next edge
+  task automatic cycle(logic [3:0] value);
+    events <= value;
+    @(posedge clk);
+    shot_events += int'(value[0]);
+    for (int counter = 0; counter < 4; counter++) begin
+      if (value[counter]) begin
+        expected[counter] = next_count(counter, expected[counter]);
+      end
+    end
+  endtask
+
+  task automatic idle(int cycles);
+    repeat (cycles) cycle(4'b0000);
+  endtask
+
+  // Counter read through the core access handshake
+  task automatic read_counter(int counter, output logic [31:0] value);
+    int waited;
+    @(posedge clk);
+    core_address <= 7'(counter);
+    core_request_toggle <= !core_request_toggle;
+    waited = 0;
+    @(posedge clk);
+    while (core_acknowledge_toggle !== core_request_toggle && waited < ACCESS_TIMEOUT) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (waited == ACCESS_TIMEOUT) begin
+      error($sformatf("no acknowledge for a read of %s", names[counter]));
+    end
+    value = core_read_data;
+    reads++;
+  endtask
+
+  task automatic check_counters(string what);
+    logic [31:0] value;
+    for (int counter = 0; counter < 4; counter++) begin
+      read_counter(counter, value);
+      if (value !== 32'(expected[counter])) begin
+        error($sformatf("%s: %s reads 0x%h, expected 0x%h", what, names[counter], value, 32'(expected[counter])));
+      end
+    end
+  endtask
+
+  // Counter runs, each with its own event density
+  task automatic run_events(int cycles, int percent [4]);
+    logic [3:0] value;
+    for (int i = 0; i < cycles; i++) begin
+      for (int counter = 0; counter < 4; counter++) begin
+        value[counter] = $urandom_range(99, 0) < percent[counter];
+      end
+      cycle(value);
+    end
+  endtask
+
+  task automatic run_all(int cycles);
+    repeat (cycles) cycle(4'b1111);
+  endtask
+
+  // Core-only reset with a flush that the bench acknowledges
+  task automatic core_only_reset(logic [3:0] during);
+    int waited;
+    control_core_reset <= 1'b1;
+    waited = 0;
+    while (!flush_request && waited < ACCESS_TIMEOUT) begin
+      cycle(during);
+      waited++;
+    end
+    repeat ($urandom_range(1, 20)) cycle(during);
+    flush_done <= 1'b1;
+    while (!core_reset_done && waited < 2 * ACCESS_TIMEOUT) begin
+      cycle(during);
+      waited++;
+    end
+    if (!core_reset_done) begin
+      error("core-only reset never reached core_reset_done");
+    end
+    events <= '0;
+    if (!clear) begin
+      error("clear low with core_reset_done");
+    end
+    expected = '{0, 0, 0, 0};
+    check_counters("during the core-only reset");
+    control_core_reset <= 1'b0;
+    flush_done <= 1'b0;
+    waited = 0;
+    while ((clear || stop) && waited < ACCESS_TIMEOUT) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (clear || stop) begin
+      error("core-only reset never ended");
+    end
+  endtask
+
+  task automatic power_reset();
+    #(1.3);
+    rst_n = 1'b0;
+    events <= '0;
+    #(3.0 * CORE_PERIOD);
+    rst_n = 1'b1;
+    expected = '{0, 0, 0, 0};
+    @(posedge clk);
+  endtask
+
+  initial begin
+    int low [4];
+    int mixed [4];
+    void'($value$plusargs("seed=%d", seed));
+    void'($urandom(seed));
+    low = '{5, 3, 2, 1};
+    mixed = '{70, 60, 50, 40};
+    #(2.0 * CORE_PERIOD + 0.7);
+    rst_n = 1'b1;
+    @(posedge clk);
+    check_counters("after rst_n");
+
+    // Counting below the top
+    run_events(500, mixed);
+    idle(4);
+    check_counters("mixed events");
+
+    // Each error counter up to one below the top, then the top, then past it, with
+    // SHOTS wrapping on the way
+    while (expected[1] < TOP - 1 || expected[2] < TOP - 1 || expected[3] < TOP - 1) begin
+      cycle({expected[3] < TOP - 1, expected[2] < TOP - 1, expected[1] < TOP - 1, 1'b1});
+    end
+    idle(4);
+    check_counters("one below the top");
+    run_all(1);
+    idle(4);
+    check_counters("at the top");
+    run_all(1);
+    idle(4);
+    check_counters("one past the top");
+    if (shot_events < 65536) begin
+      error($sformatf("SHOTS saw only %0d events, too few to wrap", shot_events));
+    end
+    run_events(3000, mixed);
+    idle(4);
+    check_counters("held at the top");
+    $display("FIGURE counts at saturation: SHOTS 0x%h, errors 0x%h 0x%h 0x%h", 16'(expected[0]),
+             16'(expected[1]), 16'(expected[2]), 16'(expected[3]));
+
+    // The core-only reset clears a saturated count, with events in its last cycles
+    core_only_reset(4'b1111);
+    run_events(200, low);
+    idle(4);
+    check_counters("counting again after the core-only reset");
+
+    // rst_n clears a saturated count
+    run_all(TOP + 10);
+    idle(4);
+    check_counters("at the top again");
+    power_reset();
+    check_counters("after rst_n at the top");
+    run_events(200, mixed);
+    idle(4);
+    check_counters("counting again after rst_n");
+
+    // Saturation of each error counter alone, the others left below the top
+    for (int counter = 1; counter < 4; counter++) begin
+      core_only_reset(4'b0000);
+      for (int i = 0; i < TOP + 3; i++) begin
+        cycle(4'(1 << counter) | (($urandom_range(99, 0) < 1) ? 4'b1111 : 4'b0000));
+      end
+      idle(4);
+      check_counters($sformatf("%s alone at the top", names[counter]));
+    end
+
+    $display("FIGURE reads: %0d counter reads", reads);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL: %0d errors", errors);
+    end
+    $finish;
+  end
+
+  // Watchdog
+  initial begin
+    #(2_000_000.0 * CORE_PERIOD);
+    $display("BENCH FAIL: watchdog");
+    $finish;
+  end
+
+endmodule
