// ============================================================================
// collision_figures.sv
// Set collisions of the reference model's hash under key changes
// ============================================================================

module collision_figures;

  import l2tlb_model::*;

  localparam int          UPPER_KEY_PAIRS = 100;
  localparam int          FLIP_KEYS       = 20;
  localparam longint      PAIRS_WANTED    = 10000;
  localparam real         UPPER_BAR_PCT   = 5.0;
  localparam real         FLIP_BAR_PCT    = 50.0;
  localparam bit [63:0]   SEED            = 64'h0C01_1151_0000_0012;

  bit [63:0]   random_state;
  bit [35:0]   pages[$];
  bit [8:0]    first_slots[$];
  int          slot_count[512];
  int          both_count[262144];
  int          failures;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // Splitmix64, so that the figures do not depend on the simulator's generator
  function automatic bit [63:0] next_random();
    bit [63:0] x;
    random_state = random_state + 64'h9E37_79B9_7F4A_7C15;
    x = random_state;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // Bank bit and set index of a page as one 9-bit slot. A class method keeps
  // one copy of the hash in the built program, which keeps the build short.
  class slot_hash;
    static function bit [8:0] of(bit [35:0] vpn, bit [63:0] key);
      return {bank_of(vpn, key), set_of(vpn, key)};
    endfunction
  endclass

  // Distinct random pages until at least PAIRS_WANTED pairs share a slot under key
  function automatic longint draw_pages(bit [63:0] key);
    bit     seen[bit [35:0]];
    longint pairs;
    pages.delete();
    first_slots.delete();
    foreach (slot_count[i]) slot_count[i] = 0;
    pairs = 0;
    while (pairs < PAIRS_WANTED) begin
      bit [35:0] vpn;
      bit [8:0]  slot;
      vpn = 36'(next_random());
      if (seen.exists(vpn)) continue;
      seen[vpn] = 1'b1;
      slot = slot_hash::of(vpn, key);
      pairs += longint'(slot_count[slot]);
      slot_count[slot]++;
      pages.push_back(vpn);
      first_slots.push_back(slot);
    end
    return pairs;
  endfunction

  // Pairs of the drawn pages that share a slot under the first key and under other_key
  function automatic longint still_colliding(bit [63:0] other_key);
    bit [17:0] both[$];
    longint    pairs;
    pairs = 0;
    foreach (pages[i]) begin
      both.push_back({first_slots[i], slot_hash::of(pages[i], other_key)});
      pairs += longint'(both_count[both[i]]);
      both_count[both[i]]++;
    end
    foreach (both[i]) both_count[both[i]] = 0;
    return pairs;
  endfunction

  function automatic real percent(longint part, longint whole);
    return 100.0 * real'(part) / real'(whole);
  endfunction

  // ==========================================================================
  // Figure 1: keys that differ in bits 63:36 only
  // ==========================================================================

  task automatic upper_key_figure();
    longint    total;
    longint    kept;
    longint    fewest;
    real       worst;
    int        worst_pair;
    bit [63:0] key;
    bit [27:0] delta;

    total  = 0;
    kept   = 0;
    fewest = -1;
    worst  = -1.0;
    worst_pair = -1;
    for (int p = 0; p < UPPER_KEY_PAIRS; p++) begin
      longint pairs;
      longint still;
      key = next_random();
      do begin
        delta = 28'(next_random());
      end while (delta == 0);
      pairs = draw_pages(key);
      still = still_colliding(key ^ {delta, 36'd0});
      total += pairs;
      kept  += still;
      if (fewest < 0 || pairs < fewest) fewest = pairs;
      if (percent(still, pairs) > worst) begin
        worst      = percent(still, pairs);
        worst_pair = p;
      end
    end

    $display("Figure 1: %0d key pairs that differ in bits 63:36 only", UPPER_KEY_PAIRS);
    $display("  colliding pairs under the first key    %9d", total);
    $display("  fewest for one key pair                %9d", fewest);
    $display("  of which collide under the second key  %9d", kept);
    if (total == 0) begin
      $display("  no colliding pair was drawn");
      failures++;
      return;
    end
    $display("  share, all key pairs                   %8.2f %%", percent(kept, total));
    $display("  share, worst key pair (pair %3d)       %8.2f %%   bar %.2f %%", worst_pair, worst, UPPER_BAR_PCT);
    if (worst > UPPER_BAR_PCT) begin
      $display("  worst key pair above the bar");
      failures++;
    end
  endtask

  // ==========================================================================
  // Figure 2: every single key bit flipped
  // ==========================================================================

  task automatic flip_figure();
    longint    total[64];
    longint    kept[64];
    longint    fewest;
    real       share[64];
    real       worst;
    int        worst_bit;
    bit [63:0] key;
    string     row;

    for (int b = 0; b < 64; b++) begin
      total[b] = 0;
      kept[b]  = 0;
    end
    fewest = -1;
    for (int k = 0; k < FLIP_KEYS; k++) begin
      longint pairs;
      key   = next_random();
      pairs = draw_pages(key);
      if (fewest < 0 || pairs < fewest) fewest = pairs;
      for (int b = 0; b < 64; b++) begin
        total[b] += pairs;
        kept[b]  += still_colliding(key ^ (64'd1 << b));
      end
    end

    $display("Figure 2: %0d keys, each against every single-bit flip", FLIP_KEYS);
    $display("  share of colliding pairs that still collide, percent, by key bit");
    worst     = -1.0;
    worst_bit = -1;
    for (int b = 0; b < 64; b++) begin
      if (total[b] == 0) begin
        $display("  no colliding pair was drawn for bit %0d", b);
        failures++;
        return;
      end
      share[b] = percent(kept[b], total[b]);
      if (share[b] > worst) begin
        worst     = share[b];
        worst_bit = b;
      end
    end
    for (int row_start = 56; row_start >= 0; row_start -= 8) begin
      row = $sformatf("  bits %2d-%2d ", row_start + 7, row_start);
      for (int b = row_start + 7; b >= row_start; b--) begin
        row = {row, $sformatf(" %6.2f", share[b])};
      end
      $display("%s", row);
    end
    $display("  colliding pairs for each bit           %9d", total[0]);
    $display("  fewest for one key                     %9d", fewest);
    $display("  worst bit %2d                           %8.2f %%   bar %.2f %%", worst_bit, worst, FLIP_BAR_PCT);
    if (worst > FLIP_BAR_PCT) begin
      $display("  worst bit above the bar");
      failures++;
    end
  endtask

  // Pages of a contiguous window beyond two in one bank and set, which the
  // reset way masks give each domain. Reported only: no bar.
  function automatic int crowded(bit [35:0] base, int count, bit [63:0] key);
    int over;
    over = 0;
    foreach (slot_count[i]) slot_count[i] = 0;
    for (int page = 0; page < count; page++) begin
      bit [8:0] slot;
      slot = slot_hash::of(base + 36'(page), key);
      slot_count[slot]++;
      if (slot_count[slot] > 2) over++;
    end
    return over;
  endfunction

  task automatic window_figure();
    int zero_small, zero_large, worst_small;
    longint sum_small, sum_large;
    zero_small = crowded(36'h400, 64, '0);
    zero_large = crowded(36'h400, 512, '0);
    sum_small = 0;
    sum_large = 0;
    worst_small = 0;
    for (int trial = 0; trial < 200; trial++) begin
      bit [63:0] key;
      bit [35:0] base;
      int        over;
      key  = next_random();
      base = 36'(next_random());
      over = crowded(base, 64, key);
      sum_small += over;
      if (over > worst_small) worst_small = over;
      sum_large += crowded(base, 512, key);
    end
    $display("Figure 3: contiguous windows, pages beyond two in a bank and set (reported)");
    $display("  64 pages from VPN 0x400, zero keys     %9d", zero_small);
    $display("  512 pages from VPN 0x400, zero keys    %9d", zero_large);
    $display("  64 pages, 200 random keys and bases    %9.2f mean, %0d worst", real'(sum_small) / 200.0, worst_small);
    $display("  512 pages, 200 random keys and bases   %9.2f mean", real'(sum_large) / 200.0);
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================

  initial begin
    random_state = SEED;
    failures     = 0;
    upper_key_figure();
    flip_figure();
    window_figure();
    $display("%s", failures == 0 ? "COLLISION PASS" : "COLLISION FAIL");
    $finish;
  end

endmodule
