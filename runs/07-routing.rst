First routed layout
===================

The flow ran from synthesis to GDS in make at commit ``c5a35d6`` (6 threads,
the detailed route on 8): ``make finish``, 13 minutes from the tree to the
GDS. The channel width, the tree's skew bound and the hold margin were
decided on scratch runs of the same scripts, described below.

.. image:: 07-routing.png

Channels beside the tag row
---------------------------

With the 12 um channels of run 06 and per-layer global-route adjustments
(0.2 on M2 and M3, 0.1 on M4, 0.05 above), global routing left 1,540
overflowing gcell edges, 1,054 of them on M6. The detailed route started
anyway, to see what the router makes of it, and after 21 minutes still had
5,044 violations, nearly all M6 shorts::

  Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Metal Spacing       42      0     18      0    318      0    146      0   1390      0     68
  Short              363      0     31      0    428      0    405      0   9654      0    434

A map of the congestion report put the overflow in one column at
x = 230 um, through the south tier, the tag row and the north tier, just
west of the spine. Tracing the nets there through their buffers gave tag
write and read data, the return buffer's output to rs_rd_data and the
group write beats. All of them cross the west tag block, where M6 is the
only horizontal layer over the memories. Moving the tier memories out from
under the spine made it worse (21,728 edges), since both tiers then blocked
the lower layers at the same x, so that was undone.

Wider channels give every horizontal layer more room at that cut. On the
same netlist:

=============  =============  ==================  =======================
channel        core (um)      global overflow     placed setup WNS at SS
=============  =============  ==================  =======================
12 um          525.1 x 202.0  1,540 edges         -17.24 ps
15 um          540.5 x 207.9  368 edges           -3.77 ps
18 um          556.7 x 214.1  165 edges           +13.07 ps
24 um          587.6 x 226.0  247 edges           -0.09 ps
=============  =============  ==================  =======================

At 18 um the detailed route came down to 13 violations in 10 minutes, so
the flow now uses 18 um. The core grows 12%, and the starting utilization
falls to 51.4%, against the specification's 62%.

Clock tree
----------

The tree builder reported 34.6 ps of skew at a bound of 45 ps, but the
timer (with derates and the SRAM taps) saw the flops from 327.8 to
400.9 ps, and group 3's port registers 52 ps after the mean, which costs
nine hold buffers on each of its input bits. With a bound of 25 ps the
flops spread from 384.3 to 416.4 ps. A bound of 15 ps was tried and was
worse (404.0 to 444.2 ps), as was a slew target of 40 ps.

The SRAM clock pins now tap any buffer of the ungated tree by a foretold
arrival, with a buffer beside the tap and a second one near a far pin.
Picked among leaves by input arrival alone, the pins were up to 184 um
from their tap and up to 60 ps late, with 172 ps of slew at one pin.

Hold is repaired to 7 ps over the constraints' 6 ps. At 13 ps the tree
stage added 18,197 hold buffers, most of them on scan chains; at 7 ps it
added about 10,300.

Results
-------

==========================================  ==================
figure (SS unless stated, extracted)        run 07
==========================================  ==================
cells (no taps, fill or memories)           157,941
clock tree flop latency, tree stage         384.3 to 416.4 ps
setup WNS / TNS                             -114.8 / -11,155 ps
hold WNS at SS / at FF                      +12.9 / +7.0 ps
hold endpoints under 10 ps at FF            661
nets over 100 ps at SS / at FF              2,795 / 695
hold cell area                              939.9 um2, 3.93%
SLVT share                                  14.10%
router DRC violations                       13
signal wire                                 2,583,191 um
==========================================  ==================

The 13 router violations are M4 spacing along the whole height where two
tag memories, or the two pLRU memories, abut back to back: their M1 to M4
obstructions run to their edges. A gap of 0.54 um between them was tried
in run 08, and taken back with the placement it moved.

The routed setup miss is on the read path's lane select into lane_data
(launch 339 ps, capture 290 ps, and a chain of slew buffers on the select)
and on the tag pipe's syndrome to way select. Placement and the tree had
these paths met on estimates; the repair on extracted wires changed
nothing on setup (-114.6 ps before it, -114.8 ps after three rounds) while
it took hold from -14.0 to +7.0 ps. A second run with the router's forecast
of routed timing set from placement on (a scratch run of the same
scripts) ended at -90.5 ps, TNS -4,291 ps. Run 08 tells why it was not
kept.

The project's clock check on this layout: core_clk skew 65.6 ps (limit
60), clock transition 85.2 ps at a leaf buffer's input (limit 80), SLVT
14.10%. The scan shift simulation passed on all 32 chains of its netlist,
and the floorplan check passed.
