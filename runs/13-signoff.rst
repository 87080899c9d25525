Whole sign-off run on the locked outline
========================================

Two whole runs of ``make signoff`` were started from clean clones in this
session, each building the layout from synthesis to GDS at 8 threads and
then running the sign-off command with every check. The first, on commit
``c4a430a``, was stopped once its non-audit checks had all given a verdict,
because two of them failed. Their fixes went into commit ``4f2a6b0``, and
the second run is on that commit (``SIGNOFF_JOBS=12``). The commits after
it change no input of the layout. The run did not have the machine to
itself: a clean CI run (35 minutes), the B0 ECO runs of run 12 and one B0
sign-off of slack, electrical and frozen ran beside it.

.. image:: 13-signoff.png

Layout
------

=====================================  ==============  ==============
figure                                 run 1           run 2
=====================================  ==============  ==============
synthesized cells                      109,073         109,073
placed setup (flow, SS)                +14.12 ps       +14.14 ps
tree setup after repair (flow, SS)     +7.9 ps         -10.1 ps
global route, places over capacity     35              20
router violations                      0               0
routed setup, hold (flow, SS)          +22.4, +18.6    +30.1, +23.7
signal wire length                     1,960,263 um    1,947,014 um
=====================================  ==============  ==============

Checks first run on a routed layout
-----------------------------------

Before the floorplan work, the checks that had never judged a routed
layout and do not start the constraint audit were run on the layout of
``0ff6408`` (``--only routing,macros,grid,power,ir,goals,record,levels,
faults,placement,antenna -j 4``, in its own folder). Placement, grid,
power, macros and routing passed (305 to 3,637 s on the old database). IR
failed at 9.06% on VDD and 7.87% on VSS (``runs/11-outline.rst``). Goals
gave an error on the bench figures, which an ``--only`` run without the
bench does not measure, and failed on the die area (120,861 um²), which
was pending then. Record failed on five figures that ``runs/signoff.csv``
did not yet hold. Levels and faults had nothing to judge, and the kit has
no antenna rules.

Database
--------

The final DEF of run 2, as sign-off's layout export lists it, holds
342,895 instances: 157,942 cells with a function, 13,655 taps, 29 tie
cells, 32 memories and 171,237 fill cells (decaps of three Vt in five
widths, and fillers for the remainders). The final DEF is 223 MB and the
database 233 MB. The layout of run 09 held 1,629,914 instances, 1,470,435
of them fillers, in a 352 MB DEF and a 710 MB database.

In run 2 the four timing sessions at SS and FF of both modes ran side by
side (00:59 to 01:06), and the two TT sessions followed. The constraint
audit then ran for both modes side by side from 01:14.

Run 1
-----

In 53 minutes of sign-off, run 1 gave these verdicts and was then
stopped in the constraint audit:

- PASS: lock, size, design, placement, structure, bench, grid, coverage,
  crossings, equiv, mutants, lvs, macros, rtl, gatesim, electrical,
  parasitics, corners, power, drc, routing.
- N/A: rebuilt, frozen, antenna.
- FAIL: slack and ir::

    fail hold/shift/SS: -0.058449 ns (at least 0), scan_in[30] to
         u_register_ring.u_counters.tag_unc_count[12]$_DFF_P_/SI;
         2 of 62219 endpoints miss, by 0.08065 ns in all
    fail drop/VSS: 2.8735 % (at most 2.5), 18.1 mV at clkbuf_6_17__f_core_clk
         (101.628, 191.7)

The functional constraints hold the scan ports at 0 and the scan enable
low, so no repair of the flow had ever timed a path from scan_in to a chain
head. The head of chain 30 sits behind a deep clock gate in the register
ring, 74 ps after the mean clock arrival from which the port's delay
counts. A session after the tree now reads the shift constraints alone and
repairs hold (``flow/shift_hold.tcl``). On run 1's tree it took the worst
end from -49.9 to +7.6 ps with 942 hold buffers and 550 resized cells, most
of them on chain links that met sign-off but not the 7 ps margin kept for
B0.

The VSS drop stood in the tier gaps by the north and south edges, where
the densest logic of each group sits and the rails ran up to 5.4 um to
their strap. The core M5 straps now stand every 5.4 um at 0.216 um in
place of every 10.8 um at 0.312 um, and the pLRU grid keeps 1.5 um above
and below the macros so that the straps reach the first rail beside them.

Run 2
-----

Verdicts and the time at which each came, counted from the start of the
sign-off command:

============  ========  ==============  ==========
check         verdict   items passed    time (s)
============  ========  ==============  ==========
frozen        N/A       --              --
lock          PASS      2 of 2          0
rebuilt       N/A       --              --
antenna       N/A       --              --
size          PASS      2 of 2          63
placement     PASS      4 of 4          93
design        PASS      14 of 14        114
structure     PASS      7 of 7          119
bench         PASS      16 of 16        143
grid          PASS      7 of 7          157
coverage      PASS      3 of 3          264
crossings     PASS      6 of 6          302
equiv         PASS      6 of 6          340
mutants       PASS      2 of 2          503
macros        PASS      15 of 15        605
lvs           PASS      7 of 7          667
rtl           PASS      7 of 7          977
gatesim       PASS      24 of 24        1070
electrical    PASS      13 of 13        1084
parasitics    PASS      3 of 3          1088
slack         PASS      36 of 36        1096
corners       PASS      11 of 11        1098
power         PASS      4 of 4          1126
ir            PASS      2 of 2          1541
drc           PASS      3 of 3          1842
routing       PASS      5 of 5          1895
exceptions    PASS      3 of 3          9570
clocks        PASS      16 of 16        9572
constrained   PASS      19 of 19        9572
sdc           PASS      23 of 23        9576
levels        N/A       --              --
goals         PASS      6 of 6          --
faults        N/A       --              --
record        N/A       --              --
============  ========  ==============  ==========

The last line of the run::

   SIGNOFF PASS llc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Record was not applicable because the run wrote its 25 figures to
``runs/signoff.csv`` (``--record``), which is committed with this record.
Frozen, rebuilt, levels and faults have nothing to judge in A0 (no frozen
table, no rebuilt view, no hardened block, no listed fault), and the kit
has no antenna rules.

Worst slack by mode and corner (ps):

=======  ======  ======  =============  =====  ============
mode     corner  setup   output setup   hold   output hold
=======  ======  ======  =============  =====  ============
func     SS      +35.6   +88.6          +23.5  +102.8
func     TT      +173.6  +197.3         +14.5  +66.8
func     FF      +231.4  +252.1         +7.6   +46.5
shift    SS      +238.8  +4,320.4       +23.1  +108.7
shift    TT      +434.8  +4,501.5       +12.8  +71.2
shift    FF      +545.7  +4,609.9       +6.2   +49.9
=======  ======  ======  =============  =====  ============

Static drop at SS with 242 mW, both rails fed over their 47 M9 straps:
VDD 7.26 mV (1.15%), VSS 7.33 mV (1.16%).

The project's own checks that ``make signoff`` runs after the command, on
the same layout: routed slack and router violations against
``signoff/pending`` (+30.1 ps setup, +23.7 ps hold at SS in the flow, no
violation), the floorplan and scan check (starting utilization 62.0%,
placed 68.7%, no cell or low wire in the keep-out, every pin on its edge
and every macro in its orientation, 32 chains of 902 or 903 flops and one
of 162), skew 31.0 ps over 27,980 flops, clock transition 73.5 ps at SS
and SLVT share 13.26% (``make check-clock``), a scan shift through all 32
chains of the routed netlist at 100 MHz (``SCAN SHIFT PASS``), and the
four-state reset simulation on the RTL and the synthesized netlist
(``RESET X PASS``). ``make signoff`` ended with status 0 after 10,529 s.
