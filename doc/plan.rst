llc_bank plan
=============

``llc_bank`` is the controller of one 1 MB bank of the eDRAM last-level
cache. It sits between the ring stop on its west edge and the eDRAM subarray
groups that abut its north and south edges. Each cycle it can look up one
request in a 16-way tag array of 1,024 sets, and it can move one 64-byte
line every two cycles in each direction. Accesses are scheduled around
per-group busy timers and refresh, and a read that meets a busy group is served from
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
sizing parameter            ``GROUPS``: built with 8, accepted 4, 8 or 16
                            (16 planned)
==========================  ===============================================

GROUPS takes powers of two only, because the bank's 16,384 lines must divide
evenly over groups of 512 rows. The choice of 8 is derived under Size and
group count.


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

The interface page counts a reset from the edge at which its synchronizer
passes it on. The ready and valid outputs above are gated by the
synchronized reset itself, so they fall at that edge, one edge before the
registers behind them are cleared.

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

===================  ==========================================================
unit                 contents
===================  ==========================================================
ring stop            request input register and skid buffer, write-data
                     intake, return buffer of 8 lines with the rs_rd sender,
                     completion buffer of 8 entries
tag pipeline         sub-bank read, 16 (40,33) syndromes, correction and
                     compare, MESIF outcome, 16 encoders, tag write queue of
                     4 rows with bypass, sweep
pLRU                 15-bit tree per set, update and victim choice
request queue        16 entries with group one-hot, line location, same-line
                     order over lines, victims, return slots and write lanes,
                     row-buffer pre-read and write-lane take
issue scheduler      group busy timers, read beat-lane timers, ready bits and
                     pick, refresh issue
refresh              per group a row counter and an owed count
row-buffer tags      per group 32 line tags (line in group and valid), FIFO
                     replacement, in one block in the spine
write buffer         64 line slots in two macros, byte-enable table of 8
                     entries for partial writes
read path            two (72,64) decoders per group at the edge, two beat
                     lanes per tier, row-buffer fills, a row-buffer return
                     tree per tier
write lanes          four lanes, two per tier, each with a 512-bit stage and
                     two (72,64) encoders. The first lane of each tier merges
                     partial writes.
group ports          command, write-beat and read-beat registers
register ring node   frame logic, registers, crossings
===================  ==========================================================

Size and group count
~~~~~~~~~~~~~~~~~~~~

Before the RTL we estimated about 82,000 synthesized cells and 95,000 placed
instances at 16 groups. Synthesis and placement of the RTL give more, and
each group costs about 4,700 synthesized cells and one row-buffer macro on
top of about 63,000 cells for the rest of the bank (run 03). We count placed
instances as sign-off's placed_cells, without fill, decap and tap cells.

======  ======  ===========  ======  ========  ===========================
GROUPS  macros  synthesized  flops   placed    record
======  ======  ===========  ======  ========  ===========================
16      40      about        30,240  170,448   run 02 (runF), global route
                120,000                        overflows
8       32      99,848       25,963  136,401   run 03
4       28      82,084       22,944  not       run 03
                                     placed
======  ======  ===========  ======  ========  ===========================

The bank is built with GROUPS = 8, for these reasons:

- Sign-off fits about 110,000 synthesized cells in one level on this
  machine. At 16 groups synthesis gives 112,000 to 125,000 cells, and the
  placement of about 170,000 instances overflows global routing on about
  40% of the die (run 02).
- At 4 groups the array's command bandwidth equals the line rate, so every
  refresh and every group conflict costs a lookup, and the workload goals
  cannot be met (see Sustained rates).
- At 8 groups the bank fits sign-off, and the array has twice the bandwidth
  that the line rate needs.

The first estimate of about 78,000 placed instances and 40 macros was made
for 16 groups. At 8 groups the specification's size is what synthesis gave
at RTL freeze: 107,958 cells (17,002 um²) and 32 macros (44,212 um²), and
109,073 cells after the return-buffer change of run 10. Buffering, the
clock tree, repair and the port buffers bring that to 157,942 placed cells
on the layout of run 13. Sign-off's size check holds the synthesized
netlist to the limits' ceiling of 156,000 cells.

Placement also adds the clock tree and hold cells. At 8 groups about 5,700
SRAM input pins need 50 ps of hold (7,800 at 16 groups), and scan adds
shift-path hold fixes, so hold cells could add thousands of cells unless
the SRAM clocks are advanced (see Clock tree).


Pipeline
--------

A read with nothing queued ahead goes through these stages. Each row says
what is done in that cycle, and its result is in a register at the start of
the next. Cycle 0 is the cycle after the edge that takes the request, and
stage k is the request in cycle k.

=====  =====================================================================
cycle  work
=====  =====================================================================
0      request in the input register at the west edge. The set fold and the
       tag sub-bank are formed, the folded set addresses the sub-bank's
       five tag macros and the pLRU macros, and the group enters the
       refresh mask.
1      the tag macros deliver the set, or the bypass puts a newer row in
       its place. The raw codewords and the 16 syndromes are registered in
       the channels beside the macros.
2      the 16 ways are corrected and compared, the hit or fill way and the
       pLRU victim are chosen, and the outcome (status, new state, array
       access) is registered.
3      the new row is encoded and pushed into the tag write queue, and the
       pLRU tree is written. In the spine the row-buffer tags of the
       request's group are compared, and the result is registered with the
       request.
4      same-line order against the queue, the return slots and the write
       lanes. The queue entry is written with its ready bit for the next
       pick. A READ whose line is valid in the row buffer and whose group
       is busy addresses the row-buffer macro (the pre-read).
5      issue pick and busy-timer update in the spine. The picked command
       goes to the group's port register. A row-buffer hit issues beside
       the pick, and the pre-read's word 0 crosses the tier's return tree
       to the spine register.
6      command on the group's pins (limit 6). Row-buffer word 0 goes from
       the spine register to the rs_rd output register at the west edge.
7      first rs_rd beat of a row-buffer hit on the pins (limit 7).
=====  =====================================================================

No stage can be added without missing a limit. A long path is fixed inside
its stage. The latency run at eight groups gives 6 cycles to the command and
7 to the first row-buffer beat, with refresh active (RTL of ``c5ae120``,
seed 1).

Tag lookup
~~~~~~~~~~

The tag macros are read from the folded set whenever a request is in the
input register, whether or not the lookup moves on that cycle, so no macro
enable waits for the pipeline hold. Only the advance of stages 0 to 2 needs
the hold. When stage 3 cannot pass its request to the queue, stage 1 waits,
and if its sub-bank is read or written in the meantime, its data on the
macro outputs is lost and it reads the row again before it moves.

Stage 1 takes its set from the newest copy: the row that stage 3 pushes in
that cycle, else the set's row in the tag write queue, else the macro data.
A bypassed row is taken as a codeword, so it decodes with any flips that the
macro will hold. Stage 1 registers the raw codewords and syndromes, and
stage 2 corrects them. When the lookup directly ahead changes the same set,
stage 2 takes that lookup's new row in place of its own data. Stage 3
rewrites the whole set from corrected ways and encodes it a cycle after the
compare, which keeps the encoders out of the compare's cycle.

The pLRU macros have a read port and a write port. A lookup addresses the
tree in cycle 0 with the tags, and stage 3 writes the touched tree. Stages
1 and 2 take the tree from stage 3 when it touches the same set.

Refresh mask
~~~~~~~~~~~~

An unforced refresh that starts while a read for the same group is in
stages 1 to 4 would take the group for 4 cycles and push the read's command
to cycle 10. The groups of the requests in stages 0 to 4 are therefore kept
as a per-group mask, and an unforced refresh starts only in a group that is
idle and not masked. The group comes from set bits, which are known in
cycle 0.

A refresh issued in cycle p leaves its group free for the next pick in cycle
p + 4. The last refresh that the mask cannot stop issues in cycle -1, and
it frees the group by cycle 3, two cycles before the read's pick. A forced
refresh (at the deadline threshold) ignores the mask. The latency goals hold
only while no group is at its threshold.

Row-buffer read
~~~~~~~~~~~~~~~

A row-buffer read takes the group's single port for two cycles, word 0 and
then word 1. It is issued on speculation, before the hit is known:

- A READ in stage 4 pre-reads in that cycle when no queued read waits for
  a pre-read, its line is valid in the row buffer and its group looks busy
  for the next pick (busy next cycle, or a ready access waits for it).
- Queued reads whose line is valid and whose group is busy pre-read oldest
  first, one every two cycles.

The hit issues beside the pick in the next cycle, unless the pick takes the
entry to the array in that cycle. It needs the entry's same-line order to be
clear, CTRL bit 1 set and the entry still valid in the row buffer, and it
takes the highest free return slot while the pick takes the lowest, so it
issues only when a second slot is free. Otherwise the words read are
dropped and the read waits for the array.

Word 0 is registered in the spine at the end of the cycle the hit issues
and in the rs_rd output register a cycle later, and word 1 follows one
cycle behind. A READ pre-read in stage 4 therefore has its first beat on
the pins in cycle 7.

Each tier has a row-buffer return tree (256 bits) of its own beside the
array beat lanes, so an array line never delays a hit on its way to the
spine. At the rs_rd sender a row-buffer word 0 goes straight to the output
register when the sender is free, ahead of any array line. An array line
does not start while a READ pre-read in stage 4 may issue its hit, so that
the hit's word finds the sender free and keeps cycle 7. For the hit of a
queued read, an array line that started one cycle earlier keeps the sender
for its second beat, and the hit's word then leaves from its return slot,
one or more cycles late.

Issue loop
~~~~~~~~~~

The loop from a queued group index through every busy timer to the updated
timer is the critical one. Each queue entry keeps its group as a one-hot
vector, and the scheduler keeps a registered ready bit and route for every
entry. The pick is an AND-OR of the ready bits over the age matrix, and the
picked one-hot reloads its group's timer, which lets the group's next
command go 4 cycles later. The ready bits for the next pick are formed from
the timers after this pick, the read beat lanes, the write lanes, the free
return slots and the room in the completion buffer.

A ready WRITE goes before any other entry, and within each kind the oldest
goes first. A WRITE waits in its write lane, and picking it frees the lane
for the next line, which keeps the write-buffer macros busy (see Sustained
rates). An entry that waits for its array READ counts every WRITE picked
to its own group. After the third, WRITEs to that group are not made ready
until the entry's READ has been picked, whatever else the READ still waits
for (a beat lane of its tier, a return slot). Neither a stream of WRITEs
to the group nor READs to the other groups of its tier, which can keep its
beat lanes busy in every cycle in which the group is free, can then hold a
READ, a partial write or a dirty INVAL back. The pick itself keeps its
order of kinds.

The queue, scheduler, timers and refresh stand together in the spine, so the
loop stays inside a cluster about 60 um across. Only the picked command
leaves the spine, and it is registered only at the edge.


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
fakeram7_64x256        GROUPS   row buffers    32 lines of two 256-bit words,
                                               corrected data
fakeram7_64x256        2        write buffer   64 lines, word 0 in one macro
                                               and word 1 in the other
=====================  =======  =============  ==================================

At 8 groups the macro area is 20 x 1,404.5 + 10 x 1,556.1 + 2 x 280.9 =
44,212 um² in 32 macros (56,661 um² in 40 at 16 groups). Each macro sits
behind a wrapper. The kit's simulation models of fakeram7_64x256 and
fakeregfile_128x64 are empty or have the wrong ports, so the project writes
replacements.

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
would use 1,024 / 32 = 32 sets, and the group (set[2:0] at 8 groups) would
be the same for all of them, so one group would take all traffic. With the
fold, set[4:0] is addr[10:6] XOR addr[20:16], and addr[20:16] runs through
all values as L grows, so the bank's lines spread over all 1,024 sets and
all groups. The tag keeps addr[25:16] whole, so the fold loses nothing, and
a victim's address is rebuilt as set XOR tag[9:0].

The sub-bank XOR spreads power-of-two strides. A stride of 256 bytes puts
all lookups in the same value of set[1:0], but the fold of all five fields
spreads strides of 1 to 1,024 lines evenly over the four sub-banks.

Tag write queue
~~~~~~~~~~~~~~~

Tag and state updates (fills, invalidations and the first write to a clean
line) wait in a tag write queue of 4 rows. Each row holds a whole set as
its 640-bit codeword. A set holds at most one row, and a second update of a
set that is still queued rewrites that row. A row that has been written to
its macro stays in the queue as a clean copy until a new update takes it,
so the bypass still finds it in the cycles after the write. The queue
stands in the channels, sliced over the macro columns it writes, so the
640-bit set does not cross the tag row.

Only the oldest queued row is written, into its sub-bank, in a cycle when
the request in the input register does not read that sub-bank. The next row
to write is chosen a cycle ahead, so the write bus is a select of registers
by a register. A younger row in another sub-bank waits behind the oldest
even when its own sub-bank is idle.

The queue counts as full when its queued rows and the rows that lookups in
stages 1 to 3 may still add reach 4. A lookup of the set of the lookup just
ahead writes into the same row, so the pair counts once. When the queue is
full, the oldest row takes its sub-bank, and a request in the input register
that needs that sub-bank waits the cycle. rs_req_ready falls once the
skid register behind the input register is full.


Array commands
--------------

The array contract is given in *llc_bank interface*, section Group ports.
Inside the block it means the following.

- Every command occupies its group for 4 cycles, so the busy timer is loaded
  at each pick and no turnaround is needed between reads and writes.
- A row is the upper 9 bits of the line in group, so each group has 512
  rows. At 8 groups the line in group is set[9:3] followed by the way, and
  a row holds ways 4w to 4w+3 of one set.
- A partial write is a READ whose beats go to the merge in a write lane,
  followed by a WRITE. Its READ takes no return slot, and it is picked only
  once its lane holds the write data.

Write lanes
~~~~~~~~~~~

A write lane takes one line at a time. It reads the line's two words from
the write buffer, merges the array's corrected words for a partial write,
and waits for its WRITE to be picked. It then streams the four beats over
four cycles through two (72,64) encoders, and the beats reach the group's
port register in cycles t+1 to t+4. The lane can take its next line in the
cycle after the pick, because the new words land in its stage only as the
last quarter leaves.

Each lane streams one line per 4 cycles at most, so two lanes would cap
writes at exactly 0.5 line per cycle, the line rate, and every group
conflict would then cost rate. There are four lanes, two per tier, and
lanes 0 (north) and 2 (south) also merge partial writes. The queue hands
one line a cycle to a lane, the oldest write whose data is in and whose tier
has a lane free (a partial write needs its tier's first lane).

The lane pushes the write's completion in the cycle it sends the last beat,
so that the completion never leaves before the line is on its way to the
array.

Write buffer
~~~~~~~~~~~~

The write buffer holds 64 lines, the depth of one pair of 64x256 macros and
four times the 16 queue entries. Data that arrives ahead of its request
waits there. Beat 0 of a line goes to one macro and beat 1 to the other,
written in the cycle after each beat is taken. The intake always wins the
macro, so the ring never waits on a lane, and lanes are served in the order
in which they took their lines. A line that arrives with an enable clear,
a FILL's included, keeps its 64 byte enables in a table of 8 entries until
its slot is given back.


Row buffers
-----------

The row buffer of a group holds the 32 lines last read from that group. Its
entries are tagged with the line in group, which is a location (set and
way), not an address. The rules close the windows between a fill and a
write:

- An entry is allocated and marked pending when a READ request's array read
  is picked. It becomes valid only when its last word is written, and only
  for the allocation that the fill was picked for.
- A fill whose entry goes to another line, or whose line gets a WRITE
  issued, before its last word resolves as lost, also when that happens in
  the cycle of the last word. The queue copies of the entry's state follow
  the same rule.
- A WRITE that issues to the line clears the entry, valid or pending. This
  covers the WRITE that installs a FILL over a victim.
- A line with an uncorrectable word is never marked valid, so later
  reads go to the array and report ERROR again.
- The hit is decided from the entry's state when the hit issues, never
  carried from stage 4. A pending entry counts as a miss.
- A row-buffer read has priority on the single-port macro. A fill word that
  it displaces, whether the read is then used or not, is dropped and its
  entry is not marked valid.

The tags of all groups stand together in one block in the spine. A lookup
in stage 3 selects the 32 tags of the request's group first and compares
only those. A READ that finds its line's tag reuses that entry, and any
other READ takes the group's next FIFO entry. Each queue entry keeps a copy
of its line's row-buffer state, updated by every allocation, clear and fill
result, so the pick needs no lookup.

The fill comes from the group's own corrected beat register and the tier's
beat lane. Word 0 is written from beats 0 and 1 seven cycles after the pick,
word 1 from beats 2 and 3 two cycles later, and the entry becomes valid, or
stays invalid, in the cycle after. That is before the READ's return slot can
be released (see Return buffer), so same-line order keeps a WRITE to the
location from issuing while the fill is pending.

A read whose group is busy is served from the row buffer on a hit.
Otherwise it stays in the queue until its group, a beat lane of its tier and
a return slot are free.


Same-line order
---------------

No request passes an older request to the same line, and a read waits for an
older write to its line. Two requests touch the same line when their line
addresses are equal, or when one of them is a FILL whose victim is the
other's line. Requests with the same line location (set and way) are
ordered too, which covers a later request whose victim is the earlier one's
line.

Every request takes a queue entry, including those that complete at lookup
such as a MISS, and a FILL's entry also holds its victim's line address. In
stage 4 the new request is compared with the line, victim and location of
every older entry, and with the completion address held by every return
slot and by every write lane that still owes a completion. Each match is a dependency, and
the request is not picked while it has one.

An entry leaves the queue at its last pick. From then on its return slot or
write lane keeps the order, and every entry that depended on it now depends
on that slot or lane:

- A READ, and an INVAL that returns data, move to their return slot. The
  slot holds the order until the completion has been pushed and the ring has
  taken the last beat.
- A WRITE, and a FILL without a victim, move to their write lane, which holds
  the order until it pushes the completion with the last beat.
- A FILL with a victim keeps its entry, because the slot or lane records
  only the completion address, which is the victim's. With a clean victim
  the entry stays until its lane pushes the completion. With a modified
  victim the victim's read goes to a return slot, and the entry stays until
  its WRITE is picked and that slot is released.
- A row-buffer hit moves to its return slot in the same way.

A slot or lane releases its dependents when the completion is pushed into
the completion buffer, which can still hold it behind rs_cpl back-pressure.
An entry that returns a line therefore also waits until every completion
pushed before its last dependency cleared has been sent on rs_cpl, and a new
READ in stage 4 is held while the completion buffer still holds a
completion for its line or victim line. A FILL with a victim keeps its entry
until its own completion has been sent, since that completion carries only
the victim's address.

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
from the pick until the line's last beat is in the rs_rd output register
and its completion has been pushed. The line keeps its same-line order
under the slot's index until the ring takes that beat, also when the slot
has been taken again in the meantime. Its hold time comes from the read
loop as built:

===========  ==============================================================
cycle        step (array read picked in cycle P)
===========  ==============================================================
P            pick, slot taken
P+1          command on the group's pins
P+4 to P+7   beats 0 to 3 on the grp_rd pins
P+5, P+6     beat 0 in the edge's pin register, then corrected in the
             edge's beat register
P+7 to P+10  beats 0 to 3 in the tier's beat lane, each written into the
             slot as a quarter of the line
P+9          the sender starts the line as its third quarter is written
P+10         ring beat 0 on rs_rd, completion pushed
P+11         ring beat 1 on rs_rd, the fourth quarter straight from the
             beat lane. The slot counts as free for the next pick.
P+12         the slot can be picked again
===========  ==============================================================

The slot is held for cycles P to P+11, so hold_cycles = 12. At one line
every 2 cycles:

   slots = ceil(hold_cycles / 2) = ceil(12 / 2) = 6

The buffer has 8 slots. At the workload rate the ring return runs nearly
full, and the pick issues reads in bursts when several groups come free
together. The two extra slots absorb most of the bursts, but READs still
wait for a free slot in about 400 of the 2,500 cycles of the workload
window (``runs/10-read-return.rst``). Each register stage added to this path adds one cycle to the hold, and
every two cycles add a slot. A row-buffer hit issued in cycle Q holds its
slot for cycles Q to Q+3 and does not set the size. The backpressure run
holds rs_rd_ready low and toggles it at full rate.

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

After a core reset the interval counter and the owed counts stay at zero
until the sweep and the register copy are done, about 300 cycles, and rows
fall due from then on. Row r's first refresh is owed at tick r + 1 and
forced by tick r + T, so it comes by 300 + (511 + T) x I + 8 = 47,006
cycles after the reset ends at the slowest setting, 194 cycles inside the
limit. If the ring node stays in reset, the copy and with it the first
refresh wait for the node.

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
half full writes) the bank looks up one request per cycle and the array
takes one command per cycle, one per line. Each command occupies its group
4 cycles, so a group can take 1/4 command per cycle. At the default interval
of 80 each group also owes one REFRESH per 80 cycles, which takes
4/80 = 5% of its time. The busy share of a group is
4 x (1/GROUPS + 1/80).

At 8 groups the resources on the line's path are loaded as follows.

=========================  =======================  ============  =====
resource                   capacity                 demand        load
=========================  =======================  ============  =====
group commands             8 x 1/4 = 2.0 per        1.0 per       53%
                           cycle, 1.9 after         cycle
                           refresh
read beat lanes, 2 a tier  one READ per 4 cycles    0.25 per      50%
                           each, 0.5 a tier         tier
write lanes, 2 a tier      one WRITE per 4 cycles   0.25 per      50%
                           each, 0.5 a tier         tier
return slots               8 per 12 cycles,         0.5 line      75%
                           0.67 line per cycle      per cycle
write-buffer macros        one access a cycle       two accesses  100%
                           each                     per line
                                                    each, 0.5
                                                    line
=========================  =======================  ============  =====

The write-buffer macros are the bound. Each line is written into both
single-port macros by the intake (one beat each) and read from both by its
lane, so each macro makes two accesses per line and writes cannot exceed
0.5 line per cycle. At the goal of 0.475 the macros are 95% busy, and any
cycle in which neither the intake nor a lane uses a macro is lost for good.
This bound does not depend on GROUPS.

The workload run offers each pair of requests as one READ and one full
WRITE in random order, so its mix is exactly half reads. At 8 groups (RTL
of ``15a3e63``, bench of ``a7ab38f``) it gives these figures over its
window of 2,500 cycles, against the goals of 0.95 lookups and 0.475 lines
per cycle:

======  =======  ==========  ===========
seed    lookups  read lines  write lines
======  =======  ==========  ===========
1       0.985    0.492       0.500
2       0.984    0.492       0.500
3       0.980    0.490       0.498
4       0.987    0.493       0.493
5       0.986    0.493       0.500
6       0.981    0.492       0.500
7       0.964    0.482       0.482
8       0.985    0.493       0.500
======  =======  ==========  ===========

The write lines stop at 0.5, the write-buffer bound above, and the read
lines follow the lookups.

The same derivation at the other accepted sizes:

======  ==============  ==============  ============  ============
GROUPS  group capacity  busy share      lines per     lookups per
        after refresh   per group       cycle each    cycle, bound
        (cmd/cycle)                     way, bound
======  ==============  ==============  ============  ============
16      3.8             30%             0.5           1.0
8       1.9             55%             0.5           1.0
4       0.95            105% (full)     0.475         0.95
======  ==============  ==============  ============  ============

At 16 and 8 groups the ring and the write-buffer macros are the limit, and
refresh fits in the idle time that the access pipeline leaves. At 4 groups
the array's bandwidth is 4 x 1/4 = 1 command per cycle, equal to the line
rate, so every refresh shows as a stall. The rates then fall to 0.95 of the
ring's, exactly the goal, with no room for a cycle lost to a request that
finds its group busy, which at 4 groups happens to most requests. At 8
groups a random request finds its group busy about half the time, and the
queue and the preference for ready writes keep the pick supplied from other
groups.

Lookup rate with updates in one sub-bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup reads one row of its sub-bank and an update writes one row, and the
macros are single-port. When all lookups fall in one sub-bank, it needs one
cycle for every lookup and one for every update that the queue writes:

   lookup rate = lookups / (lookups + rows written)

- When every lookup updates a different set, each needs a read and a write,
  and the rate is 1 lookup in 2 cycles.
- A FILL followed by the first WRITE of the same line makes two lookups but
  writes one row, because the WRITE's update rewrites the FILL's queued
  row. Such pairs run at 2 lookups in 3 cycles when each pair's group
  differs from those of the two pairs before it. Each pair writes its
  group twice and every command holds its group for 4 cycles, so pairs
  that follow one another in one group back up the queue.

FILL and WRITE each carry a line on rs_wr, which moves one line every 2
cycles, so such streams reach these rates only while line data has been
sent ahead into the write buffer. The subbank_stream run measures the pair
stream in that way. With updates spread over the four sub-banks they are
written in the cycles when the lookup reads another sub-bank. Because only
the oldest row is written, a row whose sub-bank the lookups keep reading
also holds back the rows behind it, so a stream in which every lookup makes
an update runs below one lookup per cycle even when the updates are spread.

Latency budgets
~~~~~~~~~~~~~~~

A cycle leaves 847 - 25 = 822 ps after the setup uncertainty. This budget
was set with the SRAM clock pins 30 ps ahead of the flops (they now run
up to 25 ps ahead, see Clock tree), so a macro's data is out
188 ps after the flops' edge, and its inputs must arrive 80 ps before it. The
macro figures are estimates. Distances are from the floorplan below, from
the register that launches a path to the one that takes it.

=====  ==================================  ============  ======================
cycle  path                                longest wire  fixed delays
=====  ==================================  ============  ======================
0      input register to the tag and pLRU  560 um        fold and sub-bank XOR,
       address pins                                      80 ps at the macro
1      tag macro through the sub-bank      70 um         188 ps access,
       select and bypass to the stage 2                  (40,33) syndromes
       registers
2      correction, compare of 16 ways,     50 um         correction, 30-bit
       way and victim choice, outcome                    compare, pLRU walk
3      stage 3 to the spine, row-buffer    230 um        32-entry select and
       tag select and compare; encode                    compare, 16 (40,33)
       and push of the new row                           encoders
4      same-line compare, queue write,     320 um        16-entry and 12-holder
       ready bits, pre-read address to                   compares, 80 ps at
       the row buffer                                    the macro
5      pick and timer update, command to   290 um        select over 16
       the port register                                 entries
5      row-buffer macro through the        320 um        188 ps access
       tier's return tree to the spine
       register
6      command on the group pins           at the edge   380 ps output budget
6      spine register through the sender   270 um        sender select
       to the rs_rd output register
7      rs_rd beat on the pins              at the edge   340 ps output budget
=====  ==================================  ============  ======================

The farthest row buffer (group 3, north tier) sits about 400 um from the
rs_rd output register at the west edge. That distance, together with the
macro access and the return select, does not fit in one cycle with any
margin (estimate), so the spine register splits it into cycles 5 and 6. The
farthest tag address pin, at the east end of tag block 1, is about 560 um
from the input register. The wire lengths of the table were set for the
earlier three-band floorplan. On the final floorplan placement, the tree
and routing meet setup at SS (``runs/11-outline.rst``).


Floorplan
---------

At 8 groups the synthesized cells take 17,002 um² and the macros 44,212
um². At the starting utilization of 62% the core needs

   (17,002 + 44,212) / 0.62 = 98,732 um²

which at 2.6:1 is 194.9 um high. In whole rows and sites the core is
506.844 x 194.940 um (98,804 um², 62.0% starting utilization) and the die,
with 1.08 um on each side, 509.004 x 197.100 um (100,325 um²). The outline
is fixed at RTL freeze. The return-buffer change of run 10 came after it
and adds 38 um² of cells (17,040 um²), which still fill 62.0% of the same
core at the start.

The first floorplans stacked a north tier, the tag row and a south tier
over the whole width, with a channel on each side of the tag row. That
stack sets a floor of 2 x 46.8 + 84 + 2 x 18 = 213.6 um on the height,
which gave a core of 119,192 um² and 51.4% utilization. The channels
could not be narrowed: at 12 um the first detailed route left 5,044
violations, because every bus into the spine crossed the west tag block on
M6 alone (``runs/07-routing.rst``). The arrangement below puts the tiers
and the tag blocks side by side instead, so that no column of the core
holds more than two macro bands. Three arrangements were placed and
globally routed at the locked size; ``runs/11-outline.rst`` gives their
figures.

::

   y=197 +-------------------------------------------+--------------------------+
         | north tier (46.8 um): WB0, groups 0 to 3   |                          |
         +--------------------------------------+----+  tag block 1, 84 um      |
         |                                      |    |                          |
         | RS  band between the tiers, 101.4 um +----+--------------------------+
         |     queue, scheduler, buffers  pLRU  |  tag datapath, 26.9 um   RR   |
         |                                      +-----------------------+       |
         +--------------------------------------+                       |       |
         | south tier (46.8 um): WB1, groups    |  tag block 0, 84 um   |  KO   |
   y=0   +--------------------------------------+-----------------------+-------+
        x=0                                    257  293                472    509

- The north tier holds write-buffer macro 0 at its west end and then, for
  each of groups 0 to 3, a gap for the group's port registers and edge
  decoders under its pins and the group's row buffer. The gaps share what
  tag block 1 leaves of the north edge, 31.3 um each.
- The south tier holds write-buffer macro 1 and groups 4 to 7 in the same
  way, mirrored. Tag block 0 and the keep-out take the east part of the
  south edge, so its gaps are 22.4 um wide.
- Each tag block holds 10 tag macros in back-to-back pairs, with the pins
  of facing macros sharing channels of 8 um, and is 10 x 16.72 + 6 x 8 =
  215.2 um wide. Block 1 stands against the north edge at the east end of
  the core, block 0 against the south edge, ending 2 um short of the
  keep-out, so block 0 is 35.9 um west of block 1. The second macro of a
  pair abuts the first exactly, off the site grid. On the grid the two
  stood 20 nm apart, under the 24 nm spacing of their M4 obstructions, and
  the router flagged every pair (``runs/09-closing.rst``).
- The macros stand in column order: a pair holds sub-banks 0 and 1, or 2
  and 3, of one 128-bit column, so the four sub-banks of a column stand side
  by side and the sub-bank select and the write-data fan-out of each bit
  stay within about 70 um. Columns 0, 1 and half of 2 are in block 0.
- The tag datapath (read registers, decoders, compare, the tag write queue)
  takes the 26.9 um channel between the two blocks and the channels
  between the pairs, which open into it. Lookups start from the request
  queue west of the blocks and return their outcome to it, so no bus
  crosses a tag block.
- The band between the tiers, 101.4 um high and 256.9 um wide, holds the
  ring stop at the west edge, the queue, scheduler, refresh, line assembly,
  the return and write buffers and the root of the return trees. The two
  pLRU macros stand back to back in it, 20 um west of tag block 0.
- The register ring node stands at the east edge, between the keep-out
  and tag block 1.
- Each tier's two beat lanes carry 128-bit corrected beats toward the
  band, and the four write lanes (144-bit beats) run out along the tiers.
  Both use M6 over the tiers (46.8 / 0.064 = 731 tracks) and M2 and M4 in
  the gaps.
- The keep-out of 35 x 35 um in the southeast corner, over the array's
  repair fuse bank, gets a placement blockage and routing blockages on M1 to
  M4. No pin stands on the south edge east of the south tier or on the east
  edge below y = 35.

All macro pins are on one side, on M4. The tag macros of a pair are placed
R0 and MY, back to back. The row buffers (R0) face their pins west, into
their group's gap. The write-buffer macros stand at the west end of each
tier with their pins facing east (MY), into group 0's or group 4's gap
beside the ring stop. The south tier's macros are flipped in y (MX and
R180) to mirror the north tier. The pLRU macros stand back to back (R0 and
MY).

Pins at 8 groups:

=====  ==================================================  =====  ==========
edge   ports                                               pins   layers
=====  ==================================================  =====  ==========
west   rs_req 63, rs_wr 290, rs_rd 271, rs_cpl 60,         686    M4, M6
       core_clk and core_rst_n 2
north  groups 0 to 3, 304 each (command 14, write beat     1,216  M5, M7
       145, read beat 145)
south  groups 4 to 7, 304 each                             1,216  M5, M7
east   rr 18, ring_clk and ring_rst_n 2, scan 66           86     M4, M6
=====  ==================================================  =====  ==========

A group's pins stand over its gap with 1 um kept clear at each end, so the
304 pins of a south group share 20.4 um of M5 (425 tracks) and M7 (318
tracks). The west pins stand between the tiers, in a band of 97.4 um, and
the east pins between the keep-out and tag block 1, from y = 37 to 110 um.
Each clock pin is at the middle of its band.

=======  ===========================================================
layer    use
=======  ===========================================================
M1, M2   cell rails and local wiring
M3       local wiring
M4       local wiring, macro pins, west and east pins
M5       vertical signals, supply straps, north and south pins
M6       horizontal buses over the tiers and the tag blocks
M7       vertical signals, north and south pins
M8, M9   power mesh only
=======  ===========================================================


Power grid
----------

The supplies are VDD and VSS. M1 and M2 carry the cell rails (18 nm, on
every row boundary). M5 straps 0.312 um wide, one pair every 10.8 um, pick
up the rails and drop onto the main mesh of 1.6 um straps on M8 and M9,
one pair every 10.8 um on each layer, through stacked vias of at most six
rows of cuts. Each memory has M5 straps of its own over it, 0.12 um wide
every 2.16 um, which take up its M4 power pins. The two pLRU memories,
which draw about 7.5 mW each on 8.4 x 33.6 um, have four pairs of 0.216 um
straps every 1.08 um, kept 2 um clear of their pin edge. M6 and M7 carry
no supply wire, so they stay free for the long buses over the tiers and the
tag blocks. Every grid lies inside the block's outline and is placed from
the core's origin. The block's M9 straps are its supply pins, and
sign-off's IR check feeds each rail over all of them. The chip's bumps
land on them at the chip's own pitch, which this block does not know, so
the drop from the bump to the M9 strap is the chip's share of its budget.

The keep-out has no row, tap or cell, and none of the grids reaches into
it below M5: the rows are cut 2 um short of it before taps are placed, and
the floorplan check counts every shape on M1 to M4 inside it.

Static IR is judged at SS (0.63 V) and each rail is held to 2.5%, or
15.75 mV. The SRAM power at 8 groups is

   20 x 2.5 + 10 x 2 + 2 x 1 = 72 mW

which alone draws about 114 mA at 0.63 V (88 mW at 16 groups). The cell
power comes from the workload run's activity, and the IR run gives both
figures.


Clock tree
----------

The core_clk pin is at the middle of the west edge and feeds one tree whose
trunk runs to the spine. Skew within core_clk must stay within 60 ps, the
port registers on all four edges within sign-off's port-skew bound, and
the transition on clock nets within 80 ps.

The SRAM clock pins hang on the register tree, not on a separate tree,
and are clocked up to 25 ps ahead of the median flop clock pin. The advance
comes from the hold at the SRAM inputs. A path from a flop to an SRAM input needs a
minimum delay of

   hold + uncertainty - advance = 50 + 10 - advance

where the hold of 50 ps comes from the typical-only SRAM views (estimate).
The kit's RVT SDFHx1 at FF has a clock-to-QN of about 35 ps at light load, so
an advance of 25 ps covers it at B0's 10 ps uncertainty. LVT and SLVT flops
(about 29 and 25 ps) that drive an SRAM input may need a small hold fix.
Without the advance about 5,700 SRAM inputs would need hold cells at 8
groups. The advance costs 25 ps of setup on paths into the SRAMs, where
stage 0 uses about 550 of its 822 ps, and gives 25 ps to paths out of them
(cycles 1 and 5). The skew target is judged over every flop and SRAM clock
pin and counts the advance. The arrival that the tree stage foretells for
an SRAM pin from its tap, buffers and wire missed the routed pin by 6 to
38 ps, so the stage reads each SRAM pin's arrival once its buffers are
placed and puts one more buffer in front of a pin that comes more than
4 ps ahead of its aim, until none does. The aim is never more than 35 ps
ahead of the latest flop on the placed tree, which leaves the flops about
20 ps to spread in routing. Each tree wire between two of its cells is at
most 80 um long, since a gated branch with 100 um wires read 89.7 ps of
clock transition once routed.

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
a flop, 832 or 833 each at 8 groups (run 03). Chain 31 holds the 162
ring_clk flops. No chain mixes clocks, so no lockup latch is needed, and no
chain ends on a synchronizer's first stage. A load of the longest chain
takes about 8.3 us at 100 MHz. The chains are stitched by location after
the timed placement, and the RTL drives scan_out to 0.


B0 ECO designed in
------------------

The B0 stepping needs 10 ps of hold margin and 100 ps of transition on
signal nets, with at most 3% of instances touched and hold buffers under 7%
of the cell area. RTL, macros, pins, clock tree and power grid are frozen for
B0, and setup must still show no negative slack with the SLVT share at
most 28%.

======================  ==================================  ==============
budget                  arithmetic                          figure
======================  ==================================  ==============
instances touched       3% of 158,003 cells of A0 (run 13)  4,740
hold buffer area        7% of 23,686 um² of A0 (run 13)     1,658 um²
======================  ==================================  ==============

Both are recomputed from the routed A0's placed_cells and cell area. A
repeater chain built to 120 ps fails B0's 100 ps, and about 1,700 long bus
bits carry such chains. Together with hold repaired only to 6 ps, that is
more than the budget of touched instances can mend. A0's flow therefore
repairs to B0's figures wherever that costs no setup. It repairs transition
to about 90 ps at placement and the tree (on routed wires that margin cost
setup, so the routed repair keeps 10% of the limit), and hold to 10 ps plus
a few ps for correlation with sign-off. A0 still signs off at its own limits (150 ps, 6 ps), and B0 fixes
what remains with resizing, Vt swaps and buffers in free space left near
flops. Each routed A0 run records its count of nets over 100 ps and of hold
endpoints under 10 ps, and the B0 script is tried on it. B0's netlist is
proved equivalent to the A0 RTL.


Verification
------------

The reference model in SystemVerilog and the testbench are written from
*llc_bank interface*. The testbench has an eDRAM array model, which
enforces the array contract, checks that every row is refreshed within
47,200 cycles, and can inject single and double bit errors. It follows
GROUPS through one constant. Each run is selected by name:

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
subbank_stream      fills and first writes in one sub-bank, state, data and
                    lookup rate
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
