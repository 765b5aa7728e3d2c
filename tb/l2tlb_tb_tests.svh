// ============================================================================
// l2tlb_tb_tests.svh
// Test programs of the L2 TLB testbench
// ============================================================================

  // ==========================================================================
  // Shared steps
  // ==========================================================================

  function automatic bit claim(bit [1:0] domain, bit [35:0] vpn);
    bit [31:0] slot;
    slot = {21'd0, domain, bank_of(vpn, model.key[domain]), set_of(vpn, model.key[domain])};
    if ((occupancy.exists(slot) ? occupancy[slot] : 0) >= popcount8(model.waymask[8*domain +: 8])) return 1'b0;
    occupancy[slot] = (occupancy.exists(slot) ? occupancy[slot] : 0) + 1;
    return 1'b1;
  endfunction

  function automatic void clear_claims(bit [1:0] domain);
    bit [31:0] stale[$];
    foreach (occupancy[slot]) begin
      if (slot[10:9] == domain) stale.push_back(slot);
    end
    foreach (stale[i]) occupancy.delete(stale[i]);
  endfunction

  function automatic void remap(page_ref_t target);
    model.table_h.remap(model.table_h.key_of(target.domain, target.asid, target.vpn));
  endfunction

  // A 4 KB page that is not resident and does not fault
  function automatic page_ref_t fresh_page(bit [1:0] domain, bit [15:0] asid, int bank = -1);
    bit [35:0] vpn;
    for (int tries = 0; tries < 1000; tries++) begin
      vpn = find_vpn(domain, 2'd0, 1'b0, bank);
      if (!model.table_h.walk(domain, asid, vpn).fault) break;
    end
    return page(domain, asid, vpn);
  endfunction

  function automatic page_ref_t resident_page(bit [1:0] domain, bit [15:0] asid, int bank = -1, int global_choice = 0);
    return page(domain, asid, resident_vpn(domain, asid, bank, global_choice));
  endfunction

  task automatic expect_latency(int ticket, int wanted);
    wait_ticket(ticket);
    if (model.outcomes.exists(ticket) && model.outcomes[ticket].latency != wanted) begin
      model.fail($sformatf("lookup ticket %0d answered after %0d cycles, expected %0d",
                           ticket, model.outcomes[ticket].latency, wanted));
    end
  endtask

  // A core reset ahead of a program that expects the reset masks, keys and
  // large-page flags and an empty array
  task automatic restart();
    settle();
    core_reset(4);
    wait_init();
  endtask

  task automatic read_counter(bit [11:0] address, output int value);
    bit [31:0] data;
    read_register(address, data);
    value = int'(data);
  endtask

  // Two lookups presented in one cycle; checks which port the bank rule holds
  task automatic bank_pair(page_ref_t first, page_ref_t second, inout int last_winner);
    int  tickets[2];
    bit  same;
    bit  ready_seen[2];
    int  held;
    drain();
    cycles(6);
    same       = bank_of(first.vpn, model.key[first.domain]) == bank_of(second.vpn, model.key[second.domain]);
    tickets[0] = lookup(1'b0, first.domain, first.asid, first.vpn);
    tickets[1] = lookup(1'b1, second.domain, second.asid, second.vpn);
    cycles(1);
    if (!(ilk_req_ready && dlk_req_ready && presented[0].valid && presented[1].valid)) begin
      model.fail("bank pair: ports not both ready with both requests presented");
    end
    cycles(1);
    ready_seen[0] = ilk_req_ready;
    ready_seen[1] = dlk_req_ready;
    if (!same && !(ready_seen[0] && ready_seen[1])) begin
      model.fail($sformatf("bank pair %h and %h on different banks held a port", first.vpn, second.vpn));
    end
    if (same) begin
      if (ready_seen[0] == ready_seen[1]) begin
        model.fail($sformatf("bank pair %h and %h on one bank: ready %b%b, expected one port held",
                             first.vpn, second.vpn, ready_seen[0], ready_seen[1]));
      end else begin
        held = ready_seen[0] ? 1 : 0;
        if (last_winner >= 0 && held != last_winner) begin
          model.fail($sformatf("bank pair: port %0d won two conflicts in a row", 1 - held));
        end
        last_winner = 1 - held;
      end
    end
    wait_ticket(tickets[0]);
    wait_ticket(tickets[1]);
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================

  task automatic test_workload();
    page_ref_t bank_pages[2][$];
    page_ref_t all_pages[$];
    page_ref_t large_pages[$];
    page_ref_t neighbour_pages[$];
    page_ref_t new_pages[$];
    longint    start_cycle;
    longint    start_transfers;
    longint    sweep_cycles;
    longint    sweep_max;
    longint    answered;
    int        rate;
    int        installs_before;
    int        installs_after;
    int        array_hits;
    int        dropped;
    bit [1:0]  resp;

    // working set, each bank served by its own port
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 32; i++) begin
        bit [1:0] domain;
        domain = 2'(i % 4);
        bank_pages[b].push_back(resident_page(domain, 16'(domain + 1), b, -1));
        all_pages.push_back(bank_pages[b][$]);
      end
    end
    retire_pct = 100;
    warm(all_pages);

    // two hits a cycle on disjoint banks
    stream_pool[0]       = bank_pages[0];
    stream_pool[1]       = bank_pages[1];
    stream_expect_hit[0] = 1'b1;
    stream_expect_hit[1] = 1'b1;
    stream_pct[0]        = 100;
    stream_pct[1]        = 100;
    skip_pct             = 0;
    stream_on[0]         = 1'b1;
    stream_on[1]         = 1'b1;
    cycles(200);
    start_cycle     = cycle;
    start_transfers = transfers[0] + transfers[1];
    cycles(1200);
    rate = int'((transfers[0] + transfers[1] - start_transfers) * 1000 / (cycle - start_cycle));
    $display("FIGURE lookups_per_kcycle %0d", rate);
    if (rate < 1980) model.fail($sformatf("%0d lookups per 1000 cycles on disjoint banks, below two a cycle", rate));
    stream_on[0] = 1'b0;
    stream_on[1] = 1'b0;
    drain();

    // same-bank bursts with fill buffer hits
    // Retirement is held, so that the large pages stay in the buffer and serve the other VPNs of their pages.
    read_counter(12'h054, installs_before);
    retire_on = 1'b0;
    for (int i = 0; i < 4; i++) begin
      bit [35:0] vpn;
      bit [35:0] neighbour;
      do begin
        vpn = find_vpn(2'(i), 2'd1, 1'b0, 0);
        if (model.table_h.walk(2'(i), 16'(i + 1), vpn).fault) continue;
      end while (!claim(2'(i), vpn));
      large_pages.push_back(page(2'(i), 16'(i + 1), vpn));
      do begin
        neighbour = {vpn[35:9], 9'($urandom)};
      end while (neighbour == vpn || bank_of(neighbour, model.key[i]) != 1'b0);
      neighbour_pages.push_back(page(2'(i), 16'(i + 1), neighbour));
    end
    foreach (large_pages[i]) wait_ticket(lookup(1'b0, large_pages[i].domain, large_pages[i].asid, large_pages[i].vpn));
    for (int i = 0; i < 6; i++) new_pages.push_back(resident_page(2'(i % 4), 16'(i % 4 + 1), 0));
    stream_pool[0] = bank_pages[0];
    stream_pool[1] = bank_pages[0];
    foreach (neighbour_pages[i]) begin
      stream_pool[0].push_back(neighbour_pages[i]);
      stream_pool[1].push_back(neighbour_pages[i]);
    end
    stream_on[0] = 1'b1;
    stream_on[1] = 1'b1;
    foreach (new_pages[i]) begin
      void'(lookup(1'(i % 2), new_pages[i].domain, new_pages[i].asid, new_pages[i].vpn));
    end
    cycles(120);
    stream_on[0] = 1'b0;
    stream_on[1] = 1'b0;
    drain();
    stream_pool[0] = bank_pages[0];
    stream_pool[1] = bank_pages[0];
    stream_on[0]   = 1'b1;
    stream_on[1]   = 1'b1;
    retire_on      = 1'b1;
    cycles(400);
    stream_on[0] = 1'b0;
    stream_on[1] = 1'b0;
    drain();
    cycles(40);
    read_counter(12'h054, installs_after);
    if (installs_after - installs_before != large_pages.size() + new_pages.size()) begin
      model.fail($sformatf("INSTALLS rose by %0d under same-bank bursts, expected %0d",
                           installs_after - installs_before, large_pages.size() + new_pages.size()));
    end
    expect_hits(new_pages);
    expect_hits(large_pages);

    // rekeys under full load
    stream_pool[0]       = bank_pages[0];
    stream_pool[1]       = bank_pages[1];
    stream_expect_hit[0] = 1'b0;
    stream_expect_hit[1] = 1'b0;
    stream_on[0]         = 1'b1;
    stream_on[1]         = 1'b1;
    sweep_max            = 0;
    cycles(50);
    for (int d = 3; d >= 2; d--) begin
      rekey(d, {$urandom, $urandom}, resp, answered);
      if (resp != RESP_OKAY) model.fail($sformatf("rekey of domain %0d refused", d));
      wait_status_clear(32'(1 << (2 + d)), sweep_cycles, 2000);
      sweep_cycles = sweep_cycles - answered;
      if (sweep_cycles > sweep_max) sweep_max = sweep_cycles;
      if (sweep_cycles > SWEEP_BOUND) model.fail($sformatf("rekey sweep of domain %0d took %0d cycles", d, sweep_cycles));
    end
    $display("FIGURE sweep_cycles_max %0d", sweep_max);
    cycles(200);
    stream_on[0] = 1'b0;
    stream_on[1] = 1'b0;
    drain();

    // replacement records dropped
    read_counter(12'h044, array_hits);
    read_counter(12'h050, dropped);
    if (array_hits == 0) model.fail("ARRAY_HITS is zero after the workload");
    else $display("FIGURE log_dropped_pct %0.1f", 100.0 * real'(dropped) / real'(array_hits));
    $display("FIGURE hit_latency_max %0d", model.hit_latency_max);
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  task automatic test_random();
    page_ref_t pool[$];
    int        rounds;
    model.table_h.fault_share = 9;
    squash_pct       = 2 + seed % 3;
    retire_pct       = 30 + 20 * (seed % 3);
    walker_delay_min = 1;
    walker_delay_max = 20 + 15 * (seed % 2);
    walker_ready_pct = 60 + 10 * (seed % 3);
    for (int i = 0; i < 40; i++) begin
      bit [1:0]  domain;
      bit [15:0] asid;
      bit [35:0] vpn;
      domain = 2'($urandom);
      asid   = 16'(between(1, 3));
      vpn    = random_vpn();
      pool.push_back(page(domain, asid, vpn));
      if (model.table_h.size_of(domain, vpn) != 0) begin
        pool.push_back(page(domain, asid, vpn ^ 36'(between(1, 511))));
        pool.push_back(page(domain, 16'(between(1, 3)), vpn));
      end
    end
    stream_pool[0]      = pool;
    stream_pool[1]      = pool;
    stream_pct[0]       = 55;
    stream_pct[1]       = 55;
    stream_fresh_pct[0] = 10;
    stream_fresh_pct[1] = 10;
    stream_on[0]        = 1'b1;
    stream_on[1]        = 1'b1;
    rounds = 14;
    for (int round = 0; round < rounds; round++) begin
      page_ref_t target;
      cycles(between(200, 500));
      target = pool[$urandom % pool.size()];
      remap(target);
      case ($urandom % 6)
        0, 1, 2: invalidate(INV_PAGE, target.domain, target.asid, target.vpn ^ 36'($urandom % 4));
        3:       invalidate(INV_ASID, target.domain, target.asid, random_vpn());
        4:       invalidate(INV_DOMAIN, target.domain, 16'($urandom), random_vpn());
        default: begin
          bit [1:0]  resp;
          longint    answered;
          if (seed % 2 == 0) begin
            rekey(int'(target.domain), {$urandom, $urandom}, resp, answered);
            wait_sweeps();
          end else begin
            invalidate(INV_ALL, 2'($urandom), 16'($urandom), random_vpn());
          end
        end
      endcase
      if (round % 4 == 3) begin
        walker_hold = 1'b1;
        cycles(between(20, 120));
        walker_hold = 1'b0;
      end
    end
    stream_on[0] = 1'b0;
    stream_on[1] = 1'b0;
  endtask

  // ==========================================================================
  // Invalidation of every kind
  // ==========================================================================

  task automatic test_invalidate();
    page_ref_t stream_pages[$];
    page_ref_t kept[$];
    page_ref_t target;
    page_ref_t other;
    page_ref_t global_page;
    page_ref_t variant;
    longint    began;
    int        ticket;
    int        first_ticket;
    bit [35:0] base;
    bit [35:0] vpn;
    retire_pct = 80;

    // page probe while both ports stream one bank
    for (int i = 0; i < 16; i++) stream_pages.push_back(resident_page(2'(i % 4), 16'(i % 4 + 1), 0));
    warm(stream_pages);
    stream_pool[0]       = stream_pages;
    stream_pool[1]       = stream_pages;
    stream_expect_hit[0] = 1'b1;
    stream_expect_hit[1] = 1'b1;
    stream_on[0]         = 1'b1;
    stream_on[1]         = 1'b1;
    cycles(40);
    target = fresh_page(2'd0, 16'd1, 0);
    began  = cycle;
    invalidate(INV_PAGE, target.domain, target.asid, target.vpn);
    if (inv_done_at - inv_accepted_at > 64) begin
      model.fail($sformatf("page probe under same-bank traffic took %0d cycles", inv_done_at - inv_accepted_at));
    end
    if (inv_accepted_at - began > 64) model.fail("page invalidation not accepted within 64 cycles under traffic");
    cycles(40);
    stream_on[0] = 1'b0;
    stream_on[1] = 1'b0;
    drain();

    // 4 KB page in the array, remapped
    target = resident_page(2'd1, 16'd3);
    other  = resident_page(2'd1, 16'd3);
    warm('{target, other});
    expect_hits('{target, other});
    remap(target);
    invalidate(INV_PAGE, target.domain, target.asid, target.vpn);
    expect_walks('{target});
    expect_hits('{other});

    // page filled in the buffer but not retired
    target    = fresh_page(2'd1, 16'd3);
    retire_on = 1'b0;
    wait_ticket(lookup(1'b0, target.domain, target.asid, target.vpn));
    expect_hits('{target});
    remap(target);
    invalidate(INV_PAGE, target.domain, target.asid, target.vpn);
    expect_walks('{target});
    retire_on = 1'b1;
    cycles(100);
    void'(lookup(1'b1, target.domain, target.asid, target.vpn));
    drain();

    // a page invalidation poisons filled entries of its 1 GB region under any ASID
    retire_on = 1'b0;
    target    = fresh_page(2'd1, 16'd3);
    other     = fresh_page(2'd1, 16'd3);
    other.vpn[35:18] = target.vpn[35:18];
    while (model.table_h.size_of(2'd1, other.vpn) != 2'd0 || model.table_h.walk(2'd1, 16'd3, other.vpn).fault
           || other.vpn == target.vpn) begin
      other.vpn[17:0] = 18'($urandom);
    end
    variant      = target;
    variant.asid = 16'h5A5A;
    wait_ticket(lookup(1'b0, other.domain, other.asid, other.vpn));
    wait_ticket(lookup(1'b1, variant.domain, variant.asid, variant.vpn));
    expect_hits('{other, variant});
    invalidate(INV_PAGE, target.domain, target.asid, target.vpn);
    expect_walks('{other, variant});
    retire_on = 1'b1;
    cycles(100);
    drain();

    // walk in flight at the invalidation, then a new miss
    target = fresh_page(2'd2, 16'd4);
    walker_hold_vpn[target.vpn] = 1'b1;
    for (int round = 0; round < 2; round++) begin
      target = fresh_page(2'd2, 16'd4);
      walker_hold_vpn[target.vpn] = 1'b1;
      first_ticket = lookup(1'b0, target.domain, target.asid, target.vpn);
      cycles(30);
      remap(target);
      invalidate(INV_PAGE, target.domain, target.asid, target.vpn, 1'b0);
      if (round == 1) ticket = lookup(1'b1, target.domain, target.asid, target.vpn, 1'b0, 1'b1);
      cycles(40);
      if (!inv_running) model.fail("inv_done before the poisoned walk answered");
      walker_hold_vpn.delete(target.vpn);
      while (inv_running) @(negedge clk_core);
      wait_ticket(first_ticket);
      if (model.outcomes.exists(first_ticket) && model.outcomes[first_ticket].cycle > inv_done_at) begin
        model.fail("inv_done rose before the poisoned walk's response was sent");
      end
      if (round == 0) expect_walks('{target});
      else wait_ticket(ticket);
    end

    // two 4 KB entries of one 2 MB page, page invalidation of one of them
    do begin
      base = base_of(find_vpn(2'd1, 2'd1, 1'b0), 2'd1);
    end while (model.table_h.walk(2'd1, 16'd3, base).fault || !claim(2'd1, base | 36'd3) || !claim(2'd1, base | 36'd300));
    warm('{page(2'd1, 16'd3, base | 36'd3)});
    warm('{page(2'd1, 16'd3, base | 36'd300)});
    expect_hits('{page(2'd1, 16'd3, base | 36'd3), page(2'd1, 16'd3, base | 36'd300)});
    remap(page(2'd1, 16'd3, base));
    invalidate(INV_PAGE, 2'd1, 16'd3, base | 36'd3);
    expect_walks('{page(2'd1, 16'd3, base | 36'd3), page(2'd1, 16'd3, base | 36'd300)});

    // an ASID sweep leaves the large-page flag set
    do begin
      base = base_of(find_vpn(2'd1, 2'd1, 1'b0), 2'd1);
    end while (model.table_h.walk(2'd1, 16'd5, base).fault || !claim(2'd1, base | 36'd1));
    warm('{page(2'd1, 16'd5, base | 36'd1)});
    expect_hits('{page(2'd1, 16'd5, base | 36'd1)});
    invalidate(INV_ASID, 2'd1, 16'd7, random_vpn());
    expect_hits('{page(2'd1, 16'd5, base | 36'd1)});
    remap(page(2'd1, 16'd5, base));
    invalidate(INV_PAGE, 2'd1, 16'd5, base);
    expect_walks('{page(2'd1, 16'd5, base | 36'd1)});

    // page invalidation while a walk that returns a large page is in flight
    invalidate(INV_DOMAIN, 2'd1, 16'd0, random_vpn());
    clear_claims(2'd1);
    do begin
      base = base_of(find_vpn(2'd1, 2'd1, 1'b0), 2'd1);
    end while (model.table_h.walk(2'd1, 16'd5, base).fault);
    vpn = base | 36'd1;
    walker_hold_vpn[vpn] = 1'b1;
    first_ticket = lookup(1'b0, 2'd1, 16'd5, vpn);
    cycles(30);
    remap(page(2'd1, 16'd5, base));
    invalidate(INV_PAGE, 2'd1, 16'd5, base, 1'b0);
    cycles(60);
    if (!inv_running) model.fail("inv_done before the poisoned large-page walk answered");
    walker_hold_vpn.delete(vpn);
    while (inv_running) @(negedge clk_core);
    wait_ticket(first_ticket);
    if (model.outcomes.exists(first_ticket) && model.outcomes[first_ticket].cycle > inv_done_at) begin
      model.fail("inv_done rose before the poisoned large-page walk's response was sent");
    end
    expect_walks('{page(2'd1, 16'd5, vpn), page(2'd1, 16'd5, base)});
    cycles(60);
    void'(lookup(1'b0, 2'd1, 16'd5, vpn));
    void'(lookup(1'b1, 2'd1, 16'd5, base | 36'd77));
    drain();

    // ASID invalidation spares other ASIDs and global pages
    target = resident_page(2'd2, 16'd1);
    other  = resident_page(2'd2, 16'd2);
    do begin
      vpn = find_vpn(2'd2, 2'd0, 1'b1);
    end while (model.table_h.walk(2'd2, 16'd1, vpn).fault || !claim(2'd2, vpn));
    global_page = page(2'd2, 16'd1, vpn);
    warm('{target, other, global_page});
    expect_hits('{target, other, global_page, page(2'd2, 16'd9, vpn)});
    remap(target);
    invalidate(INV_ASID, 2'd2, 16'd1, random_vpn());
    expect_walks('{target});
    expect_hits('{other, global_page});

    // page invalidation under another ASID clears a global page
    remap(global_page);
    invalidate(INV_PAGE, 2'd2, 16'd9, global_page.vpn);
    expect_walks('{global_page});

    // domain invalidation spares other domains
    kept.delete();
    target = resident_page(2'd0, 16'd1);
    other  = resident_page(2'd3, 16'd1);
    warm('{target, other});
    expect_hits('{target, other});
    invalidate(INV_DOMAIN, 2'd0, 16'd0, random_vpn());
    expect_walks('{target});
    expect_hits('{other});

    // 1 GB page cached twice, page invalidation of a third VPN in it
    do begin
      base = base_of(find_vpn(2'd3, 2'd2, 1'b0), 2'd2);
    end while (model.table_h.walk(2'd3, 16'd2, base).fault || !claim(2'd3, base | 36'h123) || !claim(2'd3, base | 36'h2F00F));
    warm('{page(2'd3, 16'd2, base | 36'h123)});
    warm('{page(2'd3, 16'd2, base | 36'h2F00F)});
    expect_hits('{page(2'd3, 16'd2, base | 36'h123), page(2'd3, 16'd2, base | 36'h2F00F)});
    remap(page(2'd3, 16'd2, base));
    invalidate(INV_PAGE, 2'd3, 16'd2, base | 36'h3_0000);
    expect_walks('{page(2'd3, 16'd2, base | 36'h123), page(2'd3, 16'd2, base | 36'h2F00F)});

    // everything
    target = resident_page(2'd3, 16'd6);
    warm('{target});
    expect_hits('{target, other});
    invalidate(INV_ALL, 2'($urandom), 16'($urandom), random_vpn());
    expect_walks('{target, other});

    // invalidations back to back under random traffic
    stream_pool[0]       = stream_pages;
    stream_pool[1]       = stream_pages;
    stream_expect_hit[0] = 1'b0;
    stream_expect_hit[1] = 1'b0;
    stream_fresh_pct[0]  = 20;
    stream_fresh_pct[1]  = 20;
    stream_pct[0]        = 70;
    stream_pct[1]        = 70;
    stream_on[0]         = 1'b1;
    stream_on[1]         = 1'b1;
    for (int i = 0; i < 12; i++) begin
      target = stream_pages[$urandom % stream_pages.size()];
      remap(target);
      invalidate(2'($urandom % 3), target.domain, target.asid, target.vpn);
    end
    stream_on[0] = 1'b0;
    stream_on[1] = 1'b0;
    settle();

    // 4 KB pages only from here, so page invalidations of domain 1 probe
    invalidate(INV_DOMAIN, 2'd1, 16'd0, random_vpn());
    clear_claims(2'd1);
    invalidate_filled();
    invalidate_secondary();
    invalidate_probe_answer();
    invalidate_resident_hits();
    invalidate_install();

    restart();
    test_poison_timing();
  endtask

  // ==========================================================================
  // Responses around inv_done
  // ==========================================================================

  function automatic longint answered_at(page_ref_t target);
    bit [63:0] wanted;
    wanted = request_key(target.domain, target.asid, target.vpn);
    if (!model.history.exists(wanted) || model.history[wanted].size() == 0) return -1;
    return model.history[wanted][$].answered;
  endfunction

  task automatic wait_walk(bit [35:0] vpn);
    bit found;
    found = 1'b0;
    for (int waited = 0; waited < 200 && !found; waited++) begin
      foreach (walker_q[i]) begin
        if (walker_q[i].vpn == vpn) found = 1'b1;
      end
      if (!found) @(negedge clk_core);
    end
    if (!found) model.fail($sformatf("no walk of %h issued", vpn));
  endtask

  // A page that is not resident, with its translation before a remap
  task automatic remapped_page(bit [1:0] domain, bit [15:0] asid, output page_ref_t target, output xlate_t old);
    target = fresh_page(domain, asid);
    old    = model.table_h.walk(target.domain, target.asid, target.vpn);
    remap(target);
    if (model.table_h.walk(target.domain, target.asid, target.vpn).ppn == old.ppn) begin
      model.fail($sformatf("remap of %h kept its PPN", target.vpn));
    end
  endtask

  task automatic expect_sent_by_done(int ticket, string what);
    wait_ticket(ticket);
    if (model.outcomes.exists(ticket) && model.outcomes[ticket].cycle > inv_done_at) begin
      model.fail($sformatf("%s response in cycle %0d, after inv_done in cycle %0d", what,
                           model.outcomes[ticket].cycle, inv_done_at));
    end
  endtask

  // Lookups of target after inv_done, and no response after it with the old PPN
  task automatic expect_no_old_page(page_ref_t target, xlate_t old, int tickets[$]);
    tickets.push_back(lookup(1'b0, target.domain, target.asid, target.vpn));
    tickets.push_back(lookup(1'b1, target.domain, target.asid, target.vpn));
    foreach (tickets[i]) begin
      wait_ticket(tickets[i]);
      if (model.outcomes.exists(tickets[i]) && model.outcomes[tickets[i]].cycle > inv_done_at
          && !model.outcomes[tickets[i]].answer.fault && model.outcomes[tickets[i]].answer.ppn == old.ppn) begin
        model.fail($sformatf("response in cycle %0d carries the old PPN %h of %h, inv_done in cycle %0d",
                             model.outcomes[tickets[i]].cycle, old.ppn, target.vpn, inv_done_at));
      end
    end
  endtask

  // Page invalidation pushed here is accepted two cycles later
  task automatic invalidate_at(page_ref_t target, longint wanted);
    invalidate(INV_PAGE, target.domain, target.asid, target.vpn, 1'b0);
    if (inv_accepted_at != wanted) begin
      model.fail($sformatf("invalidation accepted in cycle %0d, planned for %0d", inv_accepted_at, wanted));
    end
    while (inv_running) @(negedge clk_core);
  endtask

  // Six lookups of one page on the instruction port share one walk, and a
  // stream of hits on that port holds their answers back, so that most of
  // them still wait when a page invalidation is accepted 1 to 8 cycles after
  // the walker answer. The page is remapped after the walk left, so the
  // answers carry the translation that the invalidation covers.
  task automatic invalidate_filled();
    page_ref_t busy[$];
    page_ref_t target;
    xlate_t    old;
    int        tickets[$];
    int        waiting;
    int        saved_ready;
    longint    answer;
    localparam int SHARED = 6;

    saved_ready      = walker_ready_pct;
    walker_ready_pct = 100;
    for (int i = 0; i < 8; i++) busy.push_back(resident_page(2'd2, 16'd6));
    warm(busy);
    stream_pool[0]       = busy;
    stream_expect_hit[0] = 1'b1;
    stream_fresh_pct[0]  = 0;
    stream_pct[0]        = 100;

    for (int offset = 1; offset <= 8; offset++) begin
      settle();
      target = fresh_page(2'd1, 16'd3);
      old    = model.table_h.walk(target.domain, target.asid, target.vpn);
      walker_hold_vpn[target.vpn] = 1'b1;
      tickets.delete();
      for (int i = 0; i < SHARED; i++) tickets.push_back(lookup(1'b0, target.domain, target.asid, target.vpn));
      wait_walk(target.vpn);
      while (directed[0].size() != 0 || presented[0].valid) @(negedge clk_core);
      cycles(8);
      if (walk_count(target.vpn) != 1) begin
        model.fail($sformatf("%0d lookups of %h in a row walked %0d times", SHARED, target.vpn, walk_count(target.vpn)));
      end

      stream_on[0] = 1'b1;
      cycles(3);
      answer = cycle + 2;
      walker_release_at[target.vpn] = answer;
      walker_hold_vpn.delete(target.vpn);
      remap(target);
      cycles(offset);
      invalidate_at(target, cycle + 2);
      stream_on[0] = 1'b0;

      waiting = 0;
      foreach (tickets[i]) begin
        expect_sent_by_done(tickets[i], $sformatf("filled entry %0d (invalidation %0d cycles after the answer)", i, offset));
        if (model.outcomes.exists(tickets[i]) && model.outcomes[tickets[i]].cycle > inv_accepted_at) waiting++;
      end
      if (waiting == 0) begin
        model.fail($sformatf("no filled entry still waited to answer at the invalidation %0d cycles after the walker answer", offset));
      end
      if (answered_at(target) != answer) begin
        model.fail($sformatf("walk of %h answered in cycle %0d, planned for %0d", target.vpn, answered_at(target), answer));
      end
      expect_no_old_page(target, old, tickets);
    end
    walker_ready_pct = saved_ready;
  endtask

  // Secondary of a squashed primary, walker answer 0 to 16 cycles after acceptance
  task automatic invalidate_secondary();
    page_ref_t target;
    xlate_t    old;
    request_t  request;
    bit [8:0]  older;
    bit [8:0]  younger;
    int        primary;
    int        secondary;
    longint    answer;

    for (int offset = 0; offset <= 16; offset++) begin
      settle();
      remapped_page(2'd1, 16'd3, target, old);
      walker_hold_vpn[target.vpn] = 1'b1;
      older   = allocate_tag(1'b1);
      younger = allocate_tag(1'b1);
      request           = '{default: 0};
      request.fixed_rob = 1'b1;
      request.vpn       = target.vpn;
      request.asid      = target.asid;
      request.domain    = target.domain;
      next_ticket++;
      primary           = next_ticket;
      request.ticket    = primary;
      request.rob       = younger;
      directed[0].push_back(request);
      wait_walk(target.vpn);

      next_ticket++;
      secondary      = next_ticket;
      request.ticket = secondary;
      request.rob    = older;
      directed[1].push_back(request);
      while (directed[1].size() != 0 || presented[1].valid) @(negedge clk_core);
      cycles(8);
      squash_forced_tag = younger;
      squash_forced     = 1'b1;
      cycles(4);

      answer = cycle + 2 + offset;
      walker_release_at[target.vpn] = answer;
      walker_hold_vpn.delete(target.vpn);
      invalidate_at(target, cycle + 2);
      if (model.outcomes.exists(primary)) model.fail("squashed primary answered");
      expect_sent_by_done(secondary, $sformatf("secondary (walker answer %0d cycles after acceptance)", offset));
      if (answered_at(target) != answer) begin
        model.fail($sformatf("walk of %h answered in cycle %0d, planned for %0d", target.vpn, answered_at(target), answer));
      end
      expect_no_old_page(target, old, '{secondary});
    end
  endtask

  // Poisoned walk answered 0 to 16 cycles after acceptance, across the probe's write
  task automatic invalidate_probe_answer();
    page_ref_t target;
    xlate_t    old;
    int        ticket;
    int        saved_ready;
    longint    answer;

    saved_ready      = walker_ready_pct;
    walker_ready_pct = 100;
    for (int offset = 0; offset <= 16; offset++) begin
      settle();
      remapped_page(2'd1, 16'd3, target, old);
      walker_hold_vpn[target.vpn] = 1'b1;
      ticket = lookup(1'b0, target.domain, target.asid, target.vpn);
      wait_walk(target.vpn);
      answer = cycle + 2 + offset;
      walker_release_at[target.vpn] = answer;
      walker_hold_vpn.delete(target.vpn);
      invalidate_at(target, cycle + 2);
      expect_sent_by_done(ticket, $sformatf("poisoned walk (answer %0d cycles after acceptance)", offset));
      if (answered_at(target) != answer) begin
        model.fail($sformatf("walk of %h answered in cycle %0d, planned for %0d", target.vpn, answered_at(target), answer));
      end
      expect_no_old_page(target, old, '{ticket});
    end
    walker_ready_pct = saved_ready;
  endtask

  // Resident page looked up every cycle across its page invalidation. Lookups
  // after inv_done can hit the entry that a new walk filled, so only the old
  // PPN marks a hit on the cleared entry.
  task automatic invalidate_resident_hits();
    page_ref_t target;
    xlate_t    old;
    int        tickets[$];
    bit        running;

    for (int phase = 0; phase < 8; phase++) begin
      settle();
      target = fresh_page(2'd1, 16'd3);
      warm('{target});
      expect_hits('{target});
      old = model.table_h.walk(target.domain, target.asid, target.vpn);
      remap(target);
      tickets.delete();
      running = 1'b1;
      fork
        begin
          while (running) begin
            if (directed[0].size() == 0) tickets.push_back(lookup(1'b0, target.domain, target.asid, target.vpn));
            @(negedge clk_core);
          end
        end
        begin
          cycles(12 + phase);
          invalidate(INV_PAGE, target.domain, target.asid, target.vpn);
          cycles(24);
          running = 1'b0;
        end
      join
      foreach (tickets[i]) begin
        wait_ticket(tickets[i]);
        if (model.outcomes.exists(tickets[i]) && model.outcomes[tickets[i]].cycle > inv_done_at
            && !model.outcomes[tickets[i]].walked && model.outcomes[tickets[i]].answer.ppn == old.ppn) begin
          model.fail($sformatf("hit response for %h with the old PPN in cycle %0d, after inv_done in cycle %0d",
                               target.vpn, model.outcomes[tickets[i]].cycle, inv_done_at));
        end
      end
      expect_no_old_page(target, old, tickets);
      clear_claims(2'd1);
    end
  endtask

  // A filled and answered entry retired in cycle r, with a page invalidation
  // accepted in cycle r + k, from before the retire to after the install's
  // write. The page is remapped before the invalidation. A second sequence
  // looks the page up in every cycle around its install instead, which must
  // never miss.
  task automatic invalidate_install();
    page_ref_t target;
    xlate_t    old;
    int        tickets[$];
    int        installs_before;
    int        installs_after;
    int        walks_before;
    int        saved_retire;
    int        saved_skip;
    int        retire_step;
    int        invalidate_step;
    bit        installed_seen[2];
    bit        running;
    longint    pushed_at;

    saved_retire = retire_pct;
    saved_skip   = skip_pct;
    retire_pct   = 100;
    skip_pct     = 0;
    installed_seen = '{1'b0, 1'b0};
    for (int k = -4; k <= 12; k++) begin
      settle();
      wait_installs();
      target    = fresh_page(2'd1, 16'd3);
      old       = model.table_h.walk(target.domain, target.asid, target.vpn);
      retire_on = 1'b0;
      wait_ticket(lookup(1'b0, target.domain, target.asid, target.vpn));
      cycles(6);
      remap(target);
      read_counter(12'h054, installs_before);

      retire_step     = k >= 0 ? 0 : -k;
      invalidate_step = k >= 0 ? k : 0;
      for (int step = 0; step <= retire_step || step <= invalidate_step; step++) begin
        if (step == retire_step) retire_on = 1'b1;
        if (step == invalidate_step) begin
          inv_q.push_back('{kind: INV_PAGE, domain: target.domain, asid: target.asid, vpn: target.vpn});
          pushed_at = cycle;
        end
        @(negedge clk_core);
        if (step == retire_step && !rob_retire_valid) model.fail("planned retire not driven");
      end
      while (inv_q.size() != 0 || inv_presenting) @(negedge clk_core);
      if (inv_accepted_at != pushed_at + 2) begin
        model.fail($sformatf("invalidation accepted in cycle %0d, planned for %0d", inv_accepted_at, pushed_at + 2));
      end
      while (inv_running) @(negedge clk_core);
      read_counter(12'h054, installs_after);
      installed_seen[installs_after != installs_before] = 1'b1;
      expect_walks('{target});
      expect_no_old_page(target, old, '{});
    end
    if (!installed_seen[0] || !installed_seen[1]) begin
      model.fail("the invalidations did not meet the install both before and after its write");
    end

    // lookups in every cycle across the install
    for (int phase = 0; phase < 4; phase++) begin
      settle();
      target    = fresh_page(2'd1, 16'd3);
      retire_on = 1'b0;
      wait_ticket(lookup(1'b0, target.domain, target.asid, target.vpn));
      cycles(6);
      read_counter(12'h054, installs_before);
      walks_before = walk_count(target.vpn);
      tickets.delete();
      running = 1'b1;
      fork
        begin
          while (running) begin
            if (directed[0].size() == 0) tickets.push_back(lookup(1'b0, target.domain, target.asid, target.vpn));
            @(negedge clk_core);
          end
        end
        begin
          cycles(2 * phase);
          retire_on = 1'b1;
          cycles(40);
          running = 1'b0;
        end
      join
      foreach (tickets[i]) wait_ticket(tickets[i]);
      read_counter(12'h054, installs_after);
      if (installs_after != installs_before + 1) begin
        model.fail($sformatf("INSTALLS rose by %0d while %h was looked up around its install", installs_after - installs_before,
                             target.vpn));
      end
      if (walk_count(target.vpn) != walks_before) begin
        model.fail($sformatf("lookups of %h around its install walked %0d more times", target.vpn, walk_count(target.vpn) - walks_before));
      end
    end
    retire_pct = saved_retire;
    skip_pct   = saved_skip;
  endtask

  // ==========================================================================
  // Rekey, sweeps and way masks
  // ==========================================================================

  task automatic test_rekey();
    page_ref_t pages[4][$];
    page_ref_t all_pages[$];
    page_ref_t moved;
    page_ref_t first;
    page_ref_t second;
    bit [1:0]  resp;
    bit [31:0] value;
    longint    answered;
    longint    joined;
    longint    done_at;
    int        last_winner;
    retire_pct = 80;

    for (int d = 0; d < 4; d++) begin
      for (int i = 0; i < 6; i++) begin
        pages[d].push_back(resident_page(2'(d), 16'(d + 1)));
        all_pages.push_back(pages[d][$]);
      end
    end
    warm(all_pages);
    expect_hits(all_pages);

    // rekey of domain 1 under traffic, refusals while it sweeps, domain 2 joins
    stream_pool[0]       = {pages[0], pages[3]};
    stream_pool[1]       = {pages[0], pages[3]};
    stream_expect_hit[0] = 1'b1;
    stream_expect_hit[1] = 1'b1;
    stream_pct[0]        = 60;
    stream_pct[1]        = 60;
    stream_on[0]        = 1'b1;
    stream_on[1]        = 1'b1;
    rekey(1, 64'hDEAD_BEEF_0123_4567, resp, answered);
    if (resp != RESP_OKAY) model.fail("rekey of domain 1 refused");
    for (int i = 0; i < 4; i++) begin
      moved = fresh_page(2'd1, 16'd2);
      void'(lookup(1'(i % 2), moved.domain, moved.asid, moved.vpn, 1'b0, 1'b1));
    end
    expect_write(12'h004, 32'h2, RESP_SLVERR);
    expect_write(12'h008, WAYMASK_RESET, RESP_SLVERR);
    read_register(12'h00C, value);
    read_register(12'h004, value);
    cycles(100);
    rekey(2, 64'h0F1E_2D3C_4B5A_6978, resp, joined);
    if (resp != RESP_OKAY) model.fail("rekey of domain 2 during another sweep refused");
    wait_status_clear(32'h4, done_at);
    if (done_at - answered > SWEEP_BOUND) model.fail($sformatf("domain 1 sweep took %0d cycles", done_at - answered));
    wait_status_clear(32'h8, done_at);
    if (done_at - joined > SWEEP_BOUND) model.fail($sformatf("domain 2 sweep took %0d cycles", done_at - joined));
    stream_on[0]         = 1'b0;
    stream_on[1]         = 1'b0;
    stream_expect_hit[0] = 1'b0;
    stream_expect_hit[1] = 1'b0;
    drain();
    wait_sweeps();
    expect_hits({pages[0], pages[3]});

    // the old entries of the rekeyed domains are gone, and new ones place under the new key
    expect_walks({pages[1], pages[2]});
    clear_claims(2'd1);
    pages[1].delete();
    for (int i = 0; i < 12; i++) pages[1].push_back(resident_page(2'd1, 16'd2));
    warm(pages[1]);
    expect_hits(pages[1]);

    // bank rule under the new key
    last_winner = -1;
    for (int i = 0; i < 12; i++) begin
      first  = pages[1][i];
      second = page(2'd1, 16'd2, find_vpn(2'd1, 2'd0, 1'b0, i % 2 == 0 ? bank_of(first.vpn, model.key[1])
                                                                          : !bank_of(first.vpn, model.key[1])));
      bank_pair(first, second, last_winner);
    end

    // page probe of the set hashed under the new key
    for (int i = 0; i < 4; i++) begin
      remap(pages[1][i]);
      invalidate(INV_PAGE, pages[1][i].domain, pages[1][i].asid, pages[1][i].vpn);
      expect_walks('{pages[1][i]});
      expect_hits('{pages[1][i + 4]});
    end

    // masks: refusals
    expect_write(12'h008, 32'hC030_0C07, RESP_SLVERR);
    expect_write(12'h008, 32'hC030_0F03, RESP_SLVERR);
    expect_write(12'h008, 32'h0000_0C03, RESP_OKAY, 4'b0011);
    read_register(12'h008, value);

    // a domain that gives up a way loses the entry in it
    first  = resident_page(2'd0, 16'd1);
    second = same_set_page(first);
    invalidate(INV_DOMAIN, 2'd0, 16'd0, random_vpn());
    warm('{first});
    warm('{second});
    expect_hits('{first, second});
    stream_pool[0]       = pages[3];
    stream_pool[1]       = pages[3];
    stream_expect_hit[0] = 1'b1;
    stream_expect_hit[1] = 1'b1;
    stream_on[0]         = 1'b1;
    stream_on[1]         = 1'b1;
    expect_write(12'h008, 32'hC030_0C01, RESP_OKAY);
    expect_write(12'h008, 32'hC030_0C03, RESP_SLVERR);
    wait_sweeps();
    stream_on[0]         = 1'b0;
    stream_on[1]         = 1'b0;
    stream_expect_hit[0] = 1'b0;
    stream_expect_hit[1] = 1'b0;
    drain();
    expect_hits('{first});
    expect_walks('{second});
    expect_write(12'h008, 32'hC030_0C03, RESP_OKAY);

    // ways moved between domains, then a rekey of the old owner
    expect_write(12'h008, 32'h0000_0C03, RESP_OKAY);
    wait_sweeps();
    expect_write(12'h008, 32'h0000_1C13, RESP_SLVERR);
    expect_write(12'h008, 32'h0000_F003, RESP_OKAY);
    wait_sweeps();
    expect_write(12'h008, 32'h0000_F00F, RESP_OKAY);
    expect_write(12'h008, 32'h0000_F003, RESP_OKAY);
    wait_sweeps();
    expect_write(12'h008, 32'h0000_FC03, RESP_OKAY);
    invalidate(INV_DOMAIN, 2'd1, 16'd0, random_vpn());
    clear_claims(2'd1);
    moved = resident_page(2'd1, 16'd2);
    warm('{moved});
    expect_hits('{moved});
    rekey(0, 64'h1357_9BDF_2468_ACE0, resp, answered);
    if (resp != RESP_OKAY) model.fail("rekey of domain 0 refused");
    for (int i = 0; i < 20; i++) begin
      expect_hits('{moved});
      cycles(between(5, 25));
    end
    wait_sweeps();
    expect_hits('{moved});

    // back to the reset masks
    expect_write(12'h008, 32'h0000_0003, RESP_OKAY);
    wait_sweeps();
    expect_write(12'h008, WAYMASK_RESET, RESP_OKAY);
    read_register(12'h008, value);
    read_register(12'h00C, value);

    rekey_sibling_merge();

    restart();
    test_rekey_invalidate();
    restart();
    test_mask_handover();
  endtask

  // REKEY write pushed in the cycle before a rising clk_axi edge, with the
  // AXI master's waits off, so that its rekey edge keeps one distance from
  // the push
  task automatic push_rekey(int domain, output int target, output longint pushed);
    while (clk_axi !== 1'b0) @(negedge clk_core);
    axi_q.push_back('{write: 1'b1, address: 12'h004, data: 32'(1 << domain), strobe: 4'hF});
    axi_issued++;
    target = axi_issued;
    pushed = cycle;
  endtask

  // Waits until INSTALLS stays the same over 100 cycles
  task automatic wait_installs();
    int earlier;
    int later;
    read_counter(12'h054, later);
    do begin
      earlier = later;
      cycles(100);
      read_counter(12'h054, later);
    end while (later != earlier);
  endtask

  task automatic finish_rekey(int target);
    while (axi_completed < target) @(negedge clk_core);
    if (axi_last_resp != RESP_OKAY) model.fail($sformatf("REKEY write ended with %0d", axi_last_resp));
  endtask

  // Misses of one request on both ports in one L3 cycle. Equal requests share
  // a bank under one key, so the pair needs a rekey between them: one port's
  // request transfers in the cycle of the rekey edge under the old key and
  // loses arbitration once, and the other port's transfers in the next cycle
  // under the new key, in the other bank. With the data port's request stale
  // it merges onto the instruction port's walk, and with the instruction
  // port's request stale the data port's miss walks by itself. The edge is
  // first found from the ready pattern, then each pair is placed on it, and
  // the ready pattern shows whether it was.
  task automatic rekey_sibling_merge();
    localparam bit [1:0] DOMAIN = 2'd1;
    localparam bit [1:0] OTHER  = 2'd3;
    page_ref_t streamed[$];
    page_ref_t others[2][$];
    page_ref_t target;
    page_ref_t blocker;
    bit [63:0] new_key;
    bit        old_bank;
    bit        stale_port;
    bit        reached;
    int        target_axi;
    int        tickets[$];
    int        walks_before;
    int        offsets[3];
    longint    pushed;
    longint    edge_cycle;
    longint    distance;
    longint    first_low;

    settle();
    wait_sweeps();
    axi_eager = 1'b1;
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 4; i++) others[b].push_back(resident_page(OTHER, 16'd1, b));
      warm(others[b]);
    end

    // edge search: before the edge the two ports use different banks, after it one
    new_key = {$urandom, $urandom};
    while (streamed.size() < 24) begin
      target = fresh_page(DOMAIN, 16'd2);
      if (bank_of(target.vpn, model.key[DOMAIN]) == 1'b1 && bank_of(target.vpn, new_key) == 1'b0) streamed.push_back(target);
    end
    expect_write(12'h010 + 12'(8 * DOMAIN), new_key[31:0], RESP_OKAY);
    expect_write(12'h014 + 12'(8 * DOMAIN), new_key[63:32], RESP_OKAY);
    walker_hold = 1'b1;
    push_rekey(DOMAIN, target_axi, pushed);
    foreach (streamed[i]) begin
      void'(lookup(1'b0, streamed[i].domain, streamed[i].asid, streamed[i].vpn));
      void'(lookup(1'b1, others[0][i % 4].domain, others[0][i % 4].asid, others[0][i % 4].vpn));
    end
    first_low = -1;
    for (int waited = 0; waited < 30 && first_low < 0; waited++) begin
      @(negedge clk_core);
      if (ilk_req_valid && dlk_req_valid && !(ilk_req_ready && dlk_req_ready)) first_low = cycle + 1;
    end
    finish_rekey(target_axi);
    walker_hold = 1'b0;
    if (first_low < 0) begin
      model.fail("rekey edge not seen in the ready pattern");
      axi_eager = 1'b0;
      return;
    end
    edge_cycle = first_low - 2;
    distance   = edge_cycle - pushed;
    settle();
    wait_sweeps();

    // each pair on the edge, trying the neighbouring cycles if it is missed
    offsets = '{0, -1, 1};
    for (int order = 0; order < 2; order++) begin
      stale_port = order == 0;
      reached    = 1'b0;
      for (int attempt = 0; attempt < 3 && !reached; attempt++) begin
        target = fresh_page(DOMAIN, 16'd2);
        old_bank = bank_of(target.vpn, model.key[DOMAIN]);
        do begin
          new_key = {$urandom, $urandom};
        end while (bank_of(target.vpn, new_key) == old_bank);
        expect_write(12'h010 + 12'(8 * DOMAIN), new_key[31:0], RESP_OKAY);
        expect_write(12'h014 + 12'(8 * DOMAIN), new_key[63:32], RESP_OKAY);

        // Installs that waited for the sweep would take bank slots and drop ready
        wait_installs();

        // the stale port wins one conflict, so that it loses the next
        for (int round = 0; round < 3; round++) begin
          tickets.delete();
          tickets.push_back(lookup(1'b0, others[1][0].domain, others[1][0].asid, others[1][0].vpn));
          tickets.push_back(lookup(1'b1, others[1][1].domain, others[1][1].asid, others[1][1].vpn));
          cycles(2);
          if (port_ready(stale_port) && !port_ready(!stale_port)) break;
          foreach (tickets[i]) wait_ticket(tickets[i]);
        end
        foreach (tickets[i]) wait_ticket(tickets[i]);
        cycles(4);

        walker_hold  = 1'b1;
        walks_before = walk_count(target.vpn);
        blocker      = others[old_bank][2];
        push_rekey(DOMAIN, target_axi, pushed);
        edge_cycle = pushed + distance + offsets[attempt];
        if (edge_cycle - 2 < cycle) model.fail($sformatf("rekey edge %0d cycles after the push leaves no time to place the pair", distance));
        while (cycle < edge_cycle - 2) @(negedge clk_core);
        tickets.delete();
        tickets.push_back(lookup(!stale_port, blocker.domain, blocker.asid, blocker.vpn));
        tickets.push_back(lookup(stale_port, target.domain, target.asid, target.vpn));
        tickets.push_back(lookup(!stale_port, target.domain, target.asid, target.vpn));

        // both transfer in the edge cycle, the stale port is held, the other
        // port's request of the next cycle meets no conflict
        @(negedge clk_core);
        reached = ilk_req_valid && ilk_req_ready && dlk_req_valid && dlk_req_ready;
        @(negedge clk_core);
        reached = reached && port_valid(!stale_port) && port_ready(!stale_port) && !port_ready(stale_port);
        @(negedge clk_core);
        reached = reached && port_ready(!stale_port);
        cycles(20);
        walker_hold = 1'b0;
        finish_rekey(target_axi);
        foreach (tickets[i]) wait_ticket(tickets[i]);
        if (reached && walk_count(target.vpn) - walks_before != (stale_port ? 1 : 2)) begin
          model.fail($sformatf("misses of %h on both ports in one cycle, %s port stale, walked %0d times", target.vpn,
                               stale_port ? "data" : "instruction", walk_count(target.vpn) - walks_before));
        end
        settle();
        wait_sweeps();
      end
      if (!reached) begin
        model.fail($sformatf("the pair of misses around the rekey edge with the %s port stale was not placed",
                             stale_port ? "data" : "instruction"));
      end
    end
    axi_eager = 1'b0;
  endtask

  // ==========================================================================
  // Review cases: merges, squashes, hit latency and bank arbitration
  // ==========================================================================

  task automatic test_review();
    model.table_h.fault_share = 4;
    retire_pct = 80;
    review_latency();
    review_merges();
    review_squashes();
    review_younger_squash();
    review_stale_epoch();
  endtask

  // Retires skipped tags up to 511 and then holds retirement, so that every
  // new tag lies at or below the last retired one
  task automatic rob_to_wrap();
    retire_on = 1'b1;
    while (next_tag != 9'd0) void'(allocate_tag(1'b0));
    while (rob_retired != 9'd511) @(negedge clk_core);
    retire_on = 1'b0;
  endtask

  // Squashes of a younger tag in every cycle around a fill answer, with the
  // tags in order and with every tag past the wrap of the last retired one.
  // The answer of the older lookup still leaves within its bound.
  task automatic review_younger_squash();
    page_ref_t target;
    int        ticket;
    int        saved_ready;
    bit [8:0]  younger;
    longint    answer_at;

    settle();
    saved_ready      = walker_ready_pct;
    walker_ready_pct = 100;
    for (int wrapped = 0; wrapped < 2; wrapped++) begin
      if (wrapped == 1) rob_to_wrap();
      for (int port = 0; port < 2; port++) begin
        target = fresh_page(2'd3, 16'd6);
        walker_hold_vpn[target.vpn] = 1'b1;
        ticket = lookup(1'(port), target.domain, target.asid, target.vpn);
        wait_walk(target.vpn);
        younger   = allocate_tag(1'b0);
        answer_at = cycle + 4;
        walker_release_at[target.vpn] = answer_at;
        walker_hold_vpn.delete(target.vpn);
        for (int i = 0; i < 40; i++) begin
          squash_forced_tag = younger;
          squash_forced     = 1'b1;
          cycles(1);
        end
        wait_ticket(ticket);
        if (model.outcomes.exists(ticket) && model.outcomes[ticket].cycle - answer_at > ANSWER_SPACING) begin
          model.fail($sformatf("port %0d fill answer left %0d cycles after its walk answer under younger squashes%s",
                               port, model.outcomes[ticket].cycle - answer_at, wrapped ? ", tags wrapped" : ""));
        end
      end
      retire_on = 1'b1;
    end
    walker_ready_pct = saved_ready;
  endtask

  task automatic review_merges();
    page_ref_t target;
    int        tickets[$];
    int        walks_before;
    int        first_ticket;
    int        ticket;

    // back-to-back misses to one page on one port, then on both ports in one cycle
    for (int round = 0; round < 6; round++) begin
      target = fresh_page(2'(round % 4), 16'd1);
      walks_before = walk_count(target.vpn);
      if (round % 2 == 0) begin
        tickets.push_back(lookup(1'b0, target.domain, target.asid, target.vpn));
        tickets.push_back(lookup(1'b0, target.domain, target.asid, target.vpn));
      end else begin
        tickets.push_back(lookup(1'b0, target.domain, target.asid, target.vpn));
        tickets.push_back(lookup(1'b1, target.domain, target.asid, target.vpn));
      end
      foreach (tickets[i]) wait_ticket(tickets[i]);
      tickets.delete();
      if (walk_count(target.vpn) - walks_before != 1) begin
        model.fail($sformatf("misses to %h in consecutive cycles walked %0d times", target.vpn, walk_count(target.vpn) - walks_before));
      end
      drain();
    end

    // a miss in each cycle around its primary's walk answer
    for (int offset = 1; offset <= 8; offset++) begin
      target = fresh_page(2'd2, 16'd7);
      walks_before = walk_count(target.vpn);
      walker_hold_vpn[target.vpn] = 1'b1;
      first_ticket = lookup(1'b0, target.domain, target.asid, target.vpn);
      while (walk_count(target.vpn) == walks_before) @(negedge clk_core);
      cycles(4);
      ticket = lookup(1'b1, target.domain, target.asid, target.vpn);
      walker_hold_vpn.delete(target.vpn);
      walker_release_at[target.vpn] = cycle + 1 + offset;
      wait_ticket(first_ticket);
      wait_ticket(ticket);
      if (walk_count(target.vpn) - walks_before != 1) begin
        model.fail($sformatf("miss %0d cycles before its primary's answer walked again", offset));
      end
      drain();
    end

  endtask

  task automatic review_squashes();
    page_ref_t target;
    page_ref_t other;
    int        ticket;

    // squash in each cycle of a lookup's life, the tag reissued to another page
    target = resident_page(2'd1, 16'd2);
    other  = resident_page(2'd1, 16'd2);
    warm('{target, other});
    for (int round = 0; round < 16; round++) begin
      page_ref_t squashed_page;
      int        delay;
      bit [8:0]  tag;
      delay         = round % 8;
      squashed_page = round < 8 ? target : fresh_page(2'd1, 16'd2);
      drain();
      cycles(3);
      ticket = lookup(1'b0, squashed_page.domain, squashed_page.asid, squashed_page.vpn);
      while (!(presented[0].valid && presented[0].ticket == ticket)) @(negedge clk_core);
      tag = presented[0].rob;
      while (presented[0].valid) @(negedge clk_core);
      cycles(delay);
      squash_forced_tag = tag;
      squash_forced     = 1'b1;
      cycles(2);
      ticket = lookup(1'b0, other.domain, other.asid, other.vpn);
      wait_ticket(ticket);
      cycles(40);
    end
  endtask

  // Misses of one page across a rekey of its domain. Every walk of the page
  // stays held unless let go here, so a lookup after the rekey has no answer
  // until the held walks return.
  task automatic review_stale_epoch();
    page_ref_t target;
    int        early_tickets[$];
    int        late_tickets[$];
    bit [5:0]  held[$];
    int        saved_ready;
    bit        written;

    settle();
    saved_ready      = walker_ready_pct;
    walker_ready_pct = 100;
    target           = fresh_page(2'd1, 16'd4);
    walker_hold_vpn[target.vpn] = 1'b1;
    expect_write(12'h018, 32'h2468_ACE1, RESP_OKAY);
    expect_write(12'h01C, 32'h1357_9BDF, RESP_OKAY);

    // back-to-back lookups on port 0 across the REKEY write
    written = 1'b0;
    fork
      begin
        expect_write(12'h004, 32'h2, RESP_OKAY);
        written = 1'b1;
      end
      begin
        while (!written && early_tickets.size() < 24) begin
          if (directed[0].size() == 0) early_tickets.push_back(lookup(1'b0, target.domain, target.asid, target.vpn));
          @(negedge clk_core);
        end
      end
    join
    while (directed[0].size() != 0 || presented[0].valid) @(negedge clk_core);
    cycles(12);

    // release the walks of the old epoch while later lookups pass L3
    // With the walker always ready, walks leave in allocation order, so the
    // newest one belongs to the first lookup of the new epoch.
    foreach (walker_q[i]) begin
      if (walker_q[i].vpn == target.vpn) held.push_back(walker_q[i].id);
    end
    if (held.size() < 3) model.fail($sformatf("no stale walk of %h around the rekey, %0d walks", target.vpn, held.size()));
    for (int i = 0; i < 12; i++) begin
      late_tickets.push_back(lookup(1'b1, target.domain, target.asid, target.vpn));
      if (i == 3) begin
        foreach (walker_q[j]) begin
          if (walker_q[j].vpn == target.vpn && walker_q[j].id != held[$] && walker_q[j].id inside {held}) begin
            walker_q[j].early = 1'b1;
            walker_q[j].due   = cycle;
          end
        end
      end
      cycles(1);
    end
    cycles(60);

    // answers only from walks of the new epoch
    foreach (late_tickets[i]) begin
      if (model.outcomes.exists(late_tickets[i])) begin
        model.fail($sformatf("lookup %0d of %h after the rekey answered by an entry of the old epoch", i, target.vpn));
      end
    end
    walker_hold_vpn.delete(target.vpn);
    foreach (early_tickets[i]) wait_ticket(early_tickets[i]);
    foreach (late_tickets[i]) begin
      wait_ticket(late_tickets[i]);
      if (!model.outcomes[late_tickets[i]].walked) model.fail($sformatf("lookup %0d of %h after the rekey answered without a walk", i, target.vpn));
    end
    walker_ready_pct = saved_ready;
    wait_sweeps();
    clear_claims(2'd1);
  endtask

  // ==========================================================================
  // Placement, replacement and tag compare
  // ==========================================================================

  // A second page of the set of first, for the same domain and ASID
  function automatic page_ref_t same_set_page(page_ref_t first);
    bit [35:0] vpn;
    bit [63:0] key;
    key = model.key[first.domain];
    for (int tries = 0; tries < 2000000; tries++) begin
      vpn = random_vpn();
      if (set_of(vpn, key) == set_of(first.vpn, key) && bank_of(vpn, key) == bank_of(first.vpn, key) && vpn != first.vpn
          && model.table_h.size_of(first.domain, vpn) == 2'd0 && !model.table_h.global_of(first.domain, vpn)
          && !model.table_h.walk(first.domain, first.asid, vpn).fault) begin
        return page(first.domain, first.asid, vpn);
      end
    end
    model.fail("no second page for the set");
    return first;
  endfunction

  task automatic test_placement();
    page_ref_t first;
    page_ref_t second;
    page_ref_t third;
    page_ref_t variant;
    page_ref_t serving[$];
    page_ref_t spread[$];
    page_ref_t large_page;
    page_ref_t global_page;
    int        tickets[$];
    int        walks_before;
    int        installs_before;
    int        installs_after;
    retire_pct = 90;

    // both ways of a set, then the least recently used one is replaced
    for (int d = 0; d < 4; d++) begin
      for (int b = 0; b < 2; b++) begin
        for (int touched = 0; touched < 2; touched++) begin
          first  = resident_page(2'(d), 16'($urandom), b);
          second = same_set_page(first);
          third  = same_set_page(first);
          warm('{first});
          warm('{second});
          expect_hits('{first, second});
          if (touched == 0) begin
            expect_hits('{first});
            cycles(60);
            warm('{third});
            expect_hits('{first, third});
            expect_walks('{second});
          end else begin
            expect_hits('{second});
            cycles(60);
            warm('{third});
            expect_hits('{second, third});
            expect_walks('{first});
          end
          invalidate(INV_DOMAIN, 2'(d), 16'd0, random_vpn());
        end
      end
    end

    // an ASID invalidation clears both ways of a set and keeps other ASIDs
    for (int d = 0; d < 4; d++) begin
      for (int b = 0; b < 2; b++) begin
        first  = resident_page(2'(d), 16'($urandom), b);
        second = same_set_page(first);
        do begin
          third = resident_page(2'(d), first.asid ^ 16'h00FF, b);
        end while (set_of(third.vpn, model.key[d]) == set_of(first.vpn, model.key[d]));
        warm('{first, second, third});
        invalidate(INV_ASID, 2'(d), first.asid, random_vpn());
        expect_walks('{first, second});
        expect_hits('{third});
        invalidate(INV_DOMAIN, 2'(d), 16'd0, random_vpn());
      end
    end

    // a way mask sweep leaves the other domains' ways serving hits
    for (int b = 0; b < 2; b++) serving.push_back(resident_page(2'd2, 16'($urandom), b));
    warm(serving);
    expect_write(12'h008, 32'hC030_0C01, RESP_OKAY);
    expect_hits(serving);
    wait_sweeps();
    expect_write(12'h008, 32'hC030_0C03, RESP_OKAY);

    // a domain invalidation reaches every set
    for (int i = 0; i < 64; i++) spread.push_back(resident_page(2'd1, 16'd7, i % 2));
    warm(spread);
    invalidate(INV_DOMAIN, 2'd1, 16'd0, random_vpn());
    expect_walks(spread);

    // a page invalidation swept under the large-page flag clears the page
    for (int d = 0; d < 4; d++) begin
      large_page = page(2'(d), 16'd9, find_vpn(2'(d), 2'd1, 1'b0));
      warm('{large_page});
      for (int b = 0; b < 2; b++) begin
        first = resident_page(2'(d), 16'd9, b);
        warm('{first});
        invalidate(INV_PAGE, 2'(d), first.asid, first.vpn);
        expect_walks('{first});
      end
      invalidate(INV_DOMAIN, 2'(d), 16'd0, random_vpn());
    end

    // an entry hits only its own ASID, domain and VPN
    for (int d = 0; d < 4; d++) begin
      for (int b = 0; b < 2; b++) begin
        first = resident_page(2'(d), 16'($urandom), b);
        for (int k = 0; k < 18; k++) begin
          warm('{first});
          variant = first;
          if (k < 16) variant.asid[k] = !variant.asid[k];
          else variant.domain = variant.domain ^ 2'(k - 15);
          expect_walks('{variant});
        end
        expect_hits('{first});
      end
    end

    // two installs of one global page, of which the second skips its write
    for (int d = 0; d < 4; d++) begin
      for (int b = 0; b < 2; b++) begin
        settle();
        wait_installs();
        global_page  = resident_page(2'(d), 16'($urandom), b, 1);
        walks_before = walk_count(global_page.vpn);
        read_counter(12'h054, installs_before);
        walker_hold_vpn[global_page.vpn] = 1'b1;
        tickets.push_back(lookup(1'b0, global_page.domain, global_page.asid, global_page.vpn));
        tickets.push_back(lookup(1'b0, global_page.domain, global_page.asid, global_page.vpn));
        while (directed[0].size() != 0 || presented[0].valid) @(negedge clk_core);
        cycles(8);
        walker_hold_vpn.delete(global_page.vpn);
        foreach (tickets[i]) wait_ticket(tickets[i]);
        tickets.delete();
        if (walk_count(global_page.vpn) - walks_before != 1) begin
          model.fail($sformatf("two misses of global page %h walked %0d times", global_page.vpn,
                               walk_count(global_page.vpn) - walks_before));
        end
        wait_installs();
        read_counter(12'h054, installs_after);
        if (installs_after - installs_before != 1) begin
          model.fail($sformatf("two installs of global page %h in domain %0d, bank %0d wrote %0d entries, expected 1",
                               global_page.vpn, d, b, installs_after - installs_before));
        end
        expect_hits('{global_page});
        invalidate(INV_DOMAIN, 2'(d), 16'd0, random_vpn());
        clear_claims(2'(d));
      end
    end

    placement_log_records();
    test_collide();
  endtask

  // Sixteen array hits in sixteen sets of bank 1 with retirement held, so
  // that one hit lands in each record of the bank's replacement log. Misses
  // then pass the bank before the records commit. Each hit must still make
  // its way the more recently used one when a third page replaces a way.
  task automatic placement_log_records();
    page_ref_t first[$];
    page_ref_t second[$];
    page_ref_t third[$];
    page_ref_t filler;
    page_ref_t candidate;
    bit [7:0]  sets_used[$];
    bit [35:0] vpn;
    bit [7:0]  set;
    bit [31:0] slot;
    int        dropped_before;
    int        dropped_after;
    localparam bit [1:0]  DOMAIN = 2'd2;
    localparam bit [15:0] ASID   = 16'h0A0A;

    settle();
    while (first.size() < 16) begin
      vpn  = find_vpn(DOMAIN, 2'd0, 1'b0, 1);
      set  = set_of(vpn, model.key[DOMAIN]);
      slot = {21'd0, DOMAIN, 1'b1, set};
      if (set inside {sets_used} || model.table_h.walk(DOMAIN, ASID, vpn).fault
          || (occupancy.exists(slot) ? occupancy[slot] : 0) + 2 > popcount8(model.waymask[8*DOMAIN +: 8])) begin
        continue;
      end
      first.push_back(page(DOMAIN, ASID, vpn));
      second.push_back(same_set_page(first[$]));
      void'(claim(DOMAIN, first[$].vpn));
      void'(claim(DOMAIN, second[$].vpn));
      do begin
        candidate = same_set_page(first[$]);
      end while (candidate.vpn == second[$].vpn);
      third.push_back(candidate);
      sets_used.push_back(set);
    end
    warm(first);
    warm(second);
    cycles(100);

    // one record in each slot, then traffic through the bank
    read_counter(12'h050, dropped_before);
    retire_on = 1'b0;
    expect_hits(first);
    read_counter(12'h050, dropped_after);
    if (dropped_after != dropped_before) begin
      model.fail($sformatf("%0d of the 16 log records dropped with the log expected empty", dropped_after - dropped_before));
    end
    for (int i = 0; i < 4; i++) begin
      filler = fresh_page(2'(i % 2), 16'd3, 1);
      wait_ticket(lookup(1'b1, filler.domain, filler.asid, filler.vpn));
    end
    retire_on = 1'b1;
    cycles(200);

    warm(third);
    expect_hits(first);
    expect_hits(third);
    expect_walks(second);
    invalidate(INV_DOMAIN, DOMAIN, 16'd0, random_vpn());
    clear_claims(DOMAIN);
  endtask

  // ==========================================================================
  // Keyed sets
  // ==========================================================================

  function automatic bit [8:0] slot_of(bit [35:0] vpn, bit [63:0] key);
    return {bank_of(vpn, key), set_of(vpn, key)};
  endfunction

  // A 4 KB page of the bank and set of first under key, for the same domain and ASID
  function automatic page_ref_t keyed_set_page(page_ref_t first, bit [63:0] key);
    bit [35:0] vpn;
    for (int tries = 0; tries < 2000000; tries++) begin
      vpn = random_vpn();
      if (slot_of(vpn, key) == slot_of(first.vpn, key) && vpn != first.vpn
          && model.table_h.size_of(first.domain, vpn) == 2'd0 && !model.table_h.global_of(first.domain, vpn)
          && !model.table_h.walk(first.domain, first.asid, vpn).fault) begin
        return page(first.domain, first.asid, vpn);
      end
    end
    model.fail("no page of the bank and set found");
    return first;
  endfunction

  function automatic bit triple_collides(page_ref_t triples[$], int index, bit [63:0] key);
    bit [8:0] slot;
    slot = slot_of(triples[3 * index].vpn, key);
    return slot_of(triples[3 * index + 1].vpn, key) == slot && slot_of(triples[3 * index + 2].vpn, key) == slot;
  endfunction

  // Each colliding triple alone in its bank and set, and at most two pages in any other
  function automatic bit triples_fit(page_ref_t triples[$], bit [63:0] key);
    int count[bit [8:0]];
    foreach (triples[i]) begin
      bit [8:0] slot;
      slot = slot_of(triples[i].vpn, key);
      count[slot] = (count.exists(slot) ? count[slot] : 0) + 1;
    end
    for (int t = 0; t < triples.size() / 3; t++) begin
      if (triple_collides(triples, t, key)) begin
        if (count[slot_of(triples[3 * t].vpn, key)] != 3) return 1'b0;
      end else begin
        for (int i = 3 * t; i < 3 * t + 3; i++) begin
          if (count[slot_of(triples[i].vpn, key)] > 2) return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // Triples that share a bank and set under key and three sets under other_key
  task automatic add_triples(bit [1:0] domain, int count, bit [63:0] key, bit [63:0] other_key,
                             ref page_ref_t triples[$]);
    page_ref_t first;
    page_ref_t second;
    page_ref_t third;
    int        added;
    added = 0;
    for (int tries = 0; tries < 200 && added < count; tries++) begin
      first  = page(domain, 16'($urandom), find_vpn(domain, 2'd0, 1'b0));
      if (model.table_h.walk(domain, first.asid, first.vpn).fault) continue;
      second = keyed_set_page(first, key);
      third  = keyed_set_page(first, key);
      if (third.vpn == second.vpn) continue;
      if (slot_of(first.vpn, other_key) == slot_of(second.vpn, other_key)
          || slot_of(first.vpn, other_key) == slot_of(third.vpn, other_key)
          || slot_of(second.vpn, other_key) == slot_of(third.vpn, other_key)) begin
        continue;
      end
      triples.push_back(first);
      triples.push_back(second);
      triples.push_back(third);
      if (triples_fit(triples, key) && triples_fit(triples, other_key)) begin
        added++;
      end else begin
        repeat (3) void'(triples.pop_back());
      end
    end
    if (added < count) model.fail($sformatf("%0d of %0d triples found for domain %0d", added, count, domain));
  endtask

  // Fills two pages of a triple, makes the first the more recent and installs
  // the third. The reset masks give the domain two ways, so the second page is
  // evicted exactly when the model puts the three in one bank and set.
  task automatic fill_triple(page_ref_t triples[$], int index);
    page_ref_t first;
    page_ref_t second;
    page_ref_t third;
    first  = triples[3 * index];
    second = triples[3 * index + 1];
    third  = triples[3 * index + 2];
    warm('{first});
    warm('{second});
    expect_hits('{first, second});
    expect_hits('{first});
    cycles(60);
    warm('{third});
    expect_hits('{first, third});
    if (triple_collides(triples, index, model.key[first.domain])) expect_walks('{second});
    else expect_hits('{second});
  endtask

  task automatic rekey_settled(int domain, bit [63:0] key);
    bit [1:0] resp;
    longint   answered;
    rekey(domain, key, resp, answered);
    if (resp != RESP_OKAY) model.fail($sformatf("rekey of domain %0d refused", domain));
    wait_sweeps();
    clear_claims(2'(domain));
  endtask

  // Collision groups under two keys of each domain that differ in bits 63:36
  // only. The groups of one key are split under the other.
  task automatic collide_groups();
    bit [63:0] keys[2];
    bit [27:0] delta;
    page_ref_t triples[$];

    for (int d = 0; d < 4; d++) begin
      keys[0] = {$urandom, $urandom};
      do begin
        delta = 28'($urandom);
      end while (delta == 0);
      keys[1] = keys[0] ^ {delta, 36'd0};

      // Domain 2 takes key bit 55 at 1 and then at 0, so that the bit is seen stuck either way.
      if (d == 2) begin
        keys[0][55] = 1'b1;
        keys[1][55] = 1'b0;
      end

      triples.delete();
      add_triples(2'(d), 3, keys[0], keys[1], triples);
      add_triples(2'(d), 3, keys[1], keys[0], triples);

      // evictions under each key
      for (int k = 0; k < 2; k++) begin
        rekey_settled(d, keys[k]);
        for (int t = 0; t < triples.size() / 3; t++) fill_triple(triples, t);
      end
    end
  endtask

  // Page invalidations under random keys, before and after a rekey that
  // changes bits 63:36 only. Each clears its page and no other.
  task automatic collide_probe();
    page_ref_t pages[$];
    page_ref_t others[$];
    page_ref_t partner;
    bit [63:0] key;

    for (int d = 0; d < 4; d++) begin
      key = {$urandom, $urandom};
      for (int k = 0; k < 2; k++) begin
        if (k == 1) key[63:36] = key[63:36] ^ 28'($urandom | 1);
        rekey_settled(d, key);

        // A domain invalidation clears the large-page flag, so that page invalidations probe.
        if (k == 0) invalidate(INV_DOMAIN, 2'(d), 16'd0, random_vpn());

        // resident pages, some with a partner in their set
        pages.delete();
        for (int i = 0; i < 10; i++) pages.push_back(resident_page(2'(d), 16'($urandom), i % 2));
        for (int i = 0; i < 6; i++) begin
          partner = keyed_set_page(pages[i], model.key[d]);
          if (claim(2'(d), partner.vpn)) pages.push_back(partner);
        end
        warm(pages);
        expect_hits(pages);

        // page invalidations one at a time
        for (int i = 0; i < 6; i++) begin
          remap(pages[i]);
          invalidate(INV_PAGE, pages[i].domain, pages[i].asid, pages[i].vpn);
          expect_walks('{pages[i]});
          others = pages;
          others.delete(i);
          expect_hits(others);
        end
      end
    end
  endtask

  task automatic test_collide();
    retire_pct = 90;
    collide_groups();
    collide_probe();
  endtask

  // ==========================================================================
  // Full fill buffer
  // ==========================================================================

  // Answered entries that wait to install give up their installs oldest
  // first. Each lookup after the first batch waits for its answer, so every
  // entry older than it has answered when the credit runs short.
  task automatic buffer_evict_order();
    page_ref_t pages[$];
    page_ref_t evicted_pages[$];
    page_ref_t kept_pages[$];
    int        tickets[$];
    int        installs_before;
    int        installs_after;
    int        evicted;
    int        saved_skip;
    int        saved_ready;
    int        saved_delay[2];
    localparam int FIRST_BATCH = 30;
    localparam int TOTAL       = 80;

    saved_skip       = skip_pct;
    saved_ready      = walker_ready_pct;
    saved_delay      = '{walker_delay_min, walker_delay_max};
    skip_pct         = 0;
    walker_ready_pct = 100;
    walker_delay_min = 1;
    walker_delay_max = 3;
    model.table_h.fault_share = 0;
    settle();
    read_counter(12'h054, installs_before);
    for (int i = 0; i < TOTAL; i++) pages.push_back(resident_page(2'(i % 4), 16'(i % 4 + 1)));

    // first batch with the credit still open, then one lookup at a time
    retire_on = 1'b0;
    for (int i = 0; i < FIRST_BATCH; i++) begin
      tickets.push_back(lookup(1'(i % 2), pages[i].domain, pages[i].asid, pages[i].vpn));
    end
    foreach (tickets[i]) wait_ticket(tickets[i]);
    for (int i = FIRST_BATCH; i < TOTAL; i++) begin
      wait_ticket(lookup(1'(i % 2), pages[i].domain, pages[i].asid, pages[i].vpn));
    end
    cycles(20);
    retire_on = 1'b1;

    // the entries left install, so INSTALLS gives the number that gave up
    cycles(50);
    wait_installs();
    read_counter(12'h054, installs_after);
    evicted = TOTAL - (installs_after - installs_before);
    if (evicted < TOTAL - (FILL_ENTRIES - 1) || evicted > TOTAL - (FILL_ENTRIES - 3)) begin
      model.fail($sformatf("%0d of %0d answered entries gave up their installs, expected %0d to %0d", evicted, TOTAL,
                           TOTAL - (FILL_ENTRIES - 1), TOTAL - (FILL_ENTRIES - 3)));
    end
    for (int i = 0; i < TOTAL; i++) begin
      if (i < evicted) evicted_pages.push_back(pages[i]);
      else kept_pages.push_back(pages[i]);
    end
    expect_walks(evicted_pages);
    expect_hits(kept_pages);

    skip_pct         = saved_skip;
    walker_ready_pct = saved_ready;
    walker_delay_min = saved_delay[0];
    walker_delay_max = saved_delay[1];
  endtask

  task automatic test_buffer_full();
    page_ref_t target;
    page_ref_t held[$];
    page_ref_t batch[$];
    int        ticket;
    int        capacity;
    bit [8:0]  oldest;
    longint    presented_at;
    retire_pct = 80;

    // first, while tags still count from zero and age follows the tag
    buffer_evict_order();
    model.table_h.fault_share = 4;

    // buffer full of walking, filled and faulted entries while the oldest instruction waits
    for (int round = 0; round < 2; round++) begin
      drain();
      cycles(20);
      oldest = allocate_tag(1'b1);
      walker_hold = 1'b1;
      for (int i = 0; i < 70; i++) begin
        target = page(2'(i % 4), 16'd3, find_vpn(2'(i % 4), 2'd0, 1'b0));
        if (round == 1) begin
          while (!model.table_h.walk(target.domain, target.asid, target.vpn).fault) begin
            target.vpn = find_vpn(target.domain, 2'd0, 1'b0);
          end
        end
        void'(lookup(1'(i % 2), target.domain, target.asid, target.vpn));
        if (i % 3 == 0) held.push_back(target);
      end
      cycles(150);
      if (ilk_req_ready || dlk_req_ready) model.fail("lookup ports ready with every entry walking");
      foreach (held[i]) walker_hold_vpn[held[i].vpn] = 1'b1;
      walker_hold = 1'b0;
      cycles(100);
      target = fresh_page(2'd0, 16'd3);
      directed[0].push_front('{valid: 1'b0, doomed: 1'b0, fixed_rob: 1'b1, vpn: target.vpn, asid: target.asid,
                               domain: target.domain, rob: oldest, ticket: ++next_ticket, expect_hit: 1'b0,
                               expect_walk: 1'b0});
      ticket       = next_ticket;
      presented_at = cycle;
      wait_ticket(ticket, 2000);
      if (cycle - presented_at > 1000) model.fail("the oldest instruction's lookup waited over 1000 cycles");
      walker_hold_vpn.delete();
      held.delete();
      drain();
    end

    // every entry of the buffer carries a page to its own bank and set
    model.table_h.fault_share = 0;
    cycles(100);
    walker_hold = 1'b1;
    capacity = 0;
    for (int i = 0; i < 64; i++) begin
      target = fresh_page(2'(i % 4), 16'($urandom));
      void'(lookup(1'(i % 2), target.domain, target.asid, target.vpn));
    end
    cycles(120);
    capacity = int'(model.pending.size());
    if (capacity < FILL_ENTRIES - 2 || capacity > FILL_ENTRIES - 1) begin
      model.fail($sformatf("%0d misses accepted with every walk held, expected %0d or %0d", capacity,
                           FILL_ENTRIES - 2, FILL_ENTRIES - 1));
    end
    walker_hold = 1'b0;
    drain();
    for (int round = 0; round < 3; round++) begin
      cycles(100);
      batch.delete();
      for (int i = 0; i < capacity - 1; i++) batch.push_back(resident_page(2'(i % 4), 16'($urandom)));
      walker_hold = 1'b1;
      foreach (batch[i]) void'(lookup(1'(i % 2), batch[i].domain, batch[i].asid, batch[i].vpn));
      cycles(100);
      walker_hold = 1'b0;
      drain();
      cycles(200);
      expect_hits(batch);
    end

    restart();
    test_buffer_versions();
  endtask

  // ==========================================================================
  // Hit latency and bank arbitration
  // ==========================================================================

  task automatic review_latency();
    page_ref_t bank_pages[2][$];
    page_ref_t all_pages[$];
    page_ref_t new_pages[$];
    page_ref_t crowded[$];
    page_ref_t probe;
    int        tickets[$];
    int        installs_before;
    int        installs_after;
    int        walked;
    int        last_winner;
    bit [35:0] vpn;
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 16; i++) begin
        bank_pages[b].push_back(resident_page(2'(i % 4), 16'd1, b));
        all_pages.push_back(bank_pages[b][$]);
      end
    end
    warm(all_pages);

    // a lone hit leaves in cycle 5
    foreach (all_pages[i]) begin
      expect_latency(lookup(1'($urandom), all_pages[i].domain, all_pages[i].asid, all_pages[i].vpn, 1'b1), 5);
    end

    // pairs presented together: one bank holds a port, alternating from the data port's win
    last_winner = 0;
    for (int i = 0; i < 16; i++) begin
      bank_pair(bank_pages[i % 2][i], bank_pages[(i / 2) % 2][(i + 5) % 16], last_winner);
    end

    // both ports on one bank every cycle while installs wait for that bank
    read_counter(12'h054, installs_before);
    for (int i = 0; i < 8; i++) new_pages.push_back(resident_page(2'(i % 4), 16'd1, 0));
    stream_pool[0]       = bank_pages[0];
    stream_pool[1]       = bank_pages[0];
    stream_expect_hit[0] = 1'b1;
    stream_expect_hit[1] = 1'b1;
    stream_pct[0]        = 100;
    stream_pct[1]        = 100;
    skip_pct             = 0;
    stream_on[0]         = 1'b1;
    stream_on[1]         = 1'b1;
    cycles(30);
    foreach (new_pages[i]) begin
      void'(lookup(1'(i % 2), new_pages[i].domain, new_pages[i].asid, new_pages[i].vpn));
      cycles(between(5, 30));
    end
    cycles(200);
    probe = fresh_page(2'd2, 16'd1, 0);
    invalidate(INV_PAGE, probe.domain, probe.asid, probe.vpn);
    if (inv_done_at - inv_accepted_at > 64) begin
      model.fail($sformatf("page probe under same-bank traffic took %0d cycles", inv_done_at - inv_accepted_at));
    end
    cycles(100);
    read_counter(12'h054, installs_after);
    if (installs_after - installs_before != new_pages.size()) begin
      model.fail($sformatf("INSTALLS rose by %0d under same-bank traffic, expected %0d",
                           installs_after - installs_before, new_pages.size()));
    end
    stream_on[0] = 1'b0;
    stream_on[1] = 1'b0;
    drain();
    expect_hits(new_pages);

    // three pages for two ways of one set: one of them must miss
    do begin
      vpn = find_vpn(2'd3, 2'd0, 1'b0);
      crowded.delete();
      crowded.push_back(page(2'd3, 16'd1, vpn));
      for (int tries = 0; tries < 200000 && crowded.size() < 3; tries++) begin
        bit [35:0] candidate;
        candidate = find_vpn(2'd3, 2'd0, 1'b0, bank_of(vpn, model.key[3]));
        if (set_of(candidate, model.key[3]) == set_of(vpn, model.key[3]) && candidate != vpn
            && !model.table_h.walk(2'd3, 16'd1, candidate).fault) begin
          crowded.push_back(page(2'd3, 16'd1, candidate));
        end
      end
    end while (crowded.size() < 3 || model.table_h.walk(2'd3, 16'd1, vpn).fault);
    foreach (crowded[i]) warm('{crowded[i]});
    tickets.delete();
    foreach (crowded[i]) tickets.push_back(lookup(1'b0, crowded[i].domain, crowded[i].asid, crowded[i].vpn));
    walked = 0;
    foreach (tickets[i]) begin
      wait_ticket(tickets[i]);
      if (model.outcomes.exists(tickets[i]) && model.outcomes[tickets[i]].walked) walked++;
    end
    if (walked == 0) model.fail("three pages in one set of two ways all hit");
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================

  task automatic test_axi();
    bit [31:0] value;
    bit [1:0]  resp;
    page_ref_t pages[$];
    page_ref_t first;
    page_ref_t second;
    int        last_winner;
    longint    answered;
    bit [11:0] address;
    bit [11:0] unmapped[9];
    bit [11:0] read_only[8];
    unmapped  = '{12'h030, 12'h034, 12'h038, 12'h03C, 12'h058, 12'h05C, 12'h100, 12'h800, 12'hFFC};
    read_only = '{12'h000, 12'h00C, 12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054};

    // reset values and read-only registers
    for (int i = 0; i < 22; i++) begin
      address = 12'(4 * i);
      read_register(address, value);
    end
    foreach (unmapped[i]) begin
      address = unmapped[i];
      read_register(address, value);
      expect_write(address, $urandom, RESP_SLVERR);
    end
    foreach (read_only[i]) begin
      address = read_only[i];
      expect_write(address, $urandom, RESP_SLVERR);
      read_register(address, value);
    end

    // traffic for the counters
    for (int i = 0; i < 16; i++) pages.push_back(resident_page(2'(i % 4), 16'd1));
    warm(pages);
    stream_pool[0]      = pages;
    stream_pool[1]      = pages;
    stream_pct[0]       = 70;
    stream_pct[1]       = 70;
    stream_fresh_pct[0] = 15;
    stream_fresh_pct[1] = 15;
    stream_on[0]        = 1'b1;
    stream_on[1]        = 1'b1;
    for (int i = 0; i < 30; i++) begin
      read_register(12'h040 + 12'(4 * (i % 6)), value);
    end
    stream_on[0] = 1'b0;
    stream_on[1] = 1'b0;
    drain();
    for (int i = 0; i < 6; i++) read_register(12'h040 + 12'(4 * i), value);

    // address bits 1:0 are ignored
    read_register(12'h00B, value);
    read_register(12'h00D, value);
    expect_write(12'h00A, model.waymask, RESP_OKAY);

    // byte strobes on the masks
    expect_write(12'h008, 32'hFFFF_FF01, RESP_OKAY, 4'b0001);
    read_register(12'h008, value);
    read_register(12'h000, value);
    wait_sweeps();
    expect_write(12'h008, 32'h0000_0300, RESP_SLVERR, 4'b0010);
    expect_write(12'h008, 32'h0000_0003, RESP_OKAY, 4'b0001);
    expect_write(12'h008, 32'h0000_0000, RESP_OKAY, 4'b0000);
    read_register(12'h008, value);

    // byte strobes on a key, seen through the bank rule
    expect_write(12'h018, 32'hA5C3_5A3C, RESP_OKAY, 4'b0101);
    expect_write(12'h018, 32'h1234_5678, RESP_OKAY, 4'b1010);
    expect_write(12'h01C, 32'h0F0F_F0F0, RESP_OKAY, 4'b0011);
    expect_write(12'h004, 32'h0000_0002, RESP_OKAY, 4'b0001);
    answered = cycle;
    read_register(12'h004, value);
    read_register(12'h000, value);
    read_register(12'h00C, value);
    expect_write(12'h004, 32'h0000_0002, RESP_SLVERR);
    expect_write(12'h004, 32'h0000_0002, RESP_OKAY, 4'b0010);
    read_register(12'h018, value);
    wait_sweeps();
    read_register(12'h004, value);
    read_register(12'h00C, value);
    last_winner = -1;
    for (int i = 0; i < 16; i++) begin
      first  = page(2'd1, 16'd1, find_vpn(2'd1, 2'd0, 1'b0));
      second = page(2'd1, 16'd1, find_vpn(2'd1, 2'd0, 1'b0));
      bank_pair(first, second, last_winner);
    end

    // two rekeys in one write
    expect_write(12'h004, 32'h0000_0009, RESP_OKAY);
    read_register(12'h00C, value);
    expect_write(12'h004, 32'h0000_0001, RESP_SLVERR);
    wait_sweeps();
    read_register(12'h004, value);
    for (int i = 0; i < 22; i++) begin
      address = 12'(4 * i);
      read_register(address, value);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic traffic_on();
    page_ref_t pool[$];
    for (int i = 0; i < 24; i++) pool.push_back(page(2'($urandom), 16'(between(1, 2)), random_vpn()));
    stream_pool[0]      = pool;
    stream_pool[1]      = pool;
    stream_pct[0]       = 60;
    stream_pct[1]       = 60;
    stream_fresh_pct[0] = 20;
    stream_fresh_pct[1] = 20;
    stream_on[0]        = 1'b1;
    stream_on[1]        = 1'b1;
  endtask

  task automatic check_mask_after_cut(bit [31:0] old_masks, bit [31:0] new_masks, int must);
    bit [31:0] value;
    model.waymask_unsure = 1'b1;
    read_register(12'h008, value);
    model.waymask_unsure = 1'b0;
    if (value != old_masks && value != new_masks) begin
      model.fail($sformatf("WAYMASK read %h after a cut write, neither %h nor %h", value, old_masks, new_masks));
    end else if (must == 1 && value != new_masks) begin
      model.fail($sformatf("WAYMASK write handed over before the AXI reset was lost: %h", value));
    end else if (must == 0 && value != old_masks) begin
      model.fail($sformatf("WAYMASK write cut before both halves arrived was applied: %h", value));
    end
    model.waymask = value;
    if (value != old_masks) begin
      model.mask_sweep_unsure_until = cycle + 450;
    end
  endtask

  task automatic test_reset();
    bit [31:0] value;
    bit [1:0]  resp;
    bit [31:0] old_masks;
    bit [31:0] new_masks;
    int        must;
    longint    answered;
    walker_delay_max = 60;
    retire_pct       = 50;
    squash_pct       = 1;
    model.table_h.fault_share = 8;

    // core reset alone in mid-traffic, with walks, a sweep and an invalidation running
    for (int round = 0; round < 3; round++) begin
      traffic_on();
      cycles(between(100, 300));
      if (round == 1) begin
        rekey(1, {$urandom, $urandom}, resp, answered);
        invalidate(INV_DOMAIN, 2'd2, 16'd0, random_vpn(), 1'b0);
      end
      fork
        core_reset(4);
        read_register(12'h008, value);
      join
      wait_init();
      read_register(12'h000, value);
      read_register(12'h008, value);
      read_register(12'h00C, value);
      cycles(between(200, 400));
    end

    // AXI reset alone in mid-traffic
    for (int round = 0; round < 3; round++) begin
      traffic_on();
      cycles(between(20, 60));
      fork
        axi_reset(4);
        begin
          for (int i = 0; i < 6; i++) read_register(12'h040 + 12'(4 * i), value);
        end
      join
      read_register(12'h008, value);
      read_register(12'h00C, value);
      cycles(between(50, 150));
    end

    // both together, then AXI traffic from the first cycle after
    traffic_on();
    cycles(150);
    fork
      core_reset(4);
      axi_reset(4);
    join
    read_register(12'h000, value);
    wait_init();
    read_register(12'h008, value);
    cycles(200);
    stream_on[0] = 1'b0;
    stream_on[1] = 1'b0;
    drain();

    // core reset in each core cycle of an AXI write and of an AXI read
    for (int offset = 0; offset < 10; offset++) begin
      traffic_on();
      cycles(between(20, 40));
      fork
        axi_write(12'h010, $urandom, 4'hF, resp);
        begin
          cycles(offset);
          core_reset(4);
        end
      join
      wait_init();
      fork
        read_register(12'h008, value);
        begin
          cycles(offset);
          core_reset(4);
        end
      join
      wait_init();
    end

    // AXI reset in each cycle of a WAYMASK write
    stream_on[0] = 1'b0;
    stream_on[1] = 1'b0;
    drain();
    wait_sweeps();
    for (int offset = 0; offset < 12; offset++) begin
      old_masks = model.waymask;
      new_masks = old_masks ^ 32'h4000_0000;
      fork
        begin
          axi_q.push_back('{write: 1'b1, address: 12'h008, data: new_masks, strobe: 4'hF});
          axi_issued++;
        end
        begin
          cycles(offset);
          axi_reset(4);
        end
      join
      while (axi_completed < axi_issued) @(negedge clk_core);
      must = 2;
      if (axi_last_resp != 2'b11) begin
        must = axi_last_resp == RESP_OKAY ? 1 : 0;
      end else if (axi_abandoned_both < 0) begin
        must = 0;
      end else if (axi_reset_at - axi_abandoned_both >= 8) begin
        must = 1;
      end
      check_mask_after_cut(old_masks, new_masks, must);
      wait_sweeps();
    end
    expect_write(12'h008, WAYMASK_RESET, RESP_OKAY);
  endtask

  // ==========================================================================
  // Two answers of one page in the fill buffer
  // ==========================================================================

  // The walker reads the page table again for the walks of vpn that it still holds
  function automatic void walker_reread(bit [35:0] vpn);
    foreach (walker_q[i]) begin
      if (walker_q[i].vpn == vpn) walker_q[i].answer = model.table_h.walk(walker_q[i].domain, walker_q[i].asid, vpn);
    end
  endfunction

  function automatic string xlate_text(xlate_t value);
    return $sformatf("PPN %h size %0d perm %h attr %h", value.ppn, value.size, value.perm, value.attr);
  endfunction

  // Two misses in one large page walk separately, and the page is remapped
  // between their walker answers. With retirement held both entries stay
  // filled, and lookups of two other VPNs of the page hit both of them.
  // Each response carries one of the two answers, framed for its own VPN.
  task automatic test_buffer_versions();
    localparam bit [1:0]  DOMAIN = 2'd1;
    localparam bit [15:0] ASID   = 16'd5;
    bit [35:0] base;
    bit [35:0] vpns[2];
    bit [35:0] probes[2];
    bit [1:0]  size;
    int        tickets[2];
    int        hits[2];
    xlate_t    answers[2];
    xlate_t    seen;
    xlate_t    wanted[2];
    int        early;
    model.table_h.fault_share = 0;
    retire_pct = 100;

    for (int round = 0; round < 4; round++) begin
      settle();
      size  = round < 2 ? 2'd1 : 2'd2;
      early = round % 2;
      do begin
        base = base_of(find_vpn(DOMAIN, size, 1'($urandom)), size);
      end while (model.table_h.walk(DOMAIN, ASID, base).fault);
      vpns   = '{base | 36'd1, base | 36'd2};
      probes = '{base | 36'd3, base | 36'd4};

      // both walks held, then answered one at a time around a remap
      retire_on = 1'b0;
      walker_hold_vpn[vpns[0]] = 1'b1;
      walker_hold_vpn[vpns[1]] = 1'b1;
      tickets[0] = lookup(1'b0, DOMAIN, ASID, vpns[0]);
      tickets[1] = lookup(1'b1, DOMAIN, ASID, vpns[1]);
      wait_walk(vpns[0]);
      wait_walk(vpns[1]);
      walker_hold_vpn.delete(vpns[early]);
      wait_ticket(tickets[early]);
      remap(page(DOMAIN, ASID, base));
      walker_reread(vpns[1 - early]);
      walker_hold_vpn.delete(vpns[1 - early]);
      wait_ticket(tickets[1 - early]);
      for (int i = 0; i < 2; i++) begin
        answers[i] = model.outcomes.exists(tickets[i]) ? model.outcomes[tickets[i]].answer : '0;
      end
      if (answers[0].ppn == answers[1].ppn) begin
        model.fail($sformatf("remap of the page at %h kept its PPN", base));
      end
      cycles(4);

      // other VPNs of the page on both ports
      hits[0] = lookup(1'b0, DOMAIN, ASID, probes[0], 1'b1);
      hits[1] = lookup(1'b1, DOMAIN, ASID, probes[1], 1'b1);
      for (int p = 0; p < 2; p++) begin
        wait_ticket(hits[p]);
        if (!model.outcomes.exists(hits[p])) continue;
        seen = model.outcomes[hits[p]].answer;
        for (int i = 0; i < 2; i++) begin
          wanted[i]     = answers[i];
          wanted[i].ppn = frame_of(answers[i].ppn, size, probes[p]);
        end
        if (seen != wanted[0] && seen != wanted[1]) begin
          model.fail($sformatf("port %0d lookup of %h met two answers of one page and returned %s, neither %s nor %s",
                               p, probes[p], xlate_text(seen), xlate_text(wanted[0]), xlate_text(wanted[1])));
        end
      end
      retire_on = 1'b1;
    end
  endtask

  // ==========================================================================
  // Invalidation poison in the acceptance cycle
  // ==========================================================================

  // A 4 KB page of vpn's 1 GB region in the other bank, neither resident nor faulting
  function automatic page_ref_t region_page(page_ref_t first);
    page_ref_t result;
    result = first;
    for (int tries = 0; tries < 100000; tries++) begin
      result.vpn[17:0] = 18'($urandom);
      if (result.vpn != first.vpn && model.table_h.size_of(first.domain, result.vpn) == 2'd0
          && bank_of(result.vpn, model.key[first.domain]) != bank_of(first.vpn, model.key[first.domain])
          && !model.table_h.walk(first.domain, first.asid, result.vpn).fault) begin
        return result;
      end
    end
    model.fail($sformatf("no second page in the region of %h", first.vpn));
    return result;
  endfunction

  // Request held has an entry that is walking, or filled and answered, and
  // not retired. Lookups of held on the instruction port and of a fresh page
  // of its 1 GB region on the data port transfer in cycle t, so that both
  // search the buffer in cycle t + 4. A page invalidation under another ASID,
  // which poisons held's entry, is accepted in cycle t + lead. Up to t + 3
  // the lookup of held must walk, and the fresh page's entry, allocated after
  // acceptance, takes a merge and installs. In t + 4 that entry is allocated
  // in the acceptance cycle, so it is poisoned and the next miss walks again.
  task automatic test_poison_timing();
    localparam bit [1:0]  DOMAIN = 2'd1;
    localparam bit [15:0] ASID   = 16'd1;
    page_ref_t held;
    page_ref_t fresh;
    int        first_ticket;
    int        tickets[$];
    int        merge_ticket;
    int        fresh_walks;
    int        installs_before;
    int        installs_after;
    longint    transfer;
    retire_pct = 100;
    skip_pct   = 0;

    for (int walking = 0; walking < 2; walking++) begin
      for (int lead = 1; lead <= 4; lead++) begin
        settle();
        wait_installs();
        held  = fresh_page(DOMAIN, ASID);
        fresh = region_page(held);
        read_counter(12'h054, installs_before);
        retire_on = 1'b0;
        walker_hold_vpn[held.vpn]  = 1'b1;
        walker_hold_vpn[fresh.vpn] = 1'b1;
        first_ticket = lookup(1'b0, held.domain, held.asid, held.vpn);
        wait_walk(held.vpn);
        if (!walking) begin
          walker_hold_vpn.delete(held.vpn);
          wait_ticket(first_ticket);
          walker_hold_vpn[held.vpn] = 1'b1;
        end
        cycles(10);

        // both lookups in cycle t, the invalidation in t + lead
        tickets.delete();
        transfer = cycle + 2;
        tickets.push_back(lookup(1'b0, held.domain, held.asid, held.vpn, 1'b0, lead < 4));
        tickets.push_back(lookup(1'b1, fresh.domain, fresh.asid, fresh.vpn, 1'b0, 1'b1));
        cycles(lead);
        invalidate(INV_PAGE, DOMAIN, ASID + 16'd1, held.vpn, 1'b0);
        if (inv_accepted_at != transfer + lead) begin
          model.fail($sformatf("invalidation accepted in cycle %0d, planned for %0d", inv_accepted_at, transfer + lead));
        end

        // a second miss of the fresh page while its walk is held
        cycles(12);
        merge_ticket = lookup(1'b1, fresh.domain, fresh.asid, fresh.vpn);
        while (directed[1].size() != 0 || presented[1].valid) @(negedge clk_core);
        cycles(8);
        walker_hold_vpn.delete();
        wait_ticket(first_ticket);
        foreach (tickets[i]) begin
          wait_ticket(tickets[i]);
          if (model.outcomes.exists(tickets[i])
              && model.outcomes[tickets[i]].cycle - model.outcomes[tickets[i]].latency != transfer) begin
            model.fail($sformatf("lookup %0d transferred in cycle %0d, planned for %0d", i,
                                 model.outcomes[tickets[i]].cycle - model.outcomes[tickets[i]].latency, transfer));
          end
        end
        wait_ticket(merge_ticket);
        fresh_walks = walk_count(fresh.vpn);
        while (inv_running) @(negedge clk_core);
        if (lead < 4 && fresh_walks != 1) begin
          model.fail($sformatf("entry of %h allocated in cycle %0d, after the invalidation's acceptance in cycle %0d, %s: %0d walks",
                               fresh.vpn, transfer + 4, transfer + lead, "took no merge", fresh_walks));
        end
        if (lead == 4 && fresh_walks != 2) begin
          model.fail($sformatf("entry of %h allocated in the invalidation's acceptance cycle %0d took a merge: %0d walks",
                               fresh.vpn, transfer + lead, fresh_walks));
        end

        // installs of the entries allocated after acceptance
        retire_on = 1'b1;
        cycles(20);
        wait_installs();
        read_counter(12'h054, installs_after);
        if (lead < 4 && installs_after - installs_before != 2) begin
          model.fail($sformatf("INSTALLS rose by %0d for entries allocated after the invalidation's acceptance, expected 2",
                               installs_after - installs_before));
        end
        expect_hits('{fresh});
      end
    end
  endtask

  // ==========================================================================
  // Invalidations during a rekey sweep of their domain
  // ==========================================================================

  task automatic wait_cycle(longint target);
    while (cycle < target) @(negedge clk_core);
  endtask

  // An ASID, a domain and a sweeping page invalidation of domain 0, each
  // accepted 40 cycles after the response of the domain's REKEY write. Each
  // joins the rekey pass and ends within 600 cycles. Entries that the
  // domain filled after the rekey are poisoned only where the kind covers
  // them.
  task automatic rekey_invalidate_joins();
    localparam bit [1:0] DOMAIN = 2'd0;
    bit [1:0]  kinds[3];
    page_ref_t covered;
    page_ref_t spared;
    page_ref_t large_page;
    bit [1:0]  resp;
    longint    answered;
    int        tickets[2];
    int        saved_delay[2];
    kinds       = '{INV_ASID, INV_DOMAIN, INV_PAGE};
    saved_delay = '{walker_delay_min, walker_delay_max};

    foreach (kinds[round]) begin
      settle();
      wait_sweeps();

      // a large page sets the flag, so that the page invalidation sweeps
      if (kinds[round] == INV_PAGE) begin
        do begin
          large_page = page(DOMAIN, 16'd3, find_vpn(DOMAIN, 2'd1, 1'b0));
        end while (model.table_h.walk(DOMAIN, 16'd3, large_page.vpn).fault);
        warm('{large_page});
        wait_installs();
      end

      // entries of the new epoch, walked quickly so that the invalidation keeps its cycle
      covered = fresh_page(DOMAIN, 16'd1);
      do begin
        spared = fresh_page(DOMAIN, 16'd2);
      end while (spared.vpn[35:18] == covered.vpn[35:18]);
      rekey(int'(DOMAIN), {$urandom, $urandom}, resp, answered);
      if (resp != RESP_OKAY) model.fail($sformatf("rekey of domain %0d refused", DOMAIN));
      walker_delay_min = 1;
      walker_delay_max = 4;
      tickets[0] = lookup(1'b0, covered.domain, covered.asid, covered.vpn);
      tickets[1] = lookup(1'b1, spared.domain, spared.asid, spared.vpn);
      wait_ticket(tickets[0]);
      wait_ticket(tickets[1]);
      walker_delay_min = saved_delay[0];
      walker_delay_max = saved_delay[1];
      remap(covered);
      remap(spared);

      if (cycle > answered + 38) model.fail($sformatf("invalidation not placed 40 cycles after the REKEY response in cycle %0d", answered));
      wait_cycle(answered + 38);
      invalidate(kinds[round], DOMAIN, covered.asid, covered.vpn);
      expect_walks('{covered});
      if (kinds[round] == INV_DOMAIN) expect_walks('{spared});
      else expect_hits('{spared});
    end
  endtask

  // Page probes of domains 1 to 3 accepted in each cycle from the push of
  // a REKEY write of their domain to its response, so that the rekey edge
  // falls before, inside and after the probe's first cycles. The AXI
  // master's waits are off, so each write keeps its timing.
  task automatic rekey_invalidate_edges();
    bit [1:0]  domain;
    bit [1:0]  resp;
    bit [63:0] key;
    int        target;
    longint    pushed;
    longint    accepted;
    longint    idle_at;
    longint    span;

    settle();
    wait_sweeps();
    axi_eager = 1'b1;
    span      = 12;
    for (int offset = 0; offset <= span; offset++) begin
      domain = 2'(1 + offset % 3);
      while (inv_running || inv_presenting) @(negedge clk_core);
      wait_status_clear(32'(1 << (2 + domain)), idle_at);
      key = {$urandom, $urandom};
      expect_write(12'h010 + 12'(8 * domain), key[31:0], RESP_OKAY);
      expect_write(12'h014 + 12'(8 * domain), key[63:32], RESP_OKAY);

      while (clk_axi !== 1'b0) @(negedge clk_core);
      pushed   = cycle + 10;
      accepted = pushed + offset;
      fork
        begin
          wait_cycle(pushed);
          axi_q.push_back('{write: 1'b1, address: 12'h004, data: 32'(1 << domain), strobe: 4'hF});
          axi_issued++;
          target = axi_issued;
        end
        begin
          wait_cycle(accepted - 2);
          inv_q.push_back('{kind: INV_PAGE, domain: domain, asid: 16'd1, vpn: random_vpn()});
        end
      join
      while (axi_completed < target || inv_q.size() != 0 || inv_presenting) @(negedge clk_core);
      if (axi_last_resp != RESP_OKAY) model.fail($sformatf("REKEY write of domain %0d ended with %0d", domain, axi_last_resp));
      if (inv_accepted_at != accepted) begin
        model.fail($sformatf("invalidation accepted in cycle %0d, planned for %0d", inv_accepted_at, accepted));
      end
      if (offset == 0) span = response_first - pushed + 2;
      while (inv_running) @(negedge clk_core);
      if (model.trace) begin
        $display("cycle %0d: domain %0d REKEY pushed in %0d and answered in %0d, probe accepted in %0d, inv_done in %0d",
                 cycle, domain, pushed, response_first, inv_accepted_at, inv_done_at);
      end
    end
    axi_eager = 1'b0;
  endtask

  task automatic test_rekey_invalidate();
    retire_pct = 100;
    rekey_invalidate_joins();
    rekey_invalidate_edges();
  endtask

  // ==========================================================================
  // Ways handed between domains and the next mask sweep
  // ==========================================================================

  // Domain 3 holds ways 2, 6 and 7 and domain 0 holds ways 0 and 1. Each
  // round starts from these masks, with the owner holding the way that the
  // last mask sweep cleared, and its WAYMASK write takes a way from the other
  // domain, which starts the next mask sweep.
  localparam bit [31:0] HANDED_MASKS = 32'hC430_0803;

  function automatic bit [1:0] round_owner(int round);
    return round % 2 == 0 ? 2'd3 : 2'd0;
  endfunction

  function automatic bit [31:0] round_masks(int round);
    return round % 2 == 0 ? 32'hC430_0802 : 32'hC030_0803;
  endfunction

  // A 4 KB page alone in its set, so that it installs in the lowest way of
  // the domain's mask, which is the handed way
  function automatic page_ref_t lone_page(bit [1:0] domain, bit [15:0] asid, int bank);
    page_ref_t result;
    bit [31:0] slot;
    for (int tries = 0; tries < 1000; tries++) begin
      result = fresh_page(domain, asid, bank);
      slot   = {21'd0, domain, bank_of(result.vpn, model.key[domain]), set_of(result.vpn, model.key[domain])};
      if (!occupancy.exists(slot)) begin
        occupancy[slot] = 1;
        return result;
      end
    end
    model.fail($sformatf("no empty set for domain %0d", domain));
    return result;
  endfunction

  // The falling edge before a rising clk_axi edge, at least lead cycles ahead
  function automatic longint axi_slot(int lead);
    longint slot;
    slot = cycle + lead;
    if (((slot - cycle) % 2 == 1) == (clk_axi === 1'b0)) slot++;
    return slot;
  endfunction

  // A page probe of P, accepted in cycle a, and the second of two installs
  // of R, retired in cycle s + install_offset, where s = a + probe_offset is
  // the start of the round's WAYMASK write. P and R sit in the handed way,
  // in banks 0 and 1. The probe must clear P, and the install must find R's
  // first copy and skip its write.
  task automatic handover_round(int round, int probe_offset, int install_offset);
    page_ref_t probed;
    page_ref_t installed;
    xlate_t    old;
    request_t  request;
    bit [8:0]  tags[2];
    int        tickets[2];
    int        installs[3];
    int        target_axi;
    longint    pushed;
    longint    accepted;

    // P in the handed way, remapped
    settle();
    probed = lone_page(round_owner(round), 16'd1, 0);
    warm('{probed});
    expect_hits('{probed});
    old = model.table_h.walk(probed.domain, probed.asid, probed.vpn);
    remap(probed);

    // R twice in the buffer, the first copy installed
    installed = lone_page(round_owner(round), 16'd3, 1);
    retire_on = 1'b0;
    walker_hold_vpn[installed.vpn] = 1'b1;
    request           = '{default: 0};
    request.fixed_rob = 1'b1;
    request.vpn       = installed.vpn;
    request.asid      = installed.asid;
    request.domain    = installed.domain;
    for (int i = 0; i < 2; i++) begin
      tags[i]        = allocate_tag(1'b1);
      next_ticket++;
      tickets[i]     = next_ticket;
      request.ticket = tickets[i];
      request.rob    = tags[i];
      directed[1].push_back(request);
    end
    wait_walk(installed.vpn);
    while (directed[1].size() != 0 || presented[1].valid) @(negedge clk_core);
    cycles(8);
    walker_hold_vpn.delete(installed.vpn);
    wait_ticket(tickets[0]);
    wait_ticket(tickets[1]);
    read_counter(12'h054, installs[0]);
    retire_forced_tag = tags[0];
    retire_forced     = 1'b1;
    cycles(60);
    read_counter(12'h054, installs[1]);

    // the probe, the second install and the mask sweep start
    pushed   = axi_slot(24);
    accepted = pushed + 1 - probe_offset;
    fork
      begin
        wait_cycle(pushed);
        axi_q.push_back('{write: 1'b1, address: 12'h008, data: round_masks(round), strobe: 4'hF});
        axi_issued++;
        target_axi = axi_issued;
      end
      begin
        wait_cycle(accepted - 2);
        inv_q.push_back('{kind: INV_PAGE, domain: probed.domain, asid: probed.asid, vpn: probed.vpn});
      end
      begin
        wait_cycle(pushed - 1 + install_offset);
        retire_forced_tag = tags[1];
        retire_forced     = 1'b1;
      end
    join
    while (axi_completed < target_axi || inv_q.size() != 0 || inv_presenting || inv_running) @(negedge clk_core);
    if (axi_last_resp != RESP_OKAY) begin
      model.fail($sformatf("WAYMASK write %h ended with %0d", round_masks(round), axi_last_resp));
    end
    if (inv_accepted_at != accepted || axi_start != pushed + 1) begin
      model.fail($sformatf("probe accepted in cycle %0d and WAYMASK write started in cycle %0d, planned for %0d and %0d",
                           inv_accepted_at, axi_start, accepted, pushed + 1));
    end
    if (model.trace) begin
      $display("cycle %0d: probe accepted in %0d, second install retired in %0d, WAYMASK write from %0d to %0d, inv_done in %0d",
               cycle, inv_accepted_at, pushed + 1 + install_offset, axi_start, response_first, inv_done_at);
    end
    retire_on = 1'b1;
    wait_sweeps();
    read_counter(12'h054, installs[2]);

    // P cleared, R written once
    expect_walks('{probed});
    expect_no_old_page(probed, old, '{});
    if (installs[1] - installs[0] != 1 || installs[2] - installs[1] != 0) begin
      model.fail($sformatf("%s %h, the second retired %0d cycles after the WAYMASK write started, wrote %0d and %0d entries",
                           "two installs of", installed.vpn, install_offset, installs[1] - installs[0],
                           installs[2] - installs[1]));
    end
    expect_hits('{installed});
    expect_write(12'h008, HANDED_MASKS, RESP_OKAY);
  endtask

  // Pages of domain 3 in way 2 of both banks, looked up on both ports in
  // every cycle across the WAYMASK write of an even round, after an odd
  // round. Domain 3 keeps way 2, so every lookup hits.
  task automatic handover_lookups();
    page_ref_t kept[2];
    bit [1:0]  resp;
    settle();
    for (int b = 0; b < 2; b++) kept[b] = lone_page(2'd3, 16'd2, b);
    warm('{kept[0], kept[1]});
    expect_hits('{kept[0], kept[1]});
    for (int p = 0; p < 2; p++) begin
      stream_pool[p].delete();
      stream_pool[p].push_back(kept[p]);
      stream_expect_hit[p] = 1'b1;
      stream_fresh_pct[p]  = 0;
      stream_pct[p]        = 100;
    end
    stream_on[0] = 1'b1;
    stream_on[1] = 1'b1;
    cycles(10);
    axi_write(12'h008, round_masks(0), 4'hF, resp);
    if (resp != RESP_OKAY) model.fail($sformatf("WAYMASK write %h ended with %0d", round_masks(0), resp));
    cycles(20);
    stream_on[0] = 1'b0;
    stream_on[1] = 1'b0;
    drain();
    stream_expect_hit = '{1'b0, 1'b0};
    wait_sweeps();
    expect_write(12'h008, HANDED_MASKS, RESP_OKAY);
  endtask

  task automatic test_mask_handover();
    retire_pct = 100;
    skip_pct   = 0;
    axi_eager  = 1'b1;

    // domain 1 gives up way 2, and domain 3 takes it
    expect_write(12'h008, 32'hC030_0803, RESP_OKAY);
    wait_sweeps();
    expect_write(12'h008, HANDED_MASKS, RESP_OKAY);

    // probes from 3 cycles after the write's start to 4 before it, installs retired from 1 cycle before it to 6 after
    for (int round = 0; round < 8; round++) handover_round(round, round - 3, round - 1);
    handover_lookups();
    axi_eager = 1'b0;
  endtask
