// Unit testbench of the register port, core control and FIFO flush together
`timescale 1ns/1ps

module edp_register_core_tb;

  localparam real FAB_PERIOD = 13.333;
  localparam real HR_PERIOD = 7.1428;
  localparam real LR_PERIOD = 10.0;
  localparam real RESET_NS = 60.0;
  localparam int  ACCESS_TIMEOUT = 2000;

  int seed = 1;
  bit corrupt_template = 1'b0;

  // Clocks, with a core clock that follows select_lr like the glitch-free mux
  logic fab_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_rst_n;
  logic fab_rst_n;
  logic select_lr;
  logic mode_lr_core;
  bit   clock_mode = 1'b0;
  bit   clock_stopped = 1'b0;
  int   switches = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    corrupt_template = $test$plusargs("corrupt_template");
    void'($urandom(seed));
    #($urandom_range(0, 13333) / 1000.0);
    forever #(FAB_PERIOD / 2.0) fab_clk = !fab_clk;
  end

  initial begin
    real period;
    #($urandom_range(0, 7142) / 1000.0);
    forever begin
      period = clock_mode ? LR_PERIOD : HR_PERIOD;
      #(period / 2.0);
      core_clk = 1'b1;
      #(period / 2.0);
      core_clk = 1'b0;
      if (rst_n && select_lr !== clock_mode) begin
        // old clock runs two more cycles, stops low, new one starts after two of its own
        #(2.0 * period);
        clock_stopped = 1'b1;
        clock_mode = select_lr;
        switches++;
        #((clock_mode ? LR_PERIOD : HR_PERIOD) * 2.0 + $urandom_range(0, 5000) / 1000.0);
        clock_stopped = 1'b0;
      end
      if (!rst_n) begin
        clock_mode = 1'b0;
      end
    end
  end

  // Mode in effect reaches the core two edges after the new clock starts
  logic [1:0] mode_pipe = '0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mode_pipe <= '0;
    end else begin
      mode_pipe <= {mode_pipe[0], clock_mode};
    end
  end

  assign mode_lr_core = mode_pipe[1];

  edp_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .rst_sync_n (core_rst_n)
  );

  edp_reset_sync u_fab_reset (
    .clk        (fab_clk),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .rst_sync_n (fab_rst_n)
  );

  // Devices under test
  logic             reg_req = 1'b0;
  logic             reg_write = 1'b0;
  logic [15:0]      reg_addr = '0;
  logic [31:0]      reg_wdata = '0;
  logic             reg_ack;
  logic [31:0]      reg_rdata;
  logic             staged_mode;
  logic             staged_window_enable;
  logic             staged_control_written;
  logic [1:0][9:0]  staged_gain_threshold;
  logic [1:0][7:0]  staged_gain_hold;
  logic [1:0][7:0]  staged_cfar_scale;
  logic [1:0][18:0] staged_cfar_offset;
  logic [1:0][18:0] staged_start_threshold;
  logic [1:0][15:0] staged_split_delta;
  logic [1:0][1:0]  staged_buffer_shift;
  logic             update_request_toggle;
  logic             update_acknowledge_toggle;
  logic             control_core_reset;
  logic             control_observe_enable;
  logic             core_request_toggle;
  logic             core_select_template;
  logic             core_write;
  logic [6:0]       core_address;
  logic [31:0]      core_write_data;
  logic             core_acknowledge_toggle;
  logic [31:0]      core_read_data;
  logic             status_mode;
  logic             core_reset_done;
  logic             observe_enable;
  logic             armed;
  logic             stop;
  logic             clear;
  logic             shot_open = 1'b0;
  logic             first_pass_idle = 1'b1;
  logic             second_pass_idle;
  logic             shot_accept = 1'b0;
  logic             shot_skipped = 1'b0;
  logic             record_dropped = 1'b0;
  logic             shot_overflow = 1'b0;
  logic             flush_request;
  logic             flush_done;
  logic             access_request;
  logic             access_write;
  logic [5:0]       access_address;
  logic             access_half;
  logic [31:0]      access_wdata;
  logic             access_done;
  logic [31:0]      access_rdata;
  logic             window_enable;
  logic [1:0][9:0]  gain_threshold;
  logic [1:0][7:0]  gain_hold;
  logic [1:0][7:0]  cfar_scale;
  logic [1:0][18:0] cfar_offset;
  logic [1:0][18:0] start_threshold;
  logic [1:0][15:0] split_delta;
  logic [1:0][1:0]  buffer_shift;
  logic             fifo_write = 1'b0;
  logic [63:0]      fifo_data = '0;
  logic [8:0]       fifo_free;
  logic             rec_valid;
  logic [63:0]      rec_data;
  logic             rec_last;
  logic             rec_ready = 1'b0;

  edp_register_port u_register_port (
    .clk                       (fab_clk),
    .rst_n                     (fab_rst_n),
    .reg_req                   (reg_req),
    .reg_write                 (reg_write),
    .reg_addr                  (reg_addr),
    .reg_wdata                 (reg_wdata),
    .reg_ack                   (reg_ack),
    .reg_rdata                 (reg_rdata),
    .staged_mode               (staged_mode),
    .staged_window_enable      (staged_window_enable),
    .staged_control_written    (staged_control_written),
    .staged_gain_threshold     (staged_gain_threshold),
    .staged_gain_hold          (staged_gain_hold),
    .staged_cfar_scale         (staged_cfar_scale),
    .staged_cfar_offset        (staged_cfar_offset),
    .staged_start_threshold    (staged_start_threshold),
    .staged_split_delta        (staged_split_delta),
    .staged_buffer_shift       (staged_buffer_shift),
    .update_request_toggle     (update_request_toggle),
    .update_acknowledge_toggle (update_acknowledge_toggle),
    .control_core_reset        (control_core_reset),
    .control_observe_enable    (control_observe_enable),
    .core_request_toggle       (core_request_toggle),
    .core_select_template      (core_select_template),
    .core_write                (core_write),
    .core_address              (core_address),
    .core_write_data           (core_write_data),
    .core_acknowledge_toggle   (core_acknowledge_toggle),
    .core_read_data            (core_read_data),
    .status_mode               (status_mode),
    .status_armed              (armed),
    .status_core_reset_done    (core_reset_done)
  );

  edp_core_control u_core_control (
    .clk                       (core_clk),
    .rst_n                     (core_rst_n),
    .staged_mode               (staged_mode),
    .staged_window_enable      (staged_window_enable),
    .staged_control_written    (staged_control_written),
    .staged_gain_threshold     (staged_gain_threshold),
    .staged_gain_hold          (staged_gain_hold),
    .staged_cfar_scale         (staged_cfar_scale),
    .staged_cfar_offset        (staged_cfar_offset),
    .staged_start_threshold    (staged_start_threshold),
    .staged_split_delta        (staged_split_delta),
    .staged_buffer_shift       (staged_buffer_shift),
    .update_request_toggle     (update_request_toggle),
    .update_acknowledge_toggle (update_acknowledge_toggle),
    .control_core_reset        (control_core_reset),
    .control_observe_enable    (control_observe_enable),
    .core_request_toggle       (core_request_toggle),
    .core_select_template      (core_select_template),
    .core_write                (core_write),
    .core_address              (core_address),
    .core_write_data           (core_write_data),
    .core_acknowledge_toggle   (core_acknowledge_toggle),
    .core_read_data            (core_read_data),
    .status_mode               (status_mode),
    .core_reset_done           (core_reset_done),
    .mode_lr_core              (mode_lr_core),
    .select_lr                 (select_lr),
    .observe_enable            (observe_enable),
    .armed                     (armed),
    .stop                      (stop),
    .clear                     (clear),
    .shot_open                 (shot_open),
    .first_pass_idle           (first_pass_idle),
    .second_pass_idle          (second_pass_idle),
    .shot_accept               (shot_accept),
    .shot_skipped              (shot_skipped),
    .record_dropped            (record_dropped),
    .shot_overflow             (shot_overflow),
    .flush_request             (flush_request),
    .flush_done                (flush_done),
    .access_request            (access_request),
    .access_write              (access_write),
    .access_address            (access_address),
    .access_half               (access_half),
    .access_wdata              (access_wdata),
    .access_done               (access_done),
    .access_rdata              (access_rdata),
    .window_enable             (window_enable),
    .gain_threshold            (gain_threshold),
    .gain_hold                 (gain_hold),
    .cfar_scale                (cfar_scale),
    .cfar_offset               (cfar_offset),
    .start_threshold           (start_threshold),
    .split_delta               (split_delta),
    .buffer_shift              (buffer_shift)
  );

  edp_record_fifo u_record_fifo (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .fifo_write    (fifo_write),
    .fifo_data     (fifo_data),
    .fifo_free     (fifo_free),
    .flush_request (flush_request),
    .flush_done    (flush_done),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_last      (rec_last),
    .rec_ready     (rec_ready)
  );

  int errors = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endfunction

  // Template store model: a one-cycle request, served in a cycle without a shot-start
  // read, with the fields held until access_done
  logic [63:0] template_memory [64];
  logic [63:0] template_expected [64];
  bit          store_in_flight = 1'b0;
  int          store_latency = 0;
  int          store_block_percent = 30;
  int          store_reads = 0;
  logic        held_write;
  logic [5:0]  held_address;
  logic        held_half;
  logic [31:0] held_data;

  initial begin
    for (int a = 0; a < 64; a++) begin
      template_memory[a] = {$urandom, $urandom};
      template_expected[a] = template_memory[a];
    end
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_done <= 1'b0;
      access_rdata <= '0;
      store_in_flight = 1'b0;
    end else begin
      access_done <= 1'b0;
      if (store_in_flight) begin
        if (access_request) begin
          error("template request while an access is in flight");
        end
        if (access_write !== held_write || access_address !== held_address
            || access_half !== held_half || access_wdata !== held_data) begin
          error("template access fields changed before access_done");
        end
        // the first step waits for a cycle without a shot-start read
        if (store_latency <= 2 || $urandom_range(0, 99) >= store_block_percent) begin
          store_latency--;
        end
        if (store_latency == 0) begin
          store_in_flight = 1'b0;
          access_done <= 1'b1;
          if (held_write) begin
            template_memory[held_address][held_half * 32 +: 32] = held_data;
          end else begin
            store_reads++;
            access_rdata <= template_memory[held_address][held_half * 32 +: 32]
                            ^ ((corrupt_template && store_reads == 10) ? 32'h0000_0100 : 32'h0);
          end
        end
      end else if (access_request) begin
        store_in_flight = 1'b1;
        store_latency = 3;
        held_write = access_write;
        held_address = access_address;
        held_half = access_half;
        held_data = access_wdata;
      end
    end
  end

  // Second pass model: busy now and then, idle some cycles after stop
  int second_pass_busy = 0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      second_pass_busy = 0;
    end else if (clear) begin
      second_pass_busy = 0;
    end else if (second_pass_busy > 0) begin
      second_pass_busy--;
    end else if (!stop && $urandom_range(0, 99) < 5) begin
      second_pass_busy = $urandom_range(1, 60);
    end
  end

  assign second_pass_idle = second_pass_busy == 0;

  // The second pass must not be working once core control moves on to the flush
  always @(posedge core_clk) begin
    if (core_rst_n && flush_request && !second_pass_idle) begin
      error("flush requested while the second pass is busy");
    end
  end

  // A mode change must find the input stage disarmed in the cycle before it
  logic previous_select = 1'b0;
  logic previous_armed = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n && select_lr !== previous_select && previous_armed) begin
      error("clock select changed at an edge where the input stage was armed");
    end
    previous_armed <= armed;
    previous_select <= select_lr;
  end

  // Register port checks on every cycle
  logic previous_ack = 1'b0;

  always @(posedge fab_clk) begin
    if (!fab_rst_n && reg_ack !== 1'b0) begin
      error("reg_ack high during reset");
    end
    if (!reg_ack && reg_rdata !== '0) begin
      error($sformatf("reg_rdata %h while reg_ack low", reg_rdata));
    end
    if (reg_ack && previous_ack) begin
      error("reg_ack high for two cycles");
    end
    previous_ack <= reg_ack;
  end

  // Register access: called just after a fab_clk edge; returns after the acknowledge edge
  int last_ack_cycle;
  bit access_aborted;

  task automatic register_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] value);
    int cycles;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    cycles = 0;
    access_aborted = 1'b0;
    do begin
      @(posedge fab_clk);
      cycles++;
    end while (!reg_ack && cycles < ACCESS_TIMEOUT && rst_n);
    value = reg_rdata;
    reg_req <= 1'b0;
    last_ack_cycle = cycles - 1;
    if (!rst_n) begin
      access_aborted = 1'b1;
    end else if (!reg_ack) begin
      error($sformatf("no acknowledge for address %h", address));
    end
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    register_access(1'b0, address, '0, value);
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      error($sformatf("%s: address %h read %h, expected %h", what, address, value, expected));
    end
  endtask

  // Expected register contents
  // Read-write registers all sit below address 0x20
  bit          register_listed [32];
  logic [31:0] register_mask [32];
  logic [31:0] register_reset [32];
  logic [31:0] register_value [32];
  int          register_count = 0;

  function automatic logic [15:0] setting_address(int mode, int field);
    return 16'h0010 + 16'(8 * mode + field);
  endfunction

  initial begin
    foreach (register_listed[address]) begin
      register_listed[address] = 1'b0;
      register_mask[address] = '0;
      register_reset[address] = '0;
    end
    register_listed[1] = 1'b1;
    register_mask[16'h0001] = 32'h0000_000f;
    register_reset[16'h0001] = 32'h0;
    for (int m = 0; m < 2; m++) begin
      for (int field = 0; field < 6; field++) begin
        register_listed[setting_address(m, field)] = 1'b1;
      end
      register_mask[setting_address(m, 0)] = 32'h00ff_03ff;
      register_reset[setting_address(m, 0)] = (32'd16 << 16) | 32'd900;
      register_mask[setting_address(m, 1)] = 32'h0000_00ff;
      register_reset[setting_address(m, 1)] = 32'd48;
      register_mask[setting_address(m, 2)] = 32'h0007_ffff;
      register_reset[setting_address(m, 2)] = 32'd256;
      register_mask[setting_address(m, 3)] = 32'h0007_ffff;
      register_reset[setting_address(m, 3)] = 32'd4096;
      register_mask[setting_address(m, 4)] = 32'h0000_ffff;
      register_reset[setting_address(m, 4)] = 32'd256;
      register_mask[setting_address(m, 5)] = 32'h0000_0003;
      register_reset[setting_address(m, 5)] = 32'd2;
    end
    foreach (register_listed[address]) begin
      register_value[address] = register_reset[address];
      if (register_listed[address]) begin
        register_count++;
      end
    end
  end

  // Applied settings against the values written
  task automatic check_applied(string what);
    for (int m = 0; m < 2; m++) begin
      if (gain_threshold[m] !== register_value[setting_address(m, 0)][9:0]
          || gain_hold[m] !== register_value[setting_address(m, 0)][23:16]
          || cfar_scale[m] !== register_value[setting_address(m, 1)][7:0]
          || cfar_offset[m] !== register_value[setting_address(m, 2)][18:0]
          || start_threshold[m] !== register_value[setting_address(m, 3)][18:0]
          || split_delta[m] !== register_value[setting_address(m, 4)][15:0]
          || buffer_shift[m] !== register_value[setting_address(m, 5)][1:0]) begin
        error($sformatf("%s: applied settings of mode %0d differ from the registers", what, m));
      end
    end
    if (window_enable !== register_value[16'h0001][1] || select_lr !== register_value[16'h0001][0]) begin
      error($sformatf("%s: applied CONTROL differs", what));
    end
  endtask

  task automatic wait_not_pending(string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(16'h0002, status);
      polls++;
    end while (status[3] && polls < 200);
    if (status[3]) begin
      error($sformatf("%s: update never applied", what));
    end
  endtask

  task automatic wait_status(int bit_index, bit value, string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(16'h0002, status);
      polls++;
    end while (status[bit_index] !== value && polls < 500);
    if (status[bit_index] !== value) begin
      error($sformatf("%s: STATUS bit %0d never became %0d", what, bit_index, value));
    end
  endtask

  // Counter pulses in the core domain
  task automatic pulse_counters(int shots, int skipped, int dropped, int overflow);
    int most;
    most = shots;
    if (skipped > most) most = skipped;
    if (dropped > most) most = dropped;
    if (overflow > most) most = overflow;
    for (int i = 0; i < most; i++) begin
      @(posedge core_clk);
      shot_accept <= i < shots;
      shot_skipped <= i < skipped;
      record_dropped <= i < dropped;
      shot_overflow <= i < overflow;
    end
    @(posedge core_clk);
    shot_accept <= 1'b0;
    shot_skipped <= 1'b0;
    record_dropped <= 1'b0;
    shot_overflow <= 1'b0;
    @(posedge fab_clk);
  endtask

  task automatic check_counters(int shots, int skipped, int dropped, int overflow, string what);
    expect_register(16'h0020, 32'(shots & 16'hffff), {what, " SHOTS"});
    expect_register(16'h0021, 32'(skipped), {what, " SKIPPED_SHOTS"});
    expect_register(16'h0022, 32'(dropped), {what, " DROPPED_RECORDS"});
    expect_register(16'h0023, 32'(overflow), {what, " OVERFLOW_SHOTS"});
  endtask

  // Template access through the register port
  task automatic template_write(int address, int half, logic [31:0] data);
    write_register(16'h0100 + 16'(2 * address + half), data);
    template_expected[address][half * 32 +: 32] = data;
  endtask

  task automatic template_check(int address, int half, string what);
    expect_register(16'h0100 + 16'(2 * address + half), template_expected[address][half * 32 +: 32], what);
  endtask

  task automatic control_write(bit mode, bit window, bit core_reset, bit observe);
    logic [31:0] value;
    value = {28'd0, observe, core_reset, window, mode};
    write_register(16'h0001, value);
    register_value[16'h0001] = value;
  endtask

  // Listed fabric-domain registers and a few unlisted addresses
  task automatic check_reset_values(string what);
    logic [15:0] unlisted [12];
    unlisted = '{16'h0003, 16'h000f, 16'h0016, 16'h0017, 16'h001e, 16'h001f, 16'h0024, 16'h00ff,
                 16'h0180, 16'h0200, 16'h8000, 16'hffff};
    expect_register(16'h0000, 32'h4544_5001, {what, " ID"});
    if (last_ack_cycle != 2) begin
      error($sformatf("%s: ID answered in cycle %0d of the request", what, last_ack_cycle));
    end
    foreach (register_listed[address]) begin
      if (!register_listed[address]) begin
        continue;
      end
      expect_register(16'(address), register_reset[address], what);
      if (last_ack_cycle != 2) begin
        error($sformatf("%s: %h answered in cycle %0d of the request", what, address, last_ack_cycle));
      end
    end
    expect_register(16'h0002, 32'h0, {what, " STATUS"});
    foreach (unlisted[i]) begin
      expect_register(unlisted[i], 32'h0, {what, " unlisted"});
    end
    check_counters(0, 0, 0, 0, what);
  endtask

  // Records in the FIFO for the flush, with the fabric stalled
  task automatic write_records(int count);
    for (int r = 0; r < count; r++) begin
      for (int beat = 0; beat < 9; beat++) begin
        @(posedge core_clk);
        fifo_write <= 1'b1;
        fifo_data <= {32'(r), 4'(beat), 16'h0, 1'b0, 11'h0};
        if (beat == 0) begin
          fifo_data[11] <= 1'b1;
        end
      end
      @(posedge core_clk);
      fifo_write <= 1'b0;
    end
  endtask

  int beats_out = 0;
  int records_out = 0;

  always @(posedge fab_clk) begin
    if (rec_valid && rec_ready) begin
      beats_out++;
      if (rec_last) begin
        records_out++;
      end
    end
  end

  // Test sequence
  logic [31:0] value;
  logic [31:0] data;
  int          wait_cycles;
  bit          saw_disarm;
  bit          held_acknowledged;
  int          held_cycles;
  logic [7:0]  scale_before;

  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    wait (fab_rst_n && core_rst_n);
    @(posedge fab_clk);

    // reduction XOR, since $isunknown of a concatenation is not reliable in Icarus
    if ((^{reg_ack, reg_rdata, armed, select_lr, stop, clear, flush_request, access_request,
                 observe_enable, core_reset_done, status_mode, rec_valid, rec_last, fifo_free, flush_done}) === 1'bx) begin
      error("control output unknown after reset");
    end

    // reset values and the answer cycle
    check_reset_values("after rst_n");
    if (armed || select_lr || clear || stop) begin
      error("core control not in its reset state");
    end
    check_applied("after rst_n");

    // writes to read-only and unlisted addresses are ignored
    write_register(16'h0000, 32'hffff_ffff);
    write_register(16'h0002, 32'hffff_ffff);
    write_register(16'h0016, 32'hffff_ffff);
    write_register(16'h0020, 32'hffff_ffff);
    write_register(16'h0200, 32'hffff_ffff);
    expect_register(16'h0000, 32'h4544_5001, "ID after write");
    expect_register(16'h0002, 32'h0, "STATUS after write");
    expect_register(16'h0016, 32'h0, "unlisted after write");
    expect_register(16'h0020, 32'h0, "SHOTS after write");

    // a settings write before any CONTROL write applies but does not arm
    write_register(setting_address(0, 0), 32'h0020_0123);
    register_value[setting_address(0, 0)] = 32'h0020_0123;
    wait_not_pending("first GAIN write");
    check_applied("first GAIN write");
    repeat (20) @(posedge core_clk);
    if (armed) begin
      error("armed before any CONTROL write");
    end

    // CONTROL arms in HR
    @(posedge fab_clk);
    control_write(1'b0, 1'b1, 1'b0, 1'b1);
    wait_status(1, 1'b1, "first CONTROL write");
    check_applied("first CONTROL write");
    if (!observe_enable) begin
      error("observe_enable not passed to the clock unit");
    end

    // every setting: all ones, then random, read back and applied
    foreach (register_listed[address]) begin
      if (!register_listed[address] || address == 1) begin
        continue;
      end
      for (int pass = 0; pass < 2; pass++) begin
        data = pass == 0 ? 32'hffff_ffff : $urandom;
        write_register(16'(address), data);
        if (last_ack_cycle != 2) begin
          error($sformatf("write to %h answered in cycle %0d", address, last_ack_cycle));
        end
        register_value[address] = data & register_mask[address];
        expect_register(16'(address), register_value[address], "setting read back");
        wait_not_pending("setting write");
        check_applied($sformatf("setting %h pass %0d", address, pass));
      end
    end
    $display("FIGURE settings: %0d registers written and read back, each applied", register_count - 1);

    // staging: held while a shot is open, a second write waits without an acknowledge
    @(posedge core_clk);
    shot_open <= 1'b1;
    repeat (4) @(posedge fab_clk);
    scale_before = cfar_scale[1];
    write_register(setting_address(1, 1), 32'h0000_0033);
    register_value[setting_address(1, 1)] = 32'h33;
    expect_register(16'h0002, 32'h0000_000a, "STATUS with an update pending");
    held_acknowledged = 1'b0;
    fork
      begin
        write_register(setting_address(0, 4), 32'h0000_1234);
        held_acknowledged = 1'b1;
        held_cycles = last_ack_cycle;
        if (cfar_scale[1] !== 8'h33) begin
          error("held write acknowledged before the first update was applied");
        end
      end
      begin
        repeat (300) @(posedge core_clk);
        if (held_acknowledged) begin
          error("second settings write acknowledged while an update was pending");
        end
        if (cfar_scale[1] !== scale_before) begin
          error("setting changed while a shot was open");
        end
        first_pass_idle <= 1'b0;
        shot_open <= 1'b0;
        repeat (100) @(posedge core_clk);
        if (held_acknowledged || cfar_scale[1] !== scale_before) begin
          error("setting applied while the first pass was busy");
        end
        first_pass_idle <= 1'b1;
      end
    join
    register_value[setting_address(0, 4)] = 32'h1234;
    wait_not_pending("held write");
    check_applied("held write");
    $display("FIGURE staging: second write acknowledged in cycle %0d of its request", held_cycles);

    // template store through the core handshake
    for (int a = 0; a < 64; a++) begin
      for (int h = 0; h < 2; h++) begin
        template_write(a, h, $urandom);
      end
    end
    for (int a = 0; a < 64; a++) begin
      for (int h = 0; h < 2; h++) begin
        template_check(a, h, "template read back");
      end
    end
    for (int a = 0; a < 64; a++) begin
      if (template_memory[a] !== template_expected[a]) begin
        error($sformatf("template word %0d holds %h, expected %h", a, template_memory[a], template_expected[a]));
      end
    end
    $display("FIGURE template: 128 halves written and read back, last read took %0d fab_clk cycles", last_ack_cycle);

    // counters, with SHOTS wrapping
    pulse_counters(300, 17, 5, 42);
    check_counters(300, 17, 5, 42, "counters");
    pulse_counters(65536 - 300 + 3, 0, 0, 0);
    check_counters(3, 17, 5, 42, "SHOTS wrap");

    // mode switch to LR, with a template read during the switch
    @(posedge fab_clk);
    control_write(1'b1, 1'b1, 1'b0, 1'b1);
    saw_disarm = 1'b0;
    fork
      begin
        wait (select_lr);
        @(posedge core_clk);
        if (armed) begin
          error("still armed after the switch started");
        end
      end
      begin
        template_check(5, 1, "template read during the switch");
      end
    join
    wait_status(0, 1'b1, "switch to LR");
    wait_status(1, 1'b1, "armed in LR");
    check_applied("switch to LR");

    // a mode write while a shot is open waits for the shot to close
    @(posedge core_clk);
    shot_open <= 1'b1;
    @(posedge fab_clk);
    control_write(1'b0, 1'b1, 1'b0, 1'b1);
    repeat (200) @(posedge core_clk);
    if (select_lr !== 1'b1 || !armed) begin
      error("mode switched while a shot was open");
    end
    shot_open <= 1'b0;
    wait_status(0, 1'b0, "switch back to HR");
    wait_status(1, 1'b1, "armed in HR");

    // a shot accepted at the edge that disarms for a switch: armed again, switch later
    fork
      control_write(1'b1, 1'b1, 1'b0, 1'b1);
      begin
        @(negedge armed);
        shot_open = 1'b1;
        repeat (2) @(posedge core_clk);
        if (!armed || select_lr) begin
          error("not armed again after a shot start met the switch");
        end
        repeat (40) @(posedge core_clk);
        shot_open <= 1'b0;
      end
    join
    wait_status(0, 1'b1, "switch after the shot");
    control_write(1'b0, 1'b1, 1'b0, 1'b1);
    wait_status(0, 1'b0, "switch back to HR again");
    wait_status(1, 1'b1, "armed in HR again");

    // CONTROL write of the mode in effect never disarms
    fork
      begin
        control_write(1'b0, 1'b0, 1'b0, 1'b1);
        wait_not_pending("same-mode write");
      end
      begin
        repeat (150) begin
          @(posedge core_clk);
          if (!armed) begin
            saw_disarm = 1'b1;
          end
        end
      end
    join
    if (saw_disarm) begin
      error("a CONTROL write of the mode in effect disarmed the input stage");
    end
    check_applied("same-mode write");
    $display("FIGURE mode switches: %0d clock changes", switches);

    // core-only reset with a record stalled at the fabric port
    write_records(3);
    repeat (30) @(posedge fab_clk);
    rec_ready <= 1'b1;
    wait (beats_out == 4);
    rec_ready <= 1'b0;
    @(posedge fab_clk);
    control_write(1'b0, 1'b0, 1'b1, 1'b1);
    wait (stop);
    @(posedge core_clk);
    @(posedge core_clk);
    if (armed) begin
      error("armed during the core-only reset");
    end
    repeat (300) @(posedge fab_clk);
    if (clear || core_reset_done) begin
      error("core-only reset finished with a record stalled at the port");
    end
    rec_ready <= 1'b1;
    wait_status(2, 1'b1, "core_reset_done");
    if (beats_out != 9 || records_out != 1) begin
      error($sformatf("flush sent %0d beats and %0d records, expected 9 and 1", beats_out, records_out));
    end
    if (!clear) begin
      error("clear not held with core_reset_done");
    end
    check_counters(0, 0, 0, 0, "counters during the core-only reset");
    template_check(7, 0, "template read during the core-only reset");
    control_write(1'b0, 1'b0, 1'b0, 1'b1);
    expect_register(16'h0020, 32'h0, "SHOTS in the first access after the core-only reset");
    wait_status(2, 1'b0, "core_reset_done cleared");
    wait_status(1, 1'b1, "armed after the core-only reset");
    if (clear || stop || flush_request) begin
      error("core still held after the core-only reset");
    end
    if (rec_valid || fifo_free != 9'd256) begin
      error("record FIFO not empty after the core-only reset");
    end
    pulse_counters(7, 1, 2, 3);
    check_counters(7, 1, 2, 3, "counters after the core-only reset");
    rec_ready <= 1'b0;

    // rst_n in the middle of a template access
    fork
      begin
        @(posedge fab_clk);
        write_register(16'h0100 + 16'd9, 32'hdead_beef);
      end
      begin
        wait (core_request_toggle != core_acknowledge_toggle);
        #(3.0);
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
      end
    join
    foreach (register_listed[address]) begin
      register_value[address] = register_reset[address];
    end
    wait (fab_rst_n);
    @(posedge fab_clk);
    expect_register(16'h0001, 32'h0, "CONTROL in the first access after rst_n");
    check_reset_values("after rst_n in a template access");
    wait (core_rst_n);
    write_register(16'h0100 + 16'd9, 32'h1234_5678);
    template_expected[4][63:32] = 32'h1234_5678;
    template_check(4, 1, "template after rst_n");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(20ms);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
