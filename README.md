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

![routed layout](runs/07-routing.png)

The block is **not signed off**. It is routed and streamed to GDS. A whole
sign-off run on it had given verdicts for 20 of its checks, and was still
auditing the constraints, when these figures were written
(`runs/08-signoff.rst`); every miss it has reported is in
`signoff/pending`. Routed setup misses by about 90 to 115 ps.

**RTL freeze** is declared at commit `a30c51a`. From there on an RTL change
needs a reason from a report, a review or a failing test. The outline fixed
with it is a core of 556.686 x 214.110 um in a die of 558.846 x 216.270 um.

## Targets and results

Figures come from the layout of commit `c5a35d6` (runs/07 and runs/08; the
layout scripts of the head commit are the same), from the sign-off run where
it measures the figure and from the flow's own reports otherwise. Timing is
at SS (0.63 V, 100 C) with 5% OCV.

| target | limit | measured | source |
|---|---|---|---|
| setup slack at 1.18 GHz, 25 ps uncertainty | >= 0 | -89.0 ps at SS, 266 endpoints (sign-off); -114.8 ps (flow) | runs/08, runs/07 |
| hold slack, 6 ps uncertainty (A0), SS and FF | >= 0 | met in both modes at SS, TT and FF (sign-off) | runs/08 |
| skew within core_clk | <= 60 ps | 65.6 ps (`make check-clock`) | runs/07 |
| max transition, signals | <= 150 ps | 1,732 pins over at SS, worst 1.33 ns on scan_in[3] (sign-off) | runs/08 |
| max transition, clock nets at SS | <= 80 ps | 85.2 ps (`make check-clock`) | runs/07 |
| SLVT share of cells | <= 28% | 14.10% | runs/07 |
| static IR drop per rail | <= 2.5% | not finished in the sign-off run | runs/08 |
| lookups per cycle (workload) | >= 0.95 | 0.967 | bench |
| read lines per cycle | >= 0.475 | 0.472 | bench |
| write lines per cycle | >= 0.475 | 0.495 | bench |
| idle read command (cycles) | <= 6 | 6 | bench |
| row-buffer first beat (cycles) | <= 7 | 7 | bench |
| refresh age of every row | <= 47,200 cycles | 45,647 | bench |
| planned size | about 78,000 placed, 40 macros | 157,941 routed cells, 32 macros | runs/07 |
| starting utilization | 62% | 51.4% (height floor) | runs/07 |
| B0 hold buffers | < 7% of cell area | 3.93% in A0 (939.9 um2) | runs/07 |
| B0 nets over 100 ps, hold ends under 10 ps at FF | counted for B0 | 2,795 at SS, 661 | runs/07 |

## What is closed and what is open

Closed:

- The specification (`doc/plan.rst`), the port and register contract
  (`doc/interface.rst`), integration notes and the review table
  (`doc/design_review.rst`).
- Murphi models of the ring protocol and the tag pipeline (`make model`),
  each seen to fail with its rule switched off (`doc/model_check.rst`).
- The whole RTL at GROUPS = 8, and a self-checking testbench of twelve runs
  that passes sign-off's bench, coverage (90% lines and branches) and mutant
  checks.
- The flow from synthesis to GDS in make: floorplan, power grid, scan swap
  and 32 chains stitched by location, placement, clock tree with the SRAM
  clock pins on the register tree, global and detailed routing with repair
  on extracted wires, fill, SPEF and the GDS merge.
- The project's own checks, each seen to fail on a bad input kept in
  `tests/cases/`: floorplan and scan targets (utilization, keep-out, pin
  sides, macro orientation, chains, routing layers), skew, clock transition
  and SLVT share, a scan shift through every chain of the routed netlist at
  100 MHz on both clocks, a four-state reset simulation on the RTL and the
  synthesized netlist, and routed slack and router violations against
  `signoff/pending`.
- The block is flat, so no flat-timing script across a hierarchy is needed.

Open (each row in `signoff/pending`, with its figure):

- Routed setup: -89.0 ps at SS in the sign-off run (266 endpoints), -114.8 ps
  on the flow's extraction, on the read path's lane select; three group
  command outputs miss by up to 12.0 ps. Hold is met everywhere.
- Slew: 1,732 pins over 150 ps at SS, most behind the scan enable, the test
  mode and the scan inputs, which the functional case analysis hides from
  repair; nine scan inputs have no port buffer.
- DRC: two rules on the power grid's M5 to M8 via stacks (M6 width, V7
  enclosure), and 13 router violations where memories abut.
- Skew within core_clk 65.6 ps and clock transition 85.2 ps, against 60 and
  80 ps (`make check-clock`).
- The workload's read-line goal, 0.472 against 0.475. The return path runs
  at about 95% of the line rate, and the figure moves by about 0.01 from
  seed to seed.
- The sign-off run's remaining checks (sdc, constrained, exceptions, clocks,
  routing, macros, power, IR drop, levels, goals) had no verdict yet, and
  `runs/signoff.csv` is not written.
- The fixes for the router violations, the test-net slews and a 24 ps gain
  from the layout tool's routed-timing forecast were tried in scratch
  builds, each moved the placement, and none is in the flow yet
  (`runs/08-signoff.rst`).
- The size: 157,941 routed cells against the planned 78,000, and 32 macros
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
simulation on the routed netlist, and equivalence of the synthesized and
finished netlists with the RTL. A clean clone ran it in 27 minutes at `b773bd3` on this machine, with the sign-off run beside it.

`make signoff` rebuilds the layout to GDS and runs the whole sign-off
command (`SIGNOFF_JOBS=4` by default), then the project's own checks
(`route-slack`, `check-final`, `check-clock`, `scan-sim`, `reset-sim`); it
fails if any of them fails. It runs outside CI.

Other targets: `make bench` (the twelve runs in Verilator), `make model`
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
| `tools/` | the tool layer: make recipes, synthesis, equivalence and simulation scripts, the route hook |
| `tests/` | the project's own checks and their failing cases |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table, model notes |
| `runs/` | the table of runs, a record of each, and `signoff.csv` |
