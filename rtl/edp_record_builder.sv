// Detection record and raw-window beats into record FIFO entries
module edp_record_builder
  import edp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic                   record_valid,
  input  logic [4:0]             record_channel,
  input  logic [2:0]             record_index,
  input  logic [15:0]            record_range,
  input  logic [BUFFER_BITS-1:0] record_amplitude,
  input  logic [9:0]             record_width,
  input  logic                   record_saturated,
  input  logic                   record_more,
  input  logic                   record_window,
  input  logic                   record_mode,
  input  logic [7:0]             record_number,
  input  logic                   beat_valid,
  input  logic                   beat_zero,
  input  logic [LANES*12-1:0]    beat_raw,
  output logic                   fifo_write,
  output logic [63:0]            fifo_data
);

  logic [63:0] record_word;
  logic [63:0] beat_word;

  // Record fields
  assign record_word = {
    record_channel,
    record_index,
    record_range,
    record_amplitude,
    record_width,
    record_saturated,
    record_more,
    record_window,
    record_mode,
    2'b00,
    record_number
  };

  // Raw lanes as {4'b0, detect, overrange, sample}
  always_comb begin
    beat_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      beat_word[16*lane +: 10] = beat_raw[11*lane +: 10];
      beat_word[16*lane + 10]  = beat_raw[11*lane + 10];
      beat_word[16*lane + 11]  = beat_raw[11*LANES + lane];
    end
    if (beat_zero) begin
      beat_word = '0;
    end
  end

  // FIFO entry register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 1'b0;
      fifo_data  <= '0;
    end else if (clear) begin
      fifo_write <= 1'b0;
      fifo_data  <= '0;
    end else begin
      fifo_write <= record_valid || beat_valid;
      if (record_valid) begin
        fifo_data <= record_word;
      end else if (beat_valid) begin
        fifo_data <= beat_word;
      end
    end
  end

endmodule
