// ============================================================================
// l2tlb_sync_reset.sv
// Two-stage reset synchronizer with scan bypass
// ============================================================================

module l2tlb_sync_reset (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic scan_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // Both edges are synchronized, because every flop takes the reset through
  // its data input and must see it change at a clock edge.
  always_ff @(posedge clk) begin
    first_stage  <= ~reset_n_pin;
    second_stage <= first_stage;
  end

  // Scan mode bypass
  assign reset = scan_mode ? ~reset_n_pin : second_stage;

endmodule
