// Test-mode selector: test_value while test_mode is high, func_value
// otherwise. It is built of kit cells so that synthesis cannot fold it into
// the logic around it. Folded, the selector took a consensus term (both data
// inputs ORed) that kept a timed path from test_value with test_mode held at
// 0; as an AND-OR gate with test_mode on the AND of test_value, holding
// test_mode at 0 ends every path from test_value.
module cavy_test_select (
  input  logic test_mode,
  input  logic test_value,
  input  logic func_value,
  output logic selected
);

  logic func_mode;

  INVx1_ASAP7_75t_R u_func_mode (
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
