// Core control: applies the staged settings and mode, arms the input stage, keeps the
// core counters, serves template and counter accesses from the register port, and
// sequences the core-only reset. A staged update is copied in one cycle while no shot
// is open and the first pass is idle. A mode change first disarms the input stage for a
// cycle, then moves the clock mux select, and the stage arms again once the mux reports
// that mode.
module edp_core_control (
  input  logic             clk,
  input  logic             rst_n,

  // staged settings from the register port
  input  logic             staged_mode,
  input  logic             staged_window_enable,
  input  logic             staged_control_written,
  input  logic [1:0][9:0]  staged_gain_threshold,
  input  logic [1:0][7:0]  staged_gain_hold,
  input  logic [1:0][7:0]  staged_cfar_scale,
  input  logic [1:0][18:0] staged_cfar_offset,
  input  logic [1:0][18:0] staged_start_threshold,
  input  logic [1:0][15:0] staged_split_delta,
  input  logic [1:0][1:0]  staged_buffer_shift,
  input  logic             update_request_toggle,
  output logic             update_acknowledge_toggle,
  input  logic             control_core_reset,
  input  logic             control_observe_enable,

  // core access from the register port
  input  logic             core_request_toggle,
  input  logic             core_select_template,
  input  logic             core_write,
  input  logic [6:0]       core_address,
  input  logic [31:0]      core_write_data,
  output logic             core_acknowledge_toggle,
  output logic [31:0]      core_read_data,

  // status to the register port
  output logic             status_mode,
  output logic             core_reset_done,

  // clock unit
  input  logic             mode_lr_core,
  output logic             select_lr,
  output logic             observe_enable,

  // pipeline control
  output logic             armed,
  output logic             stop,
  output logic             clear,
  input  logic             shot_open,
  input  logic             first_pass_idle,
  input  logic             second_pass_idle,

  // counted events
  input  logic             shot_accept,
  input  logic             shot_skipped,
  input  logic             record_dropped,
  input  logic             shot_overflow,

  // record FIFO flush
  output logic             flush_request,
  input  logic             flush_done,

  // template store access
  output logic             access_request,
  output logic             access_write,
  output logic [5:0]       access_address,
  output logic             access_half,
  output logic [31:0]      access_wdata,
  input  logic             access_done,
  input  logic [31:0]      access_rdata,

  // applied settings
  output logic             window_enable,
  output logic [1:0][9:0]  gain_threshold,
  output logic [1:0][7:0]  gain_hold,
  output logic [1:0][7:0]  cfar_scale,
  output logic [1:0][18:0] cfar_offset,
  output logic [1:0][18:0] start_threshold,
  output logic [1:0][15:0] split_delta,
  output logic [1:0][1:0]  buffer_shift
);

  localparam logic [9:0] RESET_GAIN_THRESHOLD = 10'd900;
  localparam logic [7:0] RESET_GAIN_HOLD = 8'd16;
  localparam logic [7:0] RESET_CFAR_SCALE = 8'd48;
  localparam logic [18:0] RESET_CFAR_OFFSET = 19'd256;
  localparam logic [18:0] RESET_START_THRESHOLD = 19'd4096;
  localparam logic [15:0] RESET_SPLIT_DELTA = 16'd256;
  localparam logic [1:0] RESET_BUFFER_SHIFT = 2'd2;

  typedef enum logic [1:0] {
    RESET_RUN,
    RESET_STOP,
    RESET_FLUSH,
    RESET_CLEAR
  } reset_state_t;

  reset_state_t reset_state;
  reset_state_t reset_state_next;

  logic             update_request_core;
  logic             core_request_core;
  logic             core_reset_core;
  logic             update_waiting;
  logic             update_ready;
  logic             mode_change;
  logic             switch_disarm;
  logic             switch_disarm_next;
  logic             apply_update;
  logic             select_lr_next;
  logic             arm_enable;
  logic             arm_enable_next;
  logic             stop_settled;
  logic             access_waiting;
  logic             access_busy;
  logic [15:0]      shot_count;
  logic [15:0]      skipped_count;
  logic [15:0]      dropped_count;
  logic [15:0]      overflow_count;
  logic [15:0]      counter_read_value;

  // Crossings
  edp_sync u_update_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (update_request_toggle),
    .data_out (update_request_core)
  );

  edp_sync u_core_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (core_request_toggle),
    .data_out (core_request_core)
  );

  edp_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (control_core_reset),
    .data_out (core_reset_core)
  );

  edp_sync u_observe_enable_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (control_observe_enable),
    .data_out (observe_enable)
  );

  // Settings update
  // The staged values come from fab_clk flops that hold still while an update is
  // pending, so they are copied directly once the request toggle has been synchronized.
  assign update_waiting = update_request_core != update_acknowledge_toggle;
  assign update_ready = update_waiting && !shot_open && first_pass_idle;

  // The input stage registers armed beside the AFE register, so a shot start captured
  // at the edge that applies a mode change would still be taken in the old mode. A
  // mode change therefore disarms for one cycle first and is applied at the next edge
  // only if no shot was accepted meanwhile; otherwise the stage is armed again at once.
  assign mode_change = staged_mode != select_lr;
  assign switch_disarm_next = update_ready && mode_change && !switch_disarm;
  assign apply_update = update_ready && (!mode_change || switch_disarm);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_acknowledge_toggle <= 1'b0;
      window_enable <= 1'b0;
      for (int m = 0; m < 2; m++) begin
        gain_threshold[m] <= RESET_GAIN_THRESHOLD;
        gain_hold[m] <= RESET_GAIN_HOLD;
        cfar_scale[m] <= RESET_CFAR_SCALE;
        cfar_offset[m] <= RESET_CFAR_OFFSET;
        start_threshold[m] <= RESET_START_THRESHOLD;
        split_delta[m] <= RESET_SPLIT_DELTA;
        buffer_shift[m] <= RESET_BUFFER_SHIFT;
      end
    end else if (apply_update) begin
      update_acknowledge_toggle <= update_request_core;
      window_enable <= staged_window_enable;
      gain_threshold <= staged_gain_threshold;
      gain_hold <= staged_gain_hold;
      cfar_scale <= staged_cfar_scale;
      cfar_offset <= staged_cfar_offset;
      start_threshold <= staged_start_threshold;
      split_delta <= staged_split_delta;
      buffer_shift <= staged_buffer_shift;
    end
  end

  // Core-only reset sequence
  // Stop reaches the second pass at the edge that enters RESET_STOP, and a record begun
  // at that edge may show in a registered idle flag one cycle late, so the flag is
  // trusted only from the cycle after.
  always_comb begin
    reset_state_next = reset_state;
    case (reset_state)
      RESET_RUN: begin
        if (core_reset_core) begin
          reset_state_next = RESET_STOP;
        end
      end
      RESET_STOP: begin
        if (stop_settled && second_pass_idle) begin
          reset_state_next = RESET_FLUSH;
        end
      end
      RESET_FLUSH: begin
        if (flush_done) begin
          reset_state_next = RESET_CLEAR;
        end
      end
      default: begin
        if (!core_reset_core) begin
          reset_state_next = RESET_RUN;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_state <= RESET_RUN;
      stop <= 1'b0;
      stop_settled <= 1'b0;
      flush_request <= 1'b0;
      clear <= 1'b0;
      core_reset_done <= 1'b0;
    end else begin
      reset_state <= reset_state_next;
      stop <= reset_state_next != RESET_RUN;
      stop_settled <= stop;
      flush_request <= (reset_state_next == RESET_FLUSH) || (reset_state_next == RESET_CLEAR);
      clear <= reset_state_next == RESET_CLEAR;
      core_reset_done <= reset_state_next == RESET_CLEAR;
    end
  end

  // Mode select and arming
  // After rst_n the input stage stays disarmed until an applied update carries a
  // CONTROL write, so words on the wrong ADC clock are never taken as a shot.
  assign select_lr_next = apply_update ? staged_mode : select_lr;
  assign arm_enable_next = arm_enable || (apply_update && staged_control_written);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_lr <= 1'b0;
      arm_enable <= 1'b0;
      switch_disarm <= 1'b0;
      armed <= 1'b0;
      status_mode <= 1'b0;
    end else begin
      select_lr <= select_lr_next;
      arm_enable <= arm_enable_next;
      switch_disarm <= switch_disarm_next;
      armed <= arm_enable_next && (mode_lr_core == select_lr_next) && !switch_disarm_next
               && (reset_state_next == RESET_RUN);
      status_mode <= mode_lr_core;
    end
  end

  // Counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_count <= '0;
      skipped_count <= '0;
      dropped_count <= '0;
      overflow_count <= '0;
    end else if (clear) begin
      shot_count <= '0;
      skipped_count <= '0;
      dropped_count <= '0;
      overflow_count <= '0;
    end else begin
      shot_count <= shot_count + {15'd0, shot_accept};
      skipped_count <= skipped_count + {15'd0, shot_skipped};
      dropped_count <= dropped_count + {15'd0, record_dropped};
      overflow_count <= overflow_count + {15'd0, shot_overflow};
    end
  end

  always_comb begin
    case (core_address[1:0])
      2'd0: counter_read_value = shot_count;
      2'd1: counter_read_value = skipped_count;
      2'd2: counter_read_value = dropped_count;
      default: counter_read_value = overflow_count;
    endcase
  end

  // Core accesses
  // Counters answer in the cycle after the request toggle is seen. A template access
  // copies the held request into core flops, which stay put until the next access, and
  // sends the store a one-cycle request.
  assign access_waiting = core_request_core != core_acknowledge_toggle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_busy <= 1'b0;
      access_request <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      access_half <= 1'b0;
      access_wdata <= '0;
      core_acknowledge_toggle <= 1'b0;
      core_read_data <= '0;
    end else begin
      access_request <= 1'b0;
      if (access_busy) begin
        if (access_done) begin
          access_busy <= 1'b0;
          core_read_data <= access_rdata;
          core_acknowledge_toggle <= core_request_core;
        end
      end else if (access_waiting) begin
        if (core_select_template) begin
          access_busy <= 1'b1;
          access_request <= 1'b1;
          access_write <= core_write;
          access_address <= core_address[6:1];
          access_half <= core_address[0];
          access_wdata <= core_write_data;
        end else begin
          core_read_data <= {16'd0, counter_read_value};
          core_acknowledge_toggle <= core_request_core;
        end
      end
    end
  end

endmodule
