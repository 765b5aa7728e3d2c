// ============================================================================
// l2tlb_response.sv
// L3 merge and response registers of both ports
// ============================================================================

module l2tlb_response
  import l2tlb_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_enable,

  // L3 of each bank
  input  logic [1:0]              l3_valid,
  input  logic [1:0]              l3_port,
  input  logic [1:0]              l3_hit,
  input  logic [1:0]              l3_stale,
  input  logic [1:0][SET_W-1:0]   l3_set,
  input  xlate_t [1:0]            l3_xlate,
  input  logic [1:0][VPN_W-1:0]   l3_vpn,
  input  logic [1:0][ASID_W-1:0]  l3_asid,
  input  logic [1:0][DOM_W-1:0]   l3_domain,
  input  logic [1:0][EPOCH_W-1:0] l3_epoch,
  input  logic [1:0][ROB_W-1:0]   l3_rob,

  // Squash pins of this cycle and registered squash
  input  logic                    rob_squash_valid,
  input  logic [ROB_W-1:0]        rob_squash_tag,
  input  logic [ROB_W-1:0]        squash_base,
  input  logic                    squash_valid_q,
  input  logic [ROB_W-1:0]        squash_tag_q,
  input  logic [ROB_W-1:0]        last_retired,

  // Fill buffer search (index is the port)
  output logic [1:0]              search_valid,
  output logic [1:0]              search_array_hit,
  output logic [1:0]              search_stale,
  output logic [1:0][VPN_W-1:0]   search_vpn,
  output logic [1:0][ASID_W-1:0]  search_asid,
  output logic [1:0][DOM_W-1:0]   search_domain,
  output logic [1:0][EPOCH_W-1:0] search_epoch,
  output logic [1:0]              search_bank,
  output logic [1:0][SET_W-1:0]   search_set,
  output logic [1:0][ROB_W-1:0]   search_rob,
  input  logic [1:0]              buffer_hit,
  input  xlate_t [1:0]            buffer_xlate,

  // Fill buffer answers
  input  logic [1:0]              answer_valid,
  input  logic [1:0][ROB_W-1:0]   answer_rob,
  input  xlate_t [1:0]            answer_xlate,
  input  logic [1:0]              answer_fault,
  output logic [1:0]              answer_take,
  output logic [1:0]              answer_waiting,

  // Response registers
  output logic [1:0]              rsp_valid,
  output logic [1:0][ROB_W-1:0]   rsp_rob,
  output xlate_t [1:0]            rsp_xlate,
  output logic [1:0]              rsp_fault,

  // Hit events for the counters
  output logic [1:0]              array_hit_event,
  output logic [1:0]              buffer_hit_event
);

  logic [ROB_W-1:0] pin_squash_age;
  logic [ROB_W-1:0] registered_squash_age;

  assign pin_squash_age        = tag_age(rob_squash_tag, squash_base);
  assign registered_squash_age = tag_age(squash_tag_q, last_retired);

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic             from_bank1;
    logic             array_hit;
    logic             killed;
    logic             hit_response;
    logic             answer_killed;
    logic             answer_response;
    logic             load_data;
    logic             data_clk;
    xlate_t           hit_xlate;
    xlate_t           answer_data;
    xlate_t           next_xlate;
    logic [ROB_W-1:0] rob_register;
    xlate_t           xlate_register;
    logic             fault_register;

    // ------------------------------------------------------------------------
    // Bank of this port's lookup
    // ------------------------------------------------------------------------

    assign from_bank1 = l3_valid[1] & (l3_port[1] == port[0]);

    assign search_valid[port]  = from_bank1 | (l3_valid[0] & (l3_port[0] == port[0]));
    assign search_bank[port]   = from_bank1;
    assign search_set[port]    = from_bank1 ? l3_set[1]    : l3_set[0];
    assign search_vpn[port]    = from_bank1 ? l3_vpn[1]    : l3_vpn[0];
    assign search_asid[port]   = from_bank1 ? l3_asid[1]   : l3_asid[0];
    assign search_domain[port] = from_bank1 ? l3_domain[1] : l3_domain[0];
    assign search_epoch[port]  = from_bank1 ? l3_epoch[1]  : l3_epoch[0];
    assign search_rob[port]    = from_bank1 ? l3_rob[1]    : l3_rob[0];
    assign search_stale[port]  = from_bank1 ? l3_stale[1]  : l3_stale[0];

    assign array_hit                = (from_bank1 ? l3_hit[1] : l3_hit[0]) & ~search_stale[port];
    assign search_array_hit[port]   = search_valid[port] & array_hit;

    // ------------------------------------------------------------------------
    // Squash from the pins
    // ------------------------------------------------------------------------

    // The pins only stop the response. A miss still allocates, and the
    // registered squash removes its entry in the next cycle, which keeps the
    // squash pins off the fill buffer's allocation path.

    assign killed              = rob_squash_valid
                               & (tag_age(search_rob[port], squash_base) >= pin_squash_age);

    // ------------------------------------------------------------------------
    // Merge
    // ------------------------------------------------------------------------

    assign hit_response = search_valid[port] & ~killed & (array_hit | buffer_hit[port]);
    assign hit_xlate    = array_hit ? (from_bank1 ? l3_xlate[1] : l3_xlate[0]) : buffer_xlate[port];

    // An answer takes a cycle in which the port has no lookup in L3
    assign answer_take[port]    = answer_valid[port] & ~search_valid[port];
    assign answer_waiting[port] = answer_valid[port] & search_valid[port];

    assign answer_killed   = (rob_squash_valid & (tag_age(answer_rob[port], squash_base) >= pin_squash_age))
                           | (squash_valid_q & (tag_age(answer_rob[port], last_retired) >= registered_squash_age));
    assign answer_response = answer_take[port] & ~answer_killed;
    assign answer_data     = answer_fault[port] ? '0 : answer_xlate[port];

    assign next_xlate = search_valid[port] ? hit_xlate : answer_data;

    // ------------------------------------------------------------------------
    // Response register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
      if (reset) begin
        rsp_valid[port]        <= 1'b0;
        array_hit_event[port]  <= 1'b0;
        buffer_hit_event[port] <= 1'b0;
      end else begin
        rsp_valid[port]        <= hit_response | answer_response;
        array_hit_event[port]  <= hit_response & array_hit;
        buffer_hit_event[port] <= hit_response & ~array_hit;
      end
    end

    assign load_data = search_valid[port] | answer_valid[port];

    l2tlb_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load_data),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      rob_register   <= search_valid[port] ? search_rob[port] : answer_rob[port];
      xlate_register <= next_xlate;
      fault_register <= ~search_valid[port] & answer_fault[port];
    end

    assign rsp_rob[port]   = rob_register;
    assign rsp_xlate[port] = xlate_register;
    assign rsp_fault[port] = fault_register;
  end

endmodule
