// ============================================================================
// fakeram_256x64.sv
// Behavioural model of the 256x64 SRAM macro
// ============================================================================

module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] memory [256];

  // The output is unknown after a cycle without a read, so a design that
  // relies on a held or written-through value fails in simulation.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && (^addr_in) !== 1'bx) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && (^addr_in) !== 1'bx) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else begin
      rd_out <= 'x;

      // unknown control
      if (we_in !== 1'b0) begin
        for (int index = 0; index < 256; index++) begin
          memory[index] <= 'x;
        end
      end
    end
  end

endmodule
