The 1.25 GHz grade: llc_bank_1250 at 800 ps
=============================================

The grade is A0's released RTL and memories laid out for an 800 ps core
clock, with the aging margins of every stepping after A0 (10 ps hold
uncertainty, 100 ps signal transition), in A0's outline, with A0's pins and
A0's M8/M9 mesh (``signoff/llc_bank_1250.toml``, ``make g1250-finish``). Each
attempt below was built from synthesis to GDS at 8 threads in this session,
on the flow of A0 with the grade's settings file ``flow/g1250.tcl``. Its
figures are the flow's own (SS, on the layout tool's forecast of sign-off
timing) unless a row says sign-off; a sign-off row is ``signoff run
signoff/llc_bank_1250.toml --only slack,electrical`` (and ``frozen`` for G2)
on that attempt's finished layout.

Starting point: A0 signs off at +35.6 ps at SS at 847 ps, which is about
-11 ps at 800 ps before the 100 ps transition limit, which cost B0 about
13 ps of setup.

Attempts
--------

===================================  ==============  ==============  ==============  ==============
figure                               G1              G2              G3              G4
===================================  ==============  ==============  ==============  ==============
pins                                 own             A0's            A0's            A0's
hold margin over 10 ps (flow)        3 ps            3 ps            5 ps            5 ps
extra hold margin, scan inputs       --              --              20 ps           20 ps
test-net repair rounds               1               1               3               3
tree wire bound                      --              --              60 um           90 um
synthesized cells                    111,656         111,656         111,656         111,656
starting utilization                 62.2%           62.2%           62.2%           62.2%
placed setup, hold                   +11.81, +3.49   +15.16, +4.06   +15.16, +4.06   +15.16, +4.06
tree setup after repair              +6.4            +1.3            -9.9            +12.3
global route setup                   -30.6           -0.5            -7.5            -14.1
global route, places over capacity   31              17              21              18
router violations after the repair   0               28, then 0      0               0
routed setup, hold (finished)        +3.5, +18.9     +16.3, +20.4    +6.1, +22.6     +2.1, +21.5
core_clk insertion, mean (tree)      314.2 ps        338.6 ps        386.6 ps        370.3 ps
skew, clock transition (routed)      not read        54.1, 100.3     30.2, 69.7      33.4, 66.2
SLVT share                           not read        15.48%          16.00%          14.69%
hold cell area                       5.19%           6.79%           5.94%           5.49%
cells (final DEF)                    179,522         184,588         183,509         181,682
sign-off setup at SS (func)          +12.7           +19.5           +12.4           not run
sign-off hold at FF, worst mode      -12.4 (shift)   -2.5 (shift)    +1.4            not run
sign-off pins over 100 ps            1 (clock)       6 (SS)          0 (89.8 ps)     not run
sign-off frozen against A0           not run         pass            not run         not run
===================================  ==============  ==============  ==============  ==============

Cells are counted in the final DEF without taps, fill, decaps and memories
(A0's release layout: 157,971 by the same count). The hold margin is the
flow's margin over the constraints' 10 ps, so G1 and G2 aim at A0's 13 ps in
all. G2 and G3 share their placement (the same inputs up to the tree);
G3 and G4 differ only in the tree wire bound.

Worst paths by class
--------------------

``flow/path_classes.py`` groups the 200 worst core_clk endpoints of the
timer's endpoint report by the unit they end in (worst slack in ps; G1 and
G2 after the tree, where the flow then wrote the list; G3 and G4 on the
finished layout):

========================================  ======  ======  ======  ======
class                                     G1      G2      G3      G4
                                          tree    tree    routed  routed
========================================  ======  ======  ======  ======
tag compare, ECC and pLRU (tag pipe)      +14.2   +20.4   +6.1    +2.1
group edges, row-buffer memory inputs     +6.4    +1.4    +12.6   +14.5
issue loop (request queue, scheduler)     +7.0    +8.6    +18.6   +14.8
return path                               +9.5    +22.4   +17.5   +21.0
write path                                +11.9   +27.1   +33.0   +24.4
output ports                              +19.8   +14.8   +7.6    +22.9
refresh                                   +19.8   +31.6   +18.9   +25.9
========================================  ======  ======  ======  ======

The worst five core paths that sign-off read on G3 (func, SS):

- ``u_tag_pipe.s3_set[2]`` to ``u_tag_pipe.u_queue.low_bank_q[0]``, +12.4 ps:
  the tag compare's set number into the tag write queue's bank select, 21
  cells. Two hold buffers sit on its start (``hold398947``, ``hold384239``,
  74 ps together), shared with short paths from the same flop, and its
  launch flop is clocked 43 ps after its capture flop in the late/early
  reading (5% OCV on 390 ps of insertion, 18 ps of it given back as common
  path).
- ``u_request_input.main_data[19]`` into a tag memory's inputs, +15.2 ps.
- ``g_group[0].u_edge.pin_beat[26]`` to the group edge's beat registers,
  +17.7 to +19.1 ps: the read data from group 0's pins.

In G2 the worst were the issue loop into the refresh block
(``u_tag_pipe.s3_set[1]`` to ``u_refresh.g_group[3].forced``, +19.5 ps) and a
request-queue entry into a row-buffer memory (+23.0 ps). No class misses at
800 ps in any attempt once routed; which class is worst changes from attempt
to attempt with placement and the tree, within about 15 ps.

Congestion
----------

The maps are drawn from the router's guides by ``flow/congestion_map.py``
(demand over capacity by gcell, blue low to red over):

.. image:: 16-g1-congestion.png
.. image:: 16-g2-congestion.png
.. image:: 16-g3-congestion.png

All three show A0's pattern: the channel between the two tag blocks and the
spine between the tiers carry the most, with the mouths of the tag channel
and the north group gaps over capacity in a few gcells. 17 to 31 places
were over capacity after global routing, against A0's 20; none was left
after detailed routing.

What each attempt decided
-------------------------

G1 (A0's flow and repair aims with the grade's constraints, 3 ps hold
margin over the 10 ps uncertainty). Synthesis for 800 ps gave 2.4% more cells
than A0's. The floorplan's own pin placement, which follows the netlist,
put 2,309 of the 3,204 signal pins elsewhere than A0's, which the frozen
check does not allow: the floorplan now
copies every signal pin from A0's floorplan (``FLOW_PIN_REFERENCE``). Setup
met at sign-off (+12.7 ps), but shift hold at FF missed by 12.4 ps at the
head of chain 30 (``scan_in[30]``, whose budget counts from the mean clock
arrival while the chain head is clocked 60 ps after it, behind a clock
gate), and one clock-tree net read 104 ps.

G2 (A0's pins). The frozen check against A0's routed layout passed (ports,
pins, pin order, outline, V7 to M9). The repair's routes left 28 router
violations and four shorts in one spot, which the extraction refused, so
the route stage now takes the wires off the nets named in violations and
routes again (two calls cleared them). Sign-off: setup +19.5 ps, but hold
at FF +0.5 ps in func and -2.5 ps in shift (``scan_in[30]`` again), and six
pins over 100 ps at SS: a test-net pin (an ICG's SE, 125.7 ps), a slew
buffer on a test net (123.4 ps), and two pins on one clock trunk net
(``clknet_2_0_0_core_clk``: 110 um from a BUFx12f at x = 209 um to two
BUFx12f and two SRAM tap buffers at x = 312 to 321 um, 104.4 ps). The
flow's own clock check read 100.3 ps and 54.1 ps of skew (limits 80 and
60), where the tree's estimates had 72.6 ps and 25 ps. Three causes, three
changes in ``flow/g1250.tcl``: 5 ps of hold margin (from 3) and 20 ps more
on the scan inputs in the shift session's repair; three rounds on the test
nets (from one); a bound on the length of tree wires.

G3 (60 um bound). The clock check passed (skew 30.2 ps, transition
69.7 ps), and sign-off's slack and electrical checks passed: setup
+12.4 ps, hold +1.4 ps at FF, worst transition 89.8 ps. The bound costs
latency: the tree's mean insertion grew from 339 to 387 ps, and setup
pays 5% OCV on the part of it that is not common.

G4 (90 um bound, the same settings otherwise). Insertion 370 ps, the clock
check passed (skew 33.4, transition 66.2 ps), but routed setup was +2.1 ps
against G3's +6.1 ps in the flow, so G3's 60 um stays. The difference is
within what placement and repair move from run to run, and G4 was not taken
to sign-off.

G3's settings are commit ``bc8669a``, the commit of the whole sign-off run
below.

Sign-off of G3's layout (slack and electrical)
-----------------------------------------------

``signoff run signoff/llc_bank_1250.toml --only slack,electrical`` on G3,
worst slack by mode and corner (ps):

=====  ========  ========  ========  ========  ========  ========
mode   setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
=====  ========  ========  ========  ========  ========  ========
func   +12.4     +132.4    +180.9    +22.2     +12.1     +1.4
shift  +342.9    +451.6    +506.7    +22.2     +12.1     +1.4
=====  ========  ========  ========  ========  ========  ========

Outputs: +47.8 ps at SS in func (``grp_wr_beat[378]``). The worst hold at FF,
in both modes, is a scan link inside the tag write queue
(``g_slot[2].codeword_q[181]`` to ``g_slot[0].codeword_q[199]``/SI); the
next four are links of the same queue, +4.4 to +5.8 ps. No pin is over
100 ps (worst 89.8 ps at SS).

Whole sign-off run of the grade (release 1.2)
---------------------------------------------

A clean clone of commit ``bc8669a`` ran ``make signoff-1250
SIGNOFF_JOBS=12 TOOL_THREADS=8`` from an empty ``build/``, starting at
22:43 UTC: synthesis and layout of A0 (for the frozen check's start
layout), synthesis and layout of the grade, the whole sign-off command,
then the project's own checks. The target exited 0 after 171 minutes; the
sign-off command took 8,977 s of it. A CI run of the same commit
(``.ci/run``, empty HOME) ran beside it for its first 51 minutes.

The grade's finished DEF in that clone is byte for byte G3's of the working
build, and so are A0's DEF (``33da035c...``, as release 1.1) and, in the CI
clone, B0's (``3dd3d89c...``); ``make release-check`` passed in CI.

Excerpt of the sign-off command's output (the ``note:`` lines left out)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  placement    4 of 4 items passed, 109 s
    PASS  structure    7 of 7 items passed, 115 s
    PASS  bench        16 of 16 items passed, 125 s
    PASS  grid         7 of 7 items passed, 158 s
    PASS  design       14 of 14 items passed, 188 s
    PASS  crossings    6 of 6 items passed, 280 s
    PASS  coverage     3 of 3 items passed, 331 s
    PASS  equiv        6 of 6 items passed, 351 s
    PASS  mutants      2 of 2 items passed, 450 s
    PASS  frozen       8 of 8 items passed, 505 s
    PASS  macros       15 of 15 items passed, 759 s
    PASS  lvs          7 of 7 items passed, 786 s
    PASS  gatesim      24 of 24 items passed, 797 s
    PASS  electrical   13 of 13 items passed, 862 s
    PASS  parasitics   3 of 3 items passed, 868 s
    PASS  slack        36 of 36 items passed, 874 s
    PASS  corners      11 of 11 items passed, 875 s
    PASS  rtl          7 of 7 items passed, 1060 s
    PASS  power        4 of 4 items passed, 1074 s
    PASS  ir           2 of 2 items passed, 1430 s
    PASS  drc          3 of 3 items passed, 1442 s
    PASS  routing      5 of 5 items passed, 1790 s
    PASS  exceptions   3 of 3 items passed, 8974 s
    PASS  clocks       16 of 16 items passed, 8975 s
    PASS  constrained  19 of 19 items passed, 8975 s
    PASS  sdc          23 of 23 items passed, 8977 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS llc_bank_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks after it, as ``make signoff-1250`` runs them::

    g1250_routed_setup_slack 6.1 ps met
    g1250_routed_hold_slack 22.6 ps met
    g1250_router_drc_violations 0 met
    SLACK PASS
    FIGURE start_utilization_pct        62.2
    FIGURE placed_utilization_pct       71.1
    CHECK PASS                                   (floorplan and scan, 28,142 scan flops on 32 chains)
    FIGURE core_clk_skew_ps             30.2 over 27980 flops, late arrival 380.8 to 411.0 (extracted)
    FIGURE clock_transition_ps          69.7 at clkbuf_leaf_0_ring_clk/A, over 34326 clock pins (extracted)
    FIGURE slvt_share_pct               16.00, 29369 of 183509 cells with a function
    CHECK PASS
    SCAN SHIFT PASS
    RESET X PASS                                 (RTL and synthesized netlist)

Figures of the whole run, all equal to those of G3's slack and electrical
check above: setup +12.4 ps at SS (func), outputs +47.8 ps, hold +1.4 ps at
FF in both modes, worst signal transition 89.8 ps at SS; static IR drop
1.19% on VDD (7.53 mV) and 1.21% on VSS (7.61 mV) at 260.9 mW on the
workload at 800 ps (A0: 242.4 mW at 847 ps); frozen against A0: 0 changes
to ports, pins, pin order, outline, V7, M8, V8 and M9; 111,624 synthesized
and 183,509 placed cells as sign-off counts them, 32 macros; goals as A0
(0.970 lookups, 0.475 read lines and 0.499 write lines per cycle, 6 and 7
cycles idle); equivalence with the synthesized netlist proved in full, and
with the RTL for every output, clock, reset and macro input, with 799 of
28,142 registers' next states resting on 64 random runs of 20,000 cycles
(930 in A0's run 15). ``runs/signoff.csv`` holds the grade's
figures from this run (``--record``).

The layout is G3's (picture: ``16-g3-congestion.png`` above).

A0 and B0 before and after, and the hand-off at the release commit
------------------------------------------------------------------

After the whole run, the same clone ran ``make eco release-check handoff
TOOL_THREADS=8`` (18 minutes). Checksums (MD5) of the finished layouts:

===============  ======================================  ======================================
file             release 1.1 run's build (``009d9c5``)   release 1.2 build (``bc8669a``)
===============  ======================================  ======================================
A0 final.def     ``33da035cc7b46cbf5cd9c5f4c246df80``    ``33da035cc7b46cbf5cd9c5f4c246df80``
A0 final.gds     ``02878edc816f53a962373f13166d6c00``    ``a39f08d1304c02681318f8442b45e854``
B0 final.def     ``3dd3d89ca2e4a5052c616ff0968ab9a5``    ``3dd3d89ca2e4a5052c616ff0968ab9a5``
B0 final.gds     ``52ba4b349aed61b12b38ac30ffd3680c``    ``39620ec6a819fd34f23aa9c299c730b9``
===============  ======================================  ======================================

The GDS files differ only in the write dates of their library and structure
headers (1,950 bytes in A0's when a rebuild of this session was compared with
``cmp``); ``make release-check`` digests them without those dates and
passed, as it did in CI (digests in ``release-1.1-digests.txt``). The
grade's final DEF is ``85d3241a736f52e5ee5b15bb602e9eb9``.

``make handoff`` wrote and read back every view of the three databases, and
compared the grade's LEF abstract with A0's: same size (509.004 x
197.1 um), the same 3,206 pins with the same shapes, the same 25
obstruction shapes. The insertion delays of core_clk read back from the
models (rising, zero input transition) are A0's and B0's of release 1.1 to
0.01 ps, and the grade's 305.8 to 381.2 ps at SS, 239.7 to 301.3 ps at TT
and 203.8 to 260.6 ps at FF.
