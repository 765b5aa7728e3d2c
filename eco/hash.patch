diff -ruN a/rtl/l2tlb_pkg.sv b/rtl/l2tlb_pkg.sv
--- a/rtl/l2tlb_pkg.sv
+++ b/rtl/l2tlb_pkg.sv
@@ -94,14 +94,22 @@
     return result;
   endfunction
 
+  // The upper key bits pass a second nonlinear step before the fold, so that
+  // every key bit changes which pages share a set. Bits 35:32 fold onto set
+  // bits 7:4, because the step's wrap-around ties them to bits 1:0 and they
+  // would cancel on set bits 3:0.
   function automatic logic [SET_W-1:0] hash_round_two(input logic [VPN_W-1:0] round_one, input logic [KEY_W-1:0] key);
     logic [VPN_W-1:0] mixed;
+    logic [VPN_W-1:0] stirred;
     logic [SET_W-1:0] result;
     mixed = round_one ^ key[KEY_W-1:KEY_W-VPN_W];
+    for (int i = 0; i < VPN_W; i++) begin
+      stirred[i] = mixed[i] ^ (~mixed[(i + 1) % VPN_W] & mixed[(i + 2) % VPN_W]);
+    end
     for (int j = 0; j < SET_W; j++) begin
-      result[j] = mixed[j] ^ mixed[j + 8] ^ mixed[j + 16] ^ mixed[j + 24];
-      if (j < 4) begin
-        result[j] = result[j] ^ mixed[j + 32];
+      result[j] = stirred[j] ^ stirred[j + 8] ^ stirred[j + 16] ^ stirred[j + 24];
+      if (j >= 4) begin
+        result[j] = result[j] ^ stirred[j + 28];
       end
     end
     return result;
diff -ruN a/model/l2tlb_model.sv b/model/l2tlb_model.sv
--- a/model/l2tlb_model.sv
+++ b/model/l2tlb_model.sv
@@ -81,20 +81,24 @@
     return vpn[0] ^ (^(vpn & key[35:0]));
   endfunction
 
+  function automatic bit [35:0] chi(bit [35:0] word);
+    bit [35:0] result;
+    for (int i = 0; i < 36; i++) begin
+      result[i] = word[i] ^ (~word[(i + 1) % 36] & word[(i + 2) % 36]);
+    end
+    return result;
+  endfunction
+
   function automatic bit [7:0] set_of(bit [35:0] vpn, bit [63:0] key);
-    bit [35:0] mixed;
     bit [35:0] round_one;
-    bit [35:0] folded;
+    bit [35:0] round_two;
     bit [7:0]  set;
-    mixed = vpn ^ key[35:0];
-    for (int i = 0; i < 36; i++) begin
-      round_one[i] = mixed[i] ^ (~mixed[(i + 1) % 36] & mixed[(i + 2) % 36]);
-    end
-    folded = round_one ^ key[63:28];
+    round_one = chi(vpn ^ key[35:0]);
+    round_two = chi(round_one ^ key[63:28]);
     for (int j = 0; j < 8; j++) begin
-      set[j] = folded[j] ^ folded[j + 8] ^ folded[j + 16] ^ folded[j + 24];
-      if (j < 4) begin
-        set[j] = set[j] ^ folded[j + 32];
+      set[j] = round_two[j] ^ round_two[j + 8] ^ round_two[j + 16] ^ round_two[j + 24];
+      if (j >= 4) begin
+        set[j] = set[j] ^ round_two[j + 28];
       end
     end
     return set;
diff -ruN a/tb/l2tlb_tb.sv b/tb/l2tlb_tb.sv
--- a/tb/l2tlb_tb.sv
+++ b/tb/l2tlb_tb.sv
@@ -1372,6 +1372,7 @@
       "buffer_full": test_buffer_full();
       "axi":         test_axi();
       "placement":   test_placement();
+      "collide":     test_collide();
       "reset":       test_reset();
       default:       model.fail($sformatf("unknown test %s", test_name));
     endcase
diff -ruN a/tb/l2tlb_tb_tests.svh b/tb/l2tlb_tb_tests.svh
--- a/tb/l2tlb_tb_tests.svh
+++ b/tb/l2tlb_tb_tests.svh
@@ -1566,6 +1566,7 @@
     end
 
     placement_log_records();
+    test_collide();
   endtask
 
   // Sixteen array hits in sixteen sets of bank 1 with retirement held, so
@@ -1634,6 +1635,194 @@
   endtask
 
   // ==========================================================================
+  // Keyed sets
+  // ==========================================================================
+
+  function automatic bit [8:0] slot_of(bit [35:0] vpn, bit [63:0] key);
+    return {bank_of(vpn, key), set_of(vpn, key)};
+  endfunction
+
+  // A 4 KB page of the bank and set of first under key, for the same domain and ASID
+  function automatic page_ref_t keyed_set_page(page_ref_t first, bit [63:0] key);
+    bit [35:0] vpn;
+    for (int tries = 0; tries < 2000000; tries++) begin
+      vpn = random_vpn();
+      if (slot_of(vpn, key) == slot_of(first.vpn, key) && vpn != first.vpn
+          && model.table_h.size_of(first.domain, vpn) == 2'd0 && !model.table_h.global_of(first.domain, vpn)
+          && !model.table_h.walk(first.domain, first.asid, vpn).fault) begin
+        return page(first.domain, first.asid, vpn);
+      end
+    end
+    model.fail("no page of the bank and set found");
+    return first;
+  endfunction
+
+  function automatic bit triple_collides(page_ref_t triples[$], int index, bit [63:0] key);
+    bit [8:0] slot;
+    slot = slot_of(triples[3 * index].vpn, key);
+    return slot_of(triples[3 * index + 1].vpn, key) == slot && slot_of(triples[3 * index + 2].vpn, key) == slot;
+  endfunction
+
+  // Each colliding triple alone in its bank and set, and at most two pages in any other
+  function automatic bit triples_fit(page_ref_t triples[$], bit [63:0] key);
+    int count[bit [8:0]];
+    foreach (triples[i]) begin
+      bit [8:0] slot;
+      slot = slot_of(triples[i].vpn, key);
+      count[slot] = (count.exists(slot) ? count[slot] : 0) + 1;
+    end
+    for (int t = 0; t < triples.size() / 3; t++) begin
+      if (triple_collides(triples, t, key)) begin
+        if (count[slot_of(triples[3 * t].vpn, key)] != 3) return 1'b0;
+      end else begin
+        for (int i = 3 * t; i < 3 * t + 3; i++) begin
+          if (count[slot_of(triples[i].vpn, key)] > 2) return 1'b0;
+        end
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  // Triples that share a bank and set under key and three sets under other_key
+  task automatic add_triples(bit [1:0] domain, int count, bit [63:0] key, bit [63:0] other_key,
+                             ref page_ref_t triples[$]);
+    page_ref_t first;
+    page_ref_t second;
+    page_ref_t third;
+    int        added;
+    added = 0;
+    for (int tries = 0; tries < 200 && added < count; tries++) begin
+      first  = page(domain, 16'($urandom), find_vpn(domain, 2'd0, 1'b0));
+      if (model.table_h.walk(domain, first.asid, first.vpn).fault) continue;
+      second = keyed_set_page(first, key);
+      third  = keyed_set_page(first, key);
+      if (third.vpn == second.vpn) continue;
+      if (slot_of(first.vpn, other_key) == slot_of(second.vpn, other_key)
+          || slot_of(first.vpn, other_key) == slot_of(third.vpn, other_key)
+          || slot_of(second.vpn, other_key) == slot_of(third.vpn, other_key)) begin
+        continue;
+      end
+      triples.push_back(first);
+      triples.push_back(second);
+      triples.push_back(third);
+      if (triples_fit(triples, key) && triples_fit(triples, other_key)) begin
+        added++;
+      end else begin
+        repeat (3) void'(triples.pop_back());
+      end
+    end
+    if (added < count) model.fail($sformatf("%0d of %0d triples found for domain %0d", added, count, domain));
+  endtask
+
+  // Fills two pages of a triple, makes the first the more recent and installs
+  // the third. The reset masks give the domain two ways, so the second page is
+  // evicted exactly when the model puts the three in one bank and set.
+  task automatic fill_triple(page_ref_t triples[$], int index);
+    page_ref_t first;
+    page_ref_t second;
+    page_ref_t third;
+    first  = triples[3 * index];
+    second = triples[3 * index + 1];
+    third  = triples[3 * index + 2];
+    warm('{first});
+    warm('{second});
+    expect_hits('{first, second});
+    expect_hits('{first});
+    cycles(60);
+    warm('{third});
+    expect_hits('{first, third});
+    if (triple_collides(triples, index, model.key[first.domain])) expect_walks('{second});
+    else expect_hits('{second});
+  endtask
+
+  task automatic rekey_settled(int domain, bit [63:0] key);
+    bit [1:0] resp;
+    longint   answered;
+    rekey(domain, key, resp, answered);
+    if (resp != RESP_OKAY) model.fail($sformatf("rekey of domain %0d refused", domain));
+    wait_sweeps();
+    clear_claims(2'(domain));
+  endtask
+
+  // Collision groups under two keys of each domain that differ in bits 63:36
+  // only. The groups of one key are split under the other.
+  task automatic collide_groups();
+    bit [63:0] keys[2];
+    bit [27:0] delta;
+    page_ref_t triples[$];
+
+    for (int d = 0; d < 4; d++) begin
+      keys[0] = {$urandom, $urandom};
+      do begin
+        delta = 28'($urandom);
+      end while (delta == 0);
+      keys[1] = keys[0] ^ {delta, 36'd0};
+
+      // Domain 2 takes key bit 55 at 1 and then at 0, so that the bit is seen stuck either way.
+      if (d == 2) begin
+        keys[0][55] = 1'b1;
+        keys[1][55] = 1'b0;
+      end
+
+      triples.delete();
+      add_triples(2'(d), 3, keys[0], keys[1], triples);
+      add_triples(2'(d), 3, keys[1], keys[0], triples);
+
+      // evictions under each key
+      for (int k = 0; k < 2; k++) begin
+        rekey_settled(d, keys[k]);
+        for (int t = 0; t < triples.size() / 3; t++) fill_triple(triples, t);
+      end
+    end
+  endtask
+
+  // Page invalidations under random keys, before and after a rekey that
+  // changes bits 63:36 only. Each clears its page and no other.
+  task automatic collide_probe();
+    page_ref_t pages[$];
+    page_ref_t others[$];
+    page_ref_t partner;
+    bit [63:0] key;
+
+    for (int d = 0; d < 4; d++) begin
+      key = {$urandom, $urandom};
+      for (int k = 0; k < 2; k++) begin
+        if (k == 1) key[63:36] = key[63:36] ^ 28'($urandom | 1);
+        rekey_settled(d, key);
+
+        // A domain invalidation clears the large-page flag, so that page invalidations probe.
+        if (k == 0) invalidate(INV_DOMAIN, 2'(d), 16'd0, random_vpn());
+
+        // resident pages, some with a partner in their set
+        pages.delete();
+        for (int i = 0; i < 10; i++) pages.push_back(resident_page(2'(d), 16'($urandom), i % 2));
+        for (int i = 0; i < 6; i++) begin
+          partner = keyed_set_page(pages[i], model.key[d]);
+          if (claim(2'(d), partner.vpn)) pages.push_back(partner);
+        end
+        warm(pages);
+        expect_hits(pages);
+
+        // page invalidations one at a time
+        for (int i = 0; i < 6; i++) begin
+          remap(pages[i]);
+          invalidate(INV_PAGE, pages[i].domain, pages[i].asid, pages[i].vpn);
+          expect_walks('{pages[i]});
+          others = pages;
+          others.delete(i);
+          expect_hits(others);
+        end
+      end
+    end
+  endtask
+
+  task automatic test_collide();
+    retire_pct = 90;
+    collide_groups();
+    collide_probe();
+  endtask
+
+  // ==========================================================================
   // Full fill buffer
   // ==========================================================================
 
