Lossless release (r06)
======================

A reading of the allocator showed that a bank's release queue of four rows
could overflow. Releases arrive from the head side with no handshake, up to
two a cycle, while a push onto the free list takes one descriptor write in
at least two cycles on the lowest-priority channel. A fifth waiting release
was lost, row 0 of the bank was later pushed in its place while possibly
in use, and the free count still counted the lost block. No bench run ever
filled the queue, so the bench passed.

Each bank now raises a registered hold at three waiting rows, which drops
the dequeue readies, and its queue holds twenty rows: the releases of
dequeues accepted at nine consecutive edges before ready falls, two each,
on top of two already waiting. A unit test of the allocator drives every
block taken from one bank back two a cycle while the bank's descriptor
channel is granted from every cycle down to once in 100,000. With the old
queue it fails::

    ERROR: row 0 pushed without a waiting release
    ERROR: 128 releases lost

and with the new one all 136 releases are pushed, the largest count is
exactly 20, and a queue one row shorter overflows. The bench never raises
the hold, so its figures are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - cells
     - 59,560
     - 64,642
   * - registers
     - 11,105
     - 12,154
   * - placed WNS, core_clk (ps)
     - +121
     - +80
   * - utilisation of the L
     - 51.8%
     - 53.6%
   * - SLVT share
     - 6.4%
     - 6.1%
   * - bench figures
     - 1.499, 0.918
     - 1.499, 0.918

The deeper queue is a shift register and costs about 5,000 cells; a
circular buffer would cost less. The placed netlist of r06 is proved equal
to the RTL. The clock tree, routing and the fast corner are not yet run.
