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
     - ``test=onestate`` and ``test=full`` pass, and the workload gives 1.973 and 1.959 per cycle with matched ingress, below 2.0 (open, DR-14)
   * - DR-5
     - With the buffer at its reserve and every free block in the bank of a
       queue's open block, the different-bank rule left an early close with
       no bank, and both dequeue ports waited forever.
     - serious
     - The different-bank rule is a preference that yields when only the
       tail's own bank has a free block.
     - message model with the bank rule, ``test=full`` with free blocks left
       in one bank, and the allocator's unit test, which empties the other
       seven banks and then closes early, one queue at a time, queues whose
       open block lies in the remaining bank, down to the last free block
     - model passes, but a strict rule is not caught at the model's size, and ``test=full`` passes, though the bench can confine the free blocks to one bank only in part. The unit test passes for banks 0, 3 and 7 (280 early closes each, 24 releases between), and fails when the bank's descriptor channel is withheld or when its requester applies a strict different-bank rule. Its requester applies the tail cache's choice rule itself, so the rule in the tail cache is covered by ``test=full`` alone
   * - DR-6
     - Evictions and enqueues admitted behind a registered ready drew the
       reserve down before the early close that the next dequeue needed.
     - serious
     - Evictions allocate nothing, enqueues that need a block stop at the
       reserve, the reserve covers the enqueues in flight plus one early
       close, and only early closes draw on it.
     - message model with one enqueue in flight, ``test=full``
     - model passes, and ``test=full`` passes (the reserve was later widened to one block per queue, DR-12)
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
       synthesized and the routed netlist from three random starts and from
       all ones (run r10)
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
     - 47.9 mW in all, 32.4 mW of it in the memories, and 1.59% static drop
       at the bump-pitch feed points (run r10, estimates)
   * - DR-11
     - ECO margin was kept on two path groups, while the capacitance rise
       slows every path on M1 to M4 by about 30 to 40 ps.
     - moderate
     - The frozen design is also timed with the updated capacitance from
       the first full pass on, and closure keeps positive slack there.
     - the updated-capacitance timing run
     - setup +146.4 ps at SS against +159.2 ps with the installed kit, hold
       positive at SS and FF, no banned instance (run r10)

Second review
-------------

A second reading of the plan against the requirements raised six cases. The
three below held and were fixed. The other three did not hold for this
design: a queue's first block reaches a cached or filling head entry through
the FIRST answer in the ordered stream, the enqueue ports answer in
acceptance order by design, and the core's read-data register has no reset
and is loaded only when a request is taken. Each of those three has a
directed test in the bench all the same (``test=outside``, ``test=evict``
and ``test=core_reset``), and each passes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 27 20 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-12
     - With the free count at the reserve, a scheduler that took one cell
       from each of more queues than the reserve held, each queue with an
       open block of two cells, closed a block early on every request and
       released none, so the early close after the last reserved block
       waited with both dequeue ports held.
     - serious
     - The reserve keeps one block for each queue below the enqueues in
       flight (R = 2 x 10 + 256 = 276), and enqueues already taken stop at
       256 free blocks. The capacity table follows from the new R.
     - ``test=full``, which closes one block early in each of 255 queues
       at the stop and then drains everything
     - ``test=full`` passes, and hung with R = 20
   * - DR-13
     - A queue drained at two cells per cycle leaves the prefetch loop no
       spare cycle, so a tail write at the bank or another entry's read on
       the same head channel delayed the prefetch and stalled both ports.
     - serious
     - Head reads win over tail writes at both macros of a bank, and each
       head channel issues the due prefetch first, then reads of entries
       being dequeued, then the rest.
     - ``test=drain`` with random ingress beside it, which fails on any
       stall after the first block, and ``test=prefetch``, which aims
       another entry's read one cycle ahead of the prefetch with a bank
       conflict on top (outside sign-off's twelve runs)
     - ``test=drain`` passes, on 48 seeds with no stall cycle, and failed
       with 4 stall cycles before the fix; a read issued one cycle before
       the prefetch is due still costs one cycle, and ``test=prefetch``
       fails with a stall of 4 cycles (open)
   * - DR-14
     - The workload spread ingress over 256 queues while the scheduler
       served eight, so the buffer filled within about 8,000 cycles and no
       design could hold 2.0 per cycle over the 10,000-cycle window.
     - serious
     - The rate is defined with ingress to the served queues at their
       service rate after a backlog, and the spread case is measured over a
       shorter window with its own figures.
     - ``test=workload``
     - 1.973 and 1.959 per cycle, below 2.0 (open)
