const
  LANES: 2;
  BANKS: 2;
  WAYS: 2;
  BLOCKS: 4;
  ROWS: 2;                -- one row per AXI beat
  SEQUENCE: 3;            -- blocks per token
  TOKENS: 1;
  CREDITS: 2;
  ENTRIES: 2;
  HOLD_WOKEN: true;       -- lanes woken at once join the hold
  READ_ERRORS: true;
  NOC_RESET: true;

type
  Lane: 0..LANES-1;
  Bank: 0..BANKS-1;
  Way: 0..WAYS-1;
  Block: 0..BLOCKS-1;
  Row: 0..ROWS-1;
  Position: 0..TOKENS*SEQUENCE*ROWS;    -- the last is past the end
  Content: 0..BLOCKS*ROWS-1;
  Slot: 0..CREDITS-1;
  Credit: 0..CREDITS;
  Entry: 0..ENTRIES-1;
  Depth: 0..ENTRIES;
  Epoch: 0..1;
  LaneMask: array [Lane] of boolean;

  Request: record
    position: Position;
    epoch: Epoch;
    granted: boolean;
    hit: boolean;
  end;

  MissRecord: record
    epoch: Epoch;
    block: Block;
  end;

  LaneState: record
    epoch: Epoch;
    issue: Position;
    expect: Position;
    waiting: boolean;
    woken: boolean;       -- wake ahead of the miss return
    used: Credit;
    flight: array [Slot] of Request;
    misses: Credit;
    miss: array [Slot] of MissRecord;
  end;

  Phase: enum { FREE, ALLOCATE, ALLOCATING, READ, READING, FILLING, FINALIZING, HOLDING };
  Result: enum { PRESENT, VICTIM, NONE };

  EntryState: record
    phase: Phase;
    block: Block;
    way: Way;
    result: Result;
    waiting: LaneMask;
    held: LaneMask;
    beat: array [Row] of boolean;
    filled: array [Row] of boolean;
    failed: boolean;
  end;

  Owed: record
    block: Block;
    way: Way;
  end;

var
  lane: array [Lane] of LaneState;
  expected: array [Lane] of Epoch;
  wake: array [Lane] of boolean;
  entry: array [Entry] of EntryState;
  valid: array [Bank] of array [Way] of boolean;
  tag: array [Bank] of array [Way] of Block;
  data: array [Bank] of array [Way] of array [Row] of Content;
  lru: array [Bank] of Way;
  busy: array [Bank] of boolean;    -- tag read-modify-write in flight
  reads: Depth;
  read: array [Entry] of Entry;
  beat: Row;

  -- checks only
  filling: array [Bank] of array [Way] of boolean;
  unread: array [Lane] of boolean;
  owed: array [Lane] of Owed;

-- ADDRESS MAP AND TOKENS

-- lane 0 reads blocks 0, 3, 1 and lane 1 reads 1, 3, 2, block 3 in bank 1
function BlockOf(l: Lane; p: Position): Block;
var s: 0..SEQUENCE-1;
begin
  s := (p / ROWS) % SEQUENCE;
  if s = 1 then return 3; endif;
  if l = 0 then return s / 2; else return s / 2 + 1; endif;
end;

function RowOf(p: Position): Row;
begin
  return p % ROWS;
end;

function BankOf(b: Block): Bank;
begin
  if b = BLOCKS - 1 then return 1; else return 0; endif;
end;

function ContentOf(b: Block; r: Row): Content;
begin
  return b * ROWS + r;
end;

function Other(w: Way): Way;
begin
  if WAYS = 1 then return 0; else return 1 - w; endif;
end;

function Flip(e: Epoch): Epoch;
begin
  return 1 - e;
end;

function Missed(l: Lane): Credit;
var n: Credit;
begin
  n := 0;
  for s: Slot do
    if s < lane[l].used then
      if lane[l].flight[s].granted then
        if !lane[l].flight[s].hit then n := n + 1; endif;
      endif;
    endif;
  endfor;
  return n;
end;

function Finished(): boolean;
begin
  return forall l: Lane do lane[l].expect = TOKENS*SEQUENCE*ROWS endforall
       & forall e: Entry do entry[e].phase = FREE endforall
       & reads = 0;
end;

function Holds(e: Entry): boolean;
begin
  return entry[e].phase = READ | entry[e].phase = READING | entry[e].phase = FILLING
       | entry[e].phase = FINALIZING | entry[e].phase = HOLDING;
end;

startstate
begin
  for l: Lane do
    lane[l].epoch := 0;
    lane[l].issue := 0;
    lane[l].expect := 0;
    lane[l].waiting := false;
    lane[l].woken := false;
    lane[l].used := 0;
    lane[l].misses := 0;
    undefine lane[l].flight;
    undefine lane[l].miss;
    expected[l] := 0;
    wake[l] := false;
    unread[l] := false;
    undefine owed[l];
  endfor;
  for e: Entry do
    undefine entry[e];
    entry[e].phase := FREE;
  endfor;
  for k: Bank do
    for w: Way do
      valid[k][w] := false;
      undefine tag[k][w];
      undefine data[k][w];
      filling[k][w] := false;
    endfor;
    lru[k] := 0;
    busy[k] := false;
  endfor;
  reads := 0;
  undefine read;
  beat := 0;
end;

-- MISS HANDLER

procedure SendWake(l: Lane; e: Entry);
begin
  assert !wake[l] & !unread[l] "second wake for a lane";
  wake[l] := true;
  unread[l] := true;
  owed[l].block := entry[e].block;
  owed[l].way := entry[e].way;
end;

procedure WakeWaiting(e: Entry);
begin
  for l: Lane do
    if entry[e].waiting[l] then
      SendWake(l, e);
      entry[e].held[l] := true;
      entry[e].waiting[l] := false;
    endif;
  endfor;
  entry[e].phase := HOLDING;
end;

procedure Accept(l: Lane; b: Block);
var found: boolean;
begin
  found := false;
  for e: Entry do
    if entry[e].phase != FREE & entry[e].block = b then
      assert !entry[e].waiting[l] & !entry[e].held[l] "lane already in an entry";
      found := true;
      if entry[e].phase = HOLDING then
        SendWake(l, e);
        if HOLD_WOKEN then entry[e].held[l] := true; endif;
      else
        entry[e].waiting[l] := true;
      endif;
    endif;
  endfor;
  if !found then
    for e: Entry do
      if !found & entry[e].phase = FREE then
        found := true;
        entry[e].phase := ALLOCATE;
        entry[e].block := b;
        for m: Lane do
          entry[e].waiting[m] := (m = l);
          entry[e].held[m] := false;
        endfor;
      endif;
    endfor;
    assert found "no free entry";
  endif;
end;

procedure Release(e: Entry);
var any: boolean;
begin
  any := false;
  for l: Lane do
    if entry[e].held[l] then any := true; endif;
  endfor;
  if !any then
    undefine entry[e];
    entry[e].phase := FREE;
  endif;
end;

-- LANES

ruleset l: Lane do
  rule "issue"
    !lane[l].waiting & lane[l].used < CREDITS & lane[l].issue < TOKENS*SEQUENCE*ROWS
  ==>
  begin
    lane[l].flight[lane[l].used].position := lane[l].issue;
    lane[l].flight[lane[l].used].epoch := lane[l].epoch;
    lane[l].flight[lane[l].used].granted := false;
    lane[l].used := lane[l].used + 1;
    lane[l].issue := lane[l].issue + 1;
  end;
end;

-- Each grant is a lookup. A merged grant behaves as two grants in a row.
ruleset l: Lane; s: Slot do
  rule "grant"
    s < lane[l].used & !lane[l].flight[s].granted
    & (s = 0 | lane[l].flight[s = 0 ? 0 : s - 1].granted)
  ==>
  var p: Position; b: Block; k: Bank; hit: boolean; way: Way;
  begin
    p := lane[l].flight[s].position;
    b := BlockOf(l, p);
    k := BankOf(b);
    hit := false;
    for w: Way do
      if valid[k][w] & tag[k][w] = b then
        assert !hit "block valid in two ways";
        hit := true;
        way := w;
      endif;
    endfor;
    lane[l].flight[s].granted := true;
    lane[l].flight[s].hit := hit;
    -- Data is checked at the lookup, because a wrong row is an error even when the lane drops it.
    if hit then
      assert data[k][way][RowOf(p)] = ContentOf(b, RowOf(p)) "hit returns another block's row";
      lru[k] := Other(way);
    else
      assert lane[l].misses < CREDITS "miss record overflow";
      lane[l].miss[lane[l].misses].epoch := lane[l].flight[s].epoch;
      lane[l].miss[lane[l].misses].block := b;
      lane[l].misses := lane[l].misses + 1;
    endif;

    -- hold release
    if lane[l].flight[s].epoch = expected[l] then
      if unread[l] then
        assert owed[l].block = b "first request after a wake is not the missed block";
        unread[l] := false;
        undefine owed[l];
      endif;
      for e: Entry do
        if entry[e].phase = HOLDING & entry[e].held[l] then
          entry[e].held[l] := false;
          Release(e);
        endif;
      endfor;
    endif;
  end;
end;

ruleset l: Lane do
  -- The collector sees a bank output three cycles before the lane does.
  rule "return"
    lane[l].used > 0 & lane[l].flight[0].granted
    & (lane[l].flight[0].hit | lane[l].misses < Missed(l))
  ==>
  var r: Request;
  begin
    r := lane[l].flight[0];
    for s: Slot do
      if s < lane[l].used - 1 then
        lane[l].flight[s] := lane[l].flight[s + 1];
      endif;
    endfor;
    lane[l].used := lane[l].used - 1;
    undefine lane[l].flight[lane[l].used];

    if r.epoch = lane[l].epoch then
      assert !lane[l].waiting "return of the current epoch while waiting";
      assert r.position = lane[l].expect "row out of order";
      if r.hit then
        lane[l].expect := lane[l].expect + 1;
      else
        lane[l].epoch := Flip(lane[l].epoch);
        lane[l].issue := r.position;
        if lane[l].woken then
          lane[l].woken := false;
        else
          lane[l].waiting := true;
        endif;
      endif;
    endif;
  end;
end;

ruleset l: Lane do
  rule "wake"
    wake[l]
  ==>
  begin
    wake[l] := false;
    assert !lane[l].woken "second wake before the miss return";
    if lane[l].waiting then
      lane[l].waiting := false;
    else
      lane[l].woken := true;
    endif;
  end;
end;

-- MISS COLLECTOR

ruleset l: Lane do
  rule "collect"
    lane[l].misses > 0
  ==>
  var r: MissRecord;
  begin
    r := lane[l].miss[0];
    for s: Slot do
      if s < lane[l].misses - 1 then
        lane[l].miss[s] := lane[l].miss[s + 1];
      endif;
    endfor;
    lane[l].misses := lane[l].misses - 1;
    undefine lane[l].miss[lane[l].misses];
    if r.epoch = expected[l] then
      expected[l] := Flip(expected[l]);
      Accept(l, r.block);
    endif;
  end;
end;

-- ENTRY STEPS

ruleset e: Entry do
  rule "alloc"
    entry[e].phase = ALLOCATE & !busy[BankOf(entry[e].block)]
  ==>
  var k: Bank; lock: array [Way] of boolean; found: boolean; way: Way;
  begin
    k := BankOf(entry[e].block);
    for w: Way do lock[w] := false; endfor;
    for o: Entry do
      if o != e & Holds(o) then
        if BankOf(entry[o].block) = k then lock[entry[o].way] := true; endif;
      endif;
    endfor;

    found := false;
    for w: Way do
      if valid[k][w] & tag[k][w] = entry[e].block then
        found := true;
        way := w;
      endif;
    endfor;
    if found then
      entry[e].result := PRESENT;
    else
      for w: Way do
        if !found & !valid[k][w] & !lock[w] then found := true; way := w; endif;
      endfor;
      if !found & !lock[lru[k]] then found := true; way := lru[k]; endif;
      for w: Way do
        if !found & !lock[w] then found := true; way := w; endif;
      endfor;
      if found then
        entry[e].result := VICTIM;
        assert !filling[k][way] "victim is being filled";
        for m: Lane do
          if unread[m] then
            assert !(BankOf(owed[m].block) = k & owed[m].way = way) "victim not yet read by a woken lane";
          endif;
        endfor;
      else
        entry[e].result := NONE;
      endif;
    endif;
    if found then entry[e].way := way; endif;
    busy[k] := true;
    entry[e].phase := ALLOCATING;
  end;

  rule "alloc tagwrite"
    entry[e].phase = ALLOCATING
  ==>
  var k: Bank;
  begin
    k := BankOf(entry[e].block);
    busy[k] := false;
    switch entry[e].result
    case PRESENT:
      WakeWaiting(e);
    case VICTIM:
      valid[k][entry[e].way] := false;
      tag[k][entry[e].way] := entry[e].block;
      filling[k][entry[e].way] := true;
      entry[e].phase := READ;
    case NONE:
      entry[e].phase := ALLOCATE;
    endswitch;
    undefine entry[e].result;
  end;

  rule "read address"
    entry[e].phase = READ
  ==>
  begin
    read[reads] := e;
    reads := reads + 1;
    for r: Row do
      entry[e].beat[r] := false;
      entry[e].filled[r] := false;
    endfor;
    entry[e].failed := false;
    entry[e].phase := READING;
  end;

  ruleset r: Row do
    rule "fill"
      (entry[e].phase = READING | entry[e].phase = FILLING)
      & entry[e].beat[r] & !entry[e].filled[r]
    ==>
    var k: Bank;
    begin
      k := BankOf(entry[e].block);
      assert !valid[k][entry[e].way] "fill into a valid way";
      assert tag[k][entry[e].way] = entry[e].block "fill into a way of another block";
      data[k][entry[e].way][r] := ContentOf(entry[e].block, r);
      entry[e].filled[r] := true;
    end;
  end;

  rule "final"
    entry[e].phase = FILLING & !busy[BankOf(entry[e].block)]
    & forall r: Row do entry[e].filled[r] endforall
  ==>
  var k: Bank;
  begin
    k := BankOf(entry[e].block);
    busy[k] := true;
    lru[k] := Other(entry[e].way);
    entry[e].phase := FINALIZING;
  end;

  rule "final tagwrite"
    entry[e].phase = FINALIZING
  ==>
  var k: Bank;
  begin
    k := BankOf(entry[e].block);
    busy[k] := false;
    valid[k][entry[e].way] := true;
    filling[k][entry[e].way] := false;
    undefine entry[e].beat;
    undefine entry[e].filled;
    undefine entry[e].failed;
    WakeWaiting(e);
  end;
end;

-- AXI

ruleset okay: boolean do
  rule "read beat"
    reads > 0 & (okay | READ_ERRORS)
  ==>
  var e: Entry;
  begin
    e := read[0];
    if okay then
      entry[e].beat[beat] := true;
    else
      entry[e].failed := true;
    endif;
    if beat < ROWS - 1 then
      beat := beat + 1;
    else
      beat := 0;
      for i: Entry do
        if i < reads - 1 then read[i] := read[i + 1]; endif;
      endfor;
      reads := reads - 1;
      undefine read[reads];
      if entry[e].failed then
        entry[e].phase := READ;
        undefine entry[e].beat;
        undefine entry[e].filled;
        undefine entry[e].failed;
      else
        entry[e].phase := FILLING;
      endif;
    endif;
  end;
end;

-- Reads in the NoC are lost, a single received beat is dropped.
rule "noc reset"
  NOC_RESET & reads > 0
==>
begin
  for e: Entry do
    if entry[e].phase = READING then
      entry[e].phase := READ;
      undefine entry[e].beat;
      undefine entry[e].filled;
      undefine entry[e].failed;
    endif;
  endfor;
  reads := 0;
  undefine read;
  beat := 0;
end;

-- The end state is not a deadlock.
rule "finished"
  Finished()
==>
begin
end;

-- PROPERTIES

invariant "one entry per block"
  forall e: Entry do forall o: Entry do
    (e != o & entry[e].phase != FREE & entry[o].phase != FREE) -> entry[e].block != entry[o].block
  endforall endforall;

invariant "held ways distinct"
  forall e: Entry do forall o: Entry do
    (e != o & Holds(e) & Holds(o) & BankOf(entry[e].block) = BankOf(entry[o].block))
    -> entry[e].way != entry[o].way
  endforall endforall;

ruleset l: Lane do
  liveness "waiting lane woken" !lane[l].waiting;
end;

liveness "lanes finish" Finished();

ruleset l: Lane do
  cover "wake before miss return" lane[l].woken;
end;

ruleset e: Entry do
  cover "alloc present" entry[e].phase = ALLOCATING & entry[e].result = PRESENT;
  cover "alloc victim" entry[e].phase = ALLOCATING & entry[e].result = VICTIM;
  cover "valid victim" entry[e].phase = ALLOCATING & entry[e].result = VICTIM
                       & valid[BankOf(entry[e].block)][entry[e].way];
  cover "two lanes on one entry" entry[e].phase != FREE & forall l: Lane do entry[e].waiting[l] endforall;
end;

cover "two entries" forall e: Entry do entry[e].phase != FREE endforall;
cover "woken lane before its read" exists l: Lane do unread[l] endexists;
