// ============================================================================
// l2tlb_way.sv
// One way macro with its compares and hit register
// ============================================================================

module l2tlb_way
  import l2tlb_pkg::*;
  import l2tlb_bank_pkg::*;
#(
  parameter int WAY = 0
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  // Lookup bus
  input  lookup_bus_t                     lookup,
  input  logic [WAYS-1:0]                 lookup_read,
  input  logic [WAYS-1:0]                 lookup_write,
  input  logic [WAYS-1:0]                 lookup_fill,

  // Sweep bus
  input  sweep_bus_t                      sweep,
  input  logic [DOMAINS-1:0][EPOCH_W-1:0] epoch,

  // Results registered at the end of L2
  output logic                            hit,
  output logic                            equal,
  output logic                            live,
  output logic                            probe_match,
  output xlate_t                          xlate
);

  logic   owned;
  logic   read_last;
  logic   sweep_read_last;
  logic   sweep_clk;
  logic   stale_q;
  logic   owner_q;
  logic   global_q;
  logic   asid_equal_q;
  logic   vpn_high_q;
  logic   vpn_middle_q;
  logic   vpn_low_q;
  logic [SIZE_W-1:0] size_q;
  logic   page_equal;
  logic   sweep_match;
  logic   result_enable;
  logic   result_clk;

  // spare field never read
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t stored;
  /* verilator lint_on UNUSEDSIGNAL */

  logic   vpn_equal;
  logic   asid_equal;
  logic   tag_live;
  logic   lookup_match;
  logic   tag_equal;
  logic   sweep_asid_equal;
  logic   invalidate_match;
  logic   stale_match;
  logic   sweep_write;
  logic   load_xlate;

  logic                   chip_enable;
  logic                   write_enable;
  logic [SET_W-1:0]       address;
  logic [ENTRY_W-1:0]     write_data;
  logic [ENTRY_W-1:0]     read_data;

  // --------------------------------------------------------------------------
  // Macro and its port mux
  // --------------------------------------------------------------------------

  assign owned = sweep.ways[WAY];

  // Only the written entry gets the install data, so a clear in the same
  // cycle still writes zero. The spare field is never stored.
  always_comb begin
    write_data = '0;
    write_data[ENTRY_W-17:0] = lookup.entry[ENTRY_W-17:0] & {(ENTRY_W - 16){lookup_fill[WAY]}};
  end

  assign address      = owned ? sweep.set : lookup.set;
  assign write_enable = owned ? sweep_write : lookup_write[WAY];
  assign chip_enable  = owned ? (sweep.read[WAY] | sweep_write) : (lookup_read[WAY] | lookup_write[WAY]);

  l2tlb_sram_256x128 u_ram (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  assign stored = entry_t'(read_data);

  // --------------------------------------------------------------------------
  // Lookup and install compare
  // --------------------------------------------------------------------------

  assign vpn_equal    = stored.vpn == lookup.vpn;
  assign asid_equal   = stored.asid == lookup.asid;
  assign tag_live     = stored.valid & (stored.domain == lookup.domain) & (stored.epoch == lookup.epoch);
  assign lookup_match = tag_live & vpn_equal & (asid_equal | stored.global_page | lookup.global_page);
  assign tag_equal    = tag_live & vpn_equal & asid_equal & (stored.global_page == lookup.global_page);

  // --------------------------------------------------------------------------
  // Sweep and probe compare
  // --------------------------------------------------------------------------

  assign sweep_asid_equal = stored.asid == sweep.asid;

  assign invalidate_match = stored.valid & (stored.domain == sweep.domain)
                          & ((sweep.match_asid & sweep_asid_equal & ~stored.global_page)
                           | (sweep.match_page & page_match(stored.vpn, stored.size, sweep.vpn)
                              & (sweep_asid_equal | stored.global_page)));

  assign stale_match = stored.valid & sweep.rekey[stored.domain] & (stored.epoch != epoch[stored.domain]);

  // The sweep reads two sets before it writes them, so the compare of each
  // read is registered in parts and finished in its write cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_read_last <= 1'b0;
    end else begin
      sweep_read_last <= owned & sweep.read[WAY];
    end
  end

  l2tlb_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_read_last),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    stale_q       <= stale_match;
    owner_q       <= stored.valid & (stored.domain == sweep.domain);
    global_q      <= stored.global_page;
    size_q        <= stored.size;
    asid_equal_q  <= sweep_asid_equal;
    vpn_high_q    <= stored.vpn[VPN_W-1:18] == sweep.vpn[VPN_W-1:18];
    vpn_middle_q  <= stored.vpn[17:9] == sweep.vpn[17:9];
    vpn_low_q     <= stored.vpn[8:0] == sweep.vpn[8:0];
  end

  assign page_equal  = vpn_high_q & (vpn_middle_q | (size_q == SIZE_1G))
                     & (vpn_low_q | (size_q == SIZE_2M) | (size_q == SIZE_1G));
  assign sweep_match = stale_q
                     | (owner_q & ((sweep.match_asid & asid_equal_q & ~global_q)
                                 | (sweep.match_page & page_equal & (asid_equal_q | global_q))));
  assign sweep_write = sweep.clear[WAY] | (sweep.write[WAY] & sweep_match);

  // --------------------------------------------------------------------------
  // Hit registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      read_last <= 1'b0;
    end else begin
      read_last <= lookup_read[WAY];
    end
  end

  // Results clear in the cycle after they were used, and reset clears the data
  assign result_enable = reset | read_last | hit | live | probe_match;
  assign load_xlate    = ~reset & read_last & lookup_match;

  l2tlb_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    hit         <= load_xlate;
    equal       <= ~reset & read_last & tag_equal;
    live        <= ~reset & read_last & tag_live;
    probe_match <= ~reset & read_last & invalidate_match;
  end

  // Data is zero without a hit, so the bank merges the ways with an OR
  always_ff @(posedge result_clk) begin
    xlate <= {stored.ppn, stored.size, stored.perm, stored.attr} & {($bits(xlate_t)){load_xlate}};
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(owned & lookup_read[WAY]));
      assert (!(owned & lookup_write[WAY]));
      assert (!(sweep.write[WAY] & sweep.read[WAY]));
    end
  end

endmodule
