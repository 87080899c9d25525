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
- The whole RTL at GROUPS = 8, and a self-checking testbench of twelve runs
  that passes sign-off's bench, coverage and mutant checks. Both surviving
  mutants are proved to change no output: the request-queue one of its
  queue (``make queue-proof``) and the pLRU sweep-row one of the tag pipe
  after reset (``make plru-proof``, ``tests/plru_proof.rst``). Sign-off still
  counts them as survivors.
- The flow from synthesis to GDS in make, on the floorplan of the locked
  outline (``runs/11-outline.rst``): tiers west and the two tag blocks
  stacked east, a buffer on every switching port, the SRAM clock pins on
  the register tree through their own buffers, hold repair in both modes,
  a grid for the 2.5% drop limit, decap fill.
- The whole sign-off of A0: run 13 on the layout of ``4f2a6b0``, and runs
  14 and 15 on the same layout rebuilt from ``2348c59`` and ``3eb61fa``: every
  check of the command passes, the constraint audit's checks (sdc,
  constrained, exceptions, clocks) included, and ``runs/signoff.csv`` holds
  its figures.
- The whole sign-off of B0: run 15 on the ECO of ``3eb61fa`` gives SIGNOFF
  PASS with B0's limits, its frozen check against A0 included, and
  ``runs/signoff.csv`` holds its figures.
- The B0 ECO stage (``make eco``, ``eco/``): resizing and Vt swaps first,
  buffers where no size mends a net, hold repair at the endpoints that miss,
  in up to six rounds that route only the changed nets, then a routed
  closing repair that keeps 10% of the transition limit in hand
  (``runs/12-b0-eco.rst``). It touches 1.13% of A0's cells (limit 3%), its
  hold buffers are 5.30% of the cell area (limit under 7%), the SLVT share
  is 13.36%, and B0's netlist is
  proved equal to the RTL and to the synthesized netlist (``make eco-equiv``,
  in CI). Sign-off's frozen check passes: the ports, logic, pins, clock
  tree, outline and the M8/M9 mesh are A0's.
- The project's own checks, each seen to fail on a bad input kept in
  ``tests/cases/``: floorplan and scan targets (starting utilization,
  keep-out, pin sides, macro orientation, chains, routing layers), skew,
  clock transition and SLVT share, a scan shift through every chain of the
  routed netlist at 100 MHz on both clocks, a four-state reset simulation
  on the RTL and the synthesized netlist, routed slack and router
  violations against ``signoff/pending``, and B0's instances touched and
  hold-buffer area.
- Hand-off views of both revisions (``make handoff``): GDS, LEF abstract, a
  timing model per corner (each written in a session of its own), netlist,
  SPEF and an SDC per mode, each read back by the kind of tool that takes
  it. All read-backs passed in the release builds of ``2348c59`` and
  ``3eb61fa`` (``runs/14-release.rst``, ``runs/15-release.rst``).
  They are built from the databases, never committed.
- The block is flat, so no flat-timing script across a hierarchy is needed.

- The 1.25 GHz grade ``llc_bank_1250`` (``runs/16-grade-1250.rst``): A0's
  RTL at 800 ps with the aging margins, in A0's outline with A0's pins and
  M8/M9 mesh, built by ``make g1250-finish`` and signed off by
  ``make signoff-1250`` (``SIGNOFF PASS llc_bank_1250: 29 passed`` in run
  16, release 1.2);
  its netlist proved equal to the RTL in CI (``make g1250-ci``); its
  hand-off views read back and its LEF abstract compared with A0's
  (``make handoff-g1250``).
- A0 and B0 rebuilt by ``make`` are byte for byte release 1.1's databases,
  the GDS files but for their write dates (``make release-check``, in CI,
  against ``runs/release-1.1-digests.txt``).

Open
----

- Nothing in ``signoff/pending``.

Weaknesses seen and not fixed
-----------------------------

A0 and B0:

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
- B0's hold at FF in shift mode is +2.3 ps with 10 ps of uncertainty.
- The ECO's result depends on where the router reroutes unchanged nets at
  the north edge, and is repeatable at a fixed thread count (three
  identical runs at 8 threads) but not shown stable under other changes.

The grade:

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
