-- ============================================================================
-- leie_pipeline.m - slice lookup pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule selection
-- ----------------------------------------------------------------------------

const
  WAYS            : 2;
  LINES           : 3;
  BYTES           : 3;
  MISS_ENTRIES    : 2;
  UPGRADE_CREDITS : 2;
  RESPONSE_SPACE  : 2;
  OUTBOUND_SPACE  : 2;
  REPLICA_LINE    : 2;
  WRITTEN_LINE    : 0;

  -- 1 lets the remote cluster write line 0 too, which doubles the run time
  REMOTE_WRITES   : 0;

  -- 0 runs the rule proposed by the message model, 1 the rule as written
  FILL_RESERVES   : 0;

  -- 0 is the design; 1 to 7 each break one rule, to show that a check fails
  MUTANT          : 0;

type
  line_t   : 0..LINES-1;
  way_t    : 0..WAYS-1;
  byte_t   : 0..BYTES-1;
  entry_t  : 0..MISS_ENTRIES-1;
  slot_t   : 0..OUTBOUND_SPACE-1;
  port_t   : 0..1;
  count_t  : 0..15;
  bytes_t  : array [byte_t] of boolean;

  source_t : enum { Port0, Port1, Mesh, InvInput, FillInput, ReplayInput };
  origin_t : enum { FromPort0, FromPort1, FromMesh };
  stage_t  : enum { Idle, Waiting, Issued };

  request_rec : record
    stage : stage_t;
    write : boolean;
    line  : line_t;
    byte  : byte_t;
    value : boolean;
  end;

  tag_rec : record
    valid     : boolean;
    line      : line_t;
    read_only : boolean;
    dirty     : boolean;
    sharer    : boolean;
  end;
  set_word : array [way_t] of tag_rec;

  -- Lines 0 and 1 are home lines and line 2 a replica, all in the one set.
  -- Bytes 0 and 1 are in data macro 0, so that writes to them are
  -- read-modify-writes of one macro word, and byte 2 is in data macro 1.
  -- Each byte has its own check bit in the check word, which must equal it.
  line_data : record
    data  : bytes_t;
    check : bytes_t;
  end;

  entry_kind_t : enum { Free, Held, ReplicaRead, HomeMiss, Upgrade, Eviction,
                        Writeback };

  entry_rec : record
    kind           : entry_kind_t;
    line           : line_t;
    origin         : origin_t;
    write          : boolean;
    byte           : byte_t;
    value          : boolean;
    waits_on       : entry_t;
    marked         : boolean;
    landed         : boolean;
    fill           : bytes_t;
    inv_pending    : boolean;
    ack_pending    : boolean;
    writeback_open : boolean;
  end;

  message_kind_t : enum { GetS, MemRead, MemWrite, Data, WriteAck, InvAck, Inv };
  message_t : record
    kind  : message_kind_t;
    line  : line_t;
    id    : entry_t;
    data  : bytes_t;
  end;

  lookup_rec : record
    valid            : boolean;
    source           : source_t;
    entry            : entry_t;
    origin           : origin_t;
    write            : boolean;
    line             : line_t;
    byte             : byte_t;
    value            : boolean;
    reserve_entry    : boolean;
    reserve_response : boolean;
    reserve_credit   : boolean;
    reserve_outbound : count_t;
    used_response    : boolean;
    used_outbound    : count_t;
    tags             : set_word;
    read_way         : boolean;
    way              : way_t;
    respond          : boolean;
    bind             : boolean;
    send_data        : boolean;
    send_ack         : boolean;
    merge            : boolean;
    install          : boolean;
    fill             : bytes_t;
    writeback        : boolean;
    victim_line      : line_t;
    victim_entry     : entry_t;
    data             : line_data;
  end;

  twb_rec : record
    valid : boolean;
    word  : set_word;
  end;

  dwb_rec : record
    valid  : boolean;
    way    : way_t;
    macro0 : boolean;
    macro1 : boolean;
    line   : line_data;
  end;

var
  tags           : set_word;
  lines          : array [way_t] of line_data;
  twb            : twb_rec;
  dwb            : dwb_rec;
  first          : lookup_rec;
  second         : lookup_rec;
  entry          : array [entry_t] of entry_rec;
  port           : array [port_t] of request_rec;
  mesh           : request_rec;
  inv_input      : boolean;
  outbound       : array [slot_t] of message_t;
  outbound_used  : count_t;
  response_used  : count_t;
  response_queue : count_t;

  -- the rest of the cluster, the remote cluster and memory
  memory         : array [line_t] of bytes_t;
  latest         : array [line_t] of bytes_t;
  remote_copy    : array [line_t] of boolean;
  remote_marked  : boolean;
  replica_shared : boolean;
  remote_write   : boolean;
  held_gets      : boolean;
  held_gets_id   : entry_t;
  accepting      : boolean;
  idle_toggle    : boolean;

-- ----------------------------------------------------------------------------
-- Queries
-- ----------------------------------------------------------------------------

function macro_of(b: byte_t): count_t;
begin
  if b = 2 then
    return 1;
  end;
  return 0;
end;

function present(t: set_word; l: line_t): boolean;
begin
  return exists w: way_t do t[w].valid & t[w].line = l endexists;
end;

function way_of(t: set_word; l: line_t): way_t;
begin
  for w: way_t do
    if t[w].valid & t[w].line = l then
      return w;
    end;
  end;
  error "line not present";
end;

function free_entries(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if entry[e].kind = Free then
      n := n + 1;
    end;
  end;
  return n;
end;

function replica_entries(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if entry[e].kind != Free & entry[e].line = REPLICA_LINE then
      n := n + 1;
    end;
  end;
  return n;
end;

function credits_used(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if entry[e].kind = Upgrade | entry[e].kind = Eviction then
      n := n + 1;
    end;
  end;
  return n;
end;

function line_open(l: line_t): boolean;
begin
  return exists e: entry_t do entry[e].kind != Free & entry[e].line = l endexists;
end;

function active_other(l: line_t; x: entry_t): boolean;
begin
  return exists e: entry_t do
    e != x & entry[e].kind != Free & entry[e].kind != Held & entry[e].line = l
  endexists;
end;

function upgrade_open(l: line_t): boolean;
begin
  return exists e: entry_t do entry[e].kind = Upgrade & entry[e].line = l endexists;
end;

function waited_on(e: entry_t): boolean;
begin
  return exists f: entry_t do
    entry[f].kind = Held & !isundefined(entry[f].waits_on) & entry[f].waits_on = e
  endexists;
end;

function tail_of(l: line_t): entry_t;
begin
  for e: entry_t do
    if entry[e].kind = Held & entry[e].line = l & !waited_on(e) then
      return e;
    end;
  end;
  for e: entry_t do
    if entry[e].kind != Free & entry[e].kind != Held & entry[e].line = l then
      return e;
    end;
  end;
  error "no open entry for the line";
end;

function closable(e: entry_t): boolean;
begin
  return entry[e].kind = Upgrade & !entry[e].inv_pending & !entry[e].ack_pending;
end;

function released(e: entry_t): boolean;
begin
  return entry[e].kind = Held & isundefined(entry[e].waits_on);
end;

function origin_port(o: origin_t): port_t;
begin
  if o = FromPort1 then
    return 1;
  end;
  return 0;
end;

function current_tags(): set_word;
begin
  if twb.valid then
    return twb.word;
  end;
  return tags;
end;

-- ----------------------------------------------------------------------------
-- Outbound messages
-- ----------------------------------------------------------------------------

function message_key(m: message_t): count_t;
var k: count_t;
begin
  if isundefined(m.kind) then
    return 15;
  end;
  switch m.kind
  case GetS:     k := 0;
  case MemRead:  k := 1;
  case MemWrite: k := 2;
  case Data:     k := 3;
  case WriteAck: k := 4;
  case InvAck:   k := 5;
  case Inv:      k := 6;
  end;
  k := k * MISS_ENTRIES;
  if !isundefined(m.id) then
    k := k + m.id;
  end;
  return k;
end;

-- Outbound messages are kept sorted, so that their order makes no distinct
-- states. They are delivered in any order.
procedure sort_outbound();
var m: message_t;
begin
  for pass: slot_t do
    for i: slot_t do
      if i < OUTBOUND_SPACE - 1 then
        if message_key(outbound[i]) > message_key(outbound[i+1]) then
          m := outbound[i];
          outbound[i] := outbound[i+1];
          outbound[i+1] := m;
        end;
      end;
    end;
  end;
end;

procedure post(m: message_t);
var placed: boolean;
begin
  placed := false;
  for i: slot_t do
    if !placed & isundefined(outbound[i].kind) then
      outbound[i] := m;
      placed := true;
    end;
  end;
  assert placed "outbound message without space";
  sort_outbound();
end;

procedure send(k: message_kind_t; l: line_t; id: entry_t);
var m: message_t;
begin
  undefine m;
  m.kind := k;
  m.line := l;
  m.id := id;
  post(m);
end;

procedure send_plain(k: message_kind_t; l: line_t);
var m: message_t;
begin
  undefine m;
  m.kind := k;
  m.line := l;
  post(m);
end;

procedure send_line(k: message_kind_t; l: line_t; id: entry_t; d: bytes_t);
var m: message_t;
begin
  undefine m;
  m.kind := k;
  m.line := l;
  m.id := id;
  m.data := d;
  post(m);
end;

-- ----------------------------------------------------------------------------
-- Miss buffer
-- ----------------------------------------------------------------------------

procedure release(e: entry_t);
begin
  for f: entry_t do
    if entry[f].kind = Held & !isundefined(entry[f].waits_on) then
      if entry[f].waits_on = e then
        undefine entry[f].waits_on;
      end;
    end;
  end;
end;

-- Open entries are kept in the order of allocation from entry 0, so that
-- their placement makes no distinct states. References are renumbered.
procedure renumber(var x: entry_t; e: entry_t);
begin
  if !isundefined(x) then
    if x > e then
      x := x - 1;
    end;
  end;
end;

procedure retire(e: entry_t);
begin
  release(e);
  for f: entry_t do
    if f >= e & f < MISS_ENTRIES - 1 then
      entry[f] := entry[f+1];
    end;
  end;
  undefine entry[MISS_ENTRIES-1];
  entry[MISS_ENTRIES-1].kind := Free;
  for f: entry_t do
    if entry[f].kind = Held then
      renumber(entry[f].waits_on, e);
    end;
  end;
  for i: slot_t do
    if !isundefined(outbound[i].kind) then
      renumber(outbound[i].id, e);
    end;
  end;
  sort_outbound();
  renumber(held_gets_id, e);
  if second.valid then
    renumber(second.victim_entry, e);
  end;
  if first.valid then
    renumber(first.entry, e);
  end;
end;

function allocate(): entry_t;
begin
  for e: entry_t do
    if entry[e].kind = Free then
      return e;
    end;
  end;
  error "no free entry at stage B";
end;

-- ----------------------------------------------------------------------------
-- Checker
-- ----------------------------------------------------------------------------

procedure need_response(var x: lookup_rec);
begin
  if !x.reserve_response then
    error "lookup needs response space that it did not reserve at issue";
  end;
  x.used_response := true;
end;

procedure need_outbound(var x: lookup_rec);
begin
  if x.used_outbound >= x.reserve_outbound then
    error "lookup needs an outbound message that it did not reserve at issue";
  end;
  x.used_outbound := x.used_outbound + 1;
end;

procedure need_entry(var x: lookup_rec);
begin
  if !x.reserve_entry then
    error "lookup needs a miss entry that it did not reserve at issue";
  end;
  assert free_entries() > 0 "reserved miss entry taken by another lookup";
end;

procedure need_credit(var x: lookup_rec);
begin
  if !x.reserve_credit then
    error "lookup needs an upgrade credit that it did not reserve at issue";
  end;
  assert credits_used() < UPGRADE_CREDITS "reserved upgrade credit taken";
end;

procedure finish_port(o: origin_t);
begin
  assert port[origin_port(o)].stage = Issued "response for a port without a request";
  undefine port[origin_port(o)];
  port[origin_port(o)].stage := Idle;
end;

procedure check_read(l: line_t; d: bytes_t);
begin
  for b: byte_t do
    if d[b] != latest[l][b] then
      error "read returned a byte other than the last write";
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Stage A: arbitration and reservation
-- ----------------------------------------------------------------------------

function response_free(): boolean;
begin
  return response_used < RESPONSE_SPACE;
end;

function outbound_free(n: count_t): boolean;
begin
  return outbound_used + n <= OUTBOUND_SPACE;
end;

function credit_free(): boolean;
begin
  return credits_used() < UPGRADE_CREDITS;
end;

-- resources for a request from a port or the mesh
function request_ready(r: request_rec; o: origin_t; own: boolean): boolean;
begin
  if !own & free_entries() = 0 then
    return false;
  end;
  if !own & r.line = REPLICA_LINE & replica_entries() >= MISS_ENTRIES - 1 then
    return false;
  end;
  if r.write & !credit_free() then
    return false;
  end;
  if o != FromMesh & !response_free() then
    return false;
  end;
  return outbound_free(1);
end;

-- Every fill reserves room for its answer, a MemWrite of a dirty victim and
-- an upgrade credit for a victim with sharers.
function fill_ready(e: entry_t): boolean;
begin
  if FILL_RESERVES = 1 & free_entries() = 0 then
    return false;
  end;
  if entry[e].origin = FromMesh then
    return outbound_free(2) & credit_free();
  end;
  return response_free() & outbound_free(1) & credit_free();
end;

function close_ready(e: entry_t): boolean;
begin
  if entry[e].origin = FromMesh then
    return outbound_free(1);
  end;
  return response_free();
end;

function entry_request(e: entry_t): request_rec;
var r: request_rec;
begin
  undefine r;
  r.stage := Issued;
  r.write := entry[e].write;
  r.line := entry[e].line;
  return r;
end;

function ready(s: source_t; e: entry_t): boolean;
begin
  switch s
  case Port0:
    return e = 0 & port[0].stage = Waiting & request_ready(port[0], FromPort0, false);
  case Port1:
    return e = 0 & port[1].stage = Waiting & request_ready(port[1], FromPort1, false);
  case Mesh:
    return e = 0 & mesh.stage = Waiting & request_ready(mesh, FromMesh, false);
  case InvInput:
    return e = 0 & inv_input & outbound_free(1);
  case FillInput:
    return (entry[e].kind = ReplicaRead | entry[e].kind = HomeMiss)
           & entry[e].landed & fill_ready(e);
  case ReplayInput:
    return (released(e) & request_ready(entry_request(e), entry[e].origin, true))
           | (closable(e) & close_ready(e));
  end;
  return false;
end;

procedure load_request(var x: lookup_rec; r: request_rec; o: origin_t);
begin
  x.origin := o;
  x.write := r.write;
  x.line := r.line;
  if r.write then
    x.byte := r.byte;
    x.value := r.value;
  end;
end;

procedure issue(s: source_t; e: entry_t);
begin
  undefine first;
  first.valid := true;
  first.source := s;
  first.reserve_entry := false;
  first.reserve_response := false;
  first.reserve_credit := false;
  first.reserve_outbound := 0;
  first.used_response := false;
  first.used_outbound := 0;
  first.read_way := false;
  first.respond := false;
  first.bind := false;
  first.send_data := false;
  first.send_ack := false;
  first.merge := false;
  first.install := false;
  first.writeback := false;

  switch s
  case Port0, Port1, Mesh:
    if s = Port0 then
      load_request(first, port[0], FromPort0);
      port[0].stage := Issued;
    elsif s = Port1 then
      load_request(first, port[1], FromPort1);
      port[1].stage := Issued;
    else
      load_request(first, mesh, FromMesh);
      mesh.stage := Issued;
    end;
    first.reserve_entry := true;
    first.reserve_credit := first.write & MUTANT != 4;
    first.reserve_response := first.origin != FromMesh;
    first.reserve_outbound := 1;
  case InvInput:
    first.line := REPLICA_LINE;
    first.reserve_outbound := 1;
    inv_input := false;
  case FillInput:
    first.entry := e;
    first.line := entry[e].line;
    first.origin := entry[e].origin;
    first.write := entry[e].write;
    first.reserve_entry := FILL_RESERVES = 1;
    first.reserve_credit := true;
    first.reserve_response := entry[e].origin != FromMesh;
    first.reserve_outbound := 1;
    if entry[e].origin = FromMesh then
      first.reserve_outbound := 2;
    end;
  case ReplayInput:
    first.entry := e;
    first.origin := entry[e].origin;
    first.line := entry[e].line;
    first.write := entry[e].write;
    if first.write then
      first.byte := entry[e].byte;
      first.value := entry[e].value;
    end;
    first.reserve_response := entry[e].origin != FromMesh;
    if closable(e) then
      first.reserve_outbound := 0;
      if entry[e].origin = FromMesh then
        first.reserve_outbound := 1;
      end;
    else
      first.reserve_credit := first.write & MUTANT != 4;
      first.reserve_outbound := 1;
    end;
  end;

  if first.reserve_response then
    response_used := response_used + 1;
  end;
  outbound_used := outbound_used + first.reserve_outbound;
end;

-- ----------------------------------------------------------------------------
-- Stage B: tag compare, miss buffer search and decision
-- ----------------------------------------------------------------------------

procedure hold(var x: lookup_rec; e: entry_t);
begin
  entry[e].kind := Held;
  entry[e].line := x.line;
  entry[e].origin := x.origin;
  entry[e].write := x.write;
  if x.write then
    entry[e].byte := x.byte;
    entry[e].value := x.value;
  end;
end;

-- A request whose line has no open entry. A replay brings its own entry,
-- a new request takes the reserved one when it needs an entry.
procedure resolve(var x: lookup_rec; var t: set_word; own: boolean);
var w: way_t; e: entry_t;
begin
  if present(t, x.line) then
    w := way_of(t, x.line);
  end;

  -- read hit
  if !x.write & present(t, x.line) then
    x.read_way := true;
    x.way := w;
    x.bind := true;
    if x.origin = FromMesh then
      t[w].read_only := true;
      t[w].sharer := true;
      x.send_data := true;
      need_outbound(x);
    else
      x.respond := true;
      need_response(x);
    end;
    if own then
      retire(x.entry);
    end;
    return;
  end;

  -- write hit on a writable line
  if x.write & present(t, x.line) & !t[w].read_only then
    t[w].dirty := true;
    x.read_way := true;
    x.way := w;
    x.merge := true;
    if x.origin = FromMesh then
      x.send_ack := true;
      need_outbound(x);
    else
      x.respond := true;
      need_response(x);
    end;
    if own then
      retire(x.entry);
    end;
    return;
  end;

  -- everything else keeps an entry
  if own then
    e := x.entry;
  else
    need_entry(x);
    e := allocate();
    hold(x, e);
  end;
  undefine entry[e].waits_on;

  if x.write & present(t, x.line) then
    need_credit(x);
    entry[e].kind := Upgrade;
    entry[e].inv_pending := t[w].sharer;
    entry[e].ack_pending := t[w].sharer;
    t[w].read_only := false;
    t[w].dirty := true;
    t[w].sharer := false;
    x.read_way := true;
    x.way := w;
    x.merge := true;
  elsif x.line = REPLICA_LINE then
    entry[e].kind := ReplicaRead;
    entry[e].marked := false;
    entry[e].landed := false;
    need_outbound(x);
    send(GetS, x.line, e);
  else
    entry[e].kind := HomeMiss;
    entry[e].landed := false;
    need_outbound(x);
    send(MemRead, x.line, e);
  end;
end;

-- victim class: lower is preferred, 9 is not usable
function victim_class(t: set_word; w: way_t): count_t;
begin
  if !t[w].valid then
    return 0;
  elsif t[w].line = REPLICA_LINE then
    return 1;
  elsif upgrade_open(t[w].line) then
    return 9;
  elsif t[w].sharer then
    return 4;
  elsif t[w].dirty then
    return 3;
  end;
  return 2;
end;

procedure fill(var x: lookup_rec; var t: set_word);
var e: entry_t; v: way_t; best: count_t; victim: tag_rec;
begin
  e := x.entry;

  -- marked miss: answer once and do not install
  if entry[e].kind = ReplicaRead & entry[e].marked then
    x.respond := true;
    need_response(x);
    x.fill := entry[e].fill;
    retire(e);
    return;
  end;

  -- victim
  best := 9;
  for w: way_t do
    if victim_class(t, w) < best then
      best := victim_class(t, w);
      v := w;
    end;
  end;
  if best = 9 then
    return;
  end;
  victim := t[v];

  -- install
  undefine t[v];
  t[v].valid := true;
  t[v].line := x.line;
  t[v].read_only := false;
  t[v].dirty := false;
  t[v].sharer := false;
  x.install := true;
  x.way := v;
  x.fill := entry[e].fill;
  if entry[e].kind = ReplicaRead then
    t[v].read_only := true;
    x.respond := true;
    need_response(x);
  elsif !entry[e].write then
    x.bind := true;
    if x.origin = FromMesh then
      t[v].read_only := true;
      t[v].sharer := true;
      x.send_data := true;
      need_outbound(x);
    else
      x.respond := true;
      need_response(x);
    end;
  else
    t[v].dirty := true;
    x.merge := true;
    x.write := true;
    x.byte := entry[e].byte;
    x.value := entry[e].value;
    if x.origin = FromMesh then
      x.send_ack := true;
      need_outbound(x);
    else
      x.respond := true;
      need_response(x);
    end;
  end;

  -- The filling entry becomes the victim's writeback or eviction entry.
  if victim.valid & victim.line != REPLICA_LINE & (victim.dirty | victim.sharer) then
    if victim.sharer then
      need_credit(x);
    end;
    release(e);
    undefine entry[e];
    entry[e].line := victim.line;
    entry[e].writeback_open := victim.dirty;
    entry[e].inv_pending := victim.sharer;
    entry[e].ack_pending := victim.sharer;
    if victim.sharer then
      entry[e].kind := Eviction;
    else
      entry[e].kind := Writeback;
    end;
    if victim.dirty then
      need_outbound(x);
      x.writeback := true;
      x.read_way := true;
      x.victim_line := victim.line;
      x.victim_entry := e;
    end;
  else
    retire(e);
  end;
end;

procedure stage_b(var t: set_word; var changed: boolean);
var e: entry_t; f: entry_t; w: way_t; base: set_word;
begin
  changed := false;
  if !first.valid then
    return;
  end;

  -- tag macro output, or the update still waiting in the tag write-back register
  base := first.tags;
  if twb.valid & MUTANT != 3 then
    base := twb.word;
  end;
  t := base;

  switch first.source
  case Port0, Port1, Mesh:
    if line_open(first.line) then
      need_entry(first);
      e := tail_of(first.line);
      f := allocate();
      hold(first, f);
      entry[f].waits_on := e;
    else
      resolve(first, t, false);
    end;
  case ReplayInput:
    if closable(first.entry) then
      if first.origin = FromMesh then
        first.send_ack := true;
        need_outbound(first);
      else
        first.respond := true;
        need_response(first);
      end;
      retire(first.entry);
    elsif active_other(first.line, first.entry) then
      for f: entry_t do
        if f != first.entry & entry[f].kind != Free & entry[f].kind != Held
           & entry[f].line = first.line then
          entry[first.entry].waits_on := f;
        end;
      end;
    else
      resolve(first, t, true);
    end;
  case InvInput:
    need_outbound(first);
    send_plain(InvAck, REPLICA_LINE);
    if present(t, REPLICA_LINE) then
      w := way_of(t, REPLICA_LINE);
      undefine t[w];
      t[w].valid := false;
    end;
    if MUTANT != 5 then
      for f: entry_t do
        if entry[f].kind = ReplicaRead then
          entry[f].marked := true;
        end;
      end;
    end;
  case FillInput:
    fill(first, t);
  end;

  -- unused reservations are released here
  if first.reserve_response & !first.used_response then
    response_used := response_used - 1;
  end;
  outbound_used := outbound_used - (first.reserve_outbound - first.used_outbound);
  changed := t != base;
end;

-- ----------------------------------------------------------------------------
-- Stage C: data and check bits, syndrome
-- ----------------------------------------------------------------------------

-- The merged word and check word of the lookup ahead wait in the data
-- write-back register until the next even edge, so they are taken from it.
procedure stage_c();
begin
  if !second.valid | !second.read_way then
    return;
  end;
  if dwb.valid & dwb.way = second.way & MUTANT != 1
     & !(MUTANT = 6 & !(dwb.macro0 & dwb.macro1))
     & !(MUTANT = 7 & second.merge & !(dwb.macro0 & dwb.macro1)) then
    for b: byte_t do
      if (dwb.macro0 & macro_of(b) = 0) | (dwb.macro1 & macro_of(b) = 1) then
        second.data.data[b] := dwb.line.data[b];
      end;
    end;
    if !(MUTANT = 2 & !(dwb.macro0 & dwb.macro1)) then
      second.data.check := dwb.line.check;
    end;
  end;
  for b: byte_t do
    if isundefined(second.data.data[b]) | isundefined(second.data.check[b]) then
      error "lookup read a line that the data macros do not hold yet";
    end;
    if second.data.check[b] != second.data.data[b] then
      error "check bits do not match data";
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Stage D: correction, merge, answer
-- ----------------------------------------------------------------------------

procedure stage_d(var next: dwb_rec);
var d: bytes_t;
begin
  undefine next;
  next.valid := false;
  if !second.valid then
    return;
  end;
  alias x: second do

    -- line for the answer and for the data macros
    if x.install | (x.respond & !x.read_way) then
      d := x.fill;
    elsif x.read_way then
      d := x.data.data;
    end;

    -- victim out before the fill replaces it
    if x.writeback then
      send_line(MemWrite, x.victim_line, x.victim_entry, x.data.data);
    end;

    if x.merge then
      d[x.byte] := x.value;
      latest[x.line][x.byte] := x.value;
    end;

    if x.install | x.merge then
      next.valid := true;
      next.way := x.way;
      next.macro0 := x.install | macro_of(x.byte) = 0;
      next.macro1 := x.install | macro_of(x.byte) = 1;
      next.line.data := d;
      if x.install then
        next.line.check := d;
      else
        next.line.check := x.data.check;
        next.line.check[x.byte] := x.value;
      end;
    end;

    -- answers
    if x.bind & !x.write then
      check_read(x.line, d);
    end;
    if x.send_data then
      send_plain(Data, x.line);
    end;
    if x.send_ack then
      send_plain(WriteAck, x.line);
    end;
    if x.respond then
      response_queue := response_queue + 1;
      finish_port(x.origin);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock: one rule fires two cycles, an even one and an odd one
-- ----------------------------------------------------------------------------

procedure clock(issuing: boolean; s: source_t; e: entry_t);
var t: set_word; changed: boolean; next: dwb_rec;
begin

  -- the ports take every registered response
  response_used := response_used - response_queue;
  response_queue := 0;

  -- even cycle: stage C of the older lookup, stage A of a new one
  stage_c();
  undefine first;
  first.valid := false;
  if issuing then
    issue(s, e);
  end;

  -- even edge: tag macro read, data macro write from the write-back register
  if first.valid then
    first.tags := tags;
  end;
  if dwb.valid then
    for b: byte_t do
      if (dwb.macro0 & macro_of(b) = 0) | (dwb.macro1 & macro_of(b) = 1) then
        lines[dwb.way].data[b] := dwb.line.data[b];
      end;
    end;
    lines[dwb.way].check := dwb.line.check;
  end;
  undefine dwb;
  dwb.valid := false;

  -- odd cycle: stage D of the older lookup, stage B of the new one
  stage_d(next);
  stage_b(t, changed);

  -- odd edge: data macro read, tag macro write from the write-back register
  if first.valid & first.read_way then
    first.data := lines[first.way];
  end;
  if twb.valid then
    tags := twb.word;
    for w: way_t do
      if !tags[w].valid then
        undefine lines[w];
      end;
    end;
  end;
  undefine twb;
  twb.valid := false;
  if changed then
    twb.valid := true;
    twb.word := t;
  end;
  dwb := next;

  -- only the work of stages C and D moves on
  second := first;
  undefine first;
  first.valid := false;
  alias x: second do
    if x.valid then
      undefine x.source;
      undefine x.entry;
      undefine x.reserve_entry;
      undefine x.reserve_response;
      undefine x.reserve_credit;
      undefine x.reserve_outbound;
      undefine x.used_response;
      undefine x.used_outbound;
      undefine x.tags;
      if !(x.read_way | x.respond | x.send_data | x.send_ack | x.install) then
        undefine x;
        x.valid := false;
      end;
    end;
  end;
end;

function quiet(): boolean;
begin
  return port[0].stage = Idle & port[1].stage = Idle & mesh.stage = Idle
         & !inv_input & !remote_write & !held_gets
         & forall e: entry_t do entry[e].kind = Free endforall
         & forall i: slot_t do isundefined(outbound[i].kind) endforall
         & response_used = 0 & !second.valid & !twb.valid & !dwb.valid;
end;

ruleset s: source_t; e: entry_t do
  rule "clock"
    (accepting | !quiet()) & ready(s, e)
  ==>
  begin
    clock(true, s, e);
  end;
end;

rule "clock without issue"
  (accepting | !quiet())
  & !exists s: source_t do exists e: entry_t do ready(s, e) endexists endexists
==>
begin
  clock(false, Port0, 0);
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for w: way_t do
    undefine tags[w];
    tags[w].valid := false;
  end;
  undefine lines;
  undefine twb;
  twb.valid := false;
  undefine dwb;
  dwb.valid := false;
  undefine first;
  first.valid := false;
  undefine second;
  second.valid := false;
  for e: entry_t do
    undefine entry[e];
    entry[e].kind := Free;
  end;
  for p: port_t do
    undefine port[p];
    port[p].stage := Idle;
  end;
  undefine mesh;
  mesh.stage := Idle;
  inv_input := false;
  undefine outbound;
  outbound_used := 0;
  response_used := 0;
  response_queue := 0;
  for l: line_t do
    for b: byte_t do
      memory[l][b] := false;
      latest[l][b] := false;
    end;
    remote_copy[l] := false;
  end;
  remote_marked := false;
  replica_shared := false;
  remote_write := false;
  held_gets := false;
  undefine held_gets_id;
  accepting := true;
  idle_toggle := false;
end;

-- ----------------------------------------------------------------------------
-- Requests from the two ports and the remote cluster
-- ----------------------------------------------------------------------------

-- A write always changes its byte, so that a lost write is always seen.
-- Port 0 reads every line and writes line 0. Port 1 only writes line 0,
-- as the second source of back-to-back writes.
ruleset p: port_t; l: line_t; write: boolean; b: byte_t do
  rule "port request"
    accepting & port[p].stage = Idle
    & (write -> l = WRITTEN_LINE) & (!write -> b = 0 & p = 0)
  ==>
  begin
    undefine port[p];
    port[p].stage := Waiting;
    port[p].write := write;
    port[p].line := l;
    if write then
      port[p].byte := b;
      port[p].value := !latest[l][b];
    end;
  end;
end;

ruleset l: line_t; write: boolean do
  rule "remote request"
    accepting & mesh.stage = Idle & l = WRITTEN_LINE
    & (write -> REMOTE_WRITES = 1)
  ==>
  begin
    undefine mesh;
    mesh.stage := Waiting;
    mesh.write := write;
    mesh.line := l;
    if write then
      mesh.byte := 0;
      mesh.value := !latest[l][0];
    end;
  end;
end;

-- Another cluster writes the replica line at its home, which first
-- invalidates this cluster. Writes while this cluster is not a sharer are
-- left out, because nothing here can see them.
rule "remote write of the replica line"
  accepting & replica_shared & !remote_write
==>
begin
  remote_write := true;
  inv_input := true;
end;

-- ----------------------------------------------------------------------------
-- Delivery of outbound messages, in any order
-- ----------------------------------------------------------------------------

procedure land_replica(id: entry_t);
begin
  assert entry[id].kind = ReplicaRead & !entry[id].landed "Data the entry does not expect";
  entry[id].landed := true;
  entry[id].fill := latest[REPLICA_LINE];
  replica_shared := true;
end;

ruleset i: slot_t do
  rule "deliver"
    !isundefined(outbound[i].kind)
  ==>
  var m: message_t;
  begin
    m := outbound[i];
    undefine outbound[i];
    sort_outbound();
    outbound_used := outbound_used - 1;
    switch m.kind
    case GetS:
      if remote_write then
        held_gets := true;
        held_gets_id := m.id;
      else
        land_replica(m.id);
      end;
    case MemRead:
      assert entry[m.id].kind = HomeMiss & !entry[m.id].landed "MemData the entry does not expect";
      entry[m.id].landed := true;
      entry[m.id].fill := memory[m.line];
    case MemWrite:
      memory[m.line] := m.data;
      assert entry[m.id].writeback_open "MemWriteAck the entry does not expect";
      if entry[m.id].kind = Writeback then
        retire(m.id);
      else
        entry[m.id].writeback_open := false;
      end;
    case Data:
      assert mesh.stage = Issued & !mesh.write "Data the remote cluster does not expect";
      remote_copy[m.line] := !remote_marked;
      remote_marked := false;
      undefine mesh;
      mesh.stage := Idle;
    case WriteAck:
      assert mesh.stage = Issued & mesh.write "WriteAck the remote cluster does not expect";
      undefine mesh;
      mesh.stage := Idle;
    case InvAck:
      assert remote_write "InvAck the replica home does not expect";
      remote_write := false;
      replica_shared := false;
      for b: byte_t do
        latest[REPLICA_LINE][b] := !latest[REPLICA_LINE][b];
      end;
      if held_gets then
        held_gets := false;
        land_replica(held_gets_id);
        undefine held_gets_id;
      end;
    case Inv:
      remote_copy[m.line] := false;
      if mesh.stage = Issued & !mesh.write & mesh.line = m.line then
        remote_marked := true;
      end;
      assert entry[m.id].ack_pending "InvAck the entry does not expect";
      entry[m.id].ack_pending := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Invalidation engine, evictions, response channel
-- ----------------------------------------------------------------------------

ruleset e: entry_t do
  rule "send Inv"
    (entry[e].kind = Upgrade | entry[e].kind = Eviction)
    & entry[e].inv_pending & outbound_free(1)
  ==>
  begin
    outbound_used := outbound_used + 1;
    send(Inv, entry[e].line, e);
    entry[e].inv_pending := false;
  end;

  rule "close eviction"
    entry[e].kind = Eviction & !entry[e].inv_pending & !entry[e].ack_pending
    & !entry[e].writeback_open
  ==>
  begin
    retire(e);
  end;
end;

rule "stop requests"
  accepting
==>
begin
  accepting := false;
end;

-- Once the requests stop every open transaction must finish. A state that
-- cannot reach quiet loops on the clock alone, which the checker reports as
-- a deadlock.
rule "quiet"
  !accepting & quiet()
==>
begin
  idle_toggle := !idle_toggle;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function shared_now(l: line_t): boolean;
var t: set_word;
begin
  t := current_tags();
  return present(t, l) & t[way_of(t, l)].sharer;
end;

function sharer_read_only(): boolean;
var t: set_word;
begin
  t := current_tags();
  return forall w: way_t do !t[w].valid | !t[w].sharer | t[w].read_only endforall;
end;

invariant "the remote cluster's copy is in the sharer vector"
  forall l: line_t do
    !remote_copy[l] | shared_now(l)
    | exists e: entry_t do
        (entry[e].kind = Upgrade | entry[e].kind = Eviction) & entry[e].line = l
        & entry[e].ack_pending
      endexists
  endforall;

invariant "a line with sharers is read-only"
  sharer_read_only();

function replica_present_now(): boolean;
var t: set_word;
begin
  t := current_tags();
  return present(t, REPLICA_LINE);
end;

invariant "a replica is known to its home"
  !replica_present_now() | replica_shared;
