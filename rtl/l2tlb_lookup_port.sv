// ============================================================================
// l2tlb_lookup_port.sv
// Lookup port register with keyed bank bit
// ============================================================================

module l2tlb_lookup_port
  import l2tlb_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            test_enable,

  // Request pins
  input  logic                            req_valid,
  output logic                            req_ready,
  input  logic [VPN_W-1:0]                req_vpn,
  input  logic [ASID_W-1:0]               req_asid,
  input  logic [DOM_W-1:0]                req_domain,
  input  logic [ROB_W-1:0]                req_rob,

  // Domain keys and epochs
  input  logic [DOMAINS-1:0][KEY_W-1:0]   key,
  input  logic [DOMAINS-1:0][VPN_W-1:0]   bank_key,
  input  logic [DOMAINS-1:0][EPOCH_W-1:0] epoch,

  // Squash pins and their window
  input  logic                            rob_squash_valid,
  input  logic [ROB_W-1:0]                rob_squash_tag,
  input  logic [ROB_W-1:0]                squash_base,
  input  logic                            pin_squash_wraps,

  // Arbitration and ready conditions
  input  logic                            win,
  input  logic                            lose_next,
  input  logic                            ready_allowed,
  input  logic                            init_done,

  // Port register
  output logic                            transfer,
  output logic                            next_valid,
  output logic                            next_bank,
  output logic                            request_valid,
  output logic                            request_held,
  output logic                            request_bank,
  output logic [VPN_W-1:0]                request_vpn,
  output logic [ASID_W-1:0]               request_asid,
  output logic [DOM_W-1:0]                request_domain,
  output logic [ROB_W-1:0]                request_rob,
  output logic [EPOCH_W-1:0]              request_epoch,
  output logic [KEY_W-1:0]                request_key
);

  logic                 stays;
  logic [ROB_W-1:0]     next_rob;
  logic                 next_killed;
  logic [KEY_W-1:0]     pin_key;
  logic [DOMAINS-1:0]   domain_bank;
  logic                 pin_bank;
  logic                 data_clk;

  // --------------------------------------------------------------------------
  // Bank bit ahead of the port register
  // --------------------------------------------------------------------------

  // The parity of every domain is formed in parallel, and the late domain
  // pins only select among the four.
  for (genvar domain = 0; domain < DOMAINS; domain++) begin : g_domain_bank
    assign domain_bank[domain] = bank_bit(req_vpn, KEY_W'(bank_key[domain]));
  end

  assign transfer = req_valid & req_ready;
  assign pin_key  = key[req_domain];
  assign pin_bank = domain_bank[req_domain];
  assign stays    = request_valid & ~win;

  // --------------------------------------------------------------------------
  // Next cycle's request
  // --------------------------------------------------------------------------

  assign next_valid = transfer | stays;
  assign next_bank  = transfer ? pin_bank : request_bank;

  // --------------------------------------------------------------------------
  // Squash
  // --------------------------------------------------------------------------

  // The squash pins of this cycle are the registered squash of the next, so
  // the request is dropped as it enters the register and request_valid
  // comes straight from a flop.
  assign next_rob    = transfer ? req_rob : request_rob;
  assign next_killed = rob_squash_valid & tag_in_window(next_rob, rob_squash_tag, squash_base, pin_squash_wraps);

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      request_held  <= 1'b0;
    end else begin
      request_valid <= next_valid & ~next_killed;
      request_held  <= stays;
    end
  end

  l2tlb_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    request_bank   <= pin_bank;
    request_vpn    <= req_vpn;
    request_asid   <= req_asid;
    request_domain <= req_domain;
    request_rob    <= req_rob;
    request_epoch  <= epoch[req_domain];
    request_key    <= pin_key;
  end

  // --------------------------------------------------------------------------
  // Registered ready
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= init_done & ready_allowed & ~lose_next;
    end
  end

  // A request that stays must have held ready low
  held_request_blocks_ready : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(stays && transfer));

endmodule
