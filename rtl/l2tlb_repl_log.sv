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
  input  logic                            scan_en,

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
  input  logic [META_W-1:0]               meta_read_data,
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

  // Presence and value of the highest present slot
  function automatic logic [1:0] last_of(input logic [2*RECORDS-1:0] present, input logic [2*RECORDS-1:0] value);
    logic [2*RECORDS-1:0] level_present;
    logic [2*RECORDS-1:0] level_value;
    level_present = present;
    level_value   = value;
    for (int width = RECORDS; width >= 1; width = width / 2) begin
      for (int slot = 0; slot < width; slot++) begin
        level_value[slot]   = level_present[2 * slot + 1] ? level_value[2 * slot + 1] : level_value[2 * slot];
        level_present[slot] = level_present[2 * slot + 1] | level_present[2 * slot];
      end
    end
    return {level_present[0], level_value[0]};
  endfunction

  // Inputs a cycle late
  logic                                record_valid_q;
  logic [SET_W-1:0]                    record_set_q;
  logic [2:0]                          record_way_q;
  logic [DOM_W-1:0]                    record_domain_q;
  logic [ROB_W-1:0]                    record_rob_q;
  logic                                retire_valid_late;
  logic [ROB_W-1:0]                    retire_tag_late;
  logic                                squash_valid_late;
  logic [ROB_W-1:0]                    squash_tag_late;
  logic [ROB_W-1:0]                    last_retired_late;

  // Records
  logic [RECORDS-1:0]                  valid_q;
  logic [RECORDS-1:0]                  retired_q;
  logic [RECORDS-1:0][SET_W-1:0]       set_q;
  logic [RECORDS-1:0][2:0]             way_q;
  logic [RECORDS-1:0][DOM_W-1:0]       domain_q;
  logic [RECORDS-1:0][ROB_W-1:0]       rob_q;
  logic [RECORDS-1:0]                  record_clk;
  logic [POINTER_W:0]                  head_q;
  logic [POINTER_W:0]                  tail_q;

  logic                                retire_above;
  logic                                squash_above;
  logic [RECORDS-1:0]                  rob_above;
  logic [RECORDS-1:0]                  retire_older;
  logic [RECORDS-1:0]                  squash_younger;
  logic [RECORDS-1:0]                  retired_d;
  logic [RECORDS-1:0]                  squashed;
  logic [RECORDS-1:0]                  candidates;
  logic [RECORDS-1:0]                  committed;
  logic [RECORDS-1:0]                  below_head;
  logic [POINTER_W-1:0]                head;
  logic [POINTER_W-1:0]                tail;
  logic [POINTER_W-1:0]                tail_last;
  logic                                empty;
  logic                                full;
  logic                                append;
  logic                                advance;
  logic                                retract;

  // Commit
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
  logic [RECORDS-1:0][PLRU_W-1:0]      record_path;
  logic [RECORDS-1:0][PLRU_W-1:0]      record_away;
  logic [PLRU_W-1:0][RECORDS-1:0]      passing;
  logic [PLRU_W-1:0][RECORDS-1:0]      pointing;

  // --------------------------------------------------------------------------
  // Inputs a cycle late
  // --------------------------------------------------------------------------

  // Records, retires and squashes all reach the log one cycle late, so the
  // age compares start from flops beside the records. The log keeps the same
  // order of events, and the delay is not seen at the ports.
  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid_q    <= 1'b0;
      retire_valid_late <= 1'b0;
      squash_valid_late <= 1'b0;
    end else begin
      record_valid_q    <= record_valid;
      retire_valid_late <= retire_valid_q;
      squash_valid_late <= squash_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    record_set_q      <= record_set;
    record_way_q      <= record_way;
    record_domain_q   <= record_domain;
    record_rob_q      <= record_rob;
    retire_tag_late   <= retire_tag_q;
    squash_tag_late   <= squash_tag_q;
    last_retired_late <= last_retired;
  end

  // --------------------------------------------------------------------------
  // Ring pointers
  // --------------------------------------------------------------------------

  assign head      = head_q[POINTER_W-1:0];
  assign tail      = tail_q[POINTER_W-1:0];
  assign tail_last = tail - 1'b1;
  assign empty     = head_q == tail_q;
  assign full      = (tail_q - head_q) == (POINTER_W + 1)'(RECORDS);
  assign append    = record_valid_q & ~full;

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
      log_dropped <= record_valid_q & full;
    end
  end

  // --------------------------------------------------------------------------
  // Retire and squash marks
  // --------------------------------------------------------------------------

  // Ages count from the tag after the last retired one. Two tags on the
  // same side of the last retired tag compare as they are, and a tag above
  // it is older than any tag at or below it, so no subtraction is needed.
  // The retire applies first, and a retired record is never squashed.
  assign retire_above = retire_tag_late > last_retired_late;
  assign squash_above = squash_tag_late > last_retired_late;

  always_comb begin
    for (int record = 0; record < RECORDS; record++) begin
      rob_above[record] = rob_q[record] > last_retired_late;
      retire_older[record] = (rob_above[record] ^ retire_above) ? rob_above[record]
                                                                : (rob_q[record] <= retire_tag_late);
      squash_younger[record] = (rob_above[record] ^ squash_above) ? squash_above
                                                                  : (rob_q[record] >= squash_tag_late);
      retired_d[record] = retired_q[record] | (retire_valid_late & retire_older[record]);
      squashed[record]  = squash_valid_late & ~retired_d[record] & squash_younger[record];
    end
  end

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  // Records taken by a commit leave in its read stage
  assign committed = selected_q & {RECORDS{read_stage_q}};

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q   <= '0;
      retired_q <= '0;
    end else begin
      valid_q   <= valid_q & ~squashed & ~committed;
      retired_q <= retired_d;
      if (append) begin
        valid_q[tail]   <= 1'b1;
        retired_q[tail] <= 1'b0;
      end
    end
  end

  for (genvar record = 0; record < RECORDS; record++) begin : g_record
    l2tlb_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (append & (tail == POINTER_W'(record))),
      .test_enable (scan_en),
      .gated_clk   (record_clk[record])
    );

    logic [SET_W-1:0] set;
    logic [2:0]       way;
    logic [DOM_W-1:0] domain;
    logic [ROB_W-1:0] rob;

    always_ff @(posedge record_clk[record]) begin
      set    <= record_set_q;
      way    <= record_way_q;
      domain <= record_domain_q;
      rob    <= record_rob_q;
    end

    assign set_q[record]    = set;
    assign way_q[record]    = way;
    assign domain_q[record] = domain;
    assign rob_q[record]    = rob;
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
      candidates[record] = valid_q[record] & retired_q[record]
                         & (set_q[record] == set_q[head]) & (domain_q[record] == domain_q[head]);
    end
  end

  // The selection is taken in every idle cycle, and a start freezes it
  always_ff @(posedge clk) begin
    if (!commit_busy) begin
      selected_q      <= candidates;
      selected_head_q <= head;
      commit_set_q    <= set_q[head];
      commit_domain_q <= domain_q[head];
    end
  end

  // --------------------------------------------------------------------------
  // Read-modify-write
  // --------------------------------------------------------------------------

  // The bank registers the macro inputs, so the read goes out in the read
  // stage, the word returns in the write stage and the write goes out in the
  // cycle after.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_stage_q  <= 1'b0;
      write_stage_q <= 1'b0;
    end else begin
      read_stage_q  <= commit_start;
      write_stage_q <= read_stage_q;
    end
  end

  // Each tree node takes its value from the last record in ring order that
  // passes it. Ring order runs from the head to the top slot, then from slot
  // zero, so a record below the head comes later than any above it.
  always_comb begin
    for (int record = 0; record < RECORDS; record++) begin
      below_head[record] = record < int'(selected_head_q);
    end
  end

  always_comb begin
    for (int record = 0; record < RECORDS; record++) begin
      record_path[record] = plru_path(way_q[record][2:1]);
      record_away[record] = plru_away(way_q[record]);
    end
  end

  // The last record of a node is found by a tree that prefers the upper of
  // each pair, over the records below the head ahead of all records
  always_comb begin
    for (int node = 0; node < PLRU_W; node++) begin
      for (int record = 0; record < RECORDS; record++) begin
        passing[node][record]  = selected_q[record] & record_path[record][node];
        pointing[node][record] = record_away[record][node];
      end
      {touched[node], toward[node]} = last_of({passing[node] & below_head, passing[node]},
                                              {pointing[node], pointing[node]});
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage_q) begin
      touched_q <= touched;
      toward_q  <= toward;
    end
  end

  assign current_tree = meta_current_tree(meta_read_data, commit_domain_q, epoch[commit_domain_q]);
  assign commit_write = write_stage_q;
  assign commit_set   = commit_busy ? commit_set_q : set_q[head];
  assign commit_word  = meta_update(meta_read_data, commit_domain_q, epoch[commit_domain_q],
                                    (current_tree & ~touched_q) | (toward_q & touched_q));

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(commit_start && commit_busy));
      assert ((committed & ~(valid_q & retired_q)) == '0);
    end
  end

endmodule
