Three RTL mends and skew over every core_clk sink
==================================================

Three defects in the RTL of release 1.2 were mended, each with a test in the
testbench that fails on the old RTL, and the 60 ps skew of core_clk is now
judged over every flop and SRAM clock pin. A0, B0 and the grade were laid out
again from the mended RTL. Every layout below was built at 8 threads, except
G5 and G6 at 7 (G6 rebuilt at 8 gave the same DEF).

The defects
-----------

- Row-buffer fill (``e59787c``). A fill's result was applied to its slot even
  after the slot had been handed to another line. In the row-buffer tags the
  resolve came after the new allocation's clear and won in the same cycle, and
  a queue copy took the resolve although the allocation cleared its
  ``present``. A READ held behind a reuse of its line's slot then hit the
  slot after the next line's fill and returned that line's data. The read
  path now drops a fill whose slot is taken by a new line, or whose line gets
  a WRITE picked, after its own pick (the line's drop flag, as for a fill
  displaced by a row-buffer read), and the tags and queue copies let an
  allocation or clear win over a resolve in the same cycle.
- Return-buffer error flags (``d5a49c6``). A row-buffer word took the
  double-error flags of any array quarter with the same index written into
  another slot in that cycle, so a row-buffer hit completed ERROR beside an
  uncorrectable line. The flags are now taken only from the slot's own
  quarter.
- Issue pick (``c0f0952``). A non-WRITE entry was picked only when no WRITE
  was ready, so a READ, partial WRITE or dirty INVAL behind a stream of
  WRITEs to its group waited until the stream stopped. An entry that is
  ready when a WRITE to its group goes first is now counted, and after the
  third time that group's WRITEs are not made ready while the rest of what
  the entry's READ needs is free. A first attempt that let such an entry go
  before ready WRITEs (pure age order) corrupted partial writes in the
  bench (``partial_write``: a WRITE picked before its merge data had landed,
  42 errors) and was not kept, so the pick's order of kinds stays.

The tests (``tb/llc_bank_tb.sv``) are ``rowbuf_reuse`` and ``rowbuf_error``,
folded into the signed-off run ``rowbuf_hazard``, and ``write_stream``, folded
into ``backpressure``. ``make bench`` also runs each alone. On the RTL of
release 1.2 they print::

    BENCH FAIL: test rowbuf_reuse, 4 errors, first at cycle 3347: seq 580 id 244 READ line 6899996964 beat 0 ...
    BENCH FAIL: test rowbuf_error, 5 errors, first at cycle 1249: seq 188 id 0bc READ line b3c2a36cc4
        completed ERROR E b3c2a36cc4, expected HIT E b3c2a36cc4
    READ of group 3 taken at cycle 1394 has not finished 400 cycles later (completion not sent, line not sent)
        while 99 WRITEs to the group were taken

and on the mended RTL all fifteen named runs pass. In ``write_stream`` the
READ finished 45 cycles after it was taken, the partial WRITE 106 and the
INVAL 45. Sign-off's bench, coverage and mutant checks pass on the mended
RTL (``make signoff-ci``).

Rates of the workload run (seed 1, the signed-off figure): 0.961 lookups,
0.477 read lines and 0.498 write lines a cycle (goals 0.95, 0.475, 0.475),
against 0.970, 0.475 and 0.499 with the old pick. Over seeds 1 to 24 the
means are 0.957, 0.477 and 0.490 with the mended pick and 0.956, 0.477 and
0.491 with the old one; seven, five and three of the 24 seeds fall under a
goal with the mended pick, three, four and two with the old.

Skew over every sink
--------------------

``tests/check_clock.tcl`` now takes the skew over every edge-triggered
register and every SRAM clock pin of core_clk (new failure case
``tests/cases/sram_skew_bad``: flops 0.0 ps apart, SRAM pins 311.5 ps late,
MISS). On release 1.2's A0, rebuilt here from ``ea4e9e0`` (its DEF byte for
byte the release's, MD5 ``33da035c...``), it reads 73.3 ps: the flops span
31.0 ps, and the SRAM pins sit 51.2 to 2.7 ps ahead of the flop mean. The
SRAM target had been taken 15 ps ahead of the median input arrival of the
leaf buffers, which leaves out the leaf stage itself, so the pins came about
38 ps ahead on average and the far tag macros further.

The SRAM target is now the median flop clock pin on the ungated leaves, less
a 25 ps advance (``6e1dcf0``), and the tree builder bounds its wires to 80 um,
after attempt A1's clock transition miss below. For the grade, a tap
foretold early costs three times as much as one foretold late
(``67ff041``), since every SRAM pin came 6 to 38 ps after its foretold
arrival in G5.

Attempts
--------

Flow figures at SS on the layout tool's forecast of sign-off timing; the
sign-off rows are ``signoff run --only slack,electrical`` on that layout.

=================================  ============  ============  ============  ============  ============
figure                             A1            A2 (release)  G5            G6 (release)  B0          
=================================  ============  ============  ============  ============  ============
commit                             ``c0f0952``   ``6e1dcf0``   ``6e1dcf0``   ``67ff041``   ``67ff041``
SRAM target, tree wire bound       old, none     new, 80 um    new, 60 um    new, early x3  A2's
synthesized cells                  109,891       109,891       111,821       111,821       --
routed setup, hold (flow)          +9.3, +22.5   +2.5, +24.6   +3.0, +20.6   +7.2, +22.7   +1.2, +24.6
skew, flops and SRAM pins          91.1 ps       56.6 ps       63.1 ps       51.9 ps       56.5 ps
flop spread                        48.4 ps       40.6 ps       35.9 ps       32.3 ps       40.6 ps
SRAM pins against the flop mean    -59.8, +5.5   -29.0, +10.6  -38.3, +18.2  -30.8, +10.0  -29.0, +11.6
clock transition                   89.7 ps       74.1 ps       64.4 ps       64.1 ps       76.9 ps
flop clock arrival (late, SS)      296 to 344    396 to 437    384 to 420    383 to 415    396 to 436
SLVT share                         13.74%        14.89%        17.90%        17.97%        15.01%
sign-off setup, hold (SS, FF)      +23.8, +4.9   +6.3, +1.4    +11.7, +7.1   see below     see below
sign-off electrical                pass          pass          pass          see below     see below
=================================  ============  ============  ============  ============  ============

A1's clock transition miss was a gated branch of the tree
(``clknet_0__033461_``): one BUFx12f driving three BUFx12f about 100 um away
read 89.7 ps once routed. The 80 um bound mended it, but it made the tree
about 95 ps deeper (mean flop arrival 313 to 409 ps), and setup at sign-off
paid the 5% OCV on the part that is not common: +23.8 to +6.3 ps. A0's worst
paths by class on A2 (flow, ps): tag pipe +2.5, refresh +4.5, return path
+5.3, issue loop +7.7. The issue loop does not set the period; the tag pipe
moved from +32.8 on release 1.2's layout to +9.3 on A1 with no change in its
RTL, by placement.

G5 met every check but the skew. Its two earliest SRAM pins were far tag
macros whose taps had been foretold 17 and 20 ps early. G6 weighs early
taps three times: the earliest SRAM pin moved from 356.7 to 363.5 ps.

B0 is the ECO of ``make eco`` on A2, unchanged in its scripts: 535 cells
added, 732 resized or swapped, 668 moved, 1,935 touched (1.20% of A0's
161,842, limit 3%), hold buffers 5.89% of the cell area (limit under 7%).

Congestion of A2 and G6 after global routing (``flow/congestion_map.py``):

.. image:: 17-a0-congestion.png
.. image:: 17-g1250-congestion.png

Both show the pattern of the earlier runs: the spine between the tiers and
the channel between the tag blocks carry the most. 64 places were over
capacity after global routing on A2; none was left after detailed routing.

Whole sign-off runs
-------------------

``signoff run`` of each configuration at ``67ff041``, on the databases
built at 8 threads (A0 in the working build, the same DEF as a clean
clone's; B0 and the grade in that clean clone, by ``make signoff-b0
SIGNOFF_JOBS=5`` and ``make signoff-1250 SIGNOFF_JOBS=3``). The three ran
side by side. The grade's first run, at ``SIGNOFF_JOBS=6``, was killed by
the kernel for memory at 895 s, after lvs, and was started again at once.

Worst slack by mode and corner (ps), from each run's timing reports:

=========  ========  ========  ========  ========  ========  ========
database   setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
=========  ========  ========  ========  ========  ========  ========
A0 func    +6.3      +121.2    +182.9    +24.5     +15.5     +9.2
A0 shift   +239.0    +397.2    +483.5    +24.5     +15.1     +1.4
B0 func    +4.8      +121.8    +183.4    +20.5     +11.5     +5.7
B0 shift   +238.0    +397.1    +483.5    +20.5     +11.1     -2.5
G6 func    +17.6     +128.8    +180.1    +21.5     +11.1     +5.7
G6 shift   +346.2    +456.4    +511.9    +21.5     +11.1     +5.7
=========  ========  ========  ========  ========  ========  ========

B0's slack check fails on one endpoint::

    FAIL  slack        35 of 36 items passed, 1970 s
        fail hold/shift/FF: -0.002508 ns (at least 0), scan_in[29] to
        u_tag_pipe.u_queue.g_slot[3].codeword_q[147]$_DFF_P_/SI; 1 of 62283 endpoints miss

A0 reads +1.4 ps on the same path with its 6 ps of uncertainty. The ECO
repairs hold with the test ports free under the functional constraints,
which do not give this path the shift budget, and release 1.1's B0 read
+2.3 ps there only because A0 then left +6.2 ps. It is listed in
``signoff/pending``; the mend is a hold pass of the ECO under B0's shift
constraints. That pass was added in run 18 (``runs/18-close.rst``), whose B0
signed off.

A0's run read 242.7 mW at SS on the workload. Worst signal transition at
SS: A0 137.2 ps (limit 150), B0 94.5 ps and the
grade 90.4 ps (limit 100). Static IR drop: A0 and B0 1.19% on VDD and 1.03%
on VSS, the grade 1.04% and 1.36%.

State of the runs when this record was written:

======  ======================================================================
A0      ``SIGNOFF PASS llc_bank: 28 passed; not applicable: frozen,
        antenna, rebuilt, levels, faults, record`` after 10,199 s (the
        audit's exceptions, clocks, constrained and sdc last)
B0      22 checks passed, slack failed (above); stopped during the audit
G6      24 checks passed (drc at 6,744 s, mutants at 6,916 s); the audit
        still running
======  ======================================================================

What was not run or not checked
-------------------------------

- The defect 1 test drives B's array READ 5 to 10 cycles after R1's; only the
  9-cycle case fails on release 1.2. The earlier case of the same cause
  (R1's fill resolving after B's allocation) is mended and driven, but was
  not seen to fail at the ports.
- The starvation test streams full WRITEs to one group only, with a fixed
  400-cycle bound; mixed streams to several groups are not tested.
- The flow's layout picture (``flow/picture.tcl``) draws only rows and wires
  on this machine, so the run's pictures are the congestion maps.
