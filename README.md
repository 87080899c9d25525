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

![routed layout](runs/09-closing.png)

The block is **not signed off**. It is routed and streamed to GDS, and on
the layout of commit `0ff6408` the sign-off command finds setup and hold
met in both modes at SS, TT and FF, and no slew or capacitance miss
(`runs/09-closing.rst`). What is still open is listed below and in
`signoff/pending`. A whole sign-off run has not been completed: its audit of
the constraints traces the 3,162 ports one by one on the routed layout, in
two passes for each mode, one mode after the other. The shift mode's audit
took 2 hours 9 minutes, so a whole run needs about seven hours
(`runs/08-signoff.rst`).

**RTL freeze** is declared at commit `a30c51a`. From there on an RTL change
needs a reason from a report, a review or a failing test. The outline fixed
with it is a core of 556.686 x 214.110 um in a die of 558.846 x 216.270 um.

## Targets and results

Figures come from the layout of commit `0ff6408` (run 09, build e), from the sign-off
command's `--only` runs where it measures the figure and from the flow's own
reports otherwise. Timing is at SS (0.63 V, 100 C) with 5% OCV unless a
corner is named.

| target | limit | measured | source |
|---|---|---|---|
| setup slack at 1.18 GHz, 25 ps uncertainty | >= 0 | +19.9 ps at SS, +134.0 at TT, +160.2 at FF (sign-off, functional mode; shift mode +285.9 at SS); +17.3 ps (flow) | runs/09 |
| hold slack, 6 ps uncertainty (A0) | >= 0 | +11.4 ps at SS, +10.1 at TT, +2.0 at FF (sign-off, both modes) | runs/09 |
| skew within core_clk | <= 60 ps | 47.8 ps (`make check-clock`) | runs/09 |
| max transition, signals | <= 150 ps | no pin over it at SS, TT or FF in either mode (sign-off) | runs/09 |
| max transition, clock nets at SS | <= 80 ps | 120.0 ps at an SRAM clock buffer (`make check-clock`) | runs/09 |
| SLVT share of cells | <= 28% | 16.36% | runs/09 |
| static IR drop per rail | <= 2.5% | not measured: the sign-off runs have not reached it | runs/08 |
| lookups per cycle (workload) | >= 0.95 | 0.967 | bench |
| read lines per cycle | >= 0.475 | 0.472 | bench |
| write lines per cycle | >= 0.475 | 0.495 | bench |
| idle read command (cycles) | <= 6 | 6 | bench |
| row-buffer first beat (cycles) | <= 7 | 7 | bench |
| refresh age of every row | <= 47,200 cycles | 45,647 | bench |
| planned size | about 78,000 placed, 40 macros | 162,087 routed cells, 32 macros | runs/09 |
| starting utilization | 62% | 51.4% (height floor) | runs/07 |
| B0 hold buffers | < 7% of cell area | 3.97% in A0 (950.1 um2) | runs/09 |
| B0 nets over 100 ps, hold ends under 10 ps | counted for B0 | 1,723 nets at SS, 94 at FF; 210 hold ends at FF | runs/09 |

## What is closed and what is open

Closed:

- The specification (`doc/plan.rst`), the port and register contract
  (`doc/interface.rst`), integration notes and the review table
  (`doc/design_review.rst`).
- Murphi models of the ring protocol and the tag pipeline (`make model`),
  each seen to fail with its rule switched off (`doc/model_check.rst`).
- The whole RTL at GROUPS = 8, and a self-checking testbench of twelve runs
  that passes sign-off's bench, coverage (90% lines and branches) and mutant
  checks. Of the two mutants that survive, the request-queue one is proved
  to change no output of the queue (`make queue-proof`,
  `tests/queue_proof.rst`).
- The flow from synthesis to GDS in make: floorplan, power grid, scan swap
  and 32 chains stitched by location, placement, clock tree with the SRAM
  clock pins on the register tree, global and detailed routing with repair
  on extracted wires, fill, SPEF and the GDS merge.
- Setup and hold in both modes at SS, TT and FF, slew and capacitance, the
  DRC deck on its 247 sampled windows, and skew within core_clk, on the
  layout of `0ff6408`.
- The project's own checks, each seen to fail on a bad input kept in
  `tests/cases/`: floorplan and scan targets (utilization, keep-out, pin
  sides, macro orientation, chains, routing layers), skew, clock transition
  and SLVT share, a scan shift through every chain of the routed netlist at
  100 MHz on both clocks, a four-state reset simulation on the RTL and the
  synthesized netlist, and routed slack and router violations against
  `signoff/pending`.
- The block is flat, so no flat-timing script across a hierarchy is needed.

Open (the rows of `signoff/pending` carry their figures):

- A whole sign-off run. Started on run 07's layout, it gave verdicts for 23
  checks in 98 minutes and then spent its time in the constraint audit
  (`runs/08-signoff.rst`); the checks after the audit (sdc, constrained,
  exceptions, clocks, routing, macros, IR drop, levels, goals, faults) have
  no result on a routed layout. `runs/signoff.csv` holds the three figures
  (period, setup and hold slack) that `signoff run --only
  slack,electrical,drc --record` wrote on the layout of `0ff6408`.
- Three outputs without a port buffer (grp_cmd_valid[6], grp_wr_valid[2],
  grp_wr_valid[6]); buffering every port moved the placement and lost
  setup, so it was not kept.
- 13 router violations where back-to-back memories abut (the memories are
  black boxes in the GDS, and the sign-off deck passes).
- Clock transition 120.0 ps against 80 ps, where five SRAM clock buffers
  hang on one 140 um leaf net of the tree.
- The workload's read-line goal, 0.472 against 0.475. The return path runs
  at about 95% of the line rate, and the figure moves by about 0.01 from
  seed to seed.
- The pLRU sweep-row mutant (24) survives the bench, and sign-off's own
  analysis leaves it undecided, so it still counts as a survivor.
  `make plru-proof` proves that it changes no output of the tag pipe for
  any input once a reset has been applied (`tests/plru_proof.rst`).
- The size: 162,087 routed cells against the planned 78,000, and 32 macros
  against 40 (`runs/03-eight-groups.rst`); the starting utilization is
  51.4% against 62%, set by the height floor.
- The B0 ECO.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the
reset simulation, synthesis, floorplan, power grid and placement, the
placed-slack check, the floorplan and scan check, sign-off's early checks
on the placed DEF, the clock tree, routing and finishing to GDS, the routed
slack and router-violation check against `signoff/pending`, the scan shift
simulation on the routed netlist, equivalence of the synthesized and
finished netlists with the RTL, and the proof of the request-queue mutant.
A clean clone ran it in 32 minutes at `97d037f` on this machine (the head
after it changes only documents), with two sign-off runs beside it.

`make signoff` rebuilds the layout to GDS and runs the whole sign-off
command (`SIGNOFF_JOBS=4` by default), then the project's own checks
(`route-slack`, `check-final`, `check-clock`, `scan-sim`, `reset-sim`); it
fails if any of them fails. It runs outside CI.

Other targets: `make bench` (the twelve runs in Verilator), `make queue-proof`, `make model`
(the Murphi models; needs Debian's `rumur`), `make picture`.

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
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and finishing scripts |
| `tools/` | the tool layer: make recipes, synthesis, equivalence and simulation scripts, the layout hooks |
| `tests/` | the project's own checks and their failing cases |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table, model notes |
| `runs/` | the table of runs, a record of each, and `signoff.csv` |
