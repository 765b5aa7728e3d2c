// ============================================================================
// l2tlb_retire_track.sv
// Registered retire and squash with last retired tag
// ============================================================================

module l2tlb_retire_track
  import l2tlb_pkg::*;
#(
  parameter int COPIES = 1
) (
  input  logic                         clk,
  input  logic                         reset,

  // ROB pins
  input  logic                         rob_retire_valid,
  input  logic [ROB_W-1:0]             rob_retire_tag,
  input  logic                         rob_squash_valid,
  input  logic [ROB_W-1:0]             rob_squash_tag,

  // Registered retire and squash, one copy per consuming unit
  output logic [COPIES-1:0]            retire_valid_q,
  output logic [COPIES-1:0][ROB_W-1:0] retire_tag_q,
  output logic [COPIES-1:0]            squash_valid_q,
  output logic [COPIES-1:0][ROB_W-1:0] squash_tag_q,
  output logic [COPIES-1:0][ROB_W-1:0] last_retired,

  // Registered squash window wraps past tag zero
  output logic                         squash_wraps,

  // Age base and window of this cycle's squash pins
  output logic [ROB_W-1:0]             squash_base,
  output logic                         pin_squash_wraps
);

  // --------------------------------------------------------------------------
  // Register copies
  // --------------------------------------------------------------------------

  // Each copy is placed next to its unit, so that the wide compares in the
  // fill buffer and the banks do not share one register's fan-out.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    always_ff @(posedge clk) begin
      if (reset) begin
        retire_valid_q[copy] <= 1'b0;
        squash_valid_q[copy] <= 1'b0;
      end else begin
        retire_valid_q[copy] <= rob_retire_valid;
        squash_valid_q[copy] <= rob_squash_valid;
      end
    end

    always_ff @(posedge clk) begin
      retire_tag_q[copy] <= rob_retire_tag;
      squash_tag_q[copy] <= rob_squash_tag;
    end

    // It follows the registered retire, so it still holds the tag before
    // retire_tag_q while that retire is being applied.
    always_ff @(posedge clk) begin
      if (reset) begin
        last_retired[copy] <= '1;
      end else if (retire_valid_q[copy]) begin
        last_retired[copy] <= retire_tag_q[copy];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Squash window
  // --------------------------------------------------------------------------

  // Every tag retired before this cycle, and the last retired tag of the next
  assign squash_base      = retire_valid_q[0] ? retire_tag_q[0] : last_retired[0];
  assign pin_squash_wraps = rob_squash_tag > squash_base;

  always_ff @(posedge clk) begin
    squash_wraps <= pin_squash_wraps;
  end

endmodule
