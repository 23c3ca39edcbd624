// Scan bypass mux

module pcc_test_mux (
  input  logic test_select,
  input  logic test_value,
  input  logic mission_value,
  output logic value
);

  logic mission_select;

  // Build the mux from kit cells
  // Held at 0, test_select must block test_value by constant propagation alone. Synthesis maps a written
  // mux to gates with a consensus term, through which test_value stays live.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A(test_select),
    .Y(mission_select)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1(test_select),
    .A2(test_value),
    .B1(mission_select),
    .B2(mission_value),
    .Y (value)
  );

endmodule
