const
  WAYS: 2;
  LINES: 3;                     -- all in one set
  SLOTS: 3;                     -- requests in flight

  VICTIM_ORDER: true;           -- a FILL and a request to its victim's line keep their order
  KEEP_MODIFIED: true;          -- a FILL other than FILL_M leaves a modified line as it is
  RETIRE_AT_COMPLETION: true;   -- the ring writes a dirty line back once it holds both completion and data

type
  Line: scalarset(LINES);
  Id: scalarset(SLOTS);
  Way: 0..WAYS-1;
  Rank: 0..SLOTS-1;
  Count: 0..SLOTS;

  Op: enum { READ, WRITE, INVAL, FILL_E, FILL_S, FILL_F, FILL_M, RESERVED };
  Status: enum { HIT, MISS, EVICT_CLEAN, EVICT_DIRTY, ERR };   -- ERR is ERROR, a Murphi keyword
  Mesif: enum { I, S, E, F, M };

  Block: record
    valid: boolean;
    line: Line;
    state: Mesif;
    current: boolean;           -- holds the last value written to its line
  end;

  Copy: record
    held: boolean;              -- a core holds a clean copy it read from the bank
    current: boolean;
  end;

  Request: record
    busy: boolean;
    rank: Rank;                 -- 0 is the oldest request in flight
    op: Op;
    line: Line;
    current: boolean;           -- data of FILL_E, FILL_S or FILL_F is the last value written
    superseded: boolean;        -- READ: a write to its line was sent after it

    -- bank side
    looked: boolean;
    status: Status;
    state: Mesif;
    addr: Line;                 -- completion address, the victim's on an eviction
    owes_data: boolean;
    data_current: boolean;

    -- ring side
    cpl_got: boolean;
    got_status: Status;
    data_got: boolean;
  end;

var
  cache: array [Way] of Block;
  plru: Way;                    -- the victim way, the single node of a 2-way tree
  memory: array [Line] of boolean;    -- memory's copy is current
  refetch: array [Line] of boolean;   -- a MISS allows one FILL from memory
  copy: array [Line] of Copy;
  req: array [Id] of Request;

-- HELPERS

function in_flight(): Count;
var n: Count;
begin
  n := 0;
  for i: Id do
    if req[i].busy then n := n + 1; end;
  end;
  return n;
end;

function is_clean_fill(op: Op): boolean;
begin
  return op = FILL_E | op = FILL_S | op = FILL_F;
end;

function is_fill(op: Op): boolean;
begin
  return is_clean_fill(op) | op = FILL_M;
end;

function fill_state(op: Op): Mesif;
begin
  switch op
  case FILL_E: return E;
  case FILL_S: return S;
  case FILL_F: return F;
  else return M;
  end;
end;

function older(j: Id; i: Id): boolean;
begin
  return req[j].busy & req[j].rank < req[i].rank;
end;

-- Two requests touch the same line when their lines are equal, or when one is
-- a FILL whose victim is the other's line. addr equals line for every request
-- but a FILL that evicts.
function touches(j: Id; i: Id): boolean;
begin
  if req[j].line = req[i].line then return true; end;
  if VICTIM_ORDER then
    return req[j].addr = req[i].line | req[i].addr = req[j].line;
  end;
  return false;
end;

function finished(j: Id): boolean;
begin
  return req[j].cpl_got & (!req[j].owes_data | req[j].data_got);
end;

-- Ring side: the ring holds a dirty line whose completion is still missing.
function ring_holds_dirty(i: Id): boolean;
begin
  return req[i].data_got & !req[i].cpl_got
       & (RETIRE_AT_COMPLETION | req[i].op != INVAL);
end;

function modified_copies(l: Line): Count;
var n: Count;
begin
  n := 0;
  for w: Way do
    if cache[w].valid then
      if cache[w].line = l & cache[w].state = M & cache[w].current then n := n + 1; end;
    end;
  end;
  for i: Id do
    if req[i].busy then
      if req[i].looked then
        if req[i].owes_data & req[i].status = EVICT_DIRTY & req[i].addr = l & req[i].data_current
           & (!req[i].data_got | ring_holds_dirty(i)) then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

-- BANK

procedure touch(w: Way);
begin
  plru := WAYS - 1 - w;
end;

procedure free_block(w: Way);
begin
  cache[w].valid := false;
  undefine cache[w].line;
  undefine cache[w].state;
  undefine cache[w].current;
end;

-- A newer value of l now exists, so every other copy of l is stale.
procedure overwritten(l: Line);
begin
  memory[l] := false;
  if copy[l].held then copy[l].current := false; end;
  for j: Id do
    if req[j].busy then
      if req[j].looked then
        if req[j].owes_data & req[j].addr = l then req[j].data_current := false; end;
      elsif is_clean_fill(req[j].op) & req[j].line = l then
        req[j].current := false;
      end;
    end;
  end;
end;

procedure write_block(w: Way; i: Id);
begin
  if req[i].op = FILL_M then
    overwritten(req[i].line);
    cache[w].current := true;
  else
    cache[w].current := req[i].current;
  end;
end;

procedure lookup(i: Id);
var hit: boolean; w: Way; room: boolean; r: Way;
begin
  hit := false;
  room := false;
  for k: Way do
    if cache[k].valid then
      if cache[k].line = req[i].line then hit := true; w := k; end;
    end;
  end;
  for k: Way do
    if !cache[k].valid & !room then room := true; r := k; end;
  end;

  req[i].looked := true;
  req[i].addr := req[i].line;
  req[i].owes_data := false;

  switch req[i].op
  case READ:
    if hit then
      assert cache[w].current "READ returns a stale line";
      req[i].status := HIT;
      req[i].state := cache[w].state;
      req[i].owes_data := true;
      req[i].data_current := cache[w].current;
      touch(w);
    else
      cover "READ misses while its line leaves as a dirty victim"
        exists j: Id do older(j, i) & req[j].status = EVICT_DIRTY & req[j].addr = req[i].line
          & is_fill(req[j].op) & !req[j].data_got endexists;
      req[i].status := MISS;
      req[i].state := I;
    end;

  case WRITE:
    if hit then
      req[i].status := HIT;
      req[i].state := M;
      cache[w].state := M;
      overwritten(req[i].line);
      cache[w].current := true;
      touch(w);
    else
      req[i].status := MISS;
      req[i].state := I;
    end;

  case INVAL:
    if hit then
      req[i].state := cache[w].state;
      if cache[w].state = M then
        req[i].status := EVICT_DIRTY;
        req[i].owes_data := true;
        req[i].data_current := cache[w].current;
      else
        req[i].status := EVICT_CLEAN;
      end;
      free_block(w);
    else
      req[i].status := MISS;
      req[i].state := I;
    end;

  case FILL_E, FILL_S, FILL_F, FILL_M:
    if hit then
      -- present line: reuse its way and evict nothing
      req[i].status := HIT;
      cover "clean FILL finds its line modified" cache[w].state = M & req[i].op != FILL_M;
      if !(KEEP_MODIFIED & cache[w].state = M & req[i].op != FILL_M) then
        cache[w].state := fill_state(req[i].op);
        write_block(w, i);
      end;
      req[i].state := cache[w].state;
      touch(w);
    else
      if room then
        w := r;
        req[i].status := MISS;
        req[i].state := fill_state(req[i].op);
      else
        w := plru;
        req[i].addr := cache[w].line;
        req[i].state := cache[w].state;
        if cache[w].state = M then
          req[i].status := EVICT_DIRTY;
          req[i].owes_data := true;
          req[i].data_current := cache[w].current;
        else
          req[i].status := EVICT_CLEAN;
        end;
      end;
      cache[w].valid := true;
      cache[w].line := req[i].line;
      cache[w].state := fill_state(req[i].op);
      write_block(w, i);
      touch(w);
    end;

  case RESERVED:
    req[i].status := ERR;
    req[i].state := I;
  end;

  undefine req[i].current;
  if !req[i].owes_data then undefine req[i].data_current; end;
end;

-- RING

procedure retire(i: Id);
begin
  for j: Id do
    if req[j].busy then
      if req[j].rank > req[i].rank then req[j].rank := req[j].rank - 1; end;
    end;
  end;
  undefine req[i];
  req[i].busy := false;
end;

procedure write_back(i: Id);
begin
  memory[req[i].addr] := req[i].data_current;
end;

procedure send(i: Id; op: Op; l: Line);
begin
  req[i].busy := true;
  req[i].rank := in_flight() - 1;
  req[i].op := op;
  req[i].line := l;
  req[i].looked := false;
  req[i].cpl_got := false;
  req[i].data_got := false;
  if op = READ then req[i].superseded := false; end;

  -- a write ends every earlier read's claim to a copy or a refetch
  if op = WRITE | op = FILL_M then
    undefine copy[l];
    copy[l].held := false;
    refetch[l] := false;
    for j: Id do
      if req[j].busy & j != i then
        if req[j].op = READ & req[j].line = l then req[j].superseded := true; end;
      end;
    end;
  end;
end;

function expects_data(op: Op; status: Status): boolean;
begin
  return (op = READ & status = HIT) | status = EVICT_DIRTY;
end;

procedure receive_completion(i: Id);
begin
  assert req[i].busy "completion for no outstanding request";
  assert !req[i].cpl_got "second completion for one request";

  -- outcome table as the ring reads it
  switch req[i].op
  case READ:
    assert req[i].status = HIT | req[i].status = MISS "READ completed with an eviction";
  case WRITE:
    assert (req[i].status = HIT & req[i].state = M) | (req[i].status = MISS & req[i].state = I)
      "WRITE completion status or state";
  case INVAL:
    assert (req[i].status = EVICT_DIRTY & req[i].state = M)
         | (req[i].status = EVICT_CLEAN & req[i].state != M & req[i].state != I)
         | (req[i].status = MISS & req[i].state = I) "INVAL completion status or state";
  case RESERVED:
    assert req[i].status = ERR & req[i].state = I "reserved op did not complete ERROR";
  else
    assert req[i].status != ERR "FILL completed ERROR";
    if req[i].status = EVICT_CLEAN | req[i].status = EVICT_DIRTY then
      assert req[i].addr != req[i].line "FILL evicted its own line";
    else
      assert req[i].addr = req[i].line "FILL completion carries another line";
    end;
  end;
  if req[i].status = ERR & req[i].state = I then
    assert !req[i].data_got "ERROR with state I carried data";
  end;
  if !expects_data(req[i].op, req[i].status) then
    assert !req[i].data_got "data for a request that returns none";
  end;

  -- order: nothing older on the same line may still be open
  for j: Id do
    if older(j, i) then
      if req[j].line = req[i].line | (VICTIM_ORDER & (req[j].addr = req[i].line | req[i].addr = req[j].line)) then
        assert finished(j) "completion overtook an older request to its line";
      end;
    end;
  end;

  req[i].cpl_got := true;
  req[i].got_status := req[i].status;

  if req[i].op = READ & req[i].status = MISS & !req[i].superseded then
    refetch[req[i].line] := true;
  end;
  if req[i].status = EVICT_DIRTY & req[i].data_got & (RETIRE_AT_COMPLETION | req[i].op != INVAL) then
    write_back(i);
  end;
  if !expects_data(req[i].op, req[i].status) | req[i].data_got then
    retire(i);
  end;
end;

procedure receive_data(i: Id);
begin
  cover "a dirty line overtakes an older dirty copy of itself"
    req[i].status = EVICT_DIRTY
    & exists j: Id do older(j, i) & req[j].status = EVICT_DIRTY & req[j].addr = req[i].addr
      & !req[j].data_got endexists;
  assert req[i].busy "data for no outstanding request";
  assert !req[i].data_got "second line for one request";
  assert req[i].op != WRITE & req[i].op != RESERVED "data for a request that returns none";
  if req[i].cpl_got then
    assert expects_data(req[i].op, req[i].got_status) "data after a completion that promised none";
  end;

  req[i].data_got := true;

  if req[i].op = READ & !req[i].superseded then
    copy[req[i].line].held := true;
    copy[req[i].line].current := req[i].data_current;
  end;
  if req[i].op = INVAL & !RETIRE_AT_COMPLETION then
    write_back(i);
  elsif req[i].op != READ & req[i].cpl_got then
    write_back(i);
  end;
  if req[i].cpl_got then
    retire(i);
  end;
end;

-- START

startstate "empty bank"
begin
  for w: Way do
    free_block(w);
  end;
  plru := 0;
  for l: Line do
    memory[l] := true;
    refetch[l] := false;
    undefine copy[l];
    copy[l].held := false;
  end;
  for i: Id do
    undefine req[i];
    req[i].busy := false;
  end;
end;

-- RING SENDS

ruleset i: Id; l: Line do

  rule "send READ"
    !req[i].busy
  ==>
  begin
    send(i, READ, l);
  end;

  rule "send WRITE"
    !req[i].busy
  ==>
  begin
    send(i, WRITE, l);
  end;

  rule "send INVAL"
    !req[i].busy
  ==>
  begin
    send(i, INVAL, l);
  end;

  rule "send FILL_M"
    !req[i].busy
  ==>
  begin
    send(i, FILL_M, l);
  end;

  rule "refetch from memory"
    !req[i].busy & refetch[l]
  ==>
  begin
    send(i, FILL_E, l);
    req[i].current := memory[l];
    refetch[l] := false;
  end;

  rule "clean copy back"
    !req[i].busy & copy[l].held
  ==>
  begin
    send(i, FILL_S, l);
    req[i].current := copy[l].current;
    undefine copy[l];
    copy[l].held := false;
  end;

end;

-- BANK

ruleset i: Id do

  rule "lookup"
    req[i].busy & !req[i].looked
    & forall j: Id do older(j, i) -> req[j].looked endforall
  ==>
  begin
    lookup(i);
  end;

  rule "send completion"
    req[i].busy & req[i].looked & !req[i].cpl_got
    & forall j: Id do (older(j, i) & touches(j, i)) -> finished(j) endforall
  ==>
  begin
    receive_completion(i);
  end;

  rule "send line"
    req[i].busy & req[i].looked & req[i].owes_data & !req[i].data_got
  ==>
  begin
    receive_data(i);
  end;

end;

-- PROPERTIES

invariant "a line held in one way at most"
  forall a: Way do forall b: Way do
    (a != b & cache[a].valid & cache[b].valid) -> cache[a].line != cache[b].line
  endforall endforall;

invariant "every line in the bank holds its last written value"
  forall w: Way do cache[w].valid -> cache[w].current endforall;

invariant "memory is stale only while exactly one modified copy exists"
  forall l: Line do modified_copies(l) = (memory[l] ? 0 : 1) endforall;

-- Only older requests can hold a request back, so the bank never deadlocks
-- while its oldest request can always take a step.
invariant "the oldest request can always move"
  forall i: Id do
    (req[i].busy & req[i].rank = 0)
    -> (!req[i].looked | !req[i].cpl_got | (req[i].owes_data & !req[i].data_got))
  endforall;
