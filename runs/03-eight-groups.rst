Eight groups
============

The RTL of ``580e6f5`` (four write lanes, early queue release) synthesized to
between 112,000 and 125,000 cells at 16 groups, past the roughly 110,000
that one sign-off run fits on this machine, and placed at 155,000 to
170,000 instances that global routing could not carry (runs 01 and 02).
We synthesized the same RTL at the other accepted group counts and placed
the one that fits.

.. image:: 03-eight-groups.png

Size by group count
-------------------

======  =========  ===========  =========  ===========================
GROUPS  macros     synthesized  flops      placed (no taps)
======  =========  ===========  =========  ===========================
16      40         about 120k   30,240     170,448 (run 02, runF)
8       32         99,848       25,963     136,401
4       28         82,084       22,944     not placed
======  =========  ===========  =========  ===========================

Each group costs about 4,700 synthesized cells, and the rest of the bank
about 63,000. At 4 groups the array's command bandwidth equals the line
rate, so every refresh shows as a lost lookup and the workload goals (95%
of the line rate) cannot be met. We build with GROUPS = 8, the nearest to
the planned size that keeps the goals in reach. It is still about 1.75
times the planned 78,000 placed instances, and has 32 macros rather than
the planned 40.

Floorplan
---------

At 8 groups the cells and macros need 60,080 um2, which at 62% and 2.6:1
gives a core 193 um high. The two 46.8 um tiers, the 84 um tag row and two
channels need 202 um, so the floorplan now raises the core to that floor
and keeps the aspect ratio. The starting utilization is 56.7%.

==========================  ==================
figure                      eight groups
==========================  ==================
core                        525.1 x 202.0 um
starting utilization        56.7%
placed utilization          61.7%
placed cells (no taps)      136,401
buffers and inverters       52,377
taps                        13,823
SLVT share                  15.7%
setup WNS at SS             -153.89 ps
setup TNS at SS             -60,484 ps
hold WNS, ideal clocks      +18.79 ps
scan chains                 31 of 832 or 833, one of 162
==========================  ==================

``make check`` passed on this placement. The RTL placed here is a snapshot
of the working tree shortly after ``c5792fc``, with the core's first
timing edits.

Not run: clock tree and routing at eight groups.
