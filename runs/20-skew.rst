SRAM clock pins padded to their aim, the workload's exact mix, and release 1.5
==============================================================================

Release 1.4's A0 and B0 missed the 60 ps skew target within core_clk (63.0
and 63.3 ps over every flop and SRAM clock pin), and every database failed
sign-off's goals check on the workload run's read lines (0.466 against
0.475). This run mends the tree stage, makes the workload run offer the mix
for which the goals are stated, lays out A0, B0 and the grade again, and
signs each off. Every layout below was built at 8 threads from committed
files.

The skew
--------

The tree stage hangs each SRAM clock pin on a buffer of the ungated tree
chosen by a foretold arrival: the tap's input arrival, 18 ps for each SRAM
buffer and 0.3 ps an um of wire. The target is 25 ps before the median
ungated flop. On release 1.4's A0 the check read::

    FIGURE core_clk_skew_ps             63.0 over 28012 flops and 34 memory clock pins, late arrival 335.6 to 398.6 (extracted)
    FIGURE flop_spread_ps               37.5, late arrival 361.1 to 398.6, mean 371.8
    FIGURE sram_clock_offset_ps         -36.2 to 13.4 against the flop mean over 34 pins

The SRAM pins spread over 49.6 ps, far more than the flops, because the
foretold arrival misses the placed and routed pin by 6 to 38 ps (run 17),
and the earliest pin set the skew.

The mend (``937a42a``, ``flow/cts.tcl``) closes the loop on the placed
tree. The stage sets the clocks propagated right after the tree is built,
picks the taps as before, places the SRAM buffers, then reads each SRAM
pin's arrival. A pin more than 4 ps ahead of its aim gets a BUFx4 in
front of its strong buffer, one a round, until none is early. The aim is
the old target, but never more than 35 ps before the latest flop of the
clock on the placed tree, which leaves the flops about 20 ps to spread in
routing (A0's latest flop moved from 385.7 ps on the placed tree to 402.6
ps routed). The stage writes ``cts_sram_clock.rpt``.

On A0 the tree's target was 341.9 ps and the latest flop 385.7 ps, so the
aim was 350.7 ps. Seven pins got one pad each in the first round, and none
in the second. The grade took three pads.

=============================  ==============  ==============  ==============  ==============
clock check (SS, extracted)    A0, run 19      A0, run 20      grade, run 19   grade, run 20
=============================  ==============  ==============  ==============  ==============
skew, flops and SRAM pins      63.0 ps         52.3 ps         53.5 ps         43.8 ps
flop spread                    37.5 ps         41.5 ps         33.6 ps         35.9 ps
SRAM pins from the flop mean   -36.2 to +13.4  -21.7 to +22.7  not read        -19.2 to +11.0
clock transition               58.9 ps         68.5 ps         62.4 ps         63.1 ps
=============================  ==============  ==============  ==============  ==============

The late SRAM pins are those whose foretold arrival was low: the stage only
delays pins, and a late pin costs setup on the paths out of its macro, not
skew, while it stays within 60 ps of the earliest flop.

The workload mix
----------------

The goals of 0.95 lookups and 0.475 lines a cycle each way are stated for
half reads and half full writes. The workload run drew each request's kind
at random, and seed 1's window held 48% READs, so its read lines measured
the draw. Each pair of requests is now one READ and one full WRITE in
random order (``a7ab38f``). No RTL changed.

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

Release 1.4's bench read 0.970, 0.466 and 0.500 at seed 1. ``make bench``
passes all 16 named runs. The three pending rows of the read-line goal
were removed (``724baff``).

Layouts
-------

A0 and the grade were laid out by ``make finish`` and ``make
g1250-finish`` at ``937a42a``. Flow figures on extracted wires (the finish
stage's reports):

==========================  ==============  ==============  ==============  ==============
figure (flow)               A0, run 19      A0, run 20      grade, run 19   grade, run 20
==========================  ==============  ==============  ==============  ==============
setup at SS                 +13.0 ps        +5.8 ps         +1.8 ps         +2.5 ps
hold at SS                  +23.7 ps        +22.4 ps        +18.2 ps        +17.7 ps
global route overflow       49 places       67 places       68 places       56 places
router violations           0               0               0               0
signal wire                 1,969,067 um    1,983,805 um    2,027,789 um    2,028,277 um
synthesized cells           110,027         110,027         111,542         111,542
==========================  ==============  ==============  ==============  ==============

.. image:: 20-a0-congestion.png

B0's ECO and its transition at sign-off
---------------------------------------

The ECO of ``937a42a`` on the new A0 settled in three rounds (31, 4 and 0
nets over its 95 ps target), found nothing for the last slew mend, and
ended with no pin over 100 ps in the flow, setup +5.8 ps at SS and hold
+6.1 ps at FF. B0's first whole run failed electrical on one pin::

    FAIL  electrical   11 of 13 items passed, 1796 s
            fail slew/func/SS: 1 pins over; worst rebuffer191207/A 0.1 ns (at most 0.1)
            fail slew/shift/SS: 1 pins over; worst rebuffer191207/A 0.1 ns (at most 0.1)

Sign-off read 100.03 ps where the flow read 94.22 ps, 6.2% more (release
1.0's pin: 94.4 read as 100.9, 6.9%). The pin was under the rounds' 95 ps
target, and the closing repair, which aims at 90 ps, changed no cell: it
took 440 nets over 90 ps and left 440. The run was stopped.

The ECO now keeps 7% of the limit in hand (a target of 93 ps), its rounds
go on until no net is over that target, not the limit, and the last slew
mend takes the nets over it (``fe7b5cc``). The rounds took 541, 30, 6, 3
and 1 nets over 93 ps and ended after the fifth with none; the mend found
nothing to do.

=============================  ==============  ==============  ==============
figure (B0 ECO, flow)          run 19          run 20, first   run 20
=============================  ==============  ==============  ==============
rounds                         6, then mend    3               5
worst signal transition (SS)   99.04 ps        94.87 ps        92.97 ps
setup at SS                    +0.8 ps         +5.8 ps         +2.6 ps
hold at FF, func and shift     +6.1 ps         +6.1, +5.6 ps   +6.1, +6.1 ps
cells touched                  1,977 (1.23%)   724 (0.47%)     855 (0.55%)
hold buffers, share of area    5.66%           4.12%           4.12%
=============================  ==============  ==============  ==============

.. image:: llc_bank_b0_eco.png

Sign-off
--------

Each database's whole run is of a clean clone (``make signoff``, ``make
signoff-b0``, ``make signoff-1250`` with ``SIGNOFF_JOBS=4``), the three
side by side on 47 GB of memory and 56 GB of swap, with ``make handoff``
and the local CI run beside them part of the time.

A0 (clean clone of ``937a42a``) ended::

    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS llc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

after about 3 h 32 min, and the project's checks after it passed
(``route-slack``, ``check-final``, ``check-clock``, ``scan-sim``,
``reset-sim``).

The grade (clean clone of ``937a42a``) ended::

    ERROR sdc          0 of 1 items passed, 13106 s
            error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out); see .../g1250/signoff/timing/func/SS/audit.log
    SIGNOFF FAIL llc_bank_1250 (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions; not applicable: antenna, rebuilt, levels, faults, record

The four failed checks share one run of the constraint audit, which runs
on one thread and was stopped by its time-out while the machine was in
swap. Every other check passed, and so did the project's checks after it.
The grade's patience is now 6 (``c017966``). A run of the four audit checks
alone (``--only clocks,sdc,constrained,exceptions``) was started after it
and had not ended when this was written.

B0 (clean clone of ``fe7b5cc``, on the ECO of that commit) ended::

    SIGNOFF PASS llc_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

after about 3 h 2 min, and the ECO's checks after it passed (``eco-check``:
855 cells touched, 0.55%, hold buffers 4.12%; ``eco-check-clock``: skew
52.4 ps, flops 41.6 ps, clock transition 68.5 ps, SLVT 14.15%;
``eco-equiv``). Its worst signal transition at SS is 99.0 ps, 1 ps under
the limit, at the SE pin of a clock gate in the read path, where the flow
read at most 92.97 ps on any pin.

Worst slack by mode and corner (ps), from each run's timing reports:

=========  ========  ========  ========  ========  ========  ========
database   setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
=========  ========  ========  ========  ========  ========  ========
A0 func    +17.9     +159.8    +216.7    +20.0     +11.0     +5.1
A0 shift   +390.1    +508.8    +561.4    +20.0     +11.0     +5.1
B0 func    +10.4     +158.0    +215.8    +19.2     +10.9     +3.7
B0 shift   +388.8    +507.0    +560.4    +19.2     +10.9     +3.5
G func     +27.8     +130.4    +186.7    +17.2     +11.0     +1.9
G shift    +276.7    +404.3    +472.6    +17.2     +11.0     +1.9
=========  ========  ========  ========  ========  ========  ========

Worst signal transition at SS: A0 133.8 ps (limit 150), B0 99.0 ps and
the grade 89.4 ps (limit 100). Static IR drop on VDD and VSS: A0 1.25% and
1.42% at 243.6 mW, B0 1.25% and 1.42% at 243.6 mW, the grade 1.17% and
1.05% at 258.9 mW.
The bench's workload run read 0.985 lookups, 0.492 read lines and 0.500
write lines a cycle in every run. The mutant checks left survivors 24, 95
and 98; mutant 2 was caught.

CI
--

``.ci/run`` on a clean clone of ``bf69480`` with an empty HOME passed every
step in 55 minutes, beside the end of the B0 and grade runs. A0, B0 and
the grade were byte for byte the databases of
``runs/release-1.5-digests.txt``.

Hand-off
--------

``make handoff`` built release 1.5's views of A0, B0 and the grade while
the runs went on, and every read-back passed; their insertion delays are
in ``doc/integration.rst``.

Not done
--------

- The grade's whole run failed on its constraint audit's time-out, not on
  a figure; no whole run of the grade with patience 6 was made.
- The aim's bound of 35 ps before the latest placed flop was set from one
  placement's routing (A0's latest flop moved 16.9 ps, the grade's 11.5
  ps) and was not tried on other placements.
- The workload figures with the exact mix were read at seeds 1 to 8 only.
- The interface's restated bound on WRITEs that pass a waiting request
  (``1c45de3``) changed documents only; no test was added for it.
