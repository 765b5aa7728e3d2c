-- ============================================================================
-- l2tlb_message.m
-- Speculative fill protocol, message model
-- ============================================================================

const
  ENTRIES : 2;
  TAGS    : 2;
  WINDOW  : 2;
  EPOCHS  : 2;
  EVENTS  : 1;

type
  entry_id  : scalarset(ENTRIES);
  domain_id : scalarset(2);
  asid_id   : scalarset(1);
  vpn_id    : scalarset(2);
  tag_id    : 0..TAGS-1;
  count     : 0..WINDOW;
  epoch_id  : 0..EPOCHS-1;

  -- Ghost age of a translation copy: an accepted invalidation that covers it
  -- makes it changed, and its inv_done makes it covered.
  freshness : enum { unchanged, changed, covered };

  translation : record
    large     : boolean;
    freshness : freshness;
  end;

  walk : record
    busy      : boolean;
    freshness : freshness;
  end;

  lookup_status : enum { absent, offered, accepted, pending, answered };

  lookup : record
    status : lookup_status;
    domain : domain_id;
    asid   : asid_id;
    vpn    : vpn_id;
    stale  : boolean;
    owner  : entry_id;
  end;

  entry_state : enum { free, walking, waiting, filled, faulted };

  entry : record
    state     : entry_state;
    domain    : domain_id;
    asid      : asid_id;
    vpn       : vpn_id;
    epoch     : epoch_id;
    tag       : tag_id;
    primary   : entry_id;
    retired   : boolean;
    squashed  : boolean;
    answered  : boolean;
    poisoned  : boolean;
    data      : translation;
  end;

  way : record
    valid   : boolean;
    asid    : asid_id;
    vpn     : vpn_id;
    epoch   : epoch_id;
    data    : translation;
  end;

  invalidation_kind : enum { kind_page, kind_domain, kind_all };

var
  -- Core side
  last_retired : tag_id;
  inflight     : count;
  lookups      : array [tag_id] of lookup;

  -- Fill buffer and walker
  entries  : array [entry_id] of entry;
  reserved : 0..ENTRIES;
  walks    : array [entry_id] of walk;

  -- Array, one set with one way per domain
  ways       : array [domain_id] of way;
  large_flag : array [domain_id] of boolean;

  -- Rekey
  epoch    : array [domain_id] of epoch_id;
  sweeping : array [domain_id] of boolean;

  -- Rekeys and invalidations left to the environment
  events_left : 0..EVENTS;

  -- Invalidation
  inv_busy    : boolean;
  inv_cleared : boolean;
  inv_type    : invalidation_kind;
  inv_domain  : domain_id;
  inv_asid    : asid_id;
  inv_vpn     : vpn_id;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function age(tag : tag_id) : tag_id;
begin
  return (tag + TAGS - 1 - last_retired) % TAGS;
end;

function unreserved_free() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_id do
    if entries[e].state = free then
      n := n + 1;
    end;
  end;
  return n - reserved;
end;

function accepted_lookups() : 0..TAGS;
var n : 0..TAGS;
begin
  n := 0;
  for t : tag_id do
    if lookups[t].status = accepted then
      n := n + 1;
    end;
  end;
  return n;
end;

function covers(domain : domain_id; asid : asid_id; vpn : vpn_id;
                large : boolean) : boolean;
begin
  switch inv_type
  case kind_all:
    return true;
  case kind_domain:
    return domain = inv_domain;
  else
    return domain = inv_domain & asid = inv_asid
           & (vpn = inv_vpn | large);
  end;
end;

function poisons(e : entry_id) : boolean;
begin
  return inv_type = kind_all | entries[e].domain = inv_domain;
end;

function buffer_hits(e : entry_id; t : tag_id) : boolean;
begin
  return entries[e].state = filled & !entries[e].squashed
         & !entries[e].poisoned
         & entries[e].domain = lookups[t].domain
         & entries[e].asid = lookups[t].asid
         & (entries[e].vpn = lookups[t].vpn | entries[e].data.large);
end;

function array_hits(t : tag_id) : boolean;
begin
  alias l : lookups[t]; w : ways[lookups[t].domain] do
    return !l.stale & !sweeping[l.domain] & w.valid & w.vpn = l.vpn
           & w.asid = l.asid & w.epoch = epoch[l.domain];
  end;
end;

function mergeable(p : entry_id; t : tag_id) : boolean;
begin
  return entries[p].state = walking & !entries[p].poisoned
         & entries[p].domain = lookups[t].domain
         & entries[p].asid = lookups[t].asid
         & entries[p].vpn = lookups[t].vpn;
end;

function installable(e : entry_id) : boolean;
begin
  return entries[e].state = filled & !entries[e].squashed
         & !entries[e].poisoned
         & entries[e].epoch = epoch[entries[e].domain];
end;

function evictable(e : entry_id) : boolean;
begin
  return entries[e].state = filled & entries[e].answered;
end;

-- Retired entries count as older than any entry still in flight, and
-- carry no tag any more.
function older(a : entry_id; b : entry_id) : boolean;
begin
  if entries[a].retired | entries[b].retired then
    return entries[a].retired & !entries[b].retired;
  end;
  return age(entries[a].tag) < age(entries[b].tag);
end;

procedure release(e : entry_id);
begin
  if !isundefined(entries[e].tag) then
    if lookups[entries[e].tag].status != absent
       & !isundefined(lookups[entries[e].tag].owner) then
      if lookups[entries[e].tag].owner = e then
        undefine lookups[entries[e].tag].owner;
      end;
    end;
  end;
  undefine entries[e];
  entries[e].state := free;
end;

-- An entry that has nothing left to do is freed at once: a squashed fill,
-- and an answered fill that faulted or cannot install.
procedure settle();
begin
  for e : entry_id do
    alias n : entries[e] do
      if n.state = filled | n.state = faulted then
        if n.squashed
           | (n.answered & (n.state = faulted | n.poisoned
                            | n.epoch != epoch[n.domain])) then
          release(e);
        end;
      end;
    end;
  end;
end;

procedure allocate(t : tag_id; var chosen : entry_id);
var found : boolean;
begin
  found := false;
  for e : entry_id do
    if !found & entries[e].state = free then
      chosen := e;
      found := true;
    end;
  end;
  assert found "miss without a reserved entry";
  alias n : entries[chosen]; l : lookups[t] do
    n.domain    := l.domain;
    n.asid      := l.asid;
    n.vpn       := l.vpn;
    n.tag       := t;
    n.epoch     := l.stale ? (epoch[l.domain] + EPOCHS - 1) % EPOCHS
                           : epoch[l.domain];
    n.retired   := false;
    n.squashed  := false;
    n.answered  := false;
    n.poisoned  := l.stale;
    l.owner     := chosen;
    l.status    := pending;
  end;
  reserved := reserved - 1;
end;

procedure respond(t : tag_id; domain : domain_id; asid : asid_id;
                  vpn : vpn_id; data : translation);
begin
  alias l : lookups[t] do
    assert l.status = accepted | l.status = pending "response not expected";
    assert domain = l.domain "response from another domain";
    assert asid = l.asid "response from another ASID";
    assert vpn = l.vpn | data.large "response for another page";
    assert data.freshness != covered "response after inv_done carries an invalidated translation";
    l.status := answered;
  end;
end;

-- ----------------------------------------------------------------------------
-- Lookups
-- ----------------------------------------------------------------------------

-- A lookup is offered as its instruction enters the window and transfers at
-- once when credit allows, else it waits with valid high.
ruleset d : domain_id; a : asid_id; v : vpn_id do
  rule "lookup offered"
    inflight < WINDOW
  ==>
  var t : tag_id;
  begin
    t := (last_retired + inflight + 1) % TAGS;
    lookups[t].domain := d;
    lookups[t].asid   := a;
    lookups[t].vpn    := v;
    if unreserved_free() > 0 then
      lookups[t].status := accepted;
      lookups[t].stale  := false;
      reserved := reserved + 1;
    else
      lookups[t].status := offered;
    end;
    inflight := inflight + 1;
  end;
end;

ruleset t : tag_id do
  rule "lookup accepted"
    lookups[t].status = offered & unreserved_free() > 0
  ==>
  begin
    lookups[t].status := accepted;
    lookups[t].stale  := false;
    reserved := reserved + 1;
  end;

  rule "array hit"
    lookups[t].status = accepted & array_hits(t)
  ==>
  begin
    alias w : ways[lookups[t].domain] do
      respond(t, lookups[t].domain, w.asid, w.vpn, w.data);
    end;
    undefine lookups[t].stale;
    reserved := reserved - 1;
  end;

end;

ruleset t : tag_id do
  rule "walk issued"
    lookups[t].status = accepted & !array_hits(t)
    & !(exists e : entry_id do buffer_hits(e, t) | mergeable(e, t) end)
  ==>
  var chosen : entry_id;
  begin
    allocate(t, chosen);
    entries[chosen].state := walking;
    walks[chosen].busy      := true;
    walks[chosen].freshness := unchanged;
    undefine lookups[t].stale;
  end;
end;

ruleset t : tag_id; e : entry_id do
  rule "buffer hit"
    lookups[t].status = accepted & buffer_hits(e, t)
  ==>
  begin
    assert entries[e].epoch = epoch[entries[e].domain] "buffer hit on a stale-epoch entry";
    respond(t, entries[e].domain, entries[e].asid, entries[e].vpn,
            entries[e].data);
    undefine lookups[t].stale;
    reserved := reserved - 1;
  end;

  rule "merge"
    lookups[t].status = accepted & !array_hits(t)
    & !(exists h : entry_id do buffer_hits(h, t) end)
    & mergeable(e, t)
  ==>
  var chosen : entry_id;
  begin
    allocate(t, chosen);
    entries[chosen].state   := waiting;
    entries[chosen].primary := e;
    undefine lookups[t].stale;
  end;
end;

-- ----------------------------------------------------------------------------
-- Credit release
-- ----------------------------------------------------------------------------

ruleset e : entry_id do
  rule "entry given up for credit"
    (exists t : tag_id do lookups[t].status = offered end)
    & unreserved_free() = 0 & evictable(e)
    & !(exists o : entry_id do o != e & evictable(o) & older(o, e) end)
  ==>
  begin
    release(e);
  end;
end;

-- ----------------------------------------------------------------------------
-- Walker
-- ----------------------------------------------------------------------------

ruleset e : entry_id; fault : boolean; large : boolean do
  rule "walk answered"
    walks[e].busy & !(fault & large)
  ==>
  begin
    assert entries[e].state = walking "walk answer not expected";
    for s : entry_id do
      if s = e
         | (entries[s].state = waiting & entries[s].primary = e) then
        entries[s].state := fault ? faulted : filled;
        entries[s].data.large     := large;
        entries[s].data.freshness := walks[e].freshness;
        undefine entries[s].primary;
      end;
    end;
    undefine walks[e];
    walks[e].busy := false;
    settle();
  end;
end;

ruleset e : entry_id do

  rule "fill answered"
    (entries[e].state = filled | entries[e].state = faulted)
    & !entries[e].answered & !entries[e].squashed
  ==>
  begin
    alias n : entries[e]; l : lookups[entries[e].tag] do
      assert l.status = pending & l.owner = e "fill answer for a lookup the entry does not own";
      assert l.domain = n.domain & l.asid = n.asid & l.vpn = n.vpn "entry answers another request";
      assert n.data.freshness != covered "fill answer after inv_done carries an invalidated translation";
      l.status := answered;
      n.answered := true;
    end;
    settle();
  end;

-- ----------------------------------------------------------------------------
-- Install
-- ----------------------------------------------------------------------------

  rule "install"
    installable(e) & entries[e].retired & !sweeping[entries[e].domain]
  ==>
  begin
    alias n : entries[e]; w : ways[entries[e].domain] do
      assert n.answered "install before the entry answered";
      assert n.data.freshness != covered "install after inv_done of an invalidated translation";
      if !(w.valid & w.asid = n.asid & w.vpn = n.vpn & w.epoch = n.epoch
           & w.data = n.data) then
        w.valid   := true;
        w.asid    := n.asid;
        w.vpn     := n.vpn;
        w.epoch   := n.epoch;
        w.data    := n.data;
        if n.data.large then
          large_flag[n.domain] := true;
        end;
      end;
    end;
    release(e);
  end;
end;

-- ----------------------------------------------------------------------------
-- Retire and squash
-- ----------------------------------------------------------------------------

ruleset k : 1..WINDOW do
  rule "retire"
    k <= inflight
    & forall i : 0..WINDOW-1 do
        i >= k | lookups[(last_retired + 1 + i) % TAGS].status = answered
      end
  ==>
  var t : tag_id;
  begin
    for e : entry_id do
      if entries[e].state != free & !entries[e].retired then
        if age(entries[e].tag) < k then
          entries[e].retired := true;
          undefine entries[e].tag;
        end;
      end;
    end;
    for i : 0..WINDOW-1 do
      if i < k then
        t := (last_retired + 1 + i) % TAGS;
        undefine lookups[t];
        lookups[t].status := absent;
      end;
    end;
    last_retired := (last_retired + k) % TAGS;
    inflight := inflight - k;
  end;
end;

ruleset k : 0..WINDOW-1 do
  rule "squash"
    k < inflight
  ==>
  var t : tag_id;
  begin
    for e : entry_id do
      if entries[e].state != free & !entries[e].retired then
        if age(entries[e].tag) >= k then
          entries[e].squashed := true;
        end;
      end;
    end;
    for i : 0..WINDOW-1 do
      if i >= k & i < inflight then
        t := (last_retired + 1 + i) % TAGS;
        if lookups[t].status = accepted then
          reserved := reserved - 1;
        end;
        undefine lookups[t];
        lookups[t].status := absent;
      end;
    end;
    inflight := k;
    settle();
  end;
end;

-- ----------------------------------------------------------------------------
-- Rekey and sweep
-- ----------------------------------------------------------------------------

ruleset d : domain_id do
  rule "rekey"
    events_left > 0 & !sweeping[d]
    & !(exists t : tag_id do
          lookups[t].status = accepted & lookups[t].domain = d
          & lookups[t].stale
        end)
  ==>
  begin
    events_left := events_left - 1;
    epoch[d] := (epoch[d] + 1) % EPOCHS;
    for e : entry_id do
      if entries[e].state != free & entries[e].domain = d then
        entries[e].poisoned := true;
      end;
    end;
    for t : tag_id do
      if lookups[t].status = accepted & lookups[t].domain = d then
        lookups[t].stale := true;
      end;
    end;
    sweeping[d] := true;
    settle();
  end;

  rule "sweep"
    sweeping[d]
  ==>
  begin
    if ways[d].valid & ways[d].epoch != epoch[d] then
      undefine ways[d];
      ways[d].valid := false;
    end;
    sweeping[d] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Invalidation
-- ----------------------------------------------------------------------------

procedure accept_invalidation();
begin
  for d : domain_id do
    alias w : ways[d] do
      if w.valid then
        if covers(d, w.asid, w.vpn, w.data.large)
           & w.data.freshness = unchanged then
          w.data.freshness := changed;
        end;
      end;
    end;
  end;

  for e : entry_id do
    alias n : entries[e] do
      if n.state = filled then
        if covers(n.domain, n.asid, n.vpn, n.data.large)
           & n.data.freshness = unchanged then
          n.data.freshness := changed;
        end;
      end;
      -- A walk in flight counts as covered whenever its request could be,
      -- because the page size of its answer is not known yet.
      if walks[e].busy then
        if covers(n.domain, n.asid, n.vpn, true)
           & walks[e].freshness = unchanged then
          walks[e].freshness := changed;
        end;
      end;
      if n.state != free then
        if poisons(e) then
          n.poisoned := true;
        end;
      end;
    end;
  end;

  events_left := events_left - 1;
  inv_busy    := true;
  inv_cleared := false;
  settle();
end;

ruleset d : domain_id; a : asid_id; v : vpn_id do
  rule "page invalidation accepted"
    !inv_busy & events_left > 0
  ==>
  begin
    inv_type := kind_page; inv_domain := d; inv_asid := a; inv_vpn := v;
    accept_invalidation();
  end;
end;

ruleset d : domain_id do
  rule "domain invalidation accepted"
    !inv_busy & events_left > 0
  ==>
  begin
    inv_type := kind_domain; inv_domain := d;
    accept_invalidation();
  end;
end;

rule "all invalidation accepted"
  !inv_busy & events_left > 0
==>
begin
  inv_type := kind_all;
  accept_invalidation();
end;

rule "invalidation clears the array"
  inv_busy & !inv_cleared
==>
begin
  for d : domain_id do
    alias w : ways[d] do
      if w.valid then
        if (inv_type = kind_all)
           | (inv_type = kind_domain & d = inv_domain)
           | (inv_type = kind_page & d = inv_domain & w.asid = inv_asid
              & (w.vpn = inv_vpn | (large_flag[d] & w.data.large))) then
          undefine w;
          w.valid := false;
        end;
      end;
    end;
    if inv_type = kind_all | (inv_type = kind_domain & d = inv_domain) then
      large_flag[d] := false;
    end;
  end;
  inv_cleared := true;
end;

rule "inv_done"
  inv_busy & inv_cleared
  & !(exists e : entry_id do
        entries[e].state != free & entries[e].poisoned
        & !entries[e].answered & !entries[e].squashed
      end)
==>
begin
  for d : domain_id do
    if ways[d].valid then
      if ways[d].data.freshness = changed then
        ways[d].data.freshness := covered;
      end;
    end;
  end;
  for e : entry_id do
    if entries[e].state = filled then
      if entries[e].data.freshness = changed then
        entries[e].data.freshness := covered;
      end;
    end;
    if walks[e].busy then
      if walks[e].freshness = changed then
        walks[e].freshness := covered;
      end;
    end;
  end;
  inv_busy := false;
  undefine inv_cleared;
  undefine inv_type;
  undefine inv_domain;
  undefine inv_asid;
  undefine inv_vpn;
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  last_retired := TAGS - 1;
  inflight     := 0;
  for t : tag_id do
    undefine lookups[t];
    lookups[t].status := absent;
  end;
  for e : entry_id do
    undefine entries[e];
    entries[e].state := free;
    undefine walks[e];
    walks[e].busy := false;
  end;
  reserved := 0;
  for d : domain_id do
    undefine ways[d];
    ways[d].valid  := false;
    large_flag[d]  := false;
    epoch[d]       := 0;
    sweeping[d]    := false;
  end;
  inv_busy := false;
  events_left := EVENTS;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no invalidated translation stays in the array after inv_done"
  forall d : domain_id do
    ways[d].valid -> ways[d].data.freshness != covered
  end;

invariant "credit never exceeds the free entries"
  reserved = accepted_lookups() & reserved <= unreserved_free() + reserved;

invariant "secondary waits on a walking primary"
  forall e : entry_id do
    entries[e].state = waiting ->
      entries[entries[e].primary].state = walking
  end;

invariant "walk id answers its own walking entry"
  forall e : entry_id do
    walks[e].busy -> entries[e].state = walking
  end;

invariant "a pending lookup has exactly one entry"
  forall t : tag_id do
    lookups[t].status = pending ->
      (!isundefined(lookups[t].owner)
       & entries[lookups[t].owner].state != free
       & entries[lookups[t].owner].tag = t
       & !entries[lookups[t].owner].squashed)
  end;

invariant "an entry in flight owns its own lookup"
  forall e : entry_id do
    (entries[e].state != free & !entries[e].retired & !entries[e].squashed) ->
      ((lookups[entries[e].tag].status = pending
        | lookups[entries[e].tag].status = answered)
       & !isundefined(lookups[entries[e].tag].owner)
       & lookups[entries[e].tag].owner = e)
  end;

invariant "no stale-epoch way survives its sweep"
  forall d : domain_id do
    (ways[d].valid & !sweeping[d]) -> ways[d].epoch = epoch[d]
  end;

invariant "an unpoisoned entry holds the current epoch"
  forall e : entry_id do
    (entries[e].state != free & !entries[e].poisoned) ->
      entries[e].epoch = epoch[entries[e].domain]
  end;

liveness "every accepted lookup is answered or squashed"
  forall t : tag_id do
    lookups[t].status != accepted & lookups[t].status != pending
  end;
