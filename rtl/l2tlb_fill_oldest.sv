// ============================================================================
// l2tlb_fill_oldest.sv
// Pipelined search for the smallest key
// ============================================================================

module l2tlb_fill_oldest #(
  parameter int ENTRIES = 48,
  parameter int KEY_W   = 10
) (
  input  logic                          clk,
  input  logic                          reset,

  input  logic [ENTRIES-1:0]            candidate,
  input  logic [KEY_W-1:0][ENTRIES-1:0] key_bits,

  output logic [ENTRIES-1:0]            oldest
);

  localparam int STEP   = 2;
  localparam int STAGES = (KEY_W + STEP - 1) / STEP;

  logic [ENTRIES-1:0] survivor [STAGES];

  // Keep the candidates whose key bit is zero, if there are any
  function automatic logic [ENTRIES-1:0] narrow(input logic [ENTRIES-1:0] mask,
                                                input logic [ENTRIES-1:0] bit_vector);
    logic [ENTRIES-1:0] zero_set;
    zero_set = mask & ~bit_vector;
    return (zero_set != '0) ? zero_set : mask;
  endfunction

  function automatic logic [ENTRIES-1:0] first_one(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] below;
    below = vector << 1;
    for (int shift = 1; shift < ENTRIES; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return vector & ~below;
  endfunction

  // --------------------------------------------------------------------------
  // Two key bits a stage, most significant first
  // --------------------------------------------------------------------------

  // Candidates that left since a stage are dropped at the next one, so the
  // result may lag a change by a few cycles but is always a live candidate.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int HIGH = KEY_W - 1 - STEP * s;
    localparam int LOW  = (HIGH >= STEP - 1) ? HIGH - STEP + 1 : 0;

    logic [ENTRIES-1:0] incoming;
    logic [ENTRIES-1:0] narrowed;

    if (s == 0) begin : g_first
      assign incoming = candidate;
    end else begin : g_later
      assign incoming = survivor[s - 1] & candidate;
    end

    always_comb begin
      narrowed = incoming;
      for (int k = HIGH; k >= LOW; k--) begin
        narrowed = narrow(narrowed, key_bits[k]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        survivor[s] <= '0;
      end else begin
        survivor[s] <= narrowed;
      end
    end
  end

  assign oldest = first_one(survivor[STAGES - 1] & candidate);

endmodule
