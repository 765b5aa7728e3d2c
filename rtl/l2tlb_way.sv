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

  logic                   chip_enable;
  logic                   write_enable;
  logic [SET_W-1:0]       address;
  logic [ENTRY_W-1:0]     write_data;
  logic [ENTRY_W-1:0]     read_data;

  // --------------------------------------------------------------------------
  // Macro and its port mux
  // --------------------------------------------------------------------------

  assign owned = sweep.ways[WAY];

  // Only the written entry gets the install data, so a sweep write in the
  // same cycle still writes zero. The spare field is never stored.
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

  // The sweep reads a set and writes it in the next cycle, so the compare
  // runs from the macro output straight to its write enable.
  assign sweep_write = sweep.clear[WAY] | (sweep.write[WAY] & (stale_match | invalidate_match));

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

  always_ff @(posedge clk) begin
    if (reset) begin
      hit         <= 1'b0;
      equal       <= 1'b0;
      live        <= 1'b0;
      probe_match <= 1'b0;
    end else if (read_last | hit | live | probe_match) begin
      hit         <= read_last & lookup_match;
      equal       <= read_last & tag_equal;
      live        <= read_last & tag_live;
      probe_match <= read_last & invalidate_match;
    end
  end

  // Data is zero without a hit, so the bank merges the ways with an OR
  always_ff @(posedge clk) begin
    if (reset) begin
      xlate <= '0;
    end else if (read_last | hit) begin
      xlate <= (read_last & lookup_match) ? {stored.ppn, stored.size, stored.perm, stored.attr} : '0;
    end
  end

endmodule
