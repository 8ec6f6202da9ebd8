// Reset synchronizer: asynchronous assertion, release after two clock edges
module edp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic release_n;

  edp_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (1'b1),
    .data_out (release_n)
  );

  // Scan bypass, so that the tester controls every reset from rst_n
  assign rst_sync_n = scan_mode ? rst_n : release_n;

endmodule
