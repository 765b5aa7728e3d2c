// ============================================================================
// l2tlb_model.sv
// Reference model of the L2 TLB at its ports
// ============================================================================

package l2tlb_model;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    bit        fault;
    bit [39:0] ppn;
    bit [1:0]  size;
    bit [3:0]  perm;
    bit [7:0]  attr;
  } xlate_t;

  typedef struct {
    int        ticket;
    bit        port;
    bit [35:0] vpn;
    bit [15:0] asid;
    bit [1:0]  domain;
    bit [8:0]  rob;
    longint    accepted;
    bit        expect_hit;
    bit        expect_walk;
  } lookup_t;

  typedef struct {
    bit [5:0]  id;
    bit [35:0] vpn;
    bit [15:0] asid;
    bit [1:0]  domain;
    longint    requested;
    longint    answered;
    longint    poison_merge;
    longint    poison_return;
    xlate_t    answer;
  } walk_t;

  typedef struct {
    bit     done;
    longint cycle;
    int     latency;
    bit     walked;
    bit     new_walk;
    xlate_t answer;
  } outcome_t;

  typedef struct {
    bit        active;
    bit [1:0]  kind;
    bit [1:0]  domain;
    bit [15:0] asid;
    bit [35:0] vpn;
    longint    accepted;
  } invalidation_t;

  localparam bit [1:0] INV_PAGE   = 2'd0;
  localparam bit [1:0] INV_ASID   = 2'd1;
  localparam bit [1:0] INV_DOMAIN = 2'd2;
  localparam bit [1:0] INV_ALL    = 2'd3;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  localparam bit [31:0] WAYMASK_RESET = 32'hC030_0C03;

  localparam int HIT_LATENCY   = 6;
  localparam int ANSWER_SPACING = 8;
  localparam int SWEEP_BOUND   = 600;

  // ==========================================================================
  // Hashing
  // ==========================================================================

  function automatic bit bank_of(bit [35:0] vpn, bit [63:0] key);
    return vpn[0] ^ (^(vpn & key[35:0]));
  endfunction

  function automatic bit [35:0] chi(bit [35:0] word);
    bit [35:0] result;
    for (int i = 0; i < 36; i++) begin
      result[i] = word[i] ^ (~word[(i + 1) % 36] & word[(i + 2) % 36]);
    end
    return result;
  endfunction

  function automatic bit [7:0] set_of(bit [35:0] vpn, bit [63:0] key);
    bit [35:0] round_one;
    bit [35:0] round_two;
    bit [7:0]  set;
    round_one = chi(vpn ^ key[35:0]);
    round_two = chi(round_one ^ key[63:28]);
    for (int j = 0; j < 8; j++) begin
      set[j] = round_two[j] ^ round_two[j + 8] ^ round_two[j + 16] ^ round_two[j + 24];
      if (j >= 4) begin
        set[j] = set[j] ^ round_two[j + 28];
      end
    end
    return set;
  endfunction

  function automatic int tag_age(bit [8:0] tag, bit [8:0] last_retired);
    bit [8:0] age;
    age = tag - last_retired - 9'd1;
    return int'(age);
  endfunction

  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] x;
    x = value;
    x = x ^ (x >> 30);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 27);
    x = x * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 31);
    return x;
  endfunction

  function automatic bit [35:0] base_of(bit [35:0] vpn, bit [1:0] size);
    case (size)
      2'd1:    return {vpn[35:9], 9'd0};
      2'd2:    return {vpn[35:18], 18'd0};
      default: return vpn;
    endcase
  endfunction

  function automatic bit [39:0] frame_of(bit [39:0] ppn, bit [1:0] size, bit [35:0] vpn);
    case (size)
      2'd1:    return {ppn[39:9], vpn[8:0]};
      2'd2:    return {ppn[39:18], vpn[17:0]};
      default: return ppn;
    endcase
  endfunction

  function automatic bit [63:0] request_key(bit [1:0] domain, bit [15:0] asid, bit [35:0] vpn);
    return {10'd0, domain, asid, vpn};
  endfunction

  // ==========================================================================
  // Page table with versions
  // ==========================================================================

  // A page key holds {domain, global, size, asid, base}. Global pages carry
  // ASID zero, so that every ASID of the domain shares them.
  class page_table;
    int unsigned large_share  = 6;
    int unsigned huge_share   = 24;
    int unsigned global_share = 8;
    int unsigned fault_share  = 0;
    bit [63:0]   salt         = 64'h5EED_0F_0FA5_5A11;
    int          version[bit [63:0]];

    function bit [1:0] size_of(bit [1:0] domain, bit [35:0] vpn);
      bit [63:0] huge_hash;
      bit [63:0] large_hash;
      huge_hash  = mix64(salt ^ {44'h1_0000_0000_0, domain, vpn[35:18]});
      large_hash = mix64(salt ^ {35'h2_0000_0000, domain, vpn[35:9]});
      if (huge_share != 0 && huge_hash[31:0] % huge_share == 0) begin
        return 2'd2;
      end
      if (large_share != 0 && large_hash[31:0] % large_share == 0) begin
        return 2'd1;
      end
      return 2'd0;
    endfunction

    function bit global_of(bit [1:0] domain, bit [35:0] vpn);
      bit [1:0]  size;
      bit [63:0] hash;
      size = size_of(domain, vpn);
      hash = mix64(salt ^ {24'h3_0000, domain, size, base_of(vpn, size)});
      return global_share != 0 && hash[31:0] % global_share == 0;
    endfunction

    function bit [63:0] key_of(bit [1:0] domain, bit [15:0] asid, bit [35:0] vpn);
      bit [1:0] size;
      bit       global_page;
      size        = size_of(domain, vpn);
      global_page = global_of(domain, vpn);
      return {7'd0, domain, global_page, size, global_page ? 16'd0 : asid, base_of(vpn, size)};
    endfunction

    function int current(bit [63:0] key);
      return version.exists(key) ? version[key] : 0;
    endfunction

    function void remap(bit [63:0] key);
      version[key] = current(key) + 1;
    endfunction

    // Page-base translation of one version
    function xlate_t entry_of(bit [63:0] key, int ver);
      xlate_t    entry;
      bit [63:0] hash;
      bit [63:0] fault_hash;
      bit [1:0]  size;
      hash       = mix64(key ^ salt ^ (64'(ver) * 64'h9E37_79B9_7F4A_7C15));
      fault_hash = mix64(hash ^ 64'h0F0F);
      size       = key[53:52];
      entry      = '0;
      if (fault_share != 0 && fault_hash[31:0] % fault_share == 0) begin
        entry.fault = 1'b1;
        return entry;
      end
      entry.ppn  = base_of(hash[35:0], size) | {hash[39:36], 36'd0};
      entry.size = size;
      entry.perm = hash[43:40];
      entry.attr = {hash[50:44], key[54]};
      return entry;
    endfunction

    // 4 KB frame of vpn under one version, as the walker returns it
    function xlate_t translate(bit [63:0] key, int ver, bit [35:0] vpn);
      xlate_t entry;
      entry = entry_of(key, ver);
      if (!entry.fault) begin
        entry.ppn = frame_of(entry.ppn, entry.size, vpn);
      end
      return entry;
    endfunction

    function xlate_t walk(bit [1:0] domain, bit [15:0] asid, bit [35:0] vpn);
      bit [63:0] key;
      key = key_of(domain, asid, vpn);
      return translate(key, current(key), vpn);
    endfunction
  endclass

  // ==========================================================================
  // Reference model and scoreboard
  // ==========================================================================

  class l2tlb_reference;
    page_table      table_h;
    longint         now;
    int             errors;
    int             era;
    bit             trace;

    // lookups
    bit [8:0]       last_retired;
    lookup_t        pending[bit [9:0]];
    lookup_t        grace[$];
    longint         grace_until;
    outcome_t       outcomes[int];
    longint         requested_keys[bit [63:0]];
    longint         fill_responses[2][$];
    int             hit_latency_max;
    int             hits;
    int             fills;

    // walks
    walk_t          walks[bit [5:0]];
    walk_t          history[bit [63:0]][$];
    longint         last_return[bit [63:0]];
    bit             flush_done;
    int             walks_issued;

    // forgetting what an invalidation, rekey or reset covered
    longint         reset_kill;
    longint         domain_kill[4];
    longint         asid_kill[bit [17:0]];
    longint         page_kill[bit [63:0]];
    longint         rekey_handshake[4][$];
    longint         rekey_response[4][$];
    invalidation_t  invalidation;
    longint         invalidation_answered;

    // registers
    bit [31:0]      waymask;
    bit             waymask_unsure;
    bit [7:0]       epoch;
    bit [63:0]      key[4];
    bit [63:0]      key_next[4];
    longint         mask_sweep_from;
    longint         mask_sweep_unsure_until;
    longint         core_reset_from;
    int             lookups_accepted;
    int             lookup_count_at[8192];
    int             walk_count_at[8192];

    function new();
      table_h = new();
      now     = 0;
      errors  = 0;
      era     = 0;
      trace   = 0;
      waymask_unsure = 0;
      hit_latency_max = 0;
      hits    = 0;
      fills   = 0;
      core_reset(0);
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR cycle %0d: %s", now, message);
    endfunction

    // ------------------------------------------------------------------------
    // Reset of the core domain
    // ------------------------------------------------------------------------

    function void core_reset(longint cycle);
      foreach (pending[slot]) begin
        grace.push_back(pending[slot]);
      end
      pending.delete();
      grace_until = cycle + 4;
      walks.delete();
      history.delete();
      requested_keys.delete();
      fill_responses[0].delete();
      fill_responses[1].delete();
      era++;
      last_retired     = 9'd511;
      flush_done       = 1'b0;
      reset_kill       = cycle;
      invalidation     = '{default: 0};
      waymask          = WAYMASK_RESET;
      epoch            = '0;
      mask_sweep_from  = -100000;
      mask_sweep_unsure_until = -100000;
      core_reset_from  = cycle;
      lookups_accepted = 0;
      walks_issued     = 0;
      for (int d = 0; d < 4; d++) begin
        key[d]      = '0;
        key_next[d] = '0;
        rekey_handshake[d].delete();
        rekey_response[d].delete();
      end
      foreach (lookup_count_at[i]) begin
        lookup_count_at[i] = 0;
        walk_count_at[i]   = 0;
      end
    endfunction

    // Called once a cycle before any event of that cycle
    function void begin_cycle(longint cycle);
      now = cycle;
      if (grace.size() != 0 && now > grace_until) begin
        grace.delete();
      end
    endfunction

    function void end_cycle();
      lookup_count_at[now % 8192] = lookups_accepted;
      walk_count_at[now % 8192]   = walks_issued;
    endfunction

    // ------------------------------------------------------------------------
    // Lookups
    // ------------------------------------------------------------------------

    function void lookup_accepted(lookup_t lookup);
      bit [9:0] slot;
      slot = {lookup.port, lookup.rob};
      lookup.accepted = now;
      if (pending.exists(slot)) begin
        fail($sformatf("port %0d accepted tag %0d while that tag is still outstanding", lookup.port, lookup.rob));
      end
      pending[slot] = lookup;
      requested_keys[request_key(lookup.domain, lookup.asid, lookup.vpn)] = now;
      lookups_accepted++;
    endfunction

    function void retire(bit [8:0] tag);
      last_retired = tag;
    endfunction

    function void squash(bit [8:0] tag);
      int      squash_age;
      bit [9:0] doomed[$];
      squash_age = tag_age(tag, last_retired);
      foreach (pending[slot]) begin
        if (tag_age(pending[slot].rob, last_retired) >= squash_age) begin
          doomed.push_back(slot);
        end
      end
      foreach (doomed[i]) begin
        pending.delete(doomed[i]);
      end
    endfunction

    // The kill bound below which no answer may still be used by this lookup
    function longint kill_bound(lookup_t lookup, bit [63:0] page);
      longint bound;
      bound = reset_kill;
      if (domain_kill[lookup.domain] > bound) bound = domain_kill[lookup.domain];
      if (!page[54] && asid_kill.exists({lookup.domain, lookup.asid}) && asid_kill[{lookup.domain, lookup.asid}] > bound) begin
        bound = asid_kill[{lookup.domain, lookup.asid}];
      end
      if (page_kill.exists(page) && page_kill[page] > bound) bound = page_kill[page];
      foreach (rekey_response[lookup.domain][i]) begin
        if (lookup.accepted > rekey_response[lookup.domain][i] && rekey_handshake[lookup.domain][i] > bound) begin
          bound = rekey_handshake[lookup.domain][i];
        end
      end
      return bound;
    endfunction

    function xlate_t normal(xlate_t answer);
      xlate_t result;
      result = answer;
      if (result.fault) begin
        result = '0;
        result.fault = 1'b1;
      end
      return result;
    endfunction

    function void response(bit port, bit [8:0] rob, xlate_t seen);
      bit [9:0]  slot;
      lookup_t   lookup;
      bit [63:0] wanted;
      bit [63:0] page;
      walk_t     best;
      bit        explained;
      bit        legal;
      bit        known;
      int        latency;
      int        later;
      longint    bound;
      outcome_t  outcome;
      slot = {port, rob};
      if (!pending.exists(slot)) begin
        foreach (grace[i]) begin
          if (grace[i].port == port && grace[i].rob == rob) begin
            grace.delete(i);
            return;
          end
        end
        fail($sformatf("port %0d answered tag %0d, which has no outstanding lookup", port, rob));
        return;
      end
      lookup = pending[slot];
      pending.delete(slot);
      latency = int'(now - lookup.accepted);
      if (seen.fault && {seen.ppn, seen.size, seen.perm, seen.attr} != '0) begin
        fail($sformatf("port %0d tag %0d: fault response with nonzero ppn, size, perm or attr %h", port, rob, seen));
      end

      // walk that answered this lookup
      wanted    = request_key(lookup.domain, lookup.asid, lookup.vpn);
      explained = 1'b0;
      if (history.exists(wanted)) begin
        foreach (history[wanted][i]) begin
          walk_t walk;
          walk = history[wanted][i];

          // A walk poisoned before the lookup's L3 cycle, four cycles after its transfer, took no merge from it.
          if (walk.answered >= lookup.accepted + 2 && walk.answered < now && walk.answer == seen
              && !(walk.poison_merge >= 0 && walk.poison_merge <= lookup.accepted + 3)) begin
            if (!explained || walk.answered > best.answered) begin
              best = walk;
            end
            explained = 1'b1;
          end
        end
      end

      outcome.done    = 1'b1;
      outcome.cycle   = now;
      outcome.latency = latency;
      outcome.walked  = explained;
      outcome.new_walk = explained && best.requested >= lookup.accepted;
      outcome.answer  = seen;

      if (explained) begin
        later = 0;
        foreach (fill_responses[port][i]) begin
          if (fill_responses[port][i] > best.answered) later++;
        end
        if (now - best.answered > ANSWER_SPACING * (later + 1)) begin
          fail($sformatf("port %0d tag %0d: fill answer left %0d cycles after its walk answer with %0d answers before it",
                         port, rob, now - best.answered, later));
        end
        fill_responses[port].push_back(now);
        while (fill_responses[port].size() > 64) void'(fill_responses[port].pop_front());
        fills++;
        if (lookup.expect_hit) begin
          fail($sformatf("port %0d tag %0d vpn %h: expected a hit, answered from a walk after %0d cycles",
                         port, rob, lookup.vpn, latency));
        end
        if (lookup.expect_walk && !outcome.new_walk) begin
          fail($sformatf("port %0d tag %0d vpn %h: expected a new walk, answered from a walk issued before it",
                         port, rob, lookup.vpn));
        end
      end else begin
        hits++;
        if (latency > hit_latency_max) hit_latency_max = latency;
        if (latency > HIT_LATENCY) begin
          fail($sformatf("port %0d tag %0d vpn %h domain %0d asid %h: answered after %0d cycles, not as a hit and by no walk",
                         port, rob, lookup.vpn, lookup.domain, lookup.asid, latency));
        end
        if (seen.fault) begin
          fail($sformatf("port %0d tag %0d vpn %h: fault answered without a walk", port, rob, lookup.vpn));
        end
        if (lookup.expect_walk) begin
          fail($sformatf("port %0d tag %0d vpn %h domain %0d: expected a new walk, answered as a hit after %0d cycles",
                         port, rob, lookup.vpn, lookup.domain, latency));
        end
        page  = table_h.key_of(lookup.domain, lookup.asid, lookup.vpn);
        bound = kill_bound(lookup, page);
        legal = 1'b0;
        known = 1'b0;
        for (int ver = table_h.current(page); ver >= 0; ver--) begin
          if (normal(table_h.translate(page, ver, lookup.vpn)) == seen) begin
            known = 1'b1;
            if (last_return.exists({page[56:0], 7'(ver)}) && last_return[{page[56:0], 7'(ver)}] > bound) begin
              legal = 1'b1;
            end
          end
        end
        if (!known) begin
          fail($sformatf("port %0d tag %0d vpn %h domain %0d asid %h: hit carries %h, no version of the page",
                         port, rob, lookup.vpn, lookup.domain, lookup.asid, seen));
        end else if (!legal) begin
          fail($sformatf("port %0d tag %0d vpn %h domain %0d asid %h: hit carries %h, a translation no longer allowed",
                         port, rob, lookup.vpn, lookup.domain, lookup.asid, seen));
        end
      end
      if (trace) begin
        $display("cycle %0d: port %0d tag %0d vpn %h domain %0d asid %h answered after %0d cycles%s: %h",
                 now, port, rob, lookup.vpn, lookup.domain, lookup.asid, latency, explained ? " by a walk" : "", seen);
      end
      if (lookup.ticket != 0) begin
        outcomes[lookup.ticket] = outcome;
      end
    endfunction

    function longint oldest_pending();
      longint oldest;
      oldest = now;
      foreach (pending[slot]) begin
        if (pending[slot].accepted < oldest) oldest = pending[slot].accepted;
      end
      return oldest;
    endfunction

    // ------------------------------------------------------------------------
    // Walker
    // ------------------------------------------------------------------------

    function bit covers_walk(bit [1:0] kind, bit [1:0] domain, bit [15:0] asid, bit [35:0] vpn, walk_t walk);
      case (kind)
        INV_PAGE:   return walk.domain == domain && walk.vpn[35:18] == vpn[35:18];
        INV_ASID:   return walk.domain == domain && walk.asid == asid;
        INV_DOMAIN: return walk.domain == domain;
        default:    return 1'b1;
      endcase
    endfunction

    function void walk_request(bit [5:0] id, bit [1:0] domain, bit [15:0] asid, bit [35:0] vpn);
      walk_t     walk;
      bit [63:0] wanted;
      if (!flush_done) begin
        fail($sformatf("walk %0d issued before the walker flush finished", id));
      end
      if (walks.exists(id)) begin
        fail($sformatf("walk id %0d issued again before its answer", id));
      end
      wanted = request_key(domain, asid, vpn);
      if (!requested_keys.exists(wanted)) begin
        fail($sformatf("walk %0d for vpn %h asid %h domain %0d matches no accepted lookup", id, vpn, asid, domain));
      end
      walk.id            = id;
      walk.vpn           = vpn;
      walk.asid          = asid;
      walk.domain        = domain;
      walk.requested     = now;
      walk.answered      = -1;
      walk.poison_merge  = -1;
      walk.poison_return = -1;
      walk.answer        = '0;
      walks[id]          = walk;
      walks_issued++;
    endfunction

    function void walk_answer(bit [5:0] id, xlate_t answer);
      walk_t     walk;
      bit [63:0] wanted;
      bit [63:0] page;
      if (!walks.exists(id)) return;
      walk = walks[id];
      walks.delete(id);
      walk.answered = now;
      walk.answer   = normal(answer);
      wanted = request_key(walk.domain, walk.asid, walk.vpn);
      history[wanted].push_back(walk);
      while (history[wanted].size() > 6) void'(history[wanted].pop_front());
      if (invalidation.active && walk.poison_return == invalidation.accepted) invalidation_answered = now;
      if (walk.poison_return >= 0 && now >= walk.poison_return) return;
      if (answer.fault) return;
      page = table_h.key_of(walk.domain, walk.asid, walk.vpn);
      for (int ver = table_h.current(page); ver >= 0; ver--) begin
        if (normal(table_h.translate(page, ver, walk.vpn)) == walk.answer) begin
          last_return[{page[56:0], 7'(ver)}] = now;
          break;
        end
      end
    endfunction

    function void flush_acknowledged();
      flush_done = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Invalidation
    // ------------------------------------------------------------------------

    function void invalidation_accepted(bit [1:0] kind, bit [1:0] domain, bit [15:0] asid, bit [35:0] vpn);
      if (invalidation.active) begin
        fail("an invalidation was accepted while another runs");
      end
      invalidation = '{active: 1'b1, kind: kind, domain: domain, asid: asid, vpn: vpn, accepted: now};
      invalidation_answered = now;
      foreach (walks[id]) begin
        if (walks[id].requested <= now && covers_walk(kind, domain, asid, vpn, walks[id])) begin
          if (walks[id].poison_merge < 0) walks[id].poison_merge = now;
          if (walks[id].poison_return < 0) walks[id].poison_return = now;
        end
      end
    endfunction

    function void invalidation_done();
      bit [63:0] page;
      if (!invalidation.active) begin
        fail("inv_done with no invalidation running");
        return;
      end
      case (invalidation.kind)
        INV_PAGE: begin
          page = table_h.key_of(invalidation.domain, invalidation.asid, invalidation.vpn);
          page_kill[page] = invalidation.accepted;
        end
        INV_ASID: begin
          asid_kill[{invalidation.domain, invalidation.asid}] = invalidation.accepted;
        end
        INV_DOMAIN: begin
          domain_kill[invalidation.domain] = invalidation.accepted;
        end
        default: begin
          for (int d = 0; d < 4; d++) domain_kill[d] = invalidation.accepted;
        end
      endcase
      invalidation.active = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    function bit [31:0] byte_mask(bit [3:0] strobe);
      return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    endfunction

    // 2 certain busy, 1 unsure, 0 certain idle, over the cycles first to last
    function int rekey_busy(int d, longint first, longint last);
      int verdict;
      verdict = 0;
      foreach (rekey_response[d][i]) begin
        if (last < rekey_response[d][i] + 500 && first >= rekey_response[d][i]) begin
          verdict = 2;
        end else if (last >= rekey_handshake[d][i] && first <= rekey_response[d][i] + SWEEP_BOUND + 8 && verdict < 1) begin
          verdict = 1;
        end
      end
      return verdict;
    endfunction

    function int mask_busy(longint first, longint last);
      if (first >= mask_sweep_from && last < mask_sweep_from + 240) return 2;
      if (first <= mask_sweep_unsure_until) return 1;
      return 0;
    endfunction

    function int any_sweep_busy(longint first, longint last);
      int verdict;
      verdict = mask_busy(first, last);
      for (int d = 0; d < 4; d++) begin
        int one;
        one = rekey_busy(d, first, last);
        if (one > verdict) verdict = one;
      end
      if (verdict == 0 && invalidation.active) verdict = 1;
      return verdict;
    endfunction

    function bit masks_acceptable(bit [31:0] old_masks, bit [31:0] new_masks);
      for (int d = 0; d < 4; d++) begin
        bit [7:0] others_new;
        bit [7:0] others_old;
        others_new = 8'h00;
        others_old = 8'h00;
        for (int e = 0; e < 4; e++) begin
          if (e != d) begin
            others_new = others_new | new_masks[8*e +: 8];
            others_old = others_old | old_masks[8*e +: 8];
          end
        end
        if ((new_masks[8*d +: 8] & others_new) != 0) return 1'b0;
        if ((new_masks[8*d +: 8] & ~old_masks[8*d +: 8] & others_old) != 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    // Applies a write that ended with resp; handshake is the cycle both halves
    // had arrived and answered the cycle of the response.
    function void write_done(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, bit [1:0] resp,
                             longint handshake, longint answered, bit during_reset);
      bit [31:0] mask;
      bit [31:0] merged;
      int        expected;
      address[1:0] = 2'b00;
      mask = byte_mask(strobe);
      if (during_reset) begin
        if (resp != RESP_SLVERR) fail($sformatf("write to %h cut by a core reset ended with %0d, not SLVERR", address, resp));
        return;
      end
      expected = -1;
      case (address)
        12'h004: begin
          bit [3:0] asked;
          int       worst;
          asked = strobe[0] ? data[3:0] : 4'h0;
          worst = 0;
          for (int d = 0; d < 4; d++) begin
            if (asked[d]) begin
              int one;
              one = rekey_busy(d, handshake, answered);
              if (one == 0 && mask_busy(handshake, answered) != 0) one = 1;
              if (one == 0 && invalidation.active) one = 1;
              if (one > worst) worst = one;
            end
          end
          expected = worst == 2 ? RESP_SLVERR : (worst == 0 ? RESP_OKAY : -1);
          if (resp == RESP_OKAY) begin
            for (int d = 0; d < 4; d++) begin
              if (asked[d]) begin
                key[d] = key_next[d];
                epoch[2*d +: 2] = epoch[2*d +: 2] + 2'd1;
                rekey_handshake[d].push_back(handshake);
                rekey_response[d].push_back(answered);
                foreach (walks[id]) begin
                  if (walks[id].domain == d && walks[id].requested < handshake) begin
                    if (walks[id].poison_merge < 0) walks[id].poison_merge = answered;
                    if (walks[id].poison_return < 0) walks[id].poison_return = answered;
                  end
                end
              end
            end
          end
        end
        12'h008: begin
          int busy;
          merged = (waymask & ~mask) | (data & mask);
          busy   = any_sweep_busy(handshake, answered);
          if (!masks_acceptable(waymask, merged) || busy == 2) begin
            expected = RESP_SLVERR;
          end else if (busy == 0) begin
            expected = RESP_OKAY;
          end
          if (resp == RESP_OKAY) begin
            bit removed;
            removed = 1'b0;
            for (int d = 0; d < 4; d++) begin
              if ((waymask[8*d +: 8] & ~merged[8*d +: 8]) != 0) removed = 1'b1;
            end
            waymask = merged;
            if (removed) begin
              mask_sweep_from = answered;
              mask_sweep_unsure_until = handshake + 450;
            end
          end
        end
        12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C: begin
          int d;
          d = (address - 12'h010) / 8;
          expected = RESP_OKAY;
          if (address[2]) begin
            key_next[d][63:32] = (key_next[d][63:32] & ~mask) | (data & mask);
          end else begin
            key_next[d][31:0] = (key_next[d][31:0] & ~mask) | (data & mask);
          end
        end
        default: begin
          expected = RESP_SLVERR;
        end
      endcase
      if (expected >= 0 && resp != 2'(expected)) begin
        fail($sformatf("write %h to %h strobe %b ended with %0d, expected %0d", data, address, strobe, resp, expected));
      end
    endfunction

    // Window of a counter read, from the read handshake to its data
    function void check_count(string name, int count_at[8192], bit [31:0] value, longint first, longint last);
      int low;
      int high;
      low  = first - 6 > core_reset_from ? count_at[(first - 6) % 8192] : 0;
      high = count_at[(last - 1) % 8192];
      if (value < low || value > high) begin
        fail($sformatf("%s read %0d, outside %0d to %0d", name, value, low, high));
      end
    endfunction

    function void read_done(bit [11:0] address, bit [31:0] value, bit [1:0] resp, longint first, longint last,
                            bit during_reset);
      address[1:0] = 2'b00;
      if (during_reset) begin
        if (resp != RESP_SLVERR) fail($sformatf("read of %h cut by a core reset ended with %0d, not SLVERR", address, resp));
        return;
      end
      case (address)
        12'h000: begin
          int any;
          any = any_sweep_busy(first, last);
          if (!value[0]) fail("STATUS shows init not done");
          if (value[31:9] != 0) fail($sformatf("STATUS reserved bits set: %h", value));
          if ((value[5:2] != 0 || value[6]) && !value[1]) fail($sformatf("STATUS %h: a sweep busy but bit 1 low", value));
          for (int d = 0; d < 4; d++) begin
            int busy;
            busy = rekey_busy(d, first, last);
            if (busy == 2 && !value[2 + d]) fail($sformatf("STATUS %h: domain %0d rekey sweep shown done too early", value, d));
            if (busy == 0 && value[2 + d]) fail($sformatf("STATUS %h: domain %0d rekey sweep shown busy", value, d));
          end
          if (mask_busy(first, last) == 2 && !value[6]) fail($sformatf("STATUS %h: mask sweep shown done too early", value));
          if (mask_busy(first, last) == 0 && value[6]) fail($sformatf("STATUS %h: mask sweep shown busy", value));
          if (any == 0 && value[1]) fail($sformatf("STATUS %h: sweep shown busy with none running", value));
          if (any == 2 && !value[1]) fail($sformatf("STATUS %h: sweep shown idle while one runs", value));
        end
        12'h004: begin
          if (value[31:4] != 0) fail($sformatf("REKEY read %h has bits above 3", value));
          for (int d = 0; d < 4; d++) begin
            int busy;
            busy = rekey_busy(d, first, last);
            if (busy == 2 && !value[d]) fail($sformatf("REKEY read %h: domain %0d shown done too early", value, d));
            if (busy == 0 && value[d]) fail($sformatf("REKEY read %h: domain %0d shown busy", value, d));
          end
        end
        12'h008: begin
          if (!waymask_unsure && value != waymask) fail($sformatf("WAYMASK read %h, expected %h", value, waymask));
        end
        12'h00C: begin
          if (value != {24'd0, epoch}) fail($sformatf("EPOCH read %h, expected %h", value, epoch));
        end
        12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C: begin
          if (value != 0) fail($sformatf("write-only register %h read %h", address, value));
        end
        12'h040: check_count("LOOKUPS", lookup_count_at, value, first, last);
        12'h04C: check_count("WALKS", walk_count_at, value, first, last);
        12'h044, 12'h048, 12'h050, 12'h054: begin
          int high;
          high = lookup_count_at[(last - 1) % 8192];
          if (value > high) fail($sformatf("counter %h read %0d, above the %0d lookups", address, value, high));
        end
        default: begin
          if (value != 0) fail($sformatf("unmapped address %h read %h", address, value));
        end
      endcase
      if (address inside {12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020,
                          12'h024, 12'h028, 12'h02C, 12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054}) begin
        if (resp != RESP_OKAY) fail($sformatf("read of %h ended with %0d", address, resp));
      end else if (resp != RESP_SLVERR) begin
        fail($sformatf("read of unmapped %h ended with %0d, not SLVERR", address, resp));
      end
    endfunction
  endclass

endpackage
