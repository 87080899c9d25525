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

![congestion of A0 after global routing](runs/19-a0-congestion.png)

The picture shows the routing demand of A0's layout of release 1.4 after
global routing (run 19, blue low to red over capacity) over the memories:
the spine between the north and south tiers and the channel between the two
tag blocks carry the most.

## Release 1.4

Release 1.4 is the head of `main`. It mends the issue pick's bound on the
WRITEs that pass a waiting request. In release 1.3 the bound held only in
cycles in which the request was ready, so a READ or dirty INVAL of a group
still waited without bound when READs to the two other groups of its tier
kept both of the tier's beat lanes busy whenever the group was free. The
pick now counts every WRITE picked to the group while the request waits
for its array READ, and after the third holds that group's WRITEs whatever
else the READ waits for (`15a3e63`). *llc_bank interface*, Throughput and
latency, states the bound at the ports. The testbench's `tier_stream` run
(also folded into `backpressure`) fails on release 1.3's RTL and passes on
the mended RTL (`runs/19-mend.rst`).

A0's and the grade's databases come from commit `6ce75b6` (the mended RTL
of `15a3e63`; the commits between change documents and the testbench
only), B0's from the ECO of commit `8bedd4d` on that A0 layout (run 19);
every database was built at 8 threads. The ECO gained a last slew mend
after its closing repair (`86e386c`): on the new A0 the closing repair left
three nets over B0's 100 ps limit, each crossing group 1's row-buffer macro
at the north edge, and the mend took them under it by resizing their
drivers and routing one of them again on M5 to M7, over the memories.

Sign-off of release 1.4 (whole runs of the sign-off command, each followed
by the project's own checks on the same layout):

- **A0**: **not signed off** (run 19, clean clone of `6ce75b6`). `signoff
  run signoff/llc_bank.toml` ended with `SIGNOFF FAIL llc_bank: 27 passed;
  failed: goals` after 10,027 s. The one failing item is the workload
  run's read lines a cycle, 0.466 against the 0.475 goal; it is now in
  `signoff/pending`. The project's clock check also fails: the skew of
  core_clk over every flop and SRAM clock pin is 63.0 ps against 60 ps.
- **B0**: **not signed off** (run 19, clean clone of `55429ce`, on the
  ECO of `8bedd4d`). `signoff run signoff/llc_bank_b0.toml` ended with
  `SIGNOFF FAIL llc_bank_b0: 28 passed; failed: goals` after 10,054 s, on
  the same read-line goal; every other check passed, electrical with no
  pin over 100 ps (worst 96.7 ps at SS). The project's clock check fails
  on B0's skew, 63.3 ps.
- **The grade**: **not signed off** (run 19, clean clone of `55429ce`).
  Its whole run had passed every check that had ended (24 of them, slack,
  electrical, drc, lvs and mutants among them) and was in the constraint
  audit when this was written; its goals check reads the same workload run
  (0.466 read lines a cycle), which fails the goal. The project's clock
  check passes (53.5 ps).

The bench change of `b79b272` (`partial_write` fills the write buffer
with 64 lines ahead of their WRITEs and reads each back) came after these
runs; sign-off's bench, coverage and mutant checks pass on it in CI.

Release 1.3 (`b8f08f8`), release 1.2 (`bc8669a`), release 1.1 (`3eb61fa`)
and release 1.0 (`2348c59`) are replaced. The check of a rebuild against release 1.3's digests
(`runs/release-1.3-digests.txt`) runs at `b8f08f8`, and against release
1.1's (`runs/release-1.1-digests.txt`) at `ea4e9e0` (`make release-check`
there); at the head it compares with release 1.4's.

**RTL freeze** was declared at commit `a30c51a`, and the outline was fixed
with it. The RTL changes since are the return-buffer change of commit
`222c2c3` (`runs/10-read-return.rst`), the three mends of release 1.3
(`runs/17-mend.rst`) and the mend above; the grade
uses the same RTL. The outline is a core of 506.844 x 194.940 um in a die
of 509.004 x 197.100 um (100,325 um²), at 62.0% starting utilization of
the cells and memories at 847 ps (62.3% at 800 ps).

## Targets and results

A0's and the grade's columns come from their run 19 layouts (commit
`6ce75b6`), B0's from run 19's ECO (commit `8bedd4d`): the sign-off
command's whole runs named above where it measures a figure, else the
project's own checks on the same layout (`make signoff`, `make
signoff-b0`, `make signoff-1250` run them). Timing is at SS (0.63 V,
100 C) with 5% OCV and 25 ps setup uncertainty unless a corner is named.
Misses are in bold.

| target | A0 limit | A0 | B0 limit | B0 | grade limit | grade | source |
|---|---|---|---|---|---|---|---|
| setup slack, 25 ps uncertainty | >= 0 at 847 ps | +32.1 ps at SS, +163.5 at TT, +217.5 at FF (func); shift +394.8 at SS | >= 0 at 847 ps | +10.5 ps at SS, +162.2 at TT, +217.6 at FF (func); shift +394.3 at SS | >= 0 at 800 ps | +10.8 ps at SS, +133.1 at TT, +188.3 at FF (func); shift +270.7 at SS | sign-off |
| hold slack | >= 0 with 6 ps uncertainty | +23.6 ps at SS, +15.0 at TT, +9.6 at FF (func and shift) | >= 0 with 10 ps uncertainty | +19.6 ps at SS, +11.0 at TT, +6.0 at FF (func and shift) | >= 0 with 10 ps uncertainty | +18.1 ps at SS, +11.2 at TT, +1.6 at FF (func and shift) | sign-off |
| max transition, signal nets | <= 150 ps | none over (worst 133.5 ps at SS) | <= 100 ps | none over (worst 96.7 ps at SS) | <= 100 ps | none over (worst 91.0 ps at SS) | sign-off |
| max transition, clock nets at SS | <= 80 ps | 58.9 ps | <= 80 ps | 59.5 ps | <= 80 ps | 62.4 ps | `check-clock`, `eco-check-clock`, `g1250-check-clock` |
| skew within core_clk, flops and SRAM clock pins | <= 60 ps | **63.0 ps** (flops 37.5) | <= 60 ps | **63.3 ps** (flops 37.8) | <= 60 ps | 53.5 ps (flops 33.6) | as above |
| SLVT share of cells | <= 28% | 15.50% | <= 28% | 15.62% | <= 28% | 17.57% | as above |
| static IR drop per rail at SS | <= 2.5% | VDD 1.18%, VSS 1.60% at 243.7 mW | <= 2.5% | VDD 1.18%, VSS 1.58% at 243.8 mW | <= 2.5% | VDD 1.16%, VSS 1.12% | sign-off |
| die area | <= 100,500 um² | 100,325 um² | <= 100,500 um² | 100,325 um² (A0's, frozen) | <= 100,500 um² | 100,325 um² (A0's, frozen) | sign-off |
| starting utilization | 62% within 1 point | 62.2% | -- | A0's placement | 62% within 1 point | 62.3% | `check-final` |
| router violations, DRC deck, LVS | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | sign-off |
| equivalence with the RTL | proved | pass (and `equiv`) | proved | pass (and `eco-equiv`) | proved | pass (and `g1250-equiv`) | sign-off; equivalence in make |
| frozen against A0 | -- | -- | ports, logic, tree, pins, outline, M8/M9 mesh | pass | ports, pins, pin order, outline, M8/M9 mesh | pass | sign-off |
| instances touched by the ECO | -- | -- | <= 3% | 1.23% (1,977) | -- | -- | `eco-check` |
| hold buffers, share of cell area | -- | 5.67% | < 7% | 5.66% | -- | not read | `eco-check` |
| lookups, read lines, write lines per cycle | >= 0.95, 0.475, 0.475 | 0.970, **0.466**, 0.500 | same RTL | 0.970, **0.466**, 0.500 | >= 0.95, 0.475, 0.475 | 0.970, **0.466**, 0.500 | sign-off's bench |
| idle read command, row-buffer first beat (cycles) | <= 6, 7 | 6, 7 | same RTL | 6, 7 | <= 6, 7 | 6, 7 | sign-off's bench |
| cells, macros | at most 156,000 synthesized | 110,027 synthesized, 160,222 with a function in the layout, 32 macros | same | 160,738 with a function, 32 macros | at most 156,000 synthesized | 111,542 synthesized, 179,889 with a function, 32 macros | synthesis; `check-clock` |

Cells with a function are counted by the clock check in the final DEF,
without taps, end caps, fillers, decaps and memories. The IR figures
assume every M9 strap fed. The flow's own figures are in `runs/19-mend.rst`.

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
  to GDS, the B0 ECO (with hold repair in shift mode and the last slew
  mend), the 1.25 GHz grade, the project's own checks with their failing
  cases, and the earlier releases' whole sign-off runs (`runs/`), whose
  databases release 1.4 replaces.
- Open, with their figures (run 19):
  - The workload run's read lines a cycle, 0.466 against the 0.475 goal on
    all three databases (same RTL); listed in `signoff/pending`. The mean
    over seeds 1 to 24 is 0.4765.
  - The skew of core_clk over every flop and SRAM clock pin, 63.0 ps on A0
    and 63.3 ps on B0 against 60 ps (the project's clock check). The
    earliest SRAM clock pin arrives 36.2 ps before the flops' mean
    arrival, where the tree aims at 25 ps.
- Weaknesses seen and not fixed, listed in `doc/status.rst`: among them
  mutant 98 of the sign-off draw, which survives the bench and has no
  proof, B0's setup margin in the flow (+0.8 ps at SS), and the ECO's
  rounds, which still do not settle on their own.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the
proofs of both surviving mutants, the reset simulation, A0 from synthesis
to GDS with its placed and routed slack, floorplan and scan checks,
sign-off's early checks on the placed DEF, the scan shift simulation and
equivalence with the RTL, then the B0 ECO with its touched and hold-area
checks and equivalence, A0 and B0 against release 1.4's digests
(`release-check`), and the grade to a routed database with its routed
slack, its equivalence with the RTL and its digests (`g1250-ci`).
`.ci/run` on a clean clone of `b79b272` with an empty HOME passed every
step in 61 minutes on this machine, beside two whole sign-off runs: A0, B0
and the grade were byte for byte the digested databases. The commits
after it change documents, run records and `runs/signoff.csv` only, none
of which `make ci` reads.

`make signoff`, `make signoff-b0` and `make signoff-1250` each build their
database and run its whole sign-off, then the project's own checks
(`route-slack`, `check-final`, `check-clock`, `scan-sim`, `reset-sim` for A0
and the grade; `eco-check`, `eco-check-clock`, `eco-equiv` for B0). Each
fails if any of its steps fails, and they run outside CI. A whole run takes
about three hours on this machine, most of it in the sign-off command's
audit of the constraints (A0's of run 19: 167 minutes with
`SIGNOFF_JOBS=4`, beside two others). Three side by side need more than
the machine's 47 GB of memory: in run 19 one was stopped by the kernel's
out-of-memory killer with 32 GB of swap and ran again with 56 GB.

Scripts and checks that belong to replaced databases stay in the tree but
outside the build and CI: `runs/release-1.3-digests.txt` and
`runs/release-1.1-digests.txt`, which `make release-check` at `b8f08f8`
and at `ea4e9e0` compare with.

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
| `runs/` | the table of runs, a record of each, `signoff.csv` and the layout digests of releases 1.1, 1.3 and 1.4 |
