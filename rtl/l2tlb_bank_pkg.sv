// ============================================================================
// l2tlb_bank_pkg.sv
// Bank buses, replacement tree and way vectors
// ============================================================================

package l2tlb_bank_pkg;

  import l2tlb_pkg::*;

  // --------------------------------------------------------------------------
  // Buses along a bank
  // --------------------------------------------------------------------------

  // Way pairs, each facing across one channel
  localparam int PAIRS = WAYS / 2;

  // Lookup bus: set address and entry driven in L1, compare key in L2
  typedef struct packed {
    logic [SET_W-1:0]   set;
    entry_t             entry;
    logic [VPN_W-1:0]   vpn;
    logic [ASID_W-1:0]  asid;
    logic [DOM_W-1:0]   domain;
    logic [EPOCH_W-1:0] epoch;
    logic               global_page;
  } lookup_bus_t;

  // Sweep bus: owned ways and their own set address
  typedef struct packed {
    logic [WAYS-1:0]    ways;
    logic [SET_W-1:0]   set;
    logic [WAYS-1:0]    read;
    logic [WAYS-1:0]    write;
    logic [WAYS-1:0]    clear;
    logic [DOMAINS-1:0] rekey;
    logic               match_asid;
    logic               match_page;
    logic [DOM_W-1:0]   domain;
    logic [ASID_W-1:0]  asid;
    logic [VPN_W-1:0]   vpn;
  } sweep_bus_t;

  // --------------------------------------------------------------------------
  // Metadata word
  // --------------------------------------------------------------------------

  localparam int META_FIELD_W = PLRU_W + EPOCH_W;

  function automatic logic [PLRU_W-1:0] meta_tree(input logic [META_W-1:0] word, input logic [DOM_W-1:0] domain);
    return word[META_FIELD_W * domain +: PLRU_W];
  endfunction

  function automatic logic [EPOCH_W-1:0] meta_epoch(input logic [META_W-1:0] word, input logic [DOM_W-1:0] domain);
    return word[META_FIELD_W * domain + PLRU_W +: EPOCH_W];
  endfunction

  // A set epoch behind the domain's epoch reads as a cleared tree
  function automatic logic [PLRU_W-1:0] meta_current_tree(input logic [META_W-1:0] word,
                                                          input logic [DOM_W-1:0] domain,
                                                          input logic [EPOCH_W-1:0] epoch);
    return (meta_epoch(word, domain) == epoch) ? meta_tree(word, domain) : '0;
  endfunction

  function automatic logic [META_W-1:0] meta_update(input logic [META_W-1:0] word, input logic [DOM_W-1:0] domain,
                                                    input logic [EPOCH_W-1:0] epoch, input logic [PLRU_W-1:0] tree);
    logic [META_W-1:0] result;
    result = word;

    // Every field is written under a constant select. A variable part-select
    // write reaches a written-out netlist as a select below bit 0, which the
    // simulator reads as zero.
    for (int field = 0; field < DOMAINS; field++) begin
      if (domain == DOM_W'(field)) begin
        result[META_FIELD_W * field +: META_FIELD_W] = {epoch, tree};
      end
    end
    result[META_W-1:META_FIELD_W * DOMAINS] = '0;
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Tree pseudo-LRU
  // --------------------------------------------------------------------------

  // Node 0 is the root, nodes 1 and 2 the halves, nodes 3 to 6 the pairs.
  // A node bit of 1 sends the victim to the upper side.

  function automatic logic [PLRU_W-1:0] plru_path(input logic [2:1] way);
    logic [PLRU_W-1:0] result;
    result = '0;
    result[0] = 1'b1;
    result[1 + way[2]] = 1'b1;
    result[3 + way[2:1]] = 1'b1;
    return result;
  endfunction

  // Node values that point away from the way
  function automatic logic [PLRU_W-1:0] plru_away(input logic [2:0] way);
    logic [PLRU_W-1:0] result;
    result = '0;
    result[0] = ~way[2];
    result[1 + way[2]] = ~way[1];
    result[3 + way[2:1]] = ~way[0];
    return result;
  endfunction

  function automatic logic [PLRU_W-1:0] plru_touch(input logic [PLRU_W-1:0] tree, input logic [2:0] way);
    return (tree & ~plru_path(way[2:1])) | (plru_away(way) & plru_path(way[2:1]));
  endfunction

  // Walk the tree, turning aside from any side without a way of the mask
  function automatic logic [2:0] plru_victim(input logic [PLRU_W-1:0] tree, input logic [WAYS-1:0] mask);
    logic       half;
    logic       quarter;
    logic       single;
    logic [3:0] half_ways;
    logic [1:0] pair_ways;
    half = tree[0];
    if (half ? (mask[7:4] == '0) : (mask[3:0] == '0)) begin
      half = ~half;
    end
    half_ways = half ? mask[7:4] : mask[3:0];
    quarter = tree[1 + half];
    if (quarter ? (half_ways[3:2] == '0) : (half_ways[1:0] == '0)) begin
      quarter = ~quarter;
    end
    pair_ways = quarter ? half_ways[3:2] : half_ways[1:0];
    single = tree[3 + {half, quarter}];
    if (!pair_ways[single]) begin
      single = ~single;
    end
    return {half, quarter, single};
  endfunction

  // --------------------------------------------------------------------------
  // Way vectors
  // --------------------------------------------------------------------------

  function automatic logic [WAYS-1:0] lowest_way(input logic [WAYS-1:0] ways);
    return ways & (~ways + 1'b1);
  endfunction

  function automatic logic [2:0] way_number(input logic [WAYS-1:0] one_hot);
    logic [2:0] result;
    result = '0;
    for (int way = 0; way < WAYS; way++) begin
      result = result | ({3{one_hot[way]}} & 3'(way));
    end
    return result;
  endfunction

endpackage
