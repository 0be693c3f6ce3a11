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
order, and the head side takes one message at a time. The first enqueue of a queue sends
its notice at once, and FIRST, with the head word written just before it, follows in a
later step. FIRST can therefore fall behind several of the queue's notices, but the
close of the first block is not granted before it, and a COUNT or NO_CELL answer of the
queue waits behind it. A message that the receiving entry does not expect stops the run.

Each cell's slot word is its position in its queue, counted from the head, so the next
cell out always holds 0. Every dequeue renumbers the queue's words wherever they lie
(tail entry, pending writes, bank rows, notices in the stream, head row and capture) and
leaves the taken cell's word undefined, so a stale word cannot pass. A notice carries
its block, slot and word.

Every head entry keeps a capture of its queue's notices for one block, from the slot of
the notice that started it, together with that block's close. A notice of another block
restarts the capture. The model takes one message a step, where the RTL takes the notices of both lanes
and a close in one cycle, and applies the close after the notices of that cycle. An entry
that enters a block (its first block, the block of its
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

An entry that has taken every slot of a full shared block does not wait for its close
when its capture already holds the block noticed after it. The hand-over takes place when
the capture holds another block from slot 0 and the capture's previous block is the
current block. The entry enters the new block from the capture and owes the release of
the old one, which it sends in a step of its own once the old block's close has passed in
the stream. An entry owes at most one release, so a second hand-over waits for the first
release, and it is not evicted while it owes one.

An active entry without a head block takes the block its capture holds as its head block
when the capture starts at slot 0 and has no previous block. This is the queue's first
block, whose FIRST is still to come. The entry is not evicted until FIRST has passed,
because the tail side writes the head word before it sends FIRST, and that write would
replace a head word written back by the eviction. FIRST then has to name the block the
entry took.

The checks are:

- every block is in exactly one free list, ready register, queue chain or owed release,
  and every chain runs from the head block, the head word or the unannounced first block
  through the closed descriptors to the tail's open block;
- every dequeued slot holds 0, the word enqueued for the cell that is due, so no cell is
  lost, repeated, reordered or read from a stale row;
- an empty answer, or a NO_CELL, is given only when every noticed cell has been dequeued;
- a block is never released twice, before its close is granted, or while its row still
  holds a cell;
- a shared row holds the word of every noticed cell of its block from the head slot on,
  its fill is the number of those cells, and it equals the row of the close;
- the close of a shared block is still pending, in the stream or not yet made, and so is
  that of a block whose release is owed until the entry has seen it, so no entry waits for
  a close that has gone by;
- a block left at a hand-over closes with every slot filled, and FIRST names the block
  that an entry took ahead of it;
- an early close is made only for a block whose first notice the asking entry did not
  take, that is after a fill that missed the block's first cells;
- an early close that the head waits for always finds a free block in an allowed bank,
  because the head holds both dequeue ports meanwhile and nothing is released;
- some rule is always enabled.

Cover points, which the run must reach, show a cell taken from a shared row, a notice
written into one, an open row read back into the tail cache while the head entry shares
its block, a release after a fill from the capture, an early close after a fill, the
release of a block left at a hand-over after its close has passed, and a first block taken
from the notices with FIRST arriving after it.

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
messages   2 queues, 2 x 2 blocks of 2 slots           2,715,113  34 s
pipeline   1 queue, 8-slot blocks, 3 blocks ahead      1,561,220  34 s
========== ========================================== ========== ========

The message model had 2,019,770 states before open-block sharing and 1,395,368 with it,
although it then carried slot words and captures, because an entry that shares the open
block asks for no early close. Early-close requests fell from 597,708 firings to 194,216,
and early closes from 15,377 to 6,435. The later steps added states again:

========================================== ========== ======== ============
message model                              states     run time early closes
========================================== ========== ======== ============
open-block sharing                         1,395,368  15 s     6,435
with FIRST behind the first notices        2,412,155  26 s     11,738
with the hand-over as well                 2,647,888  30 s     12,498
with the early first block as well         2,715,113  34 s     12,693
========================================== ========== ======== ============

Early closes are counted as hits of the cover point for an early close after a fill.
A later FIRST adds the orders in which a queue's first notices and its FIRST and COUNT
reach the head, and so more fills that miss the first cells. The release after a
hand-over is reached 384 times and the early first block 22,485 times.

With a reserve of one block the message model with open-block sharing passed (13,986,944
states in 172 s), since an enqueue that needs a block is accepted only above the reserve.
With the new rules it stopped at about 40.6 million states at the ten-minute limit
without a counterexample, so the reserve of one block is not shown for them. With no reserve an
awaited early close finds no free block.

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
- Release at the hand-over: a queue's first block is filled, closed and drained. Its
  successor fills with two cells while the successor's close waits for its bank write,
  and the notice of the first cell of the block after it reaches the head entry, which
  shares the successor. The entry takes both cells, hands over and releases the successor
  at once. The run stops after 29 steps on the release before the close.
- Eviction while a release is owed: a queue's first block fills with two cells while its
  close waits for the bank write, and the head entry, filled meanwhile, takes the block
  from its capture. It takes both cells and hands over to the next block, whose first
  notice has arrived. An eviction then drops the owed release, and after 19 steps the
  block belongs to no queue and is not free, so it is lost to the buffer.
- First block adopted while the capture has a previous block: an entry holds an empty
  queue when the queue's first block fills with two cells and the next block receives
  one, all ahead of FIRST. The capture holds the second block, with the first as its
  previous block, and the entry takes the second block as its head block. After 14 steps
  the first block belongs to no queue, and its two cells would never be dequeued.
- Eviction before FIRST has passed: an entry holding an empty queue takes the queue's
  first block from its notices, dequeues its first cell and is evicted, writing a head
  word at slot 1. The tail side then writes the head word at slot 0 and sends FIRST. The
  next fill reads slot 0, and after 20 steps a dequeue reads the taken cell's word, which
  is no longer defined, so the cell would be delivered twice.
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

The hand-over and the early first block add these rules:

- FIRST is sent after the head word is written and before the first block's close, and
  a COUNT or NO_CELL answer of the queue waits behind it.
- The capture keeps the block it held before its current block. A hand-over needs the
  current block shared and full with every cell taken, and the capture holding another
  block from slot 0 with the current block as its previous one.
- The release of a block left at a hand-over is sent only after that block's close has
  passed in the stream. An entry owes one release at a time and is not evicted while it
  owes one.
- An entry without a head block takes only a capture that starts at slot 0 and has no
  previous block, and it is not evicted until FIRST has passed.

What the models leave out
-------------------------

The message model leaves out the second ready register of each bank and the refill
latency (a ready register refills in the step it empties), the queue-state macros and
their interleave, the payload, parity and ECC, and more than one enqueue in flight. It has
no INJECT bits, so a close that drops a shared row under an injected error is not
explored. An answer waits behind its queue's FIRST but not behind a close in flight. The
model has no cycles, so the rule that a dequeue taken in the cycle after a cell's address has left its
port finds the cell is not checked. A stream deeper than four messages and more than two
pending bank writes are not explored. The scheduler's hold of both dequeue ports is
checked only through the early-close rule above. The model never reaches a hand-over
while an early-close request waits, so the owed release, which has no such guard, is not
checked against the rule that a block named by a waiting request is kept. A liveness check of the model before
open-block sharing did not finish within five minutes, so general progress is covered
only by the stuck-state check, the check that a shared block's close is still to come,
and the early-close rule.

At this size the bank preference never has to yield. A queue's chain cannot hold two
blocks of one bank in a row without an earlier yield, and a queue waiting on an early close
holds only its open block, so the state in which every free block sits in the waiting
queue's own bank is not reachable. Before FIRST was moved behind the notices, the strict
rule of DR-5 gave the same 1,395,368 states and passed, and a run with three blocks per
bank stopped at 36.6 million states within ten minutes without a counterexample. DR-5 is
covered by the full-buffer testbench run only.

The pipeline model leaves out the second queue, head-cache misses and evictions, empty
queues and queue-empty events, the transport and output stages, and bank conflicts longer
than one cycle. It serves cells only from closed blocks. Its tail side closes blocks
whole, of eight cells or one, and enqueues no single cells, so a shared row needs
enqueues modelled cell by cell and was left out. Neither model covers the dequeue of a
cell of the open block at the cycle level or its answer at edge 6.

In the message model an entry that reads a closed block takes the row in the bank, which
is the row that travels beside the close. The pipeline model carries no rows.
