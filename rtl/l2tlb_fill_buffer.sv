// ============================================================================
// l2tlb_fill_buffer.sv
// Speculative fill buffer between the walker and the array
// ============================================================================

module l2tlb_fill_buffer
  import l2tlb_pkg::*;
#(
  parameter int ENTRIES = 48
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   retire_valid_q,
  input  logic [8:0]             retire_tag_q,
  input  logic                   squash_valid_q,
  input  logic [8:0]             squash_tag_q,
  input  logic [8:0]             last_retired,

  input  logic [1:0]             search_valid,
  input  logic [1:0]             search_array_hit,
  input  logic [1:0]             search_stale,
  input  logic [1:0][35:0]       search_vpn,
  input  logic [1:0][15:0]       search_asid,
  input  logic [1:0][1:0]        search_domain,
  // staleness arrives as search_stale
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][1:0]        search_epoch,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]             search_bank,
  input  logic [1:0][7:0]        search_set,
  input  logic [1:0][8:0]        search_rob,
  output logic [1:0]             buffer_hit,
  output xlate_t [1:0]           buffer_xlate,

  output logic [5:0]             free_entries,
  input  logic                   credit_wait,

  output logic [1:0]             answer_valid,
  output logic [1:0][8:0]        answer_rob,
  output xlate_t [1:0]           answer_xlate,
  output logic [1:0]             answer_fault,
  input  logic [1:0]             answer_take,

  output logic                   ptw_req_valid,
  input  logic                   ptw_req_ready,
  output logic [35:0]            ptw_req_vpn,
  output logic [15:0]            ptw_req_asid,
  output logic [1:0]             ptw_req_domain,
  output logic [5:0]             ptw_req_id,
  input  logic                   ptw_rsp_valid,
  input  logic [5:0]             ptw_rsp_id,
  input  logic [39:0]            ptw_rsp_ppn,
  input  logic [1:0]             ptw_rsp_size,
  input  logic [3:0]             ptw_rsp_perm,
  input  logic [7:0]             ptw_rsp_attr,
  input  logic                   ptw_rsp_fault,
  output logic                   ptw_flush_req,
  input  logic                   ptw_flush_ack,

  input  logic [3:0][1:0]        epoch,
  input  logic [3:0]             domain_sweeping,
  input  logic [3:0]             mask_empty,
  output logic [1:0]             install_valid,
  output logic [1:0][5:0]        install_index,
  output entry_t [1:0]           install_entry,
  output logic [1:0][7:0]        install_set,
  input  logic [1:0]             install_accept,
  output logic [1:0]             install_cancel,
  input  logic [1:0]             install_done,
  input  logic [1:0][5:0]        install_done_index,

  input  logic [3:0]             rekey_poison,
  input  logic                   inv_poison_valid,
  input  logic [1:0]             inv_poison_kind,
  input  logic [1:0]             inv_poison_domain,
  input  logic [15:0]            inv_poison_asid,
  // a page poison compares bits 35:18 only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]            inv_poison_vpn,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   poisoned_pending,

  output logic                   flush_pending,
  output logic                   walk_issued
);

  localparam int XLATE_W   = PPN_W + SIZE_W + PERM_W + ATTR_W;
  localparam int COUNT_W   = 6;
  localparam int AGE_KEY_W = ROB_W + 2;

  typedef struct packed {
    logic [VPN_W-1:0]  vpn;
    logic [ASID_W-1:0] asid;
    logic [DOM_W-1:0]  domain;
    logic              bank;
    logic [SET_W-1:0]  set;
    logic [ROB_W-1:0]  rob;
    logic              port;
    logic              stale;
    logic [ID_W-1:0]   primary;
  } request_t;

  typedef enum logic [2:0] {
    STATE_FREE    = 3'd0,
    STATE_QUEUED  = 3'd1,
    STATE_SENT    = 3'd2,
    STATE_WAITING = 3'd3,
    STATE_FILLED  = 3'd4,
    STATE_FAULTED = 3'd5
  } state_t;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic logic [ENTRIES-1:0] first_one(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] below;
    below = vector << 1;
    for (int shift = 1; shift < ENTRIES; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return vector & ~below;
  endfunction

  function automatic logic [ENTRIES-1:0] last_one(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] above;
    above = vector >> 1;
    for (int shift = 1; shift < ENTRIES; shift = shift * 2) begin
      above = above | (above >> shift);
    end
    return vector & ~above;
  endfunction

  function automatic logic [ID_W-1:0] index_of(input logic [ENTRIES-1:0] onehot);
    logic [ID_W-1:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      index = index | ({ID_W{onehot[i]}} & ID_W'(i));
    end
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Poison request, registered
  // --------------------------------------------------------------------------

  // Rekeys and invalidations are registered at the edge that accepts them.
  // In the next cycle the registered request masks the matching entries,
  // those allocated or filled at that edge included, and the entry flags
  // hold the poison from then on.
  logic [3:0]        rekey_q;
  logic              inv_valid_q;
  logic [1:0]        inv_kind_q;
  logic [DOM_W-1:0]  inv_domain_q;
  logic [ASID_W-1:0] inv_asid_q;
  logic [17:0]       inv_page_q;
  logic              poison_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      rekey_q     <= '0;
      inv_valid_q <= 1'b0;
    end else begin
      rekey_q     <= rekey_poison;
      inv_valid_q <= inv_poison_valid;
    end
  end

  l2tlb_clock_gate u_poison_gate (
    .clk         (clk),
    .enable      (inv_poison_valid),
    .test_enable (scan_en),
    .gated_clk   (poison_clk)
  );

  always_ff @(posedge poison_clk) begin
    inv_kind_q   <= inv_poison_kind;
    inv_domain_q <= inv_poison_domain;
    inv_asid_q   <= inv_poison_asid;
    inv_page_q   <= inv_poison_vpn[35:18];
  end

  // --------------------------------------------------------------------------
  // Entry registers
  // --------------------------------------------------------------------------

  state_t              entry_state     [ENTRIES];
  logic [ENTRIES-1:0]  entry_retired;
  logic [ENTRIES-1:0]  entry_squashed;
  logic [ENTRIES-1:0]  entry_answered;
  logic [ENTRIES-1:0]  entry_poisoned;
  logic [ENTRIES-1:0]  entry_installing;
  logic [ENTRIES-1:0]  entry_wrapped;

  logic [VPN_W-1:0]    entry_vpn       [ENTRIES];
  logic [ASID_W-1:0]   entry_asid      [ENTRIES];
  logic [DOM_W-1:0]    entry_domain    [ENTRIES];
  logic [ENTRIES-1:0]  entry_bank;
  logic [SET_W-1:0]    entry_set       [ENTRIES];
  logic [ROB_W-1:0]    entry_rob       [ENTRIES];
  logic [ENTRIES-1:0]  entry_port;
  logic [ENTRIES-1:0]  entry_stale;
  logic [ID_W-1:0]     entry_primary   [ENTRIES];
  xlate_t              entry_xlate     [ENTRIES];

  // --------------------------------------------------------------------------
  // State decode
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] state_free;
  logic [ENTRIES-1:0] state_queued;
  logic [ENTRIES-1:0] state_sent;
  logic [ENTRIES-1:0] state_waiting;
  logic [ENTRIES-1:0] state_filled;
  logic [ENTRIES-1:0] state_faulted;
  logic [ENTRIES-1:0] large_2m;
  logic [ENTRIES-1:0] large_1g;
  logic [ENTRIES-1:0] poison_match;
  logic [ENTRIES-1:0] poisoned;
  logic [ENTRIES-1:0] searchable;
  logic [ENTRIES-1:0] mergeable;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_decode
    logic same_domain;
    logic inv_match;

    assign state_free[i]    = entry_state[i] == STATE_FREE;
    assign state_queued[i]  = entry_state[i] == STATE_QUEUED;
    assign state_sent[i]    = entry_state[i] == STATE_SENT;
    assign state_waiting[i] = entry_state[i] == STATE_WAITING;
    assign state_filled[i]  = entry_state[i] == STATE_FILLED;
    assign state_faulted[i] = entry_state[i] == STATE_FAULTED;

    assign large_2m[i] = entry_xlate[i].size == SIZE_2M;
    assign large_1g[i] = entry_xlate[i].size == SIZE_1G;

    // Poison match
    assign same_domain = entry_domain[i] == inv_domain_q;

    always_comb begin
      case (inv_kind_q)
        INV_PAGE:   inv_match = same_domain && (entry_vpn[i][35:18] == inv_page_q);
        INV_ASID:   inv_match = same_domain && (entry_asid[i] == inv_asid_q);
        INV_DOMAIN: inv_match = same_domain;
        default:    inv_match = 1'b1;
      endcase
    end

    assign poison_match[i] = ~state_free[i] & (rekey_q[entry_domain[i]] | (inv_valid_q & inv_match));
    assign poisoned[i]     = entry_poisoned[i] | poison_match[i];

    // A stale entry answers only its own lookup
    assign searchable[i] = state_filled[i] & ~poisoned[i] & ~entry_squashed[i] & ~entry_stale[i];
    assign mergeable[i]  = (state_queued[i] | state_sent[i]) & ~poisoned[i] & ~entry_stale[i];
  end

  // --------------------------------------------------------------------------
  // Retire and squash
  // --------------------------------------------------------------------------

  // Tag order: a tag at or below last_retired has wrapped, so {wrapped, tag}
  // orders tags by age. Each entry keeps its wrapped bit and renews it on
  // every retire, which leaves only tag compares per entry.
  logic               retire_wrapped;
  logic               squash_wrapped;
  logic [ROB_W-1:0]   retired_next;
  logic [ENTRIES-1:0] rob_below_retire;
  logic [ENTRIES-1:0] rob_above_squash;
  logic [ENTRIES-1:0] retire_now;
  logic [ENTRIES-1:0] squash_now;

  assign retire_wrapped = retire_tag_q <= last_retired;
  assign squash_wrapped = squash_tag_q <= last_retired;
  assign retired_next   = retire_valid_q ? retire_tag_q : last_retired;

  // Retired entries are never squashed, because their tags fall behind
  // last_retired and would read as the youngest.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_order
    logic retire_hit;
    logic squash_hit;

    assign rob_below_retire[i] = entry_rob[i] <= retire_tag_q;
    assign rob_above_squash[i] = entry_rob[i] >= squash_tag_q;

    assign retire_hit = (~entry_wrapped[i] & retire_wrapped)
                        | ((entry_wrapped[i] == retire_wrapped) & rob_below_retire[i]);
    assign squash_hit = (entry_wrapped[i] & ~squash_wrapped)
                        | ((entry_wrapped[i] == squash_wrapped) & rob_above_squash[i]);

    assign retire_now[i] = retire_valid_q & ~state_free[i] & retire_hit;
    assign squash_now[i] = squash_valid_q & ~state_free[i] & ~entry_retired[i] & ~retire_now[i] & squash_hit;
  end

  // --------------------------------------------------------------------------
  // Search and merge match
  // --------------------------------------------------------------------------

  logic [1:0][ENTRIES-1:0] search_hit;
  logic [1:0][ENTRIES-1:0] merge_match;

  for (genvar p = 0; p < 2; p++) begin : g_search_port
    for (genvar i = 0; i < ENTRIES; i++) begin : g_search_entry
      logic high_equal;
      logic middle_equal;
      logic low_equal;
      logic asid_equal;
      logic domain_equal;
      logic page_equal;

      assign high_equal   = entry_vpn[i][35:18] == search_vpn[p][35:18];
      assign middle_equal = entry_vpn[i][17:9] == search_vpn[p][17:9];
      assign low_equal    = entry_vpn[i][8:0] == search_vpn[p][8:0];
      assign asid_equal   = entry_asid[i] == search_asid[p];
      assign domain_equal = entry_domain[i] == search_domain[p];

      assign page_equal = high_equal & (large_1g[i] | middle_equal) & (large_1g[i] | large_2m[i] | low_equal);

      assign search_hit[p][i] = searchable[i] & domain_equal & (asid_equal | entry_xlate[i].attr[0]) & page_equal;

      assign merge_match[p][i] = mergeable[i] & domain_equal & asid_equal & high_equal & middle_equal & low_equal;
    end
  end

  // Two hitting entries can hold different answers, because the page table
  // may change between their walks, so the lowest one is taken. Each level
  // of the tree passes its lower half when that half hits, so the pick takes
  // as many levels as an OR of the hits.
  localparam int LEVELS = $clog2(ENTRIES);
  localparam int LEAVES = 1 << LEVELS;

  for (genvar p = 0; p < 2; p++) begin : g_search_result
    logic [XLATE_W-1:0] found;

    always_comb begin
      logic [LEAVES-1:0]              node_hit;
      logic [LEAVES-1:0][XLATE_W-1:0] node_xlate;

      node_hit   = '0;
      node_xlate = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        node_hit[i]   = search_hit[p][i];
        node_xlate[i] = {XLATE_W{search_hit[p][i]}} & entry_xlate[i];
      end

      for (int width = LEAVES / 2; width > 0; width = width / 2) begin
        for (int node = 0; node < width; node++) begin
          node_xlate[node] = node_xlate[2 * node] | ({XLATE_W{~node_hit[2 * node]}} & node_xlate[2 * node + 1]);
          node_hit[node]   = node_hit[2 * node] | node_hit[2 * node + 1];
        end
      end

      found = node_xlate[0];
    end

    assign buffer_hit[p] = search_valid[p] & (search_hit[p] != '0);

    always_comb begin
      buffer_xlate[p]     = xlate_t'(found);
      buffer_xlate[p].ppn = frame_of(buffer_xlate[p].ppn, buffer_xlate[p].size, search_vpn[p]);
    end
  end

  // --------------------------------------------------------------------------
  // Walker answer
  // --------------------------------------------------------------------------

  logic               rsp_live;
  logic [ENTRIES-1:0] rsp_primary;
  logic               rsp_accepted;
  logic [ENTRIES-1:0] rsp_waiter;
  logic [ENTRIES-1:0] rsp_fill;
  xlate_t             rsp_xlate;
  state_t             rsp_state;

  // Answers during the flush belong to walks from before the reset
  assign rsp_live = ptw_rsp_valid & ~ptw_flush_req;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_answer_match
    assign rsp_primary[i] = rsp_live & state_sent[i] & (ptw_rsp_id == ID_W'(i));
    assign rsp_waiter[i]  = rsp_accepted & state_waiting[i] & (entry_primary[i] == ptw_rsp_id);
    assign rsp_fill[i]    = rsp_primary[i] | rsp_waiter[i];
  end

  assign rsp_accepted = rsp_primary != '0;

  always_comb begin
    if (ptw_rsp_fault) begin
      rsp_xlate = '0;
    end else begin
      rsp_xlate.ppn  = ptw_rsp_ppn;
      rsp_xlate.size = ptw_rsp_size;
      rsp_xlate.perm = ptw_rsp_perm;
      rsp_xlate.attr = ptw_rsp_attr;
    end
  end

  assign rsp_state = ptw_rsp_fault ? STATE_FAULTED : STATE_FILLED;

  // --------------------------------------------------------------------------
  // Free entry picks
  // --------------------------------------------------------------------------

  // Two free entries are picked a cycle ahead. The instruction port takes
  // the first, the data port the second, or the first when it is the only
  // one, so an allocation only gates ready one-hot vectors.
  logic [ENTRIES-1:0] pick_first;
  logic [ENTRIES-1:0] pick_second;
  logic               pick_first_valid;
  logic               pick_second_valid;
  logic [ID_W-1:0]    pick_first_index;
  logic [ENTRIES-1:0] data_pick;
  logic [ENTRIES-1:0] spare_pool;
  logic [ENTRIES-1:0] spare_low;
  logic [ENTRIES-1:0] spare_high;
  logic               spare_low_valid;
  logic               spare_high_valid;
  logic [COUNT_W-1:0] free_count;

  assign pick_first_index = index_of(pick_first);
  assign data_pick        = pick_second_valid ? pick_second : pick_first;

  assign spare_pool       = state_free & ~pick_first & ~pick_second;
  assign spare_low        = first_one(spare_pool);
  assign spare_high       = last_one(spare_pool) & ~spare_low;
  assign spare_low_valid  = spare_pool != '0;
  assign spare_high_valid = spare_high != '0;

  always_comb begin
    free_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      free_count = free_count + COUNT_W'(state_free[i]);
    end
  end

  // --------------------------------------------------------------------------
  // Allocation
  // --------------------------------------------------------------------------

  logic [1:0]              miss;
  logic [1:0]              merge_found;
  logic [1:0]              forward;
  logic                    same_request;
  logic                    merge_sibling;
  logic [1:0][ENTRIES-1:0] allocate;
  logic [1:0][ID_W-1:0]    primary_index;
  logic [1:0]              wrapped_new;
  state_t                  allocate_state [2];
  logic [ENTRIES-1:0]      request_load;
  logic [1:0]              used_count;
  logic [3:0][ENTRIES-1:0] next_first;
  logic [3:0][ENTRIES-1:0] next_second;
  logic [3:0]              next_first_valid;
  logic [3:0]              next_second_valid;
  request_t [1:0]          request;

  for (genvar p = 0; p < 2; p++) begin : g_miss
    assign miss[p]        = search_valid[p] & ~search_array_hit[p] & (search_hit[p] == '0);
    assign merge_found[p] = merge_match[p] != '0;
    assign forward[p]     = (merge_match[p] & rsp_primary) != '0;
    assign wrapped_new[p] = search_rob[p] <= retired_next;
  end

  // Same-cycle misses of both ports
  assign same_request = (search_vpn[0] == search_vpn[1]) & (search_asid[0] == search_asid[1])
                        & (search_domain[0] == search_domain[1]);

  assign merge_sibling = miss[1] & ~merge_found[1] & miss[0] & ~merge_found[0] & same_request & ~search_stale[0];

  // Entry picks
  assign allocate[0] = {ENTRIES{miss[0]}} & pick_first;
  assign allocate[1] = {ENTRIES{miss[1]}} & data_pick;

  assign primary_index[0] = index_of(merge_match[0]);
  assign primary_index[1] = merge_found[1] ? index_of(merge_match[1]) : pick_first_index;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (!merge_found[p] && !(p == 1 && merge_sibling)) begin
        allocate_state[p] = STATE_QUEUED;
      end else if (forward[p]) begin
        allocate_state[p] = rsp_state;
      end else begin
        allocate_state[p] = STATE_WAITING;
      end
    end
  end

  assign request_load = allocate[0] | allocate[1];

  // Requests as the picked entries take them
  for (genvar p = 0; p < 2; p++) begin : g_request
    assign request[p].vpn     = search_vpn[p];
    assign request[p].asid    = search_asid[p];
    assign request[p].domain  = search_domain[p];
    assign request[p].bank    = search_bank[p];
    assign request[p].set     = search_set[p];
    assign request[p].rob     = search_rob[p];
    assign request[p].port    = 1'(p);
    assign request[p].stale   = search_stale[p];
    assign request[p].primary = primary_index[p];
  end

  assign used_count   = 2'(miss[0]) + 2'(miss[1]);

  // Next picks for every pattern of misses come from registered state, so
  // the misses only select among them.
  always_comb begin
    for (int pattern = 0; pattern < 4; pattern++) begin
      logic keep_first;
      logic keep_second;

      keep_first  = pick_first_valid & ~pattern[0] & ~(pattern[1] & ~pick_second_valid);
      keep_second = pick_second_valid & ~pattern[1];

      if (keep_first) begin
        next_first[pattern] = pick_first;
      end else if (keep_second) begin
        next_first[pattern] = pick_second;
      end else begin
        next_first[pattern] = spare_low;
      end

      if (keep_first && keep_second) begin
        next_second[pattern] = pick_second;
      end else if (keep_first || keep_second) begin
        next_second[pattern] = spare_low;
      end else begin
        next_second[pattern] = spare_high;
      end

      next_first_valid[pattern]  = keep_first | keep_second | spare_low_valid;
      next_second_valid[pattern] = (keep_first & keep_second)
                                   | ((keep_first ^ keep_second) & spare_low_valid)
                                   | (~keep_first & ~keep_second & spare_high_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_first        <= '0;
      pick_second       <= '0;
      pick_first_valid  <= 1'b0;
      pick_second_valid <= 1'b0;
      free_entries      <= '0;
    end else begin
      pick_first        <= next_first[miss];
      pick_second       <= next_second[miss];
      pick_first_valid  <= next_first_valid[miss];
      pick_second_valid <= next_second_valid[miss];

      case (used_count)
        2'd0:    free_entries <= free_count;
        2'd1:    free_entries <= free_count - COUNT_W'(1);
        default: free_entries <= free_count - COUNT_W'(2);
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Answer registers, one per port
  // --------------------------------------------------------------------------

  logic [1:0]              answer_held;
  logic [1:0][ENTRIES-1:0] answer_slot;
  logic [1:0][ROB_W-1:0]   answer_rob_q;
  xlate_t [1:0]            answer_xlate_q;
  logic [1:0]              answer_fault_q;
  logic [1:0]              answer_taken_port;
  logic [ENTRIES-1:0]      answer_taken;
  logic [ENTRIES-1:0]      answer_ready;

  assign answer_ready = (state_filled | state_faulted) & ~entry_answered & ~entry_squashed;

  for (genvar p = 0; p < 2; p++) begin : g_answer
    logic [ENTRIES-1:0] own_port;
    logic [ENTRIES-1:0] candidate;
    logic [ENTRIES-1:0] stored_pick;
    logic               stored_found;
    logic [ENTRIES-1:0] forward_pick;
    logic [ENTRIES-1:0] select;
    logic               refill;
    logic               squashed;
    logic               answer_wrapped;
    logic               answer_clk;
    logic [ROB_W-1:0]   select_rob;
    logic [XLATE_W-1:0] select_xlate;

    assign own_port     = (p == 0) ? ~entry_port : entry_port;
    assign candidate    = answer_ready & own_port & ~(answer_held[p] ? answer_slot[p] : '0);
    assign stored_pick  = first_one(candidate);
    assign stored_found = candidate != '0;

    // A primary answered this cycle goes straight into an idle register
    assign forward_pick = rsp_primary & own_port & ~entry_squashed;
    assign select       = stored_found ? stored_pick : forward_pick;

    always_comb begin
      select_rob   = '0;
      select_xlate = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        select_rob   = select_rob | ({ROB_W{select[i]}} & entry_rob[i]);
        select_xlate = select_xlate | ({XLATE_W{stored_pick[i]}} & entry_xlate[i]);
      end
    end

    // The registered squash hides the answer at once, and the entry's own
    // flag hides it from the next cycle.
    assign answer_wrapped = answer_rob_q[p] <= last_retired;
    assign squashed       = (squash_valid_q & ((answer_wrapped & ~squash_wrapped)
                                               | ((answer_wrapped == squash_wrapped)
                                                  & (answer_rob_q[p] >= squash_tag_q))))
                            | ((answer_slot[p] & entry_squashed) != '0);

    assign answer_valid[p]      = answer_held[p] & ~squashed;
    assign answer_taken_port[p] = answer_take[p] & answer_valid[p];
    assign refill               = ~answer_held[p] | answer_taken_port[p];

    always_ff @(posedge clk) begin
      if (reset) begin
        answer_held[p] <= 1'b0;
      end else if (refill) begin
        answer_held[p] <= select != '0;
      end else begin
        answer_held[p] <= ~squashed;
      end
    end

    l2tlb_clock_gate u_answer_gate (
      .clk         (clk),
      .enable      (refill),
      .test_enable (scan_en),
      .gated_clk   (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
      answer_slot[p]    <= select;
      answer_rob_q[p]   <= select_rob;
      answer_xlate_q[p] <= stored_found ? xlate_t'(select_xlate) : rsp_xlate;
      answer_fault_q[p] <= stored_found ? ((stored_pick & state_faulted) != '0) : ptw_rsp_fault;
    end

    assign answer_rob[p]   = answer_rob_q[p];
    assign answer_xlate[p] = answer_xlate_q[p];
    assign answer_fault[p] = answer_fault_q[p];
  end

  assign answer_taken = ({ENTRIES{answer_taken_port[0]}} & answer_slot[0])
                        | ({ENTRIES{answer_taken_port[1]}} & answer_slot[1]);

  // --------------------------------------------------------------------------
  // Install channels, one per bank
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0]      install_ready;
  logic [ENTRIES-1:0]      install_ok;
  logic [ENTRIES-1:0]      no_install;
  logic [1:0]              install_held;
  logic [1:0][ENTRIES-1:0] install_slot;
  logic [1:0]              install_taken;
  logic [ENTRIES-1:0]      install_started;
  logic [ENTRIES-1:0]      install_finished;
  logic [ENTRIES-1:0]      install_pending;
  logic                    install_turn;
  logic [ENTRIES-1:0]      install_candidate;
  logic [ENTRIES-1:0]      install_pick;
  logic [ENTRIES-1:0]      turn_bank;
  logic [VPN_W-1:0]        pick_vpn;
  logic [ASID_W-1:0]       pick_asid;
  logic [DOM_W-1:0]        pick_domain;
  logic [SET_W-1:0]        pick_set;
  logic [XLATE_W-1:0]      pick_xlate;
  xlate_t                  pick_fields;

  // An entry keeps the epoch of its lookup, because a later rekey poisons it
  // and a lookup that saw an older epoch arrives marked stale.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_install_check
    logic domain_open;

    assign domain_open = ~domain_sweeping[entry_domain[i]] & ~mask_empty[entry_domain[i]];

    assign install_ready[i] = state_filled[i] & entry_retired[i] & entry_answered[i] & ~entry_poisoned[i]
                              & ~entry_squashed[i] & ~entry_stale[i] & domain_open & ~entry_installing[i];
    assign install_ok[i]    = install_ready[i] & ~poison_match[i];

    assign no_install[i] = poisoned[i] | entry_stale[i] | mask_empty[entry_domain[i]];

    assign install_finished[i] = state_filled[i] & entry_installing[i]
                                 & ((install_done[0] & ~entry_bank[i] & (install_done_index[0] == ID_W'(i)))
                                    | (install_done[1] & entry_bank[i] & (install_done_index[1] == ID_W'(i))));
  end

  // The banks take turns at the shared pick, one cycle each. A poison still
  // pending in the registered request withdraws the offer a cycle later.
  assign turn_bank         = install_turn ? entry_bank : ~entry_bank;
  assign install_candidate = install_ready & turn_bank & ~(install_held[install_turn] ? install_slot[install_turn] : '0);
  assign install_pick      = first_one(install_candidate);

  always_comb begin
    pick_vpn    = '0;
    pick_asid   = '0;
    pick_domain = '0;
    pick_set    = '0;
    pick_xlate  = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      pick_vpn    = pick_vpn | ({VPN_W{install_pick[i]}} & entry_vpn[i]);
      pick_asid   = pick_asid | ({ASID_W{install_pick[i]}} & entry_asid[i]);
      pick_domain = pick_domain | ({DOM_W{install_pick[i]}} & entry_domain[i]);
      pick_set    = pick_set | ({SET_W{install_pick[i]}} & entry_set[i]);
      pick_xlate  = pick_xlate | ({XLATE_W{install_pick[i]}} & entry_xlate[i]);
    end
  end

  assign pick_fields = xlate_t'(pick_xlate);

  always_ff @(posedge clk) begin
    if (reset) begin
      install_turn <= 1'b0;
    end else begin
      install_turn <= ~install_turn;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_install
    logic               live;
    logic               refill;
    logic               install_clk;
    logic [ENTRIES-1:0] bank_vector;
    logic [ENTRIES-1:0] slot_q;
    logic [ID_W-1:0]    index_q;
    logic [SET_W-1:0]   set_q;
    entry_t             entry_q;

    assign bank_vector = (b == 0) ? ~entry_bank : entry_bank;

    // An entry that stops being installable before the bank takes it is withdrawn
    assign live             = install_held[b] & ((install_slot[b] & install_ok) != '0);
    assign install_valid[b] = live;
    assign install_taken[b] = install_accept[b] & live;
    assign refill           = (install_turn == 1'(b)) & (~live | install_taken[b]);

    assign install_cancel[b] = (entry_installing & bank_vector & poisoned & state_filled) != '0;

    always_ff @(posedge clk) begin
      if (reset) begin
        install_held[b] <= 1'b0;
      end else if (refill) begin
        install_held[b] <= install_candidate != '0;
      end else begin
        install_held[b] <= live & ~install_taken[b];
      end
    end

    l2tlb_clock_gate u_install_gate (
      .clk         (clk),
      .enable      (refill),
      .test_enable (scan_en),
      .gated_clk   (install_clk)
    );

    always_ff @(posedge install_clk) begin
      slot_q              <= install_pick;
      index_q             <= index_of(install_pick);
      set_q               <= pick_set;
      entry_q.spare       <= '0;
      entry_q.attr        <= pick_fields.attr;
      entry_q.perm        <= pick_fields.perm;
      entry_q.ppn         <= pick_fields.ppn;
      entry_q.size        <= pick_fields.size;
      entry_q.epoch       <= epoch[pick_domain];
      entry_q.domain      <= pick_domain;
      entry_q.global_page <= pick_fields.attr[0];
      entry_q.asid        <= pick_asid;
      entry_q.vpn         <= pick_vpn;
      entry_q.valid       <= 1'b1;
    end

    assign install_slot[b]  = slot_q;
    assign install_index[b] = index_q;
    assign install_set[b]   = set_q;
    assign install_entry[b] = entry_q;
  end

  assign install_started = ({ENTRIES{install_taken[0]}} & install_slot[0])
                           | ({ENTRIES{install_taken[1]}} & install_slot[1]);
  assign install_pending = ({ENTRIES{install_held[0]}} & install_slot[0])
                           | ({ENTRIES{install_held[1]}} & install_slot[1]);

  // --------------------------------------------------------------------------
  // Credit eviction
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0]                  evictable;
  logic [AGE_KEY_W-1:0][ENTRIES-1:0]   age_key;
  logic [ENTRIES-1:0]                  oldest;
  logic [ENTRIES-1:0]                  evict;

  assign evictable = state_filled & entry_answered & ~entry_squashed & ~entry_installing & ~install_pending;

  // Retired entries rank first, the rest by tag age
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      age_key[AGE_KEY_W-1][i] = ~entry_retired[i];
      age_key[ROB_W][i]       = entry_wrapped[i];
      for (int k = 0; k < ROB_W; k++) begin
        age_key[k][i] = entry_rob[i][k];
      end
    end
  end

  l2tlb_fill_oldest #(
    .ENTRIES (ENTRIES),
    .KEY_W   (AGE_KEY_W)
  ) u_oldest (
    .clk       (clk),
    .reset     (reset),
    .candidate (evictable),
    .key_bits  (age_key),
    .oldest    (oldest)
  );

  // A freed entry reaches free_entries two cycles later, so evictions are
  // spaced three cycles apart to avoid freeing more than the credit needs.
  logic [1:0] evict_recent;

  assign evict = {ENTRIES{credit_wait & (evict_recent == '0)}} & oldest & evictable;

  always_ff @(posedge clk) begin
    if (reset) begin
      evict_recent <= '0;
    end else begin
      evict_recent <= {evict_recent[0], evict != '0};
    end
  end

  // --------------------------------------------------------------------------
  // Walk requests
  // --------------------------------------------------------------------------

  logic               walk_pick_valid;
  logic [ENTRIES-1:0] walk_pick;
  logic               walk_handshake;
  logic               walk_load;
  logic               walk_clk;
  logic [ENTRIES-1:0] walk_sent;
  logic [VPN_W-1:0]   walk_vpn;
  logic [ASID_W-1:0]  walk_asid;
  logic [DOM_W-1:0]   walk_domain;

  l2tlb_fill_walk_queue #(
    .ENTRIES (ENTRIES)
  ) u_walk_queue (
    .clk        (clk),
    .reset      (reset),
    .waiting    (state_queued),
    .take       (walk_load),
    .pick_valid (walk_pick_valid),
    .pick       (walk_pick)
  );

  // An entry counts as sent once its request is loaded, because the walker
  // cannot answer before the request transfers.
  assign walk_handshake = ptw_req_valid & ptw_req_ready;
  assign walk_load      = ~ptw_flush_req & walk_pick_valid & (~ptw_req_valid | walk_handshake);
  assign walk_issued    = walk_handshake;
  assign walk_sent      = {ENTRIES{walk_load}} & walk_pick;

  always_ff @(posedge clk) begin
    if (reset) begin
      ptw_req_valid <= 1'b0;
    end else if (walk_load) begin
      ptw_req_valid <= 1'b1;
    end else if (walk_handshake) begin
      ptw_req_valid <= 1'b0;
    end
  end

  always_comb begin
    walk_vpn    = '0;
    walk_asid   = '0;
    walk_domain = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      walk_vpn    = walk_vpn | ({VPN_W{walk_pick[i]}} & entry_vpn[i]);
      walk_asid   = walk_asid | ({ASID_W{walk_pick[i]}} & entry_asid[i]);
      walk_domain = walk_domain | ({DOM_W{walk_pick[i]}} & entry_domain[i]);
    end
  end

  l2tlb_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_load),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    ptw_req_id     <= index_of(walk_pick);
    ptw_req_vpn    <= walk_vpn;
    ptw_req_asid   <= walk_asid;
    ptw_req_domain <= walk_domain;
  end

  // Walker flush after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      ptw_flush_req <= 1'b1;
    end else if (ptw_flush_ack) begin
      ptw_flush_req <= 1'b0;
    end
  end

  assign flush_pending = ptw_flush_req;

  // --------------------------------------------------------------------------
  // Entry update
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] release_entry;

  // An entry offered to a bank stays until the offer is withdrawn or the
  // bank reports it done, even when a poison arrives in the accept cycle.
  assign release_entry = (state_sent & rsp_primary & entry_squashed)
                         | (state_waiting & entry_squashed)
                         | (state_faulted & (entry_answered | entry_squashed))
                         | (state_filled & ~entry_installing & ~install_pending
                            & (entry_squashed | (entry_answered & no_install) | evict))
                         | install_finished;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic     picked;
    logic     request_clk;
    logic     answer_clk;
    request_t incoming;
    logic     incoming_wrapped;
    request_t request_q;
    xlate_t   xlate_q;

    // The picked entries take the requests every cycle, because they are
    // free until an allocation marks them, and the walker answer is taken by
    // every entry not holding one. Only the state decides which is kept.
    assign picked = pick_first[i] | pick_second[i];

    // A lone pick serves whichever port misses
    assign incoming         = allocate[1][i] ? request[1] : request[0];
    assign incoming_wrapped = allocate[1][i] ? wrapped_new[1] : wrapped_new[0];

    l2tlb_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (picked),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    l2tlb_clock_gate u_answer_gate (
      .clk         (clk),
      .enable      (rsp_live & ~state_filled[i] & ~state_faulted[i]),
      .test_enable (scan_en),
      .gated_clk   (answer_clk)
    );

    // Request fields
    always_ff @(posedge request_clk) begin
      request_q <= incoming;
    end

    assign entry_vpn[i]     = request_q.vpn;
    assign entry_asid[i]    = request_q.asid;
    assign entry_domain[i]  = request_q.domain;
    assign entry_bank[i]    = request_q.bank;
    assign entry_set[i]     = request_q.set;
    assign entry_rob[i]     = request_q.rob;
    assign entry_port[i]    = request_q.port;
    assign entry_stale[i]   = request_q.stale;
    assign entry_primary[i] = request_q.primary;

    // Walker answer
    always_ff @(posedge answer_clk) begin
      xlate_q <= rsp_xlate;
    end

    assign entry_xlate[i] = xlate_q;

    // Tag order, renewed on every retire
    always_ff @(posedge clk) begin
      if (picked) begin
        entry_wrapped[i] <= incoming_wrapped;
      end else if (retire_valid_q) begin
        entry_wrapped[i] <= rob_below_retire[i];
      end
    end

    // State and flags, cleared while the entry is a free pick
    always_ff @(posedge clk) begin
      if (reset) begin
        entry_state[i] <= STATE_FREE;
      end else if (request_load[i]) begin
        entry_state[i] <= allocate_state[allocate[1][i]];
      end else if (release_entry[i]) begin
        entry_state[i] <= STATE_FREE;
      end else if (walk_sent[i]) begin
        entry_state[i] <= STATE_SENT;
      end else if (rsp_fill[i]) begin
        entry_state[i] <= rsp_state;
      end
    end

    always_ff @(posedge clk) begin
      if (reset || picked) begin
        entry_retired[i]    <= 1'b0;
        entry_squashed[i]   <= 1'b0;
        entry_answered[i]   <= 1'b0;
        entry_poisoned[i]   <= 1'b0;
        entry_installing[i] <= 1'b0;
      end else begin
        entry_retired[i]    <= entry_retired[i] | retire_now[i];
        entry_squashed[i]   <= entry_squashed[i] | squash_now[i];
        entry_answered[i]   <= entry_answered[i] | answer_taken[i];
        entry_poisoned[i]   <= poisoned[i];
        entry_installing[i] <= (entry_installing[i] | install_started[i]) & ~install_finished[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Poison status
  // --------------------------------------------------------------------------

  assign poisoned_pending = (poisoned & (state_queued | state_sent | state_waiting | answer_ready)) != '0;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  function automatic logic at_most_one(input logic [ENTRIES-1:0] vector);
    return (vector & (vector - 1'b1)) == '0;
  endfunction

  always_ff @(posedge clk) begin
    if (!reset) begin
      // picks are free, distinct and never beyond the credit
      assert (((pick_first | pick_second) & ~state_free) == '0);
      assert ((pick_first & pick_second) == '0);
      assert (!pick_second_valid || pick_first_valid);
      assert (!miss[0] || pick_first_valid);
      assert (!miss[1] || (miss[0] ? pick_second_valid : pick_first_valid));
      assert ((allocate[0] & allocate[1]) == '0);

      // one walking unpoisoned primary per request
      assert (!search_valid[0] || at_most_one(merge_match[0]));
      assert (!search_valid[1] || at_most_one(merge_match[1]));

      // one answer per entry, and no entry leaves before it answered
      assert ((answer_taken & entry_answered) == '0);
      assert ((answer_taken & ~(state_filled | state_faulted)) == '0);
      assert ((release_entry & ~entry_answered & ~entry_squashed) == '0);
      assert ((release_entry & (entry_installing | install_pending) & ~install_finished) == '0);
      assert ((answer_slot[0] & answer_slot[1] & {ENTRIES{answer_held[0] & answer_held[1]}}) == '0);
      assert (!answer_held[0] || ((answer_slot[0] & entry_retired) == '0));
      assert (!answer_held[1] || ((answer_slot[1] & entry_retired) == '0));

      // walks leave from queued entries only
      assert ((walk_sent & ~state_queued) == '0);
      assert (!ptw_req_valid || !ptw_flush_req);

      // install handshakes
      assert (!install_accept[0] || install_valid[0]);
      assert (!install_accept[1] || install_valid[1]);
      assert (!install_done[0] || ((install_finished & ~entry_bank) != '0));
      assert (!install_done[1] || ((install_finished & entry_bank) != '0));

      // eviction frees at most one entry a cycle
      assert (at_most_one(evict));

      // the credit count never runs below zero
      assert (free_count >= COUNT_W'(used_count));
    end
  end

endmodule
