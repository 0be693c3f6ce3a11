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
       conflict on top (in the run ``test=drain,prefetch``)
     - ``test=drain`` passes, on 48 seeds with no stall cycle, and failed
       with 4 stall cycles before the fix; a read issued one cycle before
       the prefetch is due cost one cycle, and ``test=prefetch`` failed
       with a stall of 4 cycles until a due prefetch took the issue
       register from any other read (FP-4), and passes now
   * - DR-14
     - The workload spread ingress over 256 queues while the scheduler
       served eight, so the buffer filled within about 8,000 cycles and no
       design could hold 2.0 per cycle over the 10,000-cycle window.
     - serious
     - The rate is defined with ingress to the served queues at their
       service rate after a backlog, and the spread case is measured over a
       shorter window with its own figures.
     - ``test=workload``
     - 2.000 and 1.996 per cycle, the dequeue figure below 2.0 (open,
       FP-1 and FP-2)

Review of the first full pass
-----------------------------

A reading of the first routed pass, its run records and its pending list
raised nine cases. Each is answered below with the run or test that shows
it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 27 20 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - FP-1
     - The apply stage handed the write-back queue one close per cycle, so
       a row in which both enqueues closed a block took two cycles and
       cost both ports a cycle (1.973 enqueues per cycle).
     - moderate
     - The write-back queue takes two rows a cycle, the second from port
       1's close.
     - ``test=closes``, which closes blocks on both ports in the same row
       64 times and fails on any ready that drops
     - failed at cycle 16 of the runs before the fix, passes now, and the
       workload gives 2.000
   * - FP-2
     - A dequeue that reached a queue's open block held both dequeue ports
       for about ten cycles while the block was closed early (1.959
       dequeues per cycle).
     - serious
     - Each port stalls on its own and keeps serving other queues, the
       order of each queue across ports is kept by an acceptance stamp,
       the open block is closed ahead of need once the entry's cells run
       low, and the close hands its row to the waiting entry.
     - ``test=open_wait``, in which one port serves a queue of closed
       blocks while the other waits on an open one, and ``test=shallow``,
       eight queues of a few cells each
     - ``test=open_wait`` failed (port 0's ready fell after 11 cells) and
       passes now with a 13-cycle wait, shallow measures 1.08 per cycle,
       and the workload 1.996 after three attempts (open)
   * - FP-3
     - ``test=pairs`` failed from seeds 2 and 6, with a tail-cache hit
       answered at edge 6. The victim choice took the lowest candidate and
       counted a valid entry as one, so a new queue evicted entry 0 while
       others stood empty.
     - moderate
     - Empty tail-cache entries are taken before a valid one is evicted.
     - the seed sweep (``make seed-sweep``, every run from seeds 1 to 20
       in CI)
     - ``test=pairs`` passes from seeds 1, 2, 3, 6 and 7 on the sign-off
       bench, and the sweep passes 240 of 240 runs
   * - FP-4
     - Another entry's read that entered a head channel's issue register
       one cycle before a prefetch was due delayed the prefetch, and a
       one-cycle bank conflict on top stalled both dequeue ports.
     - serious
     - A due prefetch takes the issue register from any other read, which
       is asked again.
     - ``test=prefetch``, which aims the other read and the bank conflict
       over nine offsets
     - failed with a 4-cycle stall before the fix, passes now
   * - FP-5
     - The bench confined the free blocks to one bank only in part, so
       DR-5 had no direct test.
     - moderate
     - none needed in the design
     - a unit test of the allocator with every free block in the closing
       queue's bank at the reserve (``tests/test_allocator_reserve.py``)
     - passes for banks 0, 3 and 7, and fails as required with the bank's
       descriptor channel shut or a strict bank rule
   * - FP-6
     - The mutant score was 24 of 30 against 26.
     - moderate
     - better tests: the head cache's replacement rule and the counters'
       width and wrap are stated in the interface and tested, and offers
       taken at consecutive edges are tested
     - ``test=victim``, ``test=offers``, ``tests/test_csr_counter.py``,
       ``test=skew``, ``test=writeback``, the early-close injection in
       ``test=errors``, and ``test=first_block``, which loads queues that
       have never held a block
     - 26 of 30, and 15 of 20 in control logic, on the final RTL
   * - FP-7
     - The plan's size table said 50,000 cells where synthesis counts
       65,363, with the tail cache at about 31,000 against 9,000.
     - minor
     - The size table gives measured counts by structure, and the tail
       cache's rows drop the slots that are never written.
     - ``make counts``
     - the plan's size table
   * - FP-8
     - The grid laid straps on M5, M6 and M7 as well as M8 and M9 without
       a stated reason, M5 every 2.16 um.
     - minor
     - The plan states each layer's reason and share of tracks, and the M5
       straps take the mesh's 10.8 um pitch.
     - sign-off's ir check on both pitches
     - 1.59% at 2.16 um, 1.95% at 10.8 um on the same netlist, 2.29% on
       the layout of release 1.0 (r15)
   * - FP-9
     - The last whole run came before two configuration fixes and the
       changes above.
     - minor
     - Each whole run of closure is recorded in runs/.
     - runs/
     - r12 to r15 recorded, r15 from a clean clone of the release commit

Review of release 1.0
---------------------

A reading of release 1.0, which ended its sign-off open on the dequeue rate
and the mutant score, raised six cases. Each is answered below with the run
or test that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 27 20 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1-1
     - A dequeue whose cell lay only in its queue's open block waited for
       an early close, 13 edges in the open-wait run, and the shallow run
       took 1.08 dequeues per cycle. The reserve rested on early closes.
     - serious
     - Head entries capture their queue's notices, which now carry the
       slot entry, and take an open block's row from the capture. The block
       closes when full and is released once, after its close. Early closes
       remain only for cells that a head-cache fill missed, and the reserve
       is derived again (R = 276, unchanged).
     - ``test=open_wait`` (edge 6 in four rounds, an early close only after
       a miss), ``test=shallow``, the message model's sharing, hand-over and
       first-block rules with their counterexamples
     - answered at edge 6, shallow 1.930, message model passes
   * - R1-2
     - A bank's release queue reached five rows on the workload, and the
       hold at three rows stopped the dequeue ports for 15 cycles of the
       window at seed 1, because a push took one descriptor write in two
       cycles.
     - serious
     - A push at every grant, linked to the row just written, and the hold
       at eight rows with a queue of 25 rows, both derived in section Units
       of the specification.
     - the workload at seeds 1 to 16 with the stall report
     - no hold raised at any seed, dequeues 2.000 per cycle
   * - R1-3
     - The open-wait run measured the wait without a bound, and the rates
       of the workload and the shallow run were not given side by side for
       both releases.
     - moderate
     - ``test=open_wait`` asserts edge 6 for a cell of the open block taken
       in the cycle after its address left ingress, and the README gives
       both releases' rates.
     - ``test=open_wait``, ``test=shallow``, ``test=workload``
     - passes
   * - R1-4
     - The seed sweep ran in another simulator than the sign-off bench, so
       a failing seed there was not the stimulus that sign-off runs.
     - moderate
     - ``make seed-sweep`` builds the sign-off bench in the sign-off
       simulator and runs every run at seeds 1 to 20, with seeds 2, 6, 7
       and 9 kept. ``make stall-report`` gives each seed's rates and stall
       cycles by cause.
     - ``make seed-sweep`` in CI, ``make stall-report``
     - 240 of 240 runs pass. The sweep found one fault of the new RTL, a
       take lost from the count at a NO_CELL answer (workload, seed 11),
       which is fixed
   * - R1-5
     - No run filled a release queue to its derived depth or saw the hold
       let go, and a surviving mutant stood in the queue's high rows.
     - moderate
     - A directed run at allocator level shuts one bank's descriptor
       channel, releases into it from a head side whose ready follows the
       hold, and checks the hold at eight rows, the peak of 25 rows, every
       release pushed once and linked in order, and the hold letting go. A
       burst of eight releases from the ports into one bank must not raise
       the hold.
     - ``tests/test_allocator_release.py`` (directed run and control case,
       and a late ready that must fail), ``test=release_burst``
     - passes, and fails with the threshold at 7 or 9, a depth of 20, a
       push every two cycles or an unlinked push
   * - R1-6
     - The mutant score was 25 of 30 against 26.
     - moderate
     - On the new draw, a test of queues that the head cache loads before
       their first block catches an entry that ignores its answers. The
       other survivors are a release-queue slot that the ports cannot fill,
       a parity term at a base that no flush leaves, a lane's queue bit read
       only while the lane is empty, and bit 30 of a counter.
     - sign-off's mutants check, ``test=first_block``
     - 26 of 30 and 15 of 20 (run r18), each survivor's reason in that
       run's record

Release 1.2
-----------

Release 1.2 recovers area through two synthesis settings and the placement
density (plan, section Area) on the RTL of release 1.1. It changes no
structure, depth or protocol of the plan, so it adds no review rows, and
the message and pipeline models are unchanged.

Release 1.3
-----------

Release 1.3 closes the design at a core clock of 1.000 ns (plan, section
Speed grade). No pipeline register moves, no depth is derived again and no
protocol timing changes, so the plan needed no new review, and the message
and pipeline models are unchanged. One finding of release 1.2's layout and
one fault that the seed sweep found at 1.000 ns are fixed in this release.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 27 20 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R3-1
     - Release 1.2's layout added 6,277 hold buffers (518.5 um2), 66% more
       than release 1.1. 4,377 of them sat on scan paths, 3,580 between
       flops behind two different clock gates, whose clock arrivals the
       stitching by location did not match (run r22).
     - moderate
     - The scan chains are stitched so that the flops behind one clock gate
       form one stretch of a chain, placed at their centre's position in
       the serpentine order.
     - ``make hold-report``, ``make scan-flush``, sign-off hold at FF in
       both modes
     - 2,365 hold buffers (194.4 um2), 826 on shift paths, and hold at
       +0.7 ps at FF in both modes at 1.000 ns (run r23); scan flush passes
       on all eight chains
   * - R3-2
     - At 1.000 ns the seed sweep's chase run at seed 18 ended with 2,034
       free blocks against 2,035. A head-cache entry retagged to a queue
       received, in its first cycle, the notices of the last two cells of a
       block together with that block's close. The capture started the
       block from the notices and dropped the close, so the entry took the
       full block as open and shared, handed it over and owed its release
       to a close that had already passed, and the block was never
       released. Releases 1.0 to 1.2 have the same RTL, and their runs never
       met the case.
     - serious
     - The capture applies a close of the block that its notices start in
       the same cycle, after the notices, as the message model orders them.
     - ``make seed-sweep`` (test=chase, seed 18, fails at 1.000 ns without
       the fix), and the head entry's unit test of the case in
       ``make test``, both in CI
     - 240 of 240 runs pass at 1.000 ns, and at 0.9, 1.1 and 1.25 ns. The
       unit test drives a retag, the block's last two notices with its
       close, and both dequeues: the entry releases the block once, and
       without the fix it never does (7 failed checks), while the same
       sequence with the close a cycle later passes both


Release 1.4
-----------

Release 1.4 adds spare cells and a revision field to the base layers, and a
first revision in metal alone (plan, sections Spare cells and Revision
field). The spare-cell plan was reviewed by one reviewer who read the
requirements and the changed plan, and the plan was fixed before layout.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 27 20 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R4-1
     - A cluster's 90 tied inputs sum to 85 fF at SS and 102 fF at FF, so
       one of two TIELOx1 cells carried at least 51 fF at FF before any
       wire, against the 46 fF that the plan allowed, and repair could not
       split a tie net that is held from it.
     - serious
     - Four tie cells a cluster, at most 23 pins and about 26 fF each at FF.
     - the spare stage, the sign-off's electrical check on the base
     - electrical passed, 13 of 13 items, in run r27
   * - R4-2
     - The reach rule guaranteed one cluster of 4 flops and 4 AOI22 within
       55 um of any cell, while a 12-bit FREE_LOW needs 12 flops, 12 AOI22
       and about 80 other gates beside the register logic, so the plan did
       not show that the revision fits.
     - serious
     - Three clusters are seeded at the response register, the address
       register and the allocator's free count, and held there. The spare
       stage reports the stock of each type within 55 um of the response
       register.
     - the spare stage's stock report, the revision stage, which maps
       FREE_LOW onto the base's spares
     - 12 flops, 12 AOI22, 27 AOI21 and OAI21, 30 NAND2 and NOR2 and 24
       inverters within reach on the routed base of run r25, and 16 flops,
       16 AOI22, 36 AOI21 and OAI21, 40 NAND2 and NOR2 and 32 inverters in
       run r27; the revision mapped in run r26 missed timing, so the row
       stays open
   * - R4-3
     - The start of 51.7% counts the synthesized flops before the scan swap
       of the floorplan stage, which adds about 976 um2, so with the
       swapped flops the start would be about 53.8%.
     - moderate
     - None to the layout. The start keeps the basis that it has had since
       release 1.0, which the plan's Area section derives and which every
       release reported, and the plan now states it. Spares count at their
       placed area.
     - ``make check-floorplan`` in CI
     - 51.8% on that basis in run r27
   * - R4-4
     - The 12 FREE_LOW flops of the revision are outside the scan chains,
       so their state and about 100 gates of next-state logic are neither
       controlled nor observed by scan.
     - moderate
     - None. The flops take their reset value of 2,048 through their own
       scan mux (SE from the initialisation, SI the value), which keeps the
       revision to rewiring without a reset gate for each bit. The loss of
       scan cover is stated in the plan and the README.
     - the revision's bench test ``free_low``
     - open, since no revision is signed off
   * - R4-5
     - The plan put a 55 um hop at about 29 ps, while the Liberty gives
       about 43 ps more in an x1 driver for the 9.5 fF and a doubled slew
       into the next gate, about 64 ps a hop, so its path estimate of
       550 ps was about 150 ps short.
     - minor
     - The plan derives the hop from the Liberty's figures and works the
       FREE_LOW path: about 700 ps against 825 ps.
     - the revision's timing under the updated kit
     - open: the revision of run r26 missed setup at SS by 324 ps, at up to
       about 100 ps a gate through three clusters, so the worked path
       estimate was still short
   * - R4-6
     - The plan said that the equivalence check finds no compare point
       behind the spare flops, while each is a register that the RTL lacks.
     - minor
     - The plan says that the spare flops are registers without an RTL
       counterpart that reach no compared output, and the base's sign-off
       records how the equivalence checks treat them.
     - the sign-off's equiv and rtl checks on the base
     - equiv 6 of 6 and rtl 7 of 7 items passed in run r27

Repairs of the head-cache miss and the request slot
----------------------------------------------------

Four defects seen at the ports were repaired after release 1.4's base:
the tail cache's second victim, the waits of its request slot, the head
cache's stall of both ports on a miss, and the dequeue counters. The
changed rules for the miss and for the request slot (plan, sections
Visibility between the caches and Dequeue pipelines and head cache) were
reviewed by one reviewer who read the requirements, the plan and the
interface only.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 24 18

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R5-1
     - Both ports take a queue that the cache does not hold at one edge.
       The plan's rules turned only a lookup that moves on at the retag
       into a hit, so the second waiting miss would load the queue into a
       second entry and answer the same cell twice.
     - serious
     - None to the design, which turns a miss waiting in the other update
       stage for the same queue into a hit at the retag. The plan now
       states it.
     - port-level case ``head_miss_pair``
   * - R5-2
     - A dequeue that the other port takes at edge 2 of the queue that the
       miss replaces is not yet named when the victim is chosen, so it
       misses, although the interface promised the usual edges for
       dequeues taken before the readies fall.
     - moderate
     - None to the design, since the dequeue is answered correctly after
       a fill of its own. The interface states the exception.
     - the sign-off bench, whose runs made about 90 lookups of a masked
       victim in a probe, all answered correctly
   * - R5-3
     - A dequeue on the other port that follows an older dequeue of its
       queue waiting behind the miss is held with it for the whole fill.
     - moderate
     - None, because the order of a queue is kept across the ports. The
       interface states the exception.
     - port-level case ``head_miss_pair``, staggered variants
   * - R5-4
     - The interface did not say which entry is replaced when its choice
       falls on an entry that may not be replaced.
     - minor
     - The interface says that such entries are left out of the choice.
     - no test, since the choice shows only in latency
   * - R5-5
     - The plan did not say where a close held for a waiting answer waits.
       Held in the write-back queue it would deadlock with the answer, and
       held before it, it delays the other enqueue of its row.
     - moderate
     - The close is held before the write-back insert, so the answer waits
       only for the rows already in the write-back queue. The interface
       now allows the later address of the enqueue taken beside it.
     - port-level case ``head_miss_stream``, read-back variant
   * - R5-6
     - A COUNT answer and another queue's FIRST answer can fall due in one
       cycle, and the stream carries one answer a cycle.
     - moderate
     - None. The COUNT yields to the FIRST for that cycle only, and the
       first blocks are taken one at a time, each over several cycles, so
       the COUNT goes in a later cycle and its bound holds.
     - no test forces the collision; the port-level case
       ``head_miss_stream`` bounds the answer under ingress

Write-back queue for closes in step
-----------------------------------

The write-back queue was sized for a burst of closes of every served queue,
and the tail side's writes were put ahead of the head reads other than due
prefetches in each bank while two or more rows wait (plan, sections Units
and Pipelines and latency). The change was reviewed
by one reviewer who read the requirements, the plan, the interface, the
protocol models and the changed RTL. The reviewed rule let a write go ahead
only while two or more rows waited, and not twice running in one bank.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 24 18

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R6-1
     - A write can still lose its bank to a head read during a burst: with
       eight served queues and six rows, two rows running in one bank
       leave the second write refused, and the fourth row of closes finds
       five rows queued, so port 1's close has no room. With nine served
       queues, bursts of one, two, two, two and two closes, a write refused
       while one row waits gives the same result.
     - serious
     - A marked write now goes ahead of every head read but a due
       prefetch, with no exception for the previous cycle's bank. Putting
       it ahead of due prefetches as well was tried and failed the
       sign-off bench's ``test=drain`` at 14 of 20 seeds (stalls of 7 to
       21 cycles), so a due prefetch in the bank of a write can still hold
       it for a cycle (R7-1).
     - port-level case ``matched_in_step``, six to eight queues; run r29,
       in-step starts over five to 12 served queues; the nine-queue case
       by R7-2
   * - R6-2
     - Under the reviewed rule a refused write cleared the mark of the
       previous one, so a prefetch on the second head channel could lose
       three to five cycles running, against two before the change.
     - moderate
     - The rule was replaced (R6-1). Due prefetches keep the bank ahead of
       every write, and other head reads lose it only while two rows wait.
     - the sign-off bench's ``test=drain`` and ``test=prefetch`` (no stall
       cycle), in the seed sweep of run r29
   * - R6-3
     - The plan still bounded an answer's wait for its queue's close by the
       four rows ahead of it.
     - minor
     - The plan gives ROW_ENTRIES - 1 rows.
     - port-level case ``head_miss_stream``
   * - R6-4
     - S / 2 + 2 read literally gives 6.5 rows for nine served queues,
       which rounds to eight, where the RTL takes six.
     - minor
     - The plan gives the rule as the RTL computes it, since R7-2
       ceil(S / 2) + 2 rounded up to an even number.
     - no test, since only HEAD_ENTRIES = 8 and, in run r29, 24 were
       run; 9 to 11 entries were not
   * - R6-5
     - The plan's Errors section still said that slot parity is formed in
       the enqueue pipeline, where the rows' parity is now made at the
       write and read-back slots keep the parity from the bank.
     - minor
     - The plan states all three.
     - the sign-off bench's ``test=errors``

The rule as changed by R6-1 was reviewed again by another reviewer, who
read the same documents and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 24 18

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R7-1
     - Eight served queues in step: a due prefetch in the bank of the
       burst's first row, in the burst's second or third cycle, holds that
       write for a cycle. The queue then holds five rows when the fourth
       pair of closes comes, and port 1's close has no room.
     - moderate
     - None in this release. Eight rows would absorb it but do not fit
       the starting utilisation (run r28), and putting the write ahead of
       due prefetches stalls drains (R6-1). Crossing reads of queues in
       step are seldom due prefetches, because a due prefetch goes only
       while alone on its channel. Listed as open in the README.
     - not seen in run r29's in-step starts; no test forces it
   * - R7-2
     - Nine served queues: a burst that opens with one close leaves the
       write of its second cycle unmarked, one row waiting, and a head read
       refuses it. Six rows then give port 1's close no room at the fifth
       cycle of the burst.
     - moderate
     - The queue holds ceil(S / 2) + 2 rows, rounded up to an even
       number, which gives eight for nine to 12 served queues and six for
       eight.
     - no test, since HEAD_ENTRIES = 9 was not built
   * - R7-3
     - Two entries on one head channel that cross a block end in one cycle
       issue no due prefetch, because a due prefetch goes only while alone
       on its channel. Their reads go as other reads, and a marked write
       in the bank can delay the lower entry's read by a cycle, so a queue
       then drained at two cells per cycle stalls.
     - moderate
     - None in this release, for the reason given in R7-1. The plan states
       the case. Listed as open in the README.
     - the sign-off bench's ``test=drain`` and ``test=prefetch`` pass at
       all seeds of the seed sweep
   * - R7-4
     - Not from this change: two entries on one channel that cross a
       block end in one cycle leave the higher entry's prefetch to the
       next free issue slot, three cycles late with no bank contention,
       against the four-cycle bound of a prefetch.
     - moderate
     - None in this release. Listed as open in the README.
     - no test forces it
   * - R7-5
     - The design review cited a run record and a README item that did
       not exist yet, and its lead-in put the writes ahead of every head
       read.
     - minor
     - The record of run r29 and the README's Open list were written, and
       the lead-in corrected.
     - the documents
