const
  SUBBANKS: 2;                  -- two sub-banks stand for four, one set in each
  UPDATES: 2;                   -- tag write queue entries
  QUEUE: 2;                     -- request queue entries
  FILLS: 2;                     -- array reads in flight
  VERSIONS: 2;                  -- line data versions, counted modulo

  BUSY: 4;                      -- cycles a command occupies the group
  WORD0_AGE: 4;                 -- row-buffer word writes of a fill, in cycles after its READ issued
  WORD1_AGE: 6;

  INFLIGHT_BYPASS: true;        -- the lookup also takes the update drained in the cycle before its compare
  FULL_STALL: true;             -- a full queue drains its oldest update and the lookup waits
  ROWBUF_PENDING: true;         -- entry pending at READ issue, cleared by a WRITE, valid only from its own fill

type
  Line: 0..2;                   -- lines 0 and 1 share set 0, line 2 has set 1
  Set: 0..SUBBANKS-1;
  Version: 0..VERSIONS-1;
  FillId: 0..FILLS-1;
  Age: 0..WORD1_AGE;
  Op: enum { READ, WRITE, FILL };
  Kind: enum { RD, WR };
  RowState: enum { EMPTY, PENDING, VALID };

  Tag: record                   -- the single way of a set
    valid: boolean;
    line: Line;
    dirty: boolean;
  end;

  Stage: record
    valid: boolean;
    op: Op;
    line: Line;
    tag: Tag;                   -- read from the macro, stages 2 and 3
  end;

  Update: record
    valid: boolean;
    set: Set;
    tag: Tag;
  end;

  Entry: record                 -- request queue
    valid: boolean;
    kind: Kind;
    set: Set;                   -- line location
    version: Version;           -- data the request must see or write
  end;

  Fill: record
    valid: boolean;
    set: Set;
    age: Age;
    version: Version;
  end;

  Row: record                   -- a pending entry belongs to the youngest fill of its set
    state: RowState;
    version: Version;
  end;

var
  s1: Stage;                    -- stage 0 only delays, so requests enter at stage 1
  s2: Stage;
  s3: Stage;
  s4: Entry;                    -- array access decided in stage 3, queued in the same cycle
  beyond_queue: boolean;        -- a run that needs more queue entries than modelled
  idle_cycles: 0..BUSY;         -- cycles in a row with requests queued and the group unused
  stall_cycles: 0..UPDATES + 2; -- cycles in a row the lookup has waited for the queue

  macro: array [Set] of Tag;
  newest: array [Set] of Tag;   -- tag state after every lookup so far, in order
  updates: array [0..UPDATES-1] of Update;      -- 0 is the oldest
  drained: Update;              -- written into its macro in the previous cycle

  queue: array [0..QUEUE-1] of Entry;           -- 0 is the oldest
  group_busy: 0..BUSY-1;
  array_version: array [Set] of Version;
  order_version: array [Set] of Version;         -- version of the last write, in request order
  fills: array [FillId] of Fill;                -- 0 is the oldest
  rows: array [Set] of Row;
  rowbuf_port: 0..2;            -- cycles the row-buffer macro is taken by a hit read

-- HELPERS

function set_of(l: Line): Set;
begin
  if l = 2 then return 1; else return 0; end;
end;

function update_count(): 0..UPDATES;
var n: 0..UPDATES;
begin
  n := 0;
  for k: 0..UPDATES-1 do
    if updates[k].valid then n := n + 1; end;
  end;
  return n;
end;

function queue_count(): 0..QUEUE;
var n: 0..QUEUE;
begin
  n := 0;
  for k: 0..QUEUE-1 do
    if queue[k].valid then n := n + 1; end;
  end;
  return n;
end;

function same_tag(a: Tag; b: Tag): boolean;
begin
  if a.valid != b.valid then return false; end;
  if !a.valid then return true; end;
  return a.line = b.line & a.dirty = b.dirty;
end;

procedure clear_stage(var e: Stage);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_tag(var t: Tag);
begin
  undefine t;
  t.valid := false;
end;

procedure clear_row(s: Set);
begin
  undefine rows[s];
  rows[s].state := EMPTY;
end;

procedure clear_update(var u: Update);
begin
  undefine u;
  u.valid := false;
end;

procedure clear_entry(var e: Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_fill(f: FillId);
begin
  undefine fills[f];
  fills[f].valid := false;
end;

-- STAGE 3: bypass, compare and update

procedure lookup(var update: Update);
var view: Tag; s: Set; hit: boolean; changed: boolean;
begin
  s := set_of(s3.line);
  view := s3.tag;
  if INFLIGHT_BYPASS & drained.valid then
    if drained.set = s then view := drained.tag; end;
  end;
  for k: 0..UPDATES-1 do
    if updates[k].valid then
      if updates[k].set = s then view := updates[k].tag; end;
    end;
  end;
  assert same_tag(view, newest[s]) "lookup missed the newest tag state";

  hit := view.valid;
  if hit then hit := view.line = s3.line; end;
  changed := false;
  s4.set := s;
  s4.valid := false;

  switch s3.op
  case READ:
    if hit then
      s4.valid := true;
      s4.kind := RD;
      s4.version := order_version[s];
    end;

  case WRITE:
    if hit then
      if !view.dirty then view.dirty := true; changed := true; end;
      s4.valid := true;
      s4.kind := WR;
      order_version[s] := (order_version[s] + 1) % VERSIONS;
      s4.version := order_version[s];
    end;

  case FILL:
    if hit & view.dirty then
      -- a modified line keeps its data
    else
      if !hit then
        view.valid := true;
        view.line := s3.line;
        view.dirty := false;
        changed := true;
      end;
      s4.valid := true;
      s4.kind := WR;
      order_version[s] := (order_version[s] + 1) % VERSIONS;
      s4.version := order_version[s];
    end;
  end;

  newest[s] := view;
  if changed then
    update.valid := true;
    update.set := s;
    update.tag := view;
  end;
  if !s4.valid then
    undefine s4;
    s4.valid := false;
  end;
end;

-- ONE CYCLE

procedure issue(rows_before: array [Set] of Row; refresh: boolean);
var picked: boolean; pick: 0..QUEUE-1; s: Set; hit: boolean; older_same: boolean; f: FillId; room: boolean;
begin
  picked := false;
  hit := false;
  for k: 0..QUEUE-1 do
    if queue[k].valid & !picked then
      s := queue[k].set;
      older_same := false;
      for j: 0..QUEUE-1 do
        if j < k & queue[j].valid then
          if queue[j].set = s then older_same := true; end;
        end;
      end;
      if !older_same then
        if group_busy = 0 & !refresh then
          picked := true;
          pick := k;
        elsif queue[k].kind = RD & rows_before[s].state = VALID & rowbuf_port = 0 then
          picked := true;
          pick := k;
          hit := true;
        end;
      end;
    end;
  end;

  if picked then
    s := queue[pick].set;
    if hit then
      assert rows_before[s].version = queue[pick].version "row-buffer hit returns a stale line";
      rowbuf_port := 2;
    elsif queue[pick].kind = RD then
      assert array_version[s] = queue[pick].version "array read returns a stale line";
      room := false;
      for g: FillId do
        if !fills[g].valid & !room then room := true; f := g; end;
      end;
      assert room "no room for a fill";
      fills[f].valid := true;
      fills[f].set := s;
      fills[f].age := 0;
      fills[f].version := array_version[s];
      if ROWBUF_PENDING then
        rows[s].state := PENDING;
        undefine rows[s].version;
      end;
      group_busy := BUSY - 1;
    else
      array_version[s] := queue[pick].version;
      if ROWBUF_PENDING | rows[s].state = VALID then
        cover "WRITE clears a pending entry" rows[s].state = PENDING;
        clear_row(s);
      end;
      group_busy := BUSY - 1;
    end;

    for k: 0..QUEUE-2 do
      if k >= pick then queue[k] := queue[k + 1]; end;
    end;
    clear_entry(queue[QUEUE - 1]);
  end;
end;

function youngest_fill(f: FillId): boolean;
begin
  for g: FillId do
    if g > f & fills[g].valid then
      if fills[g].set = fills[f].set then return false; end;
    end;
  end;
  return true;
end;

procedure step_fills();
var s: Set; done: array [FillId] of boolean;
begin
  for f: FillId do
    done[f] := false;
    if fills[f].valid then
      fills[f].age := fills[f].age + 1;
      s := fills[f].set;
      if fills[f].age = WORD0_AGE | fills[f].age = WORD1_AGE then
        if rowbuf_port > 0 then
          -- a hit read holds the macro, so the fill is dropped
          if rows[s].state = PENDING & youngest_fill(f) then clear_row(s); end;
          done[f] := true;
        elsif fills[f].age = WORD1_AGE then
          if ROWBUF_PENDING then
            cover "late fill finds its entry cleared" rows[s].state != PENDING;
            if rows[s].state = PENDING & youngest_fill(f) then
              rows[s].state := VALID;
              rows[s].version := fills[f].version;
            end;
          else
            rows[s].state := VALID;
            rows[s].version := fills[f].version;
          end;
          done[f] := true;
        end;
      end;
    end;
  end;

  for f: FillId do
    if done[f] then clear_fill(f); end;
  end;
  for f: FillId do
    if f < FILLS - 1 then
      if !fills[f].valid & fills[f + 1].valid then
        fills[f] := fills[f + 1];
        clear_fill(f + 1);
      end;
    end;
  end;
end;

procedure cycle(present: boolean; op: Op; l: Line; refresh: boolean);
var update: Update; rows_before: array [Set] of Row; full: boolean; reading: boolean;
    read_set: Set; stall: boolean; queued: 0..QUEUE; drain: boolean; d: 0..UPDATES-1;
    busy_before: 0..BUSY-1;
begin
  clear_update(update);
  rows_before := rows;
  busy_before := group_busy;

  -- ROW BUFFER
  step_fills();
  if rowbuf_port > 0 then rowbuf_port := rowbuf_port - 1; end;

  -- ISSUE
  queued := queue_count();
  issue(rows_before, refresh & busy_before = 0);
  if queued > 0 & queue_count() = queued & busy_before = 0 & !refresh then
    idle_cycles := idle_cycles + 1;
  else
    idle_cycles := 0;
  end;
  if busy_before > 0 then
    group_busy := busy_before - 1;
  elsif refresh then
    group_busy := BUSY - 1;
  end;

  -- STAGE 3
  if s3.valid then
    lookup(update);
  end;

  -- STAGE 4, merged into the cycle of stage 3
  if s4.valid then
    if queue_count() = QUEUE then
      beyond_queue := true;
    else
      queue[queue_count()] := s4;
    end;
  end;
  undefine s4;
  s4.valid := false;

  -- TAG WRITE QUEUE
  full := update_count() = UPDATES;
  reading := s1.valid;
  if reading then read_set := set_of(s1.line); end;
  stall := false;
  drain := false;
  if full & FULL_STALL then
    drain := true;
    d := 0;
    if reading then stall := updates[0].set = read_set; end;
    cover "full queue stalls the lookup" stall;
  else
    for k: 0..UPDATES-1 do
      if updates[k].valid & !drain then
        if !reading | updates[k].set != read_set then
          drain := true;
          d := k;
        end;
      end;
    end;
  end;
  clear_update(drained);
  if drain then
    macro[updates[d].set] := updates[d].tag;
    drained := updates[d];
    for k: 0..UPDATES-2 do
      if k >= d then updates[k] := updates[k + 1]; end;
    end;
    clear_update(updates[UPDATES - 1]);
  end;
  if update.valid then
    assert update_count() < UPDATES "tag update lost on a full queue";
    updates[update_count()] := update;
  end;

  if stall then
    stall_cycles := stall_cycles + 1;
  else
    stall_cycles := 0;
  end;

  -- STAGES 1 AND 2
  s3 := s2;
  if stall then
    clear_stage(s2);
  else
    s2 := s1;
    if s2.valid then s2.tag := macro[set_of(s2.line)]; end;
    clear_stage(s1);
    if present then
      s1.valid := true;
      s1.op := op;
      s1.line := l;
    end;
  end;
end;

-- START

startstate "after the tag sweep"
begin
  clear_stage(s1);
  clear_stage(s2);
  clear_stage(s3);
  undefine s4;
  s4.valid := false;
  beyond_queue := false;
  idle_cycles := 0;
  stall_cycles := 0;
  for s: Set do
    clear_tag(macro[s]);
    clear_tag(newest[s]);
    array_version[s] := 0;
    order_version[s] := 0;
    clear_row(s);
  end;
  for k: 0..UPDATES-1 do
    clear_update(updates[k]);
  end;
  clear_update(drained);
  for k: 0..QUEUE-1 do
    clear_entry(queue[k]);
  end;
  group_busy := 0;
  for f: FillId do
    clear_fill(f);
  end;
  rowbuf_port := 0;
end;

-- CLOCK

-- Line 2 is only read, so that its lookups leave sub-bank 0 free to drain.
-- A refresh can take an idle group only in a cycle without a new request.
ruleset present: boolean; op: Op; l: Line; refresh: boolean do
  rule "cycle"
    (present & !refresh & (l != 2 | op = READ)) | (!present & op = READ & l = 0)
  ==>
  begin
    cycle(present, op, l, refresh);
  end;
end;

-- PROPERTIES

-- The short queue stands for sixteen entries, so runs that would need more
-- are dropped rather than stalled.
assume "request queue has room" !beyond_queue;

invariant "queue and macros hold the newest tag state"
  forall s: Set do
    exists k: 0..UPDATES-1 do updates[k].valid & updates[k].set = s endexists
    | same_tag(macro[s], newest[s])
  endforall;

invariant "a valid row-buffer entry holds the line in the array"
  forall s: Set do rows[s].state = VALID -> rows[s].version = array_version[s] endforall;

-- The cycle rule is always enabled, so deadlock shows as a request that
-- never moves. These bounds hold for every run without further requests.
invariant "the oldest queued request issues once its group is free"
  idle_cycles = 0;

invariant "a full queue stalls the lookup for a bounded time"
  stall_cycles <= UPDATES + 1;
