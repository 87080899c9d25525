Read return slots
=================

The workload run gave 0.472 read lines per cycle at the bench's default
seed, against the goal of 0.475 (runs/05). We counted events over the
bench's 2,500-cycle window in a copy of the workload run, outside the
committed testbench, first on the RTL as frozen and then on the fix.

Cause
-----

rs_rd_ready is never low in the workload run, yet rs_rd carried a beat in
only 2,360 of the 2,500 window cycles. The ring was not the limit. The
return slots were:

- In 414 cycles a READ whose group and beat lane were free could not be
  made ready, because no return slot was free. All eight slots were held in
  417 cycles and seven in 1,126.
- The queue was full in 62 cycles, with 11.6 READs among its 16 entries on
  average. These stalls cost 62 of the 83 lookups lost in the window.
- A slot counted as free only once its sent flag was registered, in the
  cycle after the ring took the last beat (P+12), so the next pick took it
  in P+13. That is a hold of 13 cycles against the 12 of the Return buffer
  table in *llc_bank plan*, one cycle too many on every array line.

Lines also wait for the sender behind earlier ones, because the pick
prefers ready WRITEs and then issues READs in bursts. After the fix an
array line still holds its slot for 14.5 cycles on average, 3.0 of them
waiting for the sender. A copy that picks READs before WRITEs gave 0.934
lookups, 0.460 read lines and 0.488 write lines at seed 1, so the pick order
stays as it is.

Fix
---

- The return buffer marks the slot whose last beat is in the rs_rd output
  register. Once its completion has been pushed, that slot counts as free
  from P+11, and a pick in P+12 takes it. The count comes from return-buffer
  registers alone, so rs_rd_ready still reaches neither the pick nor the
  queue.
- If the ring still holds the beat when the slot is taken again, a flag
  keeps the beat's line in the stage 4 same-line compare under the slot's
  index, from a 40-bit address register beside rs_rd_id, and the beat no
  longer marks the slot as sent. The new line's release then frees the
  dependants of both lines.
- In the queue a release now clears the old holds before the pick adds new
  ones, since a slot can be released and taken in one cycle.

Figures
-------

Workload run, ``make bench`` binary, before and after the fix:

====  ===============  ===============  ===============
seed  lookups          read lines       write lines
====  ===============  ===============  ===============
1     0.967 / 0.970    0.472 / 0.475    0.495 / 0.499
2     0.953 / 0.962    0.476 / 0.476    0.475 / 0.477
3     0.954 / 0.952    0.472 / 0.475    0.491 / 0.493
====  ===============  ===============  ===============

Over seeds 1 to 12 the read-line goal is met at 10 seeds (7 before), the
lookup goal at 11 (6 before) and the write-line goal at all 12 (10 before).

The bench draws its requests and its write-beat choices from one random
stream, so the request sequence at a seed changes whenever the bank's
timing does. rs_rd and rs_wr each move one beat per cycle, so with a share
f of READs among the window's requests the read-line figure is at most
0.5 f / (1 - f) for f below one half. At seed 1 after the fix f is 0.489,
the bound is 0.478 and rs_wr took 2,493 beats in the 2,500 cycles. Seed 12
has f = 0.483 and a bound of 0.468, so no RTL meets 0.475 there. Seed 11
gives 0.472 against a bound of 0.491.

Sign-off on the sources (design, bench, coverage, mutants, goals):

::

  PASS  design       14 of 14 items passed
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  ERROR goals        5 of 6 items passed
          error die_area_um2: this run measured no figure die_area_um2
  bench_read_lines_per_cycle  0.475 (at least 0.475)
  bench_max_idle_read_command_cycles  6 (at most 6)
  bench_max_idle_row_buffer_beat_cycles  7 (at most 7)

The die area needs a layout, which this run did not build. Coverage is 100%
of lines and 99.6% of branches. The mutants caught 29 of 30 and 19 of 20.
The two survivors, 24 (a pLRU sweep row bit) and 95 (a queue valid bit,
which ``make queue-proof`` covers), lie outside the changed code.

Synthesis with the project's script:

==========================  ============  ============
figure                      before        after
==========================  ============  ============
synthesized cells           107,958       109,073
registers                   28,093        28,142
cell area without macros    17,002 um²    17,040 um²
synthesis estimate of WNS   -306 ps       -234 ps
==========================  ============  ============

Static timing of both netlists at SS with ideal wires finds no path from
rs_rd_ready that leaves the return buffer. The worst path from
return-buffer registers into the scheduler and queue has 141 ps of slack
(170 ps before). The worst path overall moved from a pLRU write mask
(-35.6 ps) to a tag macro enable fed by the request input register
(-93.6 ps), which the change does not touch.

Not run
-------

Placement, clock tree, routing, sign-off timing, gate-level simulation,
equivalence and the Murphi models were not run.

The committed testbench rarely reaches the case where a slot is taken
again while its old beat waits. Its backpressure run does so twice, and no
stage 4 request meets the waiting line. A stress run in a copy of the
testbench drops rs_rd_ready on last beats for up to 40 cycles. It took
slots again 625 to 713 times per seed, with 138 to 171 stage 4 matches on
the waiting line, and passed at seeds 1 to 4. With the match removed it
failed at each of those seeds with same-line order errors. That stress is
not in the testbench, so a fault in this logic would pass the committed
runs.
