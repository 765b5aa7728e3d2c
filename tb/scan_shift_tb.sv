// ============================================================================
// scan_shift_tb.sv
// Shift test of every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // Both clocks shift at the scan rate and in phase, as in the shift mode
  // constraints.
  localparam real SHIFT_PERIOD = 10.0;
  localparam int  MARGIN       = 64;

  logic              clk_core   = 1'b0;
  logic              clk_axi    = 1'b0;
  logic              rst_core_n = 1'b1;
  logic              rst_axi_n  = 1'b1;
  logic              scan_mode  = 1'b1;
  logic              scan_en    = 1'b1;
  logic [CHAINS-1:0] scan_in    = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD / 2) clk_core = ~clk_core;
  always #(SHIFT_PERIOD / 2) clk_axi  = ~clk_axi;

  `include "scan_dut.svh"

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Each chain gets its own pseudo-random stream, so that two swapped chains
  // or a chain read at the wrong shift count give other bits.
  function automatic bit [31:0] next_state(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int shifts;
  bit pattern [CHAINS][];

  function automatic void make_patterns();
    int longest;
    longest = 0;
    foreach (CHAIN_SHIFTS[chain]) begin
      if (CHAIN_SHIFTS[chain] > longest) longest = CHAIN_SHIFTS[chain];
    end
    shifts = 2 * longest + MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state;
      state = 32'h9e37_79b9 * (chain + 1) + 32'h7f4a_7c15;
      pattern[chain] = new[shifts];
      for (int index = 0; index < shifts; index++) begin
        state = next_state(state);
        pattern[chain][index] = state[31];
      end
    end
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // After n rising edges, scan_out of chain c shows the bit that entered
  // CHAIN_SHIFTS[c] edges earlier, inverted once for each QN stage. Every
  // edge from that count on is compared, which unloads a full load of the
  // longest chain and the margin after it.
  int checked    [CHAINS];
  int mismatches [CHAINS];
  int first_bad  [CHAINS];
  logic seen_bad [CHAINS];

  initial begin
    make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain]    = 0;
      mismatches[chain] = 0;
      first_bad[chain]  = -1;
    end

    for (int edges = 0; edges <= shifts; edges++) begin
      if (edges > 0) begin
        @(negedge clk_core);
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        logic expected;
        entered = edges - CHAIN_SHIFTS[chain];
        if (entered < 0) continue;
        expected = pattern[chain][entered] ^ CHAIN_INVERTS[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (first_bad[chain] < 0) begin
            first_bad[chain] = edges;
            seen_bad[chain]  = scan_out[chain];
          end
        end
      end

      if (edges < shifts) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = pattern[chain][edges];
        end
      end
    end

    report();
    $finish;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  function automatic void report();
    int failed;
    failed = 0;
    $display("chain   flops  latches  inverts  shifts  checked  mismatches  first at");
    for (int chain = 0; chain < CHAINS; chain++) begin
      string first;
      first = "-";
      if (first_bad[chain] >= 0) begin
        first = $sformatf("%0d (%b, expected %b)", first_bad[chain], seen_bad[chain],
                          pattern[chain][first_bad[chain] - CHAIN_SHIFTS[chain]] ^ CHAIN_INVERTS[chain]);
        failed++;
      end
      $display("%5d  %6d  %7d  %7d  %6d  %7d  %10d  %s", chain, CHAIN_FLOPS[chain],
               CHAIN_LATCHES[chain], CHAIN_INVERTS[chain], CHAIN_SHIFTS[chain],
               checked[chain], mismatches[chain], first);
    end
    if (failed > 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("scan shift: all %0d chains passed after %0d shifts", CHAINS, shifts);
    end
  endfunction

endmodule
