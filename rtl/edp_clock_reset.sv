// Clock and reset control. The core clock is taken from adc_hr_clk or adc_lr_clk by a glitch-free mux,
// in which each ADC clock has a chain of two enable flops on its own clock and a latch-based clock gate.
// A chain turns on only when the request selects its clock and the other chain's enable has been seen
// low, and after rst_n the HR chain comes up alone. The two gated clocks are ORed and pass a scan mux
// to scan_clk, the fabric clock has a scan mux of its own, and rst_n is synchronized for every domain.
module edp_clock_reset (
  input  logic adc_hr_clk,
  input  logic adc_lr_clk,
  input  logic fab_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_enable,
  input  logic rst_n,
  input  logic select_lr,
  input  logic observe_enable,
  output logic core_clk,
  output logic fab_clk_root,
  output logic core_rst_n,
  output logic fab_rst_n,
  output logic mode_lr_core,
  output logic scan_clock_observe
);

  logic adc_hr_rst_n;
  logic adc_lr_rst_n;
  logic lr_request;
  logic hr_enable_next;
  logic lr_enable_next;
  logic hr_enable;
  logic lr_enable;
  logic hr_gated_clock;
  logic lr_gated_clock;
  logic mux_clock;

  // ADC domain resets for the enable chains
  edp_reset_sync u_adc_hr_reset_sync (
    .clk        (adc_hr_clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (adc_hr_rst_n)
  );

  edp_reset_sync u_adc_lr_reset_sync (
    .clk        (adc_lr_clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (adc_lr_rst_n)
  );

  // Request hold
  // A new select_lr is taken only once mode_lr_core shows that the last switch is complete. A request
  // that flips back while the new chain is still in its synchronizer could otherwise let both chains
  // turn on together.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lr_request <= 1'b0;
    end else if (mode_lr_core == lr_request) begin
      lr_request <= select_lr;
    end
  end

  // Enable chains
  assign hr_enable_next = !lr_request && !lr_enable;
  assign lr_enable_next = lr_request && !hr_enable;

  edp_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_hr_enable_sync (
    .clk      (adc_hr_clk),
    .rst_n    (adc_hr_rst_n),
    .data_in  (hr_enable_next),
    .data_out (hr_enable)
  );

  edp_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_lr_enable_sync (
    .clk      (adc_lr_clk),
    .rst_n    (adc_lr_rst_n),
    .data_in  (lr_enable_next),
    .data_out (lr_enable)
  );

  // ADC clock gates
  // The chains clear asynchronously while rst_n is low, at any point of the clock. The gate's latch is
  // closed while its clock is high and its output is clock AND latch, so a clear in the high phase takes
  // effect at the falling edge and one in the low phase while the output is already low. No phase is
  // cut short, except for a clear within the latch's setup time of a rising edge, which can only occur
  // while every core flop is held in reset.
  // The test enables are tied low. In scan_mode the core clock bypasses these gates, and scan_enable
  // high in functional mode would open both gates at once and OR two asynchronous clocks.
  edp_clock_gate u_hr_clock_gate (
    .clock       (adc_hr_clk),
    .enable      (hr_enable),
    .test_enable (1'b0),
    .gated_clock (hr_gated_clock)
  );

  edp_clock_gate u_lr_clock_gate (
    .clock       (adc_lr_clk),
    .enable      (lr_enable),
    .test_enable (1'b0),
    .gated_clock (lr_gated_clock)
  );

  edp_clock_or u_core_clock_or (
    .clock_a   (hr_gated_clock),
    .clock_b   (lr_gated_clock),
    .clock_out (mux_clock)
  );

  // Scan muxes, the roots of the core and fabric trees
  edp_clock_mux u_core_scan_mux (
    .clock_0   (mux_clock),
    .clock_1   (scan_clk),
    .select    (scan_mode),
    .clock_out (core_clk)
  );

  edp_clock_mux u_fab_scan_mux (
    .clock_0   (fab_clk),
    .clock_1   (scan_clk),
    .select    (scan_mode),
    .clock_out (fab_clk_root)
  );

  // Core and fabric resets
  edp_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  edp_reset_sync u_fab_reset_sync (
    .clk        (fab_clk_root),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (fab_rst_n)
  );

  // Mode in effect
  edp_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_mode_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (lr_enable),
    .data_out (mode_lr_core)
  );

  // Core clock observation
  // Here the test enable is scan_enable, so that the port carries scan_clk steadily through a shift
  // while the enable register is part of a chain.
  edp_clock_gate u_observe_clock_gate (
    .clock       (core_clk),
    .enable      (observe_enable),
    .test_enable (scan_enable),
    .gated_clock (scan_clock_observe)
  );

endmodule
