// ============================================================================
// ICGx1_ASAP7_75t_SL.sv
// Simulation model of the kit clock gate, SLVT flavour
// ============================================================================

// The function is the RVT cell's, whose model the testbench keeps.
module ICGx1_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  ICGx1_ASAP7_75t_R u_gate (
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE),
    .GCLK (GCLK)
  );

endmodule
