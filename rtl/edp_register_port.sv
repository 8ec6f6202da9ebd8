// Register port on fab_clk. A request is captured at its first edge and answered from
// the fabric-domain registers at the next one, so reg_ack is high in its second cycle.
// Settings and CONTROL writes go to staging registers and are handed to the core with
// a request toggle; template and counter accesses cross with their own toggle, and the
// request stays open until the core's acknowledge toggle returns.
module edp_register_port (
  input  logic             clk,
  input  logic             rst_n,

  // register requests
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  // staged settings
  output logic             staged_mode,
  output logic             staged_window_enable,
  output logic             staged_control_written,
  output logic [1:0][9:0]  staged_gain_threshold,
  output logic [1:0][7:0]  staged_gain_hold,
  output logic [1:0][7:0]  staged_cfar_scale,
  output logic [1:0][18:0] staged_cfar_offset,
  output logic [1:0][18:0] staged_start_threshold,
  output logic [1:0][15:0] staged_split_delta,
  output logic [1:0][1:0]  staged_buffer_shift,
  output logic             update_request_toggle,
  input  logic             update_acknowledge_toggle,

  // controls that act at once
  output logic             control_core_reset,
  output logic             control_observe_enable,

  // core access
  output logic             core_request_toggle,
  output logic             core_select_template,
  output logic             core_write,
  output logic [6:0]       core_address,
  output logic [31:0]      core_write_data,
  input  logic             core_acknowledge_toggle,
  input  logic [31:0]      core_read_data,

  // status from the core
  input  logic             status_mode,
  input  logic             status_armed,
  input  logic             status_core_reset_done
);

  localparam logic [31:0] ID_VALUE = 32'h4544_5001;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;

  localparam logic [2:0] FIELD_GAIN = 3'd0;
  localparam logic [2:0] FIELD_CFAR_SCALE = 3'd1;
  localparam logic [2:0] FIELD_CFAR_OFFSET = 3'd2;
  localparam logic [2:0] FIELD_START_THRESHOLD = 3'd3;
  localparam logic [2:0] FIELD_SPLIT = 3'd4;
  localparam logic [2:0] FIELD_BUFFER = 3'd5;

  localparam logic [9:0] RESET_GAIN_THRESHOLD = 10'd900;
  localparam logic [7:0] RESET_GAIN_HOLD = 8'd16;
  localparam logic [7:0] RESET_CFAR_SCALE = 8'd48;
  localparam logic [18:0] RESET_CFAR_OFFSET = 19'd256;
  localparam logic [18:0] RESET_START_THRESHOLD = 19'd4096;
  localparam logic [15:0] RESET_SPLIT_DELTA = 16'd256;
  localparam logic [1:0] RESET_BUFFER_SHIFT = 2'd2;

  logic        request_active;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        core_waiting;
  logic        update_acknowledge_fab;
  logic        core_acknowledge_fab;
  logic        status_mode_fab;
  logic        status_armed_fab;
  logic        status_core_reset_done_fab;
  logic        settings_pending;

  logic        address_id;
  logic        address_control;
  logic        address_status;
  logic        address_setting;
  logic        address_counter;
  logic        address_template;
  logic        setting_mode;
  logic [2:0]  setting_field;
  logic        settings_write;
  logic        core_access;
  logic        hold_write;
  logic        answer_local;
  logic        answer_core;
  logic        request_start;
  logic [31:0] local_read_data;

  // Crossings
  edp_sync u_update_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (update_acknowledge_toggle),
    .data_out (update_acknowledge_fab)
  );

  edp_sync u_core_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (core_acknowledge_toggle),
    .data_out (core_acknowledge_fab)
  );

  edp_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({status_core_reset_done, status_armed, status_mode}),
    .data_out ({status_core_reset_done_fab, status_armed_fab, status_mode_fab})
  );

  assign settings_pending = update_request_toggle != update_acknowledge_fab;

  // Address decode
  assign address_id = request_address == ADDRESS_ID;
  assign address_control = request_address == ADDRESS_CONTROL;
  assign address_status = request_address == ADDRESS_STATUS;
  assign address_setting = (request_address[15:4] == 12'h001) && (request_address[2:0] <= FIELD_BUFFER);
  assign address_counter = request_address[15:2] == 14'h0008;
  assign address_template = request_address[15:7] == 9'h002;
  assign setting_mode = request_address[3];
  assign setting_field = request_address[2:0];

  // Request handling
  // A second settings write waits without an acknowledge while the first is pending, so
  // the staged values that the core copies never change under it.
  assign settings_write = request_write && (address_control || address_setting);
  assign core_access = address_template || (address_counter && !request_write);
  assign hold_write = settings_write && settings_pending;
  assign answer_local = request_active && !core_waiting && !core_access && !hold_write;
  assign answer_core = core_waiting && (core_acknowledge_fab == core_request_toggle);
  assign request_start = reg_req && !request_active && !reg_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_active <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
      core_waiting <= 1'b0;
      core_request_toggle <= 1'b0;
    end else begin
      if (request_start) begin
        request_active <= 1'b1;
        request_write <= reg_write;
        request_address <= reg_addr;
        request_data <= reg_wdata;
      end else if (answer_local || answer_core) begin
        request_active <= 1'b0;
      end

      if (request_active && !core_waiting && core_access) begin
        core_waiting <= 1'b1;
        core_request_toggle <= !core_request_toggle;
      end else if (answer_core) begin
        core_waiting <= 1'b0;
      end
    end
  end

  assign core_select_template = request_address[8];
  assign core_write = request_write;
  assign core_address = request_address[6:0];
  assign core_write_data = request_data;

  // Read data
  always_comb begin
    local_read_data = '0;
    if (address_id) begin
      local_read_data = ID_VALUE;
    end
    if (address_control) begin
      local_read_data[0] = staged_mode;
      local_read_data[1] = staged_window_enable;
      local_read_data[2] = control_core_reset;
      local_read_data[3] = control_observe_enable;
    end
    if (address_status) begin
      local_read_data[0] = status_mode_fab;
      local_read_data[1] = status_armed_fab;
      local_read_data[2] = status_core_reset_done_fab;
      local_read_data[3] = settings_pending;
    end
    if (address_setting) begin
      case (setting_field)
        FIELD_GAIN: begin
          local_read_data[9:0] = staged_gain_threshold[setting_mode];
          local_read_data[23:16] = staged_gain_hold[setting_mode];
        end
        FIELD_CFAR_SCALE: local_read_data[7:0] = staged_cfar_scale[setting_mode];
        FIELD_CFAR_OFFSET: local_read_data[18:0] = staged_cfar_offset[setting_mode];
        FIELD_START_THRESHOLD: local_read_data[18:0] = staged_start_threshold[setting_mode];
        FIELD_SPLIT: local_read_data[15:0] = staged_split_delta[setting_mode];
        FIELD_BUFFER: local_read_data[1:0] = staged_buffer_shift[setting_mode];
        default: local_read_data = '0;
      endcase
    end
  end

  // Acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= answer_local || answer_core;
      if (answer_local && !request_write) begin
        reg_rdata <= local_read_data;
      end else if (answer_core && !request_write) begin
        reg_rdata <= core_read_data;
      end else begin
        reg_rdata <= '0;
      end
    end
  end

  // Staging registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_mode <= 1'b0;
      staged_window_enable <= 1'b0;
      staged_control_written <= 1'b0;
      control_core_reset <= 1'b0;
      control_observe_enable <= 1'b0;
      update_request_toggle <= 1'b0;
      for (int m = 0; m < 2; m++) begin
        staged_gain_threshold[m] <= RESET_GAIN_THRESHOLD;
        staged_gain_hold[m] <= RESET_GAIN_HOLD;
        staged_cfar_scale[m] <= RESET_CFAR_SCALE;
        staged_cfar_offset[m] <= RESET_CFAR_OFFSET;
        staged_start_threshold[m] <= RESET_START_THRESHOLD;
        staged_split_delta[m] <= RESET_SPLIT_DELTA;
        staged_buffer_shift[m] <= RESET_BUFFER_SHIFT;
      end
    end else if (answer_local && settings_write) begin
      update_request_toggle <= !update_request_toggle;
      if (address_control) begin
        staged_mode <= request_data[0];
        staged_window_enable <= request_data[1];
        staged_control_written <= 1'b1;
        control_core_reset <= request_data[2];
        control_observe_enable <= request_data[3];
      end else begin
        case (setting_field)
          FIELD_GAIN: begin
            staged_gain_threshold[setting_mode] <= request_data[9:0];
            staged_gain_hold[setting_mode] <= request_data[23:16];
          end
          FIELD_CFAR_SCALE: staged_cfar_scale[setting_mode] <= request_data[7:0];
          FIELD_CFAR_OFFSET: staged_cfar_offset[setting_mode] <= request_data[18:0];
          FIELD_START_THRESHOLD: staged_start_threshold[setting_mode] <= request_data[18:0];
          FIELD_SPLIT: staged_split_delta[setting_mode] <= request_data[15:0];
          FIELD_BUFFER: staged_buffer_shift[setting_mode] <= request_data[1:0];
          default: begin
          end
        endcase
      end
    end
  end

endmodule
