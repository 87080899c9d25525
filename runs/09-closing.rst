Test nets, grid stacks and wire estimates
=========================================

Run 08's sign-off of the run 07 layout left four kinds of misses: slew on
the nets behind the test ports, two DRC rules on the power grid's via
stacks, setup by 89 ps, and skew and clock transition from the project's
own check. This run took the flow through five full builds on the same
netlist (107,958 synthesized cells), each from synthesis to GDS with the
thread count fixed at 8. Build d is the flow of commit ``f3beb9f``, which
CI reproduces exactly (placed setup -14.65 ps in both). Build e, the flow
of commit ``0ff6408``, takes build d's tree and route and changes only the
routed repair's last round.

.. image:: 09-closing.png

Test nets
---------

The functional constraints hold ``scan_en``, ``scan_mode`` and ``scan_in``
at 0 by case analysis. In that state the timer gives a constant net no
slew, so neither the port buffering nor the design-rule repair ever saw
those nets, while sign-off reads their slew in both modes. On run 07's
layout ``scan_in[3]`` drove the head of its chain 440 um away (1.33 ns),
and the inverted test mode drove 25 gates over 300 um (1.29 ns).

Port buffering and design-rule repair now run with the test ports free
and untimed (``with_test_ports_free`` in ``flow/config.tcl``), and the
constraints are read again after. Three places needed it:

- placement, for the port buffers and the first repair;
- the tree, once before and once after setup and hold repair, since setup
  repair sees the nets as constant and takes buffers off them again
  (scan enable at 237.7 ps after it, 89.5 ps with the second pass);
- routing, as a last round of the routed repair. On the routed layout the
  same reading found 814 scan-enable pins over 150 ps at SS, up to 339 ps,
  and the round took 1,167 pins at or over the repair's limits down to 38.

The flow's reports read transitions the same way, so that they count what
sign-off counts.

Routed slew margin
------------------

The routed repair kept 40% of the slew limit in hand, the B0 figure. On
one build its third round took the pins over 90 ps from 1,096 to 381 and
cost 38 ps of setup (-135.9 to -173.9 ps), so the routed repair now keeps
10%, for extraction alone. The 40% margin stays at placement and the tree,
where it costs no setup.

Grid stacks
-----------

The stacks from the M5 straps to the 1.6 um M8 straps filled the crossing
with 20 rows of cuts, which left M6 pads 1.5 um tall (M6.W.2 allows
640 nm) and V7 end cuts with no M7 around them (V7.M7.EN.1). With
``-max_rows 6`` the pads are 0.44 um and the M7 around the end cuts is
11 nm, read from the database after the grid step.

Wire estimates
--------------

With the test nets mended, setup still missed by 130 to 170 ps on
extracted wires, and the paths showed the capture clock 50 to 80 ps ahead
of the launch. Arrivals of all 27,931 flops were read twice on the same
routed database, once on estimates and once on the SPEF:

==============  ================  ===========
reading         late arrival      spread
==============  ================  ===========
estimates       420.5 to 462.8    42.2 ps
extracted       391.9 to 455.6    63.7 ps
==============  ================  ===========

Grouped by clock gate, the routed arrivals were 0 to 36 ps earlier than
estimated: the branches of a few flops (row-tag slots, 11 flops each)
gained 25 to 33 ps, those of 700 flops 7 to 9 ps. Their leaf wires run on
M2 and M3 and their trunks on M6 and M7, while the tree was balanced with
one M5 value for every clock wire. The layout tool can estimate wires from
the kit's extraction rules, layer by layer, and a hook
(``tools/estimates.tcl``) now has it do so from placement on.

Builds
------

All figures are the flow's own at SS, under the tool's forecast of
sign-off timing (``tools/signoff_aim.tcl``), which read -168.6 ps on the
first build where sign-off read -164.0 ps.

=====  ==============================================  =========  ========  ==========  =====
build  change                                          placed     tree      routed      DRC
=====  ==============================================  =========  ========  ==========  =====
a      test ports free at placement and tree, stacks   -52.30     -33.9     -168.6      13
b      a, and the routed test-net round                -86.40     -56.5     -173.9      13
c      b, and 10% routed slew margin                   -86.40     -56.5     -129.7      13
d      c, and estimates from the extraction rules      -14.65     +5.3      +15.0       13
e      d, and the tester load in the last round        -14.65     +5.3      +17.3       13
=====  ==============================================  =========  ========  ==========  =====

Build d routed with 24 overflowing gcell edges left by global routing, the
detailed route and repair took about 10 minutes, and hold came out at
+7.1 ps with 3.97% of the cell area in hold buffers (950.1 um2).

=====================================  ===================================
figure (build d, flow)                 value
=====================================  ===================================
setup, TNS                             +15.0 ps, 0
hold at SS                             +7.1 ps
hold endpoints under 10 ps             2 of 91,611
pins, nets over 100 ps                 4,598, 1,746
hold cell area                         950.1 um2, 3.97%
flop spread (``make check-clock``)     47.8 ps, 340.1 to 387.9 ps
clock transition                       120.0 ps at an SRAM clock buffer
SLVT share                             16.35%
router DRC violations                  13
=====================================  ===================================

Tried and not kept
------------------

- A 40 nm gap between back-to-back memories, for the 13 router violations
  where their obstructions meet: it moved the pLRU pair with the spine,
  and the detailed route left 448 violations at the pLRU pins (352 after
  repair).
- The tool's repair of a routed clock tree (``repair_clock_tree``), with
  and without timing: its round on core_clk was taken back both times
  (skew 97.1 to 97.7 ps and 110.1 to 108.2 ps by its own measure, with
  hold lost each time).
- At most two SRAM clock buffers on one tree net: five of them hang on one
  140 um leaf net in build d, which is the 120 ps clock transition. Capped,
  that net read 87.3 ps at the tree, still over 80 ps, and routed setup
  fell to +0.6 ps, so build d stands.

Sign-off
--------

``signoff run --only slack,electrical,clocks -j 2`` on build d, in its own
folder. Worst slack by mode and corner:

=======  ======  ==========  =============  =======  ============
mode     corner  setup (ps)  output setup   hold     output hold
=======  ======  ==========  =============  =======  ============
func     SS      +19.9       +41.3          +11.4    +103.7
func     TT      +134.0      +150.4         +10.1    +66.3
func     FF      +160.2      +203.3         +2.0     +45.3
shift    SS      +286.3      +4,322.9       +11.4    +115.6
shift    TT      +428.0      +4,510.1       +10.1    +74.5
shift    FF      +502.7      +4,618.4       +2.0     +51.2
=======  ======  ==========  =============  =======  ============

The slack check passed every item; it failed only on the two pending rows
for setup and output setup, under which nothing fails any more. The
electrical check found no slew or capacitance miss in the functional mode
at any corner, and two misses::

  fail slew/shift/SS: 30 pins over; worst grp_wr_beat[298] 0.1716 ns (at most 0.15)
  fail port_buffers: 3 ports meet logic with no buffer or pad between:
       grp_cmd_valid[6], grp_wr_valid[2], grp_wr_valid[6]

The shift mode puts 10 fF on every output where the functional mode puts
5 fF on the group ports, and the repairs only saw the functional load. The
three outputs are among the 318 ports that the tool's port buffering leaves
alone under its forecast, where the constraints give a port its delay and
load. The clocks check started the constraint audit and was stopped once
the audit had begun, since the audit alone takes about three hours for each
mode.

``signoff run --only drc -j 3`` on build d ran the deck on 247 of the
1,232 windows, as in run 08. Both grid rules are gone (the check failed only on
the two pending rows, under which nothing fails any more), and no other
rule beyond a stock block's classes has a marker.

Build e
-------

Build e adds the shift mode's tester load to the routed repair's last
round. Its placement, tree and route are those of build d, and the flow
read +17.3 ps of setup and +7.1 ps of hold at the end. The same
``--only slack,electrical -j 4`` run on it:

=======  ======  ==========  =============  =======  ============
mode     corner  setup (ps)  output setup   hold     output hold
=======  ======  ==========  =============  =======  ============
func     SS      +19.9       +41.6          +11.4    +99.1
func     TT      +134.0      +150.0         +10.1    +64.1
func     FF      +160.2      +203.9         +2.0     +45.2
shift    SS      +285.9      +4,324.1       +11.4    +115.1
shift    TT      +428.4      +4,510.4       +10.1    +74.1
shift    FF      +502.1      +4,619.6       +2.0     +51.8
=======  ======  ==========  =============  =======  ============

The slack check passed all 36 items. The electrical check found no slew or
capacitance miss in either mode at any corner, so the pending row for slew
is gone. The three unbuffered outputs remain::

  fail port_buffers: 3 ports meet logic with no buffer or pad between:
       grp_cmd_valid[6], grp_wr_valid[2], grp_wr_valid[6]

Buffering every port at placement (the tool's ``set_opt_config
-keep_port_buffers 1`` before ``buffer_ports``, with the tester load in
every repair) was tried as build f: it added 318 port buffers, moved the
placement (placed -57.93 ps, tree -39.0 ps) and routed at -12.9 ps with the
test-net round taken back, so it was not kept.

``signoff run --only slack,electrical,drc -j 4 --record`` on build e gave
the same slack and electrical verdicts, passed the DRC deck on 247 of the
1,232 windows, and wrote its three figures to ``runs/signoff.csv`` (period
0.847 ns, setup slack 0.019863 ns, hold slack 0.002046 ns), which the
command generates and the project commits as written.

Not run on build e: the whole sign-off command, and with it the clocks,
routing, macros, IR drop, levels, goals and faults checks, which wait for
the constraint audit (run 08).
