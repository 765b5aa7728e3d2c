// ============================================================================
// l2tlb_arbiter.sv
// Bank arbitration, fill buffer credit and hash round one
// ============================================================================

module l2tlb_arbiter
  import l2tlb_pkg::*;
#(
  parameter int CREDIT_LAG = 0
) (
  input  logic                          clk,
  input  logic                          reset,

  // Port registers (index 0 instruction, 1 data)
  input  logic [1:0]                    request_valid,
  input  logic [1:0]                    request_held,
  input  logic [1:0]                    request_bank,
  input  logic [1:0][VPN_W-1:0]         request_vpn,
  input  logic [1:0][ASID_W-1:0]        request_asid,
  input  logic [1:0][DOM_W-1:0]         request_domain,
  input  logic [1:0][ROB_W-1:0]         request_rob,
  input  logic [1:0][EPOCH_W-1:0]       request_epoch,
  input  logic [1:0][KEY_W-1:0]         request_key,

  // Requests of the next cycle
  input  logic [1:0]                    transfer,
  input  logic [1:0]                    next_valid,
  input  logic [1:0]                    next_bank,

  // Engines of each bank
  input  logic [1:0]                    engine_wants_slot,

  // Fill buffer credit and waiting answers
  input  logic [ID_W-1:0]               free_entries,
  input  logic [1:0]                    request_pending,
  output logic                          credit_wait,
  input  logic [1:0]                    answer_waiting,
  input  logic                          walker_answer,

  // Port control
  output logic [1:0]                    win,
  output logic [1:0]                    lose_next,
  output logic [1:0]                    ready_allowed,

  // Bank slots (index is the bank)
  output logic [1:0]                    slot_lookup,
  output logic [1:0]                    slot_engine,
  output logic [1:0]                    lookup_port,
  output logic [1:0][VPN_W-1:0]         lookup_vpn,
  output logic [1:0][VPN_W-1:0]         lookup_round_one,
  output logic [1:0][ASID_W-1:0]        lookup_asid,
  output logic [1:0][DOM_W-1:0]         lookup_domain,
  output logic [1:0][EPOCH_W-1:0]       lookup_epoch,
  output logic [1:0][ROB_W-1:0]         lookup_rob,
  output logic [1:0][KEY_W-1:0]         lookup_key
);

  logic                  same_bank;
  logic                  winner;
  logic                  new_conflict;
  logic                  data_won_last;
  logic                  data_won_next;
  logic [1:0]            stays;
  logic                  next_same_bank;
  logic                  next_winner;
  logic [1:0]            engine_blocked;
  logic                  credit_ok;
  logic [1:0]            won_one_ago;
  logic [1:0]            won_two_ago;
  logic [1:0]            slots_taken;
  logic [1:0]            answer_blocked;
  logic [1:0][VPN_W-1:0] round_one;

  // --------------------------------------------------------------------------
  // Arbitration of this cycle
  // --------------------------------------------------------------------------

  // A held request wins. Between two new requests the instruction port wins
  // when the data port won the last conflict.
  assign same_bank    = request_valid[0] & request_valid[1] & (request_bank[0] == request_bank[1]);
  assign winner       = request_held[0] ? 1'b0
                      : request_held[1] ? 1'b1
                      : ~data_won_last;
  assign new_conflict = same_bank & ~request_held[0] & ~request_held[1];

  assign win[0] = request_valid[0] & ~(same_bank & winner);
  assign win[1] = request_valid[1] & ~(same_bank & ~winner);

  assign data_won_next = new_conflict ? winner : data_won_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_won_last <= 1'b0;
    end else begin
      data_won_last <= data_won_next;
    end
  end

  // --------------------------------------------------------------------------
  // Arbitration of the next cycle, for ready
  // --------------------------------------------------------------------------

  // Squashes of the next cycle are left out, so a predicted loss may not
  // happen, but no loss goes unpredicted.
  assign stays          = request_valid & ~win;
  assign next_same_bank = next_valid[0] & next_valid[1] & (next_bank[0] == next_bank[1]);
  assign next_winner    = stays[0] ? 1'b0
                        : stays[1] ? 1'b1
                        : ~data_won_next;

  assign lose_next[0] = next_same_bank & next_winner;
  assign lose_next[1] = next_same_bank & ~next_winner;

  // --------------------------------------------------------------------------
  // Engine slots
  // --------------------------------------------------------------------------

  // An engine takes its bank only when no port register holds a request for
  // it. Both ports drop ready meanwhile, so the wait is at most three cycles.
  for (genvar bank = 0; bank < 2; bank++) begin : g_engine
    assign slot_engine[bank] = engine_wants_slot[bank]
                             & ~(request_valid[0] & (request_bank[0] == bank[0]))
                             & ~(request_valid[1] & (request_bank[1] == bank[0]));
  end

  assign engine_blocked = engine_wants_slot & ~slot_engine;

  // --------------------------------------------------------------------------
  // Fill buffer credit
  // --------------------------------------------------------------------------

  // Every accepted lookup holds a reservation until its allocation shows in
  // free_entries, CREDIT_LAG cycles after L3. Hits count as misses until
  // they leave L3.
  localparam int HISTORY = 3 + CREDIT_LAG;

  logic [HISTORY-1:0][1:0] slot_history;
  logic [4:0]              reserved;
  logic signed [7:0]       spare;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_history <= '0;
    end else begin
      slot_history <= {slot_history[HISTORY-2:0], 2'(slot_lookup[0]) + 2'(slot_lookup[1])};
    end
  end

  always_comb begin
    reserved = 5'(request_valid[0]) + 5'(request_valid[1]);
    for (int stage = 0; stage < HISTORY; stage++) begin
      reserved = reserved + 5'(slot_history[stage]);
    end
  end

  // The compares are formed from registers, and the transfers of this cycle
  // only select among them, so the valid pins stay two gates from ready.
  assign spare = $signed({2'b00, free_entries}) - $signed({3'b000, reserved});

  always_comb begin
    case (transfer)
      2'b00:   credit_ok = spare >= 8'sd3;
      2'b11:   credit_ok = spare >= 8'sd5;
      default: credit_ok = spare >= 8'sd4;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_wait <= 1'b0;
    end else begin
      credit_wait <= ~credit_ok & |request_pending;
    end
  end

  // --------------------------------------------------------------------------
  // Response slots for waiting answers
  // --------------------------------------------------------------------------

  // A port's response slot in L3 is free when its request did not win three
  // cycles before. Ready drops only when each of the next four L3 cycles is
  // already taken by a lookup of the port. A predicted loss already holds
  // ready low, so the slot term leaves lose_next out.
  always_ff @(posedge clk) begin
    if (reset) begin
      won_one_ago <= '0;
      won_two_ago <= '0;
    end else begin
      won_one_ago <= win;
      won_two_ago <= won_one_ago;
    end
  end

  assign slots_taken    = won_two_ago & won_one_ago & win & next_valid;
  assign answer_blocked = answer_waiting & slots_taken;

  // A walker answer drops ready on both ports for one cycle. That leaves a
  // free L3 cycle on each port four or five cycles later, in time for the
  // answers of entries that merged onto the walk.
  assign ready_allowed[0] = credit_ok & ~|engine_blocked & ~answer_blocked[0] & ~walker_answer;
  assign ready_allowed[1] = credit_ok & ~|engine_blocked & ~answer_blocked[1] & ~walker_answer;

  // --------------------------------------------------------------------------
  // Hash round one and bank slots
  // --------------------------------------------------------------------------

  assign round_one[0] = hash_round_one(request_vpn[0], request_key[0]);
  assign round_one[1] = hash_round_one(request_vpn[1], request_key[1]);

  for (genvar bank = 0; bank < 2; bank++) begin : g_slot
    logic from_instruction;
    logic from_data;

    assign from_instruction = win[0] & (request_bank[0] == bank[0]);
    assign from_data        = win[1] & (request_bank[1] == bank[0]);

    assign slot_lookup[bank]      = from_instruction | from_data;
    assign lookup_port[bank]      = from_data;
    assign lookup_vpn[bank]       = from_data ? request_vpn[1]    : request_vpn[0];
    assign lookup_round_one[bank] = from_data ? round_one[1]      : round_one[0];
    assign lookup_asid[bank]      = from_data ? request_asid[1]   : request_asid[0];
    assign lookup_domain[bank]    = from_data ? request_domain[1] : request_domain[0];
    assign lookup_epoch[bank]     = from_data ? request_epoch[1]  : request_epoch[0];
    assign lookup_rob[bank]       = from_data ? request_rob[1]    : request_rob[0];
    assign lookup_key[bank]       = from_data ? request_key[1]    : request_key[0];
  end

  // One request at most stays, and it wins the next cycle
  one_request_stays : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(stays[0] && stays[1]));
  held_request_wins : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(|(request_held & request_valid & ~win)));
  engine_without_lookup : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(|(slot_engine & slot_lookup)));

endmodule
