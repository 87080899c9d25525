Clock tree and global route at eight groups
===========================================

The back-end stages run on run 05's placement (``22683df``) with the
committed scripts (``flow/cts.tcl``, ``flow/route.tcl``), 8 threads, by
hand outside make. The route stage stopped, as it is written to, before
detailed routing.

.. image:: 06-clock-tree.png

Clock tree
----------

==========================================  ==================
figure                                      after the tree
==========================================  ==================
clock buffers                               1,680
sinks                                       28,093
core_clk flop latency (min, mean, max)      341.4, 357.3, 380.6 ps
flop latency spread                         39.2 ps
SRAM clock pins against the flop mean       -12.2 to +16.2 ps
setup WNS / TNS at SS, after repair         -16.2 ps / -40.2 ps
hold WNS at SS                              +12.0 ps
hold endpoints under 10 ps                  0 of 91,611
pins over 100 ps transition                 206
==========================================  ==================

The SRAM clock pins hang on the register tree, but they land on both sides
of the flop mean rather than ahead of it, so the plan's early SRAM clock
is not there yet. The tree builder warns that, with derates, the timer
sees the core_clk registers 77.9 ps apart.

Global route
------------

::

  Layer    Resource   Demand    Usage   Max H / Max V / Total Congestion
  M4       1635041    887350   54.27%       4 /  0 /  6099
  M6       1963844   1219194   62.08%       4 /  0 / 42559
  Total   12026106    5017897   41.73%      12 / 10 / 59772

Overflow fell from 395,076 tracks at 16 groups (run 02) to 59,772, most of
it horizontal on M6 along the tiers and the bottom and top edges. On
global-route estimates setup is -523.3 ps (TNS -280,476 ps), hold -40.8 ps
with 2,765 endpoints under 10 ps, and 19,682 pins are over 100 ps. Timing
on routed estimates is again far worse than on placement estimates.

Next
----

Relieve M6 along the tiers (the write lanes and beat trees run there),
then repeat the global route before any detailed route.
