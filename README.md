# llc_bank

`llc_bank` is the controller of one 1 MB bank of a server processor's eDRAM
last-level cache, built in the ASAP7 kit for 1.18 GHz (an 847 ps core clock),
with a 1.25 GHz grade (800 ps) on the same outline, pins and memories.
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
layout as the releases): the memories, the placement density of the cells
(blue sparse to red dense), and the fuse keep-out in the south-east corner,
with the routing and the power grid hidden. The grade's routing demand on
the same floorplan is in `runs/16-grade-1250.rst`.

## Release 1.2

Release 1.2 is commit `bc8669a` (tag `v1.2`). Three databases are delivered
from it, each built by `make` from committed files:

- **A0**, the routed layout of the flow at 847 ps, and **B0**, the ECO on it
  for the B0 stepping's aging margins (10 ps hold uncertainty, 100 ps
  signal transition). Both are **signed off** and unchanged from release
  1.1: rebuilt at `bc8669a`, their DEFs are byte for byte release 1.1's and
  their GDS files too but for the write dates (`make release-check`, run in
  CI). Their whole runs of release 1.1 (run 15, `runs/15-release.rst`)
  ended with `SIGNOFF PASS llc_bank: 28 passed` and `SIGNOFF PASS
  llc_bank_b0: 29 passed`. At `bc8669a` A0's slack and electrical checks
  were run again, since A0's constraint files gained a guard that lets the
  grade set the period: they read the same figures (+35.6 ps setup, +6.2 ps
  hold).
- **llc_bank_1250**, the 1.25 GHz grade: A0's RTL and memories laid out for
  an 800 ps core clock with B0's aging margins, in A0's outline, with A0's
  pins and M8/M9 mesh (`make g1250-finish`). It is **signed off**: the
  whole run of `make signoff-1250` from a clean clone of `bc8669a` ended
  with `SIGNOFF PASS llc_bank_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`,
  and the project's own checks after it passed (`runs/16-grade-1250.rst`).

`signoff/pending` is empty. The commits after `bc8669a` change documents
and run records only.

Release 1.1 (`3eb61fa`, tag `v1.1`) delivered A0 and B0, and release 1.0
(`2348c59`, tag `v1.0`) A0 and a B0 that missed one pin (`runs/14-release.rst`).

**RTL freeze** was declared at commit `a30c51a`, and the outline was fixed
with it. The return-buffer change of commit `222c2c3` (`runs/10-read-return.rst`)
is the one RTL change since; the grade uses the same RTL. The outline is a
core of 506.844 x 194.940 um in a die of 509.004 x 197.100 um (100,325 um²),
at 62.0% starting utilization of the cells and memories at 847 ps (62.2% at
800 ps).

## Targets and results

Each column names the run and commit of its figures: A0 and B0 from the
whole sign-off runs of release 1.1 (run 15), the grade from the whole run
of release 1.2 (run 16). Where the sign-off command does not measure a
figure it comes from the project's own checks on the same layout, run by
`make signoff`, `make signoff-b0` and `make signoff-1250`. Timing is at SS
(0.63 V, 100 C) with 5% OCV and 25 ps setup uncertainty unless a corner is
named.

| target | A0 limit | A0: run 15, `3eb61fa` | B0 limit | B0: run 15, `3eb61fa` | grade limit | grade: run 16, `bc8669a` | source |
|---|---|---|---|---|---|---|---|
| setup slack, 25 ps uncertainty | >= 0 at 847 ps | +35.6 ps at SS, +173.6 at TT, +231.4 at FF (func); outputs +88.6 at SS; shift +238.8 at SS | >= 0 at 847 ps | +22.3 ps at SS, +173.1 at TT, +231.6 at FF (func); outputs +55.2 at SS; shift +238.3 at SS | >= 0 at 800 ps | +12.4 ps at SS, +132.4 at TT, +180.9 at FF (func); outputs +47.8 at SS; shift +342.9 at SS | sign-off |
| hold slack | >= 0 with 6 ps uncertainty | +23.5 ps at SS, +14.5 at TT, +7.6 at FF (func); +6.2 at FF (shift) | >= 0 with 10 ps uncertainty | +20.5 ps at SS, +10.9 at TT, +3.7 at FF (func); +2.3 at FF (shift) | >= 0 with 10 ps uncertainty | +22.2 ps at SS, +12.1 at TT, +1.4 at FF (func); +1.4 at FF (shift) | sign-off |
| max transition, signal nets | <= 150 ps | none over, both modes, SS, TT and FF | <= 100 ps | none over (worst 94.2 ps at SS) | <= 100 ps | none over (worst 89.8 ps at SS) | sign-off |
| max transition, clock nets at SS | <= 80 ps | 73.5 ps | <= 80 ps | 73.7 ps | <= 80 ps | 69.7 ps | `check-clock`, `eco-check-clock`, `g1250-check-clock` |
| skew within core_clk | <= 60 ps | 31.0 ps | <= 60 ps | 30.6 ps | <= 60 ps | 30.2 ps | as above |
| SLVT share of cells | <= 28% | 13.26% | <= 28% | 13.36% | <= 28% | 16.00% | as above |
| static IR drop per rail at SS | <= 2.5% | VDD 1.15%, VSS 1.16% at 242 mW | <= 2.5% | VDD 1.15%, VSS 1.16% at 243 mW | <= 2.5% | VDD 1.19%, VSS 1.21% at 261 mW | sign-off |
| die area | <= 100,500 um² | 100,325 um² | <= 100,500 um² | 100,325 um² (A0's, frozen) | <= 100,500 um² | 100,325 um² (A0's, frozen) | sign-off goals |
| starting utilization | 62% within 1 point | 62.0% | -- | A0's placement | 62% within 1 point | 62.2% | `check-final` |
| router violations, DRC deck, LVS | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | sign-off |
| equivalence with the RTL | proved | pass | proved | pass (and `eco-equiv` in CI) | proved | pass (and `g1250-equiv` in CI) | sign-off; equivalence in make |
| frozen against A0 | -- | -- | ports, logic, tree, pins, outline, M8/M9 mesh | pass | ports, pins, pin order, outline, M8/M9 mesh | pass | sign-off |
| instances touched by the ECO | -- | -- | <= 3% | 1.13% (1,791 of 158,003) | -- | -- | `eco-check` |
| hold buffers, share of cell area | -- | 5.31% | < 7% | 5.30% | -- | 5.94% | `eco-check`; the grade's flow report |
| lookups, read lines, write lines per cycle | >= 0.95, 0.475, 0.475 | 0.970, 0.475, 0.499 | same RTL | 0.970, 0.475, 0.499 | >= 0.95, 0.475, 0.475 | 0.970, 0.475, 0.499 | sign-off goals |
| idle read command, row-buffer first beat (cycles) | <= 6, 7 | 6, 7 | same RTL | 6, 7 | <= 6, 7 | 6, 7 | sign-off goals |
| cells, macros | at most 156,000 synthesized | 109,073 synthesized, 157,971 placed, 32 macros | same | 109,073 synthesized, 158,449 placed, 32 macros | at most 156,000 synthesized | 111,656 synthesized, 183,509 placed, 32 macros | synthesis; sign-off's placed count |

Placed cells are given as the sign-off command counts them (taps, fill and
memories aside); the README of release 1.1 gave 157,942 and 158,420 for A0
and B0 by an older count. The grade's IR figures assume every M9 strap fed,
as A0's do.

The plan's first estimate of about 78,000 placed instances and 40 macros
was made for 16 subarray groups. The bank is built with 8 (see *llc_bank
plan*, Size), and the specification's size at 8 groups is what synthesis
gave at RTL freeze: 107,958 cells (17,002 um²) and 32 macros (44,212 um²),
now 109,073 cells after the return-buffer change (111,656 at 800 ps).

## What is closed and what is open

`doc/status.rst` holds the full list. In short:

- Closed: the specification and its documents, the RTL and its
  self-checking bench, the flow from synthesis to GDS, the whole sign-off
  of all three databases (`runs/`), the B0 ECO, the 1.25 GHz grade, the
  project's own checks with their failing cases, and the hand-off views of
  A0, B0 and the grade (`make handoff`, `doc/integration.rst`).
- Open: nothing in `signoff/pending`.
- Weaknesses seen and not fixed, listed in `doc/status.rst`: among them
  the thin hold margins at FF (B0 +2.3 ps in shift, the grade +1.4 ps), the
  grade's setup margin (+12.4 ps) that moves by about 15 ps with placement
  and the tree, and the return-buffer hand-over that the bench reaches only
  twice.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the
proofs of both surviving mutants, the reset simulation, A0 from synthesis
to GDS with its placed and routed slack, floorplan and scan checks,
sign-off's early checks on the placed DEF, the scan shift simulation and
equivalence with the RTL, then the B0 ECO with its touched and hold-area
checks and equivalence, A0 and B0 against release 1.1's digests
(`release-check`), and the grade to a routed database with its routed
slack and its equivalence with the RTL (`g1250-ci`).
A clean clone of `bc8669a` ran `.ci/run` with an empty HOME in 51 minutes
on this machine, beside the grade's whole sign-off run; its A0 and B0
databases passed `release-check`, and its grade's DEF was byte for byte
the one signed off.

`make signoff`, `make signoff-b0` and `make signoff-1250` each build their
database and run its whole sign-off, then the project's own checks
(`route-slack`, `check-final`, `check-clock`, `scan-sim`, `reset-sim` for A0
and the grade; `eco-check`, `eco-check-clock`, `eco-equiv` for B0). Each
fails if any of its steps fails, and they run outside CI. A whole run takes
about three hours (the grade's: 171 minutes from a clean clone, with
`SIGNOFF_JOBS=12`) on this machine, most of it in the sign-off command's audit of the
constraints; two side by side need about 40 GB of memory.

Any A0 target runs for the grade as `g1250-TARGET` (`g1250-finish`,
`g1250-check-clock`, ...) in `build/g1250`. Other targets: `make bench`,
`make queue-proof`, `make plru-proof`, `make model` (the Murphi models;
needs Debian's `rumur`), `make picture`, `make congestion-map`, `make eco`,
`make eco-check`, `make eco-equiv`, `make eco-picture`, `make release-check`
and `make handoff` (`handoff-a0`, `handoff-b0`, `handoff-g1250`).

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
| `constraints/` | one SDC per mode (`func`, `shift`), B0's (`b0_func`, `b0_shift`) and the grade's (`g1250_func`, `g1250_shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and finishing scripts, the grade's settings (`g1250.tcl`), hand-off view scripts, the congestion map |
| `eco/` | the B0 ECO stage on A0's routed database |
| `tools/` | the tool layer: make recipes, synthesis, equivalence and simulation scripts, the layout hooks |
| `tests/` | the project's own checks and their failing cases |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table, model notes, status |
| `runs/` | the table of runs, a record of each, `signoff.csv` and release 1.1's layout digests |
