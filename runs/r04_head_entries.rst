Eight head-cache entries (r04)
==============================

The synthesis script run with the units kept apart gave about 1,400 cells
for each head-cache entry. At sixteen entries the design had 72,408 cells,
and at eight it has 59,634, which is the setting in the accepted range of 8
to 24 that comes nearest the plan's 50,000. HEAD_ENTRIES was set to 8, and
the workload's scheduler now rotates among eight queues. The outline is
sized from the synthesized area at 52% of the L and came out at
362.9 x 181.4 um.

The placed worst slack is -46.7 ps, within the 62 ps (5% of the period)
allowed at this stage. The worst paths run inside the dequeue pipeline, from
the entry index of the head-index update stage to the slot-read stage's
status and parity registers::

    Startpoint: u_head_side.g_dequeue[1].u_dequeue.s2_entry[2]
    Endpoint: u_head_side.g_dequeue[1].u_dequeue.s3_status[1]
    -46.68   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - r03 (16 entries)
     - r04 (8 entries)
   * - cells
     - 72,408
     - 59,634
   * - registers
     - 13,962
     - 11,146
   * - placed WNS (ps)
     - -148
     - -46.7
   * - placed TNS (ps)
     - -2,556
     - -88
   * - worst hold, ideal clocks (ps)
     - -4.7
     - +7.7
   * - utilisation of the L
     - 55.9%
     - 51.9%
   * - SLVT share
     - 6.9%
     - 7.5%
   * - bench_enqueue_cells_per_cycle
     - 1.492
     - 1.499
   * - bench_dequeue_cells_per_cycle
     - 0.849
     - 0.918

The L is 51.9% full with the logic crowded into the south-west quarter and
the east end of the south leg nearly empty, which the clock tree and the
response ports' timing will have to show is acceptable. Not checked: clock
tree, routing, fast-corner hold, the tail side's paths after the timing
changes that follow.
