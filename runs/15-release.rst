Release 1.1: whole sign-off runs of A0 and B0
=============================================

Release 1.1 is commit ``3eb61fa``. It differs from ``009d9c5``, which
committed run 16's closing repair (``12-b0-eco.rst``), only in
``signoff/pending``, where it removes release 1.0's row for B0's slew pin.
Both revisions were built and signed off in one clean clone of
``009d9c5``, with ``build`` pointing at an empty folder:

1. ``make finish TOOL_THREADS=8`` built A0 from synthesis to GDS at
   ``009d9c5`` in 11 min 25 s, from 12:53.
2. ``make signoff-b0 SIGNOFF_JOBS=6 TOOL_THREADS=8`` (the ECO, then the
   sign-off of ``signoff/llc_bank_b0.toml``) and ``make signoff
   SIGNOFF_JOBS=4`` (A0) were started side by side at ``009d9c5`` at
   13:05. The ECO ran first and wrote the B0 of ``12-b0-eco.rst`` (run 16
   committed). B0's electrical check then failed at 1,470 s on one item
   only::

      FAIL  electrical   13 of 14 items passed, 1470 s
              fail pending/slew/*/SS: nothing fails under the pending row llc_bank_b0:electrical:slew/*/SS: remove the row

   The ECO had cleared the pin that the row listed, and the sign-off
   command fails a pending row that nothing fails under. Both runs were
   stopped at 14:20, when A0 had passed 19 checks and B0 17 with that one
   failure, the row was removed in ``3eb61fa``, and the clone was moved on
   to it. A dry run of make (``make -n``) there started both sign-off
   commands by mistake, since their recipes call make; they were stopped
   within minutes, and the real runs below began with their output folders
   emptied.
3. At ``3eb61fa`` make found every stage up to date (the layout and the
   ECO do not read ``signoff/pending``), and ``make signoff-b0`` and ``make
   signoff`` were started again side by side at 14:29, on the same
   databases.
4. ``make handoff TOOL_THREADS=2`` built and read back the views of both
   revisions beside them (8 min 1 s).

Memory: readings taken during the second start showed up to 39 GB of the
machine's 47 GB in use and 12 GB of the 32 GB of swap added for the runs.
A clean CI run of ``009d9c5`` ran beside the first start, and one of
``3eb61fa`` beside the second.

.. image:: 15-b0.png

The picture (``make eco-picture``) shows where B0 differs from A0: 478
added cells red, 663 resized or Vt-swapped yellow, 650 moved blue, over
the outline and the memories. Release 1.0's ECO changed 844 cells, most of
them along the north edge between x = 100 and 230 um. Release 1.1's has
the moved cells there too, where the group write beats leave, and its
closing repair adds resized and added cells all over the die, densest in
the channel between the tag blocks in the east.

Verdicts
--------

A0 (``signoff run signoff/llc_bank.toml -j 4 --record``, from 14:29,
11,528 s)::

   SIGNOFF PASS llc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` then ran the project's own checks on the same layout, and
all passed: ``route-slack`` (``SLACK PASS``, +30.1 ps routed setup and
+23.7 ps hold in the flow, no router violation), ``check-final`` (``CHECK
PASS``, starting utilization 62.0%), ``check-clock`` (``CHECK PASS``: skew
31.0 ps, clock transition 73.5 ps, SLVT 13.26%), ``scan-sim`` (``SCAN
SHIFT PASS``) and ``reset-sim`` (``RESET X PASS`` on the RTL and the
synthesized netlist). It ended with status 0 after 198 min 9 s. Every
figure equals runs 13 and 14, and the figures that ``--record`` wrote for
``llc_bank`` are unchanged in ``runs/signoff.csv``; B0's run changed four
of ``llc_bank_b0``'s (setup slack, power, cell area, wire length).

B0 (``signoff run signoff/llc_bank_b0.toml -D build=build -j 6 --record``,
from 14:29, 11,032 s)::

   SIGNOFF PASS llc_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make signoff-b0`` then ran ``eco-check`` (``ECO TOUCHED PASS``: added
478, removed 0, resized or Vt-swapped 663, moved 650, touched 1,791 of A0's
158,003 cells, 1.13%; ``ECO HOLD AREA PASS``: hold buffers 1,258.2 um² of
23,724.8 um², 5.30%), ``eco-check-clock`` (``CHECK PASS``: skew 30.6 ps,
clock transition 73.7 ps, SLVT 13.36%) and ``eco-equiv`` (``EQUIV PASS``,
B0's netlist against the RTL and the synthesized netlist, 65 s of proofs),
and ended with status 0 after 191 min 9 s. The ECO ran at the first start
(``009d9c5``); make found it up to date at the second. B0's electrical check
now has 13 items, the pending row's item being gone.

Checks by time
--------------

Seconds from the start of each sign-off command, both commands sharing the
machine with each other, with the hand-off build for their first 8 minutes
and with CI for their last hour.

============  ========  ===========  ==========  ========  ===========  ==========
check         A0        items        time (s)    B0        items        time (s)
============  ========  ===========  ==========  ========  ===========  ==========
rebuilt       N/A       --           --          N/A       --           --
lock          PASS      2 of 2       0           PASS      2 of 2       0
antenna       N/A       --           --          N/A       --           --
size          PASS      2 of 2       71          PASS      2 of 2       113
placement     PASS      4 of 4       263         PASS      4 of 4       157
design        PASS      14 of 14     83          PASS      14 of 14     137
structure     PASS      7 of 7       160         PASS      7 of 7       194
grid          PASS      7 of 7       322         PASS      7 of 7       236
bench         PASS      16 of 16     1556        PASS      16 of 16     287
coverage      PASS      3 of 3       1932        PASS      3 of 3       468
crossings     PASS      6 of 6       546         PASS      6 of 6       524
frozen        N/A       --           --          PASS      10 of 10     1064
equiv         PASS      6 of 6       1074        PASS      6 of 6       915
lvs           PASS      7 of 7       1227        PASS      7 of 7       1505
electrical    PASS      13 of 13     1774        PASS      13 of 13     1493
parasitics    PASS      3 of 3       1774        PASS      3 of 3       1498
slack         PASS      36 of 36     1784        PASS      36 of 36     1511
corners       PASS      11 of 11     1786        PASS      11 of 11     1511
rtl           PASS      7 of 7       2259        PASS      7 of 7       1658
macros        PASS      15 of 15     1866        PASS      15 of 15     1952
power         PASS      4 of 4       2330        PASS      4 of 4       2726
ir            PASS      2 of 2       2687        PASS      2 of 2       3505
gatesim       PASS      24 of 24     5835        PASS      24 of 24     3275
routing       PASS      5 of 5       5055        PASS      5 of 5       3682
mutants       PASS      2 of 2       8707        PASS      2 of 2       5216
drc           PASS      3 of 3       8498        PASS      3 of 3       5228
exceptions    PASS      3 of 3       11523       PASS      3 of 3       11026
clocks        PASS      16 of 16     11524       PASS      16 of 16     11028
constrained   PASS      19 of 19     11525       PASS      19 of 19     11028
sdc           PASS      23 of 23     11528       PASS      23 of 23     11032
levels        N/A       --           --          N/A       --           --
goals         PASS      6 of 6       0           PASS      6 of 6       0
faults        N/A       --           --          N/A       --           --
record        N/A       --           --          N/A       --           --
============  ========  ===========  ==========  ========  ===========  ==========

Figures
-------

Worst slack by mode and corner (ps), read from the sign-off command's
timing tables (``sta.tsv`` of each mode and corner):

=======  ======  ================  ================  ================  ================
mode     corner  A0 setup          A0 hold           B0 setup          B0 hold
=======  ======  ================  ================  ================  ================
func     SS      +35.6 (+88.6)     +23.5 (+102.8)    +22.3 (+55.2)     +20.5 (+101.1)
func     TT      +173.6 (+197.3)   +14.5 (+66.8)     +173.1 (+175.8)   +10.9 (+63.4)
func     FF      +231.4 (+252.1)   +7.6 (+46.5)      +231.6 (+241.5)   +3.7 (+42.2)
shift    SS      +238.8            +23.1 (+108.7)    +238.3            +17.8 (+107.0)
shift    TT      +434.8            +12.8 (+71.2)     +434.2            +8.8 (+67.7)
shift    FF      +545.7            +6.2 (+49.9)      +545.1            +2.3 (+45.7)
=======  ======  ================  ================  ================  ================

In brackets the worst output (setup) and output (hold) slack; shift's
output setup is over 4 ns in both. A0's hold includes 6 ps of uncertainty,
B0's 10 ps. A0's figures are those of release 1.0 to 0.1 ps.

The worst signal transition at SS is 136.0 ps in A0 (``_128032_/A``,
limit 150 ps) and 94.2 ps in B0 (``rebuffer192907/A``, limit 100 ps), in
both modes; at TT and FF B0's worst is 81.0 and 78.1 ps
(``rebuffer193853/A``). Release 1.0's B0 read 100.9 ps at SS.

================================  ======================  ======================
figure                            A0                      B0
================================  ======================  ======================
IR drop VDD, VSS at SS            1.15%, 1.16%            1.15%, 1.16%
                                  (7.26, 7.33 mV)         (7.26, 7.32 mV)
power (sign-off, TT)              242.4 mW                242.6 mW
cell area                         23,685.6 um²            23,724.8 um²
wire length                       1,944,440 um            1,947,570 um
router violations, DRC, LVS       0, pass, pass           0, pass, pass
skew, clock transition, SLVT      31.0 ps, 73.5 ps,       30.6 ps, 73.7 ps,
                                  13.26%                  13.36%
instances touched, hold buffers   --, 5.31%               1.13%, 5.30%
placed cells without taps, fill   157,942                 158,420
================================  ======================  ======================

A0's skew, clock transition and SLVT share are from ``make check-clock``
in ``make signoff``, B0's from ``make eco-check-clock`` in ``make
signoff-b0``; power, cell area and wire length from the figures that
``--record`` wrote to ``runs/signoff.csv``.

Hand-off views
--------------

``make handoff`` built every view of both revisions and every read-back
passed (``handoff A0: views in build/handoff/A0, every read-back passed``,
and the same for B0). The figures that the read-backs printed are those of
release 1.0 (``14-release.rst``) except B0's netlist, which holds 172,136
instances (release 1.0: 171,818). The clock insertion delays of both
revisions' models are release 1.0's to 0.1 ps (``doc/integration.rst``).

CI
--

A clean clone of ``009d9c5`` ran ``.ci/run`` with an empty ``HOME`` in
59 min 23 s beside the release build's first start, and a clean clone of
``3eb61fa`` in 59 min 5 s beside the second. Every step passed in both,
and the A0 and B0 that each built were byte for byte the release's
(``md5sum`` of both final DEFs).
