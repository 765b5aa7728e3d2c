// ============================================================================
// l2tlb_pkg.sv
// Shared widths, entry layout and hash functions
// ============================================================================

package l2tlb_pkg;

  // --------------------------------------------------------------------------
  // Widths
  // --------------------------------------------------------------------------

  localparam int VPN_W    = 36;
  localparam int ASID_W   = 16;
  localparam int DOM_W    = 2;
  localparam int ROB_W    = 9;
  localparam int PPN_W    = 40;
  localparam int SIZE_W   = 2;
  localparam int PERM_W   = 4;
  localparam int ATTR_W   = 8;
  localparam int EPOCH_W  = 2;
  localparam int KEY_W    = 64;
  localparam int SET_W    = 8;
  localparam int WAYS     = 8;
  localparam int DOMAINS  = 4;
  localparam int ID_W     = 6;
  localparam int ENTRY_W  = 128;
  localparam int META_W   = 64;
  localparam int PLRU_W   = 7;

  // --------------------------------------------------------------------------
  // Page sizes and invalidation kinds
  // --------------------------------------------------------------------------

  localparam logic [SIZE_W-1:0] SIZE_4K = 2'd0;
  localparam logic [SIZE_W-1:0] SIZE_2M = 2'd1;
  localparam logic [SIZE_W-1:0] SIZE_1G = 2'd2;

  localparam logic [1:0] INV_PAGE   = 2'd0;
  localparam logic [1:0] INV_ASID   = 2'd1;
  localparam logic [1:0] INV_DOMAIN = 2'd2;
  localparam logic [1:0] INV_ALL    = 2'd3;

  // --------------------------------------------------------------------------
  // Translation carried with a response or an entry
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [PPN_W-1:0]  ppn;
    logic [SIZE_W-1:0] size;
    logic [PERM_W-1:0] perm;
    logic [ATTR_W-1:0] attr;
  } xlate_t;

  // --------------------------------------------------------------------------
  // Entry word of a way macro
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [15:0]        spare;
    logic [ATTR_W-1:0]  attr;
    logic [PERM_W-1:0]  perm;
    logic [PPN_W-1:0]   ppn;
    logic [SIZE_W-1:0]  size;
    logic [EPOCH_W-1:0] epoch;
    logic [DOM_W-1:0]   domain;
    logic               global_page;
    logic [ASID_W-1:0]  asid;
    logic [VPN_W-1:0]   vpn;
    logic               valid;
  } entry_t;

  // Functions take whole keys and VPNs and use only some of their bits
  /* verilator lint_off UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // Keyed bank bit, computed ahead of the port register
  // --------------------------------------------------------------------------

  function automatic logic bank_bit(input logic [VPN_W-1:0] vpn, input logic [KEY_W-1:0] key);
    return vpn[0] ^ (^(vpn & key[VPN_W-1:0]));
  endfunction

  // --------------------------------------------------------------------------
  // Set hash, round one (L0) and round two (L1)
  // --------------------------------------------------------------------------

  function automatic logic [VPN_W-1:0] hash_round_one(input logic [VPN_W-1:0] vpn, input logic [KEY_W-1:0] key);
    logic [VPN_W-1:0] mixed;
    logic [VPN_W-1:0] result;
    mixed = vpn ^ key[VPN_W-1:0];
    for (int i = 0; i < VPN_W; i++) begin
      result[i] = mixed[i] ^ (~mixed[(i + 1) % VPN_W] & mixed[(i + 2) % VPN_W]);
    end
    return result;
  endfunction

  // The upper key bits pass a second nonlinear step before the fold, so that
  // every key bit changes which pages share a set. Bits 35:32 fold onto set
  // bits 7:4, because the step's wrap-around ties them to bits 1:0 and they
  // would cancel on set bits 3:0.
  function automatic logic [SET_W-1:0] hash_round_two(input logic [VPN_W-1:0] round_one, input logic [KEY_W-1:0] key);
    logic [VPN_W-1:0] mixed;
    logic [VPN_W-1:0] stirred;
    logic [SET_W-1:0] result;
    mixed = round_one ^ key[KEY_W-1:KEY_W-VPN_W];
    for (int i = 0; i < VPN_W; i++) begin
      stirred[i] = mixed[i] ^ (~mixed[(i + 1) % VPN_W] & mixed[(i + 2) % VPN_W]);
    end
    for (int j = 0; j < SET_W; j++) begin
      result[j] = stirred[j] ^ stirred[j + 8] ^ stirred[j + 16] ^ stirred[j + 24];
      if (j >= 4) begin
        result[j] = result[j] ^ stirred[j + 28];
      end
    end
    return result;
  endfunction

  function automatic logic [SET_W-1:0] set_index(input logic [VPN_W-1:0] vpn, input logic [KEY_W-1:0] key);
    return hash_round_two(hash_round_one(vpn, key), key);
  endfunction

  // --------------------------------------------------------------------------
  // Page match under a page size
  // --------------------------------------------------------------------------

  function automatic logic page_match(input logic [VPN_W-1:0] stored, input logic [SIZE_W-1:0] size,
                                      input logic [VPN_W-1:0] probe);
    logic [VPN_W-1:0] mask;
    case (size)
      SIZE_2M: mask = {{(VPN_W-9){1'b1}}, 9'd0};
      SIZE_1G: mask = {{(VPN_W-18){1'b1}}, 18'd0};
      default: mask = {VPN_W{1'b1}};
    endcase
    return ((stored ^ probe) & mask) == '0;
  endfunction

  // 4 KB frame of the probed VPN inside a large page
  function automatic logic [PPN_W-1:0] frame_of(input logic [PPN_W-1:0] ppn, input logic [SIZE_W-1:0] size,
                                                input logic [VPN_W-1:0] probe);
    case (size)
      SIZE_2M: return {ppn[PPN_W-1:9], probe[8:0]};
      SIZE_1G: return {ppn[PPN_W-1:18], probe[17:0]};
      default: return ppn;
    endcase
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // ROB tag age from the last retired tag
  // --------------------------------------------------------------------------

  function automatic logic [ROB_W-1:0] tag_age(input logic [ROB_W-1:0] tag, input logic [ROB_W-1:0] last_retired);
    return tag - last_retired - 1'b1;
  endfunction

  // A tag is inside the circular window from first to last. The ages of
  // tags at least as young as a squashed tag form the window from the
  // squashed tag to the last retired one, so the test needs two compares and
  // no subtraction. The wraps flag is first > last.
  function automatic logic tag_in_window(input logic [ROB_W-1:0] tag, input logic [ROB_W-1:0] first,
                                         input logic [ROB_W-1:0] last, input logic wraps);
    logic from_first;
    logic to_last;
    from_first = tag >= first;
    to_last    = tag <= last;
    return wraps ? (from_first | to_last) : (from_first & to_last);
  endfunction

endpackage
