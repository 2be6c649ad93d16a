// ============================================================================
// nhe_test_clock_mux.sv
// Scan clock multiplexer at a clock root
// ============================================================================

module nhe_test_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic func_mode;

  // The kit has no MUX2 cell, so the mux is an AO22 with an inverted select.
  INVx2_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (func_mode)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (func_mode),
    .B1 (clk_test),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
