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
  the register tree through their own buffers, aimed up to 25 ps ahead of
  the median flop and padded on the placed tree until none comes more than
  4 ps ahead of its aim (``runs/20-skew.rst``), tree wires bounded to
  80 um, hold repair in both modes, a grid for the 2.5% drop limit, decap
  fill.
- The whole sign-off runs of release 1.5 (run 20, ``runs/20-skew.rst``):
  A0's
  (``937a42a``) and B0's (``fe7b5cc``) ended ``SIGNOFF PASS``, with the
  project's own checks passing after them. The grade's ended ``SIGNOFF
  FAIL`` on the four checks of the constraint audit alone, which timed out
  (below). ``runs/signoff.csv`` holds their figures.
- Earlier releases' whole sign-off runs (runs 13 to 19), of layouts that
  release 1.5 replaces.
- The B0 ECO stage (``make eco``, ``eco/``): resizing and Vt swaps first,
  buffers where no size mends a net, hold repair at the endpoints that miss
  under the functional constraints and in shift mode, in up to six rounds
  that route only the changed nets and end once no net is over 93 ps (7%
  under the limit), then a routed closing repair and a last slew mend
  (``runs/12-b0-eco.rst``, ``runs/18-close.rst``, ``runs/20-skew.rst``).
  On release 1.5's A0 it takes five rounds and touches 855 of A0's cells
  (0.55%, limit 3%), its hold buffers are 4.12% of the cell area (limit
  under 7%), the SLVT share is 14.15%, and the closing repair and the mend
  change nothing. B0's netlist is proved equal to the RTL and to the
  synthesized netlist (``make eco-equiv``, in CI). Sign-off's frozen check
  passes: the ports, logic, pins, clock tree, outline and the M8/M9 mesh
  are A0's.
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
  tool that takes it. All read-backs passed on release 1.5's
  databases (run 20), and ``doc/integration.rst`` gives their insertion
  delays. They are built from the
  databases, never committed.
- The block is flat, so no flat-timing script across a hierarchy is needed.

- The 1.25 GHz grade ``llc_bank_1250`` (``runs/16-grade-1250.rst``): A0's
  RTL at 800 ps with the aging margins, in A0's outline with A0's pins and
  M8/M9 mesh, built by ``make g1250-finish`` and signed off by
  ``make signoff-1250``. Its netlist is proved equal to the RTL in CI
  (``make g1250-ci``).
- A0, B0 and the grade rebuilt by ``make`` at 8 threads are
  byte for byte release 1.5's databases, the GDS files but for their write
  dates (``make release-check`` and ``make g1250-ci``, in CI, against
  ``runs/release-1.5-digests.txt``). The checks against the digests of
  releases 1.4, 1.3 and 1.1 run at ``d38661f``, ``b8f08f8`` and
  ``ea4e9e0``.

Open
----

- The grade is not signed off. Its whole run of release 1.5 (run 20)
  passed 25 checks, goals, slack and electrical among them, and the
  project's checks after it passed (skew 43.8 ps), but the constraint
  audit, which runs on one thread and feeds the clocks, sdc, constrained
  and exceptions checks, had not finished after its 180-minute time-out
  beside two other whole runs with the machine in swap, so those four
  checks failed. Its patience is now 6, and a whole run of the grade is
  next.

Weaknesses seen and not fixed
-----------------------------

Release 1.5 (run 20):

- Mutant 98 of the sign-off draw (``new_ring_free`` of queue entry 11
  stuck at 0) survives the bench and has no proof. Reading of the RTL and
  a probe that is not committed show that it delays by one cycle, from
  cycle 6 to 7, the array command of a READ that lands in entry 11 while
  entries 0 to 10 hold requests still waiting for their data. No rule of
  *llc_bank interface* bounds that case, so no check was written for it.
  Mutants 24 and 95 survive too and are proved to change no output.
- The tier_stream check of at most three WRITEs ahead bites only for the
  partial WRITE: for a READ or INVAL it counts from the first array READ of
  a younger request, a proxy that reads 0 by construction there and can
  undercount. Its 200-cycle bound is loose against the 36 to 61 cycles
  measured, and seeds 1 to 4 vary the traffic little.
- The latency run's check of the WRITEs that pass a READ among queued
  WRITEs counts WRITEs taken before the READ, from cycle 6, on the ground
  that with at most 14 requests ahead the READ enters the pick in cycle 5.
  *llc_bank interface* no longer states that start; it bounds only the
  WRITEs taken after the READ. The check passes, so the design keeps the
  stronger bound in that case, but the check's premise is the design's and
  not the interface's.
- The tree stage only delays SRAM pins. A pin whose foretold arrival was
  low stays late: on A0 the latest SRAM pin comes 22.7 ps after the flops'
  mean, which costs setup on the paths out of its macro. The aim's bound of
  35 ps before the latest flop on the placed tree rests on how far the
  latest flop moved in routing on release 1.5's A0 (16.9 ps) and grade
  (11.5 ps); a placement whose flops spread further once routed could
  still miss the skew target.
- B0's worst signal transition at SS reads 99.0 ps in sign-off (limit
  100 ps) at the SE pin of a clock gate in the read path, where the ECO's
  flow read no pin over 92.97 ps: the 7% margin held with 1 ps to spare.
  B0's setup margin in the flow is +2.6 ps at SS (+10.4 ps in sign-off).
- The grade's hold at FF reads +1.9 ps in sign-off with its 10 ps of
  uncertainty, in both modes, and A0's +5.1 ps with its 6 ps.
- The ECO's closing repair changed no cell on release 1.5's A0: it took
  440 nets over 90 ps and left 440 in the first ECO of run 20, and 318 and
  318 in the second. The rounds now keep the margin that sign-off needs.
- The workload figures with the exact mix were read at seeds 1 to 8 only,
  over the run's window of 2,500 cycles.
- The array of queues in ``tb/llc_array_model.sv`` that logs refresh
  bursts was not checked against a suspected simulator fault with such
  arrays.

Earlier findings that still hold:

- The return-buffer hand-over of a slot whose last beat the ring still
  holds is reached only twice by the committed bench, and was exercised by a
  scratch stress run only (``runs/10-read-return.rst``).
- The starvation test streams full WRITEs to one group only; the earlier
  case of the row-buffer fill defect (a fill resolving after its slot was
  reallocated) is mended and driven but was not seen to fail at the ports.
- The chip's bump pitch is unknown to the block, so its IR figure assumes
  every M9 strap fed.
- Sign-off reads single pins up to 7% above the flow's timing (100.03 ps
  against 94.22 ps in run 20, 100.9 against 94.4 ps in release 1.0).
- The ECO's result depends on where the router reroutes unchanged nets at
  the north edge, and is repeatable at a fixed thread count but not shown
  stable under other changes.
- The ECO's switch to shift mode reads the shift constraints over the
  functional ones in one session. A probe read the same functional setup
  before and after the switch; no exception of the functional file was
  checked to be inactive while in shift mode, beyond reading them.
- The 60 um bound on the grade's tree wires, which cured a 100 ps trunk
  net and 54 ps of skew in run 16, made its insertion delay about 48 ps
  longer, and setup pays the 5% OCV on the part of it that is not common.
- ``flow/picture.tcl`` draws only rows and wires on this machine, so the
  runs' pictures are congestion maps. ``make g1250-picture`` and ``make
  g1250-congestion-map`` write the same file names under ``runs/`` as A0's
  targets, so a run of one overwrites the other's picture; the run records
  name their pictures by hand.
