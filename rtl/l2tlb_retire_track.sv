// ============================================================================
// l2tlb_retire_track.sv
// Registered retire and squash with last retired tag
// ============================================================================

module l2tlb_retire_track
  import l2tlb_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  // ROB pins
  input  logic             rob_retire_valid,
  input  logic [ROB_W-1:0] rob_retire_tag,
  input  logic             rob_squash_valid,
  input  logic [ROB_W-1:0] rob_squash_tag,

  // Registered retire and squash
  output logic             retire_valid_q,
  output logic [ROB_W-1:0] retire_tag_q,
  output logic             squash_valid_q,
  output logic [ROB_W-1:0] squash_tag_q,
  output logic [ROB_W-1:0] last_retired,

  // Age base for this cycle's squash pins
  output logic [ROB_W-1:0] squash_base
);

  // Pin registers
  always_ff @(posedge clk) begin
    if (reset) begin
      retire_valid_q <= 1'b0;
      squash_valid_q <= 1'b0;
    end else begin
      retire_valid_q <= rob_retire_valid;
      squash_valid_q <= rob_squash_valid;
    end
  end

  always_ff @(posedge clk) begin
    retire_tag_q <= rob_retire_tag;
    squash_tag_q <= rob_squash_tag;
  end

  // Last retired tag
  // It follows the registered retire, so it still holds the tag before
  // retire_tag_q while that retire is being applied.
  always_ff @(posedge clk) begin
    if (reset) begin
      last_retired <= '1;
    end else if (retire_valid_q) begin
      last_retired <= retire_tag_q;
    end
  end

  // Every tag retired before this cycle
  assign squash_base = retire_valid_q ? retire_tag_q : last_retired;

endmodule
