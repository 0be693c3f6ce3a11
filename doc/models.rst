Protocol models
===============

The tail and head sides share the queues through the ordered stream, the head-to-tail
requests and the block releases. Two Murphi models check this protocol ahead of the RTL.
``model/run_models.sh`` (run by ``make model``, outside CI) generates each verifier with
rumur, compiles it with ``-O2 -mcx16`` and runs it on eight threads under a five-minute
limit. A model that fails, cannot be built or runs out of time fails the script.

Message model
-------------

``model/messages.m`` holds two queues, two banks of two blocks each, two-slot blocks, one
enqueue in flight and a reserve of two blocks (the enqueue in flight plus one early close).
With two queues and two entries, each cache entry belongs to its queue, and either cache
may evict an idle entry at any time in place of the traffic of other queues. The tail
cache writes an open row back on eviction and reads it back on the next miss. The
allocator keeps a free list and a ready register per bank and prefers a bank other than
that of the queue's tail block, yielding when only that bank has a free block. An enqueue
that needs a block is accepted only above the reserve. Early closes draw on the reserve.
Bank writes are granted in the order they are made, and each close is announced at its
grant. The stream carries closes, FIRST, NO_CELL, COUNT and notices in order, and the head
side takes one message at a time. A message that the receiving entry does not expect
stops the run.

Cells are numbered from the queue's head, so the next cell out is always 0. The checks
are:

- every block is in exactly one free list, ready register or queue chain, and every chain
  runs from the head block through the closed descriptors to the tail's open block;
- every dequeue returns cell 0, so no cell is lost, repeated or reordered;
- an empty answer, or a NO_CELL, is given only when every noticed cell has been dequeued;
- an early close that the head waits for always finds a free block in an allowed bank,
  because the head holds both dequeue ports meanwhile and nothing is released;
- some rule is always enabled.

Pipeline model
--------------

``model/pipeline.m`` steps one queue through both dequeue ports cycle by cycle: input
register, lookup, head-index update (0, 1 or 2 cells a cycle, port 0 first) and slot read.
The head-cache entry holds two row buffers and the descriptors of the head block and its
successor. The prefetch takes four edges (issue register, SRAM input register, return
register, ECC check and write), and every prefetch may lose one cycle to a bank conflict.
The tail side closes blocks of eight cells or of
one cell at any cycle and its announcements arrive one edge later. A cell that is not in
a present block stalls both ports, and the skid buffers take the requests that arrive
behind the registered ready. The checks are that both ports never take the same cell,
cells are read in order, the row of every cell is present at its slot read, the
successor's row is present when a full block prefetched on time is left (design review
finding DR-1), and a cell can always be served again.

Results
-------

Measured on the project machine, with other jobs running, eight threads each:

========== ========================================== ========== ========
model      size                                       states     run time
========== ========================================== ========== ========
messages   2 queues, 2 x 2 blocks of 2 slots           2,019,770  21 s
pipeline   1 queue, 8-slot blocks, 3 blocks ahead      1,561,220  42 s
========== ========================================== ========== ========

Each model was also run with one rule broken. These counterexamples are testbench cases:

- Early close naming only the queue (DR-2): a queue's first block fills with two
  enqueues and its close waits for the bank. The head misses, fills with a count of two
  and asks to close the block it read as open. The tail sees its empty successor and
  answers NO_CELL, so the queue is reported empty with two cells stored.
- Fill without the enqueue count (DR-3): two cells are enqueued while the queue has no
  head entry. A dequeue then misses, and the new entry reports the queue empty.
- Release while an early close waits: the head asks to close block A, and A's close
  arrives through a full close before the request is taken. The head drains A and
  releases it, A comes back to the same queue as its open block, and the stale request
  closes it or answers NO_CELL for a block the head has left.
- Prefetch issued from the head-index update (DR-1): two dequeues a cycle drain full
  blocks, and one bank conflict makes the successor's row late, stalling both ports.
- No early exit from an exhausted block: the head block is used up, the successor has one
  cell, and two requests need cells of the successor and the block after it. Both wait,
  and the prefetch that would serve the second has no free buffer. This is a deadlock.

Decisions
---------

The RTL follows these rules, which the models assume:

- An early-close request names the block, and the head keeps a block until the tail side
  has taken every early-close request that names it.
- Closes are announced in the order they are made, even when a later close could be
  granted first.
- An announcement for a block that the entry already read as closed is checked against
  the descriptor and dropped. A prefetch that finds its block still open never clears a
  descriptor that an announcement has set in the meantime.
- A tail miss waits while its row's write-back is still waiting for its grant.
- A prefetch's row and descriptor are used from the cycle after they are written. The
  successor's prefetch is issued at the lookup of the requests that enter its predecessor.
  A row buffer that the head leaves keeps its row for at least one more cycle, for the
  slot reads of the old block's last cells.
- An exhausted head block is left as soon as its successor's row is present.
- A stall holds both ports, so port 0 does not take a cell while port 1 waits.

What the models leave out
-------------------------

The message model leaves out the second ready register of each bank and the refill
latency (a ready register refills in the step it empties), the queue-state macros and
their interleave, the payload, parity and ECC, and more than one enqueue in flight. A
stream deeper than four messages and more than two pending bank writes are not explored.
The scheduler's hold of both dequeue ports is checked only through the early-close rule
above. Rumur's liveness check did not finish within five minutes at this size, so general
progress is covered only by the stuck-state check and that rule.

At this size the bank preference never has to yield. A queue's chain cannot hold two
blocks of one bank in a row without an earlier yield, and a queue waiting on an early close
holds only its open block, so the state in which every free block sits in the waiting
queue's own bank is not reachable. The strict rule of DR-5 gives the same 2,019,770 states
and passes, and a run with three blocks per bank stopped at 9.3 million states within five
minutes without a counterexample. DR-5 is covered by the full-buffer testbench run only.

The pipeline model leaves out the second queue, head-cache misses and evictions, empty
queues and queue-empty events, the transport and output stages, and bank conflicts longer
than one cycle.

Neither model carries slot rows. A close brings its row to a head entry that waits for the
block, and that row is the one that a read after the close would return, so the handover
adds no message to the protocol. The models still have the entry read the block after the
close and were not run again for the handover, which is checked by the testbench only.
