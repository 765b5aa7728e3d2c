// ============================================================================
// l2tlb_sweep.sv
// Sweep, invalidation and probe engine
// ============================================================================

module l2tlb_sweep
  import l2tlb_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,

  // Invalidation port
  input  logic                            inv_req_valid,
  output logic                            inv_req_ready,
  input  logic [1:0]                      inv_req_kind,
  input  logic [VPN_W-1:0]                inv_req_vpn,
  input  logic [ASID_W-1:0]               inv_req_asid,
  input  logic [DOM_W-1:0]                inv_req_domain,
  output logic                            inv_done,

  // Configuration and control
  input  logic                            init_done,
  input  logic [DOMAINS-1:0][WAYS-1:0]    waymask,
  // the stale compare runs in the ways, which take the epochs directly
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DOMAINS-1:0][EPOCH_W-1:0] epoch,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [DOMAINS-1:0][KEY_W-1:0]   key,
  input  logic [DOMAINS-1:0]              rekey_start,
  input  logic [DOMAINS-1:0][WAYS-1:0]    mask_removed,
  input  logic                            mask_sweep_start,
  input  logic [1:0]                      large_page_set,
  input  logic [1:0][DOM_W-1:0]           large_page_domain,
  input  logic                            poisoned_pending,

  // Fill buffer poison
  output logic                            inv_poison_valid,
  output logic [1:0]                      inv_poison_kind,
  output logic [DOM_W-1:0]                inv_poison_domain,
  output logic [ASID_W-1:0]               inv_poison_asid,
  output logic [VPN_W-1:0]                inv_poison_vpn,

  // Status
  output logic [DOMAINS-1:0]              domain_sweeping,
  output logic [DOMAINS-1:0]              rekey_sweeping,
  output logic                            mask_sweep_busy,
  output logic                            invalidation_busy,
  output logic                            sweep_busy,

  // Sweep bus to both banks
  output logic [WAYS-1:0]                 sweep_ways,
  output logic [SET_W-1:0]                sweep_set,
  output logic [WAYS-1:0]                 sweep_read,
  output logic [WAYS-1:0]                 sweep_write,
  output logic [WAYS-1:0]                 sweep_clear,
  output logic [DOMAINS-1:0]              sweep_rekey,
  output logic                            sweep_match_asid,
  output logic                            sweep_match_page,
  output logic [DOM_W-1:0]                sweep_domain,
  output logic [ASID_W-1:0]               sweep_asid,
  output logic [VPN_W-1:0]                sweep_vpn,
  output logic [1:0]                      sweep_probe_valid,
  output logic [SET_W-1:0]                sweep_probe_set,
  input  logic [1:0]                      sweep_probe_done
);

  // Sweeps sharing the pass: one for each domain's rekey, the mask removal
  // and the invalidation
  localparam int SWEEPS       = DOMAINS + 2;
  localparam int MASK         = DOMAINS;
  localparam int INVALIDATION = DOMAINS + 1;

  typedef enum logic [2:0] {
    IDLE,
    POISON,
    SETTLE,
    SETTLE_LATE,
    DECIDE,
    PROBE,
    SWEEP,
    DRAIN
  } state_t;

  localparam int PAIR_W = SET_W - 1;

  // Pass
  logic [PAIR_W-1:0]             pair_q;
  logic [1:0]                    phase_q;
  logic                          running_q;
  logic [SET_W-1:0]              set_q;
  logic [WAYS-1:0]               read_q;
  logic [WAYS-1:0]               write_q;
  logic [WAYS-1:0]               clear_q;
  logic [WAYS-1:0]               owned_q;
  logic [SWEEPS-1:0]             pending_q;
  logic [SWEEPS-1:0]             active_q;
  logic [SWEEPS-1:0][PAIR_W-1:0] join_q;
  logic [WAYS-1:0]               mask_ways_q;
  logic [WAYS-1:0]               mask_ways_d;

  logic [SWEEPS-1:0][WAYS-1:0]   sweep_ways_of;
  logic [SWEEPS-1:0]             compares;
  logic [SWEEPS-1:0]             starts;
  logic [SWEEPS-1:0]             leaving;
  logic [SWEEPS-1:0]             joining;
  logic [SWEEPS-1:0]             pending_d;
  logic [SWEEPS-1:0]             active_d;
  logic                          end_of_pair;
  logic                          boundary;
  logic [PAIR_W-1:0]             next_pair;
  logic [1:0]                    next_phase;
  logic [WAYS-1:0]               compare_ways;
  logic [WAYS-1:0]               clear_ways;
  logic [WAYS-1:0]               owned_d;

  // Invalidation
  state_t                        state_q;
  state_t                        state_d;
  logic                          ready_q;
  logic                          done_q;
  logic [1:0]                    kind_q;
  logic [VPN_W-1:0]              vpn_q;
  logic [ASID_W-1:0]             asid_q;
  logic [DOM_W-1:0]              domain_q;
  logic [1:0]                    kind_d;
  logic [DOM_W-1:0]              domain_d;
  logic                          probe_bank_q;
  logic [SET_W-1:0]              probe_set_q;
  logic [VPN_W-1:0]              probe_round_one_q;
  logic [VPN_W-1:0]              probe_key_q;
  logic [3:0]                    probe_parity_q;
  logic [1:0]                    drain_q;
  logic                          match_asid_q;
  logic                          match_page_q;
  logic [DOMAINS-1:0]            large_page_q;
  logic                          accept;
  logic                          use_probe;
  logic                          drained;
  logic [WAYS-1:0]               invalidation_ways;
  logic [DOMAINS-1:0]            invalidation_domains;
  logic [DOMAINS-1:0]            invalidation_domains_d;
  logic [DOMAINS-1:0]            domain_sweeping_q;
  logic [DOMAINS-1:0]            large_page_clear;
  logic [DOMAINS-1:0]            large_page_new;

  // --------------------------------------------------------------------------
  // Sweeps and their ways
  // --------------------------------------------------------------------------

  assign invalidation_ways    = (kind_q == INV_ALL) ? '1 : waymask[domain_q];
  assign invalidation_domains = (kind_q == INV_ALL) ? '1 : (DOMAINS'(1) << domain_q);

  always_comb begin
    for (int domain = 0; domain < DOMAINS; domain++) begin
      sweep_ways_of[domain] = waymask[domain];
      compares[domain]      = 1'b1;
      starts[domain]        = rekey_start[domain];
    end
    sweep_ways_of[MASK]         = mask_ways_d;
    compares[MASK]              = 1'b0;
    starts[MASK]                = mask_sweep_start;
    sweep_ways_of[INVALIDATION] = invalidation_ways;
    compares[INVALIDATION]      = (kind_q == INV_ASID) | (kind_q == INV_PAGE);
    starts[INVALIDATION]        = (state_q == DECIDE) & ~use_probe;
  end

  // The ways of a mask sweep count from its start cycle, so that owned_q
  // never takes the ways of the previous one
  always_comb begin
    mask_ways_d = mask_ways_q;
    if (mask_sweep_start) begin
      mask_ways_d = (mask_ways_q & {WAYS{pending_q[MASK] | active_q[MASK]}})
                  | mask_removed[0] | mask_removed[1] | mask_removed[2] | mask_removed[3];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mask_ways_q <= '0;
    end else begin
      mask_ways_q <= mask_ways_d;
    end
  end

  // --------------------------------------------------------------------------
  // Pass over the sets
  // --------------------------------------------------------------------------

  // The pass takes the sets in pairs. With a compare sweep in it, a pair
  // takes four cycles (read, read, write, write), because each compare is
  // registered before its write. A pass of write-only sweeps writes one set
  // a cycle. A sweep joins at the next pair to start and leaves after a full
  // circle. A sweep started again while it runs joins again and restarts
  // its circle.
  assign end_of_pair = running_q & (phase_q == 2'd3);
  assign boundary    = ~running_q | end_of_pair;
  assign next_pair   = pair_q + PAIR_W'(end_of_pair);

  always_comb begin
    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
      leaving[sweep] = end_of_pair & active_q[sweep] & (join_q[sweep] == pair_q + 1'b1);
      joining[sweep] = boundary & pending_q[sweep] & init_done;
    end
  end

  assign pending_d = (pending_q & ~joining) | starts;
  assign active_d  = (active_q & ~leaving) | joining;

  always_comb begin
    compare_ways = '0;
    clear_ways   = '0;
    owned_d      = '0;
    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
      if (active_d[sweep] & compares[sweep]) begin
        compare_ways = compare_ways | sweep_ways_of[sweep];
      end
      if (active_d[sweep] & ~compares[sweep]) begin
        clear_ways = clear_ways | sweep_ways_of[sweep];
      end
      if (active_d[sweep] | pending_d[sweep]) begin
        owned_d = owned_d | sweep_ways_of[sweep];
      end
    end
  end

  // Phases 0 and 1 read the even and odd set, phases 2 and 3 write them
  always_comb begin
    if (!boundary) begin
      next_phase = phase_q + 1'b1;
    end else if ((active_d & compares) != '0) begin
      next_phase = 2'd0;
    end else begin
      next_phase = 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_q    <= '0;
      phase_q   <= '0;
      running_q <= 1'b0;
      set_q     <= '0;
      read_q    <= '0;
      write_q   <= '0;
      clear_q   <= '0;
      owned_q   <= '0;
      pending_q <= '0;
      active_q  <= '0;
    end else begin
      pair_q    <= next_pair;
      phase_q   <= next_phase;
      running_q <= active_d != '0;
      set_q     <= {next_pair, next_phase[0]};
      owned_q   <= owned_d;
      pending_q <= pending_d;
      active_q  <= active_d;
      if (active_d == '0) begin
        read_q  <= '0;
        write_q <= '0;
        clear_q <= '0;
      end else if (!next_phase[1]) begin
        read_q  <= compare_ways;
        write_q <= '0;
        clear_q <= '0;
      end else begin
        read_q  <= '0;
        write_q <= compare_ways;
        clear_q <= clear_ways;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
      if (joining[sweep]) begin
        join_q[sweep] <= next_pair;
      end
    end
  end

  assign sweep_ways  = owned_q;
  assign sweep_set   = set_q;
  assign sweep_read  = read_q;
  assign sweep_write = write_q;
  assign sweep_clear = clear_q;
  assign sweep_rekey = active_q[DOMAINS-1:0];

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign rekey_sweeping    = pending_q[DOMAINS-1:0] | active_q[DOMAINS-1:0];
  assign mask_sweep_busy   = pending_q[MASK] | active_q[MASK];
  assign sweep_busy        = (pending_q | active_q) != '0;
  assign invalidation_busy = state_q != IDLE;
  assign domain_sweeping   = domain_sweeping_q;

  // Domains under a sweep
  // The install pick and the lookups read these flags at the start of long
  // paths, so they are registered from the sweep registers' next state.
  assign kind_d   = accept ? inv_req_kind : kind_q;
  assign domain_d = accept ? inv_req_domain : domain_q;
  assign invalidation_domains_d = (kind_d == INV_ALL) ? '1 : (DOMAINS'(1) << domain_d);

  always_ff @(posedge clk) begin
    if (reset) begin
      domain_sweeping_q <= '0;
    end else begin
      domain_sweeping_q <= pending_d[DOMAINS-1:0] | active_d[DOMAINS-1:0]
                         | (invalidation_domains_d & {DOMAINS{pending_d[INVALIDATION] | active_d[INVALIDATION]}});
    end
  end

  // --------------------------------------------------------------------------
  // Invalidation request
  // --------------------------------------------------------------------------

  assign accept = ready_q & inv_req_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      kind_q   <= '0;
      vpn_q    <= '0;
      asid_q   <= '0;
      domain_q <= '0;
    end else if (accept) begin
      kind_q   <= inv_req_kind;
      vpn_q    <= inv_req_vpn;
      asid_q   <= inv_req_asid;
      domain_q <= inv_req_domain;
    end
  end

  // The fill buffer registers the request at the same edge as kind_q
  assign inv_poison_valid  = accept;
  assign inv_poison_kind   = inv_req_kind;
  assign inv_poison_domain = inv_req_domain;
  assign inv_poison_asid   = inv_req_asid;
  assign inv_poison_vpn    = inv_req_vpn;

  // --------------------------------------------------------------------------
  // Invalidation sequence
  // --------------------------------------------------------------------------

  // The choice between probe and sweep is made four cycles after the
  // acceptance. An install written up to one cycle after the acceptance has
  // set its large-page flag by then, because the install engine registers
  // the cancel, and a later one is cancelled.
  assign use_probe = (kind_q == INV_PAGE) & ~large_page_q[domain_q];
  assign drained   = (drain_q == 2'd3) & ~poisoned_pending;

  always_comb begin
    state_d = state_q;
    case (state_q)
      IDLE: begin
        if (accept) begin
          state_d = POISON;
        end
      end
      POISON:      state_d = SETTLE;
      SETTLE:      state_d = SETTLE_LATE;
      SETTLE_LATE: state_d = DECIDE;
      DECIDE:      state_d = use_probe ? PROBE : SWEEP;
      PROBE: begin
        if (sweep_probe_done[probe_bank_q]) begin
          state_d = DRAIN;
        end
      end
      SWEEP: begin
        if (leaving[INVALIDATION]) begin
          state_d = DRAIN;
        end
      end
      DRAIN: begin
        if (drained) begin
          state_d = IDLE;
        end
      end
      default: state_d = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
      ready_q <= 1'b0;
      done_q  <= 1'b0;
      drain_q <= '0;
    end else begin
      state_q <= state_d;
      ready_q <= init_done & (state_q == IDLE) & (state_d == IDLE);
      done_q  <= (state_q == DRAIN) & drained;
      drain_q <= (state_q == DRAIN) ? drain_q + 2'(drain_q != 2'd3) : '0;
    end
  end

  assign inv_req_ready = ready_q;
  assign inv_done      = done_q;

  // --------------------------------------------------------------------------
  // Page probe
  // --------------------------------------------------------------------------

  // Round one, the key of round two and the parity are registered together
  // every cycle, so a rekey edge just before DECIDE never mixes two keys.
  always_ff @(posedge clk) begin
    probe_round_one_q <= hash_round_one(vpn_q, key[domain_q]);
    probe_key_q       <= key[domain_q][KEY_W-1:KEY_W-VPN_W];
    for (int part = 0; part < 4; part++) begin
      probe_parity_q[part] <= ^(vpn_q[9 * part +: 9] & key[domain_q][9 * part +: 9]);
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == DECIDE) begin
      probe_bank_q <= vpn_q[0] ^ (^probe_parity_q);
      probe_set_q  <= hash_round_two(probe_round_one_q, {probe_key_q, (KEY_W - VPN_W)'(0)});
    end
  end

  assign sweep_probe_valid = {2{state_q == PROBE}} & {probe_bank_q, ~probe_bank_q};
  assign sweep_probe_set   = probe_set_q;
  // The match kinds go out from flops, taken from the next state
  always_ff @(posedge clk) begin
    if (reset) begin
      match_asid_q <= 1'b0;
      match_page_q <= 1'b0;
    end else begin
      match_asid_q <= (state_d == SWEEP) & (kind_q == INV_ASID);
      match_page_q <= ((state_d == SWEEP) | (state_d == PROBE)) & (kind_q == INV_PAGE);
    end
  end

  assign sweep_match_asid  = match_asid_q;
  assign sweep_match_page  = match_page_q;
  assign sweep_domain      = domain_q;
  assign sweep_asid        = asid_q;
  assign sweep_vpn         = vpn_q;

  // --------------------------------------------------------------------------
  // Large-page flags
  // --------------------------------------------------------------------------

  // Only a sweep that removes every entry of a domain clears its flag, and a
  // new large page wins over the clear
  assign large_page_new = ({DOMAINS{large_page_set[0]}} & (DOMAINS'(1) << large_page_domain[0]))
                        | ({DOMAINS{large_page_set[1]}} & (DOMAINS'(1) << large_page_domain[1]));
  assign large_page_clear = invalidation_domains
                          & {DOMAINS{(state_q == SWEEP) & leaving[INVALIDATION]
                                     & ((kind_q == INV_DOMAIN) | (kind_q == INV_ALL))}};

  always_ff @(posedge clk) begin
    if (reset) begin
      large_page_q <= '0;
    end else begin
      large_page_q <= (large_page_q & ~large_page_clear) | large_page_new;
    end
  end

endmodule
