// Purcell-EDP waveform echo detector.
// The AFE words are filtered against the pixel's template, judged by a
// one-sided CFAR and listed as returns while the shot streams in; after the
// shot the second pass measures each return and sends its record, with an
// optional raw window, through the record FIFO to the fabric.
module purcell_edp
  import edp_pkg::*;
(
  // AFE, west
  input  logic        adc_hr_clk,
  input  logic        adc_lr_clk,
  input  logic [39:0] afe_sample,
  input  logic [3:0]  afe_overrange,
  input  logic        afe_shot_start,
  input  logic [4:0]  afe_channel,
  output logic        afe_gain_step,

  // Fabric, east
  input  logic        fab_clk,
  input  logic        rst_n,
  output logic        rec_valid,
  output logic [63:0] rec_data,
  output logic        rec_last,
  input  logic        rec_ready,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Scan, south
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_enable,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  output logic        scan_clock_observe
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Clocks and resets
  logic core_clk;
  logic fab_clk_root;
  logic core_rst_n;
  logic fab_rst_n;
  logic mode_lr_core;
  logic select_lr;
  logic observe_enable;

  edp_clock_reset u_clock_reset (
    .adc_hr_clk        (adc_hr_clk),
    .adc_lr_clk        (adc_lr_clk),
    .fab_clk           (fab_clk),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_enable       (scan_enable),
    .rst_n             (rst_n),
    .select_lr         (select_lr),
    .observe_enable    (observe_enable),
    .core_clk          (core_clk),
    .fab_clk_root      (fab_clk_root),
    .core_rst_n        (core_rst_n),
    .fab_rst_n         (fab_rst_n),
    .mode_lr_core      (mode_lr_core),
    .scan_clock_observe(scan_clock_observe)
  );

  // Register port and settings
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

  logic             window_enable;
  logic [1:0][9:0]  gain_threshold;
  logic [1:0][7:0]  gain_hold;
  logic [1:0][7:0]  cfar_scale;
  logic [1:0][18:0] cfar_offset;
  logic [1:0][18:0] start_threshold;
  logic [1:0][15:0] split_delta;
  logic [1:0][1:0]  buffer_shift;

  logic armed;
  logic stop;
  logic clear;
  logic shot_open;
  logic first_pass_idle;
  logic second_pass_idle;
  logic shot_accept;
  logic shot_skipped;
  logic record_dropped;
  logic shot_overflow;
  logic flush_request;
  logic flush_done;
  logic access_request;
  logic access_write;
  logic [5:0] access_address;
  logic access_half;
  logic [31:0] access_wdata;
  logic access_done;
  logic [31:0] access_rdata;

  edp_register_port u_register_port (
    .clk                      (fab_clk_root),
    .rst_n                    (fab_rst_n),
    .reg_req                  (reg_req),
    .reg_write                (reg_write),
    .reg_addr                 (reg_addr),
    .reg_wdata                (reg_wdata),
    .reg_ack                  (reg_ack),
    .reg_rdata                (reg_rdata),
    .staged_mode              (staged_mode),
    .staged_window_enable     (staged_window_enable),
    .staged_control_written   (staged_control_written),
    .staged_gain_threshold    (staged_gain_threshold),
    .staged_gain_hold         (staged_gain_hold),
    .staged_cfar_scale        (staged_cfar_scale),
    .staged_cfar_offset       (staged_cfar_offset),
    .staged_start_threshold   (staged_start_threshold),
    .staged_split_delta       (staged_split_delta),
    .staged_buffer_shift      (staged_buffer_shift),
    .update_request_toggle    (update_request_toggle),
    .update_acknowledge_toggle(update_acknowledge_toggle),
    .control_core_reset       (control_core_reset),
    .control_observe_enable   (control_observe_enable),
    .core_request_toggle      (core_request_toggle),
    .core_select_template     (core_select_template),
    .core_write               (core_write),
    .core_address             (core_address),
    .core_write_data          (core_write_data),
    .core_acknowledge_toggle  (core_acknowledge_toggle),
    .core_read_data           (core_read_data),
    .status_mode              (status_mode),
    .status_armed             (armed),
    .status_core_reset_done   (core_reset_done)
  );

  edp_core_control u_core_control (
    .clk                      (core_clk),
    .rst_n                    (core_rst_n),
    .staged_mode              (staged_mode),
    .staged_window_enable     (staged_window_enable),
    .staged_control_written   (staged_control_written),
    .staged_gain_threshold    (staged_gain_threshold),
    .staged_gain_hold         (staged_gain_hold),
    .staged_cfar_scale        (staged_cfar_scale),
    .staged_cfar_offset       (staged_cfar_offset),
    .staged_start_threshold   (staged_start_threshold),
    .staged_split_delta       (staged_split_delta),
    .staged_buffer_shift      (staged_buffer_shift),
    .update_request_toggle    (update_request_toggle),
    .update_acknowledge_toggle(update_acknowledge_toggle),
    .control_core_reset       (control_core_reset),
    .control_observe_enable   (control_observe_enable),
    .core_request_toggle      (core_request_toggle),
    .core_select_template     (core_select_template),
    .core_write               (core_write),
    .core_address             (core_address),
    .core_write_data          (core_write_data),
    .core_acknowledge_toggle  (core_acknowledge_toggle),
    .core_read_data           (core_read_data),
    .status_mode              (status_mode),
    .core_reset_done          (core_reset_done),
    .mode_lr_core             (mode_lr_core),
    .select_lr                (select_lr),
    .observe_enable           (observe_enable),
    .armed                    (armed),
    .stop                     (stop),
    .clear                    (clear),
    .shot_open                (shot_open),
    .first_pass_idle          (first_pass_idle),
    .second_pass_idle         (second_pass_idle),
    .shot_accept              (shot_accept),
    .shot_skipped             (shot_skipped),
    .record_dropped           (record_dropped),
    .shot_overflow            (shot_overflow),
    .flush_request            (flush_request),
    .flush_done               (flush_done),
    .access_request           (access_request),
    .access_write             (access_write),
    .access_address           (access_address),
    .access_half              (access_half),
    .access_wdata             (access_wdata),
    .access_done              (access_done),
    .access_rdata             (access_rdata),
    .window_enable            (window_enable),
    .gain_threshold           (gain_threshold),
    .gain_hold                (gain_hold),
    .cfar_scale               (cfar_scale),
    .cfar_offset              (cfar_offset),
    .start_threshold          (start_threshold),
    .split_delta              (split_delta),
    .buffer_shift             (buffer_shift)
  );

  // Input stage and template store
  logic                          tpl_read;
  logic [5:0]                    tpl_address;
  logic [63:0]                   shot_template;
  logic                          s4_valid;
  logic                          s4_first;
  logic [7:0]                    s4_index;
  logic                          s4_mode;
  logic [4:0]                    s4_channel;
  logic [7:0]                    s4_number;
  logic [LANES*SAMPLE_BITS-1:0]  s4_sample;
  logic [LANES-1:0]              s4_overrange;

  edp_input_stage u_input_stage (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .clear         (clear),
    .afe_sample    (afe_sample),
    .afe_overrange (afe_overrange),
    .afe_shot_start(afe_shot_start),
    .afe_channel   (afe_channel),
    .afe_gain_step (afe_gain_step),
    .armed         (armed),
    .mode_in_effect(mode_lr_core),
    .gain_threshold(gain_threshold),
    .gain_hold     (gain_hold),
    .shot_accept   (shot_accept),
    .shot_open     (shot_open),
    .tpl_read      (tpl_read),
    .tpl_address   (tpl_address),
    .s4_valid      (s4_valid),
    .s4_first      (s4_first),
    .s4_index      (s4_index),
    .s4_mode       (s4_mode),
    .s4_channel    (s4_channel),
    .s4_number     (s4_number),
    .s4_sample     (s4_sample),
    .s4_overrange  (s4_overrange)
  );

  edp_template_store u_template_store (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .clear         (clear),
    .tpl_read      (tpl_read),
    .tpl_address   (tpl_address),
    .shot_template (shot_template),
    .access_request(access_request),
    .access_write  (access_write),
    .access_address(access_address),
    .access_half   (access_half),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_rdata  (access_rdata)
  );

  // Matched filter
  logic                               f_valid;
  logic                               f_first;
  logic [7:0]                         f_index;
  logic                               f_mode;
  logic [4:0]                         f_channel;
  logic [7:0]                         f_number;
  logic [LANES-1:0][FILTER_BITS-1:0]  f_y;
  logic [LANES*SAMPLE_BITS-1:0]       f_sample;
  logic [LANES-1:0]                   f_overrange;

  edp_matched_filter u_matched_filter (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .clear        (clear),
    .s4_valid     (s4_valid),
    .s4_first     (s4_first),
    .s4_index     (s4_index),
    .s4_mode      (s4_mode),
    .s4_channel   (s4_channel),
    .s4_number    (s4_number),
    .s4_sample    (s4_sample),
    .s4_overrange (s4_overrange),
    .shot_template(shot_template),
    .f_valid      (f_valid),
    .f_first      (f_first),
    .f_index      (f_index),
    .f_mode       (f_mode),
    .f_channel    (f_channel),
    .f_number     (f_number),
    .f_y          (f_y),
    .f_sample     (f_sample),
    .f_overrange  (f_overrange)
  );

  // CFAR
  logic                               c_valid;
  logic                               c_first;
  logic [7:0]                         c_index;
  logic                               c_mode;
  logic [4:0]                         c_channel;
  logic [7:0]                         c_number;
  logic [LANES-1:0][FILTER_BITS-1:0]  c_y;
  logic [LANES-1:0][BUFFER_BITS-1:0]  c_y16;
  logic [LANES*SAMPLE_BITS-1:0]       c_sample;
  logic [LANES-1:0]                   c_overrange;
  logic [LANES-1:0]                   c_detect;

  edp_cfar u_cfar (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .clear          (clear),
    .f_valid        (f_valid),
    .f_first        (f_first),
    .f_index        (f_index),
    .f_mode         (f_mode),
    .f_channel      (f_channel),
    .f_number       (f_number),
    .f_y            (f_y),
    .f_sample       (f_sample),
    .f_overrange    (f_overrange),
    .cfar_scale     (cfar_scale),
    .cfar_offset    (cfar_offset),
    .start_threshold(start_threshold),
    .buffer_shift   (buffer_shift),
    .c_valid        (c_valid),
    .c_first        (c_first),
    .c_index        (c_index),
    .c_mode         (c_mode),
    .c_channel      (c_channel),
    .c_number       (c_number),
    .c_y            (c_y),
    .c_y16          (c_y16),
    .c_sample       (c_sample),
    .c_overrange    (c_overrange),
    .c_detect       (c_detect)
  );

  // First pass and shot buffers
  logic                    buffer_write;
  logic                    buffer_pair;
  logic [7:0]              buffer_address;
  logic [47:0]             buffer_raw_word;
  logic [63:0]             buffer_filter_word;
  logic [1:0]              pair_release;
  logic [1:0]              bank_ready;
  logic [1:0][3:0]         bank_count;
  logic [1:0]              bank_more;
  logic [1:0]              bank_mode;
  logic [1:0]              bank_window;
  logic [1:0][4:0]         bank_channel;
  logic [1:0][7:0]         bank_number;
  logic [1:0][8:0]         bank_length;
  logic                    list_bank;
  logic [2:0]              list_index;
  logic [9:0]              list_start;
  logic [9:0]              list_end;
  logic [9:0]              list_peak_first;
  logic [9:0]              list_peak_last;
  logic [FILTER_BITS-1:0]  list_peak;
  logic                    list_overrange;
  logic                    buffer_read_pair;
  logic                    raw_read;
  logic [7:0]              raw_read_address;
  logic                    filter_read;
  logic [7:0]              filter_read_address;
  logic [1:0][47:0]        raw_read_data;
  logic [1:0][63:0]        filter_read_data;

  edp_first_pass u_first_pass (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .clear             (clear),
    .split_delta       (split_delta),
    .mode_in_effect    (mode_lr_core),
    .window_enable     (window_enable),
    .c_valid           (c_valid),
    .c_first           (c_first),
    .c_index           (c_index),
    .c_mode            (c_mode),
    .c_channel         (c_channel),
    .c_number          (c_number),
    .c_y               (c_y),
    .c_y16             (c_y16),
    .c_sample          (c_sample),
    .c_overrange       (c_overrange),
    .c_detect          (c_detect),
    .buffer_write      (buffer_write),
    .buffer_pair       (buffer_pair),
    .buffer_address    (buffer_address),
    .buffer_raw_word   (buffer_raw_word),
    .buffer_filter_word(buffer_filter_word),
    .shot_skipped      (shot_skipped),
    .shot_overflow     (shot_overflow),
    .first_pass_idle   (first_pass_idle),
    .pair_release      (pair_release),
    .bank_ready        (bank_ready),
    .bank_count        (bank_count),
    .bank_more         (bank_more),
    .bank_mode         (bank_mode),
    .bank_window       (bank_window),
    .bank_channel      (bank_channel),
    .bank_number       (bank_number),
    .bank_length       (bank_length),
    .list_bank         (list_bank),
    .list_index        (list_index),
    .list_start        (list_start),
    .list_end          (list_end),
    .list_peak_first   (list_peak_first),
    .list_peak_last    (list_peak_last),
    .list_peak         (list_peak),
    .list_overrange    (list_overrange)
  );

  edp_shot_buffers u_shot_buffers (
    .clk                (core_clk),
    .buffer_write       (buffer_write),
    .buffer_pair        (buffer_pair),
    .buffer_address     (buffer_address),
    .buffer_raw_word    (buffer_raw_word),
    .buffer_filter_word (buffer_filter_word),
    .buffer_read_pair   (buffer_read_pair),
    .raw_read           (raw_read),
    .raw_read_address   (raw_read_address),
    .filter_read        (filter_read),
    .filter_read_address(filter_read_address),
    .raw_read_data      (raw_read_data),
    .filter_read_data   (filter_read_data)
  );

  // Second pass and record builder
  logic                    record_valid;
  logic [4:0]              record_channel;
  logic [2:0]              record_index;
  logic [15:0]             record_range;
  logic [BUFFER_BITS-1:0]  record_amplitude;
  logic [9:0]              record_width;
  logic                    record_saturated;
  logic                    record_more;
  logic                    record_window;
  logic                    record_mode;
  logic [7:0]              record_number;
  logic                    beat_valid;
  logic                    beat_zero;
  logic [47:0]             beat_raw;
  logic                    fifo_write;
  logic [63:0]             fifo_data;
  logic [8:0]              fifo_free;

  edp_second_pass u_second_pass (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .clear              (clear),
    .stop               (stop),
    .fifo_free          (fifo_free),
    .bank_ready         (bank_ready),
    .bank_count         (bank_count),
    .bank_more          (bank_more),
    .bank_mode          (bank_mode),
    .bank_window        (bank_window),
    .bank_channel       (bank_channel),
    .bank_number        (bank_number),
    .bank_length        (bank_length),
    .list_bank          (list_bank),
    .list_index         (list_index),
    .list_start         (list_start),
    .list_end           (list_end),
    .list_peak_first    (list_peak_first),
    .list_peak_last     (list_peak_last),
    .list_overrange     (list_overrange),
    .pair_release       (pair_release),
    .buffer_read_pair   (buffer_read_pair),
    .raw_read           (raw_read),
    .raw_read_address   (raw_read_address),
    .filter_read        (filter_read),
    .filter_read_address(filter_read_address),
    .raw_read_data      (raw_read_data),
    .filter_read_data   (filter_read_data),
    .record_valid       (record_valid),
    .record_channel     (record_channel),
    .record_index       (record_index),
    .record_range       (record_range),
    .record_amplitude   (record_amplitude),
    .record_width       (record_width),
    .record_saturated   (record_saturated),
    .record_more        (record_more),
    .record_window      (record_window),
    .record_mode        (record_mode),
    .record_number      (record_number),
    .beat_valid         (beat_valid),
    .beat_zero          (beat_zero),
    .beat_raw           (beat_raw),
    .record_dropped     (record_dropped),
    .second_pass_idle   (second_pass_idle)
  );

  edp_record_builder u_record_builder (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .clear           (clear),
    .record_valid    (record_valid),
    .record_channel  (record_channel),
    .record_index    (record_index),
    .record_range    (record_range),
    .record_amplitude(record_amplitude),
    .record_width    (record_width),
    .record_saturated(record_saturated),
    .record_more     (record_more),
    .record_window   (record_window),
    .record_mode     (record_mode),
    .record_number   (record_number),
    .beat_valid      (beat_valid),
    .beat_zero       (beat_zero),
    .beat_raw        (beat_raw),
    .fifo_write      (fifo_write),
    .fifo_data       (fifo_data)
  );

  // Record FIFO to the fabric
  edp_record_fifo u_record_fifo (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .fifo_write   (fifo_write),
    .fifo_data    (fifo_data),
    .fifo_free    (fifo_free),
    .flush_request(flush_request),
    .flush_done   (flush_done),
    .fab_clk      (fab_clk_root),
    .fab_rst_n    (fab_rst_n),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_last     (rec_last),
    .rec_ready    (rec_ready)
  );

endmodule
