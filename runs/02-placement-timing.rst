Placement timing and size on the RTL snapshot of 05:15
=======================================================

We placed one RTL snapshot (synthesis 120,067 cells, 30,240 flops, synthesis
WNS -371 ps on ideal wires) with the flow as it stood, and then changed one
thing at a time. Each run went through floorplan, power grid and placement
with 4 threads. Timing is at SS with placement estimates (the platform's
32 ohm/um signal wire), unless a row says global route.

Diagnosis
---------

On the RTL of 04:50 (build/pnr), repair_design inserted 38,343 buffers in
17,402 nets and no setup repair ran. We traced every buffer tree back to its
driver and forward to its loads:

===================================  =====  =======  ================
nets                                 trees  buffers  median span (um)
===================================  =====  =======  ================
other logic nets                     6,863   15,060  120
tag write data to 4 sub-banks          640    4,617  420
row-buffer fill data, whole tier       514    3,798  463
scan chain links (SI)                2,954    3,681   68
row-buffer logic, local              1,995    2,308   66
scan_en                                  1    2,054  757
group edges                          1,066    1,458   61
tag pipeline logic                     885    1,141   47
write lanes                            676      854   59
read path and return buffer            671      829   64
queue, scheduler and refresh           459      753   53
write buffer                           338      698  193
row-buffer tag bus, all 16 groups       10      534  640
clock-gate enables                     212      243   76
other                                  114      315
===================================  =====  =======  ================

Most long paths were chains of BUFx2 to BUFx5 at 60 to 90 ps a stage, placed
every 50 to 75 um. The worst path (issue pick to group 8's command register)
spent 345 ps in 11 gates, 889 ps in 13 buffers and 342 ps in wire, and ran
936 um for a distance of 354 um, because one inverter of the fan-out to all
groups was placed at the east edge.

The wire estimate was checked against a global route of runB's placement
(below). For the 200 worst endpoints the routed estimate was 58 to 373 ps worse
(median 157 ps), and the routed wire capacitance of the nets on those paths
was 1.54 times the placement estimate (median). The nets on those paths ran
51 % on M1 to M3, 20 % on M4 and M5 and 29 % on M6 and M7, which averages
30 ohm/um, so the platform's 32 ohm/um is right for this design and a
lower, upper-layer estimate was not used. The routed estimate is worse
because of detours: global routing overflowed on 51 % of the die, with M6 at
91 % of its capacity.

Runs
----

All runs use the RTL snapshot of 05:15. Placed cells count every standard
cell and macro, without taps. GPL is the placer's routing estimate (top 5 %
of horizontal edges against their target). The last column comes from a
global route of the placement (overflowing gcell edges in tracks, and WNS
on routed estimates).

=====  ====================================  ========  ==========  =======  =======  =====  =====  ===============
run    change                                WNS (ps)  TNS (ps)    failing  placed   SLVT   GPL H  global route
                                                                   ends     cells
=====  ====================================  ========  ==========  =======  =======  =====  =====  ===============
run0   flow as committed                     -1,001.7  -5,617,646   21,994  164,751  10.4%  1.53   not run
runB   chains stitched after the timed         -175.6    -101,080    2,083  176,650  26.2%  1.48   711,356, -656
       placement, then repair_timing -setup
runC   tag macros in column order              -121.7     -44,789    1,048  170,716  23.2%  1.41   492,331, -799
runD   runC without port buffers               -124.4     -54,628    1,139  164,582  24.3%  1.41   not run
runE   runC, reachable ends closed             -118.4     -30,645      424  170,716  23.4%  1.41   not run
runF   runC at placement density 0.60          -137.2     -71,521    1,525  170,448  21.3%  1.37   395,076, -683
runG   runF, reachable ends closed             -122.2     -47,904    1,106  170,448  21.5%  1.37   393,544, -674
=====  ====================================  ========  ==========  =======  =======  =====  =====  ===============

- In runB the scan change alone took repair_design from 39,094 to 34,711
  buffers, and the WNS before setup repair from -1,002 to -871 ps. Setup
  repair then removed 31,919 buffers and inserted 50,533 in 49 s.
- The column order (runC) took repair_design to 31,480 buffers, cut the
  global placement's wire length by 15 % and its run time from 175 s to
  53 s, and took a third off the global-route overflow.
- runD was dropped. It saved 6,100 cells, but TNS grew and the group
  read-beat inputs missed hold by 8 ps, which would come back as hold
  buffers after the clock tree.
- runF was kept. Its slack on placement estimates is worse, but it left a
  fifth less overflow and a better slack on routed estimates.
- runE and runG close the ends that are within reach once the worst ones
  are known to be out of it. The option that does this exists only in the
  present place-and-route tool, so it belongs in the tool layer as a hook.

The committed flow is runF.

.. image:: 02-placement-timing.png

What is left
------------

The remaining failing ends after setup repair (runF) fall into three kinds.
Ends whose logic alone leaves no room for wire (more than 90 % of the cycle
or 16 gates and more) hold 926 of the 1,525 failing ends, 49 are marginal,
and 550 look within reach of sizing and buffering.

- Placed WNS stays at -120 to -140 ps against the stage target of -42 ps.
  Synthesis alone gives -371 ps on ideal wires.
- The placed size is about 170,000 against the planned 95,000. Synthesis
  gives 120,067 cells, 30,240 of them flops, before any buffer.
- Routed estimates are about 150 ps worse than placed ones, while global
  routing still overflows on about 40 % of the die (M6 at 82 % of its
  capacity). The design will not route at this size.
- The clock tree, detailed routing and hold were not run here, and only
  one placer seed was tried.

Paths for the RTL
-----------------

These are the worst path of each register group that still fails after
setup repair in runF. Gates are the logic levels of that path, logic is its
time in those gates, and distance runs from start to end register.

=========================  ===============================  =====  =====  =====  ========
start                      end                              slack  gates  logic  distance
=========================  ===============================  =====  =====  =====  ========
u_issue_scheduler.ready_q  u_write_buffer.ready_q           -137   18     617    163 um
rs_cpl_ready (port)        u_issue_scheduler.ready_q        -131   12     322    310 um
u_request_queue older_q    g_lane[*].u_write_lane.mask      -124   18     482    355 um
u_read_path.line_group     u_read_path.lane_data            -117   19     498    243 um
tag macro rd_out           u_tag_pipe.s2_way_double         -110   13     480    35 um
u_request_queue valid_r    u_read_path.line_dropped         -119   15     530    95 um
u_request_queue valid_r    row-buffer macros                -101   17     483    380 um
u_request_input.main_data  tag macro ce_in, addr_in         -100   20     509    312 um
u_tag_pipe.s3_way          u_request_queue.s4_buffer_valid  -136   15     419    76 um
u_tag_pipe.s2_line         tag write queue codeword_q       -81    15     406    209 um
=========================  ===============================  =====  =====  =====  ========

Suggested changes, none of which adds a stage to the idle read:

- Write buffer release: take it from a registered copy of the pick one cycle
  later. The write buffer is not on the idle read.
- rs_cpl_ready: register it at the west edge and form the completion room
  from registered counts, so that no port input reaches the pick.
- Write-lane mask: register the picked entry's byte-enable index in the
  spine and select the mask in the next cycle (the first write beat leaves
  one cycle after the command).
- Line assembly: register the beat trees per tier pair, as the plan's beat
  trees do, before the 16-way select.
- Tag read: the (40,33) correction sits in the macro's read cycle after
  240 ps of access. Register the raw codewords (after the sub-bank OR) and
  correct them with the compare, as the plan's cycles 2 and 3 do.
- Row-buffer hit read at the pick: keep the row-buffer slot and hit of each
  entry in registers from stage 4, and drive each group's macro enable from
  a registered per-group vector, so that only the one-hot select of a
  registered address follows the pick.
- Tag lookup enable: form the folded set and sub-bank at the input register,
  and read the sub-bank whether or not the lookup is held. Only the pipeline
  advance needs the hold.
- Stage 4: duplicate s3_way and s3_set for the row-buffer compare and for
  the queue write, to split their fan-out.
- Tag update: register the way and new state after the compare and encode
  the codeword in the next cycle, with the bypass compare on the unencoded
  row.
- Tag write data: drive wd_in from the oldest dirty slot without the hold
  and lookup terms, which only ce and we need. Before setup repair this
  path failed by 820 ps at 2,760 ends.

Buses that fill the channels beside the spine, from the buffer trees and the
nets in the most congested gcells:

- Row-buffer fill data: 256 bits a tier reach all 8 row-buffer macros of
  the tier (463 um span, 3,798 buffers). Filling each row buffer from its
  own group's edge decoders would remove the tier-wide bus.
- Row-buffer tags: 10 line bits reach about 540 tag registers across all
  16 groups (640 um span). Writing the tags from the group's own command
  register, one cycle after the pick, would leave 16 loads a bit.
- Write lanes to the group edges along both tiers (288 bits), and group
  edges to the read path.
