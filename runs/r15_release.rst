Release 1.0 sign-off of the level (r15)
=======================================

Run r15 is ``make signoff`` from a clean clone of commit d51ccb1, as one
command: synthesis to GDS, the hand-off views, the whole sign-off with
``--record``, the project's own checks, and then the ECO's sign-off (run
e02). Against r14 the flow gives the register port's crossings hold repair.

::

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rebuilt      7 of 7 items passed
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   OPEN  goals        fail bench_dequeue_cells_per_cycle: 1.996 (at least 2)
   SIGNOFF OPEN qm (not signed off): 27 passed; open: mutants, goals

Every check passed but the two on the pending list. The project's own
checks passed too: the scan flush through eight chains, the four-state
reset check on the netlist and the RTL, the equivalence of the routed
netlist with the RTL, the frozen layout timed under the updated kit
(+106.1 ps setup at SS, +6.7 ps hold at FF), the floorplan check (53.1% of the L),
the cell-mix check (1.79% SLVT, no banned cell), the view check and the
latency table.

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r15
   * - cells, synthesis / placed
     - 64,266 / 72,954
     - 63,815 / 72,344
   * - setup slack, func, SS (ps)
     - +184.0
     - +123.8
   * - worst hold (ps)
     - +5.1
     - +7.1 (func, FF)
   * - IR drop
     - 2.07% (13.0 mV)
     - 2.29% (14.4 mV)
   * - power (mW)
     - 48.3
     - 48.5
   * - clock skew, latency (ps)
     - 18.4, 275
     - 23.9, 242
   * - dequeue rate, shallow rate
     - 1.996, 0.847
     - 1.996, 1.081
   * - mutants caught
     - 23 of 30
     - 25 of 30

The setup slack fell by 60 ps against r13, with the hold buffers of the
register port's crossings and the row handover's paths. Memory timing,
power and IR figures rest on the typical-only memory views and are
estimates.
