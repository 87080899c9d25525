B0's shift-mode hold, the grade's whole run and release 1.3's views
=====================================================================

Run 17 left B0 failing one hold item in shift mode and the grade's whole
sign-off unfinished. This run mends the first in the ECO, runs both whole
sign-offs again, and builds release 1.3's hand-off views. A0 and the grade
keep run 17's layouts (commit ``67ff041``, built at 8 threads); B0 is built
again from A0's layout by the ECO of commit ``e164f1b`` at 8 threads.

B0: hold repair in shift mode
-----------------------------

Cause. The functional constraints hold ``scan_in`` at 0 and time it against
ring_clk, and the ECO's repairs run with the test ports set false, so the
paths from ``scan_in[0]`` to ``scan_in[30]`` into the chain heads had no hold
repair in the ECO. A0's flow repairs them once after the tree under A0's
shift constraints (6 ps of uncertainty); B0 asks 10 ps, and A0's +1.4 ps on
``scan_in[29]`` to ``u_tag_pipe.u_queue.g_slot[3].codeword_q[147]/SI`` became
-2.5 ps. The ECO's own timing read that path at +0.46 ps under B0's shift
constraints on its extracted wires, so the flow reads it about 3 ps better
than sign-off.

Change (``e164f1b``, and the ECO hook in ``51d9a3a``). ``eco/modes.tcl``
switches a session to B0's shift constraints and back (case analysis and
scan-input delays taken off first, then ``constraints/b0_shift.sdc`` read
over the functional file, then the functional file read again). Each ECO
round repairs hold there with the ECO's 6 ps margin after its functional
hold repair, the round's exit asks for the margin in shift mode too, and a
routed hold repair under the shift constraints follows the closing repair
where the margin is missed. ``eco/report.tcl`` now writes shift-mode hold at
each corner (``b0_slow_shift_timing.rpt``, ``b0_fast_shift_timing.rpt``).

A probe on run 17's B0 database, before the change, read the same functional
worst setup (+1.2 ps) before and after a switch to shift mode and back, and
the functional worst hold one endpoint better after it (+6.4 against +5.1
ps, the figure of ``eco/report.tcl``'s one-corner session), since the
functional file's port budgets are then taken on the extracted clock
arrivals; the ECO already reads the functional file again inside every
``with_test_ports_free``.

Result of ``make eco TOOL_THREADS=8`` on A0's run 17 layout (29 minutes):

===================================  ==============  ==============
figure (flow, extracted wires)       run 17 B0       run 18 B0
===================================  ==============  ==============
shift-mode hold, both corners        not read        +6.4 ps
hold at FF (func), setup at SS       +6.4, +1.2 ps   +6.4, +7.8 ps
hold buffers added in shift mode     --              1 (round 1)
cells added, resized, moved          535, 732, 668   625, 809, 787
touched (limit 3%)                   1.20% (1,935)   1.37% (2,221)
hold-buffer share (limit under 7%)   5.89%           5.89%
SLVT share                           15.01%          15.02%
router violations, unrouted nets     0, 0            0, 0
===================================  ==============  ==============

The shift-mode repair added one hold buffer, on the ``scan_in[29]`` path;
every later round and the closing repair read +6.4 ps in shift mode, so the
routed shift-mode repair was not called. The rest of the difference from
run 17 comes from the rounds working on the changed round-1 placement: as in
run 17, round 6 ended at -39.3 ps of setup (run 17: -60.3) and the closing
repair took it back. The DEF and GDS digests of this B0 are in
``runs/release-1.3-digests.txt``.

Cells of the ECO, against A0 (``make eco-picture``: red added, yellow
resized or swapped, blue moved):

.. image:: 18-b0-eco.png

Whole sign-off runs
-------------------

B0's first whole run of this layout (clean clone of ``9286f59``,
``SIGNOFF_JOBS=6``) passed every check that ended, slack among them (hold in
shift mode at FF +5.7 ps), but slack failed on the pending row of run 17
that no longer had a miss under it::

    FAIL  slack        36 of 37 items passed, 1452 s
            fail pending/hold/shift/FF: nothing fails under the pending row
            llc_bank_b0:slack:hold/shift/FF: remove the row

The row was removed (``581c9b3``) and the run was stopped and started again
on a clean clone of that commit (the ECO's database copied in from the
working build, where ``make eco`` had built it from committed files), by
``make signoff-b0 SIGNOFF_JOBS=6``::

    SIGNOFF PASS llc_bank_b0: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

after 9,556 s (drc at 4,058 s; the audit last). The ECO's own checks and
B0's equivalence after it passed (``eco-check``: 2,221 touched, 1.37%;
hold buffers 5.89%; ``eco-check-clock``: skew 56.5 ps over 28,012 flops and
34 memory clock pins, clock transition 77.1 ps, SLVT 15.02%; ``eco-equiv``:
equivalent), and ``make`` exited 0.

Worst slack by mode and corner (ps), from each run's report:

=========  ========  ========  ========  ========  ========  ========
database   setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
=========  ========  ========  ========  ========  ========  ========
B0 func    +15.9     +132.4    +192.7    +20.5     +11.5     +5.7
B0 shift   +238.3    +396.0    +483.4    +20.5     +11.5     +5.7
G6 func    +17.6     +128.8    +180.1    +21.5     +11.1     +5.7
G6 shift   +346.2    +456.4    +511.9    +21.5     +11.1     +5.7
=========  ========  ========  ========  ========  ========  ========

B0's worst hold at FF in shift mode is now a path that func mode shares
(a group edge's beat register into its row-buffer macro); run 17's
``scan_in[29]`` path no longer leads. B0's setup at SS is +15.9 ps, against
run 17's +4.8 ps, from the rounds' different placements. Worst signal
transition 96.0 ps at SS (limit 100), 242.8 mW, IR drop 1.19% on VDD and
1.03% on VSS.

The grade's whole run is of a clean clone of ``20221c1`` (its layout built
there at ``67ff041`` in run 17; the commits between change documents, the
digests and the testbench only, so the bench, coverage and mutant checks ran
on the head's testbench), by ``make signoff-1250 SIGNOFF_JOBS=6``. It ran
beside B0's runs and the ECO, with the machine using up to 16 GB of swap:

    SIGNOFF PASS llc_bank_1250: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

after 12,271 s (drc at 3,658 s; the audit's exceptions, clocks, constrained
and sdc at 12,269 s). The project's own checks after it passed (routed slack
+7.2 ps setup and +22.7 ps hold in the flow, the floorplan and clock checks,
scan shift and reset simulations), and ``make`` exited 0. Its figures are in
``runs/signoff.csv``: setup +17.6 ps at SS, hold +5.7 ps at FF in both
modes, 260.2 mW, IR drop 1.36% on the worse rail, the same timing as run 17
read on this layout. The mutant check left the two proved survivors only
(run 17's third, 98, is killed by the head's bench).

Hand-off views
--------------

``make handoff-a0``, ``make handoff-g1250`` and ``make handoff-b0`` in the
working build (A0 and the grade at ``67ff041``'s layouts, B0 the ECO of
``e164f1b``), each model written in a session of its own corner: every
read-back passed (``handoff A0/B0/G1250: views in build/handoff/..., every
read-back passed``). The insertion delays that the models give are in
``doc/integration.rst``; A0's core_clk reads 343.6 to 404.1 ps at SS,
against 266.0 to 342.7 ps for release 1.1.

CI
--

A CI run of ``20221c1`` stopped in the ECO when the machine's disk was full
(the database write failed): the machine then held 56 GB of swap files and
three clone builds besides the working build. The second swap file and the
old clone builds were removed. ``.ci/run`` was then run on a clean clone
of ``581c9b3`` with an empty HOME: every step passed in 63 minutes, beside
B0's whole run, with A0, B0 and the grade byte for byte the digested
databases (``release-check`` and ``g1250-ci``). Its build folder held 13 GB
at the end.
