Core timing at eight groups
===========================

Placement of ``ba1ebb0``, the RTL whose core was reworked for the placed
paths that run 02 listed. Same flow as run 03, 8 threads.

.. image:: 04-core-timing.png

What changed in the RTL
-----------------------

- Row-buffer allocate and clear events form one cycle after the pick, from
  the picked entry's registers, instead of in the pick's own cycle across
  about 520 loads.
- Row-buffer tags are written from each group's own command register, and
  each row buffer fills from its own group's beats. The tier-wide 256-bit
  fill bus is gone.
- The synchronized core reset drives the port qualifiers and one registered
  copy per unit.
- rs_rd_ready, rs_cpl_ready and rs_wr_ready no longer reach the pick in the
  same cycle.
- An arriving write beat is written into the row that a lane reads in the
  same cycle, so the two single-port write-buffer macros no longer hold
  writes at exactly the line rate.

Before and after
----------------

==========================  ============  ============
figure                      run 03        run 04
==========================  ============  ============
synthesized cells           99,848        102,623
flops                       25,963        27,940
placed cells (no taps)      136,401       134,032
buffers and inverters       52,377        48,213
setup WNS at SS             -153.89 ps    -40.19 ps
setup TNS at SS             -60,484 ps    -334.23 ps
failing endpoints           over 200      24
hold WNS, ideal clocks      +18.79 ps     +16.73 ps
SLVT share                  15.7%         13.6%
==========================  ============  ============

Workload on the committed bench: 0.961 lookups, 0.480 read lines and 0.496
write lines per cycle at seed 1; 0.959 lookups on average over seeds 1 to 8.

Remaining paths
---------------

::

  u_write_buffer.ready_q$_DFF_P_/D                 -40.19 (VIOLATED)
  u_request_queue.s4_buffer_valid$_DFFE_PP_/D      -38.20 (VIOLATED)
  u_tag_pipe.s2_syndrome[28]$_DFF_P_/D             -33.73 (VIOLATED)
  u_request_queue.s4_present$_DFFE_PP_/D           -30.79 (VIOLATED)

The write-buffer ready flag, the stage-4 row-buffer lookup and the tag
syndrome registers of the cycle after the macro read. WNS is within the
stage goal of -42 ps (5% of the period) on placement estimates. Routed
timing was about 150 ps worse than placed timing in run 02, so these paths
still need work before routing.

Not run: clock tree and routing.
