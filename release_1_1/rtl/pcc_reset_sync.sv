// Reset synchronizer

module pcc_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic synced_rst_n;

  // Synchronize assertion and release alike
  pcc_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (raw_rst_n),
    .q    (synced_rst_n)
  );

  // The tester drives reset directly in test mode
  pcc_test_mux u_bypass (
    .test_select  (scan_mode),
    .test_value   (raw_rst_n),
    .mission_value(synced_rst_n),
    .value        (rst_n)
  );

endmodule
