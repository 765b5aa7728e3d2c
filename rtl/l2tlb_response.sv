// ============================================================================
// l2tlb_response.sv
// L3 merge and response registers of both ports
// ============================================================================

module l2tlb_response
  import l2tlb_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            test_enable,

  // Port registers in L0 (index is the port)
  input  logic [1:0]                      win,
  input  logic [1:0]                      request_bank,
  input  logic [1:0][VPN_W-1:0]           request_vpn,
  input  logic [1:0][ASID_W-1:0]          request_asid,
  input  logic [1:0][DOM_W-1:0]           request_domain,
  input  logic [1:0][EPOCH_W-1:0]         request_epoch,
  input  logic [1:0][ROB_W-1:0]           request_rob,

  // Current domain epochs
  input  logic [DOMAINS-1:0][EPOCH_W-1:0] epoch,

  // L3 of each bank
  input  logic [1:0]                      l3_hit,
  input  logic [1:0][SET_W-1:0]           l3_set,
  input  xlate_t [1:0]                    l3_xlate,

  // Squash pins of this cycle and their window
  input  logic                            rob_squash_valid,
  input  logic [ROB_W-1:0]                rob_squash_tag,
  input  logic [ROB_W-1:0]                squash_base,
  input  logic                            pin_squash_wraps,

  // Registered squash
  input  logic                            squash_valid_q,
  input  logic [ROB_W-1:0]                squash_tag_q,
  input  logic [ROB_W-1:0]                last_retired,
  input  logic                            squash_wraps,

  // Fill buffer search (index is the port)
  output logic [1:0]                      search_valid,
  output logic [1:0]                      search_array_hit,
  output logic [1:0]                      search_stale,
  output logic [1:0][VPN_W-1:0]           search_vpn,
  output logic [1:0][ASID_W-1:0]          search_asid,
  output logic [1:0][DOM_W-1:0]           search_domain,
  output logic [1:0][EPOCH_W-1:0]         search_epoch,
  output logic [1:0]                      search_bank,
  output logic [1:0][SET_W-1:0]           search_set,
  output logic [1:0][ROB_W-1:0]           search_rob,
  input  logic [1:0]                      buffer_hit,
  input  xlate_t [1:0]                    buffer_xlate,

  // Fill buffer answers
  input  logic [1:0]                      answer_valid,
  input  logic [1:0][ROB_W-1:0]           answer_rob,
  input  xlate_t [1:0]                    answer_xlate,
  input  logic [1:0]                      answer_fault,
  output logic [1:0]                      answer_take,
  output logic [1:0]                      answer_waiting,

  // Response registers
  output logic [1:0]                      rsp_valid,
  output logic [1:0][ROB_W-1:0]           rsp_rob,
  output xlate_t [1:0]                    rsp_xlate,
  output logic [1:0]                      rsp_fault,

  // Hit events for the counters
  output logic [1:0]                      array_hit_event,
  output logic [1:0]                      buffer_hit_event
);

  localparam int XLATE_W = $bits(xlate_t);

  typedef struct packed {
    logic               bank;
    logic [VPN_W-1:0]   vpn;
    logic [ASID_W-1:0]  asid;
    logic [DOM_W-1:0]   domain;
    logic [EPOCH_W-1:0] epoch;
    logic [ROB_W-1:0]   rob;
  } lookup_t;

  // Squash pins of this cycle, the registered squash of the next
  function automatic logic pin_squashed(input logic [ROB_W-1:0] tag);
    return rob_squash_valid & tag_in_window(tag, rob_squash_tag, squash_base, pin_squash_wraps);
  endfunction

  function automatic logic registered_squashed(input logic [ROB_W-1:0] tag);
    return squash_valid_q & tag_in_window(tag, squash_tag_q, last_retired, squash_wraps);
  endfunction

  for (genvar port = 0; port < 2; port++) begin : g_port
    lookup_t          request;
    logic             l1_valid;
    logic             l2_valid;
    logic             l3_valid;
    lookup_t          l1_lookup;
    lookup_t          l2_lookup;
    lookup_t          l3_lookup;
    logic             l1_clk;
    logic             l2_clk;
    logic             l3_clk;
    logic [1:0]       from_bank;
    logic [1:0]       bank_hit;
    logic             array_hit;
    logic [ROB_W-1:0] response_rob;
    logic             killed;
    logic             lookup_hit;
    logic             take_buffer;
    logic             take_answer;
    logic             answer_response;
    logic             load_data;
    logic             data_clk;
    xlate_t           next_xlate;
    logic [ROB_W-1:0] rob_register;
    xlate_t           xlate_register;
    logic             fault_register;

    // ------------------------------------------------------------------------
    // Lookup pipeline
    // ------------------------------------------------------------------------

    // The port keeps its own copy of each lookup from L1 to L3, so the fill
    // buffer search starts from flops beside it instead of from the banks'
    // registers through a select. The port register has already applied the
    // squash of L0. L2 drops a lookup under the registered squash of L1, and
    // L3 also under this cycle's squash pins, because they form the next
    // cycle's registered squash, so the L3 valid is a flop.
    assign request = '{
      bank:   request_bank[port],
      vpn:    request_vpn[port],
      asid:   request_asid[port],
      domain: request_domain[port],
      epoch:  request_epoch[port],
      rob:    request_rob[port]
    };

    always_ff @(posedge clk) begin
      if (reset) begin
        l1_valid <= 1'b0;
        l2_valid <= 1'b0;
        l3_valid <= 1'b0;
      end else begin
        l1_valid <= win[port];
        l2_valid <= l1_valid & ~registered_squashed(l1_lookup.rob);
        l3_valid <= l2_valid & ~registered_squashed(l2_lookup.rob) & ~pin_squashed(l2_lookup.rob);
      end
    end

    l2tlb_clock_gate u_l1_gate (
      .clk         (clk),
      .enable      (win[port]),
      .test_enable (test_enable),
      .gated_clk   (l1_clk)
    );

    l2tlb_clock_gate u_l2_gate (
      .clk         (clk),
      .enable      (l1_valid),
      .test_enable (test_enable),
      .gated_clk   (l2_clk)
    );

    l2tlb_clock_gate u_l3_gate (
      .clk         (clk),
      .enable      (l2_valid),
      .test_enable (test_enable),
      .gated_clk   (l3_clk)
    );

    always_ff @(posedge l1_clk) begin
      l1_lookup <= request;
    end

    always_ff @(posedge l2_clk) begin
      l2_lookup <= l1_lookup;
    end

    always_ff @(posedge l3_clk) begin
      l3_lookup <= l2_lookup;
    end

    // ------------------------------------------------------------------------
    // Fill buffer search
    // ------------------------------------------------------------------------

    assign from_bank[0] = l3_valid & ~l3_lookup.bank;
    assign from_bank[1] = l3_valid & l3_lookup.bank;

    assign search_valid[port]  = l3_valid;
    assign search_bank[port]   = l3_lookup.bank;
    assign search_vpn[port]    = l3_lookup.vpn;
    assign search_asid[port]   = l3_lookup.asid;
    assign search_domain[port] = l3_lookup.domain;
    assign search_epoch[port]  = l3_lookup.epoch;
    assign search_rob[port]    = l3_lookup.rob;
    assign search_set[port]    = l3_lookup.bank ? l3_set[1] : l3_set[0];
    assign search_stale[port]  = l3_lookup.epoch != epoch[l3_lookup.domain];

    // A bank's hit already excludes a stale epoch
    assign bank_hit               = from_bank & l3_hit;
    assign array_hit              = |bank_hit;
    assign search_array_hit[port] = array_hit;

    // ------------------------------------------------------------------------
    // Squash from the pins
    // ------------------------------------------------------------------------

    // The pins only stop the response. A miss still allocates, and the
    // registered squash removes its entry in the next cycle, which keeps the
    // squash pins off the fill buffer's allocation path. A lookup and an
    // answer never share a cycle, so one compare on the pins serves both.
    assign response_rob = l3_valid ? l3_lookup.rob : answer_rob[port];
    assign killed       = pin_squashed(response_rob);

    // ------------------------------------------------------------------------
    // Merge
    // ------------------------------------------------------------------------

    assign lookup_hit = l3_valid & (array_hit | buffer_hit[port]);

    // An answer takes a cycle in which the port has no lookup in L3
    assign answer_take[port]    = answer_valid[port] & ~l3_valid;
    assign answer_waiting[port] = answer_valid[port] & l3_valid;
    assign answer_response      = answer_take[port] & ~registered_squashed(answer_rob[port]);

    // One-hot data select, array hit first. A fault answer reads as zero.
    assign take_buffer = l3_valid & ~array_hit;
    assign take_answer = ~l3_valid & ~answer_fault[port];

    assign next_xlate = ({XLATE_W{bank_hit[0]}} & l3_xlate[0])
                      | ({XLATE_W{bank_hit[1]}} & l3_xlate[1])
                      | ({XLATE_W{take_buffer}} & buffer_xlate[port])
                      | ({XLATE_W{take_answer}} & answer_xlate[port]);

    // ------------------------------------------------------------------------
    // Response register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
      if (reset) begin
        rsp_valid[port]        <= 1'b0;
        array_hit_event[port]  <= 1'b0;
        buffer_hit_event[port] <= 1'b0;
      end else begin
        rsp_valid[port]        <= ~killed & (lookup_hit | answer_response);
        array_hit_event[port]  <= ~killed & l3_valid & array_hit;
        buffer_hit_event[port] <= ~killed & l3_valid & ~array_hit & buffer_hit[port];
      end
    end

    assign load_data = l3_valid | answer_valid[port];

    l2tlb_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load_data),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      rob_register   <= response_rob;
      xlate_register <= next_xlate;
      fault_register <= ~l3_valid & answer_fault[port];
    end

    assign rsp_rob[port]   = rob_register;
    assign rsp_xlate[port] = xlate_register;
    assign rsp_fault[port] = fault_register;
  end

endmodule
