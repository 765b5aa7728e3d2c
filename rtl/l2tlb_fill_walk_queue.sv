// ============================================================================
// l2tlb_fill_walk_queue.sv
// Round-robin pick of entries waiting to walk
// ============================================================================

module l2tlb_fill_walk_queue #(
  parameter int ENTRIES = 48
) (
  input  logic               clk,
  input  logic               reset,

  input  logic [ENTRIES-1:0] waiting,

  input  logic               take,
  output logic               pick_valid,
  output logic [ENTRIES-1:0] pick
);

  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] upper;
  logic [ENTRIES-1:0] above_last;
  logic [ENTRIES-1:0] choice;
  logic               refill;

  function automatic logic [ENTRIES-1:0] first_one(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] below;
    below = vector << 1;
    for (int shift = 1; shift < ENTRIES; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return vector & ~below;
  endfunction

  // --------------------------------------------------------------------------
  // Next pick
  // --------------------------------------------------------------------------

  // The held pick is leaving or empty whenever a new one is chosen, so it is
  // never offered twice.
  assign candidate = waiting & ~pick;
  assign upper     = candidate & above_last;
  assign choice    = (upper != '0) ? first_one(upper) : first_one(candidate);
  assign refill    = ~pick_valid | take;

  // --------------------------------------------------------------------------
  // Pick registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      pick       <= '0;
      above_last <= '0;
    end else if (refill) begin
      pick_valid <= candidate != '0;
      pick       <= choice;
      if (candidate != '0) begin
        above_last <= ~((choice << 1) - 1'b1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!take || pick_valid);
      assert ((pick & (pick - 1'b1)) == '0);
      assert (!pick_valid || ((pick & waiting) != '0));
    end
  end

endmodule
