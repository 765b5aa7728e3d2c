// ============================================================================
// l2tlb_repl_log.sv
// Replacement log and its metadata commits
// ============================================================================

module l2tlb_repl_log
  import l2tlb_pkg::*;
  import l2tlb_bank_pkg::*;
#(
  parameter int RECORDS = 16
) (
  input  logic                            clk,
  input  logic                            reset,

  // Array hit in L3
  input  logic                            record_valid,
  input  logic [SET_W-1:0]                record_set,
  input  logic [2:0]                      record_way,
  input  logic [DOM_W-1:0]                record_domain,
  input  logic [ROB_W-1:0]                record_rob,

  // Retire and squash, registered
  input  logic                            retire_valid_q,
  input  logic [ROB_W-1:0]                retire_tag_q,
  input  logic                            squash_valid_q,
  input  logic [ROB_W-1:0]                squash_tag_q,
  input  logic [ROB_W-1:0]                last_retired,

  // Metadata port
  input  logic                            meta_free,
  input  logic [META_W-1:0]               meta_read_word,
  input  logic [DOMAINS-1:0][EPOCH_W-1:0] epoch,
  output logic                            commit_ready,
  output logic                            commit_busy,
  output logic                            commit_start,
  output logic                            commit_write,
  output logic [SET_W-1:0]                commit_set,
  output logic [META_W-1:0]               commit_word,

  output logic                            log_dropped
);

  localparam int POINTER_W = $clog2(RECORDS);

  logic [RECORDS-1:0]                  valid_q;
  logic [RECORDS-1:0]                  retired_q;
  logic [RECORDS-1:0][SET_W-1:0]       set_q;
  logic [RECORDS-1:0][2:0]             way_q;
  logic [RECORDS-1:0][DOM_W-1:0]       domain_q;
  logic [RECORDS-1:0][ROB_W-1:0]       rob_q;
  logic [POINTER_W:0]                  head_q;
  logic [POINTER_W:0]                  tail_q;

  logic [ROB_W-1:0]                    retire_age;
  logic [ROB_W-1:0]                    squash_age;
  logic [RECORDS-1:0]                  retired_d;
  logic [RECORDS-1:0]                  squashed;
  logic [RECORDS-1:0]                  selected;
  logic [POINTER_W-1:0]                head;
  logic [POINTER_W-1:0]                tail;
  logic [POINTER_W-1:0]                tail_last;
  logic                                empty;
  logic                                full;
  logic                                append;
  logic                                advance;
  logic                                retract;

  logic                                read_stage_q;
  logic                                write_stage_q;
  logic [RECORDS-1:0]                  selected_q;
  logic [POINTER_W-1:0]                selected_head_q;
  logic [SET_W-1:0]                    commit_set_q;
  logic [DOM_W-1:0]                    commit_domain_q;
  logic [PLRU_W-1:0]                   touched;
  logic [PLRU_W-1:0]                   toward;
  logic [PLRU_W-1:0]                   touched_q;
  logic [PLRU_W-1:0]                   toward_q;
  logic [PLRU_W-1:0]                   current_tree;

  // --------------------------------------------------------------------------
  // Ring pointers
  // --------------------------------------------------------------------------

  assign head      = head_q[POINTER_W-1:0];
  assign tail      = tail_q[POINTER_W-1:0];
  assign tail_last = tail - 1'b1;
  assign empty     = head_q == tail_q;
  assign full      = (tail_q - head_q) == (POINTER_W + 1)'(RECORDS);
  assign append    = record_valid & ~full;

  // Holes left by commits and squashes are stepped over at both ends
  assign advance = ~empty & ~valid_q[head];
  assign retract = ~append & ((tail_q - head_q) > (POINTER_W + 1)'(1)) & ~valid_q[tail_last];

  always_ff @(posedge clk) begin
    if (reset) begin
      head_q <= '0;
      tail_q <= '0;
    end else begin
      if (advance) begin
        head_q <= head_q + 1'b1;
      end
      if (append) begin
        tail_q <= tail_q + 1'b1;
      end else if (retract) begin
        tail_q <= tail_q - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      log_dropped <= 1'b0;
    end else begin
      log_dropped <= record_valid & full;
    end
  end

  // --------------------------------------------------------------------------
  // Retire and squash marks
  // --------------------------------------------------------------------------

  // The retire applies first, and a retired record is never squashed
  assign retire_age = tag_age(retire_tag_q, last_retired);
  assign squash_age = tag_age(squash_tag_q, last_retired);

  always_comb begin
    for (int record = 0; record < RECORDS; record++) begin
      retired_d[record] = retired_q[record]
                        | (retire_valid_q & (tag_age(rob_q[record], last_retired) <= retire_age));
      squashed[record]  = squash_valid_q & ~retired_d[record]
                        & (tag_age(rob_q[record], last_retired) >= squash_age);
    end
  end

  // --------------------------------------------------------------------------
  // Commit selection
  // --------------------------------------------------------------------------

  // Every retired record of the head's set and domain joins the commit
  assign commit_ready = valid_q[head] & retired_q[head] & ~empty;
  assign commit_busy  = read_stage_q | write_stage_q;
  assign commit_start = commit_ready & meta_free & ~commit_busy;

  always_comb begin
    for (int record = 0; record < RECORDS; record++) begin
      selected[record] = commit_start & valid_q[record] & retired_q[record]
                       & (set_q[record] == set_q[head]) & (domain_q[record] == domain_q[head]);
    end
  end

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q   <= '0;
      retired_q <= '0;
    end else begin
      valid_q   <= valid_q & ~squashed & ~selected;
      retired_q <= retired_d;
      if (append) begin
        valid_q[tail]   <= 1'b1;
        retired_q[tail] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (append) begin
      set_q[tail]    <= record_set;
      way_q[tail]    <= record_way;
      domain_q[tail] <= record_domain;
      rob_q[tail]    <= record_rob;
    end
  end

  // --------------------------------------------------------------------------
  // Read-modify-write
  // --------------------------------------------------------------------------

  // Read the set at the start, fold the records in the next cycle while the
  // macro answers, write in the third.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_stage_q  <= 1'b0;
      write_stage_q <= 1'b0;
    end else begin
      read_stage_q  <= commit_start;
      write_stage_q <= read_stage_q;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_start) begin
      selected_q      <= selected;
      selected_head_q <= head;
      commit_set_q    <= set_q[head];
      commit_domain_q <= domain_q[head];
    end
  end

  // Ring order: from the head to the top slot, then from slot zero
  always_comb begin
    touched = '0;
    toward  = '0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int record = 0; record < RECORDS; record++) begin
        if (selected_q[record] && ((record >= int'(selected_head_q)) == (pass == 0))) begin
          touched = touched | plru_path(way_q[record][2:1]);
          toward  = plru_touch(toward, way_q[record]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage_q) begin
      touched_q <= touched;
      toward_q  <= toward;
    end
  end

  assign current_tree = meta_current_tree(meta_read_word, commit_domain_q, epoch[commit_domain_q]);
  assign commit_write = write_stage_q;
  assign commit_set   = commit_start ? set_q[head] : commit_set_q;
  assign commit_word  = meta_update(meta_read_word, commit_domain_q, epoch[commit_domain_q],
                                    (current_tree & ~touched_q) | (toward_q & touched_q));

endmodule
