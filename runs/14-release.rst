Release 1.0: whole sign-off runs of A0 and B0
=============================================

Both revisions were signed off from one clean clone of commit ``2348c59``,
with ``build`` pointing at an empty folder:

1. ``make finish TOOL_THREADS=8`` built A0 from synthesis to GDS in
   11 min 54 s. Its final DEF is byte for byte the DEF of run 13 (commit
   ``4f2a6b0``), so A0 is the layout that run 13 signed off.
2. ``make signoff SIGNOFF_JOBS=6`` (A0) and ``make signoff-b0
   SIGNOFF_JOBS=6`` (B0: the ECO, then the sign-off of
   ``signoff/llc_bank_b0.toml``, ``eco-check`` and ``eco-equiv``) were
   started side by side at 05:37.
3. ``make handoff TOOL_THREADS=2`` built and read back the views of both
   revisions once B0's database was written (6 min 24 s).

The first A0 run was killed by the kernel's out-of-memory handler 25
minutes in (its sign-off process held 11 GB, B0's 15 GB, with eleven timing
and layout sessions of 2 to 4 GB beside them). A0 was started again at 06:17 with ``SIGNOFF_JOBS=4`` in the same
clone, once B0's timing sessions had ended (``make signoff``, 193 min 21 s;
the sign-off command 11,213 s). Swap of 32 GB was
added to the machine before the second A0 run. A clean CI run of
``2348c59`` (``.ci/run``) and the scratch ECO runs 14 to 16 of
``runs/12-b0-eco.rst``, with one ``--only`` sign-off, ran beside them.

.. image:: 14-b0.png

The picture (``make eco-picture``) shows where B0 differs from A0: 160
added cells red, 427 resized or Vt-swapped yellow, 257 moved blue, over
the outline and the memories. Most changes sit along the north edge
between x = 100 and 230 um, where the group write beats leave, and in the
channel between the two tag blocks in the east.

Verdicts
--------

A0 (``signoff run signoff/llc_bank.toml -j 4 --record``, second start at
06:17, 11,213 s)::

   SIGNOFF PASS llc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` then ran the project's own checks on the same layout, and
all passed: ``route-slack`` (``SLACK PASS``, +30.1 ps routed setup in the
flow, no router violation), ``check-final`` (``CHECK PASS``, starting
utilization 62.0%), ``check-clock`` (``CHECK PASS``: skew 31.0 ps, clock
transition 73.5 ps, SLVT 13.26%), ``scan-sim`` (``SCAN SHIFT PASS``) and
``reset-sim`` (``RESET X PASS`` on the RTL and the synthesized netlist).
Every figure equals run 13's, and the 25 figures that ``--record`` wrote
for ``llc_bank`` are unchanged in ``runs/signoff.csv``; B0's run added 25
rows for ``llc_bank_b0``.

B0 (``signoff run signoff/llc_bank_b0.toml -D build=build -j 6 --record``,
from 05:59, 10,931 s)::

   SIGNOFF FAIL llc_bank_b0 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  electrical   11 of 13 items passed, 1387 s
           fail slew/func/SS: 1 pins over; worst rebuffer198677/A 0.1009 ns (at most 0.1)
           fail slew/shift/SS: 1 pins over; worst rebuffer198677/A 0.1009 ns (at most 0.1)

``make signoff-b0`` then ran ``eco-check`` (``ECO TOUCHED PASS``, 0.53%;
``ECO HOLD AREA PASS``, 5.31%) and ``eco-equiv`` (``EQUIV PASS``, B0's
netlist against the RTL and the synthesized netlist, 57 s of proofs), and
ended with status 1 after 206 minutes (ECO, finishing stage and reports
included) because the sign-off command failed.

The pin that B0 misses
~~~~~~~~~~~~~~~~~~~~~~

``rebuffer198677/A`` is the load of ``net181478``, a two-pin net of
42.1 um driven by ``load_slew181478`` (BUFx2, RVT) in the middle of the
die (y = 92.7 um). Neither the net nor its driver was changed by the ECO:
both are as in A0, where the limit was 150 ps. The ECO's timing read the
pin at 94.4 ps in every round, under its 95 ps target, so nothing repaired
it, and sign-off reads it at 100.9 ps. Run 16 of ``runs/12-b0-eco.rst``
gives the closing repair 10% in hand and passes electrical.

Checks by time
--------------

Seconds from the start of each sign-off command. A0's times are those of
its second start, which had the machine shared with B0's audit, the CI
run and two ECO runs.

============  ========  ===========  ==========  ========  ===========  ==========
check         A0        items        time (s)    B0        items        time (s)
============  ========  ===========  ==========  ========  ===========  ==========
rebuilt       N/A       --           --          N/A       --           --
lock          PASS      2 of 2       0           PASS      2 of 2       0
antenna       N/A       --           --          N/A       --           --
size          PASS      2 of 2       58          PASS      2 of 2       107
placement     PASS      4 of 4       107         PASS      4 of 4       122
design        PASS      14 of 14     115         PASS      14 of 14     143
structure     PASS      7 of 7       134         PASS      7 of 7       161
grid          PASS      7 of 7       226         PASS      7 of 7       208
bench         PASS      16 of 16     2358        PASS      16 of 16     258
coverage      PASS      3 of 3       1519        PASS      3 of 3       387
crossings     PASS      6 of 6       386         PASS      6 of 6       488
frozen        N/A       --           --          PASS      10 of 10     757
equiv         PASS      6 of 6       1019        PASS      6 of 6       790
lvs           PASS      7 of 7       2203        PASS      7 of 7       1056
electrical    PASS      13 of 13     2084        FAIL      11 of 13     1387
parasitics    PASS      3 of 3       2093        PASS      3 of 3       1391
slack         PASS      36 of 36     2103        PASS      36 of 36     1402
corners       PASS      11 of 11     2104        PASS      11 of 11     1403
rtl           PASS      7 of 7       1683        PASS      7 of 7       1546
macros        PASS      15 of 15     3621        PASS      15 of 15     2003
power         PASS      4 of 4       4190        PASS      4 of 4       2585
ir            PASS      2 of 2       5018        PASS      2 of 2       3136
gatesim       PASS      24 of 24     5274        PASS      24 of 24     3184
routing       PASS      5 of 5       4352        PASS      5 of 5       3712
mutants       PASS      2 of 2       8600        PASS      2 of 2       5147
drc           PASS      3 of 3       8458        PASS      3 of 3       5162
exceptions    PASS      3 of 3       11207       PASS      3 of 3       10926
clocks        PASS      16 of 16     11208       PASS      16 of 16     10928
constrained   PASS      19 of 19     11209       PASS      19 of 19     10929
sdc           PASS      23 of 23     11213       PASS      23 of 23     10931
levels        N/A       --           --          N/A       --           --
goals         PASS      6 of 6       0           PASS      6 of 6       0
faults        N/A       --           --          N/A       --           --
record        N/A       --           --          N/A       --           --
============  ========  ===========  ==========  ========  ===========  ==========

Figures
-------

Worst slack by mode and corner (ps), sign-off's timing:

=======  ======  ================  ================  ================  ================
mode     corner  A0 setup          A0 hold           B0 setup          B0 hold
=======  ======  ================  ================  ================  ================
func     SS      +35.6 (+88.6)     +23.5 (+102.8)    +19.3 (+55.9)     +20.5 (+101.0)
func     TT      +173.6 (+197.3)   +14.5 (+66.8)     +172.3 (+181.2)   +10.9 (+64.2)
func     FF      +231.4 (+252.1)   +7.6 (+46.5)      +231.2 (+246.4)   +3.2 (+42.7)
shift    SS      +238.8            +23.1 (+108.7)    +238.2            +17.8 (+107.0)
shift    TT      +434.8            +12.8 (+71.2)     +434.1            +8.8 (+68.6)
shift    FF      +545.7            +6.2 (+49.9)      +545.0            +2.3 (+46.2)
=======  ======  ================  ================  ================  ================

In brackets the worst output (setup) and output (hold) slack; shift's
output setup is over 4 ns in both. A0's hold includes 6 ps of uncertainty,
B0's 10 ps.

================================  ======================  ======================
figure                            A0                      B0
================================  ======================  ======================
IR drop VDD, VSS at SS            1.15%, 1.16%            1.15%, 1.17%
power (sign-off, TT)              242.4 mW                242.5 mW
cell area                         23,685.6 um²            23,701.8 um²
wire length                       1,944,440 um            1,946,562 um
router violations, DRC, LVS       0, pass, pass           0, pass, pass
skew, clock transition, SLVT      31.0 ps, 73.5 ps,       30.6 ps, 73.5 ps,
                                  13.26%                  13.30%
instances touched, hold buffers   --, 5.31%               0.53%, 5.31%
================================  ======================  ======================

A0's skew, clock transition and SLVT share are from ``make check-clock`` in
``make signoff``; B0's from ``make eco-check-clock`` (commit ``df1122a``) on
the release's B0 database, since ``make signoff-b0`` of ``2348c59`` did not
run it yet.

Hand-off views
--------------

``make handoff`` built every view of both revisions and every read-back
passed (``handoff A0: views in build/handoff/A0, every read-back passed``,
and the same for B0). Figures the read-backs printed:

================================  ======================  ======================
figure                            A0                      B0
================================  ======================  ======================
LEF size, pins                    509.004 x 197.100 um,   the same
                                  3,206 pins
pins by edge                      west 686 (M4, M6),      the same
                                  north 1,216 (M5, M7),
                                  south 1,216 (M5, M7),
                                  east 86 (M4, M6), 2
                                  supply pins on M9
keep-out shapes below M5          0                       0
netlist instances                 171,658                 171,818
SPEF warnings, unannotated        0, 468 drivers with     0, 468
drivers                           no load
model pins, arcs missing          3,204, 0 (each corner)  3,204, 0
core_clk insertion, SS            266.0 to 342.7 ps       266.0 to 342.3 ps
SDC warnings                      0 in each mode          0 in each mode
GDS top cell, extent              llc_bank, the die       llc_bank, the die
================================  ======================  ======================

CI
--

A clean clone of ``2348c59`` ran ``.ci/run`` with an empty ``HOME`` in
64 min 53 s, beside both whole runs. Every step passed, and the B0 that
its ``make eco`` built was byte for byte the release's (``cmp`` of the
final DEF).
