Outline at 62% starting utilization
===================================

The locked limits now hold the die to 100,500 um², the outline that 62%
starting utilization gives for the 17,002 um² of synthesized cells and the
44,212 um² of macros at RTL freeze. The earlier floorplan stacked a north
tier, the tag row and a south tier over the whole width with two 18 um
channels, which set a 214 um height floor and a die of 120,861 um² at
51.4% utilization. Every arrangement below has the same outline: core
506.844 x 194.940 um, die 509.004 x 197.100 um (100,325 um²), 62.0%
starting utilization, on the synthesized netlist of RTL freeze (107,958
cells).

Arrangements
------------

Each was placed with the flow of the time and then globally routed from
the placement with the router's settings. Timing is the flow's own at SS
under the forecast of sign-off timing, on placement estimates.

===  ==============================================  =========  ==========  ==================  ========
     arrangement                                     WNS (ps)   TNS (ps)    overflow (places)   outcome
===  ==============================================  =========  ==========  ==================  ========
A    pinwheel: north tier and tag block 1 along the  -57.20     -7,816.6    192 (183)           dropped
     north edge, tag block 0 and the south tier
     along the south edge, spine in the middle
B    three bands as before, channels cut to 8.5 um   -133.51    -26,066.5   14,405 (10,139)     dropped
C    tiers west, the two tag blocks stacked east     +14.80     0           2 (2)               kept
===  ==============================================  =========  ==========  ==================  ========

B was placed with every port buffered (see below), A and C without; the
gap between them is far larger than that change moved C (+14.80 to
+9.75 ps).

- A keeps the tiers and tag blocks in separate columns, but a lookup reads
  one sub-bank across all five columns, and the columns now sit in two
  blocks 110 um apart vertically and 293 um apart horizontally. The worst
  paths ran from the tag queue's slots to the ECC syndrome registers, with
  eight inverters of wire in the middle (-57.2 ps). Its tree also stopped:
  no buffer of the ungated core_clk tree stood within 150 um of the
  north-east tag macro.
- B is the old stack with narrow channels. Every bus into the band between
  the tiers still crosses a tag block, and the channels cannot carry them.
- C stacks the two tag blocks in the east part of the core with a 26.9 um
  channel between them, which takes the tag datapath, and leaves the tiers
  and the 101.4 um band between them to the west. No bus crosses a macro
  band, and the lookup's columns are within 250 um of the request queue.

Pictures of the placements, with the placement density over the macros
(A, B, C):

.. image:: 11-outline-a.png
.. image:: 11-outline-b.png
.. image:: 11-outline-c.png

Routed builds of C
------------------

Each build runs from synthesis to GDS at 8 threads. Builds fpC and fpE
took a netlist from an unfinished RTL change that was in the working tree
at the time (108,911 cells in place of 107,958). The outline was then still
computed from the netlist, so their core grew to 507.546 x 195.210 um and
every macro moved; they are kept here for what they showed, not as steps.

=====  ==========================================================  ========  ========  =======  =====
build  change                                                      placed    tree      routed   DRC
=====  ==========================================================  ========  ========  =======  =====
fpA    C, every port buffered, SRAM clock taps with repeaters      +9.75     -5.3      +28.7    13
fpB    fpA, second macro of each pair abutting off the site grid   +11.39    -6.3      +25.6    0
fpC    fpB, mesh at 10.8 um, M5 straps over the memories (moved    +19.41    +6.7      --       785
       outline)
fpE    fpC, 0.312 um core straps, pLRU straps 2 um clear of its    +14.57    -17.4     --       799
       pins (moved outline)
fpF    fpE on the outline fixed at RTL freeze                      +11.18    -28.8     +13.5    0
fpG    fpF without the pLRU straps                                 +19.52    +4.6      +23.3    0
=====  ==========================================================  ========  ========  =======  =====

Timing is the flow's own at SS; the tree's figure is after its repair,
the routed one after the routed repair and fill. fpC and fpE stopped at
extraction, which refused the layout for its shorts. Their violations all
stood at the pin edges of the two pLRU memories, which the larger outline
had moved by 0.7 um in x and 0.24 um in y. On the fixed outline the same
grid routed clean (fpF). fpG routes with 10 ps more setup, but the
scratch drop analysis below read 20.4 mV at the pLRU memories without
their straps against 11.0 mV with them, so the grid of fpF is kept. The
whole sign-off run takes fpF's scripts with the return-buffer change of
run 10 (109,073 synthesized cells).

- Port buffers. Port buffering named neither direction, and under the
  forecast it left out ports whose delay and load the constraints give
  (318 on the old floorplan); later repairs also took the buffers off
  three group outputs. Both directions are now named, at the one stage
  after scan stitching, and the new buffers are marked do-not-touch. On
  fpB every port net of the finished layout meets buffers only.
- SRAM clock taps. On the old layout five strong SRAM clock buffers hung
  on one 140 um leaf net, which read 120 ps of transition. Each SRAM clock
  pin now gets a BUFx8 at the tap, a repeater every 80 um, and a BUFx16f
  10 um from the pin. The first try named the buffers by the names given
  to insert_buffer, which appends a number, so only the pin buffers went
  in and one tap read 434 ps; the buffers are now found by their nets.
  ``make check-clock`` on fpB: skew 38.4 ps, clock transition 79.9 ps at
  SS, SLVT share 13.6%.
- Abutment. The router flagged every back-to-back pair (13 violations,
  runs 07 and 09): snapped to the site grid the second macro stood 20 nm
  from the first, under the 24 nm spacing of their M4 obstructions. It now
  abuts exactly, off the grid, and fpB routed with no violation.
- Power grid. Sign-off's IR check, run for the first time on the old
  layout (``--only`` without the constraint audit), read 9.06% on VDD and
  7.87% on VSS against 2.5%, worst at a pLRU memory (57 mV; 7.5 mW on
  8.4 x 33.6 um, crossed by one core strap or none) and 20 to 40 mV along
  the bottom rows. The M5 straps between two M8 straps carry most of the
  drop, so the mesh went from 21.6 to 10.8 um and the core straps from
  0.12 to 0.312 um, and each memory got M5 straps of its own, the pLRU
  memories denser ones 2 um clear of their pin edges. A scratch drop
  analysis of the flow's own (activity 0.2 on every net, the kit's layer
  resistances, both rails fed over their M9 straps) read, for VDD:

  ======  ===============  ==================  =============================
  build   average (mV)     worst (mV)          worst place
  ======  ===============  ==================  =============================
  fpB     10.6             101                 pLRU memory; cells 15 to 38
  fpF     1.4              11.0                pLRU memory; cells up to 10
  fpG     1.4              20.4                pLRU memory
  ======  ===============  ==================  =============================

  On the old layout the same analysis read 101 mV where sign-off read
  57 mV, so it overstates the memories' share. It is not sign-off's
  analysis, and the script is not kept.

Fill
----

The finishing stage filled the free rows with FILLER and FILLERxp5 cells
alone. On the old layout the final DEF held 1,629,914 components, of
which 1,470,435 were fillers (1,171,766 FILLER_ASAP7_75t_R), so fill was
nine tenths of the database that sign-off builds and sizes its sessions
by. The rows now take decap cells of each Vt, widest first, and the
fillers only close the remainders. On the same routed database this
placed 241,911 fill instances, and the final DEF of fpB holds 344,121
components.

Congestion
----------

The congestion map of the chosen floorplan is drawn from the guides of
the global route of the whole sign-off run's layout (commit ``c4a430a``)
by ``make congestion-map`` (``flow/congestion_map.py``). A guide that spans
more than one gcell counts one track on every gcell it covers; the map
shows the worst layer's use, averaged over tiles of 4 x 4 gcells (2.3 um),
from dark blue (under 25%) through blue, green, yellow and orange to red
(over 100%). The guides overstate the wires, and the router itself left
35 places over capacity. The channel between the tag blocks, where the
tag datapath meets the lookup's buses, is the most crowded, and the band
between the tiers the next::

   CONGESTION tiles 19178, over each band {0.25: 14090, 0.5: 9343, 0.75: 3724,
   0.9: 1190, 1.0: 219}, worst tile 1.18, worst gcell 1.89

.. image:: 11-congestion.png

OpenROAD's own heat map could not be drawn in batch mode: its global
route of the placed DEF ran, but the map stayed empty.
