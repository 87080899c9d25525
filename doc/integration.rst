llc_bank integration
====================

The chip's 96 MB eDRAM last-level cache is split into 96 banks of 1 MB, and
``llc_bank`` is the controller of one of them. The same signed-off database
is placed 96 times. It holds no ID strap and no position parameter, so a
copy learns nothing about where it stands, and all copies behave the same.
The split of a shared last-level cache into one bank per tile follows the
baseline tiled architecture described in the chapter "Static Energy
Reduction by Performance Linked Dynamic Cache Resizing (DiCeR)", section on
the baseline architecture (Figure 4.1).

The ports, registers and the outcome of every request are specified in
*llc_bank interface*, and the structure, floorplan and clocking in
*llc_bank plan*.


Placement
---------

The die is 527.3 x 204.1 um, a core of 525.1 x 202.0 um with 1.08 um on
each side, as derived in *llc_bank plan*, section Floorplan, for the
bank's 8 groups. The outline is fixed at RTL freeze. Each copy is placed
with its neighbours on four sides:

=====  ==============================  ======================================
edge   neighbour                       pins
=====  ==============================  ======================================
west   ring stop                       ``rs_`` ports, core_clk, core_rst_n
north  eDRAM arrays of groups 0 to 3   ``grp_`` ports of groups 0 to 3
south  eDRAM arrays of groups 4 to 7   ``grp_`` ports of groups 4 to 7
east   register ring, test             ``rr_`` ports, ring_clk, ring_rst_n,
                                       ``scan_`` ports
=====  ==============================  ======================================

- The arrays abut the north and south edges. Each group's 304 pins stand
  together, in group order from west to east, over a gap between the
  block's macros (89.7 um wide on the north edge and 80.7 um on the
  south). The array of group g must place its command, write-beat and
  read-beat pins opposite that gap. Group g uses bits ``[g*W +: W]`` of
  each packed ``grp_`` port, and ``grp_cmd_line`` is 11 bits a group.
- The southeast corner holds a keep-out of 35 x 35 um over the array's
  repair fuse bank, east of the south tier's last row buffer. The block has
  no cells, pins or routing below M5 there, and the LEF shows it as an
  obstruction on M1 to M4 only. The area below M5 is left to the array's
  fuse bank.
- Signals use M1 to M7 inside the block, and M8 and M9 carry its power
  mesh. Chip signals route around the block, not over it.
- The database is signed off in R0. A copy mirrored about the y axis (MY)
  puts the ring stop on the east side and reverses the group order along
  both edges, so the abutting arrays must be mirrored with it. Mirroring
  about the x axis (MX) would swap the north and south groups and is not
  planned.

Pin counts are 686 on the west edge, 1,216 on each of the north and south
edges and 86 on the east edge. The west and east pins stand in the middle
band of about 104 um between the tiers, with core_clk and ring_clk at the
middle of their edges.

The bank is built with GROUPS = 8, and the accepted sizes are 4, 8 and 16.
Another size changes the pin count, the width of ``grp_cmd_line``
(log2(16,384 / GROUPS) bits) and the outline, so the abutting arrays are
built for one size.


Port timing
-----------

The external budgets are given from the clock edge at the block's clock
pin. An input must be stable at the pin by the input delay after the edge,
and an output is valid at the pin no later than the period less the output
delay.

==========  ============  ========  ===========  ============
ports       edge          clock     input delay  output delay
==========  ============  ========  ===========  ============
``rs_``     west          core_clk  340 ps       340 ps
``grp_``    north, south  core_clk  380 ps       380 ps
``rr_``     east          ring_clk  5 ns         5 ns
``scan_``   east          shift     5 ns         5 ns
==========  ============  ========  ===========  ============

The block's port registers stand at the edges, on the same tree as the rest
of the block. The Liberty views give its clock insertion delay, which the
chip must balance against the clocks of the ring stop's and the arrays'
registers so that these budgets hold.


Clocks
------

==========  =========  =============  =======================================
clock       func       shift          source
==========  =========  =============  =======================================
core_clk    1.18 GHz   100 MHz        the chip's core clock, at the middle
                                      of the west edge
ring_clk    100 MHz    100 MHz        the register ring's clock, on the east
                                      edge, asynchronous to core_clk
==========  =========  =============  =======================================

The arrays and the ring stop run on core_clk, and the group and ring-stop
ports are timed to it. Each port is timed to the clock of the logic behind
it, taken at the block's pin. If the chip derives either clock by division,
the divided clock itself, with its phase, must be the one at the block's
boundary. ring_clk must be running whenever the core leaves reset, because
the core fetches its registers from the ring node before it takes a
request.


Resets
------

Both resets are active low and asynchronous at the pin. Each passes a
two-flop synchronizer in its own domain, and the flops behind it reset
synchronously, so a reset must stay low for at least three edges of its
clock with that clock running.

The usual sequence is:

1. Start both clocks with both resets low.
2. Release ring_rst_n. The ring node takes bytes from the third ring_clk
   edge after the release.
3. Release core_rst_n. The core sweeps its tags (256 core_clk cycles) and
   copies the registers from the ring node. rs_req_ready rises when both are
   done.

Release ring_rst_n no later than core_rst_n. If the core is released
first, its copy waits for the ring node and brings the defaults, and the
core issues no command to the arrays, refresh included, until then.

Either domain may also be reset alone:

- A core reset alone drops all requests in flight. Accepted requests get
  no completion and no data, and the array contents are lost, including
  modified lines. The ring stop and the coherence layer must drop their
  record of the bank's outstanding requests and treat the bank as empty.
  The ring node keeps its registers.
- A ring reset alone returns the node's registers to their defaults, and
  the core takes them once they cross. Any register written before must be
  written again.

Each node on a register ring counts frames in groups of four bytes from the
first valid byte after its reset. All nodes on one ring and the ring master
must therefore be reset together, and the master sends no byte before the
third ring_clk edge after the release.


Register ring
-------------

The register ring is an 8-bit daisy chain on ring_clk, and both its ports
(rr_in and rr_out) are on the east edge. A node has no address of its own.
It is addressed by its position in the chain:

- The nodes are numbered from 0, the first after the master. To reach node
  k the master sends a frame with hop count k.
- Each node passes on a frame with a hop count above zero, less one, and
  handles a frame whose hop count is zero.
- The response leaves with hop count 0 and command bit 7 set. Later nodes
  forward it unchanged, so it reaches the master around the ring.

The hop count is 8 bits, so a ring can hold up to 256 nodes. Each node
delays a byte by two ring_clk cycles, so a ring of 96 banks takes 192 cycles
(1.92 us) to go round, plus the master's delay. Since the copies are
identical, the chip's register map must record which bank sits at which
position in each chain.


Ring stop
---------

The bank expects the following of its ring stop.

- Bank selection by line address. The ring picks one of the 96 banks from
  the line address (for example the line address modulo 96) and passes the
  whole physical address. The bank folds addr[25:16] into its set index so
  that such a selection still spreads its lines over all sets and groups. A
  selection that fixed both addr[15:6] and addr[25:16] together would not
  be spread.
- Write-data order. Every WRITE and FILL takes exactly two beats on rs_wr,
  beat 0 then beat 1, and the beats of successive requests follow their
  request order. Beats may go before or after their request. READ, INVAL
  and the reserved op take none. The bank cannot realign a stream with a
  missing or extra beat, so all later writes would take the wrong data.
- IDs. The bank only carries the 12-bit ID back with the completion and the
  data. Completions and lines for different lines may leave in any order,
  so the ring stop must keep IDs unique among its outstanding requests if
  it matches responses by ID.
- Handshakes. Valid never waits for ready on any channel, in either
  direction, and a payload stays unchanged until it is taken. The ring stop
  may hold rs_rd_ready or rs_cpl_ready low for as long as it needs, and the
  bank stalls without losing data.
- Rates. The bank is built to take one lookup per cycle and one line every
  two cycles in each direction for half reads and half full writes. Its two
  single-port write-buffer macros bound writes at that line rate, and the
  workload run measures 0.93 to 0.95 lookups and 0.45 to 0.48 read lines
  per cycle, just short of the goals (*llc_bank plan*, Sustained rates).
  Tag updates that all fall in one sub-bank slow the lookup to between one
  in two and two in three cycles, as described there.


Power
-----

The supplies are VDD and VSS. The block's mesh is on M8 and M9, and the
chip feeds it at M9 points at the chip's bump pitch. The block's IR
analysis takes those points as ideal sources, so the pitch it assumes is
part of the hand-off.

The static IR limit of the block is 2.5% per rail at SS (0.63 V), or
15.75 mV, measured from the M9 feed points down. That is the block's share
of the chip's drop. The drop in the chip's grid, from the bumps to the
feed points, adds to it and must fit in the part of the chip's limit that
remains. The block draws about 114 mA for its 32 SRAMs alone (72 mW at
0.63 V), and the IR run gives the cell share from the workload's activity.


Test
----

==========  ===  =====  ======================================================
port        dir  width  use
==========  ===  =====  ======================================================
scan_en     in   1      shift enable, also the clock gates' test enable
scan_mode   in   1      held at 1 for the whole test session, holds both
                        reset synchronizers released
scan_in     in   32     chain inputs
scan_out    out  32     chain outputs
==========  ===  =====  ======================================================

In ``func`` all three inputs are held at 0. In ``shift`` both clocks run at
100 MHz with scan_en and scan_mode at 1. Chains 0 to 30 are on core_clk and
chain 31 on ring_clk. Each scan flop inverts (the kit's SDFH has only a QN
output), so a chain's parity follows its length, and the pattern source must
take the length and parity of each chain from the stitched netlist.

Only shift is a signed-off test mode. Capture timing is not specified, and
no at-speed test is planned. During shift the block's functional outputs
follow the flops, so the arrays and the ring stop must ignore the block's
valid signals while scan_mode is 1.


Hand-off views
--------------

Both revisions, A0 and B0, are delivered. B0 keeps A0's pins, macros, clock
tree and power grid, so the LEF is the same for both.

=========  ==================================================  ==============
view       contents                                            per
=========  ==================================================  ==============
GDS        merged layout with the kit's cells and macros       revision
LEF        outline, pins, obstructions on M1 to M7, keep-out   one for both
Liberty    timing model of the block                           revision and
                                                               corner (SS,
                                                               TT, FF)
netlist    routed Verilog with the scan chains stitched        revision
SPEF       parasitics of the routed block                      revision and
                                                               corner
SDC        constraints                                         revision and
                                                               mode (func,
                                                               shift)
=========  ==================================================  ==============

Each revision also carries its limits. A0 and B0 differ in hold uncertainty
(6 and 10 ps) and in signal transition (150 and 100 ps). The kit's SRAM
timing views are typical-only, so Liberty arcs through a macro are
estimates at SS and FF. The Makefile builds these views from each
revision's routed database.
