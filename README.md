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

![congestion of A0 after global routing](runs/17-a0-congestion.png)

The picture shows the routing demand of A0's layout of release 1.3 after
global routing (run 17, blue low to red over capacity) over the memories:
the spine between the north and south tiers and the channel between the two
tag blocks carry the most. The grade's map is in `runs/17-mend.rst`.

## Release 1.3

Release 1.3 is the head of `main`. A0's and the grade's databases come
from commit `67ff041` (run 17), B0's from the ECO of commit `e164f1b` on
that A0 layout (run 18); every database was built at 8 threads. The
commits after `67ff041` up to `20221c1` change documents, run records,
the release digests and the testbench by one check in the latency run
(it kills a mutant that survived at `67ff041`); `51d9a3a` and `e164f1b`
change the ECO alone; the later ones change documents, run records, the
digests and `signoff/pending`. Release 1.3 mends three RTL defects of
release 1.2 and judges the skew of core_clk over every flop and SRAM clock
pin (`runs/17-mend.rst`):

- A READ that waited behind a reuse of its line's row-buffer slot could
  return the next line's data. A fill now marks its slot valid only for the
  allocation it was picked for.
- A row-buffer hit could complete ERROR when another line's uncorrectable
  word reached the return buffer in the same cycle. A slot now takes error
  flags only from its own quarter.
- A READ, partial WRITE or dirty INVAL behind a stream of WRITEs to its
  group waited until the stream stopped. After three WRITEs to its group
  have gone first, that group's WRITEs now wait for it.

Each has a test in the testbench that fails on release 1.2's RTL
(`rowbuf_reuse`, `rowbuf_error`, `write_stream`). A0, B0 and the grade
were laid out again from the mended RTL, with the SRAM clock pins aimed at
the flops' median arrival less 25 ps and the tree's wires bounded
(80 um, the grade's 60 um). B0's ECO now also repairs hold in shift mode,
where the paths from the scan inputs are timed (`runs/18-close.rst`).

Sign-off of release 1.3 (whole runs of the sign-off command, each
followed by the project's own checks on the same layout):

- **A0**: **signed off** (run 17, at `67ff041`). `signoff run
  signoff/llc_bank.toml` ended with `SIGNOFF PASS llc_bank: 28 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults, record` after
  10,199 s.
- **B0**: **signed off** (run 18, clean clone of `581c9b3`, on the ECO of
  `e164f1b`). `signoff run signoff/llc_bank_b0.toml` ended with `SIGNOFF
  PASS llc_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels,
  faults, record` after 9,556 s. Run 17's miss (hold in shift mode at FF,
  -2.5 ps from `scan_in[29]` with B0's 10 ps of uncertainty) is mended by
  the ECO's hold repair in shift mode; B0's worst hold at FF now reads
  +5.7 ps in both modes.
- **The grade**: **signed off** (run 18, clean clone of `20221c1`, whose
  layout is run 17's). `signoff run signoff/llc_bank_1250.toml` ended with
  `SIGNOFF PASS llc_bank_1250: 29 passed; not applicable: antenna,
  rebuilt, levels, faults, record` after 12,271 s.

The project's own checks pass on all three: skew over every flop and SRAM
clock pin 56.6 ps (A0), 56.5 ps (B0) and 51.9 ps (grade), clock
transition under 80 ps, routed slack, floorplan, scan shift and reset
simulations, equivalence with the RTL, and B0's touched cells (1.37%) and
hold-buffer area (5.89%). The hand-off views of all three were built and
read back (`make handoff`, run 18); `doc/integration.rst` gives their
insertion delays.

Release 1.2 (`bc8669a`, tag `v1.2`) delivered the grade beside release
1.1's A0 and B0; release 1.1 (`3eb61fa`, tag `v1.1`) A0 and B0, and
release 1.0 (`2348c59`, tag `v1.0`) A0 and a B0 that missed one pin
(`runs/14-release.rst`). Their databases are replaced. The check of a
rebuild against release 1.1's digests (`runs/release-1.1-digests.txt`)
runs at `ea4e9e0` (`make release-check` there); at the head it compares
with release 1.3's.

**RTL freeze** was declared at commit `a30c51a`, and the outline was fixed
with it. The RTL changes since are the return-buffer change of commit
`222c2c3` (`runs/10-read-return.rst`) and the three mends above; the grade
uses the same RTL. The outline is a core of 506.844 x 194.940 um in a die
of 509.004 x 197.100 um (100,325 um²), at 62.0% starting utilization of
the cells and memories at 847 ps (62.3% at 800 ps).

## Targets and results

A0's and the grade's columns come from their run 17 layouts (commit
`67ff041`), B0's from run 18's ECO (commit `e164f1b`): the sign-off
command's whole runs named above where it measures a figure, else the
project's own checks on the same layout (`make signoff`, `make
signoff-b0`, `make signoff-1250` run them). Timing is at SS (0.63 V,
100 C) with 5% OCV and 25 ps setup uncertainty unless a corner is named.

| target | A0 limit | A0 | B0 limit | B0 | grade limit | grade | source |
|---|---|---|---|---|---|---|---|
| setup slack, 25 ps uncertainty | >= 0 at 847 ps | +6.3 ps at SS, +121.2 at TT, +182.9 at FF (func); shift +239.0 at SS | >= 0 at 847 ps | +15.9 ps at SS, +132.4 at TT, +192.7 at FF (func); shift +238.3 at SS | >= 0 at 800 ps | +17.6 ps at SS, +128.8 at TT, +180.1 at FF (func); shift +346.2 at SS | sign-off |
| hold slack | >= 0 with 6 ps uncertainty | +24.5 ps at SS, +15.5 at TT, +9.2 at FF (func); +1.4 at FF (shift) | >= 0 with 10 ps uncertainty | +20.5 ps at SS, +11.5 at TT, +5.7 at FF (func and shift) | >= 0 with 10 ps uncertainty | +21.5 ps at SS, +11.1 at TT, +5.7 at FF (func and shift) | sign-off |
| max transition, signal nets | <= 150 ps | none over (worst 137.2 ps at SS) | <= 100 ps | none over (worst 96.0 ps at SS) | <= 100 ps | none over (worst 90.4 ps at SS) | sign-off |
| max transition, clock nets at SS | <= 80 ps | 74.1 ps | <= 80 ps | 77.1 ps | <= 80 ps | 64.1 ps | `check-clock`, `eco-check-clock`, `g1250-check-clock` |
| skew within core_clk, flops and SRAM clock pins | <= 60 ps | 56.6 ps (flops 40.6) | <= 60 ps | 56.5 ps (flops 40.6) | <= 60 ps | 51.9 ps (flops 32.3) | as above |
| SLVT share of cells | <= 28% | 14.89% | <= 28% | 15.02% | <= 28% | 17.97% | as above |
| static IR drop per rail at SS | <= 2.5% | VDD 1.19%, VSS 1.03% at 242.7 mW | <= 2.5% | VDD 1.19%, VSS 1.03% at 242.8 mW | <= 2.5% | VDD 1.04%, VSS 1.36% at 260.2 mW | sign-off |
| die area | <= 100,500 um² | 100,325 um² | <= 100,500 um² | 100,325 um² (A0's, frozen) | <= 100,500 um² | 100,325 um² (A0's, frozen) | sign-off |
| starting utilization | 62% within 1 point | 62.2% | -- | A0's placement | 62% within 1 point | 62.3% | `check-final` |
| router violations, DRC deck, LVS | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | sign-off |
| equivalence with the RTL | proved | pass (and `equiv`) | proved | pass (and `eco-equiv`) | proved | pass (and `g1250-equiv`) | sign-off; equivalence in make |
| frozen against A0 | -- | -- | ports, logic, tree, pins, outline, M8/M9 mesh | pass | ports, pins, pin order, outline, M8/M9 mesh | pass | sign-off |
| instances touched by the ECO | -- | -- | <= 3% | 1.37% (2,221 of 161,842) | -- | -- | `eco-check` |
| hold buffers, share of cell area | -- | 5.90% | < 7% | 5.89% | -- | not read | `eco-check` |
| lookups, read lines, write lines per cycle | >= 0.95, 0.475, 0.475 | 0.961, 0.477, 0.498 | same RTL | 0.961, 0.477, 0.498 | >= 0.95, 0.475, 0.475 | 0.961, 0.477, 0.498 | sign-off's bench |
| idle read command, row-buffer first beat (cycles) | <= 6, 7 | 6, 7 | same RTL | 6, 7 | <= 6, 7 | 6, 7 | sign-off's bench |
| cells, macros | at most 156,000 synthesized | 109,891 synthesized, 161,810 with a function in the layout, 32 macros | same | 162,435 with a function, 32 macros | at most 156,000 synthesized | 111,821 synthesized, 183,461 with a function, 32 macros | synthesis; `check-clock` |

Cells with a function are counted by the clock check in the final DEF,
without taps, end caps, fillers, decaps and memories. The IR figures
assume every M9 strap fed. The flow's own figures, attempt by attempt, are
in `runs/17-mend.rst` and, for B0's ECO, `runs/18-close.rst`.

The plan's first estimate of about 78,000 placed instances and 40 macros
was made for 16 subarray groups. The bank is built with 8 (see *llc_bank
plan*, Size), and the specification's size at 8 groups is what synthesis
gave at RTL freeze: 107,958 cells (17,002 um²) and 32 macros (44,212 um²),
now 109,891 cells with the mends of release 1.3 (111,821 at 800 ps).

## What is closed and what is open

`doc/status.rst` holds the full list. In short:

- Closed: the specification and its documents, the RTL with the three
  mends of release 1.3 and its self-checking bench, the flow from
  synthesis to GDS, the B0 ECO (with hold repair in shift mode), the
  1.25 GHz grade, the project's own checks with their failing cases (the
  skew over every core_clk flop and SRAM clock pin), the whole sign-off of release 1.3's A0 (run 17), B0
  and grade (run 18),
  release 1.3's hand-off views, and the earlier releases' whole sign-off
  runs (`runs/`), whose databases release 1.3 replaces.
- Open: no target of the requirements; `signoff/pending` is empty.
- Weaknesses seen and not fixed, listed in `doc/status.rst`: among them
  the thin margins of A0 (setup +6.3 ps at SS, shift hold +1.4 ps at FF)
  after the 80 um tree bound made the tree about 95 ps deeper, a mutant
  check that relies on the plan's queue size, and the return-buffer
  hand-over that the bench reaches only twice.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the
proofs of both surviving mutants, the reset simulation, A0 from synthesis
to GDS with its placed and routed slack, floorplan and scan checks,
sign-off's early checks on the placed DEF, the scan shift simulation and
equivalence with the RTL, then the B0 ECO with its touched and hold-area
checks and equivalence, A0 and B0 against release 1.3's digests
(`release-check`), and the grade to a routed database with its routed
slack, its equivalence with the RTL and its digests (`g1250-ci`).
`.ci/run` on a clean clone of `581c9b3` with an empty HOME passed every
step in 63 minutes on this machine, beside a whole sign-off run: A0, B0
and the grade were byte for byte the digested databases. The commits
after it change documents, run records and `runs/signoff.csv` only, none
of which `make ci` reads.

`make signoff`, `make signoff-b0` and `make signoff-1250` each build their
database and run its whole sign-off, then the project's own checks
(`route-slack`, `check-final`, `check-clock`, `scan-sim`, `reset-sim` for A0
and the grade; `eco-check`, `eco-check-clock`, `eco-equiv` for B0). Each
fails if any of its steps fails, and they run outside CI. A whole run takes
about three hours (the grade's: 171 minutes from a clean clone, with
`SIGNOFF_JOBS=12`) on this machine, most of it in the sign-off command's audit of the
constraints; two side by side need about 40 GB of memory, and took 159
(B0) and 205 minutes (the grade) side by side in run 18, with swap in use.

Scripts and checks that belong to replaced databases stay in the tree but
outside the build and CI: `runs/release-1.1-digests.txt`, which `make
release-check` at `ea4e9e0` compares with.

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
| `runs/` | the table of runs, a record of each, `signoff.csv` and the layout digests of releases 1.1 and 1.3 |
