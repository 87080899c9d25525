# llc_bank

`llc_bank` is the controller of one 1 MB bank of a server processor's eDRAM
last-level cache, built in the ASAP7 kit for 1.18 GHz (an 847 ps core clock).
It sits between the ring stop on its west edge and the eDRAM subarray groups
that abut its north and south edges. Each cycle it looks up one request in a
16-way, 1,024-set tag array held in SEC-DED-protected SRAM macros, schedules
array commands around per-group busy timers and hidden refresh, serves reads
that meet a busy group from per-group row buffers, and moves one 64-byte line
every two cycles in each direction. A register ring node on its own 100 MHz
clock holds the refresh settings and error counters. One database serves all
96 banks of the chip. The bank is built with GROUPS = 8 subarray groups.

![floorplan with placement density](runs/13-signoff.png)

The picture shows the floorplan of A0's signed-off layout (run 13, the same
layout as the release): the memories, the placement density of the cells
(blue sparse to red dense), and the fuse keep-out in the south-east corner,
with the routing and the power grid hidden.

## Release 1.1

Release 1.1 is commit `3eb61fa` (tag `v1.1`). Two revisions are delivered
from it, both built by `make` from committed files:

- **A0** is the routed layout of the flow. It is **signed off**: its whole
  run ended with `SIGNOFF PASS llc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, and the project's own checks after it passed.
- **B0** is an ECO on A0's routed database for the B0 stepping's aging
  margins (10 ps hold uncertainty, 100 ps signal transition), made by
  `make eco`. It is **signed off**: its whole run ended with
  `SIGNOFF PASS llc_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`, and the project's own checks after it (`eco-check`,
  `eco-check-clock`, `eco-equiv`) passed.

Both whole runs ran side by side in one clean clone, on the databases
that `make` built there from an empty `build/` at `009d9c5`, which differs
from `3eb61fa` only in `signoff/pending` (`runs/15-release.rst`, with a
picture of where B0 differs from A0). `signoff/pending` is
empty. The commits after `3eb61fa` change documents and run records only.

Release 1.0 (commit `2348c59`, tag `v1.0`) delivered the same A0 layout,
signed off, and a B0 whose whole run failed on one pin at 100.9 ps against
the 100 ps limit (`runs/14-release.rst`). Release 1.1's B0 comes from the
ECO's closing repair with 10% of the limit in hand (run 16 of
`runs/12-b0-eco.rst`); it touches 1,791 of A0's cells where release 1.0's
touched 844.

**RTL freeze** was declared at commit `a30c51a`, and the outline was fixed
with it. The return-buffer change of commit `222c2c3`, which the workload's
read-line goal asked for (`runs/10-read-return.rst`), is the one RTL change
since. The outline is a core of 506.844 x 194.940 um in a die of
509.004 x 197.100 um (100,325 um²), at 62.0% starting utilization of the
cells and memories. B0 keeps A0's outline, pins, macros, clock tree and
power grid.

## Targets and results

A0 and B0 side by side against their limits, from the whole sign-off runs
of commit `3eb61fa` (run 15, release 1.1). A0's layout is the one that runs
13 (commit `4f2a6b0`) and 14 (`2348c59`) signed off, and every A0 figure
below equals theirs. Where the sign-off command does not measure a figure
it comes from the project's own checks on the same layout, run by `make
signoff` and `make signoff-b0`. Timing is at SS
(0.63 V, 100 C) with 5% OCV unless a corner is named.

| target | A0 limit | A0: run 15, `3eb61fa` | B0 limit | B0: run 15, `3eb61fa` | source |
|---|---|---|---|---|---|
| setup slack at 1.18 GHz, 25 ps uncertainty | >= 0 | +35.6 ps at SS, +173.6 at TT, +231.4 at FF (func); outputs +88.6 at SS; shift +238.8 at SS | >= 0 | +22.3 ps at SS, +173.1 at TT, +231.6 at FF (func); outputs +55.2 at SS; shift +238.3 at SS | sign-off |
| hold slack | >= 0 with 6 ps uncertainty | +23.5 ps at SS, +14.5 at TT, +7.6 at FF (func); +6.2 at FF (shift) | >= 0 with 10 ps uncertainty | +20.5 ps at SS, +10.9 at TT, +3.7 at FF (func); +2.3 at FF (shift) | sign-off |
| max transition, signal nets | <= 150 ps | none over, both modes, SS, TT and FF | <= 100 ps | none over, both modes, SS, TT and FF (worst 94.2 ps at SS) | sign-off |
| max transition, clock nets at SS | <= 80 ps | 73.5 ps | <= 80 ps | 73.7 ps | `make check-clock`; `make eco-check-clock` |
| skew within core_clk | <= 60 ps | 31.0 ps | <= 60 ps | 30.6 ps | as above |
| SLVT share of cells | <= 28% | 13.26% | <= 28% | 13.36% | as above |
| static IR drop per rail at SS | <= 2.5% | VDD 1.15% (7.26 mV), VSS 1.16% (7.33 mV) at 242 mW | <= 2.5% | VDD 1.15% (7.26 mV), VSS 1.16% (7.32 mV) at 243 mW | sign-off |
| die area | <= 100,500 um² | 100,325 um² | <= 100,500 um² | 100,325 um² (A0's outline, frozen) | sign-off goals |
| starting utilization | 62% within 1 point | 62.0% | -- | A0's placement | `make check-final` |
| router violations, DRC deck, LVS | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | sign-off |
| equivalence with the RTL | proved | pass | proved | pass (sign-off, and `make eco-equiv` in CI) | sign-off; equivalence in make |
| frozen against A0 | -- | -- | ports, logic, tree, pins, outline, M8/M9 mesh | pass | sign-off |
| instances touched by the ECO | -- | -- | <= 3% | 1.13% (1,791 of 158,003) | `make eco-check` |
| hold buffers, share of cell area | -- | 5.31% | < 7% | 5.30% | `make eco-check` |
| lookups per cycle (workload) | >= 0.95 | 0.970 | same RTL | 0.970 | sign-off goals |
| read lines per cycle | >= 0.475 | 0.475 | same RTL | 0.475 | sign-off goals |
| write lines per cycle | >= 0.475 | 0.499 | same RTL | 0.499 | sign-off goals |
| idle read command (cycles) | <= 6 | 6 | same RTL | 6 | sign-off goals |
| row-buffer first beat (cycles) | <= 7 | 7 | same RTL | 7 | sign-off goals |
| cells, macros | at most 156,000 synthesized cells | 109,073 synthesized (157,942 placed), 32 macros | same | 109,073 synthesized (158,420 placed), 32 macros | sign-off size check |

The plan's first estimate of about 78,000 placed instances and 40 macros
was made for 16 subarray groups. The bank is built with 8 (see *llc_bank
plan*, Size), and the specification's size at 8 groups is what synthesis
gave at RTL freeze: 107,958 cells (17,002 um²) and 32 macros (44,212 um²),
now 109,073 cells after the return-buffer change. Placement, the tree,
repair and port buffers bring that to 157,942 placed cells in A0, and the
ECO adds 478 in B0.

## What is closed and what is open

Closed:

- The specification (`doc/plan.rst`), the port and register contract
  (`doc/interface.rst`), integration notes (`doc/integration.rst`) and the
  review table (`doc/design_review.rst`), with rows 27 to 36 for the
  floorplan of the locked outline.
- Murphi models of the ring protocol and the tag pipeline (`make model`),
  each seen to fail with its rule switched off (`doc/model_check.rst`).
- The whole RTL at GROUPS = 8, and a self-checking testbench of twelve runs
  that passes sign-off's bench, coverage and mutant checks. Both surviving
  mutants are proved to change no output: the request-queue one of its
  queue (`make queue-proof`) and the pLRU sweep-row one of the tag pipe
  after reset (`make plru-proof`, `tests/plru_proof.rst`). Sign-off still
  counts them as survivors.
- The flow from synthesis to GDS in make, on the floorplan of the locked
  outline (`runs/11-outline.rst`): tiers west and the two tag blocks
  stacked east, a buffer on every switching port, the SRAM clock pins on
  the register tree through their own buffers, hold repair in both modes,
  a grid for the 2.5% drop limit, decap fill.
- The whole sign-off of A0: run 13 on the layout of `4f2a6b0`, and runs
  14 and 15 on the same layout rebuilt from `2348c59` and `3eb61fa`: every
  check of the command passes, the constraint audit's checks (sdc,
  constrained, exceptions, clocks) included, and `runs/signoff.csv` holds
  its figures.
- The whole sign-off of B0: run 15 on the ECO of `3eb61fa` gives SIGNOFF
  PASS with B0's limits, its frozen check against A0 included, and
  `runs/signoff.csv` holds its figures.
- The B0 ECO stage (`make eco`, `eco/`): resizing and Vt swaps first,
  buffers where no size mends a net, hold repair at the endpoints that miss,
  in up to six rounds that route only the changed nets, then a routed
  closing repair that keeps 10% of the transition limit in hand
  (`runs/12-b0-eco.rst`). It touches 1.13% of A0's cells (limit 3%), its
  hold buffers are 5.30% of the cell area (limit under 7%), the SLVT share
  is 13.36%, and B0's netlist is
  proved equal to the RTL and to the synthesized netlist (`make eco-equiv`,
  in CI). Sign-off's frozen check passes: the ports, logic, pins, clock
  tree, outline and the M8/M9 mesh are A0's.
- The project's own checks, each seen to fail on a bad input kept in
  `tests/cases/`: floorplan and scan targets (starting utilization,
  keep-out, pin sides, macro orientation, chains, routing layers), skew,
  clock transition and SLVT share, a scan shift through every chain of the
  routed netlist at 100 MHz on both clocks, a four-state reset simulation
  on the RTL and the synthesized netlist, routed slack and router
  violations against `signoff/pending`, and B0's instances touched and
  hold-buffer area.
- Hand-off views of both revisions (`make handoff`): GDS, LEF abstract, a
  timing model per corner (each written in a session of its own), netlist,
  SPEF and an SDC per mode, each read back by the kind of tool that takes
  it. All read-backs passed in the release builds of `2348c59` and
  `3eb61fa` (`runs/14-release.rst`, `runs/15-release.rst`).
  They are built from the databases, never committed.
- The block is flat, so no flat-timing script across a hierarchy is needed.

Open:

- Nothing in `signoff/pending`: both revisions are signed off.
- Weaknesses seen and not fixed: the return-buffer hand-over of a slot
  whose last beat the ring still holds is reached only twice by the
  committed bench, and was exercised by a scratch stress run only
  (`runs/10-read-return.rst`); two of twelve bench seeds stay under 0.475
  read lines per cycle, one of them under the bound of its request mix;
  the chip's bump pitch is unknown to the block, so its IR figure assumes
  every M9 strap fed; the ECO's rounds 5 and 6 undo the progress of round
  4 (4 pins over the limit, then 29 and 14); the closing repair costs setup
  (B0 +22.3 ps at SS in sign-off against A0's +35.6, +7.7 ps in the flow)
  and leaves 19 nets between 90 and 92 ps in the flow's reading, under the
  limit but inside the 10% it aims to keep; sign-off reads single pins up
  to 7% above the flow's timing (release 1.0's pin: 94.4 against 100.9 ps);
  B0's hold at FF in shift mode is +2.3 ps with 10 ps of uncertainty; the
  ECO's result depends on where the router reroutes unchanged nets at the
  north edge, and is repeatable at a fixed thread count (three identical
  runs at 8 threads) but not shown stable under other changes.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the
proofs of both surviving mutants, the reset simulation, synthesis,
floorplan, power grid and placement, the placed-slack check, the floorplan
and scan check, sign-off's early checks on the placed DEF, the clock tree
with hold repair in both modes, routing and finishing to GDS, the routed
slack and router-violation check against `signoff/pending`, the scan shift
simulation on the routed netlist, equivalence of the synthesized and
finished netlists with the RTL, and then the B0 ECO with its touched and
hold-area checks and B0's equivalence with the RTL. A clean clone of
`3eb61fa` ran `.ci/run` in 59 minutes on this machine, beside both whole
sign-off runs of release 1.1; its A0 and B0 databases were byte for byte
the release's. The commits after it change documents and run records
only.

`make signoff` rebuilds A0 to GDS and runs the whole sign-off command
(`SIGNOFF_JOBS=4` by default), then the project's own checks
(`route-slack`, `check-final`, `check-clock`, `scan-sim`, `reset-sim`).
`make signoff-b0` builds B0 by the ECO and runs the whole sign-off of
`signoff/llc_bank_b0.toml`, then `eco-check`, `eco-check-clock` and
`eco-equiv`. Each fails if
any of its steps fails, and both run outside CI. A whole run takes about
three hours on this machine, most of it in the sign-off command's audit of
the constraints. Two side by side overran the machine's 47 GB of memory
once (the kernel stopped the first A0 start); with 32 GB of swap added they
both finished.

Other targets: `make bench` (the twelve runs in Verilator),
`make queue-proof`, `make plru-proof`, `make model` (the Murphi models;
needs Debian's `rumur`), `make picture`, `make congestion-map`, `make eco`,
`make eco-check`, `make eco-equiv`, `make eco-picture` and `make handoff`
(`handoff-a0`, `handoff-b0`).

`build/` holds every result and is never committed. Each stage reruns when
the content of its inputs changes.

## Tools

The project needs the `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. Synthesis, place and route, simulation and
equivalence use the installed tools that `tools/README.rst` names, with
their versions and the step each one runs; everything that names them lives
in `tools/`. The open tools used are OpenROAD (pictures and checks),
Verilator (the bench), KLayout (the GDS merge), Rumur (the models) and the
ASAP7 kit under `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | simulation models of the three SRAM macros and the clock gate |
| `tb/` | the testbench, its reference model, array model and ring master |
| `model/` | the Murphi models |
| `constraints/` | one SDC per mode (`func`, `shift`), and B0's (`b0_func`, `b0_shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and finishing scripts, hand-off view scripts, the congestion map |
| `eco/` | the B0 ECO stage on A0's routed database |
| `tools/` | the tool layer: make recipes, synthesis, equivalence and simulation scripts, the layout hooks |
| `tests/` | the project's own checks and their failing cases |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table, model notes |
| `runs/` | the table of runs, a record of each, and `signoff.csv` |
