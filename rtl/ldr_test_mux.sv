// Test-mode select on kit cells, so that the functional input alone reaches the output in functional mode.
module ldr_test_mux (
  input  logic test_mode,
  input  logic test_value,
  input  logic func_value,
  output logic selected
);

  // Synthesis would fold a behavioural mux into a gate with a consensus term, through which the test
  // input stays sensitized with test_mode held low.
  logic func_mode;

  INVx1_ASAP7_75t_R u_invert (
    .A (test_mode),
    .Y (func_mode)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (test_value),
    .B1 (func_mode),
    .B2 (func_value),
    .Y  (selected)
  );

endmodule
