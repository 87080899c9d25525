Runs
====

One row a run that decided something. Timing is at SS (0.63 V, 100 C) with
5% OCV and 25 ps setup uncertainty, on placement estimates unless the stage
says otherwise (a routed stage is timed on extracted wires, hold at FF where
marked; the sign-off rows are the sign-off command's timing, and B0's rows
are timed with B0's 10 ps hold uncertainty).
From run 09 on the flow's figures are read under the layout tool's forecast
of sign-off timing. Cells
are placed cells without taps, fill or memories. Overflow
counts overflowing gcell edges from run 07 on, and tracks before it.
Run 16's rows are the 1.25 GHz grade at an 800 ps core clock, timed with
its 10 ps hold uncertainty; their cells are counted in the final DEF without
taps, fill, decaps and memories, and their overflow is the places over
capacity after global routing. Runs 17 to 20 are counted the same way.

===  ==========  ===========  =========  ===========  ==========  ========  =====  =========  ===================================================
run  GROUPS      stage        WNS (ps)   TNS (ps)     hold (ps)   overflow  DRC    cells      record
===  ==========  ===========  =========  ===========  ==========  ========  =====  =========  ===================================================
01   16          placement    -880.55    -3,846,836   +11.7       not run   --     155,805    01-first-placement.rst
02   16          placement    -137.2     -71,521      not read    395,076   --     170,448    02-placement-timing.rst
02   16          global rt.   -683       not read     not read    395,076   --     170,448    02-placement-timing.rst
03   8           placement    -153.89    -60,484      +18.79      not run   --     136,401    03-eight-groups.rst
04   8           placement    -40.19     -334.23      +16.73      not run   --     134,032    04-core-timing.rst
04   8           placement    -36.49     -947.38      +18.39      not run   --     not read   04-core-timing.rst (two-bus tag drain)
05   8           placement    -30.71     -380.60      +15.00      not run   --     144,568    05-line-order.rst
06   8           clock tree   -16.2      -40.2        +12.0       not run   --     not read   06-clock-tree.rst
06   8           global rt.   -523.3     -280,476     -40.8       59,772    --     not read   06-clock-tree.rst
07   8           routed       -114.8     -11,155      +7.0 (FF)   195       13     157,941    07-routing.rst
08   8           sign-off     -89.0      -6,423       met         --        13     157,941    08-signoff.rst
09   8           sign-off     -164.0     not read     not read    --        13     not read   09-closing.rst (build a)
09   8           routed       +15.0      0            +7.1 (FF)   24        13     162,071    09-closing.rst (build d)
09   8           sign-off     +19.9      0            +2.0 (FF)   --        13     162,071    09-closing.rst (build d)
09   8           routed       +17.3      0            +7.1 (FF)   24        13     162,087    09-closing.rst (build e)
09   8           sign-off     +19.9      0            +2.0 (FF)   --        13     162,087    09-closing.rst (build e)
10   8           synthesis    --         --           --          --        --     109,073    10-read-return.rst (read lines 0.475)
11   8           placement    -57.20     -7,816.6     +18.5       192       --     not read   11-outline.rst (arrangement A)
11   8           placement    -133.51    -26,066.5    +6.9        14,405    --     not read   11-outline.rst (arrangement B)
11   8           placement    +14.80     0            +18.1       2         --     not read   11-outline.rst (arrangement C)
11   8           routed       +25.6      0            +25.6       3         0      157,479    11-outline.rst (build fpB)
11   8           routed       +13.5      0            +19.4       36        0      not read   11-outline.rst (build fpF)
12   8           B0 sign-off  -12.2      not read     -0.02 (FF)  --        13     162,119    12-b0-eco.rst (on the 09 layout)
12   8           B0 ECO       +6.6       0            +6.1 (FF)   --        0      158,046    12-b0-eco.rst (on the 13 layout)
13   8           routed       +30.1      0            +23.7       20        0      157,942    13-signoff.rst (run 2, flow)
13   8           sign-off     +35.6      0            +6.2 (FF)   --        0      157,942    13-signoff.rst (run 2)
12   8           B0 ECO       +15.8      0            +6.1 (FF)   --        0      not read   12-b0-eco.rst (run 12, round 4, stopped)
12   8           B0 ECO       +3.6       0            +6.1 (FF)   --        0      158,102    12-b0-eco.rst (run 14, closing repair)
12   8           B0 ECO       +5.6       0            +6.1 (FF)   --        0      not read   12-b0-eco.rst (run 15, 10% margin)
14   8           sign-off     +35.6      0            +6.2 (FF)   --        0      157,942    14-release.rst (A0)
14   8           B0 sign-off  +19.3      0            +2.3 (FF)   --        0      158,102    14-release.rst (B0)
12   8           B0 ECO       +7.7       0            +6.1 (FF)   --        0      158,420    12-b0-eco.rst (run 16, committed in 009d9c5)
15   8           sign-off     +35.6      0            +6.2 (FF)   --        0      157,942    15-release.rst (A0)
15   8           B0 sign-off  +22.3      0            +2.3 (FF)   --        0      158,420    15-release.rst (B0)
16   8           routed       +3.5       0            +18.9       31        0      179,522    16-grade-1250.rst (grade G1, 800 ps)
16   8           sign-off     +12.7      0            -12.4 (FF)  --        0      179,522    16-grade-1250.rst (grade G1, slack)
16   8           routed       +16.3      0            +20.4       17        0      184,588    16-grade-1250.rst (grade G2)
16   8           sign-off     +19.5      0            -2.5 (FF)   --        0      184,588    16-grade-1250.rst (grade G2, slack)
16   8           routed       +6.1       0            +22.6       21        0      183,509    16-grade-1250.rst (grade G3)
16   8           sign-off     +12.4      0            +1.4 (FF)   --        0      183,509    16-grade-1250.rst (grade G3, slack)
16   8           routed       +2.1       0            +21.5       18        0      181,682    16-grade-1250.rst (grade G4)
17   8           routed       +9.3       0            +22.5       54        0      158,618    17-mend.rst (A1, mended RTL)
17   8           sign-off     +23.8      0            +4.9 (FF)   --        0      158,618    17-mend.rst (A1, slack)
17   8           routed       +2.5       0            +24.6       64        0      161,810    17-mend.rst (A2)
17   8           sign-off     +6.3       0            +1.4 (FF)   --        0      161,810    17-mend.rst (A2, slack)
17   8           B0 ECO       +1.2       0            +24.6       --        0      162,345    17-mend.rst (B0 on A2)
17   8           routed       +3.0       0            +20.6       49        0      183,639    17-mend.rst (grade G5, 800 ps)
17   8           sign-off     +11.7      0            +7.1 (FF)   --        0      183,639    17-mend.rst (grade G5, slack)
17   8           routed       +7.2       0            +22.7       51        0      183,461    17-mend.rst (grade G6)
18   8           B0 ECO       +7.8       0            +20.6       --        0      162,435    18-close.rst (B0 on A2, shift-mode hold)
18   8           B0 sign-off  +15.9      0            +5.7 (FF)   --        0      162,435    18-close.rst (B0, whole run)
18   8           sign-off     +17.6      0            +5.7 (FF)   --        0      183,461    18-close.rst (grade G6, whole run)
19   8           routed       +13.0      0            +23.7       49        0      160,222    19-mend.rst (A0, pick bound behind a busy tier)
19   8           sign-off     +32.1      0            +9.6 (FF)   --        0      160,222    19-mend.rst (A0, whole run)
19   8           routed       +1.8       0            +18.2       68        0      179,889    19-mend.rst (grade, 800 ps)
19   8           B0 ECO       +0.8       0            +6.1 (FF)   --        0      not read   19-mend.rst (B0, 3 nets over 100 ps)
19   8           B0 ECO       +0.8       0            +6.1 (FF)   --        0      160,738    19-mend.rst (B0, last slew mend)
19   8           B0 sign-off  +10.5      0            +6.0 (FF)   --        0      160,738    19-mend.rst (B0, whole run)
19   8           sign-off     +10.8      0            +1.6 (FF)   --        0      179,889    19-mend.rst (grade, whole run)
20   8           routed       +5.8       0            +22.4       67        0      154,976    20-skew.rst (A0, SRAM pins padded)
20   8           sign-off     +17.9      0            +5.1 (FF)   --        0      154,976    20-skew.rst (A0, whole run, PASS)
20   8           routed       +2.5       0            +17.7       56        0      180,023    20-skew.rst (grade, 800 ps)
20   8           sign-off     +27.8      0            +1.9 (FF)   --        0      180,023    20-skew.rst (grade, whole run, audit timed out)
20   8           B0 ECO       +5.8       0            +6.1 (FF)   --        0      155,200    20-skew.rst (B0, 5% margin)
20   8           B0 sign-off  not read   --           not read    --        --     155,200    20-skew.rst (B0, electrical: 1 pin at 100.03 ps)
20   8           B0 ECO       +2.6       0            +6.1 (FF)   --        0      155,226    20-skew.rst (B0, 7% margin)
20   8           B0 sign-off  +10.4      0            +3.5 (FF)   --        0      155,226    20-skew.rst (B0, whole run, PASS)
===  ==========  ===========  =========  ===========  ==========  ========  =====  =========  ===================================================

Scratch runs of the same scripts, which decided the channel width, the
tree's skew bound and the hold margin of run 07, are described in its
record. The clock tree was also built once on run 01's placement (48 ps of flop
spread, setup WNS -357 ps after repair); global routing of that placement
overflowed by 956,336 tracks. 