// ============================================================================
// l2tlb_xcheck_gate.sv
// Unknown clock gate enables in the RTL check
// ============================================================================

// The clock gate model made from Liberty holds its latch when the enable is
// unknown, where the cell would pass the unknown on, so the RTL check reads
// every enable as the latch closes.
module l2tlb_xcheck_gate (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  string gate;

  // Name of the clock gate this checker is bound into
  initial begin
    gate = $sformatf("%m");
    for (int index = gate.len() - 1; index > 0; index--) begin
      if (gate[index] == ".") begin
        gate = {gate.substr(0, index - 1), ".enable"};
        break;
      end
    end
  end

  always @(posedge clk) begin
    if (l2tlb_xcheck_tb.checking && $isunknown({enable, test_enable})) begin
      l2tlb_xcheck_tb.record_unknown(gate, $sformatf("%b", enable), 1'b1);
    end
  end

endmodule

bind l2tlb_clock_gate l2tlb_xcheck_gate u_xcheck (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);
