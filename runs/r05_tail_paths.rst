Tail selection paths (r05)
==========================

Run r04 met the stage's 5% bound, but a placement of the same tail side
with the older head side had shown the write-back queue's read-channel
selection at -148 ps, and a rerun at r04's commit put a descriptor write of
the allocator at -67 ps::

    Startpoint: u_tail_side.u_allocator.g_bank[4].u_bank.access
    Endpoint: u_bank[4].u_desc_ram.u_macro/wd_in[4]
    -67.4   slack (VIOLATED)

Placement moves these paths by tens of picoseconds from run to run, so the
logic in front of the bank requests was taken off them rather than left to
repair. The write-back queue now checks all four entries for a ready write
at once and picks with a one-hot head. The tail cache keeps a registered
copy of its oldest pending row with one-hot entries and a precomputed
same-entry flag, so the apply decisions no longer pass the pending-row and
16-way entry multiplexers. Each allocator bank holds only the successor row
of the descriptor it writes, and drives the other fields as constants, so
the check bits shrink to a few gates. The changes are cycle-exact: every
bench figure is unchanged.

Two cheaper cuts were tried and taken out again, because each cost enqueue
rate: an idle cycle after each granted read of the write-back queue (1.492
to 1.435) and refill decisions from the registered ready count (to 1.417).

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - cells
     - 59,634
     - 59,560
   * - placed WNS (ps)
     - -46.7
     - 0 (core_clk +121)
   * - placed TNS (ps)
     - -88
     - 0
   * - worst hold, ideal clocks (ps)
     - +7.7
     - +0.5
   * - utilisation of the L
     - 51.9%
     - 51.8%
   * - SLVT share
     - 7.5%
     - 6.4%

The slacks are at global placement with ideal clocks. The clock tree,
routing and the fast corner are not yet run, and the memory paths rest on
typical-only views, so they are estimates.
