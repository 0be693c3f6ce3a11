Release 1.5 write-back queue and sign-off (r29)
===============================================

Run r29 covers the change that mends the matched rate from a start in step
(run r28), the trials that chose its bank rule, and one ``make signoff`` in
a clean clone of the result. The layout was built from commit 4a38045.

Change
------

Run r28 showed that a deeper write-back queue as written costs too much
area. The queue was rewritten so that a row costs less: each row holds the
14 bits of each slot's contents and the slot parity is made at the write,
rows alternate between two insert buses by the parity of their index, and
the slots of a flushed block are read back into one merge register for the
oldest such row and merged at the write. The queue then holds
ceil(S / 2) + 2 rows rounded up to even, six at HEAD_ENTRIES = 8. The rewrite
synthesized alone counts 3,509 cells (1,052 registers, 543.7 um2) against
3,402 (704, 450.6 um2) for release 1.4's four rows, and the level starts at
51.97% of the L (9,546 um2 of cells and 165 um2 of spares).

Six rows hold a burst of eight queues only if no write loses its bank, and
in a scratch bench (not committed) one start in step of 27 lost two writes
to head reads in one burst and held a close. Three bank rules were tried on
copies, each judged by the seed sweep (``make seed-sweep``) and by in-step
starts on the scratch bench:

.. list-table::
   :header-rows: 1

   * - Tail write of the write-back queue
     - Seed sweep
     - In-step starts
   * - ahead of every head read
     - 226 of 240; ``test=drain`` stalled 7 to 21 cycles at 14 seeds
     - 51 of 51 at 2.000
   * - ahead of every head read while two rows wait
     - 226 of 240; ``test=drain`` stalled 7 to 14 cycles at 14 seeds
     - 61 of 61 at 2.000
   * - ahead of head reads other than due prefetches while two rows wait
     - 240 of 240
     - 248 of 248 at 2.000

The drain stalls are those of design review finding DR-13: a queue drained
at two cells per cycle has no spare cycle in its prefetch loop. The third
rule was taken. The first review of the change (rows R6-1 to R6-5) found
the second rule's failures, and the second (R7-1 to R7-5) found that a due
prefetch in the bank of a burst's first write can still hold a close, that
nine served queues needed eight rows, and that two entries crossing a block
end on one channel in one cycle send no due prefetch. The sizing was
changed for the second finding, and the others are listed as open.

Port level
----------

The port-level case ``matched_in_step`` takes 20,000 enqueues and 20,000
dequeues in its 10,000 edges in all four variants. With release 1.4's four
rows and bank order restored by ``tests/cases/matched_in_step_defect.patch``
it again takes 19,948, 19,998 and 19,996 enqueues in its three variants of
equal backlogs.

The scratch bench gave 2.000 enqueues and dequeues per cycle at
HEAD_ENTRIES = 8 in 201 runs: starts in step over five to eight queues
with backlogs of 24 to 56 cells, staggered backlogs, a 200-cycle lead-in
and matched random queues. At HEAD_ENTRIES = 24 it gave 2.000 in 47 runs
over eight to 12 queues. Runs with queues picked at random at each port,
which are not matched, gave 1.9986 to 1.9998 dequeues per cycle, as an
earlier copy with six rows and release 1.4's bank order did. A latency
probe of 120 runs found 1 of 184,759 closing hits with no delayed older
enqueue answered at edge 4, behind an early close that went first, and
none held for room in the queue.

Layout and sign-off
-------------------

Run r29 is one ``make signoff`` in a clean clone at commit e189d8e, with the
layout on eight threads and the sign-off runs on fourteen cores, 74 minutes
in all. The hand-off views were written by ``make views`` and ``make
views-eco`` at commit 4a38045, whose layout stages are the same.

::

   PASS  bench        16 of 16 items passed, 100 s
   PASS  slack        39 of 39 items passed, 874 s
   PASS  ir           2 of 2 items passed, 1121 s
   PASS  drc          3 of 3 items passed, 1201 s
   PASS  mutants      2 of 2 items passed, 1299 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
   PASS  rtl          7 of 7 items passed, 1623 s
   SIGNOFF PASS qm: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The project's own checks in the same run: the routed netlist is EQUIVALENT
to the RTL, the scan flush passes through eight chains, none of 12 control
outputs is unknown after reset on the netlist or the RTL, and the
floorplan, cell-mix, view and latency checks pass, the starting
utilisation at 52.0% (9,546 um2 of cells and 165 um2 of spares). The
kit-update check fails:

::

   setup slack at SS (ps)              4.1           -3.7      -7.8
   worst setup path at SS, updated kit: u_head_side.u_head_cache.notice_q[0][30]$_SDFF_PP0_ to
   u_head_side.u_head_cache.g_entry[5].u_entry.g_buffer[1].g_slot[1].data[7]$_DFF_P_, -3.7 ps
   FAIL  setup at SS, updated kit   -3.7 ps

That check's report printed FAIL but ended without an error, so ``make
signoff`` ended with status 0 in this run as in run r27. It now ends with an
error whenever a verdict fails, and its tests include a failing case. The
kit-update ECO on this layout resizes one cell and passes the sign-off
under the updated kit (run e07).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - r27 (release 1.4)
     - r29
   * - enqueue rate from a start in step (port-level case)
     - 1.9974 to 1.9999
     - 2.000
   * - rates with ingress over all 256 queues
     - 1.446 and 0.684
     - 1.031 and 0.551
   * - dequeue rate over eight shallow queues
     - 1.932
     - 2.000
   * - usable capacity, full buffer
     - 13,022 against 13,014
     - 13,020 against 13,012
   * - cells at synthesis / placed
     - 76,038 / 93,738
     - 75,973 / 92,457
   * - starting utilisation of the L
     - 51.8%
     - 51.97%
   * - setup slack, func, SS / TT / FF
     - +2.1 / +150.3 / +181.7 ps
     - +13.1 / +126.7 / +153.7 ps
   * - hold slack, worst
     - +8.4 ps
     - +9.4 ps
   * - hold buffers, area
     - 3,774, 314.3 um2
     - 3,632, 302.2 um2
   * - clock skew, latency, port skew
     - 48.5, 314, 31.2 ps
     - 42.7, 318, 25.2 ps
   * - IR drop, power
     - 2.55%, 51.1 mW
     - 2.24%, 50.8 mW
   * - mutants, released bench alone
     - 25 of 30
     - 26 of 30
   * - frozen layout under the updated kit, setup at SS (flow)
     - -20.3 ps
     - -3.7 ps

Regression and what was not checked
-----------------------------------

The sign-off bench's spread run, ingress at random over all 256 queues,
fell from 1.446 enqueues and 0.684 dequeues per cycle to 1.031 and 0.551.
It has no limit, so the sign-off passes, and it was seen only in the
figures after the run. Two copies were run over seeds 1 to 3 of the seed
sweep: the new queue with release 1.4's bank order gave 0.990 to 1.037
enqueues per cycle, and release 1.4's queue grown to six rows gave 1.471
to 1.513. The cause therefore lies in the new queue's structure, and of
its parts only the single merge register changes when a row can be
written. The
regression stands as open in the README, because its mend needs another
layout and sign-off.

HEAD_ENTRIES = 9 to 11 was not built. The design review's R7-1 and R7-3
cases have no test. The scratch benches and the copies are not committed.
