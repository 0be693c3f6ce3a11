First placements (r01 and r02)
==============================

The first synthesis of the full RTL gave 116,556 cells and 18,156 registers,
more than twice the plan's 50,000. The outline was sized from it at 52% of
the L (399.6 x 199.8 um), and the placed design missed the clock by 584 ps.
A hierarchical count of the same RTL put 83,365 cells in the tail side,
against about 13,000 planned for the tail cache, enqueue and allocator
together, and 26,209 in the head side.

Of the 6,728 failing endpoints, 97% lay in the tail side. The worst path ran
from the tail cache's pending-row head pointer through the write-back
buffer's free count into its row storage, about 60 levels of logic::

    Startpoint: u_tail_side.u_tail_cache.pending_head[0]
    Endpoint: u_tail_side.u_tail_cache.u_writeback.free_count[2]
    the clock of 1250 ps is missed by 1210 ps, by an estimate of the layout

A later version of the same tail cache (r02) grew to 152,647 cells and
filled the L to 67%, which the floorplan check rejects (band 50% to 60%).

The cause was the miss path: sixteen pending rows, thirty-two misses in
flight and twenty write-back rows, each row 128 bits wide with its own
merge and wide multiplexers, all sized so that enqueues at random over 256
queues never stall. The tail side was rewritten around a six-row queue of
pending rows and a four-row write-back queue, accepting a lower enqueue
rate (see Rewritten tail side).

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Registers
     - WNS (ps)
     - TNS (ns)
     - Utilisation of the L
   * - r01
     - 116,556
     - 18,156
     - -584
     - -2,396
     - 57.8%
   * - r02
     - 152,647
     - 20,467
     - -1,537
     - -8,755
     - 67.0%

Not checked in these runs: clock tree, routing, hold at the fast corner.
Both ran on working trees that were never committed.
