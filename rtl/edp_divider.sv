// Serial restoring divider, one quotient bit a cycle from the top
module edp_divider #(
  parameter int DIVIDEND_BITS = 16,
  parameter int DIVISOR_BITS  = 17,
  parameter int QUOTIENT_BITS = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,
  input  logic                     start,
  input  logic [DIVIDEND_BITS-1:0] dividend,
  input  logic [DIVISOR_BITS-1:0]  divisor,
  output logic                     busy,
  output logic [QUOTIENT_BITS-1:0] quotient
);

  localparam int REMAINDER_BITS = DIVISOR_BITS + 1;
  localparam int COUNT_BITS = 4;

  logic [REMAINDER_BITS-1:0] remainder;
  logic [DIVISOR_BITS-1:0]   divisor_held;
  logic [COUNT_BITS-1:0]     steps_left;
  logic [REMAINDER_BITS:0]   trial;
  logic                      trial_fits;
  logic [DIVISOR_BITS-1:0]   remainder_kept;

  // Trial subtraction
  assign trial = {1'b0, remainder} - {2'b0, divisor_held};
  assign trial_fits = !trial[REMAINDER_BITS];
  assign remainder_kept = trial_fits ? trial[DIVISOR_BITS-1:0] : remainder[DIVISOR_BITS-1:0];

  assign busy = (steps_left != '0);

  // The quotient is floor(dividend * 2**(QUOTIENT_BITS-1) / divisor) only while the dividend is
  // below twice the divisor. Above that the top bit is still set, the lower bits are not meaningful
  // and the caller must saturate on the top bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder    <= '0;
      divisor_held <= '0;
      steps_left   <= '0;
      quotient     <= '0;
    end else if (clear) begin
      remainder    <= '0;
      divisor_held <= '0;
      steps_left   <= '0;
      quotient     <= '0;
    end else if (start) begin
      remainder    <= REMAINDER_BITS'(dividend);
      divisor_held <= divisor;
      steps_left   <= COUNT_BITS'(QUOTIENT_BITS);
    end else if (busy) begin
      remainder  <= {remainder_kept, 1'b0};
      quotient   <= {quotient[QUOTIENT_BITS-2:0], trial_fits};
      steps_left <= steps_left - 1'b1;
    end
  end

endmodule
