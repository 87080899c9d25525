First whole sign-off run
========================

The whole sign-off command ran on run 07's layout (the flow of ``c5a35d6``,
``signoff run signoff/llc_bank.toml -j 3 --record``), in both modes at SS,
TT and FF, with other runs beside it. It had not finished when this record
was written: after four hours its audit of the functional
constraints at SS was still tracing the ports one by one, so the checks
that follow it have no verdict yet, and ``runs/signoff.csv`` is not yet
written. A second run of the checks after the audit
(``--only routing,macros,power,ir,clocks,levels,goals``) was started
beside it and had not finished either.

.. image:: 07-routing.png

Verdicts
--------

===========  =======  =====================================================
check        verdict  note
===========  =======  =====================================================
lock         PASS
size         PASS
design       PASS
structure    FAIL     six unread address bits; passes after the fix below
antenna      N/A      the kit has no antenna rules
bench        PASS     16 items
placement    PASS
coverage     PASS
equiv        PASS     scan held off
crossings    FAIL     two configuration entries; passes after the fix below
rtl          PASS     809 of 91,613 compare points rest on random cycles
lvs          PASS     memories are black boxes, metal traced to LEF pins
grid         PASS
gatesim      PASS     24 items
electrical   FAIL     slew at every corner and mode, port buffers
parasitics   PASS
slack        FAIL     setup and output setup at SS; hold met everywhere
corners      PASS
mutants      PASS     three survivors, one since caught by the bench
drc          FAIL     M6.W.2 and V7.M7.EN.1, in 247 of 1,232 windows
===========  =======  =====================================================

Not finished when this was written: sdc, constrained, exceptions, clocks,
routing, macros, power, ir, levels, goals, faults and record.

Misses
------

Setup at SS misses by 89.0 ps (266 of 62,203 endpoints, 6.42 ns in all),
on the read path's lane select into ``u_read_path.lane_data`` as in run
07. The flow's own extraction read -114.8 ps on the same layout. Three
group command outputs (``grp_cmd_line``) miss their 380 ps budget by up
to 12.0 ps. Hold passes in both modes at every corner.

Slew fails at 1,732 pins at SS, 471 at TT and 289 at FF, the same in both
modes. The worst is ``scan_in[3]``, which crosses the die unbuffered to the
first flop of its chain (1.33 ns), and an inverter of the test mode that
drives 24 gates over 300 um (1.29 ns). Of the 1,732 pins, 598 are
scan-enable pins. The functional case analysis holds the scan enable, the
test mode and the scan inputs constant, so neither the port buffers nor
the design-rule repair reached the nets behind them; nine scan inputs also
fail the port-buffer rule for the same reason.

DRC fails two rules that stock blocks do not break, in the 247 windows the
deck ran on: 247 markers of M6 wider than 640 nm across and 59 of V7
enclosure by M7. The markers' coordinates fall on the crossings of the M5 and
M8 straps, on the power grid's via stacks from the M5 straps to the 1.6 um
M8 straps, whose M6 and M7 pads take the straps' width. The
grid needs stacks of fewer rows, or M6 and M7 straps of their own, which
moves the placement and so waits for the same run as the fixes below.

Two entries of the configuration were wrong and are mended: the six line
offset bits of ``rs_req_addr``, which the bank never reads, are listed as
unread, and the chain ends' functional crossing into ``scan_out`` is listed
with its reason, while the shift-mode reset entry, which matched nothing,
is gone. Run again on the same layout with ``--only structure,crossings``,
both checks pass.

Fixes tried after the run
-------------------------

Each change below was run through the flow in a scratch build from the
same netlist. Under the forecast, placed slack is the forecast of routed
slack, not a placement estimate.

=============================================  ===========  ================  ===========
change                                         placed WNS   router DRC        routed WNS
=============================================  ===========  ================  ===========
none (run 07)                                  +13.07 ps    13                -114.8 ps
forecast of routed timing from placement       -105.49 ps   13                -90.5 ps
0.54 um between back-to-back memories          -93.68 ps    1,252 at 14 min   not reached
the gap and the forecast                       -51.61 ps    1,715 at 30 min   not reached
the gap and the test nets repaired             -52.57 ps    831               -180.0 ps
=============================================  ===========  ================  ===========

The forecast (the layout tool's ``set_signoff_aim -plain``) gained 24 ps
of routed setup and routed as fast as run 07. It was dropped when the run
that paired it with the memory gap did not converge, before the gap alone
was seen to do the same, so it is the first change for the next run. The
gap and the test-net repair each moved the placement enough that the route
got worse: the same scripts gave +13.07 and -93.68 ps at placement for a
0.54 um shift of ten memories. Both wait for a placement that holds
steadier, and they go back into the flow together with a whole sign-off
run of their own.

Not run: the B0 ECO.

Second whole run
----------------

The whole run was started again on the same layout, alone but for layout
runs beside it (``-j 4``, commit ``da8dd7a``). In 98 minutes it gave these
verdicts, every failing item being on the pending list:

- PASS: lock, size, structure, design, bench, coverage, equiv, rtl,
  placement, gatesim, lvs, crossings, grid, mutants, power, parasitics and
  corners (structure and crossings with the mended configuration).
- N/A: antenna, rebuilt, frozen.
- OPEN: drc, electrical and slack, with the figures of the first run.

It then started the constraint audit, one mode at a time. The audit reads
each of the 3,162 ports twice on the routed layout with its parasitics, on
one core. The shift mode's audit ran from 17:25 to 19:34 (2 hours 9 minutes,
34 to 46 ports a minute), and the functional mode's started then and had
passed 572 ports half an hour later, with other runs beside it. The clocks,
routing, macros, IR drop, levels, goals, faults and record checks had no
verdict while it ran, with job slots free. A whole run therefore takes about
seven hours, longer than a session can run before its results are committed,
and ``runs/signoff.csv`` is still not written. An ``--only`` run that
includes the clocks check starts the same audit.
