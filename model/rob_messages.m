-- Reorder protocol of one source at message level: sender, fabric paths,
-- tracker entry, hole timer, arbiter grants and core reset.

const
  W: 4;              -- window (16 in the design)
  SEQ: 16;           -- sequence space (2^16 in the design)
  HALF: SEQ / 2;
  SPREAD: HALF - W;  -- every copy in the fabric is less than this behind the newest cell
  CAP: 2;            -- cells in the fabric at once
  MMAX: 1;           -- largest MARGIN explored
  MAXLOSS: 2;        -- cells lost in a row before one is accepted
  MAXRESET: 1;       -- core resets after the start state
  OTHER: 1;          -- schedule entry naming a node without modelled traffic

  -- Mutants for make model-mutants, each of which must fail: 1 arm with
  -- MARGIN, 2 resync skip keeps the fresh flag, 3 no marker clear, 4 no void
  -- skip, 5 marker kept inside the window, 6 no watch restart when the fresh
  -- flag clears.
  MUTANT: 0;

type
  seq_t: 0..SEQ-1;
  win_t: 0..W-1;
  node_t: 0..OTHER;
  margin_t: 0..MMAX;
  count_t: 0..MMAX+1;
  slot_t: scalarset(CAP);
  path_t: enum {DIRECT, RELAY};
  class_t: enum {ORIG, LATE, DONE};
  grant_t: enum {NONE, REL, SKIP};

  -- A LATE copy is a fabric duplicate or a cell sent before the last core
  -- reset, and has no deadline. A DONE copy is one of a cell that was released
  -- or skipped since the reset. For an ORIG cell, due is 0 until a slot of its
  -- path and source starts, then the slot starts left before the fabric must
  -- have delivered it.
  msg_t: record
    seq: seq_t;
    path: path_t;
    class: class_t;
    due: count_t;
  end;

  entry_t: record
    e: seq_t;
    b: array [win_t] of boolean;
    dv: boolean;
    d: seq_t;
    fresh: boolean;
    seen_direct: boolean;
    seen_relay: boolean;
    armed: boolean;
    count: count_t;
    lost: boolean;
  end;

var
  margin: margin_t;
  next: seq_t;
  losses: 0..MAXLOSS;
  resets: 0..MAXRESET;
  full: array [slot_t] of boolean;
  fabric: array [slot_t] of msg_t;
  ent: entry_t;
  grant: array [0..1] of grant_t;
  synced: boolean;   -- ghost: a cell was accepted or a skip taken since the reset

-- functions

function offset(q: seq_t; base: seq_t): seq_t;
begin
  return (q + SEQ - base) % SEQ;
end;

function any_behind(): boolean;
begin
  for k: win_t do
    if k > 0 & ent.b[k] then return true; end;
  end;
  return false;
end;

function has_hole(): boolean;
begin
  return !ent.b[0] & (any_behind() | ent.dv);
end;

function on_time_in_fabric(q: seq_t): boolean;
begin
  return exists i: slot_t do full[i] & fabric[i].seq = q & fabric[i].class = ORIG endexists;
end;

procedure mark_done(q: seq_t);
begin
  for i: slot_t do
    if full[i] & fabric[i].seq = q & fabric[i].class != DONE then
      fabric[i].class := DONE;
      undefine fabric[i].due;
    end;
  end;
end;

procedure watch_clear();
begin
  ent.seen_direct := false;
  ent.seen_relay := false;
  ent.armed := false;
  undefine ent.count;
  ent.lost := false;
end;

-- A marker that the head has passed is cleared, and so is one that comes
-- within the window, because cells behind it may not have been sent when the
-- next watch starts.
procedure marker_check();
begin
  if MUTANT != 3 & ent.dv & !ent.fresh
     & (offset(ent.d, ent.e) >= HALF | (MUTANT != 5 & offset(ent.d, ent.e) < W)) then
    ent.dv := false;
    undefine ent.d;
  end;
end;

procedure move_head(n: seq_t);
begin
  if synced then
    assert n <= HALF "head moves backwards";
  end;
  for k: win_t do
    ent.b[k] := k + n < W & ent.b[k + n];
  end;
  ent.e := (ent.e + n) % SEQ;
  marker_check();
  watch_clear();
end;

-- Every rule that moves the head ends by shifting all sequence numbers so
-- that the head is 0. The rules only compare offsets modulo SEQ, so this
-- keeps one state of each class of shifted states.
procedure normalize();
var n: seq_t;
begin
  n := ent.e;
  next := offset(next, n);
  for i: slot_t do
    if full[i] then fabric[i].seq := offset(fabric[i].seq, n); end;
  end;
  if ent.dv then ent.d := offset(ent.d, n); end;
  ent.e := 0;
end;

-- tracker arrival

procedure arrive(q: seq_t; done: boolean);
var k: seq_t;
begin
  k := offset(q, ent.e);
  if k < W & !ent.b[k] then
    assert !done "cell accepted again after its release or skip";
    ent.b[k] := true;
    synced := true;
    if ent.fresh then
      -- First cell in step with the sender. Slots watched before it say
      -- nothing about the cells now in flight.
      ent.fresh := false;
      marker_check();
      if MUTANT != 6 then watch_clear(); end;
    end;
    if k = 0 then watch_clear(); end;
  elsif k < W then
    -- duplicate inside the window
  elsif ent.fresh | k < HALF then
    if !ent.dv | ent.fresh | offset(q, ent.d) < HALF then
      ent.dv := true;
      ent.d := q;
    end;
  else
    -- duplicate behind the head
  end;
end;

-- grant commits

procedure commit_release();
begin
  assert ent.b[0] "release without a head cell";
  mark_done(ent.e);
  move_head(1);
end;

procedure commit_skip();
var n: seq_t;
    found: boolean;
begin
  -- The head cell came in after the grant and closed the hole, so the skip is
  -- void and the head is released as usual.
  if !ent.lost & MUTANT != 4 then return; end;
  assert has_hole() "skip without a hole";

  found := false;
  n := 0;
  for k: win_t do
    if !found & ent.b[k] then
      found := true;
      n := k;
    end;
  end;
  if !found then
    n := offset((ent.d + 1) % SEQ, ent.e);
  end;

  -- a resync skip after a core reset says nothing about the cells in flight
  if !ent.fresh then
    for j: win_t do
      if j < n then
        assert !on_time_in_fabric((ent.e + j) % SEQ) "cell declared lost before its deadline";
      end;
    end;
    for j: seq_t do
      if j < n then mark_done((ent.e + j) % SEQ); end;
    end;
  end;

  if !found then
    ent.dv := false;
    undefine ent.d;
  end;
  move_head(n);

  -- The head now follows the sender, so offsets behind it are duplicates again.
  if !found & MUTANT != 2 then ent.fresh := false; end;
  synced := true;
end;

procedure entry_reset();
begin
  ent.e := 0;
  for k: win_t do ent.b[k] := false; end;
  ent.dv := false;
  undefine ent.d;
  ent.fresh := true;
  watch_clear();
  grant[0] := NONE;
  grant[1] := NONE;
  synced := false;
end;

-- start state: both ends out of reset, margin chosen once

ruleset m: margin_t do
  startstate "reset"
  begin
    margin := m;
    next := 0;
    losses := 0;
    resets := 0;
    for i: slot_t do
      full[i] := false;
      undefine fabric[i];
    end;
    entry_reset();
  end;
end;

-- sender

ruleset i: slot_t; p: path_t do
  rule "send"
    !full[i]
    & (ent.fresh | offset(next, ent.e) < HALF)
    & forall j: slot_t do
        !full[j] | (offset(next, fabric[j].seq) >= 1 & offset(next, fabric[j].seq) < SPREAD)
      endforall
  ==>
  begin
    full[i] := true;
    fabric[i].seq := next;
    fabric[i].path := p;
    fabric[i].class := ORIG;
    fabric[i].due := 0;
    next := (next + 1) % SEQ;
  end;
end;

-- fabric

ruleset i: slot_t do
  rule "deliver"
    full[i]
  ==>
  begin
    if fabric[i].class = ORIG
       & offset(fabric[i].seq, ent.e) < W & !ent.b[offset(fabric[i].seq, ent.e)] then
      losses := 0;
    end;
    arrive(fabric[i].seq, fabric[i].class = DONE);
    full[i] := false;
    undefine fabric[i];
  end;

  rule "lose"
    full[i] & (fabric[i].class != ORIG | losses < MAXLOSS)
  ==>
  begin
    if fabric[i].class = ORIG then losses := losses + 1; end;
    full[i] := false;
    undefine fabric[i];
  end;
end;

ruleset i: slot_t; j: slot_t do
  rule "duplicate"
    full[i] & !full[j]
  ==>
  begin
    full[j] := true;
    fabric[j].seq := fabric[i].seq;
    fabric[j].path := fabric[i].path;
    fabric[j].class := (fabric[i].class = DONE) ? DONE : LATE;
    undefine fabric[j].due;
  end;
end;

-- slot start with its schedule entry (source 0 or another node)

ruleset direct: node_t; relay: node_t do
  rule "slot start"
    forall j: slot_t do
      !full[j] | fabric[j].class != ORIG | fabric[j].due != 1
    endforall
  ==>
  var both: boolean;
  begin
    for j: slot_t do
      if full[j] & fabric[j].class = ORIG then
        if fabric[j].due = 0 then
          if (fabric[j].path = DIRECT & direct = 0) | (fabric[j].path = RELAY & relay = 0) then
            fabric[j].due := margin + 1;
          end;
        else
          fabric[j].due := fabric[j].due - 1;
        end;
      end;
    end;

    if has_hole() & !ent.lost then
      if ent.armed then
        ent.count := ent.count - 1;
        if ent.count = 0 then
          ent.armed := false;
          undefine ent.count;
          ent.lost := true;
        end;
      else
        both := ent.seen_direct & ent.seen_relay;
        ent.seen_direct := ent.seen_direct | direct = 0;
        ent.seen_relay := ent.seen_relay | relay = 0;
        if !both & ent.seen_direct & ent.seen_relay then
          if MUTANT = 1 & margin = 0 then
            ent.lost := true;
          else
            ent.armed := true;
            ent.count := (MUTANT = 1) ? margin : margin + 1;
          end;
        end;
      end;
    end;
  end;
end;

-- arbiter

rule "grant release"
  (grant[0] = NONE & ent.b[0]) | (grant[0] = REL & grant[1] = NONE & ent.b[1])
==>
begin
  if grant[0] = NONE then grant[0] := REL; else grant[1] := REL; end;
end;

rule "grant skip"
  grant[0] = NONE & ent.lost
==>
begin
  grant[0] := SKIP;
end;

rule "commit"
  grant[0] != NONE
==>
begin
  if grant[0] = REL then
    commit_release();
  else
    commit_skip();
  end;
  grant[0] := grant[1];
  grant[1] := NONE;
  normalize();
end;

-- core reset: the sender is not reset, cells in the fabric lose their deadline

rule "core reset"
  resets < MAXRESET
==>
begin
  resets := resets + 1;
  for i: slot_t do
    if full[i] & fabric[i].class != LATE then
      fabric[i].class := LATE;
      undefine fabric[i].due;
    end;
  end;
  entry_reset();
end;

-- properties

invariant "lost only with a hole"
  ent.lost -> has_hole();

invariant "armed only with both seen bits"
  ent.armed -> (has_hole() & ent.seen_direct & ent.seen_relay & !ent.lost);

invariant "watch idle without a hole"
  !has_hole() -> (!ent.seen_direct & !ent.seen_relay & !ent.armed & !ent.lost);

invariant "sender within half the space of the head"
  !ent.fresh -> offset(next, ent.e) <= HALF;

liveness "stream catches up"
  ent.e = next;
