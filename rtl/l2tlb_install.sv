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
  input  logic [META_W-1:0]               meta_read_data,
  output logic                            meta_read,
  output logic                            meta_write,
  output logic [META_W-1:0]               meta_write_word,
  input  logic                            commit_ready,
  input  logic                            commit_busy,
  input  logic                            commit_start,
  output logic                            meta_free,
  output logic                            meta_owned,

  // Configuration and sweep
  input  logic [DOMAINS-1:0][WAYS-1:0]    waymask,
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
  logic                first_q;
  logic                abort_q;
  logic                reading_q;
  logic                writing_q;
  logic [EPOCH_W-1:0]  epoch_q;
  logic [WAYS-1:0]     usable_q;
  logic                meta_sent_q;
  logic                meta_back_q;
  logic [PLRU_W-1:0]   tree_q;
  entry_t              entry_q;
  logic [ID_W-1:0]     index_q;
  logic [SET_W-1:0]    set_q;
  logic [DOM_W-1:0]    domain_q;
  logic [WAYS-1:0]     read_ways_q;
  logic [WAYS-1:0]     victim_q;
  logic [WAYS-1:0]     clear_q;
  logic                prefer_commit_q;

  logic                idle;
  logic                take_probe;
  logic                start;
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

  assign meta_free  = ~install_accept & (probe_q | (state_q == IDLE) | (state_q == WRITE_WAIT) | (state_q == FINISH));
  assign meta_owned = ~probe_q & (state_q != IDLE) & (state_q != WRITE_WAIT) & (state_q != FINISH);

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
      epoch_q <= install_entry.epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_q  <= 1'b0;
      first_q  <= 1'b0;
      set_q    <= '0;
      domain_q <= '0;
    end else begin
      first_q <= start;
      if (start) begin
        probe_q  <= take_probe;
        set_q    <= take_probe ? probe_set : install_set;
        domain_q <= take_probe ? probe_domain : install_entry.domain;
      end
    end
  end

  // The cancel and the sweep of the domain are taken a cycle late, so the
  // write slot sees them from the cycle before. A write that this lets
  // through lands in a way that the sweep does not own, ahead of the
  // invalidation's own probe or sweep.
  always_ff @(posedge clk) begin
    if (reset | start) begin
      abort_q <= 1'b0;
    end else begin
      abort_q <= ~probe_q & (install_cancel | domain_sweeping[domain_q]);
    end
  end

  // --------------------------------------------------------------------------
  // Victim choice in L3 of the read
  // --------------------------------------------------------------------------

  // The entry carries its domain's epoch. Once they differ the domain sweeps,
  // and the install writes nothing.
  assign usable_ways  = waymask[domain_q] & ~sweep_ways;
  assign current_tree = tree_q;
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
    usable_q <= usable_ways;
  end

  // The domain's tree is taken from the macro as its word returns, two
  // cycles after the read, which is before the read of the ways reaches L3
  always_ff @(posedge clk) begin
    if (reset) begin
      meta_sent_q <= 1'b0;
      meta_back_q <= 1'b0;
    end else begin
      meta_sent_q <= meta_read;
      meta_back_q <= meta_sent_q;
    end
  end

  always_ff @(posedge clk) begin
    if (meta_back_q) begin
      tree_q <= meta_current_tree(meta_read_data, domain_q, epoch_q);
    end
  end

  always_ff @(posedge clk) begin
    if (reading_q) begin
      read_ways_q <= engine_read_ways;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == READ_L3) begin
      victim_q <= probe_q ? '0 : victim;
      clear_q  <= probe_q ? probe_ways : (conflict & ~victim);
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_comb begin
    state_d = state_q;
    case (state_q)
      IDLE: begin
        if (start) begin
          state_d = WANT_READ;
        end
      end
      WANT_READ: begin
        if (abort_q) begin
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
          state_d = (abort_q | skip) ? FINISH : WANT_WRITE;
        end
      end
      WANT_WRITE: begin
        if (abort_q) begin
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

  // The slot flags repeat two states as single flops for the L1 drive
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q   <= IDLE;
      reading_q <= 1'b0;
      writing_q <= 1'b0;
    end else begin
      state_q   <= state_d;
      reading_q <= state_d == READ_L1;
      writing_q <= state_d == WRITE_L1;
    end
  end

  // --------------------------------------------------------------------------
  // L1 drive
  // --------------------------------------------------------------------------

  // Ways written are a subset of those read, less any that a sweep took since
  assign engine_wants_slot = (state_q == WANT_READ) | (state_q == WANT_WRITE);
  assign engine_read       = reading_q;
  assign engine_write      = writing_q;
  assign engine_set        = set_q;
  assign engine_entry      = entry_q;
  assign write_allowed     = engine_write & ~abort_q;

  assign engine_read_ways  = usable_q & ~sweep_ways & {WAYS{engine_read}};
  assign engine_write_ways = (victim_q | clear_q) & ~sweep_ways & {WAYS{write_allowed}};
  assign engine_fill_ways  = victim_q & ~sweep_ways & {WAYS{write_allowed}};

  // The metadata read goes out in the first cycle after the start, ahead of
  // the way read, and the bank registers it for the macro
  assign meta_read       = first_q & ~probe_q;
  assign meta_write      = engine_fill_ways != '0;
  assign meta_write_word = meta_update(meta_read_word, domain_q, epoch_q,
                                       plru_touch(current_tree, way_number(victim_q)));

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

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset) begin
      // the array takes install data only in the write slot of an accepted install
      assert ((engine_fill_ways == '0) || ((state_q == WRITE_L1) && !probe_q));
      assert ((state_q != WRITE_L1) || $onehot0(victim_q));
      assert ((engine_fill_ways & ~read_ways_q) == '0);
      assert (!(install_accept && take_probe));
      assert (reading_q == (state_q == READ_L1));
      assert (!(state_q == READ_L3) || probe_q || !(meta_sent_q || meta_back_q));
      assert (writing_q == (state_q == WRITE_L1));
    end
  end

endmodule
