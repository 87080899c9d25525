Status: what is closed and what is open
=======================================

This list is kept here so that the README can stay short. Each item names
the record or target that shows it.

Closed
------

- The specification (``doc/plan.rst``), the port and register contract
  (``doc/interface.rst``), integration notes (``doc/integration.rst``) and the
  review table (``doc/design_review.rst``), with rows 27 to 36 for the
  floorplan of the locked outline.
- Murphi models of the ring protocol and the tag pipeline (``make model``),
  each seen to fail with its rule switched off (``doc/model_check.rst``).
- The whole RTL at GROUPS = 8, with the three mends of run 17 (row-buffer
  fill, return-buffer error flags, the issue pick's bound on WRITEs passing
  a request) and run 19's mend of that bound behind a busy tier, and a
  self-checking testbench of twelve signed-off runs that passes sign-off's
  bench, coverage and mutant checks. Each mend has a test that fails on the
  RTL before it (``rowbuf_reuse`` and ``rowbuf_error`` in ``rowbuf_hazard``,
  ``write_stream`` and ``tier_stream`` in ``backpressure``; ``make bench``
  also runs them alone). Two surviving mutants are proved to change no
  output: the request-queue one of its queue (``make queue-proof``) and the
  pLRU sweep-row one of the tag pipe after reset (``make plru-proof``,
  ``tests/plru_proof.rst``). Sign-off still counts them as survivors, with
  mutant 98, which has neither a killing test nor a proof (below).
- The flow from synthesis to GDS in make, on the floorplan of the locked
  outline (``runs/11-outline.rst``): tiers west and the two tag blocks
  stacked east, a buffer on every switching port, the SRAM clock pins on
  the register tree through their own buffers, aimed 25 ps ahead of the
  median flop, tree wires bounded to 80 um, hold repair in both modes, a
  grid for the 2.5% drop limit, decap fill.
- The whole sign-off runs of release 1.4 (run 19, ``runs/19-mend.rst``):
  A0's ended ``SIGNOFF FAIL`` on the workload's read-line goal alone, with
  every other check passed; B0's and the grade's are in the README and
  the run record. ``runs/signoff.csv`` holds their figures.
- Earlier releases' whole sign-off runs (runs 13 to 18), of layouts that
  release 1.4 replaces.
- The B0 ECO stage (``make eco``, ``eco/``): resizing and Vt swaps first,
  buffers where no size mends a net, hold repair at the endpoints that miss
  under the functional constraints and in shift mode, in up to six rounds
  that route only the changed nets, then a routed closing repair that keeps
  10% of the transition limit in hand (``runs/12-b0-eco.rst``,
  ``runs/18-close.rst``). On release 1.3's A0 it touches 1.37% of A0's
  cells (limit 3%), its hold buffers are 5.89% of the cell area (limit
  under 7%), the SLVT share is 15.02%, and B0's netlist is
  proved equal to the RTL and to the synthesized netlist (``make eco-equiv``,
  in CI). Sign-off's frozen check passes: the ports, logic, pins, clock
  tree, outline and the M8/M9 mesh are A0's.
- The project's own checks, each seen to fail on a bad input kept in
  ``tests/cases/``: floorplan and scan targets (starting utilization,
  keep-out, pin sides, macro orientation, chains, routing layers), skew
  over every flop and SRAM clock pin, clock transition and SLVT share, a scan shift through every chain of the
  routed netlist at 100 MHz on both clocks, a four-state reset simulation
  on the RTL and the synthesized netlist, routed slack and router
  violations against ``signoff/pending``, and B0's instances touched and
  hold-buffer area.
- Hand-off views of A0, B0 and the grade (``make handoff``): GDS, LEF
  abstract, a timing model per corner (each written in a session of its
  own), netlist, SPEF and an SDC per mode, each read back by the kind of
  tool that takes it. All read-backs passed on release 1.3's databases
  (run 18, ``runs/18-close.rst``), as on releases 1.0 to 1.2. They are
  built from the databases, never committed. Release 1.4's views were not
  built in run 19, so the insertion delays in ``doc/integration.rst`` are
  release 1.3's.
- The block is flat, so no flat-timing script across a hierarchy is needed.

- The 1.25 GHz grade ``llc_bank_1250`` (``runs/16-grade-1250.rst``): A0's
  RTL at 800 ps with the aging margins, in A0's outline with A0's pins and
  M8/M9 mesh, built by ``make g1250-finish`` and signed off by
  ``make signoff-1250``. Release 1.4's layout, laid out again from the
  mended RTL (run 19), has its netlist proved equal to the RTL in CI
  (``make g1250-ci``).
- A0, B0 and the grade rebuilt by ``make`` at 8 threads are
  byte for byte release 1.4's databases, the GDS files but for their write dates
  (``make release-check`` and ``make g1250-ci``, in CI, against
  ``runs/release-1.4-digests.txt``). The checks against release 1.3's and
  release 1.1's digests run at ``b8f08f8`` and ``ea4e9e0``.

Open
----

- The workload run's read lines a cycle (seed 1, the signed-off figure):
  0.466 against the 0.475 goal, on A0, B0 and the grade, which share the
  RTL. The pick's bound behind a busy tier holds WRITEs that the old pick
  let go, and the rate fell from 0.477. Over seeds 1 to 24 the mean is
  0.4765, and 11 of 24 seeds fall under some goal (12 with release 1.3's
  RTL). ``signoff/pending`` lists it for all three.
- The skew of core_clk over every flop and SRAM clock pin: 63.0 ps on A0
  and 63.3 ps on B0 against 60 ps (``make check-clock``, ``make
  eco-check-clock``). The flops spread 37.5 ps, and the earliest SRAM clock
  pin arrives 36.2 ps before the flops' mean where the tree aims at 25 ps.
  The grade reads 53.5 ps. Mending it needs A0 and the grade laid out
  again, with B0's ECO after.
Weaknesses seen and not fixed
-----------------------------

Release 1.4 (run 19):

- Mutant 98 of the sign-off draw (``new_ring_free`` of queue entry 11
  stuck at 0) survives the bench again with the mended pick, and has no
  proof. Reading of the RTL and a probe that is not committed show that it
  delays by one cycle, from cycle 6 to 7, the array command of a READ that
  lands in entry 11 while entries 0 to 10 hold requests still waiting for
  their data. No rule of *llc_bank interface* bounds that case (the
  latency limits hold with no request queued ahead), so no check was
  written for it.
- Mutant 2 of the whole run's draw (a stuck bit in the write buffer's
  choice of the next free row) survived the bench of ``6ce75b6``; the
  ``partial_write`` run now fills the write buffer with 64 lines ahead of
  their WRITEs and reads each back, and sign-off's mutant check in CI
  reports it caught. The whole sign-off runs of run 19 ran the bench
  before that change.
- The tier_stream check of at most three WRITEs ahead bites only for the
  partial WRITE: for a READ or INVAL it counts from the first array READ of
  a younger request, a proxy that reads 0 by construction there and can
  undercount. Its 200-cycle bound is loose against the 36 to 61 cycles
  measured, and seeds 1 to 4 vary the traffic little.
- B0's setup margin in the flow is +0.8 ps at SS (+10.5 ps in
  sign-off), and its worst signal transition in the flow 99.04 ps against
  100 ps after the last slew mend (96.7 ps in sign-off).
- The grade's hold at FF reads +1.6 ps in sign-off with its 10 ps of
  uncertainty, in both modes (release 1.3's grade: +5.7 ps).
- The ECO's rounds still do not settle: pins over 100 ps after each route
  were 23, 9, 14, 26, 12 and 41 on the new A0, and the last slew mend was
  needed to finish. Its two passes held 15,662 nets to their length.
- The array of queues in ``tb/llc_array_model.sv`` that logs refresh
  bursts was not checked against a suspected simulator fault with such
  arrays.

Release 1.3 (runs 17 and 18), on layouts that release 1.4 replaces:

- The 80 um bound on the tree's wires made A0's tree about 95 ps deeper,
  and A0's setup at sign-off fell from +23.8 ps (A1) to +6.3 ps; A0's shift
  hold at FF is +1.4 ps (B0's ECO now repairs that path in shift mode).
- The ECO's flow timing read B0's scan-input path about 3 ps better than
  sign-off (+0.46 against -2.5 ps in run 17); the shift-mode repair keeps
  the ECO's 6 ps margin, which covered it in run 18, but the gap was read
  on one path only.
- The ECO's switch to shift mode reads the shift constraints over the
  functional ones in one session. A probe read the same functional setup
  before and after the switch, and functional hold +6.4 ps after it against
  +5.1 ps before (the port budgets then count from the extracted clock
  arrivals, as in the ECO's one-corner report); no
  exception of the functional file was checked to be inactive while in
  shift mode, beyond reading them (they are the shift file's, and the
  scan-output bound is a setup bound).
- B0's worst signal transition at SS is 96.0 ps against its 100 ps limit
  (run 17's B0: 94.5 ps), inside the 10% that the closing repair aims to
  keep, and the closing repair still touches most of the ECO's cells
  (1,727 of 2,221).
- The skew over flops and SRAM pins is within 3.4 ps of the limit on A0
  and B0; the SRAM pins still come 6 to 38 ps after the arrival that the
  tree step foretells for them.
- Mutant 98 of the sign-off draw (``new_ring_free`` of queue entry 11 stuck
  at 0) survived the bench of ``67ff041``. A check added after it (the
  latency run counts the WRITEs to its group that pass a READ among queued
  WRITEs) killed it on release 1.3's RTL but no longer does with release
  1.4's pick (above); the latency limits themselves cannot see the
  mutant, since entry 11 is reached only with requests waiting.
- The workload rates of the mended pick equal the old pick's in the mean
  over 24 seeds, but seven, five and three seeds fall under the lookup,
  read and write goals (three, four and two with the old pick); the
  signed-off seed passes.
- The starvation test streams full WRITEs to one group only; the earlier
  case of the row-buffer fill defect (a fill resolving after its slot was
  reallocated) is mended and driven but was not seen to fail at the ports.
- ``flow/picture.tcl`` draws only rows and wires on this machine, so the
  run's pictures are congestion maps.

A0 and B0 (earlier releases):

- The return-buffer hand-over of a slot whose last beat the ring still
  holds is reached only twice by the committed bench, and was exercised by a
  scratch stress run only (``runs/10-read-return.rst``).
- Two of twelve bench seeds stay under 0.475 read lines per cycle, one of
  them under the bound of its request mix.
- The chip's bump pitch is unknown to the block, so its IR figure assumes
  every M9 strap fed.
- The ECO's rounds 5 and 6 undo the progress of round 4 (4 pins over the
  limit, then 29 and 14).
- The closing repair costs setup (B0 +22.3 ps at SS in sign-off against
  A0's +35.6, +7.7 ps in the flow) and leaves 19 nets between 90 and 92 ps
  in the flow's reading, under the limit but inside the 10% it aims to keep.
- Sign-off reads single pins up to 7% above the flow's timing (release
  1.0's pin: 94.4 against 100.9 ps).
- The ECO's result depends on where the router reroutes unchanged nets at
  the north edge, and is repeatable at a fixed thread count (three
  identical runs at 8 threads) but not shown stable under other changes.

The grade, on run 16's layout (replaced in release 1.3):

- Its hold at FF is +1.4 ps with 10 ps of uncertainty, on scan links inside
  the tag write queue, in both modes (run 16, G3).
- Its setup margin is +12.4 ps at SS, and which class of paths is worst
  changes from attempt to attempt with placement and the tree, within about
  15 ps (G2 read +19.5 ps, G3 +12.4 ps on the same placement).
- The 60 um bound on the tree's wires, which cured a 100 ps trunk net and
  54 ps of skew, made the insertion delay 48 ps longer, and setup pays the
  5% OCV on the part of it that is not common.
- The repair's routes left router violations and shorts once (G2); the route
  stage now takes the wires off the nets concerned and routes again, which
  cleared them in two calls there, and was not needed in G3.
- Its hold buffers are 5.94% of the cell area (A0's 5.31%), and it has 16%
  more cells than A0 in the final layout.
- ``make g1250-picture`` and ``make g1250-congestion-map`` write the same
  file names under ``runs/`` as A0's targets, so a run of one overwrites the
  other's picture; the run records name their pictures by hand.
