Merged RTL of the closure fixes (r13)
=====================================

Run r13 rebuilt the level from commit 41893f0 to GDS and ran the whole
sign-off, not recorded, from a scratch checkout without the locked limits
beside it, so ``lock`` was not applicable. The RTL takes two closes a cycle
into the write-back queue, empty tail-cache entries before a valid victim,
separate stalls of the dequeue ports, closes asked ahead of need and the
due prefetch first at a head channel's issue register. The grid has its M5
straps on the mesh's 10.8 um pitch.

::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed (99.56% lines, 98.81% branches)
   PASS  gatesim      24 of 24 items passed
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  mutants      fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)
   FAIL  goals        fail bench_dequeue_cells_per_cycle: 1.996 (at least 2)
                      fail pending/bench_enqueue_cells_per_cycle: nothing fails under the pending row
   SIGNOFF FAIL qm (not signed off): 26 passed; failed: mutants, goals

Every directed run that r12 failed now passes, and the enqueue goal is met
at 2.000 per cycle, so its pending row was stale and failed the goals
check. The dequeue goal misses by 0.004 (1.996). The changes moved the
mutant draw, and four of its seven survivors were new: the bound on takes
beside a waiting dequeue, each entry's clear flag in the victim rule, the
parity of port 1's closing row and a release-queue slot. The tests that
followed are listed in the Jobfish-QM design review (FP-6). The coarser M5
pitch raised the drop from 1.59% to 2.07%, within the 3% limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - cells, synthesis / placed
     - 65,363 / 75,339
     - 64,266 / 72,954
   * - setup slack, func, SS (ps)
     - +167.9
     - +184.0
   * - worst hold (ps)
     - +3.2
     - +5.1
   * - IR drop
     - 1.59% (10.0 mV)
     - 2.07% (13.0 mV)
   * - power (mW)
     - 47.9
     - 48.3
   * - enqueue and dequeue rate
     - 1.973, 1.959
     - 2.000, 1.996
   * - shallow dequeue rate
     - 0.544
     - 0.847
   * - mutants caught
     - not run (bench failed)
     - 23 of 30
