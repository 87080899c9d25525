llc_bank integration
====================

The chip's 96 MB eDRAM last-level cache is split into 96 banks of 1 MB, and
``llc_bank`` is the controller of one of them. The split of a shared
last-level cache into one bank per tile follows the baseline tiled
architecture described in the chapter "Static Energy Reduction by
Performance Linked Dynamic Cache Resizing (DiCeR)", section on the baseline
architecture (Figure 4.1). The ports, registers and the outcome of every
request are specified in *llc_bank interface*, and the structure, floorplan
and clocking in *llc_bank plan*. These notes cover what the chip needs to
place, connect and time the block.


Placing the block
-----------------

One database is placed 96 times. It holds no ID strap and no position
parameter, so every copy behaves the same and none knows where it stands.
The chip's register map must record which bank sits at which position on
each register ring, and the ring stops select a bank from the line address
(see Ring stop below).

The outline is a rectangle, and its size is the ``SIZE`` of the LEF
abstract. Every copy has neighbours on four sides:

=====  ==============================  ===================================  =====  ========
edge   neighbour                       ports                                pins   layers
=====  ==============================  ===================================  =====  ========
west   ring stop                       ``rs_``, core_clk, core_rst_n        686    M4, M6
north  eDRAM arrays of groups 0 to 3   ``grp_`` bits of groups 0 to 3       1,216  M5, M7
south  eDRAM arrays of groups 4 to 7   ``grp_`` bits of groups 4 to 7       1,216  M5, M7
east   register ring, test             ``rr_``, ring_clk, ring_rst_n,       86     M4, M6
                                       ``scan_``
=====  ==============================  ===================================  =====  ========

The counts hold for GROUPS = 8, the size the bank is built with, and the
pin coordinates are those of the LEF abstract. The pins are arranged as
follows:

- Each group's 304 pins stand together over its gap in the north or south
  tier, in group order from west to east, with 1 um kept clear at each end
  of the gap. Group g uses bits ``[g*W +: W]`` of each packed ``grp_`` port,
  and ``grp_cmd_line`` is 11 bits a group.
- The west pins stand between the two tiers, and the east pins between
  the fuse corner and the north tag block. core_clk and ring_clk are at
  the middle of their bands.
- Signals use M1 to M7 inside the block and M8 and M9 carry its power mesh.
  Chip wiring goes around the block, never over it.

The block is laid out in R0. A copy mirrored about the y axis (MY) puts the
ring stop on the east side and reverses the group order along both edges,
so the abutting arrays must be mirrored with it. Mirroring about the x axis
(MX) would swap the north and south groups and is not planned.

Abutting arrays
~~~~~~~~~~~~~~~

The arrays abut the north and south edges. The array of group g places its
command, write-beat and read-beat pins opposite the block's pins of group g,
on the same layer. The group's port registers stand in the block's gap under
those pins, so the wire across the shared edge is short.

Fuse corner
~~~~~~~~~~~

The south-east corner holds a keep-out of 35 x 35 um for the array's repair
fuse bank, east of the south tag block. The block has no cell,
no pin and no wire below M5 there, and no pin on the south edge east of the
south tier or on the east edge below the keep-out. The fuse bank is placed
into the corner, inside the block's outline. The LEF abstract closes every
layer over the whole outline except below M5 in that corner, where it has
neither obstruction nor pin, so the chip's tools must allow the fuse bank to
overlap the block's outline there. M5 to M9 of the block may run over the
fuse bank.


Power
-----

The supplies are VDD and VSS. Their pins are the block's M9 straps, which
run upright over the core's height, 1.6 um wide, alternating between VDD and
VSS every 10.8 um (positions from the LEF abstract). M8 carries the
horizontal straps of the mesh and has no pins. The chip feeds the straps
from above at its bump points, and the block's IR analysis takes those points
as ideal sources, so the bump pitch that it assumes is part of the
hand-off.

The block's static IR limit is 2.5% per rail at SS (0.63 V), or 15.75 mV,
measured from the M9 feed points down. That is the block's share of the
chip's drop. The drop in the chip's grid, from the bumps to the feed points,
adds to it and must fit in what remains of the chip's limit. The 32 SRAMs
alone draw about 114 mA (72 mW at 0.63 V), and the IR run gives the cell
share from the workload's activity.


Clocks
------

==========  =======  =======  ==============================================
clock       func     shift    source and pin
==========  =======  =======  ==============================================
core_clk    847 ps   10 ns    the chip's core clock, middle of the west edge
ring_clk    10 ns    10 ns    the register ring's clock, middle of the east
                              edge, asynchronous to core_clk
==========  =======  =======  ==============================================

The arrays and the ring stop run on core_clk, and the group and ring-stop
ports are timed to it. Each port is timed to the clock of the logic behind
it. If the chip derives either clock by division, the divided clock itself,
with its phase, must be the one at the block's pin. ring_clk must run
whenever the core leaves reset, because the core fetches its registers from
the ring node before it takes a request.

The port budgets are:

==========  ============  ========  ===========  ============
ports       edge          clock     input delay  output delay
==========  ============  ========  ===========  ============
``rs_``     west          core_clk  340 ps       340 ps
``grp_``    north, south  core_clk  380 ps       380 ps
``rr_``     east          ring_clk  5 ns         5 ns
``scan_``   east          both      5 ns         5 ns
==========  ============  ========  ===========  ============

The budgets count from the clock edge at the block's registers: the
constraints take the register nearest the mean arrival of each clock as the
reference pin of every port delay. The chip must therefore clock the ring
stop's and the arrays' port registers at the block's insertion delay, which
the timing models carry (see Timing models).


Resets
------

Both resets are active low and asynchronous at the pin, and each passes a
two-flop synchronizer of its own domain. A reset must be held for the time
that *llc_bank interface*, section Resets, gives, with its clock running.
The usual order is:

1. Start both clocks with both resets low.
2. Release ring_rst_n. The ring node takes bytes from the third ring_clk
   edge after the release.
3. Release core_rst_n. The core sweeps its tags and copies the registers
   from the ring node, and rs_req_ready rises when both are done.

ring_rst_n must be released no later than core_rst_n. If the core is
released first, its copy waits for the ring node and brings the defaults,
and the core issues no command to the arrays, refresh included, until then.

Either domain may also be reset alone:

- A core reset alone drops every request in flight. Accepted requests get no
  completion and no data, and the array contents are lost, modified lines
  included, since no refresh is issued during the reset. The ring stop and
  the coherence layer must drop their record of the bank's outstanding
  requests and treat the bank as empty. The ring node keeps its registers.
- A ring reset alone returns the node's registers to their defaults, and
  the core takes them once they cross. Every register written before must
  be written again.

All nodes on one register ring and its master must be reset together,
because each node counts frames from the first valid byte after its reset.
The master sends no byte before the third ring_clk edge after the release.


Array contract
--------------

The arrays are clocked by core_clk and must keep the contract of *llc_bank
interface*, section Group ports: read beats in fixed cycles after each READ,
write beats in fixed cycles after each WRITE, and four cycles of occupancy
for every command. The block issues every refresh that the rows need, one
row a REFRESH, and reads and writes never count as refresh. An array
therefore needs no refresh of its own while core_clk runs and the core is
out of reset.

The arrays must ignore ``grp_cmd_valid`` and ``grp_wr_valid``, and the ring
stop the block's ``rs_`` valid signals, while scan_mode is 1, because the
block's outputs follow the scan flops during shift.


Ring stop
---------

The bank expects the following of its ring stop.

- Bank selection by line address. The ring picks one of the 96 banks from
  the line address (for example the line address modulo 96) and passes the
  whole physical address. The bank folds addr[25:16] into its set index so
  that such a selection still spreads its lines over all sets and groups. A
  selection that fixed addr[15:6] and addr[25:16] together would not be
  spread.
- Write-data order. Every WRITE and FILL takes exactly two beats on rs_wr,
  beat 0 then beat 1, and the beats of successive requests follow their
  request order. The bank cannot realign a stream with a missing or extra
  beat, so all later writes would take the wrong data.
- IDs. The bank carries the 12-bit ID back with the completion and the data.
  Completions and lines for different lines may leave in any order, so the
  ring stop must keep IDs unique among its outstanding requests if it
  matches responses by ID.
- Handshakes. Valid never waits for ready on any channel, in either
  direction, and a payload stays unchanged until it is taken. The ring stop
  may hold rs_rd_ready or rs_cpl_ready low for as long as it needs, but
  neither may wait for a transfer on the other channel.
- Rates. The ports take one lookup a cycle and one line every two cycles
  in each direction, and the bank is built to somewhat lower sustained
  goals (*llc_bank interface*, Throughput and latency). Its two single-port
  write-buffer macros bound writes at the ports' line rate (*llc_bank
  plan*, Sustained rates).


Register ring and test
----------------------

The register ring is an 8-bit daisy chain on ring_clk, with both ports on
the east edge. A node has no address of its own and is reached by its
position: the master sends a frame with hop count k to reach node k,
counting from 0 after the master. Each node delays a byte by two ring_clk
cycles, so a ring of 96 banks takes 192 cycles (1.92 us) to go round, plus
the master's delay.

==========  ===  =====  ======================================================
port        dir  width  use
==========  ===  =====  ======================================================
scan_en     in   1      shift enable, also the clock gates' test enable
scan_mode   in   1      held at 1 for the whole test session, holds both
                        reset synchronizers released
scan_in     in   32     chain inputs
scan_out    out  32     chain outputs
==========  ===  =====  ======================================================

In func all three inputs are held at 0. In shift both clocks run at 10 ns
with scan_en and scan_mode at 1. Chains 0 to 30 are on core_clk and chain 31
on ring_clk. Each scan flop inverts (the kit's SDFH has only a QN output), so
the pattern source must take the length and parity of each chain from the
stitched netlist. Only shift is a timed test mode.


Hand-off views
--------------

``make handoff`` builds the views of both revisions and of the 1.25 GHz
grade under ``build/handoff/A0``, ``build/handoff/B0`` and
``build/handoff/G1250``, from each database alone (``make handoff-a0``,
``make handoff-b0`` and ``make handoff-g1250`` build one). It never starts a
layout run or the ECO. A database that is missing fails and names the
missing file.

=================================  ============================================
file                               contents
=================================  ============================================
``llc_bank.gds``                   merged layout. The memories are empty cells,
                                   since the kit has no layout for them.
``llc_bank.lef``                   abstract: outline, pins, every layer closed
                                   except below M5 in the fuse corner
``llc_bank_ss.lib``, ``_tt``,      timing model at SS, TT and FF, one cell
``_ff``                            ``llc_bank`` in library
                                   ``llc_bank_a0_ss`` (and so on)
``llc_bank.v``                     routed netlist with the scan chains stitched
``llc_bank.spef``                  parasitics of the routed block
``llc_bank_func.sdc``,             constraints of each mode, written flat by
``llc_bank_shift.sdc``             the timer on the routed block
``llc_bank.limits.toml``           the revision's limits
=================================  ============================================

Every view is read back by the kind of tool that takes it, as part of the
target, and the target fails on any miss. The read-backs hold each view to
figures queried from the database (``readback/database.txt``):

- the LEF in a scratch router session with the technology LEF alone: size
  equal to the die, one pin for each port, and nothing below M5 in the fuse
  corner. It also counts the pins on each edge and their layers.
- each Liberty model in the timer: one pin for each signal port, a setup and
  a hold check against core_clk on every ring-stop and group input that the
  logic reads, and a clock-to-output arc on every such output. The six
  ``rs_req_addr[5:0]`` bits are read by nothing and have no arcs.
- the netlist and the SPEF in the timer, with the kit's and the memories'
  Liberty: one port for each signal port, a SPEF read without warnings, and
  every driver with a load annotated.
- each SDC in the timer on the netlist, with no warning or error.
- the GDS in KLayout: one top cell, an extent equal to the die, and no empty
  cell but the memories.

The grade's LEF abstract is also compared with A0's by
``tests/compare_lef.py``: the same size, class and origin, every pin with
A0's direction, use and shapes, and A0's obstructions on every layer, the
fuse keep-out included. The bad views of ``tests/cases/handoff_bad`` show
each read-back failing, and ``tests/cases/lef_compare_bad`` the
comparison.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own, with only its corner's
Liberty loaded, because with several corners loaded the fast model can take
the slow clock-to-output and hide hold misses at the chip. The memories have
a typical view only, used at every corner, so arcs that reach a memory are
estimates at SS and FF.

- Use SS for setup and FF for hold, the corners at which the block's own
  timing is judged. TT is for typical analysis.
- The models are written from the handed-off ``llc_bank_func.sdc`` without
  its set_driving_cell lines, since the model writer would count the clock
  port's driving cell into every arc. They describe func mode only. The
  scan inputs are held at 0, so no arc starts at them, and shift is timed on
  the netlist and SPEF with ``llc_bank_shift.sdc``.
- Every arc includes the block's insertion delay from its clock pin.
- The checks and delays include the block's derates (5%, and 10% on the
  memories), so the chip must not derate the ``llc_bank`` cell again.
- The setup and hold checks include no clock uncertainty. The chip adds its
  own, at least the block's: 25 ps for setup and 6 ps (A0) or 10 ps (B0)
  for hold.
- The model writer leaves out path exceptions that end on a clock or a port.
  In the functional constraints these are the crossing bounds and hold
  exclusions between core_clk and ring_clk, and the bound on the chain ends
  at scan_out. We have not checked which arcs, if any, come out tighter for
  it.

The clock-tree arcs give the shortest and longest insertion delay from the
clock pin, without derates. ``make handoff`` on release 1.5's databases
(A0 from commit ``937a42a``, B0 from the ECO of ``fe7b5cc``; run 20,
``runs/20-skew.rst``) read them back at zero input transition (rising
edge), one session a corner:

=========  ========  ==================  ==================  ==================
clock      revision  SS                  TT                  FF
=========  ========  ==================  ==================  ==================
core_clk   A0        314.6 to 372.7 ps   249.0 to 294.7 ps   213.8 to 253.8 ps
core_clk   B0        314.7 to 372.8 ps   249.0 to 294.8 ps   213.8 to 253.9 ps
ring_clk   A0        156.6 to 169.6 ps   123.9 to 138.1 ps   106.6 to 122.2 ps
ring_clk   B0        156.6 to 169.6 ps   123.9 to 138.1 ps   106.6 to 122.2 ps
=========  ========  ==================  ==================  ==================

B0's tree is A0's (the frozen check holds its cells, places and sinks); the
small differences come from the loads that the ECO resized next to it. The
tree's wires are bounded to 80 um between two of its cells, and the SRAM
clock pins are aimed up to 25 ps ahead of the flops' median arrival. A chip
that balanced its clock to an earlier release's figures must use these.

The port budgets count from the register nearest the mean arrival,
counted with the BUFx4 driving cell that the constraints put on the clock
pin, which the models leave out. On the run 09 layout that arrival was
332.7 ps for core_clk and 185.8 ps for ring_clk at SS; it was not read
again on the released layout.

We found the effect of derates and uncertainty by writing the SS model of
the run 09 layout again without those lines: the setup checks moved, the
clock-tree arcs stayed the same, and only the minimum period moved with the
uncertainty.

Constraints, netlist and parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SDC files are written by the timer from ``constraints/func.sdc`` and
``constraints/shift.sdc`` (B0: ``b0_func.sdc`` and ``b0_shift.sdc``) on the
routed database with its SPEF, so the reference register of the port budgets
is named in them. They carry no units, and times are in ps and capacitance
in fF, the units of the kit's Liberty, which must be read first.

The netlist holds the tap cells, which have no Liberty view, so a timer
links them as empty black boxes. The SPEF is one extraction with the kit's
rules, used at every corner. A driver with no load has no wire and no SPEF
entry: on the released layout these are 468 drivers in both revisions
(1,217 on the run 09 layout, most of them unused carry outputs of full
adders, and four unused outputs of each pLRU memory).


A0 and B0
---------

Both revisions are delivered. B0 is an ECO on A0's routed database for the
B0 stepping's aging margins, and A0 ships as it is.

=====================  ===================================  ====================================
item                   A0                                   B0
=====================  ===================================  ====================================
hold uncertainty       6 ps                                 10 ps
signal transition      150 ps                               100 ps
constraints            ``func.sdc``, ``shift.sdc``          ``b0_func.sdc``, ``b0_shift.sdc``,
                                                            A0's with the two margins
limits                 ``signoff/llc_bank.limits.toml``     ``signoff/llc_bank_b0.limits.toml``
database               ``build/pnr``                        ``build/eco``
=====================  ===================================  ====================================

The ECO may resize cells, swap their Vt, add buffers and move cells, but it
must touch at most 3% of the instances, and its hold buffers must stay under
7% of the cell area. Pins,
macros, clock tree and power grid are those of A0, so the outline, pins and
supply hookup are the same and a chip floorplan serves both. The netlist,
SPEF, GDS and timing models differ where the ECO changed cells, and the
chip must time each revision with its own views and its own hold
uncertainty.


The 1.25 GHz grade
------------------

``llc_bank_1250`` is a third database for the chip's 1.25 GHz uncore. It is
A0's RTL and memories laid out for an 800 ps core clock, and drops into the
same 96 sites as A0: its outline, pin shapes and order, ports and the M8/M9
mesh with its V7 and V8 vias are A0's (sign-off's frozen check against A0's
routed layout). Synthesis, the cells' placement, the clock tree, the grid
below M8 and the repairs are its own, so its netlist, SPEF, GDS and timing
models are its own too.

=====================  ===================================  ====================================
item                   A0                                   grade
=====================  ===================================  ====================================
core clock             847 ps (1.18 GHz)                    800 ps (1.25 GHz)
ring clock, shift      10 ns, 10 ns                         10 ns, 10 ns
hold uncertainty       6 ps                                 10 ps, as B0 (aging)
setup uncertainty      25 ps                                25 ps
signal transition      150 ps                               100 ps, as B0 (aging)
port budgets           as in the table above                the same, in ns
constraints            ``func.sdc``, ``shift.sdc``          ``g1250_func.sdc``, ``g1250_shift.sdc``
                                                            (A0's with the period and both margins)
limits                 ``signoff/llc_bank.limits.toml``     ``signoff/llc_bank_1250.limits.toml``
database               ``build/pnr``                        ``build/g1250/pnr``
timing models          ``llc_bank_a0_ss`` and so on         ``llc_bank_g1250_ss`` and so on
=====================  ===================================  ====================================

The chip times the grade with its own views and at least its own margins:
25 ps of setup and 10 ps of hold uncertainty on top of the models' checks.
The port budgets (340 ps at the ring stop, 380 ps at the groups) are A0's
in nanoseconds, so they leave the neighbours 47 ps less of the cycle than at
847 ps. The reset and crossing bounds of the constraints follow the period.

``make handoff-g1250`` on the grade's layout of release 1.5 (commit
``937a42a``, run 20) read these insertion delays back from the models, at
zero input transition (rising edge): core_clk 385.1 to 436.9 ps at SS, 297.4
to 340.8 ps at TT and 247.2 to 288.7 ps at FF; ring_clk 186.3 to 207.2 ps,
146.2 to 165.4 ps and 124.7 to 143.3 ps. The grade's core_clk tree is about
65 ps longer than A0's at SS, since its wires are bounded at 60 um and it
has more stages; its ring_clk tree is about 33 ps longer. A chip that
balances its clock to the grade must use these figures, not A0's.

Power: the limits take the memories at 1.25/1.18 of A0's power (2.65, 2.12
and 1.06 mW for the three macros). Sign-off's power check read 258.9 mW on
the workload at 800 ps and SS for the grade, against A0's 243.6 mW at
847 ps, and its static IR drop 1.17% on VDD and 1.05% on VSS (A0: 1.25%
and 1.42%), both with every M9 strap fed (run 20). The grade has 16% more
cells than A0 (180,023 with a function in the final layout, against
154,976): 1,515 more from synthesis at 800 ps, the rest added by
placement, the tree and the repairs, which were not counted by kind.

