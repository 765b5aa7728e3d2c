// ============================================================================
// l2tlb_install.sv
// Bank engine for installs and page probes
// ============================================================================

module l2tlb_install
  import l2tlb_pkg::*;
  import l2tlb_bank_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            init_done,

  // Fill buffer channel
  input  logic                            install_valid,
  input  logic [ID_W-1:0]                 install_index,
  input  entry_t                          install_entry,
  input  logic [SET_W-1:0]                install_set,
  output logic                            install_accept,
  input  logic                            install_cancel,
  output logic                            install_done,
  output logic [ID_W-1:0]                 install_done_index,

  // Page probe
  input  logic                            probe_request,
  input  logic [SET_W-1:0]                probe_set,
  input  logic [DOM_W-1:0]                probe_domain,
  output logic                            probe_done,

  // Bank slot and L1 drive
  output logic                            engine_wants_slot,
  input  logic                            slot_engine,
  output logic                            engine_read,
  output logic                            engine_write,
  output logic [SET_W-1:0]                engine_set,
  output logic [WAYS-1:0]                 engine_read_ways,
  output logic [WAYS-1:0]                 engine_write_ways,
  output logic [WAYS-1:0]                 engine_fill_ways,
  output entry_t                          engine_entry,

  // Way results of the engine read, in L3
  input  logic [WAYS-1:0]                 way_hit,
  input  logic [WAYS-1:0]                 way_equal,
  input  logic [WAYS-1:0]                 way_live,
  input  logic [WAYS-1:0]                 way_probe,

  // Metadata port
  input  logic [META_W-1:0]               meta_read_word,
  output logic                            meta_read,
  output logic                            meta_write,
  output logic [META_W-1:0]               meta_write_word,
  input  logic                            commit_ready,
  input  logic                            commit_busy,
  input  logic                            commit_start,
  output logic                            meta_free,

  // Configuration and sweep
  input  logic [DOMAINS-1:0][WAYS-1:0]    waymask,
  input  logic [DOMAINS-1:0][EPOCH_W-1:0] epoch,
  input  logic [DOMAINS-1:0]              domain_sweeping,
  input  logic [WAYS-1:0]                 sweep_ways,

  // Status pulses
  output logic                            install_written,
  output logic                            large_page_set,
  output logic [DOM_W-1:0]                large_page_domain
);

  typedef enum logic [3:0] {
    IDLE,
    WANT_READ,
    READ_L1,
    READ_L2,
    READ_L3,
    WANT_WRITE,
    WRITE_L1,
    WRITE_WAIT,
    FINISH
  } state_t;

  state_t              state_q;
  state_t              state_d;
  logic                probe_q;
  entry_t              entry_q;
  logic [ID_W-1:0]     index_q;
  logic [SET_W-1:0]    set_q;
  logic [DOM_W-1:0]    domain_q;
  logic [WAYS-1:0]     read_ways_q;
  logic [WAYS-1:0]     victim_q;
  logic [WAYS-1:0]     clear_q;
  logic [PLRU_W-1:0]   tree_q;
  logic                prefer_commit_q;

  logic                idle;
  logic                take_probe;
  logic                start;
  logic                abort;
  logic                write_allowed;
  logic [WAYS-1:0]     usable_ways;
  logic [PLRU_W-1:0]   current_tree;
  logic [WAYS-1:0]     conflict;
  logic [WAYS-1:0]     free;
  logic [WAYS-1:0]     victim;
  logic [WAYS-1:0]     probe_ways;
  logic                skip;

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------

  // A probe goes first. An install yields to a commit that waited once.
  assign idle           = (state_q == IDLE) & init_done;
  assign take_probe     = idle & probe_request;
  assign install_accept = idle & ~probe_request & install_valid & ~commit_busy & ~(commit_ready & prefer_commit_q);
  assign start          = take_probe | install_accept;

  assign meta_free = ~install_accept & (probe_q | (state_q == IDLE) | (state_q == WRITE_WAIT) | (state_q == FINISH));

  always_ff @(posedge clk) begin
    if (reset) begin
      prefer_commit_q <= 1'b0;
    end else if (commit_start) begin
      prefer_commit_q <= 1'b0;
    end else if (install_accept & commit_ready) begin
      prefer_commit_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (install_accept) begin
      entry_q <= install_entry;
      index_q <= install_index;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_q  <= 1'b0;
      set_q    <= '0;
      domain_q <= '0;
    end else if (start) begin
      probe_q  <= take_probe;
      set_q    <= take_probe ? probe_set : install_set;
      domain_q <= take_probe ? probe_domain : install_entry.domain;
    end
  end

  // --------------------------------------------------------------------------
  // Victim choice in L3 of the read
  // --------------------------------------------------------------------------

  assign usable_ways  = waymask[domain_q] & ~sweep_ways;
  assign current_tree = meta_current_tree(meta_read_word, domain_q, epoch[domain_q]);
  assign conflict     = way_hit & read_ways_q;
  assign free         = read_ways_q & ~way_live;
  assign probe_ways   = way_probe & read_ways_q;
  assign skip         = ((way_equal & read_ways_q) != '0) | (read_ways_q == '0);

  // An entry that overlaps the new one is replaced, so no lookup hits twice
  always_comb begin
    if (conflict != '0) begin
      victim = lowest_way(conflict);
    end else if (free != '0) begin
      victim = lowest_way(free);
    end else begin
      victim = WAYS'(1) << plru_victim(current_tree, read_ways_q);
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == READ_L1) begin
      read_ways_q <= usable_ways;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == READ_L3) begin
      victim_q <= probe_q ? '0 : victim;
      clear_q  <= probe_q ? probe_ways : (conflict & ~victim);
      tree_q   <= plru_touch(current_tree, way_number(victim));
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // A cancel or a sweep of the domain stops an install up to its write
  assign abort = ~probe_q & (install_cancel | domain_sweeping[domain_q]);

  always_comb begin
    state_d = state_q;
    case (state_q)
      IDLE: begin
        if (start) begin
          state_d = WANT_READ;
        end
      end
      WANT_READ: begin
        if (abort) begin
          state_d = FINISH;
        end else if (slot_engine) begin
          state_d = READ_L1;
        end
      end
      READ_L1:    state_d = READ_L2;
      READ_L2:    state_d = READ_L3;
      READ_L3: begin
        if (probe_q) begin
          state_d = (probe_ways == '0) ? FINISH : WANT_WRITE;
        end else begin
          state_d = (abort | skip) ? FINISH : WANT_WRITE;
        end
      end
      WANT_WRITE: begin
        if (abort) begin
          state_d = FINISH;
        end else if (slot_engine) begin
          state_d = WRITE_L1;
        end
      end
      WRITE_L1:   state_d = WRITE_WAIT;
      WRITE_WAIT: state_d = FINISH;
      FINISH:     state_d = IDLE;
      default:    state_d = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_d;
    end
  end

  // --------------------------------------------------------------------------
  // L1 drive
  // --------------------------------------------------------------------------

  assign engine_wants_slot = (state_q == WANT_READ) | (state_q == WANT_WRITE);
  assign engine_read       = state_q == READ_L1;
  assign engine_write      = state_q == WRITE_L1;
  assign engine_set        = set_q;
  assign engine_entry      = entry_q;
  assign write_allowed     = engine_write & ~abort;

  assign engine_read_ways  = usable_ways & {WAYS{engine_read}};
  assign engine_write_ways = (victim_q | clear_q) & usable_ways & {WAYS{write_allowed}};
  assign engine_fill_ways  = victim_q & usable_ways & {WAYS{write_allowed}};

  assign meta_read       = engine_read & ~probe_q;
  assign meta_write      = engine_fill_ways != '0;
  assign meta_write_word = meta_update(meta_read_word, domain_q, epoch[domain_q], tree_q);

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------

  // The done pulse comes two cycles after the array write, so a lookup that
  // read the set before the write still finds the entry in the fill buffer.
  assign install_done       = (state_q == FINISH) & ~probe_q;
  assign install_done_index = index_q;
  assign probe_done         = (state_q == FINISH) & probe_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      install_written   <= 1'b0;
      large_page_set    <= 1'b0;
      large_page_domain <= '0;
    end else begin
      install_written   <= meta_write;
      large_page_set    <= meta_write & (entry_q.size != SIZE_4K);
      large_page_domain <= domain_q;
    end
  end

endmodule
