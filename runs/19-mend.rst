The issue pick's bound behind a busy tier, and release 1.4's layouts
===================================================================

Release 1.3's pick bounded the WRITEs that pass a waiting request only in
the cycles in which that request was ready, and a READ or dirty INVAL of a
group still waited without bound when READs to the two other groups of its
tier kept both of the tier's beat lanes busy in every cycle in which the
group was free. This run mends the pick, adds a test that fails on release
1.3's RTL, lays out A0, B0 and the grade again from the mended RTL, and
signs each off again. Every layout below was built at 8 threads from
committed files.

The defect and the mend
-----------------------

A READ picked in cycle t holds its beat lane for the picks of cycles t+1 to
t+3, as every command holds its group. With WRITEs to group g and READs to
the two other groups of g's tier arriving as fast as the bank takes them,
the WRITE to g went in the first cycle in which g was free and the two
READs in the next two, so the tier's beat lanes were free only while g was
busy. An entry was counted as passed (``passed_now``) only when it was
ready as a WRITE to its group went, and ``write_hold`` held that group's
WRITEs only while the tier had a free beat lane, so the waiting entry was
never counted and the WRITEs were never held.

The mend (``15a3e63``, ``rtl/llc_issue_scheduler.v``) counts every WRITE
picked to the entry's group while the entry waits for its array READ
(``passed_now = cand_read & |write_ready & |(array_group & cand_group)``),
and after the third holds that group's WRITEs while the entry still waits,
whatever else its READ needs (``write_hold = passed_q & cand_read``; the
beat-lane and return-slot terms are gone). *llc_bank interface*,
Throughput and latency, states the bound at the ports (``15a3e63``,
``6ce75b6``): at most three WRITE commands to the request's group reach the
group port ahead of its READ command once it can be picked, from the
commands of cycle 6 for a READ or INVAL taken with at most 14 requests
waiting and no earlier request to its line, and once a write lane holds its
data for a partial WRITE. The plan's Issue loop rule says the same.

A variant that counted only WRITEs younger than the entry was tried and not
kept: the latency run's check of WRITEs passing a READ among queued WRITEs
read 9 and 10 WRITEs ahead with it.

The test
--------

``tier_stream`` (``a3af0ea``, ``tb/llc_bank_tb.sv``) fills 48 lines of a
group and 64 lines of each of the two other groups of its tier in M, then
sends a full WRITE to the group, a READ of the next line of the first other
group and a READ of the next line of the second, as fast as the bank takes
them. After 800 cycles it takes a READ of another M line of the group, then
in further trials an INVAL of an M line and a partial WRITE, and checks
that each finishes within 200 cycles and that no more than three WRITE
commands to the group reach the group port after the first array READ of a
younger request. It runs alone as ``tier_stream`` on groups 2, 0 and 1, and
within the signed-off run ``backpressure`` on groups 5, 7 and 4.

On release 1.3's RTL (``e164f1b``) ``tier_stream`` and ``backpressure``
fail on seeds 1 to 4: the target had not finished 200 cycles after it was
taken, with 51 to 52 WRITEs to its group ahead of it. On the mended RTL
both pass: READs and INVALs finish in 36 to 39 cycles and the partial
WRITE in 56 to 61, with at most 3 WRITEs to the group ahead of it from the
first younger array READ. ``make bench`` passes all 16 named runs, and
sign-off's bench, coverage and mutant checks pass on the mended RTL
(``make signoff-ci``: the survivors are 24, 95 and 98, as on release 1.3,
of which 95 and 98 are killed or proved as before; see ``doc/status.rst``).

The ``write_stream`` test of release 1.3 (WRITEs to the group alone) still
passes on the mended RTL, so the bound holds in the earlier case too.

Rates of the workload run
-------------------------

=======================  =========  ==========  ===========
figure (goal)            seed 1     mean 1-24   seeds under
=======================  =========  ==========  ===========
lookups (0.95)           0.970      0.9548      see below
read lines (0.475)       0.466      0.4765      see below
write lines (0.475)      0.500      0.4873      see below
=======================  =========  ==========  ===========

On release 1.3's RTL the means over seeds 1 to 24 are 0.9570, 0.4769 and
0.4897, with 12 of 24 seeds under at least one goal; with the mend 11 of 24
are. Seed 1, whose figures the sign-off's bench records, reads 0.466 read
lines a cycle with the mend, under the 0.475 goal, against 0.477 on release
1.3's RTL. Sign-off's bench check reads these figures against the goals
(see the sign-off runs below).

Layouts
-------

A0 and the grade were laid out again from the mended RTL by ``make finish``
and ``make g1250-finish`` at 8 threads (commit ``6ce75b6``, whose layout
inputs are those of ``15a3e63``), on release 1.3's outline, floorplan and
flow. The flow's figures on extracted wires:

==========================  ==============  ==============  ==============  ==============
figure (flow)               A0, run 17      A0, run 19      grade, run 17   grade, run 19
==========================  ==============  ==============  ==============  ==============
setup at SS                 +2.5 ps         +13.0 ps        +7.2 ps         +1.8 ps
hold at SS                  +24.6 ps        +23.7 ps        +22.7 ps        +18.2 ps
global route overflow       64 places       49 places       51 places       68 places
router violations           0               0               0               0
signal wire                 not read        1,969,067 um    not read        2,027,789 um
synthesized cells           109,891         110,027         111,821         111,542
==========================  ==============  ==============  ==============  ==============

B0's ECO
--------

The ECO of release 1.3 (``e164f1b``) on the new A0 ended with three nets
over B0's 100 ps transition limit at SS in its own timing
(``b0_slow_timing.rpt``)::

    pins over 100 ps transition: 6
    nets over 100 ps transition: 3
    _170080_/A3                           100.00  128.95  -28.95 (VIOLATED)

Its six rounds never ended with no net over the limit (pins over 100 ps
after each route: 23, 9, 14, 26, 12 and 41), and the closing repair took
422 nets over 90 ps down to 54, three of them over 100 ps. Each of the
three runs from a buffer west of group 1's row-buffer macro, which
reaches the north edge between x = 130 and 164 um, to loads east of it.
Two of the buffers are A0's own slew repair, within its 150 ps limit
there, and one the ECO's:

=========  ======================  ===============  ======  =======  =========
net        driver                  load             apart   wire     slew
=========  ======================  ===============  ======  =======  =========
net185282  BUFx2 (SLVT), x 126.9   three gates      44 um   79 um    128.95 ps
net174802  BUFx3 (RVT), x 127.5    output buffer    40 um   69 um    103.35 ps
net227837  BUFx4f (RVT), x 127.6   repair buffer    40 um   101 um   101.07 ps
=========  ======================  ===============  ======  =======  =========

No cell can sit above the macro, and the memories obstruct M1 to M4, so
these wires cross it on M5 to M7 or go round it, and the router took them
round the congestion there (GRT-9012 reported up to 134% near
(160.7, 182.4) um).

Trials on the ECO's routed database that resized the drivers, placed and
routed their nets again through the ordinary round (with and without
holding near nets to their length) did not settle: 3 nets over became 6,
8 and 12 in one, 3, 3, 2 and 5 in another, and 6 then 2 in a third
with setup down to -6 ps. They were not kept.

The mend kept (``86e386c``, with the router's layer range and trials in
``8bedd4d``) is a last stage after the closing repair. Each pass takes the
nets still over the limit, gives each driver the first larger equivalent
cell that brings its net under the closing target of 90 ps on the present
wires (cells with the same pins first, which keep their wires), and routes
the rest again on M5 to M7, over the memories, with every net over 70 ps
held to its length. A pass is kept only when it leaves fewer nets over the
limit (or a lower worst slew), with no router violation and no loss of
setup or hold; otherwise it is taken back with its wires. On the new A0
(``eco_mend.rpt``)::

    start: 3 nets over 100 ps, worst 128.95 ps
    pass 1: 2 drivers resized, 1 nets on M5-M7, 0 moved nets, 15662 held; 1 nets over, worst 102.33 ps, ...: kept
    pass 2: 1 drivers resized, 0 nets on M5-M7, 2 moved nets, 15664 held; 0 nets over, worst 0.00 ps, ...: kept

The two threshold swaps (BUFx3 and BUFx4f from RVT to LVT) mended their
nets on the old wires. net185282, routed again on M5 to M7, came out at
102.33 ps, and in the second pass its driver, already SLVT, took a BUFx3
(LVT).

B0's ECO with the mend, against the first ECO (``b0_slow_timing.rpt``,
``b0_fast_timing.rpt``, ``make eco-check``, ``make eco-check-clock``):

===================================  ==============  ==============
figure (flow, extracted wires)       first ECO       with the mend
===================================  ==============  ==============
nets over 100 ps at SS               3 (worst 128.95 ps)  0 (worst 99.04 ps)
setup at SS, hold at FF              +0.8, +6.1 ps   +0.8, +6.1 ps
shift-mode hold at FF                +6.1 ps         +6.1 ps
touched (limit 3%)                   1.23%           1.23% (1,977)
hold-buffer share (limit under 7%)   5.66%           5.66%
SLVT share                           15.62%          15.62%
router violations, unrouted nets     0, 0            0, 0
===================================  ==============  ==============

The ECO ran in about 10 minutes at 8 threads. Cells of the ECO, against A0
(``make eco-picture``: red added, yellow resized or swapped, blue moved),
with the congested band along the north edge at the west tier and the
spine between the tiers:

.. image:: 19-b0-eco.png

A0 after global routing (``make congestion-map``, blue low to red over
capacity):

.. image:: 19-a0-congestion.png

Whole sign-off runs
-------------------

A0's whole run is of a clean clone of ``6ce75b6`` (``make signoff
SIGNOFF_JOBS=4``), beside the other runs::

    FAIL  goals        5 of 6 items passed, 0 s
            fail bench_read_lines_per_cycle: 0.466 (at least 0.475)
    SIGNOFF FAIL llc_bank (not signed off): 27 passed; failed: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

after 10,027 s (drc at 6,293 s, mutants at 6,578 s, the audit last). Every
other check passed: setup +32.1 ps at SS, +163.5 at TT, +217.5 at FF, hold
+23.6, +15.0 and +9.6 ps, the same in shift mode but for setup (+394.8 ps at
SS); worst signal transition 133.5 ps at SS against 150; 243.7 mW and IR
drop 1.18% on VDD, 1.60% on VSS. The read-line goal was then listed in
``signoff/pending`` for all three databases (``8c7b37a``).

The project's own checks after it passed but one. ``check-clock`` read::

    FIGURE core_clk_skew_ps             63.0 over 28012 flops and 34 memory clock pins, late arrival 335.6 to 398.6 (extracted)
    FIGURE flop_spread_ps               37.5, late arrival 361.1 to 398.6, mean 371.8
    FIGURE sram_clock_offset_ps         -36.2 to 13.4 against the flop mean over 34 pins
    MISS  core_clk skew over flops and memory clock pins at most 60 ps

so the earliest SRAM clock pin comes 11 ps earlier than the tree's aim of
25 ps before the flops' median, and the skew is 3 ps over the limit (run
17's A0: 56.6 ps). B0, whose tree is A0's, reads 63.3 ps; the grade 53.5
ps. Routed slack (+13.0 ps setup, +23.7 ps hold), the floorplan check, the
scan shift and both reset simulations passed, and ``make signoff`` ended
in an error for the clock check and the verdict.

The mutant check of A0's run left four survivors: 24 and 95 (proved),
98, and 2 (a stuck bit in the write buffer's choice of the next free
row). The ``partial_write`` run now fills the write buffer with 64 lines
ahead of their WRITEs and reads every line back (``b79b272``); sign-off's
mutant check in the CI run below reports mutant 2 caught by
``partial_write``. Mutant 98 delays by one cycle the array command of a
READ that lands in entry 11 while entries 0 to 10 wait for their data, a
case that no stated rule bounds, and stays alive.

B0's and the grade's whole runs are of a clean clone of ``55429ce``, whose
pending list was empty (B0 on the ECO of ``8bedd4d``, built from the same
scripts before they were committed and byte for byte the CI rebuild;
``make signoff-b0 SIGNOFF_JOBS=4`` and ``make signoff-1250
SIGNOFF_JOBS=4``), side by side. A first run of the grade was stopped by
the kernel's out-of-memory killer when three runs shared the machine with
32 GB of swap; it ran again with 56 GB. A first run of B0, on the ECO
without the mend, was stopped once the mend was ready.

B0's run ended::

    FAIL  goals        5 of 6 items passed, 0 s
            fail bench_read_lines_per_cycle: 0.466 (at least 0.475)
    SIGNOFF FAIL llc_bank_b0 (not signed off): 28 passed; failed: goals;
    not applicable: antenna, rebuilt, levels, faults, record

after 10,054 s, 243.8 mW. The grade's run had passed 24 checks and was
in the constraint audit when this record was written; its bench read the
same 0.466 read lines a cycle.

Worst slack by mode and corner (ps), from each run's timing reports:

=========  ========  ========  ========  ========  ========  ========
database   setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
=========  ========  ========  ========  ========  ========  ========
A0 func    +32.1     +163.5    +217.5    +23.6     +15.0     +9.6
A0 shift   +394.8    +507.6    +559.8    +23.6     +15.0     +9.6
B0 func    +10.5     +162.2    +217.6    +19.6     +11.0     +6.0
B0 shift   +394.3    +506.1    +559.7    +19.6     +11.0     +6.0
G func     +10.8     +133.1    +188.3    +18.1     +11.2     +1.6
G shift    +270.7    +402.4    +470.3    +18.1     +11.2     +1.6
=========  ========  ========  ========  ========  ========  ========

B0's worst signal transition at SS reads 96.7 ps against its 100 ps limit
(the flow: 99.04 ps) and the grade's 91.0 ps. IR drop on VDD and VSS: B0
1.18% and 1.58%, the grade 1.16% and 1.12%. The mutant checks of both
runs left the same four survivors as A0's.

The ECO's own checks on B0 (``make eco-check``, ``make eco-check-clock``,
run in the working build beside the sign-off): 1,977 cells touched
(1.23%), hold buffers 5.66% of the cell area, SLVT 15.62%, clock
transition 59.5 ps, and the skew miss of 63.3 ps. The grade's clock check
passed (53.5 ps, flops 33.6 ps, clock transition 62.4 ps, SLVT 17.57%).

CI
--

``.ci/run`` on a clean clone of ``b79b272`` with an empty HOME passed every
step in 61 minutes, beside the B0 and grade runs. Sign-off's mutant check
there reported mutant 2 caught by ``partial_write`` and left 24, 95 and
98. A0, B0 and the grade were byte for byte the digested databases of
``runs/release-1.4-digests.txt``.

Not done
--------

- Release 1.4's hand-off views were not built (``make handoff``), so
  ``doc/integration.rst`` still gives release 1.3's insertion delays.
- The skew miss of A0 and B0 and the read-line goal were found by these
  runs and are open; neither was worked on.
- A trial of the last slew mend that takes the nets over 90 ps, not over
  100 ps, was started and stopped unfinished to free memory for the
  sign-off runs.
