Fixed outline and new directed runs (r12)
=========================================

Run r12 rebuilt the level from commit c8f4da3 to GDS, with the outline now
set by the floorplan at 360.72 x 180.36 um instead of derived from the
synthesized cells, and ran the whole sign-off with ``--record`` on the RTL
of r10, the corrected configuration of r11, the committed hand-off views
and the bench with the new directed runs (``closes``, ``open_wait``,
``prefetch``, ``shallow``, ``victim`` and ``offers``). The outline is the
one that r10's synthesis gave, so the layout and its figures equal r10's.

::

   PASS  rtl          7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   FAIL  bench        13 of 16 items passed
           fail run/test=drain,prefetch: BENCH FAIL dequeue stall of 4 cycles draining at two cells per cycle ...
           fail run/test=chase,closes: BENCH FAIL enq ready low at cycle 16 of runs that close a block on both ports at once ...
           fail run/test=outside,open_wait: BENCH FAIL deq0 ready low after 11 cells of the served queue, while deq1 waits on an open block ...
   SIGNOFF FAIL qm (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim; open: goals

The three failing runs are the directed runs written for the review of the
first full pass, and they fail as intended on this RTL: the second enqueue
port's close waits a cycle for the write-back queue, a dequeue that waits
for an open block holds both dequeue ports, and a prefetch delayed by
another entry's read meets a bank conflict. Coverage, mutants and the gate
simulations need every run to pass, so they fail with the bench. The
project's own checks all passed on this layout: scan flush through eight
chains, the four-state reset check, equivalence of the routed netlist with
the RTL (EQUIVALENT), the kit-update timing (+146.4 ps setup at SS), the
floorplan and cell-mix checks, the view check and the latency table.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r12
   * - die area (um2), goal at most 65,060
     - 65,059
     - 65,059
   * - setup slack, func, SS (ps)
     - +167.9
     - +167.9
   * - worst hold (ps)
     - +3.2 (shift, FF)
     - +3.2 (shift, FF)
   * - IR drop
     - 1.59%
     - 1.59% (10.0 mV)
   * - power (mW)
     - 47.9
     - 47.9
