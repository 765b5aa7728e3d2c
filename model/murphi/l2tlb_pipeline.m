-- ============================================================================
-- l2tlb_pipeline.m
-- One bank's allocate, install and metadata pipeline, cycle model
-- ============================================================================

const
  ENTRIES : 2;
  WAYS    : 2;

type
  entry_id : 0..ENTRIES-1;
  way_id   : 0..WAYS-1;
  vpn_id   : 0..1;

  -- Ghost age of a translation copy, as in the message model
  freshness : enum { unchanged, changed, covered };

  entry_state : enum { free, walking, waiting, filled };

  entry : record
    state    : entry_state;
    vpn      : vpn_id;
    primary  : entry_id;
    answered : boolean;
    retired  : boolean;
    poisoned : boolean;
    fresh    : freshness;
  end;

  way : record
    valid : boolean;
    vpn   : vpn_id;
    fresh : freshness;
  end;

  -- L3 holds the lookup with its registered array result, L4 the response
  stage : record
    valid : boolean;
    vpn   : vpn_id;
    hit   : boolean;
    way   : way_id;
    fresh : freshness;
    old   : boolean;
  end;

  install_phase : enum { install_idle, install_read, install_write,
                         install_done1, install_done2 };
  probe_phase   : enum { probe_idle, probe_read, probe_write, probe_drain };
  meta_phase    : enum { meta_idle, meta_write };

  -- Bank slot of one cycle
  slot_user : enum { slot_idle, slot_lookup0, slot_lookup1, slot_install,
                     slot_probe };

var
  -- Tables
  entries : array [entry_id] of entry;
  walks   : array [entry_id] of boolean;
  walk_fresh : array [entry_id] of freshness;
  ways    : array [way_id] of way;
  plru    : way_id;

  -- Lookup pipeline
  l3 : stage;
  l4 : stage;

  -- Install engine
  install       : install_phase;
  install_entry : entry_id;
  install_way   : way_id;
  install_skip  : boolean;

  -- Metadata read-modify-write and replacement log
  meta          : meta_phase;
  meta_plru     : way_id;
  log_pending   : boolean;
  log_way       : way_id;
  meta_version  : boolean;
  meta_snapshot : boolean;

  -- Page invalidation and its probe
  inv_busy : boolean;
  inv_vpn  : vpn_id;
  probe    : probe_phase;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function buffer_hit(v : vpn_id) : boolean;
begin
  return exists e : entry_id do
    entries[e].state = filled & !entries[e].poisoned & entries[e].vpn = v
  end;
end;

function hit_entry(v : vpn_id) : entry_id;
begin
  for e : entry_id do
    if entries[e].state = filled & !entries[e].poisoned
       & entries[e].vpn = v then
      return e;
    end;
  end;
  error "no hit entry";
end;

function free_entries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_id do
    if entries[e].state = free then
      n := n + 1;
    end;
  end;
  return n;
end;

function install_ready(e : entry_id) : boolean;
begin
  return entries[e].state = filled & entries[e].retired
         & !entries[e].poisoned;
end;

function install_wanted() : boolean;
begin
  return install = install_idle & meta = meta_idle
         & exists e : entry_id do install_ready(e) end;
end;

procedure release(e : entry_id);
begin
  undefine entries[e];
  entries[e].state := free;
end;

procedure mark_changed(var fresh : freshness);
begin
  if fresh = unchanged then
    fresh := changed;
  end;
end;

procedure mark_covered(var fresh : freshness);
begin
  if fresh = changed then
    fresh := covered;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- Inputs of a cycle: who takes the bank slot, which walk answers, which page
-- is invalidated, which entry retires and whether the log commits. The
-- install's metadata update is the bank's one read-modify-write, so a log
-- commit never starts while an install is in flight or starting.
ruleset slot : slot_user; answer : 0..ENTRIES; invalidate : 0..2;
        retire : 0..ENTRIES; commit : boolean do
  rule "cycle"
    (slot != slot_install
     | install = install_read | install = install_write
     | install_wanted())
    & (slot != slot_probe | probe = probe_read | probe = probe_write)
    & (slot != slot_lookup0 & slot != slot_lookup1
       | free_entries() > (l3.valid ? 1 : 0))
    & (answer = 0 | walks[answer - 1])
    & (invalidate = 0 | !inv_busy)
    & (retire = 0
       | (entries[retire - 1].state = filled & entries[retire - 1].answered
          & !entries[retire - 1].retired))
    & (!commit
       | (log_pending & meta = meta_idle & install = install_idle
          & slot != slot_install))
  ==>
  var
    next_l3   : stage;
    next_l4   : stage;
    answered  : boolean;
    chosen    : entry_id;
    found     : boolean;
    allocated : boolean;
    v         : vpn_id;
  begin
    -- L4 drives the response
    if l4.valid then
      assert l4.fresh != covered "response after inv_done carries an invalidated translation";
    end;
    undefine next_l4;
    next_l4.valid := false;

    -- L3: buffer search, merge and allocation in one cycle
    allocated := false;
    if l3.valid then
      v := l3.vpn;
      if l3.hit then
        next_l4 := l3;
        if !log_pending then
          log_pending := true;
          log_way := l3.way;
        end;
      elsif buffer_hit(v) then
        next_l4.valid := true;
        next_l4.vpn   := v;
        next_l4.hit   := true;
        next_l4.fresh := entries[hit_entry(v)].fresh;
        next_l4.old   := false;
      else
        for w : way_id do
          if ways[w].valid & ways[w].vpn = v then
            assert ways[w].fresh != unchanged "miss on a translation resident in the array";
          end;
        end;
        found := false;
        for e : entry_id do
          if !found & entries[e].state = free then
            chosen := e;
            found := true;
          end;
        end;
        assert found "miss without a reserved entry";
        allocated := true;
        entries[chosen].vpn      := v;
        entries[chosen].answered := false;
        entries[chosen].retired  := false;
        entries[chosen].poisoned := false;
        found := false;
        for p : entry_id do
          if !found & p != chosen & entries[p].state = walking
             & !entries[p].poisoned & entries[p].vpn = v then
            found := true;
            -- The walker answer of this cycle reaches the new secondary.
            if answer = p + 1 then
              entries[chosen].state := filled;
              entries[chosen].fresh := walk_fresh[p];
            else
              entries[chosen].state   := waiting;
              entries[chosen].primary := p;
            end;
          end;
        end;
        if !found then
          assert !(exists p : entry_id do
                     p != chosen & entries[p].state = walking
                     & !entries[p].poisoned & entries[p].vpn = v
                   end) "second walk for one page";
          entries[chosen].state := walking;
          walks[chosen]      := true;
          walk_fresh[chosen] := unchanged;
        end;
      end;
    end;

    -- Fill answer in a free response slot
    if !next_l4.valid then
      answered := false;
      for e : entry_id do
        if !answered & entries[e].state = filled & !entries[e].answered then
          next_l4.valid := true;
          next_l4.vpn   := entries[e].vpn;
          next_l4.hit   := false;
          next_l4.fresh := entries[e].fresh;
          next_l4.old   := entries[e].poisoned;
          entries[e].answered := true;
          answered := true;
          if entries[e].poisoned then
            release(e);
          end;
        end;
      end;
    end;

    -- Walker answer to the primary and the secondaries it had at the start
    -- of the cycle
    if answer > 0 then
      for e : entry_id do
        if e = answer - 1
           | (entries[e].state = waiting & entries[e].primary = answer - 1
              & !(allocated & e = chosen)) then
          entries[e].state := filled;
          entries[e].fresh := walk_fresh[answer - 1];
          undefine entries[e].primary;
        end;
      end;
      walks[answer - 1] := false;
      undefine walk_fresh[answer - 1];
    end;

    -- L2: the macro read of the lookup that owns the slot
    undefine next_l3;
    next_l3.valid := false;
    if slot = slot_lookup0 | slot = slot_lookup1 then
      v := (slot = slot_lookup0) ? 0 : 1;
      next_l3.valid := true;
      next_l3.vpn   := v;
      next_l3.hit   := false;
      next_l3.old   := false;
      for w : way_id do
        if ways[w].valid & ways[w].vpn = v then
          next_l3.hit   := true;
          next_l3.way   := w;
          next_l3.fresh := ways[w].fresh;
        end;
      end;
    end;

    -- Install engine: read slot, write slot, done two cycles later
    switch install
    case install_done2:
      release(install_entry);
      install := install_idle;
      undefine install_entry;
      undefine install_way;
      undefine install_skip;
    case install_done1:
      install := install_done2;
    case install_write:
      if slot = slot_install then
        if entries[install_entry].poisoned then
          release(install_entry);
          install := install_idle;
          undefine install_entry;
          undefine install_way;
          undefine install_skip;
        else
          if !install_skip then
            ways[install_way].valid := true;
            ways[install_way].vpn   := entries[install_entry].vpn;
            ways[install_way].fresh := entries[install_entry].fresh;
          end;
          assert meta_snapshot = meta_version "metadata update lost";
          plru := (install_way = 0) ? 1 : 0;
          meta_version := !meta_version;
          install := install_done1;
        end;
      end;
    case install_read:
      if slot = slot_install then
        install_skip := exists w : way_id do
          ways[w].valid & ways[w].vpn = entries[install_entry].vpn
          & ways[w].fresh = entries[install_entry].fresh
        end;
        install_way := plru;
        for w : way_id do
          if !ways[WAYS - 1 - w].valid then
            install_way := WAYS - 1 - w;
          end;
        end;
        meta_snapshot := meta_version;
        install := install_write;
      end;
    else
      if slot = slot_install then
        found := false;
        for e : entry_id do
          if !found & install_ready(e) then
            install_entry := e;
            found := true;
          end;
        end;
        install := install_read;
      end;
    end;

    -- Replacement log commit, one read-modify-write of the metadata word
    switch meta
    case meta_write:
      assert meta_snapshot = meta_version "metadata update lost";
      plru := meta_plru;
      meta_version := !meta_version;
      log_pending := false;
      undefine log_way;
      undefine meta_plru;
      meta := meta_idle;
    else
      if commit then
        meta_plru := (log_way = 0) ? 1 : 0;
        meta_snapshot := meta_version;
        meta := meta_write;
      end;
    end;

    -- Probe: read the set, clear the page, drain the pipeline, inv_done
    switch probe
    case probe_drain:
      if !(next_l4.valid & next_l4.old)
         & !(exists e : entry_id do
               entries[e].state != free & entries[e].poisoned
               & !entries[e].answered
             end) then
        for w : way_id do
          if ways[w].valid then
            mark_covered(ways[w].fresh);
          end;
        end;
        for e : entry_id do
          if entries[e].state = filled then
            mark_covered(entries[e].fresh);
          end;
          if walks[e] then
            mark_covered(walk_fresh[e]);
          end;
        end;
        if next_l3.valid & next_l3.hit then
          mark_covered(next_l3.fresh);
        end;
        if next_l4.valid then
          mark_covered(next_l4.fresh);
        end;
        probe := probe_idle;
        inv_busy := false;
        undefine inv_vpn;
      end;
    case probe_write:
      if slot = slot_probe then
        for w : way_id do
          if ways[w].valid & ways[w].vpn = inv_vpn then
            undefine ways[w];
            ways[w].valid := false;
          end;
        end;
        -- Responses already past the array read may carry the old page.
        if next_l4.valid then
          next_l4.old := true;
        end;
        probe := probe_drain;
      end;
    case probe_read:
      if slot = slot_probe then
        probe := probe_write;
      end;
    end;

    -- Invalidation accepted: poison at once, probe later
    if invalidate > 0 then
      inv_busy := true;
      inv_vpn  := invalidate - 1;
      probe    := probe_read;
      for w : way_id do
        if ways[w].valid & ways[w].vpn = inv_vpn then
          mark_changed(ways[w].fresh);
        end;
      end;
      for e : entry_id do
        if entries[e].state != free & entries[e].vpn = inv_vpn then
          entries[e].poisoned := true;
          if entries[e].state = filled then
            mark_changed(entries[e].fresh);
          end;
          if walks[e] then
            mark_changed(walk_fresh[e]);
          end;
          if entries[e].state = filled & entries[e].answered
             & !(install != install_idle & install_entry = e) then
            release(e);
          end;
        end;
      end;
      if next_l3.valid & next_l3.hit & next_l3.vpn = inv_vpn then
        mark_changed(next_l3.fresh);
      end;
      if next_l4.valid & next_l4.vpn = inv_vpn then
        mark_changed(next_l4.fresh);
      end;
    end;

    -- Retire makes a filled entry installable
    if retire > 0 then
      if entries[retire - 1].state = filled then
        entries[retire - 1].retired := true;
      end;
    end;

    l3 := next_l3;
    l4 := next_l4;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for e : entry_id do
    undefine entries[e];
    entries[e].state := free;
    walks[e] := false;
    undefine walk_fresh[e];
  end;
  for w : way_id do
    undefine ways[w];
    ways[w].valid := false;
  end;
  plru := 0;
  undefine l3;
  l3.valid := false;
  undefine l4;
  l4.valid := false;
  install := install_idle;
  undefine install_entry;
  undefine install_way;
  undefine install_skip;
  meta := meta_idle;
  undefine meta_plru;
  log_pending := false;
  undefine log_way;
  meta_version := false;
  meta_snapshot := false;
  inv_busy := false;
  undefine inv_vpn;
  probe := probe_idle;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no invalidated translation stays in the array after inv_done"
  forall w : way_id do
    ways[w].valid -> ways[w].fresh != covered
  end;

invariant "a secondary waits on a walking primary"
  forall e : entry_id do
    entries[e].state = waiting -> entries[entries[e].primary].state = walking
  end;

invariant "a walk answers its own walking entry"
  forall e : entry_id do
    walks[e] -> entries[e].state = walking
  end;

invariant "one copy of a page in the set"
  !(ways[0].valid & ways[1].valid & ways[0].vpn = ways[1].vpn
    & ways[0].fresh = ways[1].fresh);

liveness "the fill buffer drains and inv_done is reached"
  !inv_busy & forall e : entry_id do entries[e].state = free end;
