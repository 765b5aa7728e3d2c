// ============================================================================
// l2tlb_tb.sv
// Self-checking top-level testbench of the L2 TLB
// ============================================================================

module l2tlb_tb;

  import l2tlb_model::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  period_ns;
  logic clk_core;
  logic clk_axi;
  bit   axi_edge;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8696;
    end
    clk_core = 1'b0;
    clk_axi  = 1'b0;
    axi_edge = 1'b0;
    forever begin
      #(period_ns / 2.0);
      axi_edge = !clk_axi;
      clk_axi  = !clk_axi;
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        rst_core_n;
  logic        rst_axi_n;

  logic        ilk_req_valid;
  logic        ilk_req_ready;
  logic [35:0] ilk_req_vpn;
  logic [15:0] ilk_req_asid;
  logic [1:0]  ilk_req_domain;
  logic [8:0]  ilk_req_rob;
  logic        ilk_rsp_valid;
  logic [8:0]  ilk_rsp_rob;
  logic [39:0] ilk_rsp_ppn;
  logic [1:0]  ilk_rsp_size;
  logic [3:0]  ilk_rsp_perm;
  logic [7:0]  ilk_rsp_attr;
  logic        ilk_rsp_fault;

  logic        dlk_req_valid;
  logic        dlk_req_ready;
  logic [35:0] dlk_req_vpn;
  logic [15:0] dlk_req_asid;
  logic [1:0]  dlk_req_domain;
  logic [8:0]  dlk_req_rob;
  logic        dlk_rsp_valid;
  logic [8:0]  dlk_rsp_rob;
  logic [39:0] dlk_rsp_ppn;
  logic [1:0]  dlk_rsp_size;
  logic [3:0]  dlk_rsp_perm;
  logic [7:0]  dlk_rsp_attr;
  logic        dlk_rsp_fault;

  logic        rob_retire_valid;
  logic [8:0]  rob_retire_tag;
  logic        rob_squash_valid;
  logic [8:0]  rob_squash_tag;

  logic        ptw_req_valid;
  logic        ptw_req_ready;
  logic [35:0] ptw_req_vpn;
  logic [15:0] ptw_req_asid;
  logic [1:0]  ptw_req_domain;
  logic [5:0]  ptw_req_id;
  logic        ptw_rsp_valid;
  logic [5:0]  ptw_rsp_id;
  logic [39:0] ptw_rsp_ppn;
  logic [1:0]  ptw_rsp_size;
  logic [3:0]  ptw_rsp_perm;
  logic [7:0]  ptw_rsp_attr;
  logic        ptw_rsp_fault;
  logic        ptw_flush_req;
  logic        ptw_flush_ack;

  logic        inv_req_valid;
  logic        inv_req_ready;
  logic [1:0]  inv_req_kind;
  logic [35:0] inv_req_vpn;
  logic [15:0] inv_req_asid;
  logic [1:0]  inv_req_domain;
  logic        inv_done;

  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic [2:0]  axi_awprot;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic [2:0]  axi_arprot;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  l2tlb dut (
    .clk_core         (clk_core),
    .clk_axi          (clk_axi),
    .rst_core_n       (rst_core_n),
    .rst_axi_n        (rst_axi_n),
    .ilk_req_valid    (ilk_req_valid),
    .ilk_req_ready    (ilk_req_ready),
    .ilk_req_vpn      (ilk_req_vpn),
    .ilk_req_asid     (ilk_req_asid),
    .ilk_req_domain   (ilk_req_domain),
    .ilk_req_rob      (ilk_req_rob),
    .ilk_rsp_valid    (ilk_rsp_valid),
    .ilk_rsp_rob      (ilk_rsp_rob),
    .ilk_rsp_ppn      (ilk_rsp_ppn),
    .ilk_rsp_size     (ilk_rsp_size),
    .ilk_rsp_perm     (ilk_rsp_perm),
    .ilk_rsp_attr     (ilk_rsp_attr),
    .ilk_rsp_fault    (ilk_rsp_fault),
    .dlk_req_valid    (dlk_req_valid),
    .dlk_req_ready    (dlk_req_ready),
    .dlk_req_vpn      (dlk_req_vpn),
    .dlk_req_asid     (dlk_req_asid),
    .dlk_req_domain   (dlk_req_domain),
    .dlk_req_rob      (dlk_req_rob),
    .dlk_rsp_valid    (dlk_rsp_valid),
    .dlk_rsp_rob      (dlk_rsp_rob),
    .dlk_rsp_ppn      (dlk_rsp_ppn),
    .dlk_rsp_size     (dlk_rsp_size),
    .dlk_rsp_perm     (dlk_rsp_perm),
    .dlk_rsp_attr     (dlk_rsp_attr),
    .dlk_rsp_fault    (dlk_rsp_fault),
    .rob_retire_valid (rob_retire_valid),
    .rob_retire_tag   (rob_retire_tag),
    .rob_squash_valid (rob_squash_valid),
    .rob_squash_tag   (rob_squash_tag),
    .ptw_req_valid    (ptw_req_valid),
    .ptw_req_ready    (ptw_req_ready),
    .ptw_req_vpn      (ptw_req_vpn),
    .ptw_req_asid     (ptw_req_asid),
    .ptw_req_domain   (ptw_req_domain),
    .ptw_req_id       (ptw_req_id),
    .ptw_rsp_valid    (ptw_rsp_valid),
    .ptw_rsp_id       (ptw_rsp_id),
    .ptw_rsp_ppn      (ptw_rsp_ppn),
    .ptw_rsp_size     (ptw_rsp_size),
    .ptw_rsp_perm     (ptw_rsp_perm),
    .ptw_rsp_attr     (ptw_rsp_attr),
    .ptw_rsp_fault    (ptw_rsp_fault),
    .ptw_flush_req    (ptw_flush_req),
    .ptw_flush_ack    (ptw_flush_ack),
    .inv_req_valid    (inv_req_valid),
    .inv_req_ready    (inv_req_ready),
    .inv_req_kind     (inv_req_kind),
    .inv_req_vpn      (inv_req_vpn),
    .inv_req_asid     (inv_req_asid),
    .inv_req_domain   (inv_req_domain),
    .inv_done         (inv_done),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_awprot       (axi_awprot),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arprot       (axi_arprot),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    bit        valid;
    bit        doomed;
    bit        fixed_rob;
    bit [35:0] vpn;
    bit [15:0] asid;
    bit [1:0]  domain;
    bit [8:0]  rob;
    int        ticket;
    bit        expect_hit;
    bit        expect_walk;
  } request_t;

  typedef struct {
    bit [1:0]  domain;
    bit [15:0] asid;
    bit [35:0] vpn;
  } page_ref_t;

  typedef struct {
    bit [5:0]  id;
    bit [35:0] vpn;
    bit [15:0] asid;
    bit [1:0]  domain;
    xlate_t    answer;
    longint    due;
    bit        early;
  } walker_entry_t;

  typedef struct {
    bit [1:0]  kind;
    bit [1:0]  domain;
    bit [15:0] asid;
    bit [35:0] vpn;
  } inv_request_t;

  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
  } axi_command_t;

  localparam int FILL_ENTRIES = 40;

  l2tlb_reference model;
  string          test_name;
  int unsigned    seed;
  longint         cycle;
  longint         max_cycles;
  bit             started;

  // lookup ports
  request_t       presented[2];
  request_t       directed[2][$];
  bit             stream_on[2];
  int             stream_pct[2];
  int             stream_fresh_pct[2];
  bit             stream_expect_hit[2];
  page_ref_t      stream_pool[2][$];
  int             stream_next[2];
  int             next_ticket;
  longint         transfers[2];
  longint         ready_low_since[2];

  // ROB
  bit [8:0]       next_tag;
  bit [8:0]       rob_retired;
  byte            tag_state[512];
  bit             retire_on;
  int             retire_pct;
  int             squash_pct;
  int             skip_pct;
  bit             squash_forced;
  bit [8:0]       squash_forced_tag;
  bit             retire_forced;
  bit [8:0]       retire_forced_tag;
  int             squashes;

  // walker
  walker_entry_t  walker_q[$];
  int             walker_ready_pct;
  int             walker_delay_min;
  int             walker_delay_max;
  int             walker_late_max;
  bit             walker_hold;
  bit             walker_hold_vpn[bit [35:0]];
  longint         walker_release_at[bit [35:0]];
  longint         flush_seen_at;
  int             flush_ack_delay;
  bit             flush_ack_taken;
  int             walks_seen[bit [35:0]];

  // invalidation requester
  inv_request_t   inv_q[$];
  bit             inv_presenting;
  bit             inv_running;
  bit             inv_late;
  longint         inv_accepted_at;
  longint         inv_done_at;
  int             inv_done_count;

  // AXI master
  axi_command_t   axi_q[$];
  bit             axi_busy;
  axi_command_t   axi_current;
  bit             aw_done;
  bit             w_done;
  bit             ar_done;
  int             aw_wait;
  int             w_wait;
  longint         axi_start;
  longint         aw_at;
  longint         w_at;
  longint         ar_at;
  longint         response_first;
  int             axi_ready_pct;
  bit             axi_eager;
  int             axi_issued;
  int             axi_completed;
  int             axi_cut;
  bit [1:0]       axi_last_resp;
  bit [31:0]      axi_last_data;
  longint         axi_abandoned_both;
  bit             b_waiting;
  bit [1:0]       b_held_resp;
  bit             r_waiting;
  bit [1:0]       r_held_resp;
  bit [31:0]      r_held_data;

  // resets
  bit             core_pin_prev;
  bit             axi_pin_prev;
  longint         core_reset_at;
  longint         core_release_at;
  longint         axi_reset_at;
  longint         axi_release_at;

  // conflict-free placement of resident pages
  int             occupancy[bit [31:0]];

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic int between(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit [35:0] random_vpn();
    return {4'($urandom), 32'($urandom)};
  endfunction

  function automatic xlate_t pins_xlate(bit port);
    xlate_t seen;
    if (port == 0) begin
      seen = '{fault: ilk_rsp_fault, ppn: ilk_rsp_ppn, size: ilk_rsp_size, perm: ilk_rsp_perm, attr: ilk_rsp_attr};
    end else begin
      seen = '{fault: dlk_rsp_fault, ppn: dlk_rsp_ppn, size: dlk_rsp_size, perm: dlk_rsp_perm, attr: dlk_rsp_attr};
    end
    return seen;
  endfunction

  function automatic bit port_ready(bit port);
    return port == 0 ? ilk_req_ready : dlk_req_ready;
  endfunction

  function automatic bit port_valid(bit port);
    return port == 0 ? ilk_req_valid : dlk_req_valid;
  endfunction

  function automatic bit core_quiet();
    if (core_reset_at < 0 || cycle < core_reset_at + 5) return 1'b0;
    return !core_pin_prev || cycle <= core_release_at + 250;
  endfunction

  function automatic bit core_grace();
    return core_reset_at >= 0 && cycle < core_reset_at + 5;
  endfunction

  function automatic bit axi_quiet();
    if (axi_reset_at < 0 || cycle < axi_reset_at + 6) return 1'b0;
    return !axi_pin_prev || cycle <= axi_release_at + 3;
  endfunction

  function automatic bit axi_grace();
    return axi_reset_at >= 0 && cycle < axi_reset_at + 6;
  endfunction

  function automatic int popcount8(bit [7:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) count += value[i];
    return count;
  endfunction

  // ==========================================================================
  // ROB
  // ==========================================================================

  function automatic int rob_inflight();
    return int'(9'(next_tag - rob_retired - 9'd1));
  endfunction

  function automatic bit [8:0] allocate_tag(bit with_lookup);
    bit [8:0] tag;
    tag = next_tag;
    tag_state[tag] = with_lookup ? 8'd1 : 8'd2;
    next_tag = next_tag + 9'd1;
    return tag;
  endfunction

  function automatic void rob_reset();
    next_tag    = 9'd0;
    rob_retired = 9'd511;
    foreach (tag_state[i]) tag_state[i] = 0;
    squash_forced = 1'b0;
    retire_forced = 1'b0;
  endfunction

  function automatic void rob_answered(bit [8:0] tag);
    if (tag_state[tag] == 1) tag_state[tag] = 2;
  endfunction

  function automatic void drive_rob(output bit squashed);
    bit       retire;
    bit [8:0] retire_tag;
    bit       squash;
    bit [8:0] squash_tag;
    retire   = 1'b0;
    squash   = 1'b0;
    squashed = 1'b0;

    // retire
    if (retire_forced) begin
      for (bit [8:0] t = rob_retired + 9'd1; t != retire_forced_tag + 9'd1; t++) begin
        if (tag_state[t] == 1) model.fail($sformatf("planned retire of tag %0d passes unanswered tag %0d", retire_forced_tag, t));
        tag_state[t] = 0;
      end
      retire        = 1'b1;
      retire_tag    = retire_forced_tag;
      rob_retired   = retire_forced_tag;
      retire_forced = 1'b0;
    end else if (retire_on && chance(retire_pct)) begin
      bit [8:0] tag;
      int       steps;
      int       limit;
      tag   = rob_retired + 9'd1;
      steps = 0;
      limit = between(1, 24);
      while (tag != next_tag && tag_state[tag] == 2 && steps < limit) begin
        retire_tag = tag;
        retire     = 1'b1;
        tag        = tag + 9'd1;
        steps++;
      end
      if (retire) begin
        for (bit [8:0] t = rob_retired + 9'd1; t != retire_tag + 9'd1; t++) tag_state[t] = 0;
        rob_retired = retire_tag;
      end
    end

    // squash
    if (squash_forced) begin
      squash        = 1'b1;
      squash_tag    = squash_forced_tag;
      squash_forced = 1'b0;
    end else if (squash_pct != 0 && chance(squash_pct) && rob_inflight() > 0) begin
      squash     = 1'b1;
      squash_tag = rob_retired + 9'd1 + 9'(between(0, rob_inflight()));
    end
    if (squash) begin
      int age;
      age = tag_age(squash_tag, rob_retired);
      if (age < rob_inflight()) begin
        for (bit [8:0] t = squash_tag; t != next_tag; t++) tag_state[t] = 0;
        next_tag = squash_tag;
      end
      for (int p = 0; p < 2; p++) begin
        if (presented[p].valid && tag_age(presented[p].rob, rob_retired) >= age) presented[p].doomed = 1'b1;
      end
      squashed = 1'b1;
      squashes++;
    end

    rob_retire_valid <= retire;
    rob_retire_tag   <= retire ? retire_tag : 9'($urandom);
    rob_squash_valid <= squash;
    rob_squash_tag   <= squash ? squash_tag : 9'($urandom);
  endfunction

  // ==========================================================================
  // L1 drivers
  // ==========================================================================

  function automatic void drive_port(bit port, bit squashed);
    request_t request;

    if (presented[port].valid && presented[port].doomed) begin
      presented[port].valid = 1'b0;
    end
    if (!presented[port].valid && !squashed && rst_core_n && rob_inflight() < 480) begin
      if (directed[port].size() != 0) begin
        request       = directed[port].pop_front();
        request.valid = 1'b1;
        if (!request.fixed_rob) begin
          if (chance(skip_pct)) void'(allocate_tag(1'b0));
          request.rob = allocate_tag(1'b1);
        end
        presented[port] = request;
      end else if (stream_on[port] && stream_pool[port].size() != 0 && chance(stream_pct[port])) begin
        page_ref_t page;
        if (chance(stream_fresh_pct[port])) begin
          page     = stream_pool[port][$urandom % stream_pool[port].size()];
          page.vpn = random_vpn();
        end else begin
          if (stream_next[port] >= stream_pool[port].size()) stream_next[port] = 0;
          page = stream_pool[port][stream_next[port]];
          stream_next[port] = (stream_next[port] + 1) % stream_pool[port].size();
        end
        request             = '{default: 0};
        request.valid       = 1'b1;
        request.vpn         = page.vpn;
        request.asid        = page.asid;
        request.domain      = page.domain;
        request.expect_hit  = stream_expect_hit[port];
        if (chance(skip_pct)) void'(allocate_tag(1'b0));
        request.rob         = allocate_tag(1'b1);
        presented[port]     = request;
      end
    end

    request = presented[port];
    if (port == 0) begin
      ilk_req_valid  <= request.valid;
      ilk_req_vpn    <= request.valid ? request.vpn : random_vpn();
      ilk_req_asid   <= request.valid ? request.asid : 16'($urandom);
      ilk_req_domain <= request.valid ? request.domain : 2'($urandom);
      ilk_req_rob    <= request.valid ? request.rob : 9'($urandom);
    end else begin
      dlk_req_valid  <= request.valid;
      dlk_req_vpn    <= request.valid ? request.vpn : random_vpn();
      dlk_req_asid   <= request.valid ? request.asid : 16'($urandom);
      dlk_req_domain <= request.valid ? request.domain : 2'($urandom);
      dlk_req_rob    <= request.valid ? request.rob : 9'($urandom);
    end
  endfunction

  // ==========================================================================
  // Walker
  // ==========================================================================

  function automatic void walker_core_reset();
    foreach (walker_q[i]) begin
      walker_q[i].early = 1'b1;
      walker_q[i].due   = cycle + between(0, walker_late_max);
    end
    flush_seen_at   = -1;
    flush_ack_taken = 1'b0;
  endfunction

  function automatic void drive_walker();
    int     chosen;
    int     eligible[$];
    xlate_t answer;

    ptw_req_ready <= chance(walker_ready_pct);

    // answer one walk, in any order
    chosen = -1;
    foreach (walker_q[i]) begin
      walker_entry_t entry;
      entry = walker_q[i];
      if (entry.early) begin
        if (entry.due <= cycle + 1) eligible.push_back(i);
      end else if (walker_release_at.exists(entry.vpn)) begin
        if (walker_release_at[entry.vpn] == cycle + 1) begin
          chosen = i;
        end
      end else if (!walker_hold && !walker_hold_vpn.exists(entry.vpn) && entry.due <= cycle + 1) begin
        eligible.push_back(i);
      end
    end
    if (chosen < 0 && eligible.size() != 0) begin
      chosen = eligible[$urandom % eligible.size()];
    end
    if (chosen >= 0) begin
      walker_entry_t entry;
      entry  = walker_q[chosen];
      walker_q.delete(chosen);
      if (walker_release_at.exists(entry.vpn)) walker_release_at.delete(entry.vpn);
      answer = entry.answer;
      ptw_rsp_valid <= 1'b1;
      ptw_rsp_id    <= entry.id;
      ptw_rsp_fault <= answer.fault;
      ptw_rsp_ppn   <= answer.fault ? 40'({$urandom, $urandom}) : answer.ppn;
      ptw_rsp_size  <= answer.fault ? 2'($urandom % 3) : answer.size;
      ptw_rsp_perm  <= answer.fault ? 4'($urandom) : answer.perm;
      ptw_rsp_attr  <= answer.fault ? 8'($urandom) : answer.attr;
    end else begin
      ptw_rsp_valid <= 1'b0;
      ptw_rsp_id    <= 6'($urandom);
      ptw_rsp_fault <= 1'($urandom);
      ptw_rsp_ppn   <= 40'({$urandom, $urandom});
      ptw_rsp_size  <= 2'($urandom);
      ptw_rsp_perm  <= 4'($urandom);
      ptw_rsp_attr  <= 8'($urandom);
    end

    // flush acknowledge once no earlier answer can come
    if (ptw_flush_req && flush_seen_at < 0) begin
      flush_seen_at   = cycle;
      flush_ack_delay = between(0, 12);
    end
    if (ptw_flush_req && walker_q.size() == 0 && !flush_ack_taken && cycle >= flush_seen_at + flush_ack_delay) begin
      ptw_flush_ack <= 1'b1;
    end else begin
      ptw_flush_ack <= walker_q.size() == 0 && !ptw_flush_req && chance(3);
    end
  endfunction

  // ==========================================================================
  // Invalidation requester
  // ==========================================================================

  function automatic void drive_invalidation();
    if (!inv_presenting && !inv_running && inv_q.size() != 0 && rst_core_n) begin
      inv_request_t request;
      request = inv_q.pop_front();
      inv_presenting = 1'b1;
      inv_req_kind   <= request.kind;
      inv_req_domain <= request.domain;
      inv_req_asid   <= request.asid;
      inv_req_vpn    <= request.vpn;
    end else if (!inv_presenting) begin
      inv_req_kind   <= 2'($urandom);
      inv_req_domain <= 2'($urandom);
      inv_req_asid   <= 16'($urandom);
      inv_req_vpn    <= random_vpn();
    end
    inv_req_valid <= inv_presenting;
  endfunction

  // ==========================================================================
  // AXI master
  // ==========================================================================

  function automatic void drive_axi();
    if (!rst_axi_n) begin
      if (axi_busy) begin
        axi_abandoned_both    = (aw_done && w_done) ? (aw_at > w_at ? aw_at : w_at) : -1;
        axi_busy              = 1'b0;
        axi_completed++;
        axi_last_resp = 2'b11;
      end
      axi_awvalid <= 1'b0;
      axi_wvalid  <= 1'b0;
      axi_arvalid <= 1'b0;
      axi_bready  <= 1'b0;
      axi_rready  <= 1'b0;
      return;
    end
    if (!axi_busy && axi_q.size() != 0) begin
      axi_current    = axi_q.pop_front();
      axi_busy       = 1'b1;
      aw_done        = 1'b0;
      w_done         = 1'b0;
      ar_done        = 1'b0;
      aw_wait        = (axi_eager || chance(70)) ? 0 : between(1, 2);
      w_wait         = (axi_eager || chance(70)) ? 0 : between(1, 2);
      axi_start      = cycle;
      response_first = -1;
    end
    axi_awprot <= 3'($urandom);
    axi_arprot <= 3'($urandom);
    if (axi_busy && axi_current.write) begin
      if (!aw_done && aw_wait == 0) begin
        axi_awvalid <= 1'b1;
        axi_awaddr  <= axi_current.address;
      end else begin
        if (aw_wait > 0) aw_wait--;
        axi_awvalid <= 1'b0;
        axi_awaddr  <= 12'($urandom);
      end
      if (!w_done && w_wait == 0) begin
        axi_wvalid <= 1'b1;
        axi_wdata  <= axi_current.data;
        axi_wstrb  <= axi_current.strobe;
      end else begin
        if (w_wait > 0) w_wait--;
        axi_wvalid <= 1'b0;
        axi_wdata  <= $urandom;
        axi_wstrb  <= 4'($urandom);
      end
      axi_arvalid <= 1'b0;
      axi_araddr  <= 12'($urandom);
    end else if (axi_busy) begin
      axi_arvalid <= !ar_done;
      axi_araddr  <= !ar_done ? axi_current.address : 12'($urandom);
      axi_awvalid <= 1'b0;
      axi_wvalid  <= 1'b0;
      axi_awaddr  <= 12'($urandom);
      axi_wdata   <= $urandom;
      axi_wstrb   <= 4'($urandom);
    end else begin
      axi_awvalid <= 1'b0;
      axi_wvalid  <= 1'b0;
      axi_arvalid <= 1'b0;
      axi_awaddr  <= 12'($urandom);
      axi_araddr  <= 12'($urandom);
      axi_wdata   <= $urandom;
      axi_wstrb   <= 4'($urandom);
    end
    axi_bready <= chance(axi_ready_pct);
    axi_rready <= chance(axi_ready_pct);
  endfunction

  // Response of the current transfer; a transfer that a core reset cut must end with SLVERR.
  // A write counts from its address handshake, because its data may still be
  // taken during the reset.
  function automatic void axi_finish(bit [1:0] resp, bit [31:0] data);
    longint handshake;
    longint address_taken;
    bit     cut;
    bit     unsure;
    handshake     = axi_current.write ? (aw_at > w_at ? aw_at : w_at) : ar_at;
    address_taken = axi_current.write ? aw_at : ar_at;
    cut    = core_reset_at >= 0 && address_taken < core_reset_at + 6 && response_first >= core_reset_at + 6
             && axi_start < core_reset_at + 6;
    unsure = core_reset_at >= 0 && response_first >= core_reset_at && response_first < core_reset_at + 6;
    if (cut) axi_cut++;
    if (!unsure) begin
      if (axi_current.write) begin
        model.write_done(axi_current.address, axi_current.data, axi_current.strobe, resp, handshake, cycle, cut);
      end else begin
        model.read_done(axi_current.address, data, resp, handshake, cycle, cut);
      end
    end
    if (!axi_current.write && resp == RESP_SLVERR && data != 0) begin
      model.fail($sformatf("read of %h ended with SLVERR and data %h", axi_current.address, data));
    end
    axi_last_resp = resp;
    axi_last_data = data;
    axi_busy      = 1'b0;
    axi_completed++;
  endfunction

  function automatic void observe_axi();
    if (axi_quiet()) begin
      if (axi_awready || axi_wready || axi_bvalid || axi_bresp != 0 || axi_arready || axi_rvalid || axi_rdata != 0
          || axi_rresp != 0) begin
        model.fail("an AXI output is high during the AXI reset");
      end
    end
    if (core_quiet() && (axi_awready || axi_arready)) begin
      model.fail("AXI address ready high while the core domain is in reset or init");
    end

    // response stability
    if (b_waiting && !axi_grace() && !axi_quiet() && (!axi_bvalid || axi_bresp != b_held_resp)) begin
      model.fail("BVALID or BRESP changed before BREADY");
    end
    if (r_waiting && !axi_grace() && !axi_quiet() && (!axi_rvalid || axi_rresp != r_held_resp || axi_rdata != r_held_data)) begin
      model.fail("RVALID, RRESP or RDATA changed before RREADY");
    end
    b_waiting = axi_bvalid && !axi_bready;
    b_held_resp = axi_bresp;
    r_waiting = axi_rvalid && !axi_rready;
    r_held_resp = axi_rresp;
    r_held_data = axi_rdata;

    if (!axi_busy) begin
      if (axi_wready && !axi_grace() && !axi_quiet()) model.fail("axi_wready high with no write address accepted");
      if ((axi_bvalid || axi_rvalid) && !axi_grace() && !axi_quiet()) begin
        model.fail("AXI response with no transfer outstanding");
      end
      return;
    end

    if (axi_wready && !aw_done && !axi_grace() && !axi_quiet()) begin
      model.fail("axi_wready high before the write address was accepted");
    end
    if (response_first < 0 && !core_quiet() && !axi_quiet() && rst_core_n && core_pin_prev
        && cycle > core_release_at + 266) begin
      longint taken;
      taken = axi_current.write ? ((aw_done && w_done) ? (aw_at > w_at ? aw_at : w_at) : -1) : (ar_done ? ar_at : -1);
      if (taken >= 0 && taken > core_reset_at + 8 && cycle > taken + 8 && !axi_bvalid && !axi_rvalid) begin
        model.fail($sformatf("AXI response to %h not presented within 4 AXI cycles", axi_current.address));
        response_first = cycle;
      end
    end
    if (axi_current.write) begin
      if (axi_awvalid && axi_awready && !aw_done) begin
        aw_done = 1'b1;
        aw_at   = cycle;
      end
      if (axi_wvalid && axi_wready && !w_done) begin
        w_done = 1'b1;
        w_at   = cycle;
      end
      if (axi_rvalid && !axi_grace()) model.fail("RVALID during a write");
      if (axi_bvalid) begin
        if (!(aw_done && w_done)) begin
          model.fail("BVALID before both write halves were taken");
        end
        if (response_first < 0) response_first = cycle;
        if (axi_bready) axi_finish(axi_bresp, 32'd0);
      end
    end else begin
      if (axi_arvalid && axi_arready && !ar_done) begin
        ar_done = 1'b1;
        ar_at   = cycle;
      end
      if (axi_bvalid && !axi_grace()) model.fail("BVALID during a read");
      if (axi_rvalid) begin
        if (!ar_done) model.fail("RVALID before the read address was taken");
        if (response_first < 0) response_first = cycle;
        if (axi_rready) axi_finish(axi_rresp, axi_rdata);
      end
    end
    if (axi_busy && cycle - axi_start > 3000) begin
      model.fail($sformatf("AXI transfer to %h unanswered after 3000 cycles", axi_current.address));
      axi_busy = 1'b0;
      axi_completed++;
    end
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================

  function automatic void observe_lookups();
    for (int p = 0; p < 2; p++) begin
      bit       valid;
      bit [8:0] rob;
      valid = p == 0 ? ilk_rsp_valid : dlk_rsp_valid;
      rob   = p == 0 ? ilk_rsp_rob : dlk_rsp_rob;
      if (valid) begin
        model.response(1'(p), rob, pins_xlate(1'(p)));
        rob_answered(rob);
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (port_valid(1'(p)) && port_ready(1'(p))) begin
        lookup_t lookup;
        lookup.ticket      = presented[p].ticket;
        lookup.port        = 1'(p);
        lookup.vpn         = presented[p].vpn;
        lookup.asid        = presented[p].asid;
        lookup.domain      = presented[p].domain;
        lookup.rob         = presented[p].rob;
        lookup.expect_hit  = presented[p].expect_hit;
        lookup.expect_walk = presented[p].expect_walk;
        if (core_quiet()) model.fail($sformatf("port %0d accepted a lookup during reset or init", p));
        if (core_grace()) model.grace.push_back(lookup);
        else model.lookup_accepted(lookup);
        presented[p].valid = 1'b0;
        transfers[p]++;
      end
      if (port_ready(1'(p)) || core_quiet() || !rst_core_n) begin
        ready_low_since[p] = cycle;
      end else if (cycle - ready_low_since[p] > 3000 && !walker_hold) begin
        model.fail($sformatf("port %0d ready low for 3000 cycles", p));
        ready_low_since[p] = cycle;
      end
    end
    if (rob_retire_valid) model.retire(rob_retire_tag);
    if (rob_squash_valid) model.squash(rob_squash_tag);
  endfunction

  bit          walk_held;
  bit [61:0]   walk_held_payload;

  function automatic void observe_walker();
    if (model.trace && (ptw_flush_req || ptw_flush_ack)) $display("cycle %0d: flush request %b acknowledge %b", cycle, ptw_flush_req, ptw_flush_ack);
    if (flush_ack_taken && ptw_flush_req && flush_seen_at >= 0) begin
      model.fail("ptw_flush_req still high in the cycle after its acknowledge");
    end
    if (flush_ack_taken || (ptw_flush_ack && !ptw_flush_req)) begin
      flush_ack_taken = 1'b0;
      flush_seen_at   = -1;
    end
    if (ptw_flush_req && ptw_flush_ack && rst_core_n && core_pin_prev && cycle >= core_release_at + 2 && !core_grace()) begin
      model.flush_acknowledged();
      flush_ack_taken = 1'b1;
    end
    if (walk_held && !core_grace() && rst_core_n && (!ptw_req_valid
        || walk_held_payload != {ptw_req_vpn, ptw_req_asid, ptw_req_domain, ptw_req_id, 2'b00})) begin
      model.fail("walk request withdrawn or changed before it transferred");
    end
    walk_held         = ptw_req_valid && !ptw_req_ready;
    walk_held_payload = {ptw_req_vpn, ptw_req_asid, ptw_req_domain, ptw_req_id, 2'b00};
    if (ptw_req_valid && ptw_req_ready) begin
      walker_entry_t entry;
      if (model.trace) $display("cycle %0d: walk %0d vpn %h asid %h domain %0d", cycle, ptw_req_id, ptw_req_vpn, ptw_req_asid, ptw_req_domain);
      if (ptw_flush_req) model.fail("walk issued while ptw_flush_req is high");
      if (core_quiet()) model.fail("walk issued during reset or init");
      if (!core_grace()) model.walk_request(ptw_req_id, ptw_req_domain, ptw_req_asid, ptw_req_vpn);
      entry.id     = ptw_req_id;
      entry.vpn    = ptw_req_vpn;
      entry.asid   = ptw_req_asid;
      entry.domain = ptw_req_domain;
      entry.answer = model.table_h.walk(ptw_req_domain, ptw_req_asid, ptw_req_vpn);
      entry.due    = cycle + between(walker_delay_min, walker_delay_max);
      entry.early  = core_grace();
      walker_q.push_back(entry);
      if (walks_seen.exists(ptw_req_vpn)) walks_seen[ptw_req_vpn]++;
      else walks_seen[ptw_req_vpn] = 1;
    end
    if (ptw_rsp_valid && !ptw_flush_req && rst_core_n && !core_quiet()) begin
      model.walk_answer(ptw_rsp_id, '{fault: ptw_rsp_fault, ppn: ptw_rsp_ppn, size: ptw_rsp_size,
                                      perm: ptw_rsp_perm, attr: ptw_rsp_attr});
    end
  endfunction

  function automatic void observe_invalidation();
    if (inv_running && inv_req_ready) begin
      model.fail("inv_req_ready high between acceptance and inv_done");
    end
    if (core_quiet() && inv_req_ready) begin
      model.fail("inv_req_ready high during reset or init");
    end
    if (!inv_running && !inv_req_ready && rst_core_n && core_pin_prev && cycle > core_release_at + 266
        && cycle > inv_done_at + 1 && !core_grace()) begin
      model.fail("inv_req_ready low with no invalidation running");
    end
    if (inv_running && !inv_late && cycle > inv_accepted_at + 600 && cycle > model.invalidation_answered + 600) begin
      model.fail("inv_done not within 600 cycles of acceptance and the last poisoned walk answer");
      inv_late = 1'b1;
    end

    // A late invalidation is followed to its inv_done, so that its delay is reported
    if (inv_running && inv_late && cycle > inv_accepted_at + 4000) begin
      model.fail("inv_done not within 4000 cycles of acceptance");
      inv_running = 1'b0;
      inv_late    = 1'b0;
    end
    if (inv_req_valid && inv_req_ready) begin
      if (model.trace) $display("cycle %0d: invalidation kind %0d domain %0d asid %h vpn %h", cycle, inv_req_kind, inv_req_domain, inv_req_asid, inv_req_vpn);
      model.invalidation_accepted(inv_req_kind, inv_req_domain, inv_req_asid, inv_req_vpn);
      inv_presenting  = 1'b0;
      inv_running     = 1'b1;
      inv_accepted_at = cycle;
    end
    if (inv_done && !core_grace()) begin
      if (inv_running) begin
        if (inv_late) begin
          $display("cycle %0d: late inv_done, %0d cycles after acceptance in cycle %0d", cycle, cycle - inv_accepted_at,
                   inv_accepted_at);
        end
        model.invalidation_done();
        inv_running = 1'b0;
        inv_late    = 1'b0;
        inv_done_at = cycle;
        inv_done_count++;
      end else begin
        model.fail("inv_done with no invalidation running");
      end
    end
  endfunction

  longint         first_ready[3];

  function automatic void observe_first_ready();
    bit ready[3];
    ready = '{ilk_req_ready, dlk_req_ready, inv_req_ready};
    for (int p = 0; p < 3; p++) begin
      if (first_ready[p] < 0 && ready[p] && core_pin_prev && core_release_at > core_reset_at) first_ready[p] = cycle;
    end
  endfunction

  function automatic void observe_resets();
    if (!rst_core_n && core_pin_prev) begin
      core_reset_at = cycle;
      first_ready   = '{-1, -1, -1};
      model.core_reset(cycle);
      rob_reset();
      walker_core_reset();
      presented[0].valid = 1'b0;
      presented[1].valid = 1'b0;
      inv_presenting = 1'b0;
      inv_running    = 1'b0;
      inv_late       = 1'b0;
      inv_q.delete();
      occupancy.delete();
    end
    if (rst_core_n && !core_pin_prev) core_release_at = cycle;
    if (!rst_axi_n && axi_pin_prev) axi_reset_at = cycle;
    if (rst_axi_n && !axi_pin_prev) axi_release_at = cycle;
    core_pin_prev = rst_core_n;
    axi_pin_prev  = rst_axi_n;
  endfunction

  function automatic void observe_quiet_outputs();
    if (!core_quiet()) return;
    if (ilk_rsp_valid || dlk_rsp_valid) model.fail("lookup response during reset or init");
    if (inv_done) model.fail("inv_done during reset or init");
    if (ptw_req_valid) model.fail("ptw_req_valid high during reset or init");
  endfunction

  function automatic void watchdog();
    if (model.pending.size() != 0 && cycle - model.oldest_pending() > 4000) begin
      model.fail("a lookup has waited 4000 cycles for its answer");
      model.pending.delete();
    end
    if (cycle > max_cycles) begin
      $display("ERROR cycle %0d: watchdog, the test did not finish", cycle);
      $display("BENCH FAIL");
      $finish;
    end
    if (model.errors > 20) begin
      $display("BENCH FAIL after %0d errors", model.errors);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Cycle process
  // ==========================================================================

  always @(posedge clk_core) begin
    bit squashed;
    cycle++;
    model.begin_cycle(cycle);
    observe_resets();
    if (started) begin
      if (axi_edge) observe_axi();
      observe_lookups();
      observe_walker();
      observe_invalidation();
      observe_quiet_outputs();
      observe_first_ready();
      watchdog();
    end
    model.end_cycle();

    drive_rob(squashed);
    drive_port(1'b0, squashed);
    drive_port(1'b1, squashed);
    drive_walker();
    drive_invalidation();
    if (axi_edge) drive_axi();
  end

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  function automatic int lookup(bit port, bit [1:0] domain, bit [15:0] asid, bit [35:0] vpn,
                                bit expect_hit = 1'b0, bit expect_walk = 1'b0);
    request_t request;
    request             = '{default: 0};
    request.vpn         = vpn;
    request.asid        = asid;
    request.domain      = domain;
    request.expect_hit  = expect_hit;
    request.expect_walk = expect_walk;
    next_ticket++;
    request.ticket      = next_ticket;
    directed[port].push_back(request);
    return next_ticket;
  endfunction

  task automatic wait_ticket(int ticket, int limit = 3000);
    int waited;
    waited = 0;
    while (!model.outcomes.exists(ticket) && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (!model.outcomes.exists(ticket)) model.fail($sformatf("lookup ticket %0d never answered", ticket));
  endtask

  // No lookup waiting in a driver or in the block
  task automatic drain(int limit = 6000);
    int waited;
    waited = 0;
    while ((directed[0].size() != 0 || directed[1].size() != 0 || presented[0].valid || presented[1].valid
            || model.pending.size() != 0) && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= limit) model.fail("lookups did not drain");
  endtask

  task automatic settle();
    stream_on[0] = 1'b0;
    stream_on[1] = 1'b0;
    drain();
    while (walker_q.size() != 0 || axi_busy || axi_q.size() != 0 || inv_running || inv_presenting || inv_q.size() != 0) begin
      @(negedge clk_core);
    end
    cycles(20);
  endtask

  task automatic axi_access(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobe,
                            output bit [1:0] resp, output bit [31:0] value);
    int target;
    axi_q.push_back('{write: write, address: address, data: data, strobe: strobe});
    axi_issued++;
    target = axi_issued;
    while (axi_completed < target) @(negedge clk_core);
    resp  = axi_last_resp;
    value = axi_last_data;
  endtask

  task automatic axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF, output bit [1:0] resp);
    bit [31:0] unused;
    axi_access(1'b1, address, data, strobe, resp, unused);
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] value, output bit [1:0] resp);
    axi_access(1'b0, address, 32'd0, 4'h0, resp, value);
  endtask

  task automatic expect_write(bit [11:0] address, bit [31:0] data, bit [1:0] wanted, bit [3:0] strobe = 4'hF);
    bit [1:0] resp;
    axi_write(address, data, strobe, resp);
    if (resp != wanted) model.fail($sformatf("write %h to %h ended with %0d, expected %0d", data, address, resp, wanted));
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] value);
    bit [1:0] resp;
    axi_read(address, value, resp);
  endtask

  task automatic invalidate(bit [1:0] kind, bit [1:0] domain, bit [15:0] asid, bit [35:0] vpn, bit wait_done = 1'b1);
    int target;
    target = inv_done_count + 1;
    inv_q.push_back('{kind: kind, domain: domain, asid: asid, vpn: vpn});
    while (inv_q.size() != 0 || inv_presenting) @(negedge clk_core);
    if (wait_done) begin
      while (inv_done_count < target && inv_running) @(negedge clk_core);
    end
  endtask

  // Sets the key and starts the domain's rekey; returns the response
  task automatic rekey(int domain, bit [63:0] key, output bit [1:0] resp, output longint answered);
    bit [1:0] ignored;
    axi_write(12'h010 + 12'(8 * domain), key[31:0], 4'hF, ignored);
    axi_write(12'h014 + 12'(8 * domain), key[63:32], 4'hF, ignored);
    axi_write(12'h004, 32'(1 << domain), 4'hF, resp);
    answered = cycle;
  endtask

  // Polls STATUS until the sweeps selected by mask are done; returns the cycle
  task automatic wait_status_clear(bit [31:0] mask, output longint done_at, input int limit = 3000);
    bit [31:0] status;
    longint    begun;
    begun = cycle;
    forever begin
      read_register(12'h000, status);
      if ((status & mask) == 0) break;
      if (cycle - begun > limit) begin
        model.fail($sformatf("STATUS %h still busy after %0d cycles", status, limit));
        break;
      end
    end
    done_at = cycle;
  endtask

  task automatic wait_sweeps();
    longint unused;
    wait_status_clear(32'h0000_00C2, unused);
  endtask

  task automatic core_reset(int length);
    @(negedge clk_core);
    #(period_ns * real'(between(0, 40)) / 100.0);
    rst_core_n = 1'b0;
    repeat (length) @(posedge clk_core);
    #(period_ns * real'(between(5, 45)) / 100.0);
    rst_core_n = 1'b1;
  endtask

  task automatic axi_reset(int length);
    @(posedge clk_axi);
    #(period_ns * real'(between(10, 150)) / 100.0);
    rst_axi_n = 1'b0;
    repeat (length) @(posedge clk_axi);
    #(period_ns * real'(between(10, 150)) / 100.0);
    rst_axi_n = 1'b1;
  endtask

  // Core reset with both ports presenting from the first cycle after it ends
  task automatic wait_init();
    int waited;
    waited = 0;
    while (!(first_ready[0] >= 0 && first_ready[1] >= 0 && first_ready[2] >= 0) && waited < 600) begin
      @(negedge clk_core);
      waited++;
    end
    for (int p = 0; p < 3; p++) begin
      if (first_ready[p] < 0 || first_ready[p] > core_release_at + 265) begin
        model.fail($sformatf("%s ready %0d cycles after the reset pin rose", p == 2 ? "invalidation port" : p == 0 ? "port 0" : "port 1",
                             (first_ready[p] < 0 ? cycle : first_ready[p]) - core_release_at));
      end
    end
  endtask

  // ==========================================================================
  // Pages
  // ==========================================================================

  function automatic bit [35:0] find_vpn(bit [1:0] domain, bit [1:0] size, bit global_page, int bank = -1);
    bit [35:0] vpn;
    for (int tries = 0; tries < 100000; tries++) begin
      vpn = random_vpn();
      if (model.table_h.size_of(domain, vpn) == size && model.table_h.global_of(domain, vpn) == global_page
          && (bank < 0 || bank_of(vpn, model.key[domain]) == 1'(bank))) begin
        return vpn;
      end
    end
    model.fail("no page of the wanted kind found");
    return vpn;
  endfunction

  // A 4 KB page whose set still has a free way of the domain, claimed
  function automatic bit [35:0] resident_vpn(bit [1:0] domain, bit [15:0] asid, int bank = -1, int global_choice = 0);
    bit [35:0] vpn;
    bit [31:0] slot;
    int        ways;
    ways = popcount8(model.waymask[8*domain +: 8]);
    for (int tries = 0; tries < 10000; tries++) begin
      vpn  = find_vpn(domain, 2'd0, global_choice < 0 ? 1'($urandom % 4 == 0) : 1'(global_choice), bank);
      slot = {21'd0, domain, bank_of(vpn, model.key[domain]), set_of(vpn, model.key[domain])};
      if ((occupancy.exists(slot) ? occupancy[slot] : 0) < ways
          && !model.table_h.walk(domain, asid, vpn).fault) begin
        occupancy[slot] = (occupancy.exists(slot) ? occupancy[slot] : 0) + 1;
        return vpn;
      end
    end
    model.fail("no free set for a resident page");
    return vpn;
  endfunction

  // Looks each page up once, a few at a time, so that every fill installs
  task automatic warm(page_ref_t pages[$], bit port_by_bank = 1'b1);
    int tickets[$];
    foreach (pages[i]) begin
      bit port;
      port = port_by_bank ? bank_of(pages[i].vpn, model.key[pages[i].domain]) : 1'($urandom);
      tickets.push_back(lookup(port, pages[i].domain, pages[i].asid, pages[i].vpn));
      if (tickets.size() == 8 || i == pages.size() - 1) begin
        foreach (tickets[j]) wait_ticket(tickets[j]);
        tickets.delete();
        cycles(30);
      end
    end
    cycles(60);
  endtask

  function automatic page_ref_t page(bit [1:0] domain, bit [15:0] asid, bit [35:0] vpn);
    page_ref_t result;
    result.domain = domain;
    result.asid   = asid;
    result.vpn    = vpn;
    return result;
  endfunction

  function automatic int walk_count(bit [35:0] vpn);
    return walks_seen.exists(vpn) ? walks_seen[vpn] : 0;
  endfunction

  // Lookups of pages expected resident, each checked as a hit
  task automatic expect_hits(page_ref_t pages[$]);
    int tickets[$];
    foreach (pages[i]) begin
      tickets.push_back(lookup(1'($urandom), pages[i].domain, pages[i].asid, pages[i].vpn, 1'b1, 1'b0));
    end
    foreach (tickets[i]) wait_ticket(tickets[i]);
  endtask

  task automatic expect_walks(page_ref_t pages[$]);
    int tickets[$];
    foreach (pages[i]) begin
      tickets.push_back(lookup(1'($urandom), pages[i].domain, pages[i].asid, pages[i].vpn, 1'b0, 1'b1));
    end
    foreach (tickets[i]) wait_ticket(tickets[i]);
  endtask

  `include "l2tlb_tb_tests.svh"

  // ==========================================================================
  // Start
  // ==========================================================================

  initial begin
    // From a random start the design's assertions would judge state that
    // reset has not cleared yet, so they wait for the power-on reset.
    $assertoff;
    model = new();
    model.trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    model.table_h.salt = mix64(64'(seed) ^ 64'h1234_5678);
    cycle            = 0;
    max_cycles       = 200000;
    started          = 1'b0;
    next_ticket      = 0;
    core_pin_prev    = 1'b1;
    axi_pin_prev     = 1'b1;
    core_reset_at    = -1;
    first_ready      = '{-1, -1, -1};
    core_release_at  = -1;
    axi_reset_at     = -1;
    axi_release_at   = -1;
    retire_on        = 1'b1;
    retire_pct       = 60;
    squash_pct       = 0;
    skip_pct         = 10;
    squashes         = 0;
    walker_ready_pct = 80;
    walker_delay_min = 2;
    walker_delay_max = 24;
    walker_late_max  = 400;
    walker_hold      = 1'b0;
    flush_seen_at    = -1;
    flush_ack_taken  = 1'b0;
    walk_held        = 1'b0;
    inv_presenting   = 1'b0;
    inv_done_at      = -10;
    inv_running      = 1'b0;
    inv_late         = 1'b0;
    inv_done_count   = 0;
    axi_busy         = 1'b0;
    axi_ready_pct    = 70;
    axi_eager        = 1'b0;
    axi_issued       = 0;
    axi_completed    = 0;
    axi_cut          = 0;
    b_waiting        = 1'b0;
    r_waiting        = 1'b0;
    for (int p = 0; p < 2; p++) begin
      presented[p]         = '{default: 0};
      stream_on[p]         = 1'b0;
      stream_pct[p]        = 100;
      stream_fresh_pct[p]  = 0;
      stream_expect_hit[p] = 1'b0;
      stream_next[p]       = 0;
      transfers[p]         = 0;
      ready_low_since[p]   = 0;
    end
    rob_reset();

    scan_mode        = 1'b0;
    scan_en          = 1'b0;
    scan_in          = 8'd0;
    rst_core_n       = 1'b0;
    rst_axi_n        = 1'b0;
    ilk_req_valid    = 1'b0;
    dlk_req_valid    = 1'b0;
    rob_retire_valid = 1'b0;
    rob_squash_valid = 1'b0;
    ptw_req_ready    = 1'b0;
    ptw_rsp_valid    = 1'b0;
    ptw_flush_ack    = 1'b0;
    inv_req_valid    = 1'b0;
    axi_awvalid      = 1'b0;
    axi_wvalid       = 1'b0;
    axi_arvalid      = 1'b0;
    axi_bready       = 1'b0;
    axi_rready       = 1'b0;

    // power-on reset at the minimum length
    repeat (8) @(posedge clk_core);
    $asserton;
    started = 1'b1;
    #(period_ns * 0.3);
    rst_axi_n  = 1'b1;
    rst_core_n = 1'b1;
    wait_init();

    case (test_name)
      "workload":         test_workload();
      "random":           test_random();
      "invalidate":       test_invalidate();
      "rekey":            test_rekey();
      "review":           test_review();
      "buffer_full":      test_buffer_full();
      "axi":              test_axi();
      "placement":        test_placement();
      "collide":          test_collide();
      "reset":            test_reset();
      "buffer_versions":  test_buffer_versions();
      "poison_timing":    test_poison_timing();
      "rekey_invalidate": test_rekey_invalidate();
      "mask_handover":    test_mask_handover();
      default:            model.fail($sformatf("unknown test %s", test_name));
    endcase

    settle();
    if (model.errors != 0) begin
      $display("BENCH FAIL with %0d errors", model.errors);
    end else begin
      $display("test %s: %0d lookups, %0d hits, %0d fill answers, %0d squashes, %0d invalidations, %0d AXI transfers (%0d cut by a core reset), %0d cycles",
               test_name, transfers[0] + transfers[1], model.hits, model.fills, squashes, inv_done_count, axi_completed,
               axi_cut, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
