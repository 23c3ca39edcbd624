// Clock gate

module pcc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Use the library's integrated gate so that synthesis, timing and the
  // structure checks see a clock gate rather than a latch and an AND
  ICGx1_ASAP7_75t_R u_cell (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
