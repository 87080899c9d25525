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

![placement at eight groups](runs/05-line-order.png)

The block is **not signed off**. It is placed, with setup slack on
placement estimates within 5% of the period, but not yet routed.

## Targets and results

Figures come from the commit `22683df` (runs/05, a clean CI run) unless another run is named. Timing is at
SS (0.63 V, 100 C) with 5% OCV.

| target | limit | measured | source |
|---|---|---|---|
| setup slack at 1.18 GHz, 25 ps uncertainty | >= 0 | -30.71 ps, placement estimate | runs/05 |
| hold slack, 6 ps uncertainty (A0) | >= 0 | +15.00 ps, ideal clocks | runs/05 |
| skew within core_clk | <= 60 ps | 39.2 ps flop spread after the tree | runs/06 |
| max transition, signals / clocks | 150 / 80 ps | not measured after routing | |
| SLVT share of cells | <= 28% | 11.0% | runs/05 |
| static IR drop per rail | <= 2.5% | not run | |
| lookups per cycle (workload) | >= 0.95 | 0.967 | runs/05 bench |
| read lines per cycle | >= 0.475 | 0.472 | runs/05 bench |
| write lines per cycle | >= 0.475 | 0.495 | runs/05 bench |
| idle read command (cycles) | <= 6 | 6 | runs/05 bench |
| row-buffer first beat (cycles) | <= 7 | 7 | runs/05 bench |
| refresh age of every row | <= 47,200 cycles | 45,647 | runs/05 bench |
| planned size | about 78,000 placed, 40 macros | 144,568 placed, 32 macros | runs/05 |
| B0 hold buffers, instances touched | < 7% area, <= 3% | not run | |

## What is closed and what is open

Closed:

- The specification (`doc/plan.rst`), the port and register contract
  (`doc/interface.rst`), integration notes and the review table
  (`doc/design_review.rst`).
- Murphi models of the ring protocol and the tag pipeline (`make model`),
  each seen to fail with its rule switched off (`doc/model_check.rst`).
- The whole RTL at GROUPS = 8, and a self-checking testbench of twelve runs
  that passes sign-off's bench, coverage and mutant checks.
- Synthesis, floorplan, power grid, scan swap and 32 stitched chains, and
  placement; the floorplan and scan check (`make check`); sign-off's early
  checks of the constraints and taps (`make early`); equivalence of the
  synthesized and placed netlists with the RTL (`make equiv`).

Open (each row in `signoff/pending`):

- Placed setup slack, -30.71 ps on placement estimates (47 endpoints in the
  tag syndrome registers, the write-buffer ready flag and the tag queue).
  Routed timing is not known yet.
- The workload's read-line goal, 0.472 against 0.475. The return path runs
  at about 95% of the line rate, and the figure moves by about 0.01 from
  seed to seed.
- The size: 144,568 placed instances against the planned 78,000, and 32
  macros against 40. `runs/03-eight-groups.rst` gives the group-count study.
  The synthesized count, 108,537, is close to the 110,000 that a whole
  sign-off run fits on this machine.
- Routing, GDS, the whole sign-off run and the B0 ECO. The back-end scripts
  exist (`flow/cts.tcl`, `flow/route.tcl`, `flow/finish.tcl`) but are not
  yet in make. On run 05's placement the clock tree gave -16.2 ps setup
  and +12.0 ps hold at SS, and global routing still overflowed by 59,772
  tracks, mostly on M6 along the tiers (`runs/06-clock-tree.rst`).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, then
synthesis, floorplan, power grid and placement, the placed-slack check
against `signoff/pending`, the floorplan and scan check, sign-off's early
checks on the placed DEF, and equivalence. It took 16 minutes on 8
threads.

Other targets: `make bench` (the twelve runs in Verilator), `make model`
(the Murphi models; needs Debian's `rumur`), `make picture`, and
`make signoff` (the whole sign-off run, outside CI).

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
| `tools/` | the tool layer: make recipes, synthesis and equivalence scripts |
| `tests/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table, model notes |
| `runs/` | the table of runs and a record of each |
