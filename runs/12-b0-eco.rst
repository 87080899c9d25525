B0 hold and transition ECO
==========================

B0 takes A0's finished database (the layout of commit ``0ff6408``) and
repairs it for the B0 limits: 10 ps of hold uncertainty on every clock and
100 ps of transition on signal nets, with clock nets left at 80 ps. The
ECO is ``eco/eco.tcl``, run by ``make eco``. It holds the clock network,
its registers and the memories with dont-touch, and then, in each round:

- repairs setup on extracted wires where it misses;
- resizes the driver of every net over 95 ps (5% of the limit kept in
  hand), trying masters with the same pins first, and buffers the nets
  that no size mends;
- repairs hold 6 ps past the uncertainty with the test ports free, so
  that the scan paths of shift mode are included;
- places new and resized cells with every other cell held;
- takes the wires off the nets of changed cells (a threshold swap keeps
  them), routes them again incrementally, and extracts.

The finishing stage (``flow/finish.tcl``) then fills, streams the GDS and
extracts in ``build/eco``, and ``eco/report.tcl`` times B0 at SS and at FF
under B0's constraints. The 6 ps hold margin comes from run 09, where the
flow read hold at FF 5.1 ps better than sign-off did.

Starting point
--------------

On A0's database under B0's constraints the flow read, at SS and FF
together (``eco_start_timing.rpt``):

=====================================  ===================
figure                                 A0 database
=====================================  ===================
setup WNS                              +15.9 ps
hold WNS                               +3.1 ps
hold endpoints under 6 ps              197
nets over 100 ps                       1,723 (4,561 pins)
nets over 95 ps                        2,576
hold cell area                         950.1 um2, 3.97%
SLVT share                             16.35%
router violations                      13
=====================================  ===================

Runs
----

All runs started from the same copy of A0's database with 4 threads.

Run 1 resized each driver against the timer net by net at a 90 ps target
and repaired setup before routing. Of 3,544 nets over 90 ps, resizing
mended 2,911, and the router's repair then resized 687 cells and added
994 buffers. Hold repair added 169 buffers for 186 endpoints. Setup on
the estimated wires of the changed nets read -176.4 ps (at
``grp_wr_beat[562]``), and its repair resized 194 cells for nothing, since
that miss came from the estimates. The detailed route left 77 violations
after 12 minutes, shorts among them, and extraction refused the layout
(86 faults). The run failed.

Run 2 stepped all drivers up together in four passes, at 95 ps. It needed
more cells than run 1 (2,561 resized, then 1,005 resized and 1,267
buffers by the router's repair), about 3.1% of A0's cells before hold,
because the passes went through the thresholds before the sizes. It was
stopped before routing, and the net-by-net resizing came back.

Run 3 used 95 ps, left setup repair to extracted wires and kept the wires
of threshold swaps. Resizing mended 1,995 of 2,576 nets, the router's
repair resized 639 cells and added 842 buffers, and hold repair added 169.
Three calls of the detailed route left 39, 27 and 27 violations, 11 of
them shorts on M6 at the west edge of group 1's row buffer, where its
read-data pins sit. Extraction refused the layout (21 faults).

Run 4 took the nets named in the violations off between calls of the
router. The fourth call came back to A0's 13 violations (M4 spacing at the
abutted tag memories and one stack at 285.8, 91.4 um), and round 1 read:

=====================================  ===================
figure (run 4, round 1)                value
=====================================  ===================
setup WNS, TNS                         -103.8 ps, -4,248 ps
hold WNS                               +2.6 ps
nets over 100 ps                       475 (792 pins)
cells touched                          4,237 of 162,119, 2.61%
hold cell area                         963.3 um2, 4.01%
SLVT share                             16.69%
=====================================  ===================

Routing lost setup on the read path and the group write outputs
(``u_read_path.north_word[151]``), and 475 nets came out over 100 ps
where 7 had been left on estimates. Round 2 repaired setup to -2.2 ps
with 287 resized cells, resized 447 drivers, added 437 buffers and 74 hold
buffers, but its route did not close: 55, 53, 57 and 21 violations over
four calls, 6 of them shorts, and extraction refused the layout again.

Run 5 keeps round 1 as in run 4 and restricts round 2 to swaps between
masters with the same pins (setup repair by threshold swaps only, no
buffering of slew) besides the hold buffers, so that only the hold buffers
need new wires. Each routed round is written as a database of its own
before extraction. Round 2 took setup from -103.8 to -20.9 ps on its own
reading with 108 threshold swaps, mended 242 of 755 nets over 95 ps by
swaps, and added 74 hold buffers for 90 endpoints. One call of the router
came back to A0's 13 violations. This is the B0 database in
``build/eco``.

Result
------

Run 5, flow figures. The round columns time SS and FF together on the
ECO's extraction; the last two are ``eco/report.tcl`` on the finished
database, one corner a session, under B0's constraints.

==========================  ===========  ==========  ==========  ==========
figure                      A0 database  round 1     round 2     final
==========================  ===========  ==========  ==========  ==========
setup WNS (ps)              +15.9        -103.8      -31.1       -47.8 (SS)
setup TNS (ps)              0            -4,248      -578        -1,286 (SS)
hold WNS (ps)               +3.1         +2.6        +6.0        +6.1 (FF)
nets over 100 ps            1,723        475         388         388 (SS)
pins over 100 ps            4,561        792         658         658 (SS)
router violations           13           13          13          13
==========================  ===========  ==========  ==========  ==========

The project's own checks (``make eco-check``) on A0's and B0's DEF:

.. code-block:: text

   added 1085, removed 0, resized or Vt-swapped 2698, moved 729
   touched: 4512, 2.78% of A0's cells (limit 3%)
   macros changed: 0
   ECO TOUCHED PASS
   B0: hold buffers 12063, 969.6 um2 of 24053.6 um2 cell area, 4.03%
   ECO HOLD AREA PASS

The SLVT share is 16.80% (the ECO's own count, with the same rule as
``make check-clock``).

The worst setup path at SS runs from ``g_group[3].u_edge.write_beat[24]``
to ``grp_wr_beat[456]`` through a chain of eight buffers and inverters,
two of them slew buffers that round 1 added (``load_slew358357``, a
BUFx2 at 92 ps into 23 fF). The slew repair buffers without regard to
setup, and the group write outputs have 380 ps of output delay, so the
chains that it lengthens there are the ones that miss.

Both project scripts were run on their bad inputs and failed there
(``tests/cases/eco_touched_bad``, ``tests/cases/eco_hold_area_bad``):

.. code-block:: text

   ECO TOUCHED FAIL 4.55% touched, 0 macros changed
   ECO HOLD AREA FAIL B0 hold buffers take 14.62% of the cell area

Sign-off
--------

``signoff run signoff/llc_bank_b0.toml --only slack,electrical,frozen -j 2``
on the run 5 database, in its own folder, with ``build`` pointed at the
copy of A0 and B0's layouts:

.. code-block:: text

   FAIL  frozen       9 of 10 items passed, 384 s
           fail clock_tree: 2 changes: clkbuf_7_40__f_core_clk (was BUFx8_ASAP7_75t_SL on
           clkbuf_leaf_39_core_clk.Y at 235.278 204.12 R0, is ... at 235.17 204.12 R0),
           clkbuf_leaf_319_core_clk (was ... at 230.418 208.44 R0, is ... at 230.31 208.44 R0)

Ports, logic, pins, pin order, outline and the layers of the power mesh
(V7, M8, V8, M9) are unchanged. Two tree buffers moved by one site
(0.108 um): dont-touch kept their masters and nets but not their places,
which a repair gave up to a neighbour. ``eco/eco.tcl`` now also locks
every cell of the clock network until the database is written. That
change has not been run yet.

.. code-block:: text

   FAIL  electrical   6 of 13 items passed, 1907 s
           fail slew/func/SS: 571 pins over; worst rebuffer313466/A 0.3336 ns (at most 0.1)
           fail slew/func/TT: 219 pins over; fail slew/func/FF: 146 pins over
           fail slew/shift/SS: 572 pins over (TT 219, FF 146)
           fail port_buffers: 2 ports meet logic with no buffer or pad between: grp_wr_valid[2], grp_wr_valid[6]
   FAIL  slack        32 of 36 items passed, 1910 s
           fail output_setup/func/SS: -0.011373 ns, g_group[3].u_edge.write_beat[24]$_DFF_P_/QN to grp_wr_beat[456];
                4 of 1644 endpoints miss, by 0.02582 ns in all
           fail setup/func/SS: -0.012232 ns, u_read_path.line_lane[6][0]$_DFF_P_/QN to
                u_read_path.lane_data[1][98]$_DFF_P_/D; 11 of 62203 endpoints miss, by 0.05858 ns in all
           fail hold/func/FF: -1.9e-05 ns, u_tag_pipe.s1_line[5]$_DFF_P_/QN to u_tag_pipe.s2_line[5]$_DFF_P_/D;
                1 of 62201 endpoints miss (shift/FF the same)
   SIGNOFF FAIL llc_bank_b0 (not signed off)

Sign-off reads setup 35 ps better than the flow did at SS (-12.2 against
-47.8 ps), and hold at FF 6.1 ps worse (0.0 against +6.1 ps), so the 6 ps
margin was just enough but for one endpoint. The 571 slew pins at SS
agree with the flow's 658 over 100 ps. Among them are nets that met the
limit in A0 and came out of the reroute far slower: ``rebuffer313466/A``
read under 95 ps in A0 and 338.7 ps in B0, although its driver
``load_slew293046`` was sized up (BUFx5 to BUFx6f) and its 74 um net was
only routed again. The two unbuffered ports are on the pending list for
A0 (three there); ``grp_cmd_valid[6]`` got a buffer on the way.

What is not met
---------------

- Setup at SS: -12.2 ps on 11 register endpoints and -11.4 ps on 4 group
  write outputs at sign-off. Round 2 could only swap thresholds, and the
  slew buffers of round 1 stay on the group write outputs.
- Transition: 571 pins over 100 ps at SS (A0 had 4,561 in the flow's
  reading). Round 2 did not buffer, because a second full round did not
  route (run 4), and rerouted nets of resized drivers came out slower
  than before.
- Hold at FF misses by 0.019 ps on one endpoint.
- The clock tree moved (two buffers by one site). The lock that should
  prevent it is written but not run.
- ``make eco-equiv`` (B0's netlist against the RTL) was not run for want
  of time, so B0's equivalence is unchecked.
- A whole sign-off of B0 (routing, DRC, LVS, IR drop and the rest) was not
  run, only slack, electrical and frozen.

Next we would make the slew buffering setup-aware on the port paths,
check each rerouted net's slew before accepting a resize, and run round 2
with full repair but a router call budget that can close it.

Run 6: on the layout of run 13
------------------------------

The same stage, with the clock network locked, on the routed A0 of the
whole sign-off run (commit ``4f2a6b0``, run 13), in a copy of that build.
That A0 already repairs hold in both modes and reaches its transition
limits with far fewer long nets, so the ECO has much less to do:

======================================  ==================  ==================
figure (flow, B0 constraints)           A0, run 13          B0, run 6
======================================  ==================  ==================
setup at SS                             +30.1 ps (A0)       +6.6 ps
hold at SS, FF                          --                  +20.7, +6.1 ps
hold ends under 10 ps more at FF        --                  39
pins, nets over 100 ps at SS            1,579, 214 (A0)     24, 15
router violations                       0                   0
======================================  ==================  ==================

``make eco-check``: 407 of A0's 158,003 cells touched (43 added, 328
resized or swapped in Vt, 36 moved), 0.26% against 3%; hold buffers
1,257.9 um² of 23,690.2 um², 5.31% against 7% (A0 5.31%, most of it from
the hold repair of both modes). SLVT share 13.30%. ``make eco-equiv``
proved B0's netlist equal to the RTL and to the synthesized netlist
(116 s of proofs). The stage took 7 minutes.

Not met or not run: 24 pins still read over B0's 100 ps at SS in the
flow's reports, so the slew repair needs another round; the sign-off
command has not been run on this B0, so slack, transition, the frozen
check and the rest are not judged.

Run 7: transition left by run 6
-------------------------------

The 24 pins that run 6 left over 100 ps at SS are on 15 nets. None of them
is a clock net, a net of the ``scan_en`` tree or a port net, and none is
under dont-touch. Some loads are frozen (output buffers of the group write
beats and registers), but every driver is free. All but one net
lie in the north edge band between x = 112 and 230 um, where the group
write beats leave, and they are two- to six-pin nets of 58 to 150 um
whose slew is set by the wire rather than by the driver.

Comparing the wires of A0 and run 6 gave two causes:

- Nets that the ECO did not change got new wires. Round 1 rerouted the
  346 nets of its changed cells, but 852 other nets came back with wires
  of another length, because the router made room round the congestion
  at the north edge. Six of the 15 nets are of this kind, for example
  ``net178847`` (``load_slew178847`` into the port buffer
  ``output171855``), 52.7 um and 74.7 ps in A0, 98.9 um and 136.5 ps in
  B0.
- Nets that round 1 repaired on estimates came out of the route longer.
  ``net171837`` went from 75.8 to 126.8 um after its driver was resized
  (110.4 ps), and ``net230205`` between two new slew buffers was routed
  at 140.8 um (122.4 ps).

Round 2 could then only swap thresholds. That mended 24 of 46 nets over
95 ps, but a stronger driver does little for a net whose wire sets the
slew, and nothing buffered the rest.

Change
~~~~~~

``eco/eco.tcl`` now resizes and buffers for slew in every round, on the
nets that the last route left over 95 ps, and runs up to four rounds.
Setup repair after round 1 is still by threshold swaps only. Before each
route, the nets that keep their wires and read over 70 ps are held to
105% of their length plus 1 um, and released after the route. The hold
uses the router's own length limit, which ``tools/eco_repair.tcl`` names.
Without that hook the ECO runs without the hold.

Results
~~~~~~~

Flow figures under B0's constraints. Runs 6 and 7 start from the same copy
of A0's database. The TT row comes from ``eco/report.tcl`` run in a
separate session with the TT libraries, since ``make eco`` reports SS and
FF only.

===================================  ===============  ===============
figure                               run 6            run 7
===================================  ===============  ===============
cells touched                        407, 0.26%       465, 0.29%
hold-buffer share                    5.31%            5.31%
SLVT share                           13.30%           13.30%
setup at SS                          +6.6 ps          +15.0 ps
hold at SS, FF                       +20.7, +6.1 ps   +20.7, +6.1 ps
pins, nets over 100 ps at SS         24, 15           8, 7
pins over 100 ps at TT, FF           2, 0             0, 0
router violations                    0                0
===================================  ===============  ===============

``make eco-check`` passed (added 50, resized or swapped 363, moved 52,
no macro changed), and ``make eco-equiv`` proved B0's netlist equal to
the RTL and to the synthesized netlist (``EQUIV PASS``, 65 s of proofs).

Each round, on the ECO's own extraction (SS and FF together):

=====  =====================  ===========================
round  nets over 95 ps start  pins, nets over 100 ps after
=====  =====================  ===========================
1      327                    22, 16
2      42                     21, 8
3      21                     10, 3
4      12                     8, 7
=====  =====================  ===========================

The limit is not met. What is left at SS:

.. code-block:: text

   output171648/A                        100.00  132.90  -32.90 (VIOLATED)
   _146587_/C1                           100.00  123.03  -23.03 (VIOLATED)
   load_slew178692/Y                     100.00  121.42  -21.42 (VIOLATED)
   load_slew178872/A                     100.00  105.44   -5.44 (VIOLATED)
   g_group[2].u_edge.write_beat[113]$_DFF_P_/D  100.00  104.77   -4.77 (VIOLATED)

``output171648/A`` read 77 ps and ``load_slew178692/Y`` 75 ps before
round 4 moved their wires. ``_146587_/C1`` was repaired in round 4 to
81 ps on estimates and was routed at 123 ps. Every route at the north
edge pushes a few nets that met the limit over it, so the rounds do not
converge to zero.

Two trials did not go in. Both start from the same database and are
identical to run 7 up to the first route:

- Slew repair in every round without the length hold: 37, 24, 17 pins
  after rounds 1 to 3, and the fourth route needed many iterations. It
  was stopped there.
- The same with six rounds, the last one by swaps only so that it moves
  no wire: 37, 24, 17, 47, 50 and 32 pins after the six rounds. It was
  stopped before the finishing stage.

The hold is not proved to work. Held nets still grew (``net193953`` went
from 61.5 to 85.4 um in round 2 against a limit of 65.6 um), and about as
many nets grew by over 5% with it as without (73 against 59 in round 1).
The only like-for-like comparison is round 1, with 22 pins against 37.

Not run: the sign-off command (not at all on this B0, so slack, transition
at its extraction, the frozen check and the rest are not judged). The TT
figure is from a session outside ``make``.

Next we would keep the router out of the north edge band instead of
repairing after it, for example by buffering the long port nets there in
one round with every other net's wire fixed, or by giving the congested
gcells more room before the ECO.

Sign-off of run 6
-----------------

``signoff run signoff/llc_bank_b0.toml --only slack,electrical,frozen -j 2``
on run 6's database, in its own folder, beside the A0 whole run (26
minutes)::

   PASS  frozen       10 of 10 items passed, 353 s
   FAIL  electrical   7 of 13 items passed, 1567 s
           fail slew/func/SS: 24 pins over; worst load_slew230611/A 0.1394 ns (at most 0.1),
                output171855/A 0.1294 ns (at most 0.1)
           fail slew/func/TT: 1 pins over; worst load_slew230611/A 0.1127 ns (at most 0.1)
           fail slew/func/FF: 1 pins over; worst load_slew230611/A 0.1008 ns (at most 0.1)
           (shift mode the same)
   PASS  slack        36 of 36 items passed, 1571 s
   figures: period_ns=0.847 setup_slack_ns=0.033676 hold_slack_ns=0.002276

The frozen check passes with the clock network locked: no macro, pin,
tree cell or mesh shape moved. Slack passes in both modes at every corner
with B0's 10 ps of hold uncertainty (+33.7 ps setup, +2.3 ps hold). The
24 pins over 100 ps at SS are the flow's 24. Run 7's database, with 8
pins left in the flow's reading, has not been through sign-off.

Runs 8 to 13: what moves the nets
---------------------------------

All six start from the same copy of run 13's A0 database and are identical
to run 7 up to the first route. Each was stopped once its trend was clear;
none went through the finishing stage. Pins over 100 ps at SS after each
round, on the ECO's own extraction:

===  ===============================================  ==================  ============
run  change against run 7                             pins after rounds   touched
===  ===============================================  ==================  ============
7    (as committed before)                            22, 21, 10, 8       0.29%
8    length hold from 40% of the limit (70,000 nets)  25, 37              0.28%
10   8, and no layer adjustment in the ECO's routes   26, 17, (shorts)    0.28%
11   slew target 85 ps (15% margin), hold from 70%    29, 13, 12, 11, 15  1.55%
12   the router's edit follower for each route         16, 13, 11, 4       0.30%
13   12 with the 85 ps target                          35, 7               1.54%
===  ===============================================  ==================  ============

- Run 8 first spent 15 minutes in its first round. Held one call a net,
  the router's length limit took time that grew with the square of the
  nets held: 1,000 nets in 56 ms, 20,000 in 56 s, and 20,000 in one call
  in 28 ms. The stage now reads the slew reports through the database and
  holds the nets in one call for each whole micron of length. Holding
  70,000 nets instead of 16,000 did not help. Run 9 held every net that
  kept its wires and was stopped in its first round for the same slowness.
- Run 10 took the flow's layer adjustments out of the ECO's routes, since
  the incremental route of run 7 read 249 gcell edges over the adjusted
  capacity, all with free tracks, and rerouted 397 unchanged nets round
  them. It still read overflow on 32 to 57 edges, and its third detailed
  route stalled with over a hundred shorts on M6. Stopped.
- Run 11 repaired every net over 85 ps. It touched five times the cells,
  and each route then moved more nets: the rounds went down to 11 pins and
  up again to 15.
- Run 12 opens each round's routing with the router's edit follower, which
  routes the changed nets with congestion allowed before the session
  closes. It still reroutes some nets round the congestion (60 nets in
  round 2), but fewer unchanged nets grew, and the rounds went down to 4
  pins.

In run 12's violators (round 4 of run 11 gave the same picture) every net
had grown in its last route by 30 to 60% (``net178795`` 63.9 to 100.8 um,
``net208859`` 84.9 to 117.2 um), all in the north edge band between
x = 112 and 230 um, driven by a BUFx3 or INVx3 into a port buffer or a
group write register. Each round mends the nets over the target and its
route throws a few neighbours over the limit.

Closing repair
~~~~~~~~~~~~~~

The router's routed repair is made for that last step: each of its rounds
repairs on its own extraction, routes the changes, places new repeaters
where their wires went, and takes back a round that loses. A trial on run
12's round 2 database (8 nets over 100 ps), with the ECO's sizing-only
options, the 6 ps hold margin, the 5% slew margin, no rerouting on other
layers, the test ports free and the tester load on the outputs, in two
rounds. The repair kept both rounds, at setup +15.7 ps and hold +6.1 ps
on its own reading, with 8 and then 5 pins at or over the limits; the
stage's own report then read:

.. code-block:: text

   nets over 100 ps before: 8, after: 2
   router violations: 0
   cells touched in the closing repair: 130 (36 added, 31 resized, 63 moved)

``eco/eco.tcl`` now ends with this repair, up to six rounds and the extra
rounds that the router adds for nets near the limit, whenever the rounds leave a net over
100 ps, and keeps the edit follower of run 12 for the rounds' routes. Both
are named in ``tools/eco_repair.tcl``; without them the stage routes as in
run 7 and ends with what the rounds leave.

Run 14: the committed stage
---------------------------

``make eco`` at commit ``2348c59`` on a copy of run 13's A0 (7 threads),
and again inside the release build of the same commit (8 threads,
``runs/14-release.rst``). Both gave the same rounds and the same closing
repair. Pins over 100 ps at SS after each round, on the ECO's
extraction:

=====  ============  ===============  =========================
round  pins after    setup at SS      touched since A0
=====  ============  ===============  =========================
1      16            +15.8 ps         394
2      13            +15.8 ps         427
3      11            +15.8 ps         448
4      4             +15.8 ps         477
5      29            +15.8 ps         493
6      14            +15.8 ps         522
close  0             +3.6 ps          844
=====  ============  ===============  =========================

The closing repair took the 6 nets left after round 6 to none in four of
its rounds (17, 4, 3 and 0 pins at or over the limits on its own
extraction) and touched 384 cells (93 added, 56 resized, 235 moved by its
placement), with no router violation. It cost 12 ps of setup at SS in the
flow's reading.

Rounds 5 and 6 undid the progress of round 4 (4 pins, then 29 and 14).
Ending the rounds after round 4 and closing from there was not tried.

Finished B0 under B0's constraints, one corner a session
(``eco/report.tcl``):

==================================  ===============  ===============
figure (flow)                       SS               FF
==================================  ===============  ===============
setup WNS                           +3.6 ps          +224.5 ps
hold WNS (10 ps uncertainty)        +20.7 ps         +6.1 ps
pins over 100 ps                    0                0
router violations                   0
==================================  ===============  ===============

``make eco-check``:

.. code-block:: text

   added 160, removed 0, resized or Vt-swapped 427, moved 257
   touched: 844, 0.53% of A0's cells (limit 3%)
   macros changed: 0
   ECO TOUCHED PASS
   A0: hold buffers 15795, 1257.8 um2 of 23685.6 um2 cell area, 5.31%
   B0: hold buffers 15798, 1258.0 um2 of 23701.8 um2 cell area, 5.31%
   B0 hold-buffer share 5.31% (limit under 7%)
   ECO HOLD AREA PASS

The SLVT share is 13.30%. The sign-off of this database is in
``runs/14-release.rst``.

Run 15: a 10% slew margin
-------------------------

The release's B0 (run 14's database) failed sign-off's transition check on
one pin, ``rebuffer198677/A``, at 100.9 ps at SS in both modes, where the
flow had read 94.4 ps in every round (``runs/14-release.rst``). Sign-off
and the flow disagree by up to 7% on a pin (run 6: ``load_slew230611/A``
136.5 ps in the flow, 139.4 in sign-off; ``output171855/A`` 136.6 and
129.4), so run 15 kept 10% of the limit in hand (a 90 ps target in the
rounds and a 10% margin in the closing repair), on the same copy of run
13's A0 at 4 threads. Pins over 100 ps and setup at SS from each round's
timing report:

=====  ============  ===============
round  pins after    setup at SS
=====  ============  ===============
1      22            -17.3 ps
2      2             -32.3 ps
3      2             +14.5 ps
4      18            +12.1 ps
5      16            +14.5 ps
6      13            -49.3 ps
close  12 (8 nets)   +5.6 ps
=====  ============  ===============

Its first round repaired 3,111 pins over 90 ps, against 1,969 over 95,
and the later rounds threw more nets over the limit than run 14's. The
closing repair mended nothing in two rounds (15, then 14 pins at or over
its own limits) and touched 637 cells; the stage touched 0.95% of A0's
cells in all. It ended with 8 nets over 100 ps in the flow's reading,
against none in run 14, so it was not kept, and the stage stays at 5%.

Run 16: the wider margin in the closing repair alone
----------------------------------------------------

Run 16 keeps run 14's rounds (5%, the same six rounds to the byte) and
gives only the closing repair a 10% margin: it starts when a net reads over
90 ps and repairs to 90 ps. The change, on top of commit ``9a638cd``, is
not committed:

.. code-block:: text

   eco/eco.tcl:           set eco_close_margin 10
                          the closing repair starts on nets over 100 * (1 - eco_close_margin / 100) ps
   tools/eco_repair.tcl:  the closing repair's slew margin takes eco_close_margin in place of eco_slew_margin

On a copy of run 13's A0 at 6 threads, the closing repair took 431 nets
over 90 ps to none over 90 in five of its rounds (9, 4, 3 and 0 pins at
or over its limits in the rounds it kept), touched 1,405 cells and left no
router violation. The flow then read setup +7.7 ps at SS, hold +6.1 ps at
FF and no pin over 100 ps at SS or FF; ``make eco-check`` gave 1,791 cells
touched (1.13%, ``ECO TOUCHED PASS``) and hold buffers at 5.30% of the cell
area (``ECO HOLD AREA PASS``).

``signoff run signoff/llc_bank_b0.toml -D build=<run 16> --only
electrical,slack,frozen -j 2``, in its own folder, beside the release runs::

   PASS  frozen       10 of 10 items passed, 398 s
   PASS  electrical   13 of 13 items passed, 1764 s
   PASS  slack        36 of 36 items passed, 1768 s
   figures: period_ns=0.847 setup_slack_ns=0.022305 hold_slack_ns=0.002276
   SIGNOFF PARTIAL llc_bank_b0 (not signed off): 3 passed

``rebuffer198677/A``, the release's one pin over the limit, was read at
94.4 ps by the flow, inside the 90 to 100 ps band that this repair takes.
Run 16 had no whole sign-off run, no equivalence proof and no hand-off
views; it is the candidate for B0's next whole run.

Run 16 committed (commit ``009d9c5``)
-------------------------------------

The change of run 16 was committed in ``7a856b2`` (the repair hook) and
``009d9c5`` (``eco/eco.tcl``), with one addition: the closing repair's
report now counts the nets over its 90 ps target after the last routing,
in ``eco_close_close_end.rpt``. ``make eco`` of ``009d9c5`` at 8 threads
ran three times on A0 databases rebuilt from an empty build, in a clean
clone for the release, in a clean clone for CI, and once before on a
machine that was replaced before its sign-off ended. All three wrote the
same B0 (``cmp`` of the final DEF of the first two; the cell counts and
the report lines of all three):

.. code-block:: text

   nets over 90.0 ps before: 431, after: 19; over 100 ps after: 0
   router violations: 0
   cells touched in the closing repair: 1405

The 19 nets read between 90.0 and 92.0 ps after the closing repair's last
routing; the repair's own count reached 3 at its target in its last pass.
The rounds before it touched 522 cells (0.33% of A0's 158,003); the whole
ECO touched 1,791 (1.13%): 478 added, 663 resized or Vt-swapped, 650
moved. The flow then read setup +7.7 ps at SS and hold +6.1 ps at FF
(+20.7 at SS), no pin over 100 ps at SS or FF, hold cells 1,258.2 um² of
23,724.8 um² (5.30%). Its whole sign-off run is in ``15-release.rst``.
