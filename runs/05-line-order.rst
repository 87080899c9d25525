Same-line order of data beats
=============================

A clean clone at ``22683df`` (the same RTL and bench as the commit), run as
CI runs it: ``make ci`` on 8 threads, 15 minutes in all.

.. image:: 05-line-order.png

The bench's new data-beat order check found that a READ's line could leave
before an earlier same-line completion when rs_cpl_ready was held low,
because return slots and write lanes released their dependents when the
completion entered the completion buffer rather than when it left the
port. The fix makes an entry that returns a line wait for those
completions to leave, and keeps a FILL with a victim in the queue until its
completion is sent (ten of 96 runs failed before, none after).

Figures
-------

==========================  ============  ============
figure                      run 04        run 05
==========================  ============  ============
synthesized cells           102,623       108,537
flops                       27,940        28,093
placed cells (no taps)      134,032       144,568
buffers and inverters       48,213        55,767
starting utilization        57.2%         57.8%
placed utilization                        62.8%
setup WNS at SS             -40.19 ps     -30.71 ps
setup TNS at SS             -334.23 ps    -380.60 ps
failing endpoints           24            47
hold WNS, ideal clocks      +16.73 ps     +15.00 ps
SLVT share                  13.6%         11.0%
==========================  ============  ============

Run 04's RTL had the one-bus tag drain; the two-bus drain alone placed at
-36.49 ps. Workload at the default seed: 0.967 lookups, 0.472 read lines
and 0.495 write lines per cycle.

Sign-off's bench, coverage and mutant checks passed in the same CI run
(mutants 270 s); equivalence proved both netlists; ``make check`` and
``make early`` passed.

::

  u_tag_pipe.s2_syndrome[17]$_DFF_P_/D      797.20  827.91  -30.71 (VIOLATED)
  u_write_buffer.ready_q$_DFF_P_/D          786.16  813.55  -27.39 (VIOLATED)
  u_tag_pipe.u_queue.low_bank_q[0]$_DFF_P_/D 796.18 816.71  -20.53 (VIOLATED)

The synthesis estimate now misses the clock by 44 ps on the path from the
synchronized core reset to grp_cmd_valid, which placement repairs. The
placed count grew by 10,500, most of it buffers.

Not run: clock tree and routing.
