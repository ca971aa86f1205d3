const
  WAYS: 2;                -- one tag word
  BLOCKS: 3;
  ROWS: 2;
  ENTRIES: 3;
  ONE_RMW: true;          -- at most one tag read-modify-write in flight
  ALLOC_AFTER_RESULT: true;

type
  Way: 0..WAYS-1;
  Block: 0..BLOCKS-1;
  Row: 0..ROWS-1;
  Content: 0..BLOCKS*ROWS-1;
  Entry: 0..ENTRIES-1;

  Op: enum { IDLE, LOOKUP, ALLOC, TAGWRITE, FINAL, FILL };
  Result: enum { PRESENT, VICTIM, NONE };
  Phase: enum { FREE, ALLOCATE, ALLOCATING, FILLING, FINALIZING, HOLDING };

  TagWord: record
    valid: array [Way] of boolean;
    block: array [Way] of Block;
  end;

  Stage: record
    op: Op;
    entry: Entry;
    block: Block;
    row: Row;             -- FILL
    way: Way;
    lock: array [Way] of boolean;
    tags: TagWord;        -- tag SRAM output
    hit: boolean;
    result: Result;
  end;

  EntryState: record
    phase: Phase;
    block: Block;
    way: Way;
    filled: array [Row] of boolean;
  end;

var
  s3: Stage;              -- command register
  s4: Stage;              -- tag compare, data SRAM address
  s5: Stage;              -- data SRAM out
  s6: Stage;              -- output register
  tags: TagWord;
  data: array [Way] of array [Row] of Content;
  lru: Way;
  entry: array [Entry] of EntryState;

  -- checks only
  intended: TagWord;

function ContentOf(b: Block; r: Row): Content;
begin
  return b * ROWS + r;
end;

function Other(w: Way): Way;
begin
  return 1 - w;
end;

function IsRmw(s: Stage): boolean;
begin
  return s.op = ALLOC | s.op = FINAL;
end;

procedure Empty(var s: Stage);
begin
  undefine s;
  s.op := IDLE;
end;

startstate
begin
  Empty(s3);
  Empty(s4);
  Empty(s5);
  Empty(s6);
  for w: Way do
    tags.valid[w] := false;
    undefine tags.block[w];
    undefine data[w];
  endfor;
  intended := tags;
  lru := 0;
  for e: Entry do
    undefine entry[e];
    entry[e].phase := FREE;
  endfor;
end;

-- ONE CLOCK CYCLE

procedure Cycle(next: Stage);
var t: Stage; rmw: Stage; found: boolean; way: Way;
begin
  rmw := s5;

  -- stage 6, miss handler sees the allocation result
  if s6.op = ALLOC then
    switch s6.result
    case PRESENT:
      entry[s6.entry].way := s6.way;
      entry[s6.entry].phase := HOLDING;
    case VICTIM:
      entry[s6.entry].way := s6.way;
      for r: Row do entry[s6.entry].filled[r] := false; endfor;
      entry[s6.entry].phase := FILLING;
    case NONE:
      entry[s6.entry].phase := ALLOCATE;
    endswitch;
  endif;

  -- stage 4 to 5, tag compare and data SRAM
  t := s4;
  switch t.op
  case LOOKUP:
    t.hit := false;
    for w: Way do
      if t.tags.valid[w] & t.tags.block[w] = t.block then
        t.hit := true;
        t.way := w;
      endif;
    endfor;
    if t.hit then
      assert forall r: Row do data[t.way][r] = ContentOf(t.block, r) endforall
        "hit on a way whose fill is incomplete";
      lru := Other(t.way);
    endif;
  case ALLOC:
    found := false;
    for w: Way do
      if t.tags.valid[w] & t.tags.block[w] = t.block then
        found := true;
        way := w;
      endif;
    endfor;
    if found then
      t.result := PRESENT;
    else
      for w: Way do
        if !found & !t.tags.valid[w] & !t.lock[w] then found := true; way := w; endif;
      endfor;
      if !found & !t.lock[lru] then found := true; way := lru; endif;
      for w: Way do
        if !found & !t.lock[w] then found := true; way := w; endif;
      endfor;
      if found then t.result := VICTIM; else t.result := NONE; endif;
    endif;
    if found then t.way := way; endif;
  case FINAL:
    lru := Other(t.way);
  case FILL:
    assert !tags.valid[t.way] "fill into a valid way";
    data[t.way][t.row] := ContentOf(t.block, t.row);
  endswitch;
  -- idle fields dropped
  if t.op = LOOKUP | t.op = FILL | t.op = TAGWRITE then Empty(t); endif;
  if t.op = ALLOC then undefine t.lock; endif;
  s6 := s5;
  if s6.op != ALLOC then Empty(s6); else undefine s6.tags; endif;
  s5 := t;

  -- stage 3 to 4, tag SRAM
  t := s3;
  switch t.op
  case LOOKUP, ALLOC, FINAL:
    t.tags := tags;
  case TAGWRITE:
    if rmw.op = ALLOC & rmw.result = VICTIM then
      tags := rmw.tags;
      tags.valid[rmw.way] := false;
      tags.block[rmw.way] := rmw.block;
      intended.valid[rmw.way] := false;
      intended.block[rmw.way] := rmw.block;
    elsif rmw.op = FINAL then
      tags := rmw.tags;
      tags.valid[rmw.way] := true;
      intended.valid[rmw.way] := true;
    endif;
  endswitch;
  s4 := t;

  s3 := next;
end;

-- COMMANDS

function RmwDue(): boolean;
begin
  return IsRmw(s4);
end;

function RmwFree(): boolean;
begin
  return !IsRmw(s4) & (!ONE_RMW | !IsRmw(s3));
end;

-- An ALLOC waits for the result of the previous one, because until then its way is missing from the lock mask.
function AllocFree(): boolean;
begin
  return RmwFree()
       & (!ALLOC_AFTER_RESULT | forall e: Entry do entry[e].phase != ALLOCATING endforall);
end;

rule "idle"
  !RmwDue()
==>
var n: Stage;
begin
  Empty(n);
  Cycle(n);
end;

rule "tagwrite"
  RmwDue()
==>
var n: Stage;
begin
  Empty(n);
  n.op := TAGWRITE;
  Cycle(n);
end;

-- A hit checks every row of its way, so one row stands for all.
ruleset b: Block do
  rule "lookup"
    !RmwDue()
  ==>
  var n: Stage;
  begin
    Empty(n);
    n.op := LOOKUP;
    n.block := b;
    Cycle(n);
  end;
end;

ruleset e: Entry do
  rule "alloc"
    entry[e].phase = ALLOCATE & AllocFree()
  ==>
  var n: Stage;
  begin
    Empty(n);
    n.op := ALLOC;
    n.entry := e;
    n.block := entry[e].block;
    for w: Way do n.lock[w] := false; endfor;
    for o: Entry do
      if o != e & (entry[o].phase = FILLING | entry[o].phase = FINALIZING | entry[o].phase = HOLDING) then
        n.lock[entry[o].way] := true;
      endif;
    endfor;
    entry[e].phase := ALLOCATING;
    Cycle(n);
  end;

  rule "final"
    entry[e].phase = FILLING & RmwFree()
    & forall r: Row do entry[e].filled[r] endforall
  ==>
  var n: Stage;
  begin
    Empty(n);
    n.op := FINAL;
    n.entry := e;
    n.way := entry[e].way;
    entry[e].phase := FINALIZING;
    Cycle(n);
  end;

  ruleset r: Row do
    rule "fill"
      entry[e].phase = FILLING & !entry[e].filled[r] & !RmwDue()
    ==>
    var n: Stage;
    begin
      Empty(n);
      n.op := FILL;
      n.block := entry[e].block;
      n.row := r;
      n.way := entry[e].way;
      entry[e].filled[r] := true;
      Cycle(n);
    end;
  end;
end;

-- MISS HANDLER ENTRIES

ruleset e: Entry; b: Block do
  rule "miss"
    entry[e].phase = FREE
    & forall o: Entry do entry[o].phase = FREE | entry[o].block != b endforall
  ==>
  begin
    entry[e].phase := ALLOCATE;
    entry[e].block := b;
  end;
end;

-- The final tag write reaches the SRAM when FINAL leaves stage 5.
ruleset e: Entry do
  rule "hold"
    entry[e].phase = FINALIZING & s3.op != FINAL & s4.op != FINAL & s5.op != FINAL
  ==>
  begin
    entry[e].phase := HOLDING;
  end;

  rule "release"
    entry[e].phase = HOLDING
  ==>
  begin
    undefine entry[e];
    entry[e].phase := FREE;
  end;
end;

-- PROPERTIES

invariant "no tag update lost"
  forall w: Way do
    tags.valid[w] = intended.valid[w]
    & (isundefined(intended.block[w]) | tags.block[w] = intended.block[w])
  endforall;

invariant "one way per block"
  forall w: Way do forall v: Way do
    (w != v & tags.valid[w] & tags.valid[v]) -> tags.block[w] != tags.block[v]
  endforall endforall;

cover "alloc present" s5.op = ALLOC & s5.result = PRESENT;
cover "alloc victim" s5.op = ALLOC & s5.result = VICTIM;
cover "alloc none" s5.op = ALLOC & s5.result = NONE;
cover "lookup between alloc and tagwrite" s4.op = ALLOC & s3.op = LOOKUP;
cover "fill right after tagwrite" s4.op = TAGWRITE & s3.op = FILL;
