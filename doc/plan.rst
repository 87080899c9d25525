llc_bank plan
=============

``llc_bank`` is the controller of one 1 MB bank of the eDRAM last-level
cache. It sits between the ring stop on its west edge and the eDRAM subarray
groups that abut its north and south edges. Each cycle it can look up one
request in a 16-way tag array of 1,024 sets, and it moves one 64-byte line
every two cycles in each direction. Accesses are scheduled around per-group
busy timers and refresh, and a read that meets a busy group is served from
that group's row buffer when the line is there. One signed-off database is
placed 96 times, so nothing in the block depends on its position. There are
no ID straps and no position parameters.

The ports, registers, encodings and the outcome of every request are
specified in *llc_bank interface* and are not repeated here.

The names below are used by the sign-off limits and must be kept by the RTL,
the constraints and the scripts.

==========================  ===============================================
item                        name
==========================  ===============================================
top module, sign-off level  ``llc_bank`` (flat, one level)
B0 ECO configuration        ``llc_bank_b0``
clocks                      ``core_clk`` (847 ps), ``ring_clk`` (10 ns)
resets                      ``core_rst_n``, ``ring_rst_n``
modes                       ``func``, ``shift``
port prefixes               ``rs_`` ring stop, ``grp_`` group ports,
                            ``rr_`` register ring, ``scan_`` test
sizing parameter            ``GROUPS``: 16 planned, 4 to 16 accepted
==========================  ===============================================

GROUPS takes powers of two only, because the bank's 16,384 lines must divide
evenly over groups of 512 rows.


Clocks, resets and modes
------------------------

=========  =========  ============  ==========================================
clock      frequency  pin           clocks
=========  =========  ============  ==========================================
core_clk   1.18 GHz   west, middle  everything except the register ring node
ring_clk   100 MHz    east          the register ring node
=========  =========  ============  ==========================================

The two clocks are asynchronous. The constraints use a core_clk period of
847 ps. The true period at 1.18 GHz is 847.46 ps, and counts of cycles
against a time limit use the true period.

Only two things cross between the domains, and both use a four-phase
request and acknowledge handshake with two-flop synchronizers, the data being
held still while the request is up:

- Configuration moves from ring_clk to core_clk.
- Error counts move from core_clk to ring_clk. The counters themselves are
  16-bit saturating counters in core_clk, and the node asks for their values
  continuously. Single error events are not sent across, because a
  toggle synchronizer passes about one event per ring_clk cycle (12 core_clk
  cycles) and a stuck tag bit can raise three in that time.

A handshake round takes two passes through the ring_clk synchronizer and two
through the core_clk one, about 2 x 30 ns + 2 x 2.5 ns = 65 ns. The
interface page allows 1 us for a register write to take effect and 2 us for
the age of a count, so even one register per round leaves a wide margin.

Every flop has a synchronous reset or none, because the kit's scan flops
have no asynchronous reset. Each reset pin passes a two-flop synchronizer of
its own domain.

No port accepts or offers a transfer while the logic behind it is in reset.

=================================  ============  ==============================
port signals                       held by       held low until
=================================  ============  ==============================
rs_req_ready, rs_wr_ready,         core reset    the sweep and the register
rs_rd_valid, rs_cpl_valid,                       copy after the reset are done
grp_cmd_valid, grp_wr_valid
grp_rd_valid (input)               core reset    ignored until the reset ends
rr_out_valid                       ring reset    the reset ends
rr_in_valid (input)                ring reset    ignored before the third
                                                 ring_clk edge after release
=================================  ============  ==============================

The interface page counts these from the pin, but the synchronizer takes two
edges to pass an assertion on. The ready and valid outputs must therefore
also be held low by the reset pin itself during those edges.

A core reset alone:

- empties the request queue, the buffers, the scheduler, the refresh
  counters and the error counters. Requests in flight get no completion and
  no data.
- then sweeps the tag array and the pLRU to invalid. The four sub-banks are
  written at once, so the sweep takes 1,024 / 4 = 256 cycles.
- asks the ring node to send every register again. rs_req_ready rises once
  the sweep and the copy are both done. If the node is itself in reset at
  that moment, the copy waits for it and brings the defaults.
- loses the array contents, since no refresh is issued while the core is in
  reset and the sweep forgets every line.

The ring node keeps its registers through a core reset.

A ring reset alone returns the node's registers to their defaults and drops
the frames in flight. The core keeps working with the values it holds until
the defaults cross.

In ``func`` both scan_en and scan_mode are held at 0. In ``shift`` both
clocks run at 100 MHz with scan_en and scan_mode held at 1. Each mode has
its SDC.


Units
-----

The estimate below is for 16 groups. It sums to about 26,000 flops and
56,000 other cells, or about 82,000 synthesized cells.

===================  ===============================================  ======  ======
unit                 contents                                         flops   other
===================  ===============================================  ======  ======
ring stop            port registers, skid buffers, return buffer      4,500   4,000
                     of 6 lines
tag pipeline         tag read registers, 16 (40,33) decoders and      4,200   9,000
                     encoders, compare, MESIF update, tag write
                     queue of 4 entries with bypass
pLRU                 15-bit tree per set, update, victim choice       100     700
request queue        16 entries with group one-hot, line location,    900     3,500
                     same-line order
issue scheduler      busy timers, ready and pick, return slots        200     1,500
refresh              per group a row counter and an owed count        500     1,200
row buffers          per group 32 line tags (10 bits and valid),      5,700   8,000
                     FIFO replacement
write buffer         64 line slots in two macros, partial-write       1,200   3,000
                     byte-enable table of 8 entries
read path            two (72,64) decoders per group at the edge,      3,100   20,000
                     north and south beat trees, north and south
                     row-buffer returns, line assembly
write path           two write lanes, (72,64) encoders, merge for     1,300   3,500
                     partial writes
group ports          command, write-beat and read-beat registers      4,900   1,500
register ring node   frame logic, registers, crossings                300     700
===================  ===============================================  ======  ======

Placement adds the clock tree, repair buffers and hold cells. About 7,800
SRAM input pins need 50 ps of hold, and scan adds shift-path hold fixes, so
hold cells alone could add 10,000 cells unless the SRAM clocks are advanced
(see Clock tree). We count placed instances as sign-off's placed_cells,
without fill, decap and tap cells, and expect about 95,000 at 16 groups. Each group adds about 3,000 cells and one macro, so 8
groups would give about 71,000 placed instances and 32 macros. The
requirements' 40 macros correspond to 16 groups. The first synthesis and
placement count the cells, and GROUPS is decided then against the planned
78,000 placed instances.


Pipeline
--------

A read with nothing queued ahead goes through these stages. Each row says
what is done in that cycle, and its result is in a register at the start of
the next. Cycle 0 is the cycle after the edge that takes the request.

=====  =====================================================================
cycle  work
=====  =====================================================================
0      request in the input register at the west edge. Set fold, tag
       sub-bank and group are formed, the group enters the refresh mask,
       and the set index goes to the tag and pLRU macros.
1      one tag sub-bank (5 macros) and the pLRU row are read. The tag data,
       or the newest queued copy of the set, is registered in the channels
       beside the macros.
2      the 16 ways are checked and corrected, and their tags compared. The
       per-way hit and state bits are registered in the channels.
3      hit and state bits reach the spine, corrected for an update of the
       same set one or two stages ahead. The MESIF update and the pLRU
       victim are decided.
4      line location, row-buffer tag compare and same-line order. The queue
       entry and its ready bit are written. On a row-buffer match the
       macro address goes to the group's row buffer.
5      issue pick and busy-timer update in the spine. The picked command
       travels to the group's port register. In parallel the row buffer is
       read, and half 0 of the line goes to the spine return register.
6      command on the group's pins (limit 6). A row-buffer half crosses from
       the spine to the rs_rd output register at the west edge.
7      first rs_rd beat of a row-buffer hit on the pins (limit 7).
=====  =====================================================================

No stage can be added without missing a limit. A long path is fixed inside
its stage. Failing that, the set index can be latched into the tag macros
in the same cycle as the input register, straight from the pins, which
gains one cycle for all later stages.

Refresh mask
~~~~~~~~~~~~

An unforced refresh that starts while a read for the same group is in
stages 1 to 4 would take the group for 4 cycles and push the read's command
to cycle 10. The groups of the requests in stages 0 to 4 are therefore kept
as a per-group mask, and an unforced refresh starts only in a group that is
idle and not masked. The group comes from set bits, which are known in
cycle 0.

A refresh picked in cycle p leaves its group free for the next pick in cycle
p + 4. The last refresh that the mask cannot stop is picked in cycle -1, and
it frees the group by cycle 3, two cycles before the read's pick. A forced
refresh (at the deadline threshold) ignores the mask. The latency goals hold
only while no group is at its threshold.

Row-buffer read
~~~~~~~~~~~~~~~

The row-buffer macro is read in cycle 5 on speculation, in parallel with the
pick, from the address that stage 4 found. The pick then decides the hit
from the entry's state at that moment. If the entry is pending or has been
cleared, the data is dropped and the read waits for the array. Half 0 is
registered in the spine in cycle 6 and in the rs_rd output register in cycle
7. Half 1 follows one cycle behind.

Each tier has a separate row-buffer return tree (256 bits) beside the array
beat tree, and a hit takes priority at the rs_rd output. The
output stage starts an array line only when no hit beat is due in the next
cycle. The pick in cycle 5 gives that notice, so a hit is not delayed and
the two beats of an array line stay together.

Issue loop
~~~~~~~~~~

The loop from a queued group index through every busy timer to the updated
timer is the critical one. Each queue entry keeps its group as a one-hot
vector and a registered ready bit, and the busy flags are registered. The
pick is a priority select over 16 entries, and the picked one-hot reloads the
timers. Each timer counts the fixed cycles from the pick to the port
register. The queue, scheduler, timers and refresh stand together in the
spine, so the loop stays inside a cluster about 60 um across. Only the
picked command leaves the spine, and it is registered only at the edge.


Memories
--------

=====================  =======  =============  ==================================
macro                  count    use            organization
=====================  =======  =============  ==================================
fakeram_256x128        20       tags           4 sub-banks of 5 macros. A row
                                               holds one set: 16 ways of 30 tag,
                                               3 MESIF and 7 check bits, 640
                                               bits in all.
fakeregfile_128x64     2        pLRU           1,024 sets of 16 bits, 4 sets to
                                               a row, written by mask
fakeram7_64x256        GROUPS   row buffers    32 lines of two 256-bit halves,
                                               corrected data
fakeram7_64x256        2        write buffer   64 lines, half 0 in one macro
                                               and half 1 in the other
=====================  =======  =============  ==================================

At 16 groups the macro area is 20 x 1,404.5 + 18 x 1,556.1 + 2 x 280.9 =
56,661 um² in 40 macros. Each macro sits behind a wrapper. The kit's
simulation models of fakeram7_64x256 and fakeregfile_128x64 are empty or have
the wrong ports, so the project writes replacements.

The kit's timing views of all three macros are typical-only. They hold one
operating condition at 25 C, with a flat 218 ps access and 50 ps of setup
and hold. Figures in this note that rest on them are marked as
estimates.

Address mapping
~~~~~~~~~~~~~~~

The tag is addr[45:16] and the set is addr[15:6] XOR addr[25:16]. The group
is the low set bits, and the tag sub-bank is the XOR of the five 2-bit fields
of the set. The exact definitions are in *llc_bank interface*, section
Addresses and mapping. Within a sub-bank the macro row is set[9:2], which
together with the sub-bank gives set[1:0] back.

The fold is there because the ring interleaves lines over 96 banks. Bank b
receives the lines whose line address L satisfies L mod 96 = b. Since
96 = 3 x 32, all such L have the same value of L mod 32, so addr[10:6] is
fixed for the bank. Without the fold set[4:0] would then be fixed, the bank
would use 1,024 / 32 = 32 sets, and the group (set[3:0] at 16 groups) would
be the same for all of them, so one group would take all traffic. With the
fold, set[4:0] is addr[10:6] XOR addr[20:16], and addr[20:16] runs through
all values as L grows, so the bank's lines spread over all 1,024 sets and
all groups. The tag keeps addr[25:16] whole, so the fold loses nothing, and
a victim's address is rebuilt as set XOR tag[9:0].

The sub-bank XOR spreads power-of-two strides. A stride of 256 bytes puts
all lookups in the same value of set[1:0], but the fold of all five fields
spreads strides of 1 to 1,024 lines evenly over the four sub-banks.

Tag write queue and bypass
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tag macros are single-port, and a lookup reads one sub-bank each cycle.
Tag and state updates (fills, invalidations and the first write to a clean
line) wait in a tag write queue of 4 entries. Each entry holds a whole set,
rewritten from corrected values, and drains into its sub-bank in a cycle
when the lookup is not reading that sub-bank. The queue stands in the
channels, sliced over the macro columns it writes, so the 640-bit set does not
cross the tag row. A lookup of a set that has an update queued, or one
still in the pipeline ahead of it, takes the newest copy by bypass.
When the queue is full, the oldest update takes its sub-bank and the lookup
waits that cycle with rs_req_ready low.

The pLRU macros have a read port and a write port. A lookup reads the tree
in cycle 1 and the update is written by mask after stage 3, so a lookup of
the same set within those cycles takes the tree from a bypass as well.


Array commands
--------------

The array contract is given in *llc_bank interface*, section Group ports.
Inside the block it means the following.

- Every command occupies its group for 4 cycles, so the busy timer is loaded
  at each pick and no turnaround is needed between reads and writes.
- A row is the upper 9 bits of the line in group, so each group has 512
  rows. At 16 groups a row holds ways 2w and 2w+1 of one set.
- A partial write is a READ whose beats go to the merge in the write path,
  followed by a WRITE. Its READ takes no return slot.
- A WRITE sends its four beats in cycles t+1 to t+4. At one line every two
  cycles, each line spends 4 cycles on its beats, so 4 / 2 = 2 write lanes
  must run at once.
- The write buffer holds 64 lines, the depth of one pair of 64x256 macros
  and four times the 16 queue entries. Data that arrives ahead of its
  request waits there.


Row buffers
-----------

The row buffer of a group holds the 32 lines last read from that group. It
is filled from the group's corrected beats at the edge, two beats to a
256-bit row. Its entries are tagged with the line in group, which is a
location (set and way), not an address. The rules close the windows
between a fill and a write:

- An entry is allocated and marked pending when a READ issues. It becomes
  valid only when its last half is written.
- A WRITE that issues to the line clears the entry, valid or pending, so a
  late fill can never mark it valid. This covers the WRITE that installs a
  FILL over a victim.
- A line with an uncorrectable word is never marked valid, so later
  reads go to the array and reports ERROR again.
- The hit is decided at the pick from the entry's state at that moment, and
  not carried over from stage 4. A pending entry counts as a miss.
- A row-buffer read has priority on the single-port macro. A fill that it
  displaces, whether the read is then used or not, is dropped and its entry
  cleared.

A read whose group is busy is served from the row buffer on a hit.
Otherwise it stays in the queue until its group is free and a return slot is
free.


Same-line order
---------------

No request passes an older request to the same line, and a read waits for an
older queued write to its line. Two requests touch the same line when their
line addresses are equal, or when one of them is a FILL whose victim is the
other's line.

Every request takes a queue entry, including those that complete at lookup
such as a MISS, and a FILL's entry also holds its victim's line address.
In stage 4 the new request is compared with the line address and the victim
address of every older entry. A match orders it behind that entry, and its
completion is held until the older request's completion and last rs_rd beat
have left.

The victim address matters in this case. FILL B picks the modified line V as
its victim, and READ V arrives one cycle later. READ V sees the FILL's tag
update by bypass and misses. Without the victim address in the compare, its
MISS could leave before the FILL's EVICT_DIRTY and before V's data, and the
ring would fetch a stale V from memory.


Sizes and margins
-----------------

Return buffer
~~~~~~~~~~~~~

Array beats cannot be held back, so every line bound for rs_rd (a read, a
dirty victim or INVAL data) issues only against a free return slot, and
rs_rd_ready acts through the slots. A slot holds a whole line and is held
from the pick until the line's second ring beat has left. Its hold time
comes from the read loop:

=========  ==============================================================
cycle      step (array read picked in cycle 5)
=========  ==============================================================
5          pick, slot taken
6          command on the group's pins (t = 6)
9 to 12    beats 0 to 3 on the grp_rd pins (t+3 to t+6)
13, 14     last beat in the edge input register, then corrected by the
           two (72,64) decoders
15         last beat through the tier's beat tree, completing half 1 in
           the spine, which then crosses to the west edge
15, 16     ring beats 0 and 1 on rs_rd (half 0 has waited since cycle 14
           so that the two beats leave back to back)
=========  ==============================================================

The slot is held for cycles 5 to 16, so hold_cycles = 12, and it can be
picked again in cycle 17. At one line every 2 cycles:

   slots = ceil(hold_cycles / 2) = ceil(12 / 2) = 6

The loop is 10 to 12 cycles long depending on where its registers fall, and
6 slots cover up to 12. Each register stage added on this path adds one
cycle, and every two cycles add a slot, so the exact staging of the RTL
fixes the slot count, and the backpressure run at full rate checks it. A
row-buffer hit holds its slot only for cycles 5 to 8 and does not set the
size.

Refresh clamp
~~~~~~~~~~~~~

Every row of a group must be refreshed within 40 us. At 1.18 GHz that is

   40 us / 847.46 ps = 47,200 cycles

Let I be REF_INTERVAL in cycles and T be REF_THRESHOLD in rows. The owed
count of a group rises by one every I cycles, and the group refreshes its
rows in order, 512 refreshes to the round. A row's refresh can come no
earlier than the tick that owes it, and no later than the tick at which T
rows are owed, plus the time to catch up. Between two refreshes of one row
there are 512 ticks, so

   worst row age <= (512 + T) x I + t_catch

In forced mode the group finishes the command it has (4 cycles), may still
have one access picked in the same cycle (4 cycles), and then refreshes its
owed rows back to back at 4 cycles each. Counting all T of them is
conservative, since the oldest owed row goes first, and gives
t_catch <= 8 + 4 x T.

The registers are clamped to I = 16 to 86 and T = 1 to 32. The bound grows
with both, so the worst case is both at their maximum:

=============================  ============================  ========  ======
setting                        bound                         cycles    margin
=============================  ============================  ========  ======
I = 86, T = 32 (slowest)       544 x 86 + 8 + 128            46,920    280
I = 80, T = 16 (reset values)  528 x 80 + 8 + 64             42,312    4,888
I = 87, T = 32 (not allowed)   544 x 87 + 8 + 128            47,464    -264
=============================  ============================  ========  ======

The slowest legal setting leaves 280 cycles (0.6%, about 237 ns), and the
upper clamp of 86 is the largest interval that fits at T = 32:
(47,200 - 136) / 544 = 86.5. The bound does not depend on opportunistic
refresh, so it also holds with CTRL bit 0 clear.

After a core reset the counters start at zero, and no command issues until
the sweep and the register copy are done, about 300 cycles. Row r's first
refresh is owed at tick r + 1 and forced by tick r + T, so it comes by
(511 + T) x I + 8 = 46,706 cycles at the slowest setting. The backlog left
by the start-up delay is at most 300 / 16 = 19 rows, worked off in about
80 cycles, which matters only for the first rows. If the ring node stays in
reset, the copy and with it the first refresh wait for the node.

The lower clamps exist for liveness, not for the deadline:

- T >= 1 because at T = 0 a group would always be at its deadline and would
  take no access.
- I >= 16 because a forced group must catch up faster than rows fall due.
  It refreshes one row per 4 cycles against one owed row per I cycles. At
  I = 16 refresh takes at most a quarter of a group's commands, catch-up
  runs at four times the accrual, and a group at T = 32 is back to zero
  within 4 x 32 / (1 - 4/16) = 171 cycles. Below I = 4 a group could not
  catch up.

Sustained rates
~~~~~~~~~~~~~~~

At the ring's full rate (one line every 2 cycles each way, half reads and
half full writes) the array must take one command per cycle, one per line.
Each command occupies its group 4 cycles, so a group can take 1/4 command
per cycle. At the default interval of 80 each group also owes one REFRESH per
80 cycles, which takes 4/80 = 5% of its time.

The array's capacity for accesses is GROUPS x 1/4 x (1 - 0.05), and the
sustained command rate is the smaller of that and 1. The busy share of a
group is 4 x (1/GROUPS + 1/80).

======  ==============  ==============  ==============  ============  ============
GROUPS  array capacity  access          busy share      lines per     lookups per
        (cmd/cycle)     capacity after  per group       cycle each    cycle
                                        refresh                       way
======  ==============  ==============  ==============  ============  ============
16      4.0             3.8             30%             0.5           1.0
8       2.0             1.9             55%             0.5           1.0
4       1.0             0.95            105% (full)     0.475         0.95
======  ==============  ==============  ==============  ============  ============

At 16 and 8 groups the ring is the limit, and refresh fits in the idle time
that the access pipeline leaves. At 4 groups the array's bandwidth is
4 x 1/4 = 1 command per cycle, equal to the line rate, so every refresh shows
as a stall and the rates fall to 0.95 of the ring's. These figures assume no
cycle is lost to a request waiting on a busy group. At 8 groups a random
request finds its group busy about half the time, and the 16-entry queue has
to hold enough requests for free groups. At 4 groups there is no slack at
all. The workload run measures the rates at the chosen GROUPS.

Lookup rate with updates in one sub-bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup reads one row of its sub-bank and an update writes one row, and the
macros are single-port. When all lookups fall in one sub-bank and a
fraction u of them make an update, that sub-bank needs 1 + u cycles per
lookup:

   lookup rate = 1 / (1 + u)

FILL and WRITE each carry a line on rs_wr, which moves one line every 2
cycles, so they can make at most one update per two cycles. In a stream of
one lookup per cycle at most every second lookup makes an update, u = 1/2,
and the rate is 1 / 1.5 = 2 lookups in 3 cycles. An INVAL carries no data,
so a stream made only of INVALs of present lines in one sub-bank has u = 1
and runs at 1 lookup in 2 cycles. The queue's 4 entries absorb a burst of up
to four updates before the first stall. With updates spread over the four
sub-banks they drain in the cycles when the lookup reads another sub-bank,
and one lookup per cycle holds.

Latency budgets
~~~~~~~~~~~~~~~

A cycle leaves 847 - 25 = 822 ps after the setup uncertainty. The SRAM clock
pins run 30 ps ahead of the flops (see Clock tree), so a macro's data is out
188 ps after the flops' edge, and its inputs must arrive 80 ps before it. The
macro figures are estimates. Distances are from the floorplan below.

=====  ==================================  ============  ======================
cycle  path                                longest wire  fixed delays
=====  ==================================  ============  ======================
0      input register to the tag and pLRU  510 um        fold and sub-bank XOR,
       address pins                                      80 ps at the macro
1      tag macro to the channel registers  20 um         188 ps access
2      correction and compare of 16 ways   50 um         (40,33) decode
3      per-way bits to the spine, bypass   230 um        victim choice
4      row-buffer tag and same-line        320 um        32-entry and 16-entry
       compare, queue write, row-buffer                  compares, 80 ps at the
       address to the group                              macro
5      pick and timer update, command to   320 um        priority select of 16
       the port register                                 entries
5      row-buffer read to the spine        320 um        188 ps access
       return register
6      command on the group pins           at the edge   380 ps output budget
6      spine return register to the rs_rd  270 um        return mux
       output register
7      rs_rd beat on the pins              at the edge   340 ps output budget
=====  ==================================  ============  ======================

The row buffers of the east groups sit about 500 um from the rs_rd output
register at the west edge. That distance, together with the macro access
and the hit and return muxes, does not fit in one cycle with any margin
(estimate), so the spine register splits it into cycles 5 and 6. Cycle 5 is
the tightest stage of both paths, and the first placed timing gives its
real figure.


Floorplan
---------

From the estimate, the cells take about 14,000 um² and the macros 56,661
um². At the starting utilization of 62% the core needs

   (14,000 + 56,661) / 0.62 = 113,970 um²

which at 2.6:1 is 544 x 209 um (113,700 um²). The first synthesis recomputes
the cell area, and the outline is fixed at RTL freeze.

::

   y=209 +------------------------------------------------------------------+
         | WB0 | g0 RB0 | g1 RB1 | g2 RB2 |  ...  | g5 RB5 | g6 RB6 | g7 RB7|  north tier, 47 um
         +------------------------------------------------------------------+  channel, 15 um
         | RS |   tag sub-banks 0, 1  |  spine  |  tag sub-banks 2, 3  | RR |  tag row, 84 um
         +------------------------------------------------------------------+  channel, 15 um
         | WB1 | g8 RB8 | g9 RB9 |  ...   | g14 RB14 | g15 RB15 | keep-out  |  south tier, 47 um
   y=0   +------------------------------------------------------+-----------+
        x=0                                                   x=509      x=544

- The north tier holds, for each group, the port registers and the edge
  decoders in a gap of about 30 um under the group's pins, with the group's
  row buffer beside them. Pins stand only over the gaps, never over a macro.
- The south tier is the mirror image, but must end at x = 509 because of the
  keep-out, so its gaps shrink to about 26 um. Groups 12 to 15 also have the
  keep-out's routing blockage beside them, and their wiring is the most
  crowded.
- The tag row holds two blocks of 10 tag macros in back-to-back pairs, with
  the pins of facing macros sharing channels of about 8 um. Each block is
  5 x 33.4 + 6 x 8 = 215 um wide, which leaves a spine of about 80 um between
  them after the ring-stop and ring-node columns.
- The spine holds the queue, scheduler, refresh, the pLRU macros, line
  assembly and the root of the return trees, so the 16 read beats meet
  between the tag macros.
- Only M6 crosses the tag row horizontally, with 84 / 0.064 = 1,312 tracks.
  That cannot carry 640 read and 640 write bits from each block to the
  spine. The tag read registers, decoders, encoders and compare therefore
  stand in the channels above and below the tag row, over the macro columns
  whose bits they handle, and reach the macros on M5 and M7. Only per-way hit
  and state bits run to the spine.
- The ring-stop registers stand along the west edge and the register ring
  node by the east edge.
- Each tier's beat tree carries two 128-bit corrected beats from two groups
  toward the spine, and the write lanes (288 bits) run out along the tiers.
  Both use M6 over the tiers (47 / 0.064 = 734 tracks) and M2 and M4 in the
  gaps. Each tier's row-buffer return (256 bits) is a separate tree, routed
  on M6 over the tag row, which carries only hit and state bits otherwise.
- The keep-out of 35 x 35 um in the southeast corner, over the array's
  repair fuse bank, gets a placement blockage and routing blockages on M1 to
  M4. No pin stands on the south edge east of x = 509 or on the east edge
  below y = 35.

All macro pins are on one side, on M4. The tag macros of a pair are placed
R0 and MY, back to back. The row buffers (R0) face their pins west, into
their group's gap. The write-buffer macros stand at the west end of each
tier with their pins facing east (MY), into group 0's or group 8's gap
beside the ring stop. The south tier's macros are flipped in y (MX and
R180) to mirror the north tier.

Pins at 16 groups:

=====  ==================================================  =====  ==========
edge   ports                                               pins   layers
=====  ==================================================  =====  ==========
west   rs_req 63, rs_wr 290, rs_rd 271, rs_cpl 60,         686    M4, M6
       core_clk and core_rst_n 2
north  groups 0 to 7, 303 each (command 13, write beat     2,424  M5, M7
       145, read beat 145)
south  groups 8 to 15, 303 each                            2,424  M5, M7
east   rr 18, ring_clk and ring_rst_n 2, scan 66           86     M4, M6
=====  ==================================================  =====  ==========

A group's 303 pins fit in a 26 um gap on M5 and M7 together (541 + 406 =
947 tracks), at about three tracks a pin. The west pins stand in the band of
about 114 um that the tag row and its channels take, between the
write-buffer macros.

=======  ===========================================================
layer    use
=======  ===========================================================
M1, M2   cell rails and local wiring
M3       local wiring
M4       local wiring, macro pins, west and east pins
M5       vertical signals, supply straps, north and south pins
M6       horizontal buses over the tiers and across the tag row
M7       vertical signals, north and south pins
M8, M9   power mesh only
=======  ===========================================================


Power grid
----------

The supplies are VDD and VSS. M1 and M2 carry the cell rails. M5 straps
pick up the rails and the macros' M4 power pins and drop onto the main mesh
on M8 and M9 through stacked vias. M6 and M7 carry no supply wire, so they
stay free for the long buses over the tiers and across the tag row. The
supply is fed at M9 points spaced at the chip's bump pitch, not along whole
straps.

Static IR is judged at SS (0.63 V) and each rail is held to 2.5%, or
15.75 mV. The SRAM power at 16 groups is

   20 x 2.5 + 18 x 2 + 2 x 1 = 88 mW

which alone draws about 140 mA at 0.63 V. The cell power comes from the
workload run's activity, and the IR run gives both figures.


Clock tree
----------

The core_clk pin is at the middle of the west edge and feeds one tree whose
trunk runs to the spine. Skew within core_clk must stay within 60 ps, the
port registers on all four edges within sign-off's port-skew bound, and
the transition on clock nets within 80 ps.

The SRAM clock pins hang on the register tree, not on a separate tree,
and are clocked 30 ps ahead of the flops that drive them. The advance comes
from the hold at the SRAM inputs. A path from a flop to an SRAM input needs a
minimum delay of

   hold + uncertainty - advance = 50 + 10 - advance

where the hold of 50 ps comes from the typical-only SRAM views (estimate).
The kit's RVT SDFHx1 at FF has a clock-to-QN of about 35 ps at light load, so
an advance of 25 ps covers it at B0's 10 ps uncertainty, and 30 ps leaves
5 ps for correlation. LVT and SLVT flops (about 29 and 25 ps) that drive an
SRAM input may still need a small hold fix. Without the advance about 7,800
SRAM inputs would need hold cells. The advance costs 30 ps of setup on paths
into the SRAMs, where stage 0 uses about 550 of its 822 ps, and gives 30 ps
to paths out of them (cycles 1 and 5). The skew target
counts the advance, so the flops share the remaining 30 ps.

ring_clk has a small tree near the east edge for the ring node and chain 31.
In ``shift`` both trees run at 100 MHz.


Scan
----

All flops are scan flops. The kit's SDFH has only a QN output, so each flop
inverts in shift and a chain's parity follows its length. Each register bank
with an enable is clocked through a clock-gate wrapper whose test enable is
scan_en. scan_mode holds the outputs of both reset synchronizers released
during test.

There are 32 chains. Chains 0 to 30 hold the core_clk flops, balanced within
a few flops, about 26,000 / 31 = 840 each (estimate). Chain 31 holds the
ring_clk flops, about 300. No chain mixes clocks, so no lockup latch is
needed, and no chain ends on a synchronizer's first stage. A load of the
longest chain takes about 8.4 us at 100 MHz. The chains are stitched by
location after a first global placement, and the RTL drives scan_out to 0.


B0 ECO designed in
------------------

The B0 stepping needs 10 ps of hold margin and 100 ps of transition on
signal nets, with at most 3% of instances touched and hold buffers under 7%
of the cell area. RTL, macros, pins, clock tree and power grid are frozen for
B0, and setup must still show no negative slack with the SLVT share at
most 28%.

======================  ==========================  ===========================
budget                  arithmetic                  figure (estimate)
======================  ==========================  ===========================
instances touched       3% of 78,000                about 2,340
hold buffer area        7% of 14,000 um²            about 980 um²
======================  ==========================  ===========================

Both are recomputed from the routed A0's placed_cells and cell area. A
repeater chain built to 120 ps fails B0's 100 ps, and about 1,700 long bus
bits carry such chains. Together with hold repaired only to 6 ps, that is
more than 2,340 changes can mend. A0's flow therefore repairs to B0's figures
wherever that costs no setup. It repairs transition to about 90 ps, and
hold to 10 ps plus a few ps for correlation with sign-off. A0 still signs off at its
own limits (150 ps, 6 ps), and B0 fixes what remains with resizing, Vt swaps
and buffers in free space left near flops. Each routed A0 run records its
count of nets over 100 ps and of hold endpoints under 10 ps, and the B0
script is tried on it. B0's netlist is proved equivalent to the A0 RTL.


Verification
------------

The reference model in SystemVerilog and the testbench are written from
*llc_bank interface*. The testbench has an eDRAM array model, which
enforces the array contract, checks that every row is refreshed within
47,200 cycles, and can inject single and double bit errors. Each run is
selected by name:

==================  ==========================================================
run                 what it exercises
==================  ==========================================================
workload            half reads and half full writes to random hitting lines,
                    bank-selected addresses, steady-window rates and activity
latency             idle read command and row-buffer beat cycles, with refresh
                    active and hits picked during other reads' beats
core_reset          core reset alone in mid-traffic, register copy, access in
                    the first cycle after
ring_reset          ring reset alone in mid-traffic, defaults in effect,
                    frame in the first cycle after
fill_evict          FILL hits, clean and dirty victims, READ of a victim just
                    after its FILL
partial_write       merges, uncorrectable words under a partial write
subbank_stream      fills and writes in one sub-bank, state, data and lookup
                    rate
backpressure        rs_rd_ready and rs_cpl_ready toggled and held low at full
                    rate
ecc                 single and double bit errors in array and tags, counters
                    read over the ring, a stuck tag bit
regring             frame handling, hop counts, clamps, unused addresses
refresh_deadline    slowest legal setting under load, row age against 40 us
rowbuf_hazard       READ, WRITE, READ on one line with the group busy, FILL
                    over a modified victim, double-bit error then hit
==================  ==========================================================

The ring message protocol with MESIF and evictions, and the tag pipeline with
its write queue, bypass, queue order and row-buffer invalidation, are
model-checked in Murphi with ``make model``. The models, their sizes and what
they leave out are described with them.
