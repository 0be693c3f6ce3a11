Rewritten tail side (r03)
=========================

The tail cache now claims an entry at lookup on a miss, keeps at most six
rows waiting to be applied, evicts open blocks as tail words with up to two
slots in the word's spare bits, and writes rows back through an in-order
queue of four that reads back older slots and merges them. The allocator
sends every released block through its free list, so a reused block always
reads as open. With the reserve recomputed for the shorter pipeline
(R = 20), all twelve bench runs pass.

The design fell to 72,408 cells and the placed worst slack to -148 ps. The
remaining failures were five paths, all inside the write-back queue's
read-channel selection::

    Startpoint: u_tail_side.u_tail_cache.u_writeback.head[0]
    Endpoint: u_tail_side.u_tail_cache.u_writeback.read_channel[9]
    -147.99   slack (VIOLATED)

The enqueue rate fell with the smaller pools, which is the price of the
size.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01 tail side
     - r03
   * - cells, whole design
     - 116,556
     - 72,408
   * - tail side (hierarchical count)
     - 83,365
     - about 37,500
   * - placed WNS (ps)
     - -584
     - -148
   * - placed TNS (ps)
     - -2,396,000
     - -2,556
   * - bench_enqueue_cells_per_cycle
     - not measured (bench failed)
     - 1.492
   * - bench_dequeue_cells_per_cycle
     - not measured (bench failed)
     - 0.849

Not checked: clock tree, routing, fast-corner hold. The workload's two rate
figures stay below the specification's 2.0.
