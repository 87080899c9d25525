Model checking
==============

The ring-stop protocol and the tag pipeline are checked with two Murphi
models in ``model/``, run by Rumur. ``make model`` builds and runs both and
then runs each model once more with one of its rules switched off, where it
must fail on a named property. A run that fails, a switched-off run that
passes, and any run longer than five minutes all stop the make with an error.
Outputs go to ``build/model/``.

Ring-stop protocol
------------------

``model/ring_protocol.m`` holds an abstract bank that follows the outcome
table and the order rules of the interface, and a ring that keeps memory's
copy of every line. The bank looks up requests one at a time in the order it
took them and then sends completions and lines in any order that the order
rules allow. The ring checks every message against its own record of the
request: a completion or line for no outstanding request, a second completion
or line, a line for a request that returns none, and a status or state that
the outcome table does not allow for the op are all errors.

Each copy of a line (memory, a way, a line on ``rs_rd``, a core's copy, the
data of a FILL) carries one bit that says whether it holds the last value
written. A WRITE that hits and every FILL_M make a new value at their lookup
and mark every other copy stale. The ring behaves as follows.

- It sends READ, WRITE, INVAL and FILL_M to any line at any time.
- After a MISS for a READ it may refetch the line once from memory with
  FILL_E. A WRITE or FILL_M to the line sent after that READ cancels the
  refetch.
- A core that received a line from a READ that hit may give it back with
  FILL_S. A WRITE or FILL_M to the line drops that copy.
- It writes a dirty line (EVICT_DIRTY) into memory once it holds both the
  completion and the line.

Properties:

- A READ that hits returns the last written value (asserted at the lookup).
- Every line held in the bank holds its last written value.
- A line is held in one way at most.
- Memory is stale only while exactly one modified copy of the line exists
  (a way in M, or a dirty line on its way to memory). This is the ownership
  check, and it fails as soon as a write-back is lost.
- Deadlock: no state without an enabled rule, and the oldest request in
  flight can always take a step. Only older requests hold a request back, so
  this is enough.

Sizes and abstractions:

- One set of 2 ways with 3 lines, so that every FILL to a full set evicts,
  and 3 requests in flight. Request IDs and lines are symmetric sets.
- pLRU over 2 ways is one bit. A line's two beats on ``rs_rd`` are one
  message. Write data travels with its request, so the ``rs_wr`` channel and
  its order are not modelled.
- FILL_F and the reserved op are left out to keep the run under five minutes.
  FILL_F follows the same rules as FILL_E and FILL_S and differs only in the
  state it installs. ECC errors, backpressure and resets are not modelled.
- A liveness property (every state can reach an empty bank) was tried. Its
  proof did not finish within the limit, so the progress invariant above
  stands in for it.

Tag pipeline
------------

``model/tag_pipeline.m`` is a cycle model. Each step of the checker is one
core_clk cycle, in which any request may enter. It holds:

- Lookup stages 1 to 3. Stage 1 reads the set's sub-bank, stage 2 holds the
  data, and stage 3 takes the bypass, compares and decides the tag update and
  the array access.
- The tag write queue. It drains one update a cycle, the oldest whose
  sub-bank the lookup in stage 1 is not reading. When it is full, the oldest
  update drains into its sub-bank and a lookup that needs that sub-bank
  waits for the cycle. How this rule stands to the one in the RTL is
  described below, under The model and the built pipeline.
- The bypass. Stage 3 takes its set from the queued updates (newest first),
  then from the update drained in the previous cycle, then from the data it
  read.
- The request queue, in which no access passes an older one to the same line
  location. The oldest eligible access is picked each cycle.
- One group with its busy timer (every command occupies 4 cycles) and
  refresh, which may take the idle group in any cycle without a new request.
- Array reads, whose fill writes row-buffer word 0 four cycles and word 1 six
  cycles after the READ issues.
- The row-buffer entry rules: pending at READ issue, valid only from its own
  fill's last word, cleared by a WRITE issue whether valid or pending, hit
  decided at the pick from the entry's state then, pending counted as a
  miss, a hit read taking the macro for two cycles, and a fill word due in
  those cycles dropped with its entry cleared.

A ghost copy of the tag state is updated at every stage 3 in request order,
and every line location carries a data version that advances with each write
in request order. Properties:

- Stage 3 sees the newest tag state of its set.
- No update is lost: an update never meets a full queue, and the macros with
  the queued updates always hold the newest tag state.
- An array read and a row-buffer hit return the version that request order
  gives, and a valid row-buffer entry always holds the version in the array.
- Progress: the oldest queued access issues in every cycle that its group is
  free, and a full queue stalls the lookup for at most 3 cycles in a row.

Sizes and abstractions:

- Two sub-banks stand for four, with one set each and one way per set.
  Lines 0 and 1 share set 0, and line 2 (set 1) is only read, so that its
  lookups leave sub-bank 0 free to drain. MESIF is reduced to invalid, clean
  and modified.
- The tag write queue has 2 entries standing for 4. The stall and the drain
  depend on the queue being full, not on its depth.
- The request queue has 2 entries standing for 16. A run that would need a
  third entry is dropped (an assumption), not stalled, so runs with more
  accesses queued are not explored.
- Stage 0 only delays a request and is left out, and the queue entry is
  written in the cycle of stage 3 rather than the next. Neither changes the
  order of events between lookups, updates, issues and fills.
- One group, with one row-buffer entry per line location (no FIFO
  replacement). Data versions count modulo 2.
- Left out to keep the run under five minutes: INVAL (its tag update is of
  the same kind as a fill's, its data read the same as a READ's), the dirty
  victim's read before a FILL, partial writes, the write buffer and its slot
  order, pLRU, return-buffer slots, the refresh mask and deadline, ECC and
  resets. A first version with a 4-entry queue, INVAL, write-buffer slots and
  3 requests in flight did not finish in five minutes.

Results
-------

Both models pass as written. Measured with 4 threads:

==================  ===========  ==========  ========
model               states       rules       time
==================  ===========  ==========  ========
ring_protocol       13,325,338   42,358,589  139 s
tag_pipeline        2,299,528    20,695,752  38 s
==================  ===========  ==========  ========

Cover statements show that the colliding cases are reached: a READ that
misses while its line is still leaving as a dirty victim, a clean FILL that
finds its line modified, a dirty line that leaves ahead of an older dirty
copy of itself, a WRITE that clears a pending entry, a late fill that finds
its entry cleared, and a full queue that stalls a lookup. A cover that is
never reached fails the run.

Counterexamples
---------------

Each switch below turns one rule off. Every switched-off run fails on the
property named, and ``make model`` checks that it does.

====================  ======================================  ===============
switch                property that fails                     bench run
====================  ======================================  ===============
VICTIM_ORDER          every line in the bank holds its last   fill_evict
                      written value
KEEP_MODIFIED         memory is stale only while exactly one  fill_evict
                      modified copy exists
RETIRE_AT_COMPLETION  memory is stale only while exactly one  backpressure
                      modified copy exists
INFLIGHT_BYPASS       lookup missed the newest tag state      subbank_stream
FULL_STALL            tag update lost on a full queue         subbank_stream
ROWBUF_PENDING        a valid row-buffer entry holds the      rowbuf_hazard
                      line in the array
====================  ======================================  ===============

VICTIM_ORDER (the victim-line order rule), 107k states:

#. FILL_M V and FILL_M A fill both ways in M, and a READ of A hits.
#. FILL_M B evicts V as EVICT_DIRTY. Its completion and V's line wait.
#. READ V is looked up after it and misses.
#. Without the rule, the MISS leaves before the FILL's completion and line.
   The ring refetches V from memory, which does not hold V's dirty data yet,
   and the stale V is installed.

With the rule, the MISS waits for the FILL's completion and V's last beat,
and memory holds the dirty data before the refetch.

KEEP_MODIFIED (a FILL other than FILL_M keeps a modified line), 6.7k states:

#. FILL_M L installs L in M.
#. READ L hits and a core takes the line.
#. The core gives it back with FILL_S L, which finds L present.
#. If the FILL sets the state to S, the bank holds L clean while memory is
   stale. The next eviction is EVICT_CLEAN and the written data is lost.

RETIRE_AT_COMPLETION (the ring writes back on completion and line together),
65k states:

#. L is modified and INVAL L is looked up (EVICT_DIRTY, line 1).
#. FILL_M L installs a newer value, and a second INVAL L is looked up
   (EVICT_DIRTY, line 2).
#. The interface orders only completions, so line 2 may leave before line 1.
   A ring that writes memory as each line arrives ends with the older line
   in memory and no modified copy left.

INFLIGHT_BYPASS (the bypass of the update drained in the previous cycle),
2.6k states:

#. FILL of line 0 reaches stage 3 and queues its update for set 0.
#. A WRITE of line 1 enters stage 1 in the next cycle and reads sub-bank 0,
   which the update cannot take that cycle, so it reads the old tag.
#. In the following cycle sub-bank 0 is free and the update drains.
#. The WRITE's stage 3 finds the queue empty. Without the in-flight bypass
   it compares against the old tag and takes line 0's set as empty.

FULL_STALL (the full-queue stall), 40k states: a FILL, a WRITE to a clean
line and a FILL that evicts, all into set 0, queue updates while READs of the
same set keep sub-bank 0 busy. The queue fills, and without the stall the
next update finds no entry.

ROWBUF_PENDING (the row-buffer entry rules), 893k states. This is design
review finding 1 with the rules as first planned: a fill marks its entry
valid when it ends, and a WRITE clears only a valid entry.

#. A READ of location X issues in cycle t. Its fill ends in cycle t+6.
#. A WRITE to X issues in cycle t+5, before the fill ends, and finds no
   valid entry to clear.
#. The fill marks X valid with the data from before the write, so a later
   READ of X with its group busy would hit on stale data.

With the rules as now planned, the READ's entry is pending from cycle t, the
WRITE clears it, and the late fill finds it cleared.

Decisions for the specification
-------------------------------

These were decided while writing the models. The models hold with them.

- The ring writes a dirty line into memory only when it holds both the
  completion and the line. The interface orders a later same-line request's
  completion after the earlier one's line, but not its line, so a ring that
  writes on arrival can lose the newest data.
- A MISS allows a refetch from memory only if the ring has sent no WRITE or
  FILL_M to the line since the READ. A clean FILL of a copy that a core read
  from the bank is valid only while no write to the line has been sent.
- The tag write queue drains at most one update per cycle. A set's updates
  share a sub-bank, so they drain in order. The RTL narrows this to the
  oldest row only (below).
- A full queue drains its oldest update, and the lookup waits only when it
  needs that sub-bank.
- Stage 3 takes its set from the queued updates first, then from the update
  drained in the previous cycle, then from the macro data read in stage 1.
- A pending row-buffer entry belongs to the youngest fill of its location.
  An older fill of the same location never marks it valid.
- A row-buffer hit takes the macro for the two cycles after its pick, and a
  fill word due in either cycle is dropped and its entry cleared.

By counting, not by the model: with one write per sub-bank per cycle, a
stream in which every lookup updates the sub-bank it reads drains one update
per stall cycle, so it runs at one lookup in two cycles rather than about two
in three. The interface states that rate, and the rate of a FILL and the
first WRITE of one line, whose updates share a row of the queue.

The model and the built pipeline
--------------------------------

The models follow the staging that the plan gave before the RTL. The built
tag pipeline is staged for placed timing (*llc_bank plan*, Tag lookup), and
it differs from the model as follows.

- Drain rule. The RTL writes only the oldest queued row, and only in a
  cycle when the request in the input register does not read that row's
  sub-bank, or when the queue is full. The model writes the oldest update
  whose sub-bank is free, which may be a younger one. In the model every
  update is to set 0, because line 2 (set 1) is only read, so all queued
  updates share sub-bank 0 and the oldest update with a free sub-bank is
  always the oldest. At the model's size the two rules therefore make the
  same moves, and the model's rule covers the built one. The case where
  they differ, an oldest row in a busy sub-bank holding back a younger row
  in an idle one, needs updates to two sub-banks and is not explored. It
  delays writes but leaves every queued row visible to the bypass.
- Queue rows. The RTL keeps one row per set, so a second update of a
  queued set rewrites that row, and a written row stays as a clean copy
  until a new update takes it. The model keeps one entry per update and
  takes the update written in the previous cycle from a separate bypass.
  The clean copy in the RTL serves as that bypass and stays longer.
- Bypass stage. The model takes the newest tag state in stage 3. The RTL
  takes it in stage 1 (the row pushed by stage 3 in that cycle, else a
  queued row, else the macro data) and replaces it in stage 2 when the
  lookup directly ahead changed the same set. The RTL also reads a held
  stage 1 again when its sub-bank was used in the meantime, which the model
  has no need for because its macro read does not wait.
- Full queue. The RTL counts the rows that lookups in stages 1 to 3 may
  still add, and stalls the request in the input register rather than a
  lookup already in stage 1.
- Row-buffer fill timing. The model writes word 0 four cycles and word 1
  six cycles after the READ issues. The RTL writes them seven and nine
  cycles after the pick, and resolves the entry one cycle later, which is
  still before the READ's return slot can be released.
- Queue order. The RTL's entries leave the queue at their pick, and the
  return slot or write lane then holds the line's order until the
  completion and the last beat have left. This holds later requests at
  least as long as the model's queue does. Return slots and write lanes are
  not in the model.

Both models were run again, unchanged, with ``make model`` on 4 threads.
They gave the same state counts as in the table above (in 150 s and 41 s),
and every switched-off run failed on its property. That run checks the
models, not the built RTL. The subbank_stream, rowbuf_hazard and fill_evict
bench runs cover the built pipeline.
