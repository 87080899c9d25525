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
  a request), and a self-checking testbench of twelve signed-off runs that
  passes sign-off's bench, coverage and mutant checks. Each mend has a test
  that fails on release 1.2's RTL (``rowbuf_reuse`` and ``rowbuf_error`` in
  ``rowbuf_hazard``, ``write_stream`` in ``backpressure``; ``make bench`` also
  runs them alone). Both surviving mutants are proved to change no output:
  the request-queue one of its queue (``make queue-proof``) and the pLRU
  sweep-row one of the tag pipe after reset (``make plru-proof``,
  ``tests/plru_proof.rst``). Sign-off still counts them as survivors.
- The flow from synthesis to GDS in make, on the floorplan of the locked
  outline (``runs/11-outline.rst``): tiers west and the two tag blocks
  stacked east, a buffer on every switching port, the SRAM clock pins on
  the register tree through their own buffers, aimed 25 ps ahead of the
  median flop, tree wires bounded to 80 um, hold repair in both modes, a
  grid for the 2.5% drop limit, decap fill.
- The whole sign-off of release 1.3's A0 (run 17, ``67ff041``): ``SIGNOFF
  PASS llc_bank: 28 passed``, the constraint audit's checks included, with
  the project's own checks on the same layout; ``runs/signoff.csv`` holds
  its figures.
- The whole sign-off of release 1.3's grade (run 18, clean clone of
  ``20221c1`` on run 17's layout): ``SIGNOFF PASS llc_bank_1250: 29
  passed``, with the project's own checks on the same layout.
- The whole sign-off of release 1.3's B0 (run 18, clean clone of
  ``581c9b3``, on the ECO of ``e164f1b``): ``SIGNOFF PASS llc_bank_b0: 29
  passed``, with the ECO's own checks and B0's equivalence after it. Run
  17's shift-mode hold miss is mended by the ECO's hold repair in shift
  mode (``runs/18-close.rst``).
- Earlier releases' whole sign-off runs (runs 13 to 16), of layouts that
  release 1.3 replaces.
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
  built from the databases, never committed.
- The block is flat, so no flat-timing script across a hierarchy is needed.

- The 1.25 GHz grade ``llc_bank_1250`` (``runs/16-grade-1250.rst``): A0's
  RTL at 800 ps with the aging margins, in A0's outline with A0's pins and
  M8/M9 mesh, built by ``make g1250-finish`` and signed off by
  ``make signoff-1250``. Release 1.3's layout, laid out again from the
  mended RTL (run 17), is signed off (run 18, above), its netlist proved
  equal to the RTL in CI (``make g1250-ci``).
- A0, B0 and the grade rebuilt by ``make`` at 8 threads are
  byte for byte release 1.3's databases, the GDS files but for their write dates
  (``make release-check`` and ``make g1250-ci``, in CI, against
  ``runs/release-1.3-digests.txt``). The check against release 1.1's
  digests runs at ``ea4e9e0``.

Open
----

- No target of the requirements is open, and ``signoff/pending`` is
  empty. The weaknesses below stay.

Weaknesses seen and not fixed
-----------------------------

Release 1.3 (runs 17 and 18):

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
  WRITEs) kills it, and sign-off's mutant check at the head leaves only
  the two proved survivors, but the check relies on the plan's queue
  size and pipeline for when the READ could first go, catches the mutant
  in one or two of 24 samples a group, and the latency limits themselves
  cannot see the mutant, since entry 11 is reached only with requests
  waiting.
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
