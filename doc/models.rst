Protocol models
===============

The tail and head sides share the queues through the ordered stream, the head-to-tail
requests and the block releases. Two Murphi models check this protocol ahead of the RTL.
``model/run_models.sh`` (run by ``make model``, outside CI) generates each verifier with
rumur, compiles it with ``-O2 -mcx16`` and runs it on six threads under a ten-minute
limit. A model that fails, misses a cover point, cannot be built or runs out of time
fails the script.

Message model
-------------

``model/messages.m`` holds two queues, two banks of two blocks each, two-slot blocks, one
enqueue in flight and a reserve of two blocks, one for the enqueue in flight and one for
an early close. With two queues and two entries, each cache entry belongs to its queue,
and either cache may evict an idle entry at any time in place of the traffic of other
queues. The tail cache writes an open row back on eviction and reads it back on the next
miss. The allocator keeps a free list and a ready register per bank and prefers a bank
other than that of the queue's tail block, yielding when only that bank has a free block.
An enqueue that needs a block is accepted only above the reserve. Early closes draw on
the reserve. Bank writes are granted in the order they are made, and each close is
announced at its grant. The stream carries closes, FIRST, NO_CELL, COUNT and notices in
order, and the head side takes one message at a time. A message that the receiving entry
does not expect stops the run.

Each cell's slot word is its position in its queue, counted from the head, so the next
cell out always holds 0. Every dequeue renumbers the queue's words wherever they lie
(tail entry, pending writes, bank rows, notices in the stream, head row and capture) and
leaves the taken cell's word undefined, so a stale word cannot pass. A notice carries
its block, slot and word.

Every head entry keeps a capture of its queue's notices for one block, from the slot of
the notice that started it, together with that block's close. A notice of another block
restarts the capture. An entry that enters a block (its first block, the block of its
head word after a fill, or the successor) takes the row from the capture when the
capture holds the block from a slot no later than the head slot. A captured block whose
close has passed is taken as closed. Otherwise the row is shared, every later notice of
the block writes its word into the row and adds a cell, and the close turns it into a
closed row. An entry that waits for an open block without a row takes it from the
capture as soon as a notice makes the capture qualify. Without such a row the entry
reads the descriptor and, if the block is open and holds cells, asks for an early close.

The entry leaves a block at the dequeue of its last cell when the block is closed, or in
a step of its own when the close of a shared block comes after its last cell was taken.
It releases the block as it leaves. An entry whose block is closed and taken leaves it
before it can be evicted, and one that has taken every slot of an open block is not
evicted before the close, because a head word cannot hold a slot past the last.

The checks are:

- every block is in exactly one free list, ready register or queue chain, and every chain
  runs from the head block through the closed descriptors to the tail's open block;
- every dequeued slot holds 0, the word enqueued for the cell that is due, so no cell is
  lost, repeated, reordered or read from a stale row;
- an empty answer, or a NO_CELL, is given only when every noticed cell has been dequeued;
- a block is never released twice, before its close is granted, or while its row still
  holds a cell;
- a shared row holds the word of every noticed cell of its block from the head slot on,
  its fill is the number of those cells, and it equals the row of the close;
- the close of a shared block is still pending, in the stream or not yet made, so no
  entry waits for a close that has gone by;
- an early close is made only for a block whose first notice the asking entry did not
  take, that is after a fill that missed the block's first cells;
- an early close that the head waits for always finds a free block in an allowed bank,
  because the head holds both dequeue ports meanwhile and nothing is released;
- some rule is always enabled.

Cover points, which the run must reach, show a cell taken from a shared row, a notice
written into one, an open row read back into the tail cache while the head entry shares
its block, a release after a fill from the capture, and an early close after a fill.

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

Measured on the project machine by ``make model``, six threads each:

========== ========================================== ========== ========
model      size                                       states     run time
========== ========================================== ========== ========
messages   2 queues, 2 x 2 blocks of 2 slots           1,395,368  20 s
pipeline   1 queue, 8-slot blocks, 3 blocks ahead      1,561,220  42 s
========== ========================================== ========== ========

The message model had 2,019,770 states before open-block sharing. It has fewer now,
although it carries slot words and captures, because an entry that shares the open block
asks for no early close. Early-close requests fire 194,216 times in the run instead of
597,708, and early closes 6,435 times instead of 15,377. With a reserve of one block the message model also passes (13,986,944 states in
172 s), since an enqueue that needs a block is accepted only above the reserve. With no
reserve an awaited early close finds no free block.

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
  closes it or answers NO_CELL for a block the head has left. The sharing model still
  fails this way, with a NO_CELL for another block after 493,943 states.
- Release at the last take before the close: a queue's first block receives one cell,
  and the head entry, filled before the cell's notice arrived, takes the block's row from
  its capture. The dequeue of that cell releases the block, which is still the queue's
  open block, so the allocator could hand it to another queue while the tail side goes
  on filling it. The run stops after ten steps, on the release before the close.
- Capture adopted from a later slot: a queue's first block fills with two cells while the
  queue has no head entry, and the entry is filled between the two notices. Its capture
  starts at slot 1, and the entry, which needs slot 0, takes the row from it. The shared
  row lacks cell 0, which a dequeue would read as a stale word, and the run stops after
  twelve steps.
- Capture without the close: a queue's first block fills with two cells and closes while
  its head entry is being filled. The entry takes both notices and the close into its
  capture, drops the close, and takes the row as shared when the COUNT answer arrives. It
  then waits for a close that has gone by. The run stops after fourteen steps, but only
  through the check that a shared block's close is still to come. Without that check
  the model passed, because an eviction and a fill end the wait, and the model checks no
  progress beyond a stuck state.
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

Open-block sharing adds these rules, which the message model assumes and the RTL must
follow:

- A notice carries its cell's block, slot and slot word, and every notice of a block
  reaches the head side ahead of the block's close.
- The capture records the close of its block, so an entry that takes a block whose close
  has already gone by holds it as closed.
- A block is left only once it is closed and every cell is taken, and it is released
  once, as it is left. A block that an early-close request names is kept until the tail
  side has taken the request, as before.
- An entry asks for an early close only when its block is open and holds cells that
  neither its row nor its capture holds. This also happens when the entry reaches a
  block whose close is still on its way after the capture has moved on to the successor,
  and the model reaches that case. The tail side then sends nothing, because the block is
  no longer its open block, so the request takes no block.
- An entry whose block is closed and taken leaves it before it can be evicted, and an
  entry that has taken every slot of an open block is not evicted before the close.

What the models leave out
-------------------------

The message model leaves out the second ready register of each bank and the refill
latency (a ready register refills in the step it empties), the queue-state macros and
their interleave, the payload, parity and ECC, and more than one enqueue in flight. It has
no INJECT bits, so a close that drops a shared row under an injected error is not
explored, and FIRST always comes ahead of the first notice of its block. The model has no
cycles, so the rule that a dequeue taken in the cycle after a cell's address has left its
port finds the cell is not checked. A stream deeper than four messages and more than two
pending bank writes are not explored. The scheduler's hold of both dequeue ports is
checked only through the early-close rule above. A liveness check of the model before
open-block sharing did not finish within five minutes, so general progress is covered
only by the stuck-state check, the check that a shared block's close is still to come,
and the early-close rule.

At this size the bank preference never has to yield. A queue's chain cannot hold two
blocks of one bank in a row without an earlier yield, and a queue waiting on an early close
holds only its open block, so the state in which every free block sits in the waiting
queue's own bank is not reachable. The strict rule of DR-5 gives the same 1,395,368 states
and passes, and a run with three blocks per bank stopped at 36.6 million states within
ten minutes without a counterexample. DR-5 is covered by the full-buffer testbench run only.

The pipeline model leaves out the second queue, head-cache misses and evictions, empty
queues and queue-empty events, the transport and output stages, and bank conflicts longer
than one cycle. It serves cells only from closed blocks. Its tail side closes blocks
whole, of eight cells or one, and enqueues no single cells, so a shared row needs
enqueues modelled cell by cell and was left out. Neither model covers the dequeue of a
cell of the open block at the cycle level or its answer at edge 6.

In the message model an entry that reads a closed block takes the row in the bank, which
is the row that travels beside the close. The pipeline model carries no rows.
