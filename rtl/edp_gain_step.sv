// Gain step. Any sample of the AFE register above the gain threshold of the mode in effect, or any
// overrange bit, is registered at edge 1 and sets afe_gain_step at edge 2 for gain_hold cycles,
// counted again from each further word that raises it. The flag is held low while disarmed and from
// arming until the first accepted shot start.
module edp_gain_step
  import edp_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              clear,
  input  logic                              armed,
  input  logic                              mode,
  input  logic                              shot_accept,
  input  logic [LANES*SAMPLE_BITS-1:0]      sample,
  input  logic [LANES-1:0]                  overrange,
  input  logic [1:0][SAMPLE_BITS-1:0]       gain_threshold,
  input  logic [1:0][7:0]                   gain_hold,
  output logic                              afe_gain_step
);

  logic [SAMPLE_BITS-1:0] threshold;
  logic [7:0]             hold;
  logic [LANES-1:0]       lane_over;
  logic                   enabled;
  logic                   allowed;
  logic                   request;
  logic [7:0]             hold_count;

  assign threshold = gain_threshold[mode];
  assign hold = gain_hold[mode];

  // Raw sample compare
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_over[lane] = sample[lane*SAMPLE_BITS +: SAMPLE_BITS] > threshold;
  end

  assign allowed = armed & (enabled | shot_accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      request <= 1'b0;
    end else if (clear) begin
      enabled <= 1'b0;
      request <= 1'b0;
    end else begin
      enabled <= allowed;
      request <= allowed & ((|lane_over) | (|overrange));
    end
  end

  // Hold counter and flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
      afe_gain_step <= 1'b0;
    end else if (clear || !armed) begin
      hold_count <= '0;
      afe_gain_step <= 1'b0;
    end else if (request) begin
      hold_count <= hold;
      afe_gain_step <= hold != 8'd0;
    end else if (hold_count != 8'd0) begin
      hold_count <= hold_count - 8'd1;
      afe_gain_step <= hold_count != 8'd1;
    end
  end

endmodule
