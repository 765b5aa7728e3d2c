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

  (* keep *) logic scan_reset;
  (* keep *) logic functional_reset;

  // Both edges are synchronized, because every flop takes the reset through
  // its data input and must see it change at a clock edge.
  always_ff @(posedge clk) begin
    first_stage  <= ~reset_n_pin;
    second_stage <= first_stage;
  end

  // Scan mode bypass
  // The two terms are kept apart. Merged into one gate, synthesis adds their
  // consensus term, which times the pin to every register in functional mode.
  assign scan_reset       = scan_mode & ~reset_n_pin;
  assign functional_reset = ~scan_mode & second_stage;
  assign reset            = scan_reset | functional_reset;

endmodule
