// Row carry-save adder, three rows to two, modulo 2**WIDTH
module edp_carry_save_adder #(
  parameter int WIDTH = 19
) (
  input  logic [WIDTH-1:0] row_a,
  input  logic [WIDTH-1:0] row_b,
  input  logic [WIDTH-1:0] row_c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] majority;

  assign sum = row_a ^ row_b ^ row_c;
  assign majority = (row_a & row_b) | (row_a & row_c) | (row_b & row_c);
  assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
