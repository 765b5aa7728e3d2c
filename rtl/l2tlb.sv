// ============================================================================
// l2tlb.sv
// Second-level TLB of the secure client core
// ============================================================================

module l2tlb
  import l2tlb_pkg::*;
#(
  parameter int FILL_ENTRIES = 40
) (
  // Instruction lookup port
  input  logic        ilk_req_valid,
  output logic        ilk_req_ready,
  input  logic [35:0] ilk_req_vpn,
  input  logic [15:0] ilk_req_asid,
  input  logic [1:0]  ilk_req_domain,
  input  logic [8:0]  ilk_req_rob,
  output logic        ilk_rsp_valid,
  output logic [8:0]  ilk_rsp_rob,
  output logic [39:0] ilk_rsp_ppn,
  output logic [1:0]  ilk_rsp_size,
  output logic [3:0]  ilk_rsp_perm,
  output logic [7:0]  ilk_rsp_attr,
  output logic        ilk_rsp_fault,

  // Data lookup port
  input  logic        dlk_req_valid,
  output logic        dlk_req_ready,
  input  logic [35:0] dlk_req_vpn,
  input  logic [15:0] dlk_req_asid,
  input  logic [1:0]  dlk_req_domain,
  input  logic [8:0]  dlk_req_rob,
  output logic        dlk_rsp_valid,
  output logic [8:0]  dlk_rsp_rob,
  output logic [39:0] dlk_rsp_ppn,
  output logic [1:0]  dlk_rsp_size,
  output logic [3:0]  dlk_rsp_perm,
  output logic [7:0]  dlk_rsp_attr,
  output logic        dlk_rsp_fault,

  // Retire and squash
  input  logic        rob_retire_valid,
  input  logic [8:0]  rob_retire_tag,
  input  logic        rob_squash_valid,
  input  logic [8:0]  rob_squash_tag,

  // Page walker
  output logic        ptw_req_valid,
  input  logic        ptw_req_ready,
  output logic [35:0] ptw_req_vpn,
  output logic [15:0] ptw_req_asid,
  output logic [1:0]  ptw_req_domain,
  output logic [5:0]  ptw_req_id,
  input  logic        ptw_rsp_valid,
  input  logic [5:0]  ptw_rsp_id,
  input  logic [39:0] ptw_rsp_ppn,
  input  logic [1:0]  ptw_rsp_size,
  input  logic [3:0]  ptw_rsp_perm,
  input  logic [7:0]  ptw_rsp_attr,
  input  logic        ptw_rsp_fault,
  output logic        ptw_flush_req,
  input  logic        ptw_flush_ack,

  // Invalidation
  input  logic        inv_req_valid,
  output logic        inv_req_ready,
  input  logic [1:0]  inv_req_kind,
  input  logic [35:0] inv_req_vpn,
  input  logic [15:0] inv_req_asid,
  input  logic [1:0]  inv_req_domain,
  output logic        inv_done,

  // AXI4-Lite configuration slave
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Clocks, resets and scan
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  // Resets
  logic                            core_reset;
  logic                            axi_reset;

  // Retire and squash, one register copy per consuming unit
  localparam int RETIRE_CENTER = 0;
  localparam int RETIRE_FILL   = 1;
  localparam int RETIRE_BANK0  = 2;
  localparam int RETIRE_BANK1  = 3;
  localparam int RETIRE_COPIES = 4;

  // the center copy of the retire only forms the squash base
  /* verilator lint_off UNUSEDSIGNAL */
  logic [RETIRE_COPIES-1:0]            retire_valid_q;
  logic [RETIRE_COPIES-1:0][ROB_W-1:0] retire_tag_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [RETIRE_COPIES-1:0]            squash_valid_q;
  logic [RETIRE_COPIES-1:0][ROB_W-1:0] squash_tag_q;
  logic [RETIRE_COPIES-1:0][ROB_W-1:0] last_retired;
  logic                                squash_wraps;
  logic [ROB_W-1:0]                    squash_base;
  logic                                pin_squash_wraps;

  // Configuration
  logic [DOMAINS-1:0][KEY_W-1:0]   key;
  logic [DOMAINS-1:0][VPN_W-1:0]   bank_key;
  logic [DOMAINS-1:0][EPOCH_W-1:0] epoch;
  logic [DOMAINS-1:0][WAYS-1:0]    waymask;
  logic [DOMAINS-1:0]              mask_empty;
  logic [DOMAINS-1:0]              rekey_start;
  logic [DOMAINS-1:0][WAYS-1:0]    mask_removed;
  logic                            mask_sweep_start;
  logic                            init_done;

  // Port registers (index is the port)
  logic [1:0]                      transfer;
  logic [1:0]                      next_valid;
  logic [1:0]                      next_bank;
  logic [1:0]                      request_valid;
  logic [1:0]                      request_held;
  logic [1:0]                      request_bank;
  logic [1:0][VPN_W-1:0]           request_vpn;
  logic [1:0][ASID_W-1:0]          request_asid;
  logic [1:0][DOM_W-1:0]           request_domain;
  logic [1:0][ROB_W-1:0]           request_rob;
  logic [1:0][EPOCH_W-1:0]         request_epoch;
  logic [1:0][KEY_W-1:0]           request_key;
  logic [1:0]                      win;
  logic [1:0]                      lose_next;
  logic [1:0]                      ready_allowed;

  // Bank slots and L3 (index is the bank)
  logic [1:0]                      slot_lookup;
  logic [1:0]                      slot_engine;
  logic [1:0]                      engine_wants_slot;
  logic [1:0]                      lookup_port;
  logic [1:0][VPN_W-1:0]           lookup_vpn;
  logic [1:0][VPN_W-1:0]           lookup_round_one;
  logic [1:0][ASID_W-1:0]          lookup_asid;
  logic [1:0][DOM_W-1:0]           lookup_domain;
  logic [1:0][EPOCH_W-1:0]         lookup_epoch;
  logic [1:0][ROB_W-1:0]           lookup_rob;
  logic [1:0][KEY_W-1:0]           lookup_key;
  logic [1:0]                      l3_valid;
  logic [1:0]                      l3_port;
  logic [1:0]                      l3_hit;
  logic [1:0]                      l3_stale;
  // the way of a hit serves the bank's own replacement log
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][2:0]                 l3_way;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][SET_W-1:0]           l3_set;
  xlate_t [1:0]                    l3_xlate;
  logic [1:0][VPN_W-1:0]           l3_vpn;
  logic [1:0][ASID_W-1:0]          l3_asid;
  logic [1:0][DOM_W-1:0]           l3_domain;
  logic [1:0][EPOCH_W-1:0]         l3_epoch;
  logic [1:0][ROB_W-1:0]           l3_rob;
  logic [1:0]                      bank_init_done;
  logic [1:0]                      log_dropped;
  logic [1:0]                      install_written;
  logic [1:0]                      large_page_set;
  logic [1:0][DOM_W-1:0]           large_page_domain;

  // Installs (index is the bank)
  logic [1:0]                      install_valid;
  logic [1:0][ID_W-1:0]            install_index;
  entry_t [1:0]                    install_entry;
  logic [1:0][SET_W-1:0]           install_set;
  logic [1:0]                      install_accept;
  logic [1:0]                      install_cancel;
  logic [1:0]                      install_done;
  logic [1:0][ID_W-1:0]            install_done_index;

  // Fill buffer search and answers (index is the port)
  logic [1:0]                      search_valid;
  logic [1:0]                      search_array_hit;
  logic [1:0]                      search_stale;
  logic [1:0][VPN_W-1:0]           search_vpn;
  logic [1:0][ASID_W-1:0]          search_asid;
  logic [1:0][DOM_W-1:0]           search_domain;
  logic [1:0][EPOCH_W-1:0]         search_epoch;
  logic [1:0]                      search_bank;
  logic [1:0][SET_W-1:0]           search_set;
  logic [1:0][ROB_W-1:0]           search_rob;
  logic [1:0]                      buffer_hit;
  xlate_t [1:0]                    buffer_xlate;
  logic [ID_W-1:0]                 free_entries;
  logic                            credit_wait;
  logic [1:0]                      answer_valid;
  logic [1:0][ROB_W-1:0]           answer_rob;
  xlate_t [1:0]                    answer_xlate;
  logic [1:0]                      answer_fault;
  logic [1:0]                      answer_take;
  logic [1:0]                      answer_waiting;
  logic                            flush_pending;
  logic                            walk_issued;
  logic                            poisoned_pending;

  // Responses (index is the port)
  logic [1:0]                      rsp_valid;
  logic [1:0][ROB_W-1:0]           rsp_rob;
  xlate_t [1:0]                    rsp_xlate;
  logic [1:0]                      rsp_fault;
  logic [1:0]                      array_hit_event;
  logic [1:0]                      buffer_hit_event;

  // Sweep engine
  logic [DOMAINS-1:0]              domain_sweeping;
  logic [DOMAINS-1:0]              rekey_sweeping;
  logic                            mask_sweep_busy;
  logic                            invalidation_busy;
  logic                            sweep_busy;
  logic                            inv_poison_valid;
  logic [1:0]                      inv_poison_kind;
  logic [DOM_W-1:0]                inv_poison_domain;
  logic [ASID_W-1:0]               inv_poison_asid;
  logic [VPN_W-1:0]                inv_poison_vpn;
  logic [WAYS-1:0]                 sweep_ways;
  logic [SET_W-1:0]                sweep_set;
  logic [WAYS-1:0]                 sweep_read;
  logic [WAYS-1:0]                 sweep_write;
  logic [WAYS-1:0]                 sweep_clear;
  logic [DOMAINS-1:0]              sweep_rekey;
  logic                            sweep_match_asid;
  logic                            sweep_match_page;
  logic [DOM_W-1:0]                sweep_domain;
  logic [ASID_W-1:0]               sweep_asid;
  logic [VPN_W-1:0]                sweep_vpn;
  logic [1:0]                      sweep_probe_valid;
  logic [SET_W-1:0]                sweep_probe_set;
  logic [1:0]                      sweep_probe_done;

  // Configuration crossing
  logic                            write_request;
  logic [11:0]                     write_address;
  logic [31:0]                     write_data;
  logic [3:0]                      write_strobe;
  logic                            read_request;
  logic [11:0]                     read_address;
  logic                            write_ack;
  logic                            write_error;
  logic                            read_ack;
  logic                            read_error;
  logic [31:0]                     read_data;
  logic                            core_ready;

  // ==========================================================================
  // Resets
  // ==========================================================================

  l2tlb_sync_reset u_core_reset (
    .clk         (clk_core),
    .reset_n_pin (rst_core_n),
    .scan_mode   (scan_mode),
    .reset       (core_reset)
  );

  l2tlb_sync_reset u_axi_reset (
    .clk         (clk_axi),
    .reset_n_pin (rst_axi_n),
    .scan_mode   (scan_mode),
    .reset       (axi_reset)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Retire and squash
  // ==========================================================================

  l2tlb_retire_track #(
    .COPIES (RETIRE_COPIES)
  ) u_retire (
    .clk              (clk_core),
    .reset            (core_reset),
    .rob_retire_valid (rob_retire_valid),
    .rob_retire_tag   (rob_retire_tag),
    .rob_squash_valid (rob_squash_valid),
    .rob_squash_tag   (rob_squash_tag),
    .retire_valid_q   (retire_valid_q),
    .retire_tag_q     (retire_tag_q),
    .squash_valid_q   (squash_valid_q),
    .squash_tag_q     (squash_tag_q),
    .last_retired     (last_retired),
    .squash_wraps     (squash_wraps),
    .squash_base      (squash_base),
    .pin_squash_wraps (pin_squash_wraps)
  );

  // ==========================================================================
  // Lookup ports
  // ==========================================================================

  assign init_done = &bank_init_done;

  l2tlb_lookup_port u_instruction_port (
    .clk            (clk_core),
    .reset          (core_reset),
    .test_enable    (scan_en),
    .req_valid      (ilk_req_valid),
    .req_ready      (ilk_req_ready),
    .req_vpn        (ilk_req_vpn),
    .req_asid       (ilk_req_asid),
    .req_domain     (ilk_req_domain),
    .req_rob        (ilk_req_rob),
    .key            (key),
    .bank_key       (bank_key),
    .epoch          (epoch),
    .rob_squash_valid (rob_squash_valid),
    .rob_squash_tag   (rob_squash_tag),
    .squash_base      (squash_base),
    .pin_squash_wraps (pin_squash_wraps),
    .win            (win[0]),
    .lose_next      (lose_next[0]),
    .ready_allowed  (ready_allowed[0]),
    .init_done      (init_done),
    .transfer       (transfer[0]),
    .next_valid     (next_valid[0]),
    .next_bank      (next_bank[0]),
    .request_valid  (request_valid[0]),
    .request_held   (request_held[0]),
    .request_bank   (request_bank[0]),
    .request_vpn    (request_vpn[0]),
    .request_asid   (request_asid[0]),
    .request_domain (request_domain[0]),
    .request_rob    (request_rob[0]),
    .request_epoch  (request_epoch[0]),
    .request_key    (request_key[0])
  );

  l2tlb_lookup_port u_data_port (
    .clk            (clk_core),
    .reset          (core_reset),
    .test_enable    (scan_en),
    .req_valid      (dlk_req_valid),
    .req_ready      (dlk_req_ready),
    .req_vpn        (dlk_req_vpn),
    .req_asid       (dlk_req_asid),
    .req_domain     (dlk_req_domain),
    .req_rob        (dlk_req_rob),
    .key            (key),
    .bank_key       (bank_key),
    .epoch          (epoch),
    .rob_squash_valid (rob_squash_valid),
    .rob_squash_tag   (rob_squash_tag),
    .squash_base      (squash_base),
    .pin_squash_wraps (pin_squash_wraps),
    .win            (win[1]),
    .lose_next      (lose_next[1]),
    .ready_allowed  (ready_allowed[1]),
    .init_done      (init_done),
    .transfer       (transfer[1]),
    .next_valid     (next_valid[1]),
    .next_bank      (next_bank[1]),
    .request_valid  (request_valid[1]),
    .request_held   (request_held[1]),
    .request_bank   (request_bank[1]),
    .request_vpn    (request_vpn[1]),
    .request_asid   (request_asid[1]),
    .request_domain (request_domain[1]),
    .request_rob    (request_rob[1]),
    .request_epoch  (request_epoch[1]),
    .request_key    (request_key[1])
  );

  // ==========================================================================
  // Bank arbitration
  // ==========================================================================

  l2tlb_arbiter u_arbiter (
    .clk               (clk_core),
    .reset             (core_reset),
    .request_valid     (request_valid),
    .request_held      (request_held),
    .request_bank      (request_bank),
    .request_vpn       (request_vpn),
    .request_asid      (request_asid),
    .request_domain    (request_domain),
    .request_rob       (request_rob),
    .request_epoch     (request_epoch),
    .request_key       (request_key),
    .transfer          (transfer),
    .next_valid        (next_valid),
    .next_bank         (next_bank),
    .engine_wants_slot (engine_wants_slot),
    .free_entries      (free_entries),
    .request_pending   ({dlk_req_valid, ilk_req_valid}),
    .credit_wait       (credit_wait),
    .answer_waiting    (answer_waiting),
    .walker_answer     (ptw_rsp_valid),
    .win               (win),
    .lose_next         (lose_next),
    .ready_allowed     (ready_allowed),
    .slot_lookup       (slot_lookup),
    .slot_engine       (slot_engine),
    .lookup_port       (lookup_port),
    .lookup_vpn        (lookup_vpn),
    .lookup_round_one  (lookup_round_one),
    .lookup_asid       (lookup_asid),
    .lookup_domain     (lookup_domain),
    .lookup_epoch      (lookup_epoch),
    .lookup_rob        (lookup_rob),
    .lookup_key        (lookup_key)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  l2tlb_bank #(
    .BANK (0)
  ) u_bank0 (
    .clk                (clk_core),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .slot_lookup        (slot_lookup[0]),
    .slot_engine        (slot_engine[0]),
    .engine_wants_slot  (engine_wants_slot[0]),
    .lookup_port        (lookup_port[0]),
    .lookup_vpn         (lookup_vpn[0]),
    .lookup_round_one   (lookup_round_one[0]),
    .lookup_asid        (lookup_asid[0]),
    .lookup_domain      (lookup_domain[0]),
    .lookup_epoch       (lookup_epoch[0]),
    .lookup_rob         (lookup_rob[0]),
    .lookup_key         (lookup_key[0]),
    .waymask            (waymask),
    .epoch              (epoch),
    .key                (key),
    .retire_valid_q     (retire_valid_q[RETIRE_BANK0]),
    .retire_tag_q       (retire_tag_q[RETIRE_BANK0]),
    .squash_valid_q     (squash_valid_q[RETIRE_BANK0]),
    .squash_tag_q       (squash_tag_q[RETIRE_BANK0]),
    .last_retired       (last_retired[RETIRE_BANK0]),
    .l3_valid           (l3_valid[0]),
    .l3_port            (l3_port[0]),
    .l3_hit             (l3_hit[0]),
    .l3_stale           (l3_stale[0]),
    .l3_way             (l3_way[0]),
    .l3_set             (l3_set[0]),
    .l3_xlate           (l3_xlate[0]),
    .l3_vpn             (l3_vpn[0]),
    .l3_asid            (l3_asid[0]),
    .l3_domain          (l3_domain[0]),
    .l3_epoch           (l3_epoch[0]),
    .l3_rob             (l3_rob[0]),
    .install_valid      (install_valid[0]),
    .install_index      (install_index[0]),
    .install_entry      (install_entry[0]),
    .install_set        (install_set[0]),
    .install_accept     (install_accept[0]),
    .install_cancel     (install_cancel[0]),
    .install_done       (install_done[0]),
    .install_done_index (install_done_index[0]),
    .domain_sweeping    (domain_sweeping),
    .sweep_ways         (sweep_ways),
    .sweep_set          (sweep_set),
    .sweep_read         (sweep_read),
    .sweep_write        (sweep_write),
    .sweep_clear        (sweep_clear),
    .sweep_rekey        (sweep_rekey),
    .sweep_match_asid   (sweep_match_asid),
    .sweep_match_page   (sweep_match_page),
    .sweep_domain       (sweep_domain),
    .sweep_asid         (sweep_asid),
    .sweep_vpn          (sweep_vpn),
    .sweep_probe_valid  (sweep_probe_valid),
    .sweep_probe_set    (sweep_probe_set),
    .sweep_probe_done   (sweep_probe_done[0]),
    .init_done          (bank_init_done[0]),
    .log_dropped        (log_dropped[0]),
    .install_written    (install_written[0]),
    .large_page_set     (large_page_set[0]),
    .large_page_domain  (large_page_domain[0])
  );

  l2tlb_bank #(
    .BANK (1)
  ) u_bank1 (
    .clk                (clk_core),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .slot_lookup        (slot_lookup[1]),
    .slot_engine        (slot_engine[1]),
    .engine_wants_slot  (engine_wants_slot[1]),
    .lookup_port        (lookup_port[1]),
    .lookup_vpn         (lookup_vpn[1]),
    .lookup_round_one   (lookup_round_one[1]),
    .lookup_asid        (lookup_asid[1]),
    .lookup_domain      (lookup_domain[1]),
    .lookup_epoch       (lookup_epoch[1]),
    .lookup_rob         (lookup_rob[1]),
    .lookup_key         (lookup_key[1]),
    .waymask            (waymask),
    .epoch              (epoch),
    .key                (key),
    .retire_valid_q     (retire_valid_q[RETIRE_BANK1]),
    .retire_tag_q       (retire_tag_q[RETIRE_BANK1]),
    .squash_valid_q     (squash_valid_q[RETIRE_BANK1]),
    .squash_tag_q       (squash_tag_q[RETIRE_BANK1]),
    .last_retired       (last_retired[RETIRE_BANK1]),
    .l3_valid           (l3_valid[1]),
    .l3_port            (l3_port[1]),
    .l3_hit             (l3_hit[1]),
    .l3_stale           (l3_stale[1]),
    .l3_way             (l3_way[1]),
    .l3_set             (l3_set[1]),
    .l3_xlate           (l3_xlate[1]),
    .l3_vpn             (l3_vpn[1]),
    .l3_asid            (l3_asid[1]),
    .l3_domain          (l3_domain[1]),
    .l3_epoch           (l3_epoch[1]),
    .l3_rob             (l3_rob[1]),
    .install_valid      (install_valid[1]),
    .install_index      (install_index[1]),
    .install_entry      (install_entry[1]),
    .install_set        (install_set[1]),
    .install_accept     (install_accept[1]),
    .install_cancel     (install_cancel[1]),
    .install_done       (install_done[1]),
    .install_done_index (install_done_index[1]),
    .domain_sweeping    (domain_sweeping),
    .sweep_ways         (sweep_ways),
    .sweep_set          (sweep_set),
    .sweep_read         (sweep_read),
    .sweep_write        (sweep_write),
    .sweep_clear        (sweep_clear),
    .sweep_rekey        (sweep_rekey),
    .sweep_match_asid   (sweep_match_asid),
    .sweep_match_page   (sweep_match_page),
    .sweep_domain       (sweep_domain),
    .sweep_asid         (sweep_asid),
    .sweep_vpn          (sweep_vpn),
    .sweep_probe_valid  (sweep_probe_valid),
    .sweep_probe_set    (sweep_probe_set),
    .sweep_probe_done   (sweep_probe_done[1]),
    .init_done          (bank_init_done[1]),
    .log_dropped        (log_dropped[1]),
    .install_written    (install_written[1]),
    .large_page_set     (large_page_set[1]),
    .large_page_domain  (large_page_domain[1])
  );

  // ==========================================================================
  // Sweep, invalidation and probe engine
  // ==========================================================================

  l2tlb_sweep u_sweep (
    .clk               (clk_core),
    .reset             (core_reset),
    .inv_req_valid     (inv_req_valid),
    .inv_req_ready     (inv_req_ready),
    .inv_req_kind      (inv_req_kind),
    .inv_req_vpn       (inv_req_vpn),
    .inv_req_asid      (inv_req_asid),
    .inv_req_domain    (inv_req_domain),
    .inv_done          (inv_done),
    .init_done         (init_done),
    .waymask           (waymask),
    .epoch             (epoch),
    .key               (key),
    .rekey_start       (rekey_start),
    .mask_removed      (mask_removed),
    .mask_sweep_start  (mask_sweep_start),
    .large_page_set    (large_page_set),
    .large_page_domain (large_page_domain),
    .poisoned_pending  (poisoned_pending),
    .inv_poison_valid  (inv_poison_valid),
    .inv_poison_kind   (inv_poison_kind),
    .inv_poison_domain (inv_poison_domain),
    .inv_poison_asid   (inv_poison_asid),
    .inv_poison_vpn    (inv_poison_vpn),
    .domain_sweeping   (domain_sweeping),
    .rekey_sweeping    (rekey_sweeping),
    .mask_sweep_busy   (mask_sweep_busy),
    .invalidation_busy (invalidation_busy),
    .sweep_busy        (sweep_busy),
    .sweep_ways        (sweep_ways),
    .sweep_set         (sweep_set),
    .sweep_read        (sweep_read),
    .sweep_write       (sweep_write),
    .sweep_clear       (sweep_clear),
    .sweep_rekey       (sweep_rekey),
    .sweep_match_asid  (sweep_match_asid),
    .sweep_match_page  (sweep_match_page),
    .sweep_domain      (sweep_domain),
    .sweep_asid        (sweep_asid),
    .sweep_vpn         (sweep_vpn),
    .sweep_probe_valid (sweep_probe_valid),
    .sweep_probe_set   (sweep_probe_set),
    .sweep_probe_done  (sweep_probe_done)
  );

  // ==========================================================================
  // Fill buffer
  // ==========================================================================

  l2tlb_fill_buffer #(
    .ENTRIES (FILL_ENTRIES)
  ) u_fill_buffer (
    .clk                (clk_core),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .retire_valid_q     (retire_valid_q[RETIRE_FILL]),
    .retire_tag_q       (retire_tag_q[RETIRE_FILL]),
    .squash_valid_q     (squash_valid_q[RETIRE_FILL]),
    .squash_tag_q       (squash_tag_q[RETIRE_FILL]),
    .last_retired       (last_retired[RETIRE_FILL]),
    .search_valid       (search_valid),
    .search_array_hit   (search_array_hit),
    .search_stale       (search_stale),
    .search_vpn         (search_vpn),
    .search_asid        (search_asid),
    .search_domain      (search_domain),
    .search_epoch       (search_epoch),
    .search_bank        (search_bank),
    .search_set         (search_set),
    .search_rob         (search_rob),
    .buffer_hit         (buffer_hit),
    .buffer_xlate       (buffer_xlate),
    .free_entries       (free_entries),
    .credit_wait        (credit_wait),
    .answer_valid       (answer_valid),
    .answer_rob         (answer_rob),
    .answer_xlate       (answer_xlate),
    .answer_fault       (answer_fault),
    .answer_take        (answer_take),
    .ptw_req_valid      (ptw_req_valid),
    .ptw_req_ready      (ptw_req_ready),
    .ptw_req_vpn        (ptw_req_vpn),
    .ptw_req_asid       (ptw_req_asid),
    .ptw_req_domain     (ptw_req_domain),
    .ptw_req_id         (ptw_req_id),
    .ptw_rsp_valid      (ptw_rsp_valid),
    .ptw_rsp_id         (ptw_rsp_id),
    .ptw_rsp_ppn        (ptw_rsp_ppn),
    .ptw_rsp_size       (ptw_rsp_size),
    .ptw_rsp_perm       (ptw_rsp_perm),
    .ptw_rsp_attr       (ptw_rsp_attr),
    .ptw_rsp_fault      (ptw_rsp_fault),
    .ptw_flush_req      (ptw_flush_req),
    .ptw_flush_ack      (ptw_flush_ack),
    .epoch              (epoch),
    .domain_sweeping    (domain_sweeping),
    .mask_empty         (mask_empty),
    .install_valid      (install_valid),
    .install_index      (install_index),
    .install_entry      (install_entry),
    .install_set        (install_set),
    .install_accept     (install_accept),
    .install_cancel     (install_cancel),
    .install_done       (install_done),
    .install_done_index (install_done_index),
    .rekey_poison       (rekey_start),
    .inv_poison_valid   (inv_poison_valid),
    .inv_poison_kind    (inv_poison_kind),
    .inv_poison_domain  (inv_poison_domain),
    .inv_poison_asid    (inv_poison_asid),
    .inv_poison_vpn     (inv_poison_vpn),
    .poisoned_pending   (poisoned_pending),
    .flush_pending      (flush_pending),
    .walk_issued        (walk_issued)
  );

  // ==========================================================================
  // L3 merge and responses
  // ==========================================================================

  l2tlb_response u_response (
    .clk              (clk_core),
    .reset            (core_reset),
    .test_enable      (scan_en),
    .win              (win),
    .request_bank     (request_bank),
    .request_vpn      (request_vpn),
    .request_asid     (request_asid),
    .request_domain   (request_domain),
    .request_epoch    (request_epoch),
    .request_rob      (request_rob),
    .epoch            (epoch),
    .l3_hit           (l3_hit),
    .l3_set           (l3_set),
    .l3_xlate         (l3_xlate),
    .rob_squash_valid (rob_squash_valid),
    .rob_squash_tag   (rob_squash_tag),
    .squash_base      (squash_base),
    .pin_squash_wraps (pin_squash_wraps),
    .squash_valid_q   (squash_valid_q[RETIRE_CENTER]),
    .squash_tag_q     (squash_tag_q[RETIRE_CENTER]),
    .last_retired     (last_retired[RETIRE_CENTER]),
    .squash_wraps     (squash_wraps),
    .search_valid     (search_valid),
    .search_array_hit (search_array_hit),
    .search_stale     (search_stale),
    .search_vpn       (search_vpn),
    .search_asid      (search_asid),
    .search_domain    (search_domain),
    .search_epoch     (search_epoch),
    .search_bank      (search_bank),
    .search_set       (search_set),
    .search_rob       (search_rob),
    .buffer_hit       (buffer_hit),
    .buffer_xlate     (buffer_xlate),
    .answer_valid     (answer_valid),
    .answer_rob       (answer_rob),
    .answer_xlate     (answer_xlate),
    .answer_fault     (answer_fault),
    .answer_take      (answer_take),
    .answer_waiting   (answer_waiting),
    .rsp_valid        (rsp_valid),
    .rsp_rob          (rsp_rob),
    .rsp_xlate        (rsp_xlate),
    .rsp_fault        (rsp_fault),
    .array_hit_event  (array_hit_event),
    .buffer_hit_event (buffer_hit_event)
  );

  // The response unit's lookup copies agree with the banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_l3_check
    logic copy_here;
    logic copy_port;

    assign copy_here = (search_valid[0] & (search_bank[0] == bank[0]))
                     | (search_valid[1] & (search_bank[1] == bank[0]));
    assign copy_port = search_valid[1] & (search_bank[1] == bank[0]);

    l3_copy_valid : assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0)
      l3_valid[bank] == copy_here);
    l3_copy_lookup : assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0)
      l3_valid[bank] |-> (l3_port[bank] == copy_port)
                      && (l3_vpn[bank] == search_vpn[copy_port])
                      && (l3_asid[bank] == search_asid[copy_port])
                      && (l3_domain[bank] == search_domain[copy_port])
                      && (l3_epoch[bank] == search_epoch[copy_port])
                      && (l3_rob[bank] == search_rob[copy_port])
                      && (l3_stale[bank] == search_stale[copy_port]));
  end

  assign ilk_rsp_valid = rsp_valid[0];
  assign ilk_rsp_rob   = rsp_rob[0];
  assign ilk_rsp_ppn   = rsp_xlate[0].ppn;
  assign ilk_rsp_size  = rsp_xlate[0].size;
  assign ilk_rsp_perm  = rsp_xlate[0].perm;
  assign ilk_rsp_attr  = rsp_xlate[0].attr;
  assign ilk_rsp_fault = rsp_fault[0];

  assign dlk_rsp_valid = rsp_valid[1];
  assign dlk_rsp_rob   = rsp_rob[1];
  assign dlk_rsp_ppn   = rsp_xlate[1].ppn;
  assign dlk_rsp_size  = rsp_xlate[1].size;
  assign dlk_rsp_perm  = rsp_xlate[1].perm;
  assign dlk_rsp_attr  = rsp_xlate[1].attr;
  assign dlk_rsp_fault = rsp_fault[1];

  // ==========================================================================
  // Configuration
  // ==========================================================================

  l2tlb_axi_slave u_axi_slave (
    .clk           (clk_axi),
    .reset         (axi_reset),
    .test_enable   (scan_en),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .core_reset    (core_reset),
    .core_ready    (core_ready),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .read_request  (read_request),
    .read_address  (read_address),
    .write_ack     (write_ack),
    .write_error   (write_error),
    .read_ack      (read_ack),
    .read_error    (read_error),
    .read_data     (read_data)
  );

  l2tlb_config u_config (
    .clk               (clk_core),
    .reset             (core_reset),
    .test_enable       (scan_en),
    .write_request     (write_request),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_strobe      (write_strobe),
    .read_request      (read_request),
    .read_address      (read_address),
    .write_ack         (write_ack),
    .write_error       (write_error),
    .read_ack          (read_ack),
    .read_error        (read_error),
    .read_data         (read_data),
    .core_ready        (core_ready),
    .init_done         (init_done),
    .sweep_busy        (sweep_busy),
    .domain_sweeping   (domain_sweeping),
    .rekey_sweeping    (rekey_sweeping),
    .mask_sweep_busy   (mask_sweep_busy),
    .invalidation_busy (invalidation_busy),
    .flush_pending     (flush_pending),
    .lookup_event      (transfer),
    .array_hit_event   (array_hit_event),
    .buffer_hit_event  (buffer_hit_event),
    .walk_event        (walk_issued),
    .log_dropped_event (log_dropped),
    .install_event     (install_written),
    .key               (key),
    .bank_key          (bank_key),
    .epoch             (epoch),
    .waymask           (waymask),
    .mask_empty        (mask_empty),
    .rekey_start       (rekey_start),
    .mask_removed      (mask_removed),
    .mask_sweep_start  (mask_sweep_start)
  );

endmodule
