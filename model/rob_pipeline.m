-- Tracker pipeline of two sources, one clock edge per rule: header, R and W
-- stages, entry correction, grants, bank slip, read commit, loss skip and
-- tracker configuration writes, with the cell buffer slots behind them.

const
  W: 4;              -- window (16 in the design)
  SEQ: 8;            -- sequence space
  NB: 2;             -- banks, bank = seq mod NB (seq[1:0] of 4 in the design)
  NS: 2;             -- sources

  -- Mutants for make model-mutants, each of which must fail: 1 release
  -- commits at the grant, 2 no correction in W, 3 no request on B[1],
  -- 4 grant of a source whose TRACKER write is in W, 5 no bank slip.
  MUTANT: 0;

type
  seq_t: 0..SEQ-1;
  win_t: 0..W-1;
  lap_t: 0..1;
  src_t: scalarset(NS);
  cell_t: enum {DATA, CFG};
  phase_t: enum {IDLE, HEADER, WSTAGE};
  kind_t: enum {REL, SKIP};
  commit_t: enum {NOTHING, RELEASED, SKIPPED};
  beat_t: enum {NOBEAT, BEAT0, BEAT1};

  entry_t: record
    e: seq_t;
    b: array [win_t] of boolean;
    lost: boolean;
  end;

  -- buffer slot seq mod W of a source, with the lap bit of the cell in it
  slot_t: record
    held: boolean;
    lap: lap_t;
  end;

  grant_t: record
    valid: boolean;
    kind: kind_t;
    src: src_t;
    seq: seq_t;
    cancelled: boolean;
  end;

var
  ent: array [src_t] of entry_t;
  buf: array [src_t] of array [win_t] of slot_t;

  -- ingress: header register, snapshot taken at edge 0, commit seen at edge 0
  phase: phase_t;
  hdr_type: cell_t;
  hdr_src: src_t;
  hdr_val: seq_t;
  snap: entry_t;
  edge0: commit_t;

  -- arbiter grant (rd_req cycle) and a read held for one cycle by a bank slip
  gnt: grant_t;
  hold: grant_t;

-- functions

function bank(q: seq_t): 0..NB-1;
begin
  return q % NB;
end;

function lap(q: seq_t): lap_t;
begin
  return (q / W) % 2;
end;

function offset(q: seq_t; base: seq_t): seq_t;
begin
  return (q + SEQ - base) % SEQ;
end;

function first_present(x: entry_t): win_t;
begin
  for k: win_t do
    if x.b[k] then return k; end;
  end;
  return 0;
end;

function has_hole(x: entry_t): boolean;
begin
  return !x.b[0] & exists k: win_t do x.b[k] endexists;
end;

function shifted(x: entry_t; n: seq_t): entry_t;
var y: entry_t;
begin
  y.e := (x.e + n) % SEQ;
  for k: win_t do
    y.b[k] := k + n < W & x.b[k + n];
  end;
  y.lost := false;
  return y;
end;

-- entry after a commit of the given kind
function committed(x: entry_t; c: commit_t): entry_t;
begin
  if c = RELEASED then
    return shifted(x, 1);
  elsif c = SKIPPED then
    return shifted(x, first_present(x));
  else
    return x;
  end;
end;

function releases_in_flight(s: src_t): 0..2;
var n: 0..2;
begin
  n := 0;
  if gnt.valid & gnt.kind = REL & gnt.src = s & !gnt.cancelled then n := n + 1; end;
  if hold.valid & hold.src = s & !hold.cancelled then n := n + 1; end;
  return n;
end;

function skip_in_flight(s: src_t): boolean;
begin
  return gnt.valid & gnt.kind = SKIP & gnt.src = s;
end;

function wants_release(s: src_t): boolean;
var n: 0..2;
begin
  n := releases_in_flight(s);
  if MUTANT = 1 then
    return n <= 1 & ent[s].b[0];
  end;
  return (n = 0 & ent[s].b[0]) | (MUTANT != 3 & n = 1 & ent[s].b[1]);
end;

function wants_skip(s: src_t): boolean;
begin
  return ent[s].lost & releases_in_flight(s) = 0 & !skip_in_flight(s);
end;

function masked(s: src_t): boolean;
begin
  return MUTANT != 4 & phase = WSTAGE & hdr_type = CFG & hdr_src = s;
end;

function requests(s: src_t; credit: boolean): boolean;
begin
  return !masked(s) & ((credit & wants_release(s)) | wants_skip(s));
end;

-- Each source is shifted by an even amount so that its head is 0 or 1. Only
-- offsets, banks (seq mod 2) and equality of laps are compared, and a shift
-- by an even amount rotates the source's buffer slots without changing banks.
procedure normalize();
var n: seq_t;
    old: array [win_t] of slot_t;
begin
  for s: src_t do
    n := ent[s].e - ent[s].e % 2;
    if n != 0 then
      ent[s].e := ent[s].e - n;
      old := buf[s];
      for k: win_t do
        -- slot k now holds the cell of slot (k + n) mod W, renumbered
        buf[s][k].held := old[(k + n) % W].held;
        if old[(k + n) % W].held then
          buf[s][k].lap := lap((old[(k + n) % W].lap * W + (k + n) % W + SEQ - n) % SEQ);
        else
          undefine buf[s][k].lap;
        end;
      end;
      if phase != IDLE & hdr_src = s then
        hdr_val := offset(hdr_val, n);
      end;
      if phase = WSTAGE & hdr_type = DATA & hdr_src = s then
        snap.e := offset(snap.e, n);
      end;
      if gnt.valid & gnt.kind = REL & gnt.src = s then gnt.seq := offset(gnt.seq, n); end;
      if hold.valid & hold.src = s then hold.seq := offset(hold.seq, n); end;
    end;
  end;
end;

procedure clear_grant(var g: grant_t);
begin
  g.valid := false;
  undefine g.kind;
  undefine g.src;
  undefine g.seq;
  undefine g.cancelled;
end;

startstate "reset"
begin
  for s: src_t do
    ent[s].e := 0;
    for k: win_t do
      ent[s].b[k] := false;
      buf[s][k].held := false;
      undefine buf[s][k].lap;
    end;
    ent[s].lost := false;
  end;
  phase := IDLE;
  undefine hdr_type;
  undefine hdr_src;
  undefine hdr_val;
  undefine snap;
  undefine edge0;
  clear_grant(gnt);
  clear_grant(hold);
end;

-- One rising edge of clk_core. The inputs of the cycle before it are the
-- beat on the bus and the egress and record credit.

procedure edge(beat: beat_t; btype: cell_t; bsrc: src_t; bval: seq_t;
               credit: boolean; psrc: src_t);
var fire: grant_t;
    next_hold: grant_t;
    g: grant_t;
    data_w: boolean;
    cfg_w: boolean;
    accept: boolean;
    commit: commit_t;
    csrc: src_t;
    cur: entry_t;
    k: seq_t;
    s: src_t;
    slip: boolean;
    gsrc: src_t;
    pick: boolean;
    old: array [src_t] of entry_t;
begin
  data_w := phase = WSTAGE & hdr_type = DATA;
  cfg_w := phase = WSTAGE & hdr_type = CFG;
  old := ent;

  -- every source whose next cell is present asks for it
  for t: src_t do
    if MUTANT != 1 & credit & !masked(t) & releases_in_flight(t) <= 1 then
      if ent[t].b[releases_in_flight(t)] & !skip_in_flight(t) then
        assert wants_release(t) "next cell present but no request";
      end;
    end;
  end;

  -- bank read: a held read goes first, a new one slips behind a W write
  clear_grant(fire);
  clear_grant(next_hold);
  assert !(hold.valid & gnt.valid) "two reads in one cycle";
  if hold.valid then
    fire := hold;
  elsif gnt.valid & gnt.kind = REL then
    slip := MUTANT != 5 & data_w & bank(hdr_val) = bank(gnt.seq);
    if slip then
      next_hold := gnt;
    else
      fire := gnt;
    end;
  end;

  -- grant registered at this edge, from the entries before it
  clear_grant(g);
  pick := false;
  undefine gsrc;
  if !gnt.valid then
    if requests(psrc, credit) then
      pick := true;
      gsrc := psrc;
    else
      for t: src_t do
        if requests(t, credit) then
          pick := true;
          gsrc := t;
        end;
      end;
    end;
  end;
  if pick then
    g.valid := true;
    g.src := gsrc;
    g.cancelled := false;
    if credit & wants_release(gsrc) then
      g.kind := REL;
      if MUTANT = 1 then
        g.seq := ent[gsrc].e;
      else
        g.seq := (ent[gsrc].e + releases_in_flight(gsrc)) % SEQ;
      end;
    else
      g.kind := SKIP;
    end;
  end;

  -- commit at this edge: the release at its read edge, a skip at the end of
  -- its grant cycle
  commit := NOTHING;
  undefine csrc;
  if MUTANT = 1 then
    if g.valid & g.kind = REL then
      commit := RELEASED;
      csrc := g.src;
    end;
  elsif fire.valid & !fire.cancelled then
    assert ent[fire.src].b[0] & ent[fire.src].e = fire.seq "release out of order";
    commit := RELEASED;
    csrc := fire.src;
  end;
  if gnt.valid & gnt.kind = SKIP & !gnt.cancelled & ent[gnt.src].lost then
    -- a skip whose hole closed after the grant is void
    assert has_hole(ent[gnt.src]) "skip without a hole";
    assert commit = NOTHING "release and skip at one edge";
    commit := SKIPPED;
    csrc := gnt.src;
  end;

  -- buffer read
  if fire.valid then
    s := fire.src;
    assert buf[s][fire.seq % W].held "read of an empty slot";
    assert buf[s][fire.seq % W].lap = lap(fire.seq) "read returns another cell";
    buf[s][fire.seq % W].held := false;
    undefine buf[s][fire.seq % W].lap;
  end;

  -- W stage of a data cell: correct the snapshot for the commit at edge 0,
  -- then class the cell against the entry after the commit at this edge
  accept := false;
  if data_w then
    s := hdr_src;
    cur := snap;
    if MUTANT != 2 then
      cur := committed(cur, edge0);
    end;
    assert cur.e = old[s].e & cur.b = old[s].b "corrected entry differs from the table";
    if commit != NOTHING & csrc = s then
      cur := committed(cur, commit);
    end;
    k := offset(hdr_val, cur.e);
    accept := k < W & !cur.b[k];
    if accept then
      if fire.valid then
        assert bank(fire.seq) != bank(hdr_val) "bank read and written at one edge";
      end;
      assert !buf[s][hdr_val % W].held "write over an unread slot";
      buf[s][hdr_val % W].held := true;
      buf[s][hdr_val % W].lap := lap(hdr_val);
    end;
  end;

  -- one next-state function per entry: commit, arrival, loss, TRACKER write
  for t: src_t do
    cur := old[t];
    if commit != NOTHING & csrc = t then
      cur := committed(cur, commit);
    end;
    if data_w & hdr_src = t then
      k := offset(hdr_val, cur.e);
      if k < W & !cur.b[k] then
        cur.b[k] := true;
        if k = 0 then cur.lost := false; end;
      end;
    end;
    if cfg_w & hdr_src = t then
      -- reads granted before still happen, other cells are abandoned
      cur.e := hdr_val;
      cur.lost := false;
      for j: win_t do
        cur.b[j] := false;
        if !((next_hold.valid & next_hold.src = t & next_hold.seq % W = j)
             | (g.valid & g.kind = REL & g.src = t & g.seq % W = j)) then
          buf[t][j].held := false;
          undefine buf[t][j].lap;
        end;
      end;
      if next_hold.valid & next_hold.src = t then next_hold.cancelled := true; end;
      if g.valid & g.src = t then
        -- only reachable without the mask of the configuration W slot
        assert MUTANT = 4 "grant of a source while its entry is written";
      end;
    end;
    ent[t] := cur;
  end;

  -- ingress and the snapshot at edge 0
  if phase = HEADER & beat = BEAT1 then
    phase := WSTAGE;
    if hdr_type = DATA then
      snap := old[hdr_src];
      if commit != NOTHING & csrc = hdr_src then
        edge0 := commit;
      else
        edge0 := NOTHING;
      end;
    else
      undefine snap;
      undefine edge0;
    end;
  elsif beat = BEAT0 then
    phase := HEADER;
    hdr_type := btype;
    hdr_src := bsrc;
    hdr_val := bval;
    undefine snap;
    undefine edge0;
  else
    if phase != HEADER then
      phase := IDLE;
      undefine hdr_type;
      undefine hdr_src;
      undefine hdr_val;
    end;
    undefine snap;
    undefine edge0;
  end;

  gnt := g;
  hold := next_hold;
  normalize();
end;

-- The arbiter grants whenever a request is allowed, one grant in any two
-- cycles, and prefers psrc when both sources request.
ruleset credit: boolean; psrc: src_t do

  rule "bus idle"
    true
  ==>
  begin
    edge(NOBEAT, DATA, psrc, 0, credit, psrc);
  end;

  rule "beat 1"
    phase = HEADER
  ==>
  begin
    edge(BEAT1, DATA, psrc, 0, credit, psrc);
  end;

  ruleset btype: cell_t; bsrc: src_t; bval: seq_t do
    rule "beat 0"
      phase != HEADER
    ==>
    begin
      edge(BEAT0, btype, bsrc, bval, credit, psrc);
    end;
  end;
end;

-- The hole timer sets the lost flag of a source with a hole. Doing it between
-- edges is the same as setting it at the edge before, where it loses against
-- a head move of that edge.
ruleset lsrc: src_t do
  rule "loss declared"
    has_hole(ent[lsrc]) & !ent[lsrc].lost
  ==>
  begin
    ent[lsrc].lost := true;
  end;
end;

invariant "releases in flight"
  forall t: src_t do releases_in_flight(t) <= 2 endforall;

invariant "buffer holds every present cell"
  forall t: src_t do
    forall j: win_t do
      ent[t].b[j] -> (buf[t][(ent[t].e + j) % W].held
                      & buf[t][(ent[t].e + j) % W].lap = lap((ent[t].e + j) % SEQ))
    endforall
  endforall;

liveness "heads drain"
  forall t: src_t do !ent[t].b[0] endforall;
