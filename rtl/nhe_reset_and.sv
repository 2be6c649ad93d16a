// ============================================================================
// nhe_reset_and.sv
// Combines two active-low raw resets
// ============================================================================

module nhe_reset_and (
  input  logic rst_a_n,
  input  logic rst_b_n,
  output logic rst_n
);

  AND2x2_ASAP7_75t_R u_and (
    .A (rst_a_n),
    .B (rst_b_n),
    .Y (rst_n)
  );

endmodule
