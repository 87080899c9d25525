First placement
===============

The first synthesis and placement of the whole RTL, before the core's first
commit (the RTL differs from ``b911502`` only in the core units then being
written). Floorplan, power grid, scan swap and stitching and placement ran as
``make place`` on 8 threads.

.. image:: 01-first-placement.png

Figures
-------

====================================  =================  ==================
figure                                measured           plan
====================================  =================  ==================
synthesized cells                     111,912            about 82,000
flops                                 30,108             about 26,000
core outline                          560.2 x 215.5 um   544 x 209 um
starting utilization                  61.9%              62%
placed cells (no taps)                155,805            about 95,000
buffers from design-rule repair       38,343
port buffers                          5,578
utilization after placement           67.0%
setup WNS at SS (func)                -880.55 ps         -42 ps or better
setup TNS at SS (func)                -3,846,836 ps
hold WNS, ideal clocks                +11.7 ps
SLVT share of placed cells            10.5%              at most 28%
====================================  =================  ==================

Synthesis reported the clock met with 3 ps to spare on its own wire model.
Placement tells a different story, because most of the block's wires are
long buses between the tiers and the spine.

What the run showed
-------------------

- The worst path is the issue loop: the scheduler's ready bits and the
  queue's order bits through the pick to a group edge's command port
  register (``g_group[8].u_edge.command_line``). This is the loop that the
  requirements name as the main risk. It needs RTL work, since buffering
  alone cannot carry it across the block.
- 15,868 slew and 1,674 capacitance violations took 38,343 buffers. The
  placement wire model uses one resistance for every layer, close to M2 and
  M3, while the long buses will run on M5 to M7, so the count is
  pessimistic. It still points at the bus structure: read beats, write
  lanes and row-buffer returns each cross hundreds of microns.
- Timing-driven placement that kept its own buffers gave 203,504 placed
  cells and a worse WNS (-1,176 ps), so the flow drops them again.
- The cell count is at the limit of what sign-off fits on one machine
  (about 110,000 synthesized cells), and the placed count is far over the
  plan.

Failing endpoints by unit (worst slack)
---------------------------------------

==================  =========  ===========
unit                endpoints  worst (ps)
==================  =========  ===========
group slices        7,429      -880
tag pipeline        5,833      -820
read path           196        -816
refresh             230        -813
write lanes         622        -766
request queue       477        -692
return buffer       1,698      -547
issue scheduler     49         -532
write buffer        384        -419
==================  =========  ===========

Checks
------

``make check`` passed on this placement (32 chains, 31 of 966 core flops
and one of 162 ring flops, no cell or pin in the keep-out, pins on their
edges in group order). ``make early`` gave SIGNOFF PARTIAL with lock,
placement, exceptions, constrained and sdc passing.

Not run: clock tree, routing, sign-off timing with parasitics.

Next
----

Throughput and the issue loop in the RTL; a layer-aware wire model and
timing repair at placement; the cell count.
