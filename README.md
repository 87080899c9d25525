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

The picture shows the floorplan of the signed-off layout (run 13): the
memories, the placement density of the cells (blue sparse to red dense),
and the fuse keep-out in the south-east corner, with the routing and the
power grid hidden.

The block is **signed off**. One `make signoff` from a clean clone of
commit `4f2a6b0` built the layout and ran the whole sign-off command, which
ended with `SIGNOFF PASS llc_bank: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`, and the project's own checks
after it passed (`runs/13-signoff.rst`). The sign-off command took 2 hours
40 minutes, most of it in its audit of the constraints, and the whole
target 2 hours 55 minutes. `signoff/pending` is empty. The B0 revision is
not signed off (see Open).

**RTL freeze** was declared at commit `a30c51a`, and the outline was fixed
with it. The return-buffer change of commit `222c2c3`, which the workload's
read-line goal asked for (`runs/10-read-return.rst`), is the one RTL change
since. The outline is a core of 506.844 x 194.940 um in a die of
509.004 x 197.100 um (100,325 um²), at 62.0% starting utilization of the
cells and memories.

## Targets and results

Figures come from the whole sign-off run on the layout of commit `4f2a6b0`
(run 13), from the sign-off command where it measures the figure and from
the project's own checks on the same layout otherwise. Commits after
`4f2a6b0` change no input of the layout. Timing is at SS (0.63 V, 100 C)
with 5% OCV unless a corner is named.

| target | limit | measured | source |
|---|---|---|---|
| setup slack at 1.18 GHz, 25 ps uncertainty | >= 0 | +35.6 ps at SS, +173.6 at TT, +231.4 at FF (functional mode); shift mode +238.8 at SS | sign-off, run 13 |
| hold slack, 6 ps uncertainty (A0) | >= 0 | +23.5 ps at SS, +14.5 at TT, +7.6 at FF (functional); +6.2 at FF (shift) | sign-off, run 13 |
| skew within core_clk | <= 60 ps | 31.0 ps | `make check-clock`, run 13 |
| max transition, signals | <= 150 ps | none over, both modes, SS, TT and FF | sign-off, run 13 |
| max transition, clock nets at SS | <= 80 ps | 73.5 ps | `make check-clock`, run 13 |
| SLVT share of cells | <= 28% | 13.26% | `make check-clock`, run 13 |
| static IR drop per rail at SS | <= 2.5% | VDD 1.15% (7.26 mV), VSS 1.16% (7.33 mV) at 242 mW | sign-off, run 13 |
| die area | <= 100,500 um² | 100,325 um² | sign-off goals, run 13 |
| starting utilization | 62% within 1 point | 62.0% | `make check-final`, run 13 |
| router violations, DRC deck, LVS | 0, pass, pass | 0, pass, pass | sign-off, run 13 |
| lookups per cycle (workload) | >= 0.95 | 0.970 | sign-off goals, run 13 |
| read lines per cycle | >= 0.475 | 0.475 | sign-off goals, run 13 |
| write lines per cycle | >= 0.475 | 0.499 | sign-off goals, run 13 |
| idle read command (cycles) | <= 6 | 6 | sign-off goals, run 13 |
| row-buffer first beat (cycles) | <= 7 | 7 | sign-off goals, run 13 |
| cells, macros | at most 156,000 synthesized cells (the ceiling) | 109,073 synthesized cells (157,942 placed), 32 macros | sign-off size check, run 13 |
| B0 instances touched | <= 3% | 0.29% (465 of 158,003) | `make eco-check`, run 12 (run 7, on run 13's A0) |
| B0 hold buffers | < 7% of cell area | 5.31% | `make eco-check`, run 12 (run 7, on run 13's A0) |

The plan's first estimate of about 78,000 placed instances and 40 macros
was made for 16 subarray groups. The bank is built with 8 (see *llc_bank
plan*, Size), and the specification's size at 8 groups is what synthesis
gave at RTL freeze: 107,958 cells (17,002 um²) and 32 macros (44,212 um²),
now 109,073 cells after the return-buffer change. Placement, the tree,
repair and port buffers bring that to 157,942 placed cells.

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
- The whole sign-off of A0 on the layout of `4f2a6b0` (run 13): every check
  of the command passes, the constraint audit's checks (sdc, constrained,
  exceptions, clocks) included, and `runs/signoff.csv` holds its figures.
- The project's own checks, each seen to fail on a bad input kept in
  `tests/cases/`: floorplan and scan targets (starting utilization,
  keep-out, pin sides, macro orientation, chains, routing layers), skew,
  clock transition and SLVT share, a scan shift through every chain of the
  routed netlist at 100 MHz on both clocks, a four-state reset simulation
  on the RTL and the synthesized netlist, routed slack and router
  violations against `signoff/pending`, and B0's instances touched and
  hold-buffer area.
- Hand-off views (`make handoff`): GDS, LEF abstract, a timing model per
  corner, netlist, SPEF and an SDC per mode, each read back by the kind of
  tool that takes it. They are built from the database, never committed.
- The block is flat, so no flat-timing script across a hierarchy is needed.

Open:

- The B0 revision is not signed off. On run 13's A0 the ECO stage touches
  0.29% of the cells, keeps hold buffers at 5.31% of the cell area and is
  proved equal to the RTL (`make eco-equiv`). Sign-off of the previous ECO
  run passed slack (10 ps hold uncertainty) and the frozen check, and
  failed on 24 pins over B0's 100 ps transition limit; the current stage
  leaves 8 in the flow's reading and has not been through sign-off
  (`runs/12-b0-eco.rst`). A whole B0 run, B0's hand-off views and release
  1.0 are not done. The A0 hand-off views were built and read back only on
  a copy of the run 09 layout.
- Weaknesses seen and not fixed: the return-buffer hand-over of a slot
  whose last beat the ring still holds is reached only twice by the
  committed bench, and was exercised by a scratch stress run only
  (`runs/10-read-return.rst`); two of twelve bench seeds stay under 0.475
  read lines per cycle, one of them under the bound of its request mix;
  the chip's bump pitch is unknown to the block, so its IR figure assumes
  every M9 strap fed.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the
proofs of both surviving mutants, the reset simulation, synthesis,
floorplan, power grid and placement, the placed-slack check, the floorplan
and scan check, sign-off's early checks on the placed DEF, the clock tree
with hold repair in both modes, routing and finishing to GDS, the routed
slack and router-violation check against `signoff/pending`, the scan shift
simulation on the routed netlist, and equivalence of the synthesized and
finished netlists with the RTL. A clean clone ran it in 35 minutes at
`dbea8f9` on this machine, with the whole sign-off run beside it; the
commits after it change documents only.

`make signoff` rebuilds the layout to GDS and runs the whole sign-off
command (`SIGNOFF_JOBS=4` by default), then the project's own checks
(`route-slack`, `check-final`, `check-clock`, `scan-sim`, `reset-sim`); it
fails if any of them fails. It runs outside CI.

Other targets: `make bench` (the twelve runs in Verilator),
`make queue-proof`, `make plru-proof`, `make model` (the Murphi models;
needs Debian's `rumur`), `make picture`, `make congestion-map`, `make eco`,
`make eco-check`, `make eco-equiv` and `make handoff` (`handoff-a0`,
`handoff-b0`).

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
