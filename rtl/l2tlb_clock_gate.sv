// ============================================================================
// l2tlb_clock_gate.sv
// Integrated clock gate of one register group
// ============================================================================

module l2tlb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Kit cell, so that synthesis keeps it and the clock tree sees a real gate
  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
