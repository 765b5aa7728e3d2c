// ============================================================================
// l2tlb_bank.sv
// One bank: eight ways, metadata, install and log
// ============================================================================

module l2tlb_bank
  import l2tlb_pkg::*;
  import l2tlb_bank_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  // L0 slot
  input  logic                            slot_lookup,
  input  logic                            slot_engine,
  output logic                            engine_wants_slot,
  input  logic                            lookup_port,
  input  logic [VPN_W-1:0]                lookup_vpn,
  input  logic [VPN_W-1:0]                lookup_round_one,
  input  logic [ASID_W-1:0]               lookup_asid,
  input  logic [DOM_W-1:0]                lookup_domain,
  input  logic [EPOCH_W-1:0]              lookup_epoch,
  input  logic [ROB_W-1:0]                lookup_rob,
  // round two takes the upper key bits only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [KEY_W-1:0]                lookup_key,
  /* verilator lint_on UNUSEDSIGNAL */

  // Configuration
  input  logic [DOMAINS-1:0][WAYS-1:0]    waymask,
  input  logic [DOMAINS-1:0][EPOCH_W-1:0] epoch,
  // the probe hash runs in the sweep engine
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DOMAINS-1:0][KEY_W-1:0]   key,
  /* verilator lint_on UNUSEDSIGNAL */

  // Retire and squash, registered
  input  logic                            retire_valid_q,
  input  logic [ROB_W-1:0]                retire_tag_q,
  input  logic                            squash_valid_q,
  input  logic [ROB_W-1:0]                squash_tag_q,
  input  logic [ROB_W-1:0]                last_retired,

  // L3 result
  output logic                            l3_valid,
  output logic                            l3_port,
  output logic                            l3_hit,
  output logic                            l3_stale,
  output logic [2:0]                      l3_way,
  output logic [SET_W-1:0]                l3_set,
  output xlate_t                          l3_xlate,
  output logic [VPN_W-1:0]                l3_vpn,
  output logic [ASID_W-1:0]               l3_asid,
  output logic [DOM_W-1:0]                l3_domain,
  output logic [EPOCH_W-1:0]              l3_epoch,
  output logic [ROB_W-1:0]                l3_rob,

  // Install from the fill buffer
  input  logic                            install_valid,
  input  logic [ID_W-1:0]                 install_index,
  input  entry_t                          install_entry,
  input  logic [SET_W-1:0]                install_set,
  output logic                            install_accept,
  input  logic                            install_cancel,
  output logic                            install_done,
  output logic [ID_W-1:0]                 install_done_index,

  // Sweep engine
  input  logic [DOMAINS-1:0]              domain_sweeping,
  input  logic [WAYS-1:0]                 sweep_ways,
  input  logic [SET_W-1:0]                sweep_set,
  input  logic [WAYS-1:0]                 sweep_read,
  input  logic [WAYS-1:0]                 sweep_write,
  input  logic [WAYS-1:0]                 sweep_clear,
  input  logic [DOMAINS-1:0]              sweep_rekey,
  input  logic                            sweep_match_asid,
  input  logic                            sweep_match_page,
  input  logic [DOM_W-1:0]                sweep_domain,
  input  logic [ASID_W-1:0]               sweep_asid,
  input  logic [VPN_W-1:0]                sweep_vpn,
  input  logic [1:0]                      sweep_probe_valid,
  input  logic [SET_W-1:0]                sweep_probe_set,
  output logic                            sweep_probe_done,

  // Init and status
  output logic                            init_done,
  output logic                            log_dropped,
  output logic                            install_written,
  output logic                            large_page_set,
  output logic [DOM_W-1:0]                large_page_domain
);

  // L1
  logic                  l1_lookup_q;
  logic                  l1_port_q;
  logic [VPN_W-1:0]      l1_vpn_q;
  logic [VPN_W-1:0]      l1_round_one_q;
  logic [VPN_W-1:0]      l1_key_q;
  logic [ASID_W-1:0]     l1_asid_q;
  logic [DOM_W-1:0]      l1_domain_q;
  logic [EPOCH_W-1:0]    l1_epoch_q;
  logic [ROB_W-1:0]      l1_rob_q;
  logic [SET_W-1:0]      l1_set;

  // L2
  logic                  l2_lookup_q;
  logic                  l2_port_q;
  logic [ROB_W-1:0]      l2_rob_q;
  logic [SET_W-1:0]      l2_set_q;
  logic [VPN_W-1:0]      key_vpn_q;
  logic [ASID_W-1:0]     key_asid_q;
  logic [DOM_W-1:0]      key_domain_q;
  logic [EPOCH_W-1:0]    key_epoch_q;
  logic                  key_global_q;

  // L3
  logic                  l3_lookup_q;

  // Clock gates
  logic                  l1_clk;
  logic                  l2_clk;
  logic                  l3_clk;
  logic                  meta_clk;
  logic                  meta_data_clk;

  // Way masks, a cycle behind the configuration
  logic [DOMAINS-1:0][WAYS-1:0] waymask_q;

  // Init
  logic [SET_W-1:0]      init_set_q;
  logic                  init_done_q;

  // Ways
  logic [SET_W-1:0]      way_set;
  lookup_bus_t           lookup_bus [PAIRS];
  sweep_bus_t            sweep_bus [PAIRS];
  logic [WAYS-1:0]       lookup_ways;
  logic [WAYS-1:0]       way_read;
  logic [WAYS-1:0]       way_write;
  logic [WAYS-1:0]       way_fill;
  logic [WAYS-1:0]       way_hit;
  logic [WAYS-1:0]       way_equal;
  logic [WAYS-1:0]       way_live;
  logic [WAYS-1:0]       way_probe;
  xlate_t [WAYS-1:0]     way_xlate;
  xlate_t                merged_xlate;

  // Engine
  logic                  engine_read;
  logic                  engine_write;
  logic [SET_W-1:0]      engine_set;
  logic [WAYS-1:0]       engine_read_ways;
  logic [WAYS-1:0]       engine_write_ways;
  logic [WAYS-1:0]       engine_fill_ways;
  entry_t                engine_entry;

  // Metadata
  logic                  meta_enable;
  logic                  meta_write_enable;
  logic [SET_W-1:0]      meta_address;
  // the word above the four domain fields is always zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [META_W-1:0]     meta_write_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [META_W-1:0]     meta_read_data;
  logic                  meta_enable_q;
  logic                  meta_write_enable_q;
  logic [SET_W-1:0]      meta_address_q;
  logic [META_FIELD_W*DOMAINS-1:0] meta_write_data_q;
  logic                  meta_read_last_q;
  logic [META_FIELD_W*DOMAINS-1:0] meta_q;
  logic                  install_meta_read;
  logic                  install_meta_write;
  logic [META_W-1:0]     install_meta_word;
  logic                  meta_free;
  logic                  meta_owned;
  logic                  commit_ready;
  logic                  commit_busy;
  logic                  commit_start;
  logic                  commit_write;
  logic [SET_W-1:0]      commit_set;
  logic [META_W-1:0]     commit_word;

  function automatic logic squashed(input logic [ROB_W-1:0] tag);
    return squash_valid_q & (tag_age(tag, last_retired) >= tag_age(squash_tag_q, last_retired));
  endfunction

  // --------------------------------------------------------------------------
  // Init
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      init_set_q  <= '0;
      init_done_q <= 1'b0;
    end else if (!init_done_q) begin
      init_set_q  <= init_set_q + 1'b1;
      init_done_q <= init_set_q == '1;
    end
  end

  assign init_done = init_done_q;

  // --------------------------------------------------------------------------
  // L1: hash round two, set and way enables
  // --------------------------------------------------------------------------

  // The port register already drops a lookup that this cycle's squash covers
  always_ff @(posedge clk) begin
    if (reset) begin
      l1_lookup_q <= 1'b0;
    end else begin
      l1_lookup_q <= slot_lookup;
    end
  end

  l2tlb_clock_gate u_l1_gate (
    .clk         (clk),
    .enable      (slot_lookup),
    .test_enable (scan_en),
    .gated_clk   (l1_clk)
  );

  always_ff @(posedge l1_clk) begin
    l1_port_q      <= lookup_port;
    l1_vpn_q       <= lookup_vpn;
    l1_round_one_q <= lookup_round_one;
    l1_key_q       <= lookup_key[KEY_W-1:KEY_W-VPN_W];
    l1_asid_q      <= lookup_asid;
    l1_domain_q    <= lookup_domain;
    l1_epoch_q     <= lookup_epoch;
    l1_rob_q       <= lookup_rob;
  end

  assign l1_set = hash_round_two(l1_round_one_q, {l1_key_q, (KEY_W - VPN_W)'(0)});

  // The masks come from the configuration column at the far end of the
  // block, so the bank keeps a copy. A way leaves a mask only into a sweep
  // that owns it from the write on, and a way that joins a mask is empty,
  // so the copy may follow a cycle late.
  always_ff @(posedge clk) begin
    waymask_q <= waymask;
  end

  // A sweeping domain reads no way, and a swept way serves no lookup
  assign lookup_ways = waymask_q[l1_domain_q] & ~sweep_ways & {WAYS{l1_lookup_q & ~domain_sweeping[l1_domain_q]}};

  assign way_read  = engine_read_ways | lookup_ways;
  assign way_write = engine_write_ways | {WAYS{~init_done_q}};
  assign way_fill  = engine_fill_ways;

  always_comb begin
    way_set = l1_set;
    if (!init_done_q) begin
      way_set = init_set_q;
    end else if (engine_read | engine_write) begin
      way_set = engine_set;
    end
  end

  // --------------------------------------------------------------------------
  // L2: compare key along the bank
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      l2_lookup_q <= 1'b0;
    end else begin
      l2_lookup_q <= l1_lookup_q & ~squashed(l1_rob_q);
    end
  end

  l2tlb_clock_gate u_l2_gate (
    .clk         (clk),
    .enable      (l1_lookup_q | engine_read),
    .test_enable (scan_en),
    .gated_clk   (l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    l2_port_q <= l1_port_q;
    l2_rob_q  <= l1_rob_q;
    l2_set_q  <= l1_set;
  end

  // An install read compares against the new entry
  always_ff @(posedge l2_clk) begin
    if (engine_read) begin
      key_vpn_q    <= engine_entry.vpn;
      key_asid_q   <= engine_entry.asid;
      key_domain_q <= engine_entry.domain;
      key_epoch_q  <= engine_entry.epoch;
      key_global_q <= engine_entry.global_page;
    end else begin
      key_vpn_q    <= l1_vpn_q;
      key_asid_q   <= l1_asid_q;
      key_domain_q <= l1_domain_q;
      key_epoch_q  <= l1_epoch_q;
      key_global_q <= 1'b0;
    end
  end

  // Each way pair compares against copies of the lookup and sweep keys that
  // stand at its channel, so that the broadcast along the bank takes a cycle
  // of its own. The lookup copy has a clock gate of its own, which keeps its
  // gated clock local. The sweep key stays put from the poison to the end of
  // the invalidation, so its copy may follow a cycle late.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic               key_clk;
    logic [VPN_W-1:0]   vpn_q;
    logic [ASID_W-1:0]  asid_q;
    logic [DOM_W-1:0]   domain_q;
    logic [EPOCH_W-1:0] epoch_q;
    logic               global_q;
    logic [DOM_W-1:0]   sweep_domain_q;
    logic [ASID_W-1:0]  sweep_asid_q;
    logic [VPN_W-1:0]   sweep_vpn_q;

    l2tlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (l1_lookup_q | engine_read),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      if (engine_read) begin
        vpn_q    <= engine_entry.vpn;
        asid_q   <= engine_entry.asid;
        domain_q <= engine_entry.domain;
        epoch_q  <= engine_entry.epoch;
        global_q <= engine_entry.global_page;
      end else begin
        vpn_q    <= l1_vpn_q;
        asid_q   <= l1_asid_q;
        domain_q <= l1_domain_q;
        epoch_q  <= l1_epoch_q;
        global_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      sweep_domain_q <= sweep_domain;
      sweep_asid_q   <= sweep_asid;
      sweep_vpn_q    <= sweep_vpn;
    end

    assign lookup_bus[pair] = '{
      set:         way_set,
      entry:       engine_entry,
      vpn:         vpn_q,
      asid:        asid_q,
      domain:      domain_q,
      epoch:       epoch_q,
      global_page: global_q
    };

    assign sweep_bus[pair] = '{
      ways:       sweep_ways,
      set:        sweep_set,
      read:       sweep_read,
      write:      sweep_write,
      clear:      sweep_clear,
      rekey:      sweep_rekey,
      match_asid: sweep_match_asid,
      match_page: sweep_match_page,
      domain:     sweep_domain_q,
      asid:       sweep_asid_q,
      vpn:        sweep_vpn_q
    };
  end

  // --------------------------------------------------------------------------
  // Ways
  // --------------------------------------------------------------------------

  l2tlb_way #(.WAY(0)) u_way0 (
    .clk, .reset, .scan_en, .lookup(lookup_bus[0]), .lookup_read(way_read), .lookup_write(way_write), .lookup_fill(way_fill),
    .sweep(sweep_bus[0]), .epoch, .hit(way_hit[0]), .equal(way_equal[0]), .live(way_live[0]),
    .probe_match(way_probe[0]), .xlate(way_xlate[0])
  );

  l2tlb_way #(.WAY(1)) u_way1 (
    .clk, .reset, .scan_en, .lookup(lookup_bus[0]), .lookup_read(way_read), .lookup_write(way_write), .lookup_fill(way_fill),
    .sweep(sweep_bus[0]), .epoch, .hit(way_hit[1]), .equal(way_equal[1]), .live(way_live[1]),
    .probe_match(way_probe[1]), .xlate(way_xlate[1])
  );

  l2tlb_way #(.WAY(2)) u_way2 (
    .clk, .reset, .scan_en, .lookup(lookup_bus[1]), .lookup_read(way_read), .lookup_write(way_write), .lookup_fill(way_fill),
    .sweep(sweep_bus[1]), .epoch, .hit(way_hit[2]), .equal(way_equal[2]), .live(way_live[2]),
    .probe_match(way_probe[2]), .xlate(way_xlate[2])
  );

  l2tlb_way #(.WAY(3)) u_way3 (
    .clk, .reset, .scan_en, .lookup(lookup_bus[1]), .lookup_read(way_read), .lookup_write(way_write), .lookup_fill(way_fill),
    .sweep(sweep_bus[1]), .epoch, .hit(way_hit[3]), .equal(way_equal[3]), .live(way_live[3]),
    .probe_match(way_probe[3]), .xlate(way_xlate[3])
  );

  l2tlb_way #(.WAY(4)) u_way4 (
    .clk, .reset, .scan_en, .lookup(lookup_bus[2]), .lookup_read(way_read), .lookup_write(way_write), .lookup_fill(way_fill),
    .sweep(sweep_bus[2]), .epoch, .hit(way_hit[4]), .equal(way_equal[4]), .live(way_live[4]),
    .probe_match(way_probe[4]), .xlate(way_xlate[4])
  );

  l2tlb_way #(.WAY(5)) u_way5 (
    .clk, .reset, .scan_en, .lookup(lookup_bus[2]), .lookup_read(way_read), .lookup_write(way_write), .lookup_fill(way_fill),
    .sweep(sweep_bus[2]), .epoch, .hit(way_hit[5]), .equal(way_equal[5]), .live(way_live[5]),
    .probe_match(way_probe[5]), .xlate(way_xlate[5])
  );

  l2tlb_way #(.WAY(6)) u_way6 (
    .clk, .reset, .scan_en, .lookup(lookup_bus[3]), .lookup_read(way_read), .lookup_write(way_write), .lookup_fill(way_fill),
    .sweep(sweep_bus[3]), .epoch, .hit(way_hit[6]), .equal(way_equal[6]), .live(way_live[6]),
    .probe_match(way_probe[6]), .xlate(way_xlate[6])
  );

  l2tlb_way #(.WAY(7)) u_way7 (
    .clk, .reset, .scan_en, .lookup(lookup_bus[3]), .lookup_read(way_read), .lookup_write(way_write), .lookup_fill(way_fill),
    .sweep(sweep_bus[3]), .epoch, .hit(way_hit[7]), .equal(way_equal[7]), .live(way_live[7]),
    .probe_match(way_probe[7]), .xlate(way_xlate[7])
  );

  // --------------------------------------------------------------------------
  // L3: way merge
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      l3_lookup_q <= 1'b0;
    end else begin
      l3_lookup_q <= l2_lookup_q & ~squashed(l2_rob_q);
    end
  end

  l2tlb_clock_gate u_l3_gate (
    .clk         (clk),
    .enable      (l2_lookup_q),
    .test_enable (scan_en),
    .gated_clk   (l3_clk)
  );

  always_ff @(posedge l3_clk) begin
    l3_port   <= l2_port_q;
    l3_rob    <= l2_rob_q;
    l3_set    <= l2_set_q;
    l3_vpn    <= key_vpn_q;
    l3_asid   <= key_asid_q;
    l3_domain <= key_domain_q;
    l3_epoch  <= key_epoch_q;
  end

  always_comb begin
    merged_xlate = '0;
    for (int way = 0; way < WAYS; way++) begin
      merged_xlate = merged_xlate | way_xlate[way];
    end
  end

  assign l3_valid = l3_lookup_q & ~squashed(l3_rob);
  assign l3_stale = l3_epoch != epoch[l3_domain];
  assign l3_hit   = l3_valid & (way_hit != '0) & ~l3_stale;
  assign l3_way   = way_number(way_hit);
  assign l3_xlate = merged_xlate;

  // --------------------------------------------------------------------------
  // Install and probe engine
  // --------------------------------------------------------------------------

  l2tlb_install u_install (
    .clk, .reset,
    .init_done          (init_done_q),
    .install_valid, .install_index, .install_entry, .install_set, .install_accept, .install_cancel,
    .install_done, .install_done_index,
    .probe_request      (sweep_probe_valid[BANK]),
    .probe_set          (sweep_probe_set),
    .probe_domain       (sweep_domain),
    .probe_done         (sweep_probe_done),
    .engine_wants_slot, .slot_engine, .engine_read, .engine_write, .engine_set,
    .engine_read_ways, .engine_write_ways, .engine_fill_ways, .engine_entry,
    .way_hit, .way_equal, .way_live, .way_probe,
    .meta_read_word     (META_W'(meta_q)),
    .meta_read_data,
    .meta_read          (install_meta_read),
    .meta_write         (install_meta_write),
    .meta_write_word    (install_meta_word),
    .commit_ready, .commit_busy, .commit_start, .meta_free, .meta_owned,
    .waymask            (waymask_q),
    .domain_sweeping, .sweep_ways,
    .install_written, .large_page_set, .large_page_domain
  );

  // --------------------------------------------------------------------------
  // Replacement log
  // --------------------------------------------------------------------------

  l2tlb_repl_log u_log (
    .clk, .reset, .scan_en,
    .record_valid       (l3_hit),
    .record_set         (l3_set),
    .record_way         (l3_way),
    .record_domain      (l3_domain),
    .record_rob         (l3_rob),
    .retire_valid_q, .retire_tag_q, .squash_valid_q, .squash_tag_q, .last_retired,
    .meta_free,
    .meta_read_data,
    .epoch,
    .commit_ready, .commit_busy, .commit_start, .commit_write, .commit_set, .commit_word,
    .log_dropped
  );

  // --------------------------------------------------------------------------
  // Metadata macro
  // --------------------------------------------------------------------------

  // The zero fill runs a set ahead of the ways' fill, so that it writes the
  // macro in the same 256 cycles as the ways
  always_comb begin
    meta_enable       = 1'b1;
    meta_write_enable = 1'b1;
    meta_address      = init_set_q + 1'b1;
    meta_write_data   = '0;
    if (reset) begin
      meta_address = '0;
    end else if (!init_done_q) begin
      meta_enable = init_set_q != '1;
    end else begin
      meta_enable       = meta_owned ? (install_meta_read | install_meta_write) : (commit_start | commit_write);
      meta_write_enable = meta_owned ? install_meta_write : commit_write;
      meta_address      = meta_owned ? engine_set : commit_set;
      meta_write_data   = meta_owned ? install_meta_word : commit_word;
    end
  end

  // The macro inputs come from flops beside it, a cycle after the choice
  always_ff @(posedge clk) begin
    if (reset) begin
      meta_enable_q <= 1'b1;
    end else begin
      meta_enable_q <= meta_enable;
    end
  end

  // The gate opens on a wider, earlier condition than the access itself
  l2tlb_clock_gate u_meta_gate (
    .clk         (clk),
    .enable      (reset | ~init_done_q | meta_owned | commit_ready | commit_busy),
    .test_enable (scan_en),
    .gated_clk   (meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    meta_write_enable_q <= meta_write_enable;
    meta_address_q      <= meta_address;
    meta_write_data_q   <= meta_write_data[META_FIELD_W*DOMAINS-1:0];
  end

  l2tlb_sram_256x64 u_meta (
    .clk          (clk),
    .chip_enable  (meta_enable_q),
    .write_enable (meta_write_enable_q),
    .address      (meta_address_q),
    .write_data   (META_W'(meta_write_data_q)),
    .read_data    (meta_read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      meta_read_last_q <= 1'b0;
    end else begin
      meta_read_last_q <= meta_enable_q & ~meta_write_enable_q;
    end
  end

  l2tlb_clock_gate u_meta_data_gate (
    .clk         (clk),
    .enable      (meta_read_last_q),
    .test_enable (scan_en),
    .gated_clk   (meta_data_clk)
  );

  always_ff @(posedge meta_data_clk) begin
    meta_q <= meta_read_data[META_FIELD_W*DOMAINS-1:0];
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(slot_lookup && squashed(lookup_rob)));
      assert (!l3_lookup_q || $onehot0(way_hit));
      assert (!((install_meta_read | install_meta_write) & (commit_start | commit_write)));
    end
  end

endmodule
