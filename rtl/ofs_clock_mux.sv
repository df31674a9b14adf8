// Test clock multiplexer
module ofs_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_functional;

  // Build the multiplexer from kit cells so that synthesis keeps the clock path as drawn.
  // The select is static in every mode, so the AO22 needs no glitch protection.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (select_test),
    .Y (select_functional)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk_functional),
    .A2 (select_functional),
    .B1 (clk_test),
    .B2 (select_test),
    .Y  (clk_out)
  );

endmodule
