llc_bank design review
======================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Rows 1 to 12
are the faults that review showed, each with its failing case. Rows 13 to 17
were found when the specification was written from the plan. Every fix is
in *llc_bank plan* or *llc_bank interface*, and no requirement was relaxed.

The last column names the bench run (selected by ``+test=NAME``), the
Murphi model (``make model``) or the layout run recorded in runs/ that
covers the row. None of these has been run yet, so no row is closed by a
result.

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
     - counts of nets over 100 ps and hold endpoints under 10 ps in each
       routed A0 run in runs/ (no routed run yet), B0 script tried on each
   * - 7
     - Hold cells are missing from the size and area budgets. About 7,800
       SRAM inputs need 50 ps of hold, flop clock-to-output at FF is
       36 to 47 ps, and scan adds shift-path fixes, so placed instances near
       100,000.
     - high
     - Hold cells are counted in the estimate, the SRAM clock pins are
       advanced on the register tree, and placed instances are counted as
       sign-off's placed_cells.
     - first placement record in runs/ (not yet run), with its hold-cell
       count, placed_cells and the GROUPS decision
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
