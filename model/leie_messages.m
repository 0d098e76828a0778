-- ============================================================================
-- leie_messages.m - coherence messages between clusters and memory
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule selection
-- ----------------------------------------------------------------------------

const
  CLUSTERS        : 3;
  LINES           : 3;
  MISS_ENTRIES    : 3;
  UPGRADE_CREDITS : 2;
  PORT_SLOTS      : 2;
  VALUES          : 2;
  VC_DEPTH        : 2;
  MEMORY_VC       : 1;
  MEMORY          : CLUSTERS;

  -- 1 is one home with two replica clusters, 2 is two homes that read
  -- each other's line
  CONFIGURATION   : 1;

  -- 0 runs the proposed rule, 1 the rule as written: every lookup, fills
  -- and Inv included, is issued only with a free entry reserved
  FILL_RESERVES   : 0;
  INV_RESERVES    : 0;

  -- 0 is the design; 1 to 6 each break one rule, to show that a check fails
  MUTANT          : 0;

type
  cluster_t  : 0..CLUSTERS-1;
  node_t     : 0..CLUSTERS;
  line_t     : 0..LINES-1;
  set_t      : 0..1;
  entry_t    : 0..MISS_ENTRIES-1;
  slot_t     : 0..PORT_SLOTS-1;
  value_t    : 0..VALUES-1;
  vc_t       : 0..2;
  depth_t    : 0..VC_DEPTH-1;
  count_t    : 0..15;
  key_t      : 0..65535;
  vector_t   : array [cluster_t] of boolean;

  message_kind_t : enum { GetS, WriteReq, Inv, InvAck, Data, WriteAck,
                          MemRead, MemData, MemWrite, MemWriteAck };

  message_t : record
    kind        : message_kind_t;
    source      : node_t;
    destination : node_t;
    line        : line_t;
    id          : entry_t;
    value       : value_t;
  end;

  way_t : record
    valid     : boolean;
    line      : line_t;
    read_only : boolean;
    dirty     : boolean;
    sharers   : vector_t;
    value     : value_t;
  end;

  entry_kind_t : enum { Idle, Held, ReplicaRead, ReplicaWrite, HomeMiss,
                        Upgrade, Eviction, Writeback };
  origin_t     : enum { Local, Remote };

  entry_rec : record
    kind           : entry_kind_t;
    line           : line_t;
    origin         : origin_t;
    write          : boolean;
    value          : value_t;
    slot           : slot_t;
    requester      : cluster_t;
    requester_id   : entry_t;
    waits_on       : entry_t;
    marked         : boolean;
    landed         : boolean;
    data           : value_t;
    to_send        : vector_t;
    awaiting       : vector_t;
    writeback_open : boolean;
  end;

  -- Open requests fill the slots from 0 in the order of arrival. The
  -- closed bit is checker state only.
  request_rec : record
    active : boolean;
    write  : boolean;
    line   : line_t;
    value  : value_t;
    closed : boolean;
  end;

var
  cache     : array [cluster_t] of array [set_t] of way_t;
  entry     : array [cluster_t] of array [entry_t] of entry_rec;
  port      : array [cluster_t] of array [slot_t] of request_rec;
  network   : array [vc_t] of array [depth_t] of message_t;
  memory    : array [line_t] of value_t;
  latest    : array [line_t] of value_t;
  accepting : boolean;

-- ----------------------------------------------------------------------------
-- Address map
-- ----------------------------------------------------------------------------

-- In the first configuration cluster 0 is home for lines 0 and 1, which
-- share set 0, and clusters 1 and 2 hold replicas. In the second, cluster 0
-- is home for line 0 and cluster 1 for line 2, in set 1, each reads the
-- other's line and cluster 2 reads both. Line 1 is then idle. Every set
-- has one way.
function home_of(l: line_t): cluster_t;
begin
  if l = 2 then
    return 1;
  end;
  return 0;
end;

function set_of(l: line_t): set_t;
begin
  if l = 2 then
    return 1;
  end;
  return 0;
end;

function may_request(c: cluster_t; l: line_t; write: boolean): boolean;
begin
  if CONFIGURATION = 1 then
    switch c
    case 0:
      return l = 0 | (l = 1 & !write);
    case 1:
      return l != 2 & !write;
    case 2:
      return l = 0;
    end;
  end;
  switch c
  case 0:
    return l = 0 | (l = 2 & !write);
  case 1:
    return l = 2 | (l = 0 & !write);
  end;
  return l != 1 & !write;
end;

-- Miss entries in use per cluster. Replica misses and forwarded writes may
-- hold all but one of them.
function miss_entries(): count_t;
begin
  if CONFIGURATION = 1 then
    return 3;
  end;
  return 2;
end;

function replica_limit(): count_t;
begin
  if MUTANT = 1 then
    return miss_entries();
  end;
  return miss_entries() - 1;
end;

-- requests that a cluster port, and all ports together, may hold open
function slots_of(c: cluster_t): count_t;
begin
  if (c = 0 & CONFIGURATION = 1) | (c = 2 & CONFIGURATION = 2) then
    return 1;
  end;
  return 2;
end;

function request_limit(): count_t;
begin
  if CONFIGURATION = 1 then
    return 3;
  end;
  return 4;
end;

-- ----------------------------------------------------------------------------
-- Queries
-- ----------------------------------------------------------------------------

function present(c: cluster_t; l: line_t): boolean;
begin
  return cache[c][set_of(l)].valid & cache[c][set_of(l)].line = l;
end;

function free_entries(c: cluster_t): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if e < miss_entries() & entry[c][e].kind = Idle then
      n := n + 1;
    end;
  end;
  return n;
end;

function replica_entries(c: cluster_t): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if entry[c][e].kind != Idle & home_of(entry[c][e].line) != c then
      n := n + 1;
    end;
  end;
  return n;
end;

function upgrade_entries(c: cluster_t): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if entry[c][e].kind = Upgrade | entry[c][e].kind = Eviction then
      n := n + 1;
    end;
  end;
  return n;
end;

function is_open(c: cluster_t; e: entry_t; l: line_t): boolean;
begin
  if MUTANT = 6 & entry[c][e].kind = Writeback then
    return false;
  end;
  return entry[c][e].kind != Idle & entry[c][e].line = l;
end;

function is_active(c: cluster_t; e: entry_t; l: line_t): boolean;
begin
  return is_open(c, e, l) & entry[c][e].kind != Held;
end;

function line_open(c: cluster_t; l: line_t): boolean;
begin
  return exists e: entry_t do is_open(c, e, l) endexists;
end;

function line_active(c: cluster_t; l: line_t): boolean;
begin
  return exists e: entry_t do is_active(c, e, l) endexists;
end;

function upgrade_open(c: cluster_t; l: line_t): boolean;
begin
  return exists e: entry_t do
    entry[c][e].kind = Upgrade & entry[c][e].line = l
  endexists;
end;

function waited_on(c: cluster_t; e: entry_t): boolean;
begin
  return exists f: entry_t do
    entry[c][f].kind = Held & !isundefined(entry[c][f].waits_on)
    & entry[c][f].waits_on = e
  endexists;
end;

-- The youngest entry of a line is the held entry that nothing waits on or,
-- when no request is held, the one active entry.
function tail_of(c: cluster_t; l: line_t): entry_t;
begin
  for e: entry_t do
    if entry[c][e].kind = Held & entry[c][e].line = l & !waited_on(c, e) then
      return e;
    end;
  end;
  for e: entry_t do
    if is_active(c, e, l) then
      return e;
    end;
  end;
  error "no open entry for the line";
end;

function active_of(c: cluster_t; l: line_t): entry_t;
begin
  for e: entry_t do
    if is_active(c, e, l) then
      return e;
    end;
  end;
  error "no active entry for the line";
end;

function no_sharers(w: way_t): boolean;
begin
  return forall t: cluster_t do !w.sharers[t] endforall;
end;

-- ----------------------------------------------------------------------------
-- Network
-- ----------------------------------------------------------------------------

function vc_of(k: message_kind_t): vc_t;
begin
  switch k
  case GetS, WriteReq:
    return 0;
  case Inv:
    return 1;
  case MemRead, MemWrite:
    return MEMORY_VC;
  else
    return 2;
  end;
end;

function space(v: vc_t): boolean;
begin
  return isundefined(network[v][VC_DEPTH-1].kind);
end;

function message_key(m: message_t): key_t;
var k: key_t;
begin
  k := 0;
  switch m.kind
  case GetS:        k := 1;
  case WriteReq:    k := 2;
  case Inv:         k := 3;
  case InvAck:      k := 4;
  case Data:        k := 5;
  case WriteAck:    k := 6;
  case MemRead:     k := 7;
  case MemData:     k := 8;
  case MemWrite:    k := 9;
  case MemWriteAck: k := 10;
  end;
  k := k * (CLUSTERS + 1) + m.source;
  k := k * (CLUSTERS + 1) + m.destination;
  k := k * (LINES + 1);
  if !isundefined(m.line) then
    k := k + m.line + 1;
  end;
  k := k * (MISS_ENTRIES + 1);
  if !isundefined(m.id) then
    k := k + m.id + 1;
  end;
  k := k * (VALUES + 1);
  if !isundefined(m.value) then
    k := k + m.value + 1;
  end;
  return k;
end;

-- Channel contents are kept sorted, so that the order of arrival does not
-- make distinct states. Delivery may pick any message.
procedure post(m: message_t);
var v: vc_t; i: count_t; placed: boolean;
begin
  v := vc_of(m.kind);
  assert space(v) "message sent without channel space";
  i := VC_DEPTH - 1;
  placed := false;
  while i > 0 & !placed do
    if isundefined(network[v][i-1].kind) then
      i := i - 1;
    elsif message_key(network[v][i-1]) > message_key(m) then
      network[v][i] := network[v][i-1];
      i := i - 1;
    else
      placed := true;
    end;
  end;
  network[v][i] := m;
end;

procedure send(k: message_kind_t; s: node_t; d: node_t; l: line_t; id: entry_t);
var m: message_t;
begin
  undefine m;
  m.kind := k;
  m.source := s;
  m.destination := d;
  m.line := l;
  m.id := id;
  post(m);
end;

procedure send_value(k: message_kind_t; s: node_t; d: node_t; l: line_t;
                     id: entry_t; x: value_t);
var m: message_t;
begin
  undefine m;
  m.kind := k;
  m.source := s;
  m.destination := d;
  m.line := l;
  m.id := id;
  m.value := x;
  post(m);
end;

procedure send_ack(k: message_kind_t; s: node_t; d: node_t; id: entry_t);
var m: message_t;
begin
  undefine m;
  m.kind := k;
  m.source := s;
  m.destination := d;
  m.id := id;
  post(m);
end;

procedure take(v: vc_t; i: depth_t);
begin
  for j: depth_t do
    if j >= i & j < VC_DEPTH - 1 then
      network[v][j] := network[v][j+1];
    end;
  end;
  undefine network[v][VC_DEPTH-1];
end;

-- ----------------------------------------------------------------------------
-- Checker: order and data values at the cluster ports
-- ----------------------------------------------------------------------------

procedure finish_slot(c: cluster_t; k: slot_t);
begin
  for j: slot_t do
    if j < k & port[c][j].line = port[c][k].line then
      error "request answered ahead of an older request to the same line";
    end;
  end;

  -- compact the slots
  for j: slot_t do
    if j >= k & j < PORT_SLOTS - 1 then
      port[c][j] := port[c][j+1];
    end;
  end;
  undefine port[c][PORT_SLOTS-1];
  port[c][PORT_SLOTS-1].active := false;
  for e: entry_t do
    if !isundefined(entry[c][e].slot) then
      if entry[c][e].origin = Local & entry[c][e].slot > k then
        entry[c][e].slot := entry[c][e].slot - 1;
      end;
    end;
  end;
end;

-- A read takes its value at one point: a tag hit, the home serving GetS or
-- a fill. The value must be that of the last performed write, and every
-- older write of the same requester to the line must be performed by then.
procedure bind_read(c: cluster_t; k: slot_t; x: value_t);
begin
  alias q: port[c][k] do
    assert q.active & !q.write "read value for a slot without a read";
    for j: slot_t do
      if j < k & port[c][j].write & port[c][j].line = q.line
         & !port[c][j].closed then
        error "read took its value before an older write of its requester";
      end;
    end;
    if x != latest[q.line] then
      error "read returned a value other than the last performed write";
    end;
  end;
end;

procedure answer_read(c: cluster_t; k: slot_t);
begin
  assert port[c][k].active & !port[c][k].write "read answer without a read";
  finish_slot(c, k);
end;

procedure answer_write(c: cluster_t; k: slot_t);
begin
  assert port[c][k].active & port[c][k].write "write answer without a write";
  if !port[c][k].closed then
    error "write acknowledged before it was performed";
  end;
  finish_slot(c, k);
end;

-- A write is performed when the home holds its value and no other cluster
-- can still read the old one.
procedure perform_write(l: line_t; x: value_t; c: cluster_t; k: slot_t);
begin
  latest[l] := x;
  port[c][k].closed := true;
end;

function writer_slot(c: cluster_t; e: entry_t): slot_t;
begin
  alias n: entry[c][e] do
    if n.origin = Local then
      return n.slot;
    end;
    assert entry[n.requester][n.requester_id].kind = ReplicaWrite "remote writer has no open entry";
    return entry[n.requester][n.requester_id].slot;
  end;
end;

function writer_cluster(c: cluster_t; e: entry_t): cluster_t;
begin
  if entry[c][e].origin = Local then
    return c;
  end;
  return entry[c][e].requester;
end;

-- ----------------------------------------------------------------------------
-- Miss buffer and lookup
-- ----------------------------------------------------------------------------

procedure release(c: cluster_t; e: entry_t);
begin
  for f: entry_t do
    if entry[c][f].kind = Held & !isundefined(entry[c][f].waits_on) then
      if entry[c][f].waits_on = e then
        undefine entry[c][f].waits_on;
      end;
    end;
  end;
end;

procedure sort_channel(v: vc_t);
var m: message_t;
begin
  for pass: depth_t do
    for i: depth_t do
      if i < VC_DEPTH - 1 & !isundefined(network[v][i+1].kind) then
        if message_key(network[v][i]) > message_key(network[v][i+1]) then
          m := network[v][i];
          network[v][i] := network[v][i+1];
          network[v][i+1] := m;
        end;
      end;
    end;
  end;
end;

function names_entry_of(m: message_t; c: cluster_t): boolean;
begin
  switch m.kind
  case GetS, WriteReq, Inv, MemRead, MemWrite:
    return m.source = c;
  end;
  return m.destination = c;
end;

-- Open entries are kept in the order of allocation from entry 0, so that
-- the placement of entries does not make distinct states. Every reference
-- to a moved entry is renumbered.
procedure retire(c: cluster_t; e: entry_t);
begin
  release(c, e);
  for f: entry_t do
    if f >= e & f < MISS_ENTRIES - 1 then
      entry[c][f] := entry[c][f+1];
    end;
  end;
  undefine entry[c][MISS_ENTRIES-1];
  entry[c][MISS_ENTRIES-1].kind := Idle;

  for f: entry_t do
    if entry[c][f].kind = Held & !isundefined(entry[c][f].waits_on) then
      if entry[c][f].waits_on > e then
        entry[c][f].waits_on := entry[c][f].waits_on - 1;
      end;
    end;
  end;
  for r: cluster_t do
    for f: entry_t do
      if entry[r][f].kind != Idle & !isundefined(entry[r][f].requester_id) then
        if entry[r][f].requester = c & entry[r][f].requester_id > e then
          entry[r][f].requester_id := entry[r][f].requester_id - 1;
        end;
      end;
    end;
  end;
  for v: vc_t do
    for i: depth_t do
      if !isundefined(network[v][i].kind) then
        if names_entry_of(network[v][i], c) & network[v][i].id > e then
          network[v][i].id := network[v][i].id - 1;
        end;
      end;
    end;
    sort_channel(v);
  end;
end;

-- Resources that the outcome of a lookup needs, besides its own entry
function lookup_ready(c: cluster_t; l: line_t; write: boolean; o: origin_t): boolean;
begin
  if home_of(l) != c then
    return (!write & present(c, l)) | space(0);
  elsif !present(c, l) then
    return space(MEMORY_VC);
  elsif !write | !cache[c][set_of(l)].read_only then
    return o = Local | space(2);
  end;
  return upgrade_entries(c) < UPGRADE_CREDITS;
end;

procedure acknowledge(c: cluster_t; e: entry_t);
begin
  alias n: entry[c][e] do
    perform_write(n.line, n.value, writer_cluster(c, e), writer_slot(c, e));
    if n.origin = Local then
      answer_write(c, n.slot);
    else
      send_ack(WriteAck, c, n.requester, n.requester_id);
    end;
  end;
end;

procedure resolve(c: cluster_t; e: entry_t);
var l: line_t;
begin
  alias n: entry[c][e] do
    l := n.line;
    undefine n.waits_on;
    alias w: cache[c][set_of(l)] do

      -- replica line
      if home_of(l) != c then
        if n.write then
          n.kind := ReplicaWrite;
          send_value(WriteReq, c, home_of(l), l, e, n.value);
        elsif present(c, l) then
          bind_read(c, n.slot, w.value);
          answer_read(c, n.slot);
          retire(c, e);
        else
          n.kind := ReplicaRead;
          n.marked := false;
          n.landed := false;
          send(GetS, c, home_of(l), l, e);
        end;

      -- home line present
      elsif present(c, l) then
        if !n.write then
          if n.origin = Local then
            bind_read(c, n.slot, w.value);
            answer_read(c, n.slot);
          else
            bind_read(n.requester, entry[n.requester][n.requester_id].slot, w.value);
            if MUTANT != 4 then
              w.read_only := true;
            end;
            w.sharers[n.requester] := true;
            send_value(Data, c, n.requester, l, n.requester_id, w.value);
          end;
          retire(c, e);
        elsif !w.read_only then
          w.value := n.value;
          w.dirty := true;
          acknowledge(c, e);
          retire(c, e);
        else
          n.kind := Upgrade;
          n.to_send := w.sharers;
          n.awaiting := w.sharers;
          w.value := n.value;
          w.dirty := true;
          w.read_only := false;
          for t: cluster_t do
            w.sharers[t] := false;
          end;
        end;

      -- home line miss
      else
        n.kind := HomeMiss;
        n.landed := false;
        send(MemRead, c, MEMORY, l, e);
      end;
    end;
  end;
end;

-- Every request takes its own entry. It waits behind the youngest entry of
-- its line even when the tag hits.
procedure admit(c: cluster_t; r: entry_rec);
var e: entry_t; t: entry_t; found: boolean;
begin
  found := false;
  for f: entry_t do
    if !found & f < miss_entries() & entry[c][f].kind = Idle then
      e := f;
      found := true;
    end;
  end;
  assert found "lookup issued without a free entry";
  if line_open(c, r.line) then
    t := tail_of(c, r.line);
    entry[c][e] := r;
    entry[c][e].kind := Held;
    entry[c][e].waits_on := t;
  else
    entry[c][e] := r;
    entry[c][e].kind := Held;
    resolve(c, e);
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "empty"
begin
  for c: cluster_t do
    for s: set_t do
      undefine cache[c][s];
      cache[c][s].valid := false;
    end;
    for e: entry_t do
      undefine entry[c][e];
      entry[c][e].kind := Idle;
    end;
    for k: slot_t do
      undefine port[c][k];
      port[c][k].active := false;
    end;
  end;
  undefine network;
  for l: line_t do
    memory[l] := 0;
    latest[l] := 0;
  end;
  accepting := true;
end;

-- ----------------------------------------------------------------------------
-- Cluster port requests
-- ----------------------------------------------------------------------------

function requests_open(): count_t;
var n: count_t;
begin
  n := 0;
  for c: cluster_t do
    for k: slot_t do
      if port[c][k].active then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- A write always changes the value, so that a stale read is always seen.
ruleset c: cluster_t; l: line_t; write: boolean do
  rule "port request"
    accepting & may_request(c, l, write)
    & !port[c][slots_of(c)-1].active
    & requests_open() < request_limit()
    & free_entries(c) > 0
    & (home_of(l) = c | replica_entries(c) < replica_limit())
    & (line_open(c, l) | lookup_ready(c, l, write, Local))
  ==>
  var r: entry_rec; x: value_t; k: slot_t;
  begin
    x := (latest[l] + 1) % VALUES;
    k := 0;
    while port[c][k].active do
      k := k + 1;
    end;

    -- checker state
    undefine port[c][k];
    port[c][k].active := true;
    port[c][k].write := write;
    port[c][k].line := l;
    if write then
      port[c][k].value := x;
      port[c][k].closed := false;
    end;

    -- lookup
    undefine r;
    r.line := l;
    r.origin := Local;
    r.write := write;
    r.slot := k;
    if write then
      r.value := x;
    end;
    admit(c, r);
  end;
end;

-- ----------------------------------------------------------------------------
-- Held requests replay when the entry ahead of them retires
-- ----------------------------------------------------------------------------

ruleset c: cluster_t; e: entry_t do
  rule "replay"
    entry[c][e].kind = Held & isundefined(entry[c][e].waits_on)
    & (line_active(c, entry[c][e].line)
       | lookup_ready(c, entry[c][e].line, entry[c][e].write, entry[c][e].origin))
  ==>
  begin
    if line_active(c, entry[c][e].line) then
      entry[c][e].waits_on := active_of(c, entry[c][e].line);
    else
      resolve(c, e);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Invalidation engine and closing of upgrades and evictions
-- ----------------------------------------------------------------------------

ruleset c: cluster_t; e: entry_t; t: cluster_t do
  rule "send Inv"
    (entry[c][e].kind = Upgrade | entry[c][e].kind = Eviction)
    & entry[c][e].to_send[t] & space(1)
  ==>
  begin
    send(Inv, c, t, entry[c][e].line, e);
    entry[c][e].to_send[t] := false;
  end;
end;

ruleset c: cluster_t; e: entry_t do
  rule "close upgrade"
    entry[c][e].kind = Upgrade
    & forall t: cluster_t do !entry[c][e].to_send[t] & !entry[c][e].awaiting[t] endforall
    & (entry[c][e].origin = Local | space(2))
  ==>
  begin
    acknowledge(c, e);
    retire(c, e);
  end;

  rule "close eviction"
    entry[c][e].kind = Eviction & !entry[c][e].writeback_open
    & forall t: cluster_t do !entry[c][e].to_send[t] & !entry[c][e].awaiting[t] endforall
  ==>
  begin
    retire(c, e);
  end;
end;

-- ----------------------------------------------------------------------------
-- Fills from the fill buffer
-- ----------------------------------------------------------------------------

-- Data that an Inv has marked goes to its requester once and is not
-- installed, because the home may already have a newer value.
ruleset c: cluster_t; e: entry_t do
  rule "replica fill"
    entry[c][e].kind = ReplicaRead & entry[c][e].landed
    & (FILL_RESERVES = 0 | free_entries(c) > 0)
  ==>
  var l: line_t;
  begin
    alias n: entry[c][e] do
      l := n.line;
      if n.marked then
        answer_read(c, n.slot);
        if MUTANT = 3 & waited_on(c, e) then
          for g: entry_t do
            if entry[c][g].kind = Held & !isundefined(entry[c][g].waits_on) then
              if entry[c][g].waits_on = e & !entry[c][g].write then
                bind_read(c, entry[c][g].slot, n.data);
                answer_read(c, entry[c][g].slot);
                undefine entry[c][g];
                entry[c][g].kind := Idle;
              end;
            end;
          end;
        end;
      else
        alias w: cache[c][set_of(l)] do
          assert !w.valid | home_of(w.line) != c "replica fill would evict a home line";
          undefine w;
          w.valid := true;
          w.line := l;
          w.value := n.data;
        end;
        answer_read(c, n.slot);
      end;
      retire(c, e);
    end;
  end;
end;

-- The filling entry becomes the victim's writeback or eviction entry, so a
-- fill never needs a second entry.
ruleset c: cluster_t; e: entry_t do
  rule "home fill"
    entry[c][e].kind = HomeMiss & entry[c][e].landed
    & (!cache[c][set_of(entry[c][e].line)].valid
       | !upgrade_open(c, cache[c][set_of(entry[c][e].line)].line))
    & (entry[c][e].origin = Local | space(2))
    & (!cache[c][set_of(entry[c][e].line)].valid
       | !cache[c][set_of(entry[c][e].line)].dirty | space(MEMORY_VC))
    & (!cache[c][set_of(entry[c][e].line)].valid
       | no_sharers(cache[c][set_of(entry[c][e].line)])
       | upgrade_entries(c) < UPGRADE_CREDITS)
    & (FILL_RESERVES = 0 | free_entries(c) > 0)
  ==>
  var l: line_t; victim: way_t; r: entry_rec;
  begin
    r := entry[c][e];
    l := r.line;
    alias w: cache[c][set_of(l)] do
      victim := w;
      assert !victim.valid | home_of(victim.line) = c "home fill would evict a replica";

      -- install and answer
      undefine w;
      w.valid := true;
      w.line := l;
      w.read_only := false;
      w.dirty := false;
      w.value := r.data;
      for t: cluster_t do
        w.sharers[t] := false;
      end;
      if !r.write then
        if r.origin = Local then
          bind_read(c, r.slot, r.data);
          answer_read(c, r.slot);
        else
          bind_read(r.requester, entry[r.requester][r.requester_id].slot, r.data);
          w.read_only := true;
          w.sharers[r.requester] := true;
          send_value(Data, c, r.requester, l, r.requester_id, r.data);
        end;
      else
        w.value := r.value;
        w.dirty := true;
        acknowledge(c, e);
      end;

      -- victim
      if victim.valid & MUTANT = 5 then
        for t: cluster_t do
          victim.sharers[t] := false;
        end;
      end;
      if victim.valid & (victim.dirty | !no_sharers(victim)) then
        release(c, e);
        undefine entry[c][e];
        entry[c][e].line := victim.line;
        entry[c][e].writeback_open := victim.dirty;
        if no_sharers(victim) then
          entry[c][e].kind := Writeback;
        else
          entry[c][e].kind := Eviction;
          entry[c][e].to_send := victim.sharers;
          entry[c][e].awaiting := victim.sharers;
        end;
        if victim.dirty then
          send_value(MemWrite, c, MEMORY, victim.line, e, victim.value);
        end;
      else
        retire(c, e);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Delivery
-- ----------------------------------------------------------------------------

function unexpected(m: message_t): boolean;
begin
  switch m.kind
  case GetS, WriteReq:
    return m.destination = MEMORY | home_of(m.line) != m.destination;
  case Inv:
    return m.destination = MEMORY | home_of(m.line) = m.destination;
  case MemRead, MemWrite:
    return m.destination != MEMORY;
  case Data:
    return m.destination = MEMORY
           | entry[m.destination][m.id].kind != ReplicaRead
           | entry[m.destination][m.id].line != m.line
           | entry[m.destination][m.id].landed;
  case WriteAck:
    return m.destination = MEMORY
           | entry[m.destination][m.id].kind != ReplicaWrite;
  case MemData:
    return m.destination = MEMORY
           | entry[m.destination][m.id].kind != HomeMiss
           | entry[m.destination][m.id].line != m.line
           | entry[m.destination][m.id].landed;
  case InvAck:
    return m.destination = MEMORY | m.source = MEMORY
           | !(entry[m.destination][m.id].kind = Upgrade
               | entry[m.destination][m.id].kind = Eviction)
           | !entry[m.destination][m.id].awaiting[m.source]
           | entry[m.destination][m.id].to_send[m.source];
  case MemWriteAck:
    return m.destination = MEMORY
           | !(entry[m.destination][m.id].kind = Writeback
               | entry[m.destination][m.id].kind = Eviction)
           | !entry[m.destination][m.id].writeback_open;
  end;
  return true;
end;

function deliverable(m: message_t): boolean;
begin
  switch m.kind
  case GetS, WriteReq:
    return free_entries(m.destination) > 0
           & (line_open(m.destination, m.line)
              | lookup_ready(m.destination, m.line, m.kind = WriteReq, Remote));
  case Inv:
    return space(2) & (INV_RESERVES = 0 | free_entries(m.destination) > 0);
  case MemRead, MemWrite:
    return space(2);
  end;
  return true;
end;

ruleset v: vc_t; i: depth_t do
  rule "deliver"
    !isundefined(network[v][i].kind)
    & (unexpected(network[v][i]) | deliverable(network[v][i]))
  ==>
  var m: message_t; r: entry_rec; d: cluster_t;
  begin
    m := network[v][i];
    if unexpected(m) then
      error "message that the receiving state does not expect";
    end;
    take(v, i);
    switch m.kind

    -- memory
    case MemRead:
      send_value(MemData, MEMORY, m.source, m.line, m.id, memory[m.line]);
    case MemWrite:
      memory[m.line] := m.value;
      send_ack(MemWriteAck, MEMORY, m.source, m.id);

    -- home
    case GetS, WriteReq:
      undefine r;
      r.line := m.line;
      r.origin := Remote;
      r.write := m.kind = WriteReq;
      r.requester := m.source;
      r.requester_id := m.id;
      if m.kind = WriteReq then
        r.value := m.value;
      end;
      admit(m.destination, r);
    case InvAck:
      entry[m.destination][m.id].awaiting[m.source] := false;
    case MemData:
      entry[m.destination][m.id].landed := true;
      entry[m.destination][m.id].data := m.value;
    case MemWriteAck:
      d := m.destination;
      if entry[d][m.id].kind = Writeback then
        retire(d, m.id);
      else
        entry[d][m.id].writeback_open := false;
      end;

    -- replica holder
    case Inv:
      d := m.destination;
      if present(d, m.line) then
        undefine cache[d][set_of(m.line)];
        cache[d][set_of(m.line)].valid := false;
      end;
      if MUTANT != 2 then
        for e: entry_t do
          if entry[d][e].kind = ReplicaRead & entry[d][e].line = m.line then
            entry[d][e].marked := true;
          end;
        end;
      end;
      send_ack(InvAck, d, m.source, m.id);
    case Data:
      entry[m.destination][m.id].landed := true;
      entry[m.destination][m.id].data := m.value;
    case WriteAck:
      d := m.destination;
      answer_write(d, entry[d][m.id].slot);
      retire(d, m.id);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- A replica is tracked when the home's vector holds its cluster or an open
-- invalidation still has to reach it.
function tracked(c: cluster_t; l: line_t): boolean;
var h: cluster_t;
begin
  h := home_of(l);
  if present(h, l) & cache[h][set_of(l)].sharers[c] then
    return true;
  end;
  return exists e: entry_t do
    (entry[h][e].kind = Upgrade | entry[h][e].kind = Eviction)
    & entry[h][e].line = l & entry[h][e].awaiting[c]
  endexists;
end;

invariant "sharer vector covers every replica"
  forall c: cluster_t do forall l: line_t do
    home_of(l) = c | !present(c, l) | tracked(c, l)
  endforall endforall;

invariant "sharer vector covers every unmarked fill"
  forall c: cluster_t do forall e: entry_t do
    entry[c][e].kind != ReplicaRead | !entry[c][e].landed | entry[c][e].marked
    | tracked(c, entry[c][e].line)
  endforall endforall;

invariant "sharer vector covers every Data in flight"
  forall i: depth_t do
    isundefined(network[2][i].kind) | network[2][i].kind != Data
    | tracked(network[2][i].destination, network[2][i].line)
    | entry[network[2][i].destination][network[2][i].id].marked
  endforall;

invariant "a home line with sharers is read-only"
  forall c: cluster_t do forall s: set_t do
    !cache[c][s].valid | home_of(cache[c][s].line) != c
    | cache[c][s].read_only | no_sharers(cache[c][s])
  endforall endforall;

invariant "single writer"
  forall l: line_t do
    !present(home_of(l), l) | cache[home_of(l)][set_of(l)].read_only
    | upgrade_open(home_of(l), l)
    | forall c: cluster_t do c = home_of(l) | !present(c, l) endforall
  endforall;

invariant "replicas hold the home value"
  forall c: cluster_t do forall l: line_t do
    home_of(l) = c | !present(c, l) | upgrade_open(home_of(l), l)
    | !present(home_of(l), l)
    | cache[c][set_of(l)].value = cache[home_of(l)][set_of(l)].value
  endforall endforall;

invariant "a clean home line matches memory"
  forall l: line_t do
    !present(home_of(l), l) | cache[home_of(l)][set_of(l)].dirty
    | cache[home_of(l)][set_of(l)].value = memory[l]
  endforall;

-- Once the ports stop taking requests every open transaction must finish.
-- The checker runs with stuck-state detection, so a state that cannot reach
-- quiet is reported as a deadlock.
function quiet(): boolean;
begin
  return forall c: cluster_t do
           !port[c][0].active & entry[c][0].kind = Idle
         endforall
         & forall v: vc_t do isundefined(network[v][0].kind) endforall;
end;

rule "stop requests"
  accepting
==>
begin
  accepting := false;
end;

rule "quiet"
  !accepting & quiet()
==>
begin
end;
