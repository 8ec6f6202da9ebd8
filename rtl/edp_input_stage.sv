// Input stage. The AFE register takes the 50 input bits with nothing ahead of it. A shot start is
// accepted only while armed; it reads the shot's template and opens a shot of at most SHOT_WORDS words,
// which the next accepted start closes early. Every word then moves with its tag through four stages,
// so that it reaches the filter at edge 4 together with the template.
module edp_input_stage
  import edp_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              clear,

  input  logic [LANES*SAMPLE_BITS-1:0]      afe_sample,
  input  logic [LANES-1:0]                  afe_overrange,
  input  logic                              afe_shot_start,
  input  logic [4:0]                        afe_channel,
  output logic                              afe_gain_step,

  // armed and mode_in_effect are registered here at edge 0 beside the AFE register, so arming and
  // disarming act one cycle after the input changes
  input  logic                              armed,
  input  logic                              mode_in_effect,
  input  logic [1:0][SAMPLE_BITS-1:0]       gain_threshold,
  input  logic [1:0][7:0]                   gain_hold,

  // shot_accept is a one-cycle pulse at edge 1 per accepted shot start. shot_open is a few gates from
  // flops: it is high from a shot start in the AFE register until FLIGHT_CYCLES after the shot's last
  // word, which covers the word's way through the CFAR (c_valid at edge 9) and two cycles more.
  output logic                              shot_accept,
  output logic                              shot_open,

  // Template read, from the AFE register, for the macro edge 1
  output logic                              tpl_read,
  output logic [5:0]                        tpl_address,

  output logic                              s4_valid,
  output logic                              s4_first,
  output logic [7:0]                        s4_index,
  output logic                              s4_mode,
  output logic [4:0]                        s4_channel,
  output logic [7:0]                        s4_number,
  output logic [LANES*SAMPLE_BITS-1:0]      s4_sample,
  output logic [LANES-1:0]                  s4_overrange
);

  localparam int STAGES = 4;
  localparam logic [3:0] FLIGHT_CYCLES = 4'd11;

  logic [LANES*SAMPLE_BITS-1:0] afe_sample_q;
  logic [LANES-1:0]             afe_overrange_q;
  logic                         afe_shot_start_q;
  logic [4:0]                   afe_channel_q;
  logic                         armed_q;
  logic                         mode_q;

  logic                         accept;
  logic                         word_taken;
  logic                         open_q;
  logic [7:0]                   next_index;
  logic [7:0]                   shot_count;
  logic [3:0]                   flight_count;

  logic [STAGES:1]                              stage_valid;
  logic [STAGES:1]                              stage_first;
  logic [STAGES:1][7:0]                         stage_index;
  logic [STAGES:1]                              stage_mode;
  logic [STAGES:1][4:0]                         stage_channel;
  logic [STAGES:1][7:0]                         stage_number;
  logic [STAGES:1][LANES*SAMPLE_BITS-1:0]       stage_sample;
  logic [STAGES:1][LANES-1:0]                   stage_overrange;

  // AFE register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      afe_sample_q <= '0;
      afe_overrange_q <= '0;
      afe_shot_start_q <= 1'b0;
      afe_channel_q <= '0;
    end else begin
      afe_sample_q <= afe_sample;
      afe_overrange_q <= afe_overrange;
      afe_shot_start_q <= afe_shot_start;
      afe_channel_q <= afe_channel;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      mode_q <= MODE_HR;
    end else begin
      armed_q <= armed;
      mode_q <= mode_in_effect;
    end
  end

  // Shot acceptance and word count
  assign accept = afe_shot_start_q & armed_q;
  assign word_taken = accept | open_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      next_index <= '0;
      shot_count <= '0;
      flight_count <= '0;
    end else if (clear) begin
      open_q <= 1'b0;
      next_index <= '0;
      shot_count <= '0;
      flight_count <= '0;
    end else begin
      if (accept) begin
        open_q <= 1'b1;
        next_index <= 8'd1;
        shot_count <= shot_count + 8'd1;
      end else if (open_q) begin
        open_q <= next_index != 8'(SHOT_WORDS - 1);
        next_index <= next_index + 8'd1;
      end

      if (word_taken) begin
        flight_count <= FLIGHT_CYCLES;
      end else if (flight_count != 4'd0) begin
        flight_count <= flight_count - 4'd1;
      end
    end
  end

  assign shot_open = accept | open_q | (flight_count != 4'd0);
  assign tpl_read = accept;
  assign tpl_address = {mode_q, afe_channel_q};

  // Stage 1 tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[1] <= 1'b0;
      stage_first[1] <= 1'b0;
      stage_index[1] <= '0;
      stage_mode[1] <= MODE_HR;
      stage_channel[1] <= '0;
      stage_number[1] <= '0;
    end else if (clear) begin
      stage_valid[1] <= 1'b0;
      stage_first[1] <= 1'b0;
      stage_index[1] <= '0;
      stage_mode[1] <= MODE_HR;
      stage_channel[1] <= '0;
      stage_number[1] <= '0;
    end else begin
      stage_valid[1] <= word_taken;
      stage_first[1] <= accept;
      stage_index[1] <= accept ? 8'd0 : next_index;
      if (accept) begin
        stage_mode[1] <= mode_q;
        stage_channel[1] <= afe_channel_q;
        stage_number[1] <= shot_count;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_sample[1] <= '0;
      stage_overrange[1] <= '0;
    end else begin
      stage_sample[1] <= afe_sample_q;
      stage_overrange[1] <= afe_overrange_q;
    end
  end

  // Stages 2 to 4, aligned with the template read
  for (genvar stage = 2; stage <= STAGES; stage++) begin : g_stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[stage] <= 1'b0;
        stage_first[stage] <= 1'b0;
        stage_index[stage] <= '0;
        stage_mode[stage] <= MODE_HR;
        stage_channel[stage] <= '0;
        stage_number[stage] <= '0;
      end else if (clear) begin
        stage_valid[stage] <= 1'b0;
        stage_first[stage] <= 1'b0;
        stage_index[stage] <= '0;
        stage_mode[stage] <= MODE_HR;
        stage_channel[stage] <= '0;
        stage_number[stage] <= '0;
      end else begin
        stage_valid[stage] <= stage_valid[stage-1];
        stage_first[stage] <= stage_first[stage-1];
        stage_index[stage] <= stage_index[stage-1];
        stage_mode[stage] <= stage_mode[stage-1];
        stage_channel[stage] <= stage_channel[stage-1];
        stage_number[stage] <= stage_number[stage-1];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_sample[stage] <= '0;
        stage_overrange[stage] <= '0;
      end else begin
        stage_sample[stage] <= stage_sample[stage-1];
        stage_overrange[stage] <= stage_overrange[stage-1];
      end
    end
  end

  assign shot_accept = stage_first[1];
  assign s4_valid = stage_valid[STAGES];
  assign s4_first = stage_first[STAGES];
  assign s4_index = stage_index[STAGES];
  assign s4_mode = stage_mode[STAGES];
  assign s4_channel = stage_channel[STAGES];
  assign s4_number = stage_number[STAGES];
  assign s4_sample = stage_sample[STAGES];
  assign s4_overrange = stage_overrange[STAGES];

  // Gain step from the AFE register
  edp_gain_step u_gain_step (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .armed          (armed_q),
    .mode           (mode_q),
    .shot_accept    (accept),
    .sample         (afe_sample_q),
    .overrange      (afe_overrange_q),
    .gain_threshold (gain_threshold),
    .gain_hold      (gain_hold),
    .afe_gain_step  (afe_gain_step)
  );

endmodule
