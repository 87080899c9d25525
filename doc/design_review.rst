llc_bank design review
======================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Rows 1 to 12
are the faults that review showed, each with its failing case. Rows 13 to 17
were found when the specification was written from the plan. Every fix is
in *llc_bank plan* or *llc_bank interface*, and no requirement was relaxed.

Rows 27 to 36 review the floorplan of the locked outline, the clock-tap and
fill changes that came with it, in *llc_bank plan*, Floorplan, Power grid
and Clock tree, as changed at the run recorded in ``runs/11-outline.rst``.
The review had only the requirements and the changed plan.

Rows 18 to 26 review the changes made after the plan, on the RTL of
``c5ae120``: eight groups, four write lanes, queue entries released at their
pick, eight return slots with central row-buffer tags, and the restaged tag
pipeline. Each change has one row for the case that was worked through it
and found to hold, and a row for each fault that a case could show. Faults
marked open are not fixed in the RTL reviewed here.

The last column names the bench run (selected by ``+test=NAME``), the
Murphi model (``make model``) or the layout run recorded in runs/ that
covers the row. The twelve bench runs pass at seed 1 on ``c5ae120``. Rows 1
to 17 are not closed by any other result, and where a row says that no run
covers it, none does yet.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - A stale row-buffer copy survives a write. READ L issues and its fill
       lands about 7 cycles later. WRITE L issues in between and clears the
       copy, and the late fill then marks L valid with the old data. A FILL
       over a modified victim, and a hit decided in stage 4 but used after a
       write issued, fail the same way.
     - high
     - An entry is allocated pending when the READ issues and becomes valid
       only after its last half. A WRITE clears it, valid or pending. The hit
       is decided at the pick, and a pending entry is a miss.
     - rowbuf_hazard, pipeline model
   * - 2
     - The return buffer is shorter than the read loop. A slot is held about
       10 cycles from pick to second ring beat, so 4 slots cap reads at 0.4
       line per cycle, or drop a line when rs_rd_ready falls at full rate.
     - high
     - Every line bound for rs_rd issues only against a free slot. The buffer
       has 6 slots, derived from the loop.
     - backpressure, workload
   * - 3
     - An unforced refresh breaks the idle-read latency. A group that owes a
       row looks idle while a read for it is in stages 1 to 4, and a REFRESH
       picked in cycle 4 pushes the command to cycle 10.
     - high
     - The groups of requests in stages 0 to 4 form a mask, and an unforced
       refresh starts only in an idle group outside it.
     - latency
   * - 4
     - A row-buffer hit collides with array beats on the tier's beat tree,
       and with a fill on the single-port macro. The first beat lands in
       cycle 8 to 15 instead of 7, or a beat is lost.
     - high
     - Each tier has a separate 256-bit row-buffer return on M6 over the tag
       row. The hit wins the macro and the read return, and a displaced fill
       is dropped with its entry cleared.
     - latency
   * - 5
     - The tag write queue overflows. A 256-byte stride puts every lookup in
       one sub-bank, fills and first writes never drain, and the fifth
       update is lost with its tag or MESIF state.
     - medium-high
     - The sub-bank is an XOR of set fields. A full queue takes its sub-bank
       and the lookup waits that cycle. The worst lookup rate is derived in
       the specification.
     - subbank_stream, pipeline model
   * - 6
     - A0 is built with margins above B0's limits. Repeater chains made to
       120 ps on about 1,700 long bus bits exceed B0's 100 ps, and hold
       fixed only to 6 to 10 ps adds more. Mending both needs more than the
       3% of instances that B0 may touch.
     - high
     - A0's flow repairs to B0's figures where that costs no setup (about
       90 ps, and 10 ps of hold plus a correlation margin). A0 still signs
       off at its own limits.
     - the repair margins in flow/config_back.tcl and the counts that
       flow/reports.tcl prints; runs/09, the routed A0 of 0ff6408, has
       1,723 nets over 100 ps at SS and 210 hold endpoints under 10 ps at
       FF. On routed wires the 90 ps target cost 38 ps of setup, so the
       routed repair keeps only 10% of the limit, and the B0 ECO is not
       yet within 3% of instances
   * - 7
     - Hold cells are missing from the size and area budgets. About 7,800
       SRAM inputs need 50 ps of hold, flop clock-to-output at FF is
       36 to 47 ps, and scan adds shift-path fixes, so placed instances near
       100,000.
     - high
     - Hold cells are counted in the estimate, the SRAM clock pins are
       advanced on the register tree, and placed instances are counted as
       sign-off's placed_cells.
     - runs/01 and runs/03 (placed_cells and the GROUPS decision); the
       hold-cell count comes with the first clock tree at eight groups
   * - 8
     - The row buffer serves uncorrectable data. It keeps no check bits, so
       a line read with a double-bit error is filled and later returned as a
       clean HIT.
     - medium-high
     - A line with an uncorrectable word is never marked valid.
     - rowbuf_hazard, ecc
   * - 9
     - With 5-cycle occupancy 4 groups cannot keep the line rate:
       4 x 0.2 x 15/16 = 0.75 command per cycle against 1.0 needed.
     - medium
     - Every command occupies its group 4 cycles, since read and write beats
       have their own pins. The rates at 4, 8 and 16 groups are derived, and
       the accepted range stays as required.
     - workload, and the derivation in *llc_bank plan*, Sustained rates
   * - 10
     - Error counts are lost in the crossing. A toggle synchronizer passes
       one event per ring_clk cycle (about 12 core cycles), and a stuck tag
       bit raises about 3 in that time.
     - medium
     - Saturating counters in core_clk, whose values cross by handshake.
     - ecc
   * - 11
     - A core reset alone loses the configuration. The core's copies return
       to defaults while the ring node keeps and reads back the programmed
       values.
     - medium
     - After a core reset the core asks for every register again, and
       rs_req_ready stays low until the copy lands.
     - core_reset
   * - 12
     - The refresh clamp was rounded. 47,225 cycles at 847 ps is 40.02 us at
       the true period of 847.46 ps.
     - low
     - The clamp is derived from 47,200 cycles.
     - refresh_deadline
   * - 13
     - A READ misses on a modified victim before the victim's data has left.
       FILL B picks modified V, and READ V one cycle later misses and could
       complete before the eviction's completion and data, so the ring
       fetches a stale V.
     - high
     - Same-line order covers the FILL's victim line address, and every
       request takes a queue entry.
     - fill_evict, message model
   * - 14
     - A partial write turns an uncorrectable word into valid data, because
       the merged word is encoded afresh.
     - high
     - The merged word is written with check bits that decode as
       uncorrectable, and the WRITE completes ERROR.
     - partial_write
   * - 15
     - A FILL to a line already present could install a second copy in
       another way, or overwrite modified data.
     - high
     - A FILL that hits reuses its way and evicts nothing. It keeps M data
       and state unless the op is FILL_M.
     - fill_evict
   * - 16
     - With lines interleaved over 96 banks, each bank would use only 32
       sets and one group.
     - high
     - The set is addr[15:6] XOR addr[25:16]. The workload uses
       bank-selected addresses.
     - workload
   * - 17
     - The row-buffer hit path crosses the block in the SRAM's read cycle,
       up to about 500 um from the row buffer to the west-edge return
       register after a 218 ps access.
     - high
     - The row buffer is read on speculation in parallel with the pick, and
       a return register in the spine splits the path.
     - latency, placed timing
   * - 18
     - Eight groups (32 macros) on a 525.1 x 202.0 um core. Worked: cells
       15,868 um² and macros 44,212 um² fill 56.7% of the core. The stack of
       a tier, the tag row and a tier with two 12 um channels is
       46.8 + 84 + 46.8 + 24 um plus a row, so the height floor of 202 um
       binds. North gaps are about 89.7 um and south gaps about 80.7 um
       after the 35 um keep-out, each for 304 pins (command 14, write beat
       145, read beat 145). Holds.
     - none
     - No change needed.
     - runs/03
   * - 19
     - The spine no longer holds what is placed in it. At 8 groups the
       free width of the tag row is 525.1 - 2 x 215.2 = 94.7 um, and the
       spine gets 0.6 of it, 56.8 um by 84 um, or 4,210 um² beside the pLRU
       macros (plan: about 80 um). The floorplan and the row-tag block put
       the queue, the return logic and the row-buffer tags there. Their
       cells that keep their names (flops and clock gates) alone take
       3,400 um² in the 8-group netlist, 81% of that area
       before their logic, the scheduler and the completion buffer. At the
       placement density of 0.60 they need about 5,700 um², so they cannot
       all stand in the spine, as the issue loop and the pre-read paths
       assume.
     - medium
     - Eased, not closed. With the 18 um channels of runs/07 the core is
       wider and the spine is 75.7 um by 84 um, 6,360 um², above the
       5,700 um² estimate, but the routed misses still run between the
       spine and the read path. The spine width or the split of the tag
       row has to be set from these units' area. A smaller return buffer or row-tag store is
       not an option without a new derivation.
     - runs/05 placed timing (-30.71 ps). The remaining endpoints are in
       the tag pipeline and the write buffer, not in the spine units.
   * - 20
     - Four write lanes. Worked: WRITEs to one north group picked in cycles
       P and P+4 on lanes 0 and 1. The group timer keeps their beats apart
       (P+1 to P+4, then P+5 to P+8 into the edge register), a lane is not
       picked again until P+4, the next line taken in P+1 lands at the end
       of P+3 as quarter 3 is encoded, and the completions are pushed in
       P+3 and P+7, never in one cycle. A partial write waits for lane 0 of
       its tier, the only one that merges. Holds.
     - none
     - No change needed.
     - workload, partial_write
   * - 21
     - The write-buffer macros run at full occupancy. Every write line
       takes one intake write and one lane read on each of the two
       single-port 64x256 macros, so writes at one line every two cycles
       need every cycle of both. A cycle in which no lane waits is lost for
       good. With four lanes this is the binding limit of the workload:
       0.929 lookups and 0.456 read lines per cycle at seed 1, against
       goals of 0.95 and 0.475.
     - medium
     - Open. One access per line has to come off each macro, for example
       by handing a line from the intake to a lane that waits for it.
       Listed in signoff/pending.
     - workload
   * - 22
     - Queue entries released at their pick. Worked: (a) FILL B picks
       modified victim V and READ V follows one cycle later. READ V matches
       the FILL's entry on the victim address and the return slot whose
       line is V. The FILL's entry stays until that slot is released, after
       V's second beat and the EVICT_DIRTY completion, so the MISS of READ V
       is pushed after both. (b) READ L is picked in the cycle that WRITE L
       is in stage 4. The hold passes from the entry to L's return slot in
       that cycle, and the WRITE is picked only after L's second ring beat.
       (c) WRITE L picked in P holds L in its lane until its completion in
       P+3, so a READ of L is picked in P+5 at the earliest. Holds.
     - none
     - No change needed.
     - fill_evict, rowbuf_hazard, backpressure, pipeline model (which
       predates the change)
   * - 23
     - Eight return slots, central row-buffer tags, pre-read and two beat
       lanes a tier. Worked: with one slot free and a slot freed by the
       beat leaving now, the pick takes the lowest free slot and the
       row-buffer port the highest, and the port issues only with two free,
       so they never share one. A slot stays held while rs_rd_ready is low
       until its second beat is taken, so no line is lost. A READ that
       reuses the slot of its own valid line leaves it valid, unlike the
       plan's pending rule, but every read that could hit it waits on the
       first READ's return slot, and a fill with an uncorrectable word still
       clears it. Holds.
     - none
     - No change needed.
     - backpressure, rowbuf_hazard, ecc
   * - 24
     - A row-buffer hit meets the second beat of an array line. READ A
       (group 0, array) is taken at edge E, READ C (group 1, array) at E+8
       and READ B (group 1, held in the row buffer) at E+9. C makes group 1
       busy at B's pick, so B is served from the row buffer. A's beats leave
       at edges E+16 and E+17, and B's word 0 reaches the output stage in
       B's cycle 6, while A's second beat is loading. B's first beat leaves
       at edge E+18, in cycle 8 against the limit of 7. The plan's rule
       that an array line starts only when no hit word is due next cycle is
       not in the RTL.
     - medium
     - Fixed. The return buffer holds back the start of an array line
       while a row-buffer READ that met no queue may issue.
     - latency (A, C and B at every spacing from 2 to 14 cycles, in one
       tier and across tiers)
   * - 25
     - Restaged tag pipeline. Worked: an idle READ has its command in cycle 6
       and a row-buffer hit its first beat in cycle 7 (latency run). The
       queue counts its pending rows and the lookups in stages 1 to 3. At
       four it drains its oldest row every cycle, and a lookup is taken
       only beside that drain. A reread after a stale stage 1 takes no
       lookup, and a lookup that the count skips because it shares the set
       ahead writes into that set's slot, so no push finds the queue full.
       Holds.
     - none
     - No change needed.
     - latency, subbank_stream
   * - 26
     - Tag updates spread over the four sub-banks no longer give one lookup
       a cycle. The queue writes only its oldest row, and only while the
       lookup reads another sub-bank or the queue is full. A stream of 256
       INVALs of present lines, each in its own set, ran at 0.833 and 0.864
       lookups per cycle with random sub-banks (two seeds) and 0.802 with
       the sub-banks in turn. The input was held by a full queue for 51, 40
       and 63 cycles, which accounts for all of the loss, and READs that
       miss over the same spread of sets ran at 1.000. *llc_bank
       interface*, Throughput and latency, states one a cycle.
     - medium
     - Fixed. The queue drains over two buses, one for each pair of
       sub-banks, each carrying its pair's oldest row, and the lookup picks
       the older row whose sub-bank it leaves idle. The interface states
       the rates: one a cycle with the sub-banks in turn, 0.9 or more at
       random. Measured 1.000 and 0.923 to 0.934.
     - subbank_stream (FIGURE spread_turn_lookups_per_cycle and
       spread_random_lookups_per_cycle)
   * - 27
     - Outline. The locked die of 100,500 um² needs a core of about 98,800
       um² at 2.6:1, 194.9 um high. The three-band stack (two 46.8 um
       tiers, the 84 um tag row and two 18 um channels) needs 213.6 um,
       and with 8.5 um channels every bus into the spine still crosses a
       tag block: placed at -133.5 ps with 14,405 gcell edges over.
     - high
     - Fixed. Tiers west, the two tag blocks stacked east, so no column
       holds more than two macro bands. Core 506.844 x 194.940 um, die
       100,325 um², 62.0% starting utilization, fixed at RTL freeze in the
       flow's settings. Three arrangements were placed and globally routed.
     - runs/11-outline.rst (arrangements A, B, C; builds fpA to fpF)
   * - 28
     - Keep-out. Rows run across the whole core, so their M1 and M2 rails
       and any M5 strap's via stacks would enter the 35 x 35 um corner
       below M5.
     - high
     - Holds in the scripts: rows are cut 2 um short of the keep-out
       before taps, and the floorplan check counts every special and
       routed shape on M1 to M4 inside it (0 on the final layout). The
       plan now says so.
     - make check (keepout_low_wires, keepout_cells)
   * - 29
     - Power grid. The section gave no widths or pitches, and sign-off's
       first IR run on a routed layout read 9.06% on VDD, worst at a pLRU
       memory (57 mV; 7.5 mW on 8.4 x 33.6 um, met by one core strap or
       none) and 20 to 40 mV along the bottom rows.
     - high
     - Fixed. Mesh at 10.8 um, core M5 straps 0.312 um, M5 straps over
       every memory, denser ones over the pLRU memories 2 um clear of their
       pins. Figures are now in the plan.
     - runs/11-outline.rst; sign-off's ir check in the whole run
   * - 30
     - IR by position. The chip's bumps land on the block's M9 straps at a
       pitch the block does not know, so the number of feed points per
       copy changes with its position, and a 10.8 um mesh does not divide
       the die, so abutting copies' meshes do not line up.
     - medium
     - Not fixed. Sign-off feeds each rail over all its M9 straps; the
       drop from a bump to the strap is the chip's share. Copies are fed
       by the chip's own grid on M9 and need no alignment between blocks.
       Listed as a weakness.
     - none
   * - 31
     - Fill. The finishing stage filled with FILLER and FILLERxp5 alone,
       1.47 million of the 1.63 million components of the final DEF, so
       fill set the size of sign-off's database and its sessions.
     - medium
     - Fixed. Decap cells of each Vt, widest first, and fillers for the
       remainders: 242,000 fill instances on the same routed database.
     - runs/11-outline.rst (Fill)
   * - 32
     - Clock transition. Five strong SRAM clock buffers on one 140 um leaf
       net read 120 ps against 80 ps, and capping them at two per net cost
       the routed setup margin.
     - high
     - Fixed. A BUFx8 at the tap, a repeater every 80 um and a BUFx16f
       10 um from the pin. 79.9 ps at SS on fpB, with setup met, so no
       setup was traded for the limit.
     - make check-clock; runs/11-outline.rst
   * - 33
     - Cycle 2 gathers the pLRU read (about 20 um west of tag block 0) with
       the valid bits of way 15 at the east end of tag block 1, about 250
       um apart.
     - medium
     - No change. Placement, the tree and routing meet setup at SS with
       the pLRU memories where they are; the paths are watched in each
       run's reports.
     - runs/11-outline.rst
   * - 34
     - Column 2's sub-banks are split between the blocks: the select and
       each write-data bit span about 171 x 195 um, against the 70 um of
       the cycle-1 budget.
     - medium
     - No change. Routed timing meets with this split. Moving column 2's
       pair of block 0 to its west end would cut the span to about 77 um
       in x, and stays open as a change to try if the paths bind.
     - runs/11-outline.rst
   * - 35
     - M6 over the tiers: two beat lanes and two write lanes take 544 of
       731 tracks, before commands, row-buffer control and via pads, and a
       256-bit return tree would overfill it.
     - medium
     - Holds on the layout: global routing left 3 gcell edges over and the
       detailed route no violation, with the router free to use M2 and M4
       in the gaps and the band.
     - runs/11-outline.rst (fpB)
   * - 36
     - The latency table's distances were those of the three-band
       floorplan (500 um to the farthest row buffer; the farthest tag pin
       is now about 560 um from the input register).
     - low
     - Fixed in the text; the routed timing of the final floorplan is the
       measure.
     - runs/11-outline.rst
