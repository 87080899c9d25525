# llc_bank

`llc_bank` is the controller of one 1 MB bank of a server processor's eDRAM
last-level cache, built in the ASAP7 kit for 1.18 GHz (an 847 ps core clock),
with a 1.25 GHz grade (800 ps) on the same outline, pins and memories.
It sits between the ring stop on its west edge and the eDRAM subarray groups
that abut its north and south edges. Each cycle it looks up one request in a
16-way, 1,024-set tag array held in SEC-DED-protected SRAM macros, schedules
array commands around per-group busy timers and hidden refresh, serves reads
that meet a busy group from per-group row buffers, and can move one 64-byte
line every two cycles in each direction. A register ring node on its own 100 MHz
clock holds the refresh settings and error counters. One database serves all
96 banks of the chip. The bank is built with GROUPS = 8 subarray groups.

![congestion of A0 after global routing](runs/20-a0-congestion.png)

The picture shows the routing demand of A0's layout of release 1.5 after
global routing (run 20, blue low to red over capacity) over the memories:
the spine between the north and south tiers and the channel between the two
tag blocks carry the most.

## Release 1.5

Release 1.5 is the head of `main`. Its tree stage reads the arrival of
each SRAM clock pin on the placed tree and pads a pin that comes more than
4 ps ahead of its aim, and the aim is never more than 35 ps before the
latest flop (`937a42a`). The skew over every flop and SRAM clock pin of
core_clk fell from 63.0 ps to 52.3 ps on A0. The workload run now offers
exactly half READs and half full WRITEs, the mix for which the throughput
goals are stated (`a7ab38f`), and reads 0.492 read lines a cycle at seed 1.
B0's ECO keeps 7% of the transition limit in hand and its rounds end only
once no net is over that target (`fe7b5cc`). No RTL changed
(`runs/20-skew.rst`).

A0's and the grade's databases come from commit `937a42a`, B0's from the
ECO of commit `fe7b5cc` on that A0 layout (run 20); every database was
built at 8 threads. The commits after them change documents, run records,
digests and the grade's sign-off patience only.

Sign-off of release 1.5 (whole runs of the sign-off command on clean
clones, each followed by the project's own checks on the same layout):

- **A0**: **signed off** (run 20, clean clone of `937a42a`). `signoff run
  signoff/llc_bank.toml` ended with `SIGNOFF PASS llc_bank: 28 passed`
  after about 3 h 32 min beside two other whole runs, and every project
  check after it passed: routed slack, the floorplan and scan check, the
  clock check (skew 52.3 ps), the scan shift and both reset simulations.
- **B0**: **signed off** (run 20, clean clone of `fe7b5cc`, on the ECO of
  that commit). `signoff run signoff/llc_bank_b0.toml` ended with
  `SIGNOFF PASS llc_bank_b0: 29 passed` after about 3 h 2 min, and the
  ECO's checks after it passed: instances touched (0.55%), hold-buffer
  area (4.12%), the clock check (skew 52.4 ps) and equivalence with the
  RTL. A first B0 run, on the ECO of `937a42a`, failed electrical on one
  pin at 100.03 ps and was stopped; the ECO's margin was raised from 5% to
  7% of the limit for it.
- **The grade**: **not signed off** (run 20, clean clone of `937a42a`).
  `signoff run signoff/llc_bank_1250.toml` ended with `SIGNOFF FAIL
  llc_bank_1250: 25 passed; failed: clocks, sdc, constrained, exceptions`
  after 13,106 s. The four failed checks are the constraint audit, which
  runs on one thread and had not finished after its 180-minute time-out
  beside two other whole runs with the machine in swap; no check failed
  on a figure. Every other check passed, goals among them, and so did every
  project check after it (clock check 43.8 ps). Its patience is now 6
  (`signoff/llc_bank_1250.toml`). A run of the four audit checks alone
  (`--only`) was started after it and had not ended when this was written.

The ECO's last slew mend (`86e386c`) stays in the ECO stage and acts only
on nets over the slew target; on release 1.5's A0 it finds none. Release
1.4 (`d38661f`), release 1.3 (`b8f08f8`), release 1.2 (`bc8669a`),
release 1.1 (`3eb61fa`) and release 1.0 (`2348c59`) are replaced. The
checks of a rebuild against the digests of releases 1.4, 1.3 and 1.1
(`runs/release-1.4-digests.txt`, `runs/release-1.3-digests.txt`,
`runs/release-1.1-digests.txt`) run at `d38661f`, `b8f08f8` and `ea4e9e0`
(`make release-check` there); at the head it compares with release 1.5's.

**RTL freeze** was declared at commit `a30c51a`, and the outline was fixed
with it. The RTL changes since are the return-buffer change of commit
`222c2c3` (`runs/10-read-return.rst`), the three mends of release 1.3
(`runs/17-mend.rst`) and release 1.4's mend of the issue pick
(`runs/19-mend.rst`); the grade uses the same RTL. The outline is a core
of 506.844 x 194.940 um in a die of 509.004 x 197.100 um (100,325 um²), at 62.0% starting utilization of
the cells and memories at 847 ps (62.3% at 800 ps).

## Targets and results

A0's and the grade's columns come from their run 20 layouts (commit
`937a42a`), B0's from run 20's ECO (commit `fe7b5cc`): the sign-off
command's whole runs named above where it measures a figure, else the
project's own checks on the same layout (`make signoff`, `make
signoff-b0`, `make signoff-1250` run them). Timing is at SS (0.63 V,
100 C) with 5% OCV and 25 ps setup uncertainty unless a corner is named.
Misses are in bold.

| target | A0 limit | A0 | B0 limit | B0 | grade limit | grade | source |
|---|---|---|---|---|---|---|---|
| setup slack, 25 ps uncertainty | >= 0 at 847 ps | +17.9 ps at SS, +159.8 at TT, +216.7 at FF (func); shift +390.1 at SS | >= 0 at 847 ps | +10.4 ps at SS, +158.0 at TT, +215.8 at FF (func); shift +388.8 at SS | >= 0 at 800 ps | +27.8 ps at SS, +130.4 at TT, +186.7 at FF (func); shift +276.7 at SS | sign-off |
| hold slack | >= 0 with 6 ps uncertainty | +20.0 ps at SS, +11.0 at TT, +5.1 at FF (func and shift) | >= 0 with 10 ps uncertainty | +19.2 ps at SS, +10.9 at TT, +3.7 at FF (func); +3.5 at FF (shift) | >= 0 with 10 ps uncertainty | +17.2 ps at SS, +11.0 at TT, +1.9 at FF (func and shift) | sign-off |
| max transition, signal nets | <= 150 ps | none over (worst 133.8 ps at SS) | <= 100 ps | none over (worst 99.0 ps at SS) | <= 100 ps | none over (worst 89.4 ps at SS) | sign-off |
| max transition, clock nets at SS | <= 80 ps | 68.5 ps | <= 80 ps | 68.5 ps | <= 80 ps | 63.1 ps | `check-clock`, `eco-check-clock`, `g1250-check-clock` |
| skew within core_clk, flops and SRAM clock pins | <= 60 ps | 52.3 ps (flops 41.5) | <= 60 ps | 52.4 ps (flops 41.6) | <= 60 ps | 43.8 ps (flops 35.9) | as above |
| SLVT share of cells | <= 28% | 14.09% | <= 28% | 14.15% | <= 28% | 17.73% | as above |
| static IR drop per rail at SS | <= 2.5% | VDD 1.25%, VSS 1.42% at 243.6 mW | <= 2.5% | VDD 1.25%, VSS 1.42% at 243.6 mW | <= 2.5% | VDD 1.17%, VSS 1.05% at 258.9 mW | sign-off |
| die area | <= 100,500 um² | 100,325 um² | <= 100,500 um² | 100,325 um² (A0's, frozen) | <= 100,500 um² | 100,325 um² (A0's, frozen) | sign-off |
| starting utilization | 62% within 1 point | 62.2% | -- | A0's placement | 62% within 1 point | 62.3% | `check-final` |
| router violations, DRC deck, LVS | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | sign-off |
| equivalence with the RTL | proved | pass (and `equiv`) | proved | pass (and `eco-equiv`) | proved | pass (and `g1250-equiv`) | sign-off; equivalence in make |
| frozen against A0 | -- | -- | ports, logic, tree, pins, outline, M8/M9 mesh | pass | ports, pins, pin order, outline, M8/M9 mesh | pass | sign-off |
| instances touched by the ECO | -- | -- | <= 3% | 0.55% (855) | -- | -- | `eco-check` |
| hold buffers, share of cell area | -- | 4.07% | < 7% | 4.12% | -- | not read | `eco-check` |
| lookups, read lines, write lines per cycle | >= 0.95, 0.475, 0.475 | 0.985, 0.492, 0.500 | same RTL | 0.985, 0.492, 0.500 | >= 0.95, 0.475, 0.475 | 0.985, 0.492, 0.500 | sign-off's bench |
| idle read command, row-buffer first beat (cycles) | <= 6, 7 | 6, 7 | same RTL | 6, 7 | <= 6, 7 | 6, 7 | sign-off's bench |
| cells, macros | at most 156,000 synthesized | 110,027 synthesized, 154,976 with a function in the layout, 32 macros | same | 155,226 with a function, 32 macros | at most 156,000 synthesized | 111,542 synthesized, 180,023 with a function, 32 macros | synthesis; `check-clock` |

Cells with a function are counted by the clock check in the final DEF,
without taps, end caps, fillers, decaps and memories. The IR figures
assume every M9 strap fed. The flow's own figures are in `runs/20-skew.rst`.

The plan's first estimate of about 78,000 placed instances and 40 macros
was made for 16 subarray groups. The bank is built with 8 (see *llc_bank
plan*, Size), and the specification's size at 8 groups is what synthesis
gave at RTL freeze: 107,958 cells (17,002 um²) and 32 macros (44,212 um²),
now 110,027 cells with the mends of releases 1.3 and 1.4 (111,542 at
800 ps).

## What is closed and what is open

`doc/status.rst` holds the full list. In short:

- Closed: the specification and its documents, the RTL with the mends of
  releases 1.3 and 1.4 and its self-checking bench, the flow from synthesis
  to GDS with the SRAM clock pins padded to their aim, the B0 ECO (with
  hold repair in shift mode and a 7% transition margin), the 1.25 GHz
  grade, the project's own checks with their failing cases, the hand-off
  views of release 1.5, A0's whole sign-off run, and the earlier releases'
  runs (`runs/`), whose databases release 1.5 replaces.
- Open (run 20):
  - The grade is not signed off: its whole run passed 25 checks and failed
    only the four checks of the constraint audit, which timed out (above).
    A whole run of the grade with patience 6 is the next step.
- Weaknesses seen and not fixed, listed in `doc/status.rst`: among them
  mutant 98 of the sign-off draw, which survives the bench and has no
  proof, the SRAM pins that the tree stage leaves late (up to 22.7 ps
  after the flops' mean on A0), and the ECO's closing repair, which
  changed no cell on release 1.5's A0.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the
proofs of both surviving mutants, the reset simulation, A0 from synthesis
to GDS with its placed and routed slack, floorplan and scan checks,
sign-off's early checks on the placed DEF, the scan shift simulation and
equivalence with the RTL, then the B0 ECO with its touched and hold-area
checks and equivalence, A0 and B0 against release 1.5's digests
(`release-check`), and the grade to a routed database with its routed
slack, its equivalence with the RTL and its digests (`g1250-ci`).
`.ci/run` on a clean clone of `bf69480` with an empty HOME passed every
step in 55 minutes on this machine, beside the last hour of the B0 and
grade sign-off runs: A0, B0 and the grade were byte for byte the databases
of `runs/release-1.5-digests.txt`. The commits after it change documents,
run records, `runs/signoff.csv` and the grade's sign-off configuration
only, none of which `make ci` reads.

`make signoff`, `make signoff-b0` and `make signoff-1250` each build their
database and run its whole sign-off, then the project's own checks
(`route-slack`, `check-final`, `check-clock`, `scan-sim`, `reset-sim` for A0
and the grade; `eco-check`, `eco-check-clock`, `eco-equiv` for B0). Each
fails if any of its steps fails, and they run outside CI. A whole run takes
three to four hours on this machine, most of it in the sign-off command's
audit of the constraints, which runs on one thread (A0's of run 20: about
3 h 30 min with `SIGNOFF_JOBS=4`, beside two others). Three side by side
need more than the machine's 47 GB of memory and ran with 56 GB of swap
in runs 19 and 20; in run 20 the grade's audit passed its time-out there.

Scripts and checks that belong to replaced databases stay in the tree but
outside the build and CI: `runs/release-1.4-digests.txt`,
`runs/release-1.3-digests.txt` and `runs/release-1.1-digests.txt`, which
`make release-check` at `d38661f`, `b8f08f8` and `ea4e9e0` compares with.

Any A0 target runs for the grade as `g1250-TARGET` (`g1250-finish`,
`g1250-check-clock`, ...) in `build/g1250`. Other targets: `make bench`,
`make queue-proof`, `make plru-proof`, `make model` (the Murphi models;
needs Debian's `rumur`), `make picture`, `make congestion-map`, `make eco`,
`make eco-check`, `make eco-equiv`, `make eco-picture`, `make release-check`
and `make handoff` (`handoff-a0`, `handoff-b0`, `handoff-g1250`).

`build/` holds every result and is never committed. Each stage reruns when
the content of its inputs changes. `make ci` needs about 15 GB of free
disk for it; a CI run stopped once when the disk filled.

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
| `runs/` | the table of runs, a record of each, `signoff.csv` and the layout digests of releases 1.1, 1.3, 1.4 and 1.5 |
