// OR of two gated clocks on a kit cell
module edp_clock_or (
  input  logic clock_a,
  input  logic clock_b,
  output logic clock_out
);

  sg13g2_or2_2 u_cell (
    .A (clock_a),
    .B (clock_b),
    .X (clock_out)
  );

endmodule
