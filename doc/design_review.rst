Design review
=============

The plan was reviewed against the requirements before any design work. Each
finding was shown with a concrete failing case, and the plan was fixed
before the RTL was written. Bench runs are named by their ``test=`` plusarg.
The last column gives the state at the commit that the README names.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 27 20 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - A queue of full blocks drained at two cells per cycle stalled once
       per block, because the successor's row arrived one cycle after the
       pair that needed it (8 cells in 5 cycles, 1.6 per cycle).
     - serious
     - The SRAM's own input register is the bank stage, and the prefetch is
       issued from the lookup stage of the request that enters the
       predecessor, so it lands one cycle early.
     - cycle-level Murphi model, ``test=drain`` (no stall, prefetch within
       four cycles)
     - model passes, and ``test=drain`` passes at 2.000 cells per cycle with no stall
   * - DR-2
     - An early close that named only the queue overtook a close in flight,
       so a queue holding 8 cells was reported empty.
     - serious
     - The request names the awaited block, and closes, notices and answers
       travel in one ordered stream.
     - message model, ``test=chase``
     - model passes, and fails when the request names only the queue, and ``test=chase`` passes
   * - DR-3
     - A head-cache entry filled on a miss had no enqueue count, so a queue
       holding 5 cells looked empty.
     - serious
     - The fill asks the tail side for the enqueue count through the
       ordered stream.
     - message model, ``test=outside``
     - model passes, and fails when the fill takes no count, and ``test=outside`` passes
   * - DR-4
     - Round-robin ingress over 17 queues against 16 entries closed a
       one-cell block on every miss, filling the buffer at about 2,000
       cells, and all misses read one state memory, capping enqueues at one
       per cycle.
     - serious
     - Eviction writes the row back with the block still open, blocks close
       only when full or on an early close, and queue state is interleaved
       four ways behind a miss queue.
     - the workload's two rate figures, ``test=onestate`` (rate printed),
       ``test=full`` (capacity)
     - ``test=onestate`` and ``test=full`` pass, and the workload gives 1.499 and 0.918 per cycle, below 2.0 (open)
   * - DR-5
     - With the buffer at its reserve and every free block in the bank of a
       queue's open block, the different-bank rule left an early close with
       no bank, and both dequeue ports waited forever.
     - serious
     - The different-bank rule is a preference that yields when only the
       tail's own bank has a free block.
     - message model with the bank rule, ``test=full`` with free blocks left
       in one bank
     - model passes, but a strict rule is not caught at the model's size, and ``test=full`` passes, though the bench can confine the free blocks to one bank only in part (open)
   * - DR-6
     - Evictions and enqueues admitted behind a registered ready drew the
       reserve down before the early close that the next dequeue needed.
     - serious
     - Evictions allocate nothing, enqueues that need a block stop at the
       reserve, the reserve covers the enqueues in flight plus one early
       close, and only early closes draw on it.
     - message model with one enqueue in flight, ``test=full``
     - model passes, and ``test=full`` passes
   * - DR-7
     - Queue state powered up with any content, so a stale tail word named
       a block that the free list also held, and a queue's first block
       closed before the queue had a head entry was lost.
     - serious
     - Initialisation clears every queue-state word within its 256 cycles,
       and a queue's first block is written into its head state before any
       announcement.
     - gate simulation from all-ones memories in sign-off, ``test=outside``
       (first use of a queue), ``test=core_reset``
     - ``test=outside`` and ``test=core_reset`` pass, and every run passes on the
       synthesized netlist from three random starts and from all ones (the
       routed netlist is not yet run)
   * - DR-8
     - A ready that stayed high in the cycle a core reset arrived let
       ingress count a dropped cell, and a core reset could clear read data
       before the register side sampled it.
     - moderate
     - Each ready is forced low by its domain's synchronised reset, whose
       assertion is asynchronous. The core keeps its own copy of address and
       data, and the register side answers with ``csr_error`` while the core
       is in reset or initialising.
     - ``test=core_reset``, ``test=reg_reset``
     - ``test=core_reset`` and ``test=reg_reset`` pass
   * - DR-9
     - Up to 3% banned cells at two changed instances each would spend the
       ECO's whole 6% before any timing repair.
     - serious
     - Three-input-stack AOI and OAI cells are kept at 1% of instances or
       fewer in the frozen design, with no x1 SLVT flop, measured at every
       synthesis.
     - the cell-mix script in CI, the ECO run's change count
     - cell-mix script passes in CI (no three-stack cell, no x1 SLVT flop), and ECO not yet run
   * - DR-10
     - Sign-off added the macro power to the kit's own macro power, giving
       113 to 131 mW against the plan's 77 mW.
     - moderate
     - Run-time macro views without power groups, so that 2.5 mW and 1.0 mW
       stand for each whole macro.
     - sign-off's power and IR figures
     - not yet run
   * - DR-11
     - ECO margin was kept on two path groups, while the capacitance rise
       slows every path on M1 to M4 by about 30 to 40 ps.
     - moderate
     - The frozen design is also timed with the updated capacitance from
       the first full pass on, and closure keeps positive slack there.
     - the updated-capacitance timing run
     - not yet run
