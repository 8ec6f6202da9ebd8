// Ping-pong shot buffers, raw and filter words of pairs A and B
module edp_shot_buffers (
  input  logic             clk,

  // Write port from the first pass
  input  logic             buffer_write,
  input  logic             buffer_pair,
  input  logic [7:0]       buffer_address,
  input  logic [47:0]      buffer_raw_word,
  input  logic [63:0]      buffer_filter_word,

  // Read port from the second pass
  input  logic             buffer_read_pair,
  input  logic             raw_read,
  input  logic [7:0]       raw_read_address,
  input  logic             filter_read,
  input  logic [7:0]       filter_read_address,
  output logic [1:0][47:0] raw_read_data,
  output logic [1:0][63:0] filter_read_data
);

  logic [1:0]      write_pair;
  logic [1:0]      raw_enable;
  logic [1:0]      filter_enable;
  logic [1:0][7:0] raw_address;
  logic [1:0][7:0] filter_address;

  // Per-pair enables and address select
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      write_pair[pair] = buffer_write & (buffer_pair == pair[0]);
      raw_enable[pair] = write_pair[pair] | (raw_read & (buffer_read_pair == pair[0]));
      filter_enable[pair] = write_pair[pair] | (filter_read & (buffer_read_pair == pair[0]));
      raw_address[pair] = write_pair[pair] ? buffer_address : raw_read_address;
      filter_address[pair] = write_pair[pair] ? buffer_address : filter_read_address;
    end
  end

  // Raw buffers
  edp_sram_256x48 u_raw_a (
    .clk        (clk),
    .enable     (raw_enable[0]),
    .write      (write_pair[0]),
    .address    (raw_address[0]),
    .write_data (buffer_raw_word),
    .write_mask ({48{1'b1}}),
    .read_data  (raw_read_data[0])
  );

  edp_sram_256x48 u_raw_b (
    .clk        (clk),
    .enable     (raw_enable[1]),
    .write      (write_pair[1]),
    .address    (raw_address[1]),
    .write_data (buffer_raw_word),
    .write_mask ({48{1'b1}}),
    .read_data  (raw_read_data[1])
  );

  // Filter buffers
  edp_sram_256x64 u_filter_a (
    .clk        (clk),
    .enable     (filter_enable[0]),
    .write      (write_pair[0]),
    .address    (filter_address[0]),
    .write_data (buffer_filter_word),
    .write_mask ({64{1'b1}}),
    .read_data  (filter_read_data[0])
  );

  edp_sram_256x64 u_filter_b (
    .clk        (clk),
    .enable     (filter_enable[1]),
    .write      (write_pair[1]),
    .address    (filter_address[1]),
    .write_data (buffer_filter_word),
    .write_mask ({64{1'b1}}),
    .read_data  (filter_read_data[1])
  );

endmodule
