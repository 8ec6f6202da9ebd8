// Sequential cells of the kit for the scan shift simulation
// The kit models update Q from a UDP in the active region, so a flop behind a deeper branch of a clock
// tree may take its neighbour's new Q in the same edge. These models update with nonblocking assignments,
// so that every clock edge has crossed the tree before any Q moves. X on a clock, enable or reset is
// kept pessimistic.
`timescale 1ns/10ps

module scan_model_flop (
  output reg q,
  input      clock,
  input      data,
  input      reset_n,
  input      set_n
);

  always @(posedge clock or negedge reset_n or negedge set_n) begin
    if (reset_n === 1'b0) begin
      q <= 1'b0;
    end else if (set_n === 1'b0) begin
      q <= 1'b1;
    end else if (reset_n !== 1'b1 || set_n !== 1'b1) begin
      q <= 1'bx;
    end else if (clock === 1'b1) begin
      q <= data;
    end else if (q !== data) begin
      q <= 1'bx;
    end
  end

endmodule

module scan_model_latch (
  output reg q,
  input      enable,
  input      data,
  input      reset_n
);

  always @(enable or data or reset_n) begin
    if (reset_n === 1'b0) begin
      q <= 1'b0;
    end else if (reset_n !== 1'b1) begin
      q <= 1'bx;
    end else if (enable === 1'b1) begin
      q <= data;
    end else if (enable !== 1'b0 && q !== data) begin
      q <= 1'bx;
    end
  end

endmodule

// Flops
module sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);
  output Q;
  input CLK, D, RESET_B;
  scan_model_flop u_flop (.q(Q), .clock(CLK), .data(D), .reset_n(RESET_B), .set_n(1'b1));
endmodule

module sg13g2_dfrbpq_2 (Q, CLK, D, RESET_B);
  output Q;
  input CLK, D, RESET_B;
  scan_model_flop u_flop (.q(Q), .clock(CLK), .data(D), .reset_n(RESET_B), .set_n(1'b1));
endmodule

module sg13g2_dfrbp_1 (Q, Q_N, CLK, D, RESET_B);
  output Q, Q_N;
  input CLK, D, RESET_B;
  scan_model_flop u_flop (.q(Q), .clock(CLK), .data(D), .reset_n(RESET_B), .set_n(1'b1));
  assign Q_N = !Q;
endmodule

module sg13g2_dfrbp_2 (Q, Q_N, CLK, D, RESET_B);
  output Q, Q_N;
  input CLK, D, RESET_B;
  scan_model_flop u_flop (.q(Q), .clock(CLK), .data(D), .reset_n(RESET_B), .set_n(1'b1));
  assign Q_N = !Q;
endmodule

// Scan flops
module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  scan_model_flop u_flop (.q(Q), .clock(CLK), .data(SCE ? SCD : D), .reset_n(RESET_B), .set_n(1'b1));
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  scan_model_flop u_flop (.q(Q), .clock(CLK), .data(SCE ? SCD : D), .reset_n(RESET_B), .set_n(1'b1));
endmodule

module sg13g2_sdfrbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input CLK, D, RESET_B, SCD, SCE;
  scan_model_flop u_flop (.q(Q), .clock(CLK), .data(SCE ? SCD : D), .reset_n(RESET_B), .set_n(1'b1));
  assign Q_N = !Q;
endmodule

module sg13g2_sdfrbp_2 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input CLK, D, RESET_B, SCD, SCE;
  scan_model_flop u_flop (.q(Q), .clock(CLK), .data(SCE ? SCD : D), .reset_n(RESET_B), .set_n(1'b1));
  assign Q_N = !Q;
endmodule

module sg13g2_sdfbbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE, SET_B);
  output Q, Q_N;
  input CLK, D, RESET_B, SCD, SCE, SET_B;
  scan_model_flop u_flop (.q(Q), .clock(CLK), .data(SCE ? SCD : D), .reset_n(RESET_B), .set_n(SET_B));
  assign Q_N = !Q;
endmodule

// Latches
module sg13g2_dlhq_1 (Q, D, GATE);
  output Q;
  input D, GATE;
  scan_model_latch u_latch (.q(Q), .enable(GATE), .data(D), .reset_n(1'b1));
endmodule

module sg13g2_dlhrq_1 (Q, D, GATE, RESET_B);
  output Q;
  input D, GATE, RESET_B;
  scan_model_latch u_latch (.q(Q), .enable(GATE), .data(D), .reset_n(RESET_B));
endmodule

module sg13g2_dlhr_1 (Q, Q_N, D, GATE, RESET_B);
  output Q, Q_N;
  input D, GATE, RESET_B;
  scan_model_latch u_latch (.q(Q), .enable(GATE), .data(D), .reset_n(RESET_B));
  assign Q_N = !Q;
endmodule

module sg13g2_dllrq_1 (Q, D, GATE_N, RESET_B);
  output Q;
  input D, GATE_N, RESET_B;
  scan_model_latch u_latch (.q(Q), .enable(!GATE_N), .data(D), .reset_n(RESET_B));
endmodule

module sg13g2_dllr_1 (Q, Q_N, D, GATE_N, RESET_B);
  output Q, Q_N;
  input D, GATE_N, RESET_B;
  scan_model_latch u_latch (.q(Q), .enable(!GATE_N), .data(D), .reset_n(RESET_B));
  assign Q_N = !Q;
endmodule

// Clock gates
module sg13g2_lgcp_1 (GCLK, CLK, GATE);
  output GCLK;
  input CLK, GATE;
  wire enable;
  scan_model_latch u_latch (.q(enable), .enable(!CLK), .data(GATE), .reset_n(1'b1));
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  wire enable;
  scan_model_latch u_latch (.q(enable), .enable(!CLK), .data(GATE | SCE), .reset_n(1'b1));
  assign GCLK = CLK & enable;
endmodule
