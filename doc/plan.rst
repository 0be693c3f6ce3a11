Jobfish-QM design specification
===============================

Jobfish-QM is the queue manager of one of the four pipes of a 12.8 Tbps
switch, built in ASAP7 for a 1 GHz core clock (800 MHz up to release 1.2).
It keeps 256 queues of 256-byte cells as linked lists of eight-slot
blocks in a buffer of 16,384 cells, and it holds only the cells' addresses
and descriptors. Ingress
writes the payload at the address an enqueue returns, and payload read
fetches it at the address a dequeue returns. The design is one flat level,
``qm``, with the parameters ``HEAD_ENTRIES = 8`` and ``TAIL_ENTRIES = 16``,
the setting in which it is delivered and signed off. What is seen at its
ports and registers is specified in the Jobfish-QM interface.

The organisation follows the hybrid packet buffers of the references. Queue
bodies lie in banked memory, while small caches hold the tail block that is
being filled and the head block that is being drained of each active queue
(A DRAM/SRAM Memory Scheme for Fast Packet Buffers, section 3, and Designing
Packet Buffers in High-Bandwidth Switches and Routers, section II). Here the
banked memory is on-die SRAM, so the caches hide a bank's latency and
conflicts rather than DRAM access time.

Data structures
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Item
     - Size
     - Layout
   * - block
     - 11 bits
     - ``{bank[2:0], row[7:0]}``, 2,048 blocks in eight banks of 256
   * - cell address
     - 14 bits
     - ``{block, slot[2:0]}``
   * - slot entry
     - 16 bits
     - length[7:0] (bytes minus one), sop, eop, flags[3:0], parity[1:0]
   * - slot row
     - 128 bits
     - the eight slot entries of one block, always written whole
   * - descriptor
     - 32 bits
     - next[10:0], fill[3:0], queue[7:0], closed, spare[1:0], check[5:0]
   * - tail word
     - 64 bits
     - valid, open block, fill of the open block, enqueue count[15:0],
       spare[31:0]
   * - head word
     - 64 bits
     - valid, head block, head slot, dequeue count[15:0]

The sizes follow from the buffer. 16,384 cells in blocks of eight give 2,048
blocks, which eight banks of 256 rows hold. One slot row of 8 x 16 bits is
one 128-bit word, so each bank has a 256x128 slot memory. The descriptor has
26 data bits, and a Hamming (32,26) code with overall parity adds six check
bits, so each bank has a 256x32 descriptor memory. Each queue has a tail
word and a head word, 512 words of 64 bits in all, held in four 128x64
two-port memories interleaved on ``queue[1:0]`` with the word address
``{head, queue[7:2]}``. The spare bits of a tail word hold up to two open
slot entries of an evicted tail-cache entry. Their number is in
spare[31:30], and the entries are in spare[29:16] and spare[15:2] without
parity, which is recomputed when they are restored.

A block is open while the tail side fills it and closed once its descriptor
has ``closed = 1`` with its fill (1 to 8) and the next block. The next block
is allocated when a block closes, so every chain ends in one allocated, open
block, which is the queue's tail. The slot row of a closing block is written
whole together with its descriptor. Until then the open slots stay in the
tail cache, unless the entry writes its row back still open (a flush) to
make room. The flushed slots then lie in the bank and are read back and
merged when the block is next written. Free blocks are chained
through their descriptors in one free list per bank, with ``closed = 0``.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Job
   * - enqueue pipelines
     - ``qm_enqueue`` x2
     - input register with a one-entry skid buffer, slot parity, and the
       output register of the cell address
   * - tail block cache
     - ``qm_tail_cache``, ``qm_tail_writeback``
     - 16 entries, fully associative on the queue. Looks up both ports and
       the head side's requests, applies the pending rows, evicts tail words
       into a pool and writes rows back in order
   * - block allocator
     - ``qm_allocator``, ``qm_alloc_bank`` x8
     - per-bank free lists with two ready blocks per bank, two offers per
       cycle, release of consumed blocks, and the chaining of all
       descriptors after reset
   * - banks and crossbar
     - ``qm_bank`` x8, ``qm_crossbar``
     - each bank owns one slot and one descriptor memory and arbitrates its
       requesters. The crossbar routes requests and returns, encodes the
       descriptors of closes and injects errors
   * - head block cache
     - ``qm_head_cache``, ``qm_head_entry``
     - eight active queues, fully associative. Each entry holds the current
       block and the prefetched next block, rows and descriptors, and takes
       the row of an awaited block with its close
   * - dequeue pipelines
     - ``qm_dequeue`` x2
     - register the request, look up the head cache, advance the head
       index, read the slot, return the response
   * - queue state
     - ``qm_queue_state``
     - the four two-port memories. Written back on eviction, read on a
       miss, cleared during initialisation
   * - events
     - ``qm_events``
     - queue-empty events to the scheduler
   * - register port
     - ``qm_csr``, ``qm_csr_core``, ``qm_csr_counter``
     - the reg_clk side of the port, the handshake to the core side,
       configuration, counters and error injection
   * - wrappers
     - ``qm_sram_*``, ``qm_clock_gate``, ``qm_sync``, ``qm_reset_sync``
     - every memory, clock gate, synchroniser and reset synchroniser stands
       behind one

Each bank keeps up to two ready blocks in registers, refilled from the head
of its free list by a descriptor read. A released block waits in its bank's
release queue and goes onto the list as a descriptor write with
``closed = 0``, so a reused block always reads as open. The allocator offers
two blocks per cycle from two different banks. They are drawn one cycle
ahead, from a starting bank that a 16-bit LFSR picks, among the banks with
two ready blocks or with one that is not on offer in the current cycle. A
closing block takes the offer outside its own bank when it can, so
consecutive blocks of a queue usually lie in different banks (A DRAM/SRAM
Memory Scheme for Fast Packet Buffers, section 5). The preference yields
when only the tail's own bank is on offer, because a close must never wait
for a bank that has none.

Releases come from the head side with no handshake, up to two a cycle. A
bank pushes each released block onto its free list with one descriptor write
with ``closed = 0``. The next push is issued at the edge at which the previous
one is granted and is linked to the row just written, so the release queue
drains one row a cycle while the descriptor memory is free. Close writes and
head reads take the descriptor memory ahead of a push, and a refill read in
flight keeps pushes off the list for three cycles. A refill read starts only
while the release queue is empty.

The scheduler serves its eight queues in turn, so their blocks run out within
four cycles of each other, and one release from each of the eight head
entries can reach one bank at two a cycle. With a push granted in every cycle
this burst leaves four rows in the queue, and behind a refill read in flight
it leaves seven. The bank therefore raises its hold once the queue holds
eight rows. The allocator registers the hold, and the dequeue ports take it
into their ready register, so no new dequeue is accepted until the queue
falls below eight. A dequeue accepted at edge e releases at the bank no
earlier than cycle e + 5, and ready falls three edges after the count reaches
eight, so dequeues accepted at nine consecutive edges, with two releases
each, can still arrive. The queue holds 8 - 1 + 18 = 25 rows. Only a longer
run of releases into one bank, or a burst that meets the bank's own close
writes and head reads, is stopped by the hold.

In release 1.0 a push took one descriptor write in two cycles and the hold
started at three rows, below the size of an ordinary burst. On the workload
run (seed 1) a release queue reached five rows and the hold stopped the
dequeue ports for 15 cycles of the measured window, in seven episodes, three
of them behind a refill read.

Each bank arbitrates its slot and descriptor memories in a fixed order:
due prefetches from the head side, writes from the tail side that are
marked to go first, the other reads from the head side, the other writes
from the tail side, reads from the tail side, and the allocator. The
write-back queue marks its write to go first while two or more rows wait
(section Pipelines and latency). A request is granted only when every memory it
needs is free after the higher requests, so a head read, which needs both,
is granted atomically, and a blocked request never holds back a lower one
that needs only the other memory. During initialisation the allocator comes
first and nothing else runs. Each queue-state memory serves the head side
ahead of the tail side's two channels, on its read and its write port alike.

Due prefetches come first because a queue drained at two cells per cycle
leaves the prefetch loop no spare cycle, so a prefetch that waits for its
bank stalls both dequeue ports (design review, DR-13). A marked tail write
comes next because a write that waits during a burst of closes leaves a
close without room, and at two enqueues per cycle the rows held behind it
never drain. A tail write that is not marked delays only a close or a
flush. Other head reads mostly serve blocks well ahead of their use, or
fills, but when two entries on one channel cross a block end in one cycle,
neither read goes as a due prefetch, and a marked write can delay the
lower entry's read by a cycle and stall a queue drained at two cells per
cycle.
The first head channel wins over the second. A channel is chosen by the
parity of the entry, not by whether the entry is being dequeued, so no
fixed order of the channels could favour that entry. The second channel
loses at most two cycles to the first, because a channel presents no read
in the cycle after a grant unless a due prefetch follows a granted read,
which it does at most once before the next gap. A tail write that loses to
head reads cannot hold back a close that the head side waits for. An entry
whose awaited block was found open issues no read for it unless the close
comes without its row, and every other head read serves a block being
entered or a head-cache fill. No block closes while the write-back queue
waits behind that write, so those reads run out, apart from the fills,
which come one at a time and leave the bank idle in most cycles. A head
read that is not a due prefetch loses its bank to a marked write only while
two rows wait, and the queue then writes one row a cycle until it holds
fewer, so no head read starves.

Visibility between the caches
-----------------------------

The head side takes cells from closed blocks, and from its queue's open block
through the notices (section Shared open blocks). All that the tail side
tells the head side travels in one ordered stream without back-pressure.
Within a cycle the stream carries at most one close, one answer and two
notices. The close comes first. A COUNT answer follows the notices of its
cycle and counts them, and every other answer comes before them.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Message
     - Meaning
   * - close
     - block B of queue Q is closed with its fill and its successor. Sent in
       the cycle in which the bank grants the write of row and descriptor,
       so a later read sees both. The written slot row travels beside it
   * - notice
     - one cell was appended to Q, one lane per enqueue port, with its
       block, slot and slot entry. Sent in the cycle in which the cell
       address leaves the enqueue port
   * - answer FIRST
     - B is Q's first block. The head word {valid, B, slot 0} is already
       written, and no close of B has been sent yet. Notices of Q and even
       the cell address can come before it
   * - answer NO_CELL
     - reply to an early-close request for B, which is Q's open block and
       empty
   * - answer COUNT
     - reply to a count request, giving Q's enqueue count including every
       notice sent so far and in its own cycle, and Q's open block

The head side sends two kinds of request, one at a time and held until
taken. An early-close request names the block that a head entry is waiting
for. The tail side closes the block if it is still the queue's open block
and holds a cell, answers NO_CELL if it is open and empty, and sends nothing
if it has already closed it, since that close is then ahead in the stream.
A count request is sent at the grant of the head-word read of every head-cache
fill, so that no notice falls between the head word that was read and the
count. Both requests are served on the queue's tail-cache entry, which
orders the answer with the queue's own notices and closes. A request waits
in its own one-entry slot while that entry is claimed and loaded, and a
COUNT or NO_CELL answer also waits while a close or the first block of its
queue is still in flight. Every wait of the slot is bounded, so that a miss
is answered within a time that does not depend on ingress:

- A COUNT answer goes beside its queue's enqueues in the same cycle and
  counts their cells. It waits only in a cycle in which one of them closes
  the queue's block or takes its first block.
- While an answer waits for a close of its queue that is still in the
  write-back queue, the queue's next close is held, so the wait ends once
  the at most ROW_ENTRIES - 1 rows ahead of it are written (five for
  HEAD_ENTRIES = 8).
- An early close or NO_CELL answer waits for the enqueues of its entry, which
  end within a block's eight cells. An early close that the lanes keep from
  the offered blocks or from the write-back insert goes ahead of their closes
  and first blocks in the next cycle in which none of its own lanes applies.

A head entry that awaits the closed block, as its current block or as the
successor, takes the row that travels beside the close. The head cache
loads that row into the return register of each channel in every cycle in
which no read returns there, and the entry writes it into its row buffer
and the fill and successor into its descriptors, as a read of the block
would. The row is then present one edge after the close, where a read
started by the close would land four edges later or more. It is the row that
such a read would return, so the order of the stream is unchanged. The entry
still reads the block from the bank in two cases. The first is a read return
on the entry's channel in the same cycle. The second is a close written
while an INJECT bit is set, because the row or descriptor in the bank may
then be corrupted on purpose and only a read shows the error at the ports
and in the counters.

Two further rules were fixed between the units. A head entry never writes
back a head word while it holds no valid head block, because the tail side
may have written the queue's first head word in the meantime. A dequeue taken
in the cycle after a cell's address has left its port must find the cell,
which the notice rule above guarantees.

Shared open blocks
~~~~~~~~~~~~~~~~~~

Every head entry keeps a capture of its queue's newest block, built from the
notices alone: the block number, the slot of the first notice captured, the
fill so far and the eight slot entries. A notice of another block starts the
capture again at that notice's slot. The capture also records the close of
its block as it passes in the stream, also when the close comes in the cycle
of the first notices that the capture takes of the block, and a close
written while an INJECT bit is set marks the capture unusable. A retag
clears it.

An entry that needs the row of its current block or of the successor takes
it from the capture, without a read and without a close, when the capture
holds that block from a slot no later than the first cell the entry needs
(slot 0 for a successor) and no INJECT bit is set. The copy takes one cycle,
and the notices of that cycle are written beside it. While the block is
still open, the row is shared with the tail side: each later notice of the
block writes its slot entry into the row and adds one cell to the block's
count of cells left. A notice reaches the row at the same edge as it reaches
the count, so a dequeue that finds the cell counted also finds its slot at
the slot read. A cell in the open block is then answered at edge 6, as on any
hit. A shared row stays through its block's close, which brings only the fill
and the successor, unless an INJECT bit is set at the close. The entry then
drops the row and reads the block, so that an injected error is seen.

A block is released only once it is closed and every cell in it is taken,
which keeps the tail side's write of the block ahead of its return to a free
list. A closed block is left in the cycle of its last take, as before. A
shared block whose eight cells are all taken before its close arrives is
left as soon as the capture holds the next block from slot 0 and names the
shared block as the block before it, since notices follow the chain's order.
The entry takes the next block's row from the capture in that cycle, as it
would a successor's, and owes the old block's release until the old block's
close passes in the stream. Without a next block noticed, the entry waits for
the close and then leaves the block without a dequeue. An entry that has
used up its block, or owes a release, is not replaced on a miss, because its
head word would otherwise name a slot past the block's end or the release
would be lost. Both wait only for a close already on its way.

Releases outside the ports' two lanes, the owed ones and those of blocks left
without a dequeue, wait in a one-block register of the head cache and go out
in the first cycle in which a port releases nothing. Entries take turns at
that register, lowest first, and an entry leaves a block without a dequeue
only in the cycle in which it is granted the register.

A queue that has never held a block has no valid head word. Its entry takes
the first block that the capture sees from slot 0, with no block before it,
as its head block, without waiting for the FIRST answer. The tail side writes
the queue's first head word before it sends FIRST, so the entry is not
replaced until FIRST has passed, which keeps its own head word from being
overwritten by the first one.

The tail cache's copy of an open block is untouched by sharing. It may flush
the block's slots, be evicted with two of them in the tail word and be loaded
again, and the close still writes the whole row, merged with the flushed
slots, exactly as before. The notices carry every cell that the capture holds,
so none of these steps changes what the entry has.

Early closes draw blocks only for cells that the capture missed, which
happens only when a head-cache fill loaded the queue after its open block
had taken cells. An entry asks for an early close of its current block when a dequeue
reaches it before it has been read, with cells counted, and no capture can
serve it. It asks for the close of an open successor that a read has found
open when the current block is closed, has four cells or fewer left and
cells are counted beyond it, and it asks when a stalled dequeue waits for
cells of a block that a read has found open. Each is asked once, and the
tail side sends nothing for a block that has closed in the meantime. Such a
request can also come without a fill, when a dequeue reaches a block whose
close is still on its way after the capture has moved on to the next block,
and it then draws no block. Closes asked ahead of need without these
conditions, and the ``ahead`` request bit with its test against R + 4 free
blocks, were removed with the sharing.

The protocol is checked with two Murphi models at the smallest size at which
requests collide: two queues, two banks of two blocks, two-entry caches and
one enqueue in flight. The message model covers closes, announcements,
prefetch, early closes, eviction with write-back and read-back, a head fill
racing a close, a queue's first block, the bank preference, the reserve at a
full buffer, and a head entry that shares an open block while the queue's
tail entry is evicted and loaded again, up to the block's release after a
shared fill. The cycle-level model follows the head cache, the prefetch
and both dequeue ports edge by edge. Both models pass, and their sizes and
counterexamples are given in Protocol models, section Results. The
cycle-level model still holds both ports on every stall and has no
head-cache miss, so the separate stalls of the two ports, and the miss that
holds only its own port, are checked only by the testbench.

Full buffer and reserve
-----------------------

Enqueues that need a new block are the enqueue that fills a block and the
first enqueue of a queue. Both enqueue ports are held, with ready low, while
the free count is at or below the reserve of R blocks. Enqueues already
taken may still draw blocks down to 256, one block for each queue, and only
early closes take the free count below that.

The reserve must cover the enqueues already past the ready decision. At most
two blocks are allocated for enqueues per cycle, one per port, because two
cells of one queue in a cycle close at most one block. If D cycles pass
between the free count reaching R and the last enqueue that was let in
taking its block, the reserve must hold 2D blocks for them. Six rows wait to
be applied, one sits in the lookup register and one in the skid register,
and two more apply while the registered free count and ready catch up, so
D = 10 rows of two enqueues and R = 2D + 256 = 276. The capacity that
follows from R is derived in the Jobfish-QM interface, section Full buffer.

The 256 blocks are needed because an early close releases nothing. The
closed block keeps its cells and the queue takes a new open block. If the
scheduler takes one cell from each of many queues that hold an open block
of two cells, each request closes a block early and holds one more block,
and with a single block kept the early close after the last one would wait
with both dequeue ports held, so no dequeue could release a block.

With one block per queue kept, every early close finds a block. The tail side
draws a block for an early close only when the block named is still the
queue's open block and holds a cell, and a head entry asks only for cells that
its capture missed (section Shared open blocks). Once the free count has
reached R, at most 2D enqueues are still taken, each of which either draws
one of the 2D blocks or adds a cell to a block that already exists. From then
on, a queue's first early close finds an open block that may hold cells from
before the stop, but the open block that this close gives the queue can hold
only cells of those 2D enqueues, which drew no block. Every further early
close is therefore paid for by an enqueue that drew nothing, the first early
closes take at most 256 blocks, and all draws after the free count reached R
add up to at most 2D + 256 = R blocks. The sharing did not change this count,
because it removes early closes and adds no draw.

A released block counts as free once the head side sends its release, four
cycles after the last cell is taken, or after the close of a shared block
whose cells were all taken before it, and without a handshake. It becomes an offer after its descriptor write and a refill
read in its bank. With the waiting port held, the other port stopping at the
same queue or 16 stamps later (section Pipelines and latency), and enqueues
stopped, the bank's other requesters issue only a bounded number of
accesses, so the early close waits for that and never for a dequeue.

Pipelines and latency
---------------------

Edges are counted from the edge that takes the request (edge 0). A response
at edge n is sampled by the receiver at edge n, from a register loaded at
edge n-1.

.. list-table:: Dequeue on a head-cache hit
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Register loaded
   * - 0
     - input register at the notch edge
   * - 1
     - lookup, and the prefetch of the successor when this request enters a
       block
   * - 2
     - head-index update
   * - 3
     - slot read from the entry and parity check
   * - 4
     - transport towards the east edge
   * - 5
     - output register, and the queue-empty event
   * - 6
     - response sampled by payload read

The head-index update is a one-cycle loop per entry that adds 0, 1 or 2, so
both ports can take consecutive cells of one queue in the same cycle, also
across the boundary into the prefetched block. Each port has its own go, and
the loop picks the step, the shift and the double shift among values formed
ahead for the four outcomes of the two gos. Each entry keeps a registered
count of the cells left in its block and two flags that tell whether one and
two cells are available, so the loop needs no wide subtraction. An entry
moves to the successor in the cycle its block's last cell is taken, even
while the successor is still open and unread, and releases the used-up
block. The release is delayed so that the block is released in the cycle
its last response leaves, because the tail side may hand it out again at
once.

A head-cache miss holds only the update stage of its own port until the
entry is filled, so that dequeues already taken on the other port keep their
hit latency. Both readies are low from the miss until the fill's head-word
read is granted, which bounds what the other port takes meanwhile, and the
missing port's ready stays low until its entry is filled. Any other wait, for a cell that still lies in an open block or for a row that has
not landed, holds only the port whose update stage waits. Requests that came
in behind that port's registered ready wait in its own skid buffer, and the
other port goes on with requests for other queues. Responses leave each port
in request order, and a queue-empty event leaves with the response of the
dequeue that took the queue's last cell.

Every accepted dequeue carries a six-bit stamp, the count of edges that took
a dequeue before its own, so dequeues taken at one edge share a stamp. The
count is formed from the port registers, and no port input reaches it. Two
rules keep the order of a queue across the ports:

- On an entry that both update stages hit, the older request takes first,
  and port 0 is the older on equal stamps. When port 1 is the older, port 0
  waits for the cycle and the entry serves port 1 as if it were alone. When
  port 0 is the older and waits, port 1 waits with it.
- A request waits while the other port still holds an older request of the
  same queue behind its update stage, in its lookup register, skid buffer
  or port register.

Both decisions are registered a cycle ahead, once for each outcome of the
two stalls, so that the late gos only pick one and no comparison of queues
or stamps lies in the head-index loop. Stamps are compared modulo 64 over
half their range. No dequeue is taken on either port while an update stage
holds a request 16 or more stamps behind the count, which keeps every stamp
in flight within that half.

.. list-table:: Prefetch, edges counted from the request that enters block P
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Step
   * - 1
     - successor S issued from the lookup stage into the issue register
   * - 2
     - S's address in the slot and descriptor memories' own input
       registers, driven straight from the bank arbiter
   * - 3
     - row and descriptor in the return register at the head cache
   * - 4
     - code checked, row and descriptor written into the entry
   * - 5
     - lookup of the first pair that enters S (taken at edge 4)

A block of eight cells lasts four cycles at two dequeues per cycle, so the
pair that enters S is taken at edge 4 and looks S up at edge 5. The prefetch
lands one cycle earlier, and a bank conflict of one cycle costs nothing. A
separate bank request register would make the prefetch land at edge 5 and
stall both ports once per block, which gives 1.6 cells per cycle instead of
two.

Even entries read through the first head-side bank channel
(``head_read[0]``) and odd entries through the second, and each entry has
one read in flight. An issue register takes a new read every second cycle at
most, so another entry's read taken ahead of a prefetch makes the prefetch
land up to two cycles late. On each channel the read for the current lookup
therefore goes first, though only while it is alone on its channel. Reads of
entries being dequeued come next, and reads of other entries, such as the
fill of a block that ingress has just closed for an idle queue, come last,
lowest entry first within each group. A read that entered the issue register
a cycle before a prefetch falls due would still hold the prefetch back by a
cycle, and a bank conflict of one cycle on top of that would stall the port.
A due prefetch, for the current lookup or chained from the return register,
therefore takes the issue register from any read of another kind. The read
it displaces goes on if its bank grants it in that cycle, so the two leave
in consecutive cycles. Otherwise it is dropped, and its entry clears its read
in flight and asks again with the priority of an entry being dequeued. An
entry counts as being dequeued
while a port's update stage holds it or while one of its lookups has neared
the block's end and its read has not yet gone. A lookup that nears the
block's end before the successor has landed is remembered, and the read of
the block after the successor is then issued straight from the return
register when the successor lands.

An entry whose capture cannot serve a block asks for its early close in the
three cases of section Shared open blocks. A prefetch issued ahead for a
lookup may have missed the close, so it never counts as a read that found
the block open. Head-cache misses are served one at a time. The victim is a
free entry, or else one not recently used, and never one with a read, a
fill or an early close in flight, one that has used up its block and not
yet left it, or one whose queue a dequeue already taken names, in either
port's update stage, lookup register, skid buffer or port register. From
the choice to the retag the victim's tag is masked from the lookups, so a
dequeue of its old queue taken later misses and waits for a fill of its
own. A lookup of the missing queue that moves on at the retag, and a miss
of the same queue waiting in the other update stage, take the retagged
entry, so a queue is never held twice. From its choice to the retag it takes
no read and sends no request, because an answer would reach the retagged
entry. Its head word is written back only if it holds a valid head block.
The entry is then retagged, the queue's head word is read, and the count
request is sent at the grant of that read. The entry serves dequeues again
once the COUNT answer has arrived, with the enqueue count less the head
word's dequeue count as the cells available.

.. list-table:: Enqueue on a tail-cache hit
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Register loaded
   * - 0
     - input register at the west edge
   * - 1
     - tail-cache lookup, an entry claimed on a miss, and the row pushed
       into the pending queue
   * - 2
     - slot assigned in the apply stage, fill updated, cell address in the
       output register
   * - 3
     - cell address sampled by ingress

Both enqueue ports share one ready register, so a row never pairs requests
taken at different edges, and each port has a one-entry skid buffer. The
lookup claims a tail-cache entry for a queue as soon as it misses, with up
to two victims per cycle. Empty entries are claimed first, so a queue is
evicted only while all 16 entries hold queues. Only an entry that can leave
as a tail word alone can be a victim. It must not be awaiting a row, a
request or a load, and it may hold at most two open slots, which travel in
the tail word's spare bits. When fewer than four entries qualify, counted
before the current lookups, an entry holding three or more open slots is
flushed so that it qualifies. A flush never takes the last free row of the
write-back queue, nor the last two while port 1's enqueue is about to close
a block, because those rows are kept for the closes.

Rows of two enqueues wait in a six-row pending queue. The apply stage
handles one row per cycle in order, port 0 first, so a row whose entry is
still loading holds the rows behind it. A changed evicted entry leaves its
tail word in a six-entry pool, and a reload of the same queue waits until
that word is written. Tail words are read and written
over two channels each, which must fall in different state memories.

An entry keeps the two oldest open slots above its base apart from its row,
ready for the tail word's spare bits. The row itself stores only slots 2 to
6, because slots 0 and 1 are always among those two or already in the bank,
and slot 7 goes from its lane straight into the closing row.

The write-back queue holds its rows in order and takes up to two rows per
cycle. The first comes from port 0's close, an early close or a flush, and
the second from port 1's close, so a row in which both enqueues close a
block applies in one cycle. The second row is selected by the registered
one-hot entry of the head row, which keeps it off the lookup's paths. The
queue writes one row per cycle and announces a close in the cycle its write
is granted, so the stream still carries at most one close per cycle. The
row being written goes to the head side beside the close.

The served queues' blocks can fill in step, when their backlogs are equal
and ingress serves them in turn. Their closes then come in a burst, two a
cycle over S / 2 cycles for S served queues, while the queue writes one.
The second close of a row needs two free rows, so the queue holds
ceil(S / 2) + 2 rows, rounded up to an even number: six rows for the eight
served queues of HEAD_ENTRIES = 8, and eight for nine to 12 served queues,
the most that the Jobfish-QM interface allows (``ROW_ENTRIES`` in ``qm``).
An odd S takes the extra row because a burst that opens with one close
leaves one row waiting in its second cycle, when the write goes after the
head reads. A close that found no room would hold the apply stage for a cycle,
and at two enqueues per cycle the pending rows would never drain again.
The burst has no row to spare, so while two or more rows wait the queue's
write goes ahead of every head read but a due prefetch (section Units).
A due prefetch in the bank of the burst's first row, in the burst's second
or third cycle, still holds that write for a cycle, and port 1's close of
the burst's last pair then finds no room. Crossing reads of queues in step
are seldom due prefetches, because a due prefetch goes only while alone on
its channel.

A row holds the 14 bits of each slot's contents, and the slot parity is
made at the write. Rows alternate between two insert buses by the parity of
their index, so each row has one write source. For a block whose older
slots were flushed before, the queue reads them back from the bank into one
merge register, which serves the oldest such row, and puts them into the
write with the parity that they had in the bank. A read waits behind any
older write to the same block, and the next read-back waits until the
merged row is written.

With matched ingress on eight queues the workload run on the sign-off bench
measures 2.000 enqueues and 2.000 dequeues per cycle, the rate required in
the Jobfish-QM interface, section Throughput.

With ingress spread at random over all 256 queues the run measures 1.031
enqueues and 0.551 dequeues per cycle over a 2,000-cycle window that ends
before the buffer fills (run r29, against 1.446 and 0.684 in release 1.4).
Enqueues there lose rate to the tail-word reads that rows wait for after
misses, and from release 1.5 also to the write-back queue's single merge
register, because most rows of that workload are flushed blocks that need a
read-back, and each then waits for the merged row before it is written.
Every move of the scheduler's window is a head-cache miss of about 12
cycles, most of it spent waiting for the COUNT answer. With every enqueue
missing into queues of one state memory the rate is 0.79 per cycle. The
shallow run, in which the scheduler serves eight queues of a few cells each
and ingress refills every queue it takes from, measures 2.000 dequeues per
cycle (1.930 in release 1.4, whose short cycles all lay in gaps of the
scheduler).

Dequeue waits
~~~~~~~~~~~~~

Random ingress among the eight served queues lets a queue's backlog of
closed blocks run out, and the scheduler then asks for cells that lie in the
queue's open block. Up to release 1.0 such a dequeue waited for an early
close, 10 to 15 cycles, and the closes asked ahead of need, the separate
stalls of the two ports and the row handed over with the close only
shortened the wait. With the shared open blocks the dequeue finds the cell in
the entry's row, and a dequeue of a cell in the open block is answered at
edge 6 in the open-wait run, against edge 13 in release 1.0. The shallow run
rises from 1.081 to 1.930 dequeues per cycle.

The other cause in release 1.0 was the release hold. At seed 1 every cycle
in which fewer than two dequeues were taken lay in a hold or in the recovery
from one, 22 cycles in the window. With a push at every grant and the hold
at eight rows (section Units), no bank's hold is raised in the workload at
any seed from 1 to 16.

The stall report (``make stall-report``) runs the workload and the shallow
run on the sign-off bench's simulator with an analysis probe bound into the
head side, outside the sign-off bench, and sorts every cycle of the measured
window in which fewer than two dequeues are taken by its cause: a bank's
release hold, a wait for an open block's close, a wait for a row being
read, a head-cache miss, the order between the ports, or a scheduler with
nothing to ask. On release 1.5 (run r29), at every seed from 1 to 16, the
workload's 10,000-cycle window and the shallow run's 4,000-cycle window
have no such cycle, with enqueues and dequeues at 2.000 per cycle. In
release 1.4 the shallow run's window had 261 such cycles at every seed, all
of them scheduler gaps.

.. list-table:: Workload dequeue rate, per cycle
   :header-rows: 1
   :widths: 52 24 24

   * - Design
     - Sign-off bench, seed 1
     - Seeds 1 to 16, mean
   * - the close hands its row to the waiting entry (release 1.0)
     - 1.996
     - 1.993
   * - shared open blocks alone
     - 1.996
     - 1.996
   * - a push at every grant and the hold at eight rows alone
     - 1.991
     - 1.997
   * - both (release 1.1)
     - 2.000
     - 2.000

All figures in this table come from the sign-off bench's simulator. Release
1.0's earlier steps were measured in the project's previous simulator, whose
random streams differed, and are kept in the run records.

Errors
------

Slot parity is formed in the enqueue pipeline for the notices, and again by
the write-back queue for the rows that it writes, except for slots read back
from the bank, which keep the parity that they had there. It is checked at
the slot read.
Descriptor codes are formed when a descriptor is written and checked
wherever one is read, in the head cache and in the allocator. Error
injection flips row bit 8 (slot 0 length[0]) in the next slot-row write,
and next[0] in the next close descriptor, or next[0] and next[1] for a
double error.

An uncorrectable descriptor in a block read poisons the head entry. Every
later dequeue of that queue answers status 3 until its count runs out, and
the queue's blocks are not released until a core reset. An uncorrectable
descriptor found while the allocator refills gives up the rest of that
bank's list, whose blocks leave the free count.

The head side merges the pulses of its two channels through a backlog of up
to three, so two errors in one cycle are counted over two cycles. The
allocator's eight banks share one pulse, so errors that several banks find
in the same cycle count once.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 20 8 18 32

   * - Memory
     - Kit cell
     - Count
     - Size (um)
     - Instances
   * - slot, 256x128
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - ``u_bank[b].u_slot_ram``
   * - descriptor, 256x32
     - ``fakeram7_256x32``
     - 8
     - 8.36 x 42.0
     - ``u_bank[b].u_desc_ram``
   * - queue state, 128x64, two-port
     - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - ``u_state[s]``, the queues with ``queue[1:0] = s``

The memories cover 8 x 1,404.5 + 8 x 351.1 + 4 x 280.9 = 15,168 um2. The
kit's memory views are typical-only, so every memory figure in this document
is an estimate. The kit's Liberty files also charge each memory about 2.3 mW
of clock and leakage power, while the requirements give each whole memory's
power (2.5 mW for a slot memory, 1.0 mW for the others). The flow therefore
builds run-time copies of the memory views without power groups, and
sign-off adds the requirements' figures. The project keeps its own
simulation model of the two-port memory.

Floorplan
---------

The outline is a rectangle of 2:1, long side east-west, with its north-east
quarter removed for the egress scheduler. Its size follows from the cell
area and the starting utilisation of 52%. The planned size below rests on
the first estimate of the cells.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - scan flops, 12,000 at 0.3645 um2 (SDFHx1, LVT)
     - 4,374 um2
   * - other cells, 38,000 at about 0.09 um2
     - 3,420 um2
   * - standard cells
     - about 7,800 um2
   * - memories
     - 15,168 um2
   * - core area at 52%, (7,800 + 15,168) / 0.52
     - 44,170 um2
   * - L-shape of 3/4 of a box of 2a x a, so 1.5 a\ :sup:`2` = 44,170
     - a = 171.6 um
   * - bounding box
     - 343.2 x 171.6 um
   * - notch, and the height of each leg
     - 171.6 x 85.8 um, 85.8 um

The first estimate of 12,000 flops rests mostly on the caches. A head entry
holds about 330 bits (two rows of 128 bits, two blocks, fills, the head
index and two counts), so the head cache holds about 5,300 flops. A tail
entry holds about 170 bits, so the tail cache holds about 2,700. Port
registers, return registers, skid buffers, the pending rows, the allocator's
ready blocks and the counters make up the rest. These figures are estimates
at sixteen head-cache entries, and synthesis at HEAD_ENTRIES = 8 gives
11,146 flops.

The outline is fixed at 360.72 x 180.36 um, a die area of 65,060 um2. It is
the box at which the first synthesized cells and the memories filled 52% of
the L, rounded up to four cell rows and to no less than 180 um, so that a
slot memory fits the south leg, and the floorplan sets it so that no later
change of the logic moves it. The floorplan check holds the starting
utilisation, the synthesized standard cells and the memories over the L, to
52%, and reports the placed figure beside it. Release 1.0 started at 50.5%
and release 1.1 at 54.6% (run r19), release 1.2 at 50.9% and release 1.3
at 51.3% (section Area). The
coordinates, edge lengths and bank group below are those of the planned
outline.

Coordinates start at the south-west corner. The notch spans x from 171.6 to
343.2 um and y from 85.8 to 171.6 um.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - west edge, both quarters
     - enqueue pins and registers, both enqueue pipelines, the tail cache,
       and the four queue-state memories, whose common users are tail misses
   * - north-west quarter
     - banks 0 to 3. Four slot memories flush with the north edge in two
       mirrored pairs facing a logic channel, with their descriptor memories
       stacked beside them
   * - south-west quarter
     - allocator, crossbar centre, head cache and dequeue pipelines against
       the notch corner, register port at the south edge
   * - south leg, east of the corner
     - banks 4 to 7 against the east end, each a descriptor memory at the
       foot of the leg facing its slot memory across a channel, every slot
       memory facing west and standing the leg's full height
   * - east end
     - response transport and output registers in a channel at the east
       edge

A bank group of four slot memories and four descriptor memories, stacked in
pairs, is 4 x 16.72 + 2 x 8.36 = 83.6 um wide and 84 um tall. It fits a
quarter of 171.6 x 85.8 um with 88 um of width left for channels and logic.
In a south leg of 85.8 um the 84 um slot memories would leave only 1.8 um of
the leg's height, which is why the flow keeps the height at 180 um or more.
The memories keep R0 or MY, because a turned memory would put its M4 pins
and supply stripes across the layer's preferred direction.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 30

   * - Edge
     - Ports
     - Pins
     - Length (um)
   * - west
     - enqueue
     - 78
     - 171.6
   * - notch, facing west
     - dequeue requests and readies
     - 20
     - 85.8
   * - notch, facing south
     - queue events
     - 18
     - 171.6
   * - east
     - dequeue responses
     - 78
     - 85.8
   * - south
     - register port, clocks, resets, scan
     - 99
     - 343.2

The densest edge is the east end with 78 pins on 85.8 um, about 1.1 um per
pin against an M4 pitch of 48 nm. The dequeue pins sit close to the notch
corner. A prefetch crosses the corner to either bank group and back, which
is why it has its own four-cycle pipeline. Logic between the bank groups
crosses over the memories on M5 to M7, which the memories leave free, or
runs through the channels, which hold the repeaters. The clock enters at the
south edge below the corner.

The south leg was first built like the north-west quarter, in mirrored
pairs. Global route then overflowed at the westmost slot memory, which
carried the traffic of all four banks over its full height where only M6
crosses it: 1,417 nets against 1,431 tracks (First clock tree and global
route (r07)). The group therefore moved to the east end of the leg, with
every slot memory facing west and its descriptor memory at the foot of the
channel in front of it, so that a slot memory carries only the traffic of
the banks east of it (1,073 nets at the westmost one) and the upper half of
each channel is a clear corridor. The response stage sits in the channel
left at the east edge (South-leg channel (r08)).

From release 1.4 on, global placement holds banks 4 to 7, their share of
the allocator and the logic that feeds only them or their memories in a
region over the south leg east of the corner, which ends about 10 um short of the
east edge so that the response ports' buffers keep their rows. The region
only guides global placement and is removed before the rows are
legalised. Without it, the base's netlist placed 2,487 head-cache cells in
the south leg, 1,092 nets crossed bank 4's slot memory on M6 against 803
in release 1.3, and detailed routing did not close (run r25). With it, no
head-cache cell lies east of the corner and the route closes.

Power grid
----------

Signals route on M2 to M7, with M1 left to cell pins, and power uses M8 and
M9. The grid is an M8 and M9 mesh of 1.6 um straps on a 10.8 um pitch over
the whole L, and its M9 straps are the block's supply pins. The static drop
budget is 3% of 0.63 V, which is 18.9 mV per rail. The design is flat, so
no lower level shares it.

The cell rails on M1 and M2 run east-west, as M8 does, so a rail never
crosses an M8 strap and needs a vertical layer below M8 to reach the mesh.
That layer is M5, whose straps take each rail's current through an M2 to M5
stack at every crossing. M6 and M7 carry straps only because the via stacks
need them: a stack from M5 to M8 that skips a layer leaves a pad on it as
tall as the strap above, which breaks M6's 640 nm width limit, and a V7 cut
needs M7 enclosure. Each memory's M4 supply stripes are joined to the M6
straps by short M5 straps over the memory.

.. list-table::
   :header-rows: 1
   :widths: 14 30 20 36

   * - Layer
     - Straps
     - Signal tracks taken
     - Needed for
   * - M5
     - 0.12 um pairs, 10.8 um pitch
     - 4%
     - the rails' only crossing below M8
   * - M6
     - 0.288 um pairs, 10.8 um pitch
     - 8%
     - landing of the M5 to M7 stacks
   * - M7
     - 0.544 um, 10.8 um pitch
     - 13%
     - enclosure of the V7 cuts into M8
   * - M8, M9
     - 1.6 um, 10.8 um pitch
     - no signals
     - the mesh and the supply pins

A strap pair takes its width, the spacing between the two straps, and a
wide-metal spacing and a wire width on either side, which is 0.48 um of
every 10.8 um on M5, 0.85 um on M6 and 1.44 um on M7.

The first full pass had M5 straps every 2.16 um, as dense as the kit's own
grid and more, which took 22% of M5's tracks and an M2 to M5 stack every
2.16 um along each rail, and the drop was 1.59% (10.0 mV). With the same
netlist and M5 straps on the mesh's 10.8 um pitch, the drop was 1.95%
(12.3 mV on VDD, 10.4 mV on VSS), and global routing found 11% more
resources on M5 and 6% more on M3 and M4, which the removed stacks had
blocked. The rails carry little current between straps (about 0.2 uA per
um of rail), so most of the drop lies in the M9 mesh between the feed
points, and the finer M5 pitch was not what the drop needed. The grid takes
the coarser pitch, and the routed design of release 1.2 drops 2.25%
(14.2 mV on VDD, run r21), that of release 1.3 at 1 GHz 2.30%
(14.5 mV, run r23) and that of release 1.4 2.55% (16.1 mV, run r27). The
drops of the levels add, so the 0.45% that remains of the budget is left to
the package and the chip's grid above the block's pins.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - standard cells at SS (estimate)
     - 45 mW
   * - memories, 8 x 2.5 mW + 12 x 1.0 mW
     - 32 mW
   * - total, and current at 0.63 V
     - 77 mW, 122 mA
   * - feed points per rail on M9 at a 50 um pitch, 44,170 / 2,500
     - about 18
   * - average current per feed point
     - 6.9 mA

The drop is judged at SS with the requirements' memory powers, with the feed
points at an assumed 50 um bump pitch on M9, since a feed along every strap
would show no drop at all. Sign-off measures 46.4 mW on the workload in
release 1.2 (run r21), of which the memories take 32.4 mW, against 51.5 mW
in release 1.1 (run r18), whose flops were gated only in the head cache's
rows, the queue-state writes and the counters. At 1 GHz release 1.3 takes
50.0 mW (run r23), of which the memories take 32.5 mW at their stated
powers, and its standard cells 17.5 mW against 14.0 mW at 800 MHz.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 1.000 ns (func), 10 ns (shift)
     - everything but the register port's outer side
   * - ``reg_clk``
     - 10 ns, asynchronous (func), timed with core_clk (shift)
     - register port capture and answer

The modes are func, the main mode, and shift (``scan_en = 1``). Timing uses
the kit's SS, TT and FF corners with 5% derates, 10% on the typical-only
memory views, and 35 ps setup and 8 ps hold uncertainty.

Each reset is asserted asynchronously at its port and released through a
two-flop reset synchroniser in its own domain. Every other flop takes it as
a synchronous reset, because no ASAP7 scan flop has an asynchronous reset.
Each ready is also forced low by its domain's synchronised reset, whose
assertion is asynchronous, so no transfer is taken in the cycle a reset
arrives. After a core reset, the allocator chains the eight free lists in
256 cycles, one descriptor write per bank per cycle, and the queue state
clears its 512 words in 128 cycles, all four memories in parallel. The
readies rise once both are done.

The register port crosses the domains with a four-phase handshake. The
request crosses to core_clk through a two-flop synchroniser, and the core
side takes address and data into its own register in the cycle the
synchronised request rises. The acknowledge and the core's readiness come
back through two-flop synchronisers. While the core is in reset or
initialising, the reg_clk side answers each request itself with
``csr_error``, so a request never hangs and never returns half-cleared data.
After a register-port reset, the reg_clk side starts no request until it has
seen the core's acknowledge of a dropped request fall.

Scan and clock gating
---------------------

Full scan uses eight balanced chains, stitched by location after the first
global placement. The flops behind one clock gate form one stretch of a
chain, placed in the serpentine order at their centre, so that a shift
path crosses between gated branches of the tree only at the ends of such
stretches. A chain holds about 1,670 flops, so a load takes about 1,670
shift cycles, 17 us at 100 MHz. The few reg_clk flops end one chain behind a lockup latch. Clock
gates (ICG, with SE on ``scan_en``) sit on each of the two row buffers of
every head-cache entry, on the write clock of each queue-state memory and
on each counter. Synthesis adds 1,032 more for enables of eight bits or
more, and the scan swap ties their SE to ``scan_en`` as well, so that no
flop stops during shift. 10,837 of the 13,388 flops (81%) are behind one
of the 1,253 gates.

Budgets
-------

Cells by unit
~~~~~~~~~~~~~

The counts come from the synthesis script run with the units kept apart
(``make counts``), at the slow corner with LVT cells, before placement
and scan. The first synthesis had 116,556 cells at sixteen head-cache
entries, most of them in a tail cache whose miss path held sixteen pending
rows and twenty write-back rows. That tail side was rewritten around a
six-row queue, and the head cache was then cut to eight entries, the
setting in the accepted range of 8 to 24 that comes nearest 50,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 28 12 15 15 15 15

   * - Unit
     - Planned cells
     - First synthesis
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - head cache
     - 17,000
     - 26,209 (head side)
     - 14,485
     - 28,369
     - 27,422
   * - dequeue pipelines
     - 2,500
     - (in head side)
     - 3,798
     - 3,699
     - 4,492
   * - tail cache
     - 9,000
     - 83,365 (tail side)
     - 29,242
     - 30,212
     - 26,723
   * - enqueue pipelines
     - 2,000
     - (in tail side)
     - 443
     - 442
     - 369
   * - allocator
     - 2,000
     - (in tail side)
     - 12,376
     - 13,815
     - 11,949
   * - banks and crossbar
     - 10,000
     - 4,955
     - 3,680
     - 3,669
     - 4,329
   * - queue state
     - 2,000
     - 706
     - 838
     - 834
     - 1,245
   * - events, register port and counters
     - 3,000
     - 1,806 (counters)
     - 1,968
     - 2,025
     - 1,938
   * - total, units kept apart
     - 48,000
     -
     - 67,007
     - 83,239
     - 78,654
   * - total, flat synthesis
     - 48,000
     - 116,556
     - 64,286
     - 78,015
     - 73,647

The release 1.0 column comes from ``make counts`` at commit 82f99af, the
release 1.1 column from ``make counts`` and the flow's synthesis on the
release 1.1 RTL, and the release 1.2 column from the same RTL under release
1.2's synthesis settings (section Area). Release 1.2 maps to smaller cells,
so it counts more cells in some units while their area falls. The flat totals include the 20 memories, which the sign-off's size check leaves out (release 1.2: 73,627 standard cells). Clock gates are counted in their units, and the top level's
own 174 to 177 cells are in the totals. In release 1.0 each head-cache entry
cost about 1,400 cells. The shared open blocks bring each entry to about
3,100: the capture's 128-bit row and its block, fill and previous block,
row buffers written a slot at a time from the two notice lanes, the
capture or a read (one clock gate for each slot), and the comparisons of
every notice's block with the current block, the successor and the
capture. The release queue's 25 rows add about 1,400 cells to the
allocator. The accepted range of 8 to 24 entries now spans about 83,000 to
133,000 cells kept apart, and the size check's bound of 150,000 logic
cells is met at eight.

Every flop is kept with its polarity. The kit's flops give QN alone, so in
release 1.1 9,317 of the 13,387 flops had an inverter behind them, and
storage cost two cells a bit. The allocator's largest structure is its
release queues, 25 rows of eight bits in each bank (1,600 flops), whose
depth is derived in section Units.

Area
~~~~

The outline was drawn for a starting utilisation of 52%: the synthesized
standard cells and the 20 memories (15,168 um2) over the L (47,873 um2),
so the synthesized cells may take 9,726 um2. Release 1.1 started at 54.6%
with 10,953 um2 (run r19). Multiplexers were its largest class of cells
(4,780 um2, 44%), followed by the flops (3,905 um2) and the inverters
behind them (415 um2). 8,166 flop bits held their value through a
multiplexer that fed the flop's output back, and only six of the kit's
inverting AND-OR cells come in whole drives, which were the only drives
that synthesis could use.

Release 1.2 keeps the RTL of release 1.1 and changes two synthesis
settings. Enables of eight bits or more become clock gates in place of
their hold multiplexers, and the scan swap ties the test enable of each
inferred gate to ``scan_en``. The kit's fractional drives are allowed, so
that inverting AND-OR cells take the flops' QN outputs without an
inverter, and the layout's repair still sizes into whole drives. Hold
buffers stay barred in synthesis.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 14 10

   * - Step
     - Cells, flow
     - Area, flow (um2)
     - Cells, units apart
     - Area, units apart (um2)
     - Start
   * - release 1.1
     - 77,995
     - 10,953
     - 83,219
     - 11,256
     - 54.6%
   * - clock gates for enables of eight bits or more
     - 70,834
     - 10,373
     - 73,483
     - 10,502
     - 53.4%
   * - fractional drives allowed, hold buffers barred
     - 73,627
     - 9,193
     - 78,634
     - 9,406
     - 50.9%

Cells and areas are those of standard cells alone, by their LEF size. With
both settings the flop inverters fall from 9,317 to 2,944 (415 to 132 um2)
and the multiplexers from 4,780 to 3,155 um2, while 1,032 inferred clock
gates add 271 um2. Release 1.2 starts at 50.9%, 533 um2 inside the 52%.
With the scan flops swapped in, which the floorplan does, it is 52.9%.

Because the fractional drives bring the same pins in less area, cells are
placed at a density of 0.50. At 0.60 the global route's tightest area
reached 146% of what detailed routing can fill, and the router did not
converge (run r20).

Three other settings and changes were measured and not taken. Synthesis
without its same-polarity rule, under the register policy that the
sign-off's comparison with the RTL needs, gives the same netlist. A ring
in place of the release queues' shift (pointers to the oldest and the free
row) adds 34 um2 and 80 flops, because of the read selection across 25
rows. With clock gating alone, synthesis at high effort saved 67 um2 in
five times the time, and its area goal 22 um2. The head entry's capture (1,024 flops in the
eight entries), the tail entry's selections and the word pool were left as
they are, since the start is met without a change to the architecture.
No depth or count of a structure was changed in this release, and none was
derived again.

Release 1.3 synthesizes with the same settings for 1.000 ns. Synthesis
builds the long paths for the shorter period, which gave 77,030 cells and
9,527 um2 on the RTL of release 1.2 (run r22), and gives 75,076 cells and
9,372 um2 on the RTL of release 1.3, so the start is 51.3%, 354 um2 inside
the 52% (run r23).

Tail cache
~~~~~~~~~~

The first estimate counted a tail entry as about 170 bits of storage
(section Floorplan). The entry holds 163 bits, which cost about 330 cells,
but it is read through six selections (one for each lane, the first
write-back insert, the early-close slot and the two victims) and written
from seven sources (two state-read returns, a flush, two lanes, an early
close and a new queue). With these an entry costs about 1,200 cells, so the
16 entries take about 19,300 of the unit's cells.

The figures below were measured on the tail side of commit 7ad57e9, before
the head-side changes joined it (the merged unit counts 29,242), by
synthesizing the unit with one structure removed or shrunk, with the write-back queue kept apart as its own unit. The
unit's two parts then count 25,756 and 3,735 cells (29,491 in all, against
29,783 as one unit). Parts that a change leaves alone move by up to about
190 cells from run to run (the write-back queue counted 3,626 to 3,811), so
a figure near 1,000 is good to a few hundred cells. The removals overlap a
little, so the remainder is approximate.

.. list-table::
   :header-rows: 1
   :widths: 52 14 34

   * - Structure
     - Cells
     - Measured by
   * - entry rows, slots 2 to 6 of 16 entries (1,280 flops), their clock
       gates, both write ports and the rows' part of the closing rows
     - 6,341
     - rows removed
   * - the write port of lane 1 alone, within the entry rows
     - 1,600
     - one write port
   * - word pool, six tail words of 72 bits
     - 4,455
     - 742 a word, from a pool of two
   * - write-back queue, four rows (704 flops), read-back merge and head
       selection
     - 3,735
     - its own unit
   * - pending rows, six
     - 2,106
     - 351 a row, from two rows
   * - second write-back insert, lane 1's closing row and its place in the
       queue
     - 1,558
     - insert removed
   * - head-side requests, their lookup lane, slot, early close and answers
     - 1,258
     - requests removed
   * - entry state, stash and tags (1,328 flops), lookup, victim choice,
       apply stage, state channels and stream registers
     - about 10,000
     - remainder
   * - one entry, all of its structures
     - 1,208
     - 8 entries against 16

Core clock
~~~~~~~~~~

Release 1.3 is the 1 GHz speed grade of the block: the same RTL, outline,
pins and memories as release 1.2, closed with a core clock of 1.000 ns.
Releases 1.0 to 1.2 run at 1.25 ns. The flop figures are those of the LVT
scan flop at SS with a 20 ps input slew and about 3 fF of load. The memory
figures are typical-only, with 10% added, and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - 1.000 ns (1.3)
     - 1.25 ns (1.0 to 1.2)
   * - period, less 35 ps setup uncertainty
     - 965 ps
     - 1,215 ps
   * - flop clock to output, flop setup
     - 70 ps, 25 ps
     - 70 ps, 25 ps
   * - memory clock to output, 218 ps plus 10% (estimate)
     - 240 ps
     - 240 ps
   * - memory setup (estimate)
     - 50 ps
     - 50 ps
   * - flop to flop, logic and wire at 5% derate, (T - 25) / 1.05 - 70
     - 825 ps
     - 1,063 ps
   * - memory output to flop, (T - 25 - 240) / 1.05
     - 667 ps
     - 905 ps
   * - flop to memory input, (T - 50) / 1.05 - 70
     - 801 ps
     - 1,040 ps

T is the period less the setup uncertainty. A NAND2 stage with a fan-out of
four takes about 25 ps at SS, so a flop-to-flop path holds about 33 such
stages before wire at 1.000 ns, against 40 at 1.25 ns. The head-index
loop, which selects the entry by its registered one-hot hit, adds 0, 1 or 2
across both ports and tests the registered cells-left count and flags, has
to fit there. The prefetch return path leaves 667 ps for the crossbar
multiplexer and the wire across the corner. In the placed design of the
first releases the worst paths ran from the head-index stage to the status
register of the slot read (Eight head-cache entries (r04)).

The port budgets stay in absolute time, since the neighbours' delays do not
shrink with this block's clock. They leave the following time inside the
block, with the same derate and flop figures.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Port group
     - Outside
     - Inside, 1.000 ns
     - Inside, 1.25 ns
   * - enqueue inputs
     - 500 ps
     - (965 - 500 - 25) / 1.05 = 419 ps
     - 657 ps
   * - enqueue outputs
     - 500 ps
     - (965 - 500) / 1.05 - 70 = 373 ps
     - 611 ps
   * - dequeue requests
     - 440 ps
     - (965 - 440 - 25) / 1.05 = 476 ps
     - 714 ps
   * - dequeue readies and events
     - 440 ps
     - (965 - 440) / 1.05 - 70 = 430 ps
     - 668 ps
   * - dequeue responses
     - 680 ps
     - (965 - 680) / 1.05 - 70 = 201 ps
     - 440 ps

Every port is registered at its edge, so these paths hold only wire and
buffers between pin and register. The response path has the least time,
285 ps from the mean register clock to the pin at 1.000 ns, which is why the
response output registers sit at the east edge.

Speed grade
~~~~~~~~~~~

Release 1.2's layout, timed at 1.000 ns, misses by 166.0 ps at SS over
4,505 endpoints, and the flow of release 1.2 run again at 1.000 ns closes
every unit (run r22). The budget of each unit at 1.000 ns is therefore the
slack that r22 found missing on the old layout, closed by synthesis at the
shorter period and by the layout's repair. No path needs a change of RTL,
so no pipeline register moves and no latency changes.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - Unit
     - Slack to find, r22 (ps)
     - Sign-off at 1.000 ns, r23 (ps)
     - Closed by
   * - allocator
     - 166.0
     - +33.8
     - cells: the count of free blocks is a tree of full adders, rebuilt
       for the period and sized, with some SLVT
   * - head cache, shared parts
     - 156.4
     - +59.6
     - cells
   * - tail cache
     - 155.2
     - +52.9
     - cells
   * - head entry, with the head-index loop
     - 142.1
     - +46.2
     - cells; the loop's slot index keeps +89.8 and its cells-left
       count +46.2
   * - inferred clock gates (enables)
     - 126.2
     - +48.8
     - cells
   * - CSR counters
     - 111.6
     - +58.7
     - cells
   * - memory inputs
     - 65.3
     - +107.5
     - cells and buffers at the memories' pins
   * - output ports
     - 27.6
     - +109.8
     - cells; the response registers stay at the east edge
   * - prefetch's block read across the corner
     - none
     - +110.3 into the slot memory, +379.2 back to the head cache
     - nothing

The slack to find is the miss of release 1.2's layout at 1.000 ns, and the
sign-off figures are those of release 1.3's layout. Every path is closed
by cells (drive and Vt) of the new synthesis and repair, and none by the
RTL or the clock. The one RTL change of release 1.3 is a functional fix
(section Shared open blocks), which leaves every register and latency as
it was. The clock tree is built as in release 1.2, with its skew
bound of 50 ps, and no useful skew is used.

SLVT cells may take at most 28% of the cells, about 25,000 of the routed
89,000. Flops and clock gates stay LVT, so the frozen design holds no x1
SLVT flop for the kit update to ban, and only the repair swaps logic cells
to SLVT where a path needs it. The routed design of release 1.3 holds
1,978 SLVT cells, 2.24% (0.75% in release 1.2).

The starting utilisation stays at most 52%. Synthesis at 1.000 ns gives
9,372 um2 of standard cells against 9,193 um2 at 1.25 ns, a start of 51.3%
with 354 um2 to spare.

The kit update's capacitance rise takes 5.3 ps of setup at SS from the
frozen layout of release 1.3 in the flow's timing (31.5 to 26.2 ps), and
the ECO keeps the rest. Hold is repaired at FF and SS with an 8 ps margin,
and the worst hold slack has to stay positive after the 8 ps uncertainty in
both modes.

Release 1.3's worst hold, +0.7 ps at FF, sat on a queue-state memory's write
data, whose view is typical-only. The route stage repairs hold to 8 ps on
global routes, and the detailed routes then took that margin. From release
1.4 a stage on the routed database (``make route-hold``) extracts the
wires, repairs hold again at SS and FF with a 10 ps margin, places the new
buffers around the routed cells, and routes again only the nets that it
changed. The flow's constraints leave ``scan_en`` free, so its hold paths
are those of both modes. The stage fails if a memory input keeps less than
+5 ps of hold at either corner, with the 8 ps uncertainty in, and it reports
the hold buffers and their area before and after.

Threshold voltage
~~~~~~~~~~~~~~~~~

Flops and the clock tree use LVT. SLVT is used only where timing repair
needs it, and at most 28% of cells may be SLVT. No x1 SLVT flop is used,
because the kit update bans it.

Static IR drop
~~~~~~~~~~~~~~

The limit is 18.9 mV per rail, from the power figures above.

ECO
~~~

After sign-off a kit update bans AOI and OAI cells with three-input stacks
and the x1 SLVT flops, and raises wire capacitance by 10% on M1 to M4 and by
5% on M5 to M7. A script derives both from the installed kit at build time.
The ECO may change at most 6% of the standard-cell instances, which is about
3,000 of 50,000. Each banned cell costs at least two changed instances (an
AOI31 becomes an AND3 and a NOR2), so 3% of banned cells would spend the
whole allowance. The frozen design therefore keeps three-stack AOI and OAI
cells at 1% of instances or fewer, which costs at most 1,000 changes (2%),
and uses no x1 SLVT flop. That leaves about 2,000 changes for timing repair.
The capacitance rise slows a 20-stage path by about 30 to 40 ps, so the
frozen design is also timed with the updated capacitance from the first
full pass on (``make kit-update``), and closure keeps positive slack there.
The routed design passes the cell-mix check with no three-stack AOI or OAI
cell and no x1 SLVT flop. The kit update itself needs no new function, and
later fixes of function use the spare cells below.

The ECO is a stage of its own on the frozen routed database (``make eco``).
It reads the updated kit, which ``scripts/kit_update.py`` derives at build
time: the Liberty of SS, TT and FF without the 85 banned cells, found by
their names and functions, a table of replacements of the same function,
and the layer capacitances and extraction rules raised by 10% on M1 to M4
and 5% on M5 to M7. The stage replaces every banned instance by query,
times both modes at the three corners on wires extracted with the raised
rules, repairs setup, hold, slew and capacitance by sizing and buffering
only, places the changed cells with every other cell locked, routes the
changed nets again, and writes the ECO's database, DEF, netlist and GDS.
The frozen design holds no banned cell, so the stage replaces none, and its
work is the hold repair that the raised capacitance needs. A comparison
with the frozen layout (``scripts/compare_eco.py``) counts the changed
instances against the 6% allowance and holds the outline, the memories and
the pins in place. The ECO's own sign-off configuration,
``signoff/qm_eco.toml``, gives every corner the updated kit and keeps the
outline, pins, pin order, ports and logic of the frozen layout.

Spare cells
~~~~~~~~~~~

A fix of function after tape-out must be possible in metal alone, so the
base layers carry spare cells from release 1.4 on. A revision maps its
change onto spares and rewires nets, and adds, removes or moves no cell.

The spares stand in clusters of 46 cells. The mix follows the cells that the
design's own logic is built from, in whole drives that the flow allows and
that the kit update does not ban. The kit has no two-input mux cell, so an
AOI22 with an inverter on its select stands for one.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Cell
     - Per cluster
     - Use
   * - ``SDFHx1`` (LVT)
     - 4
     - register, the design's own scan flop
   * - ``AOI22x1``
     - 4
     - two-input mux, with an inverter
   * - ``AOI21x1``, ``OAI21x1``
     - 4, 5
     - AND-OR and OR-AND terms, comparator stages
   * - ``NAND2x1``, ``NOR2x1``
     - 5, 5
     - decoding, gating
   * - ``XOR2x1``, ``XNOR2x1``
     - 1, 1
     - parity, equality
   * - ``BUFx2``, ``INVx1``
     - 3, 8
     - polarity, fanout, hold delay
   * - ``TIEHIx1``, ``TIELOx1``
     - 1, 1
     - new constants
   * - ``TIELOx1``
     - 4
     - ties of the spares' inputs

Three clusters are seeded at the register logic that a revision of the
registers is most likely to touch: the response register and the address
register of the CSR core, and the allocator's free count. These seeds stay
where they are. Further clusters are seeded at the standard cell farthest
from every earlier cluster, until every standard cell lies within 45 um of
a seed. Four rounds
then move each seed to the median of the cells nearest it, which takes the
seeds off the die's edges and corners into the logic that they serve, and
seeds are added again wherever a cell is left out of reach. The spare stage
places each cluster's cells on the free sites nearest its seed, found by
querying the rows, the placed cells and the blockages, and keeps them 3 um
clear of the memories, whose channels carry the densest routes. The stage
fails if a standard cell lies more than 55 um from the centre of its
nearest cluster, and it reports the stock of each type within that reach
of the response register.

A hop between clusters at the full reach costs more in the driver than in
the wire. At SS the platform's RC gives 55 um 1.8 kOhm and 9.5 fF, about
9 ps of wire delay, while the load takes an x1 inverter, NAND2 or AOI21
from about 22 to 65 ps and doubles the slew into the next gate, about
64 ps a hop in all. The longest path of a 12-bit minimum register built
from spares (a free-count flop, a borrow chain of twelve inverting stages,
the load select across three clusters and the mux into the register) is
about 700 ps, inside the 825 ps that a register-to-register path has at
1.000 ns after the uncertainty, the derate and the flop's own times. Such a
revision needs about 108 gates and 12 flops: 12 SDFHx1, 12 AOI22, about 24
AOI21 and OAI21, 37 NAND2 and NOR2, 31 inverters and a few buffers.
Mapped onto the spares of a routed base in run r26 (121 spares, 385 cells
rewired, 183 nets rerouted), this path missed by 324 ps at SS under the
updated kit, because its chain runs through three clusters at up to about
100 ps a gate, so the estimate above does not hold and a revision of this
size does not meet 1.000 ns from the spares as placed.

The number of clusters follows the placement. On release 1.4's placement
the stage placed 34 clusters, 1,564 cells and 175 um2 (run r27), and on
release 1.5's it places 32 clusters, 1,472 cells and 164.7 um2 (run r29),
about 1.6% of the routed standard-cell instances against the 1% wanted.
No cell lies farther than 45 um from a cluster. Within 55 um of the
response register, release 1.4 had 16 SDFHx1, 16 AOI22, 36 AOI21 and
OAI21, 40 NAND2 and NOR2, 32 inverters and 12 buffers, which covered the
gate counts of the minimum register above. Release 1.5 has
12 SDFHx1, 12 AOI22, 27 AOI21 and OAI21, 30 NAND2 and NOR2, 24
inverters and 9 buffers, which falls short of its NAND2, NOR2 and
inverters. The start keeps the basis that it has had since release 1.0,
the synthesized cells before the scan swap and the memories over the L,
with the spares counted at their placed area. It is 51.97% against 52% in
release 1.5 (51.8% in release 1.4).

Every input of a spare gate and the D, SI and SE inputs of a spare flop are
tied low by the four tie cells of the cluster, at most 23 pins and about
26 fF on each at FF, so no spare ever switches. Spare
flops take ``core_clk`` from the start, before the clock tree is built, and
the tree builder clocks them with the other registers. A flop that a
revision clocks through a new metal wire would hang on a leaf of the built
tree and change its skew and hold, while a flop already on the tree only
needs its D, SI, SE and QN rewired. The spare gates and tie cells are held
from repair (dont_touch), and the spare flops are left free, because the
tree builder stops at a register that may not be touched.

The spares are placed after the scan chains are stitched, so no spare flop
is in a chain, and scan neither shifts nor observes them. The spare flops
are registers that the RTL does not have, and their outputs drive nothing,
so they reach no compared output. Timing sees only the constant tie nets
and the spare flops' clock pins. A revision flop is outside the chains too,
and its state is covered by function tests alone.

Revision field
~~~~~~~~~~~~~~

The ID register's low byte is the revision. Each of its eight bits comes
from a tie cell of its own behind the wrapper ``qm_revision``, which
synthesis keeps because a cell instance is opaque to it, and which the
layout holds from repair. Each tie cell lands next to the read logic that it
feeds, within 0.3 um in run r25, so a revision changes the field by moving
the loads of a bit to a tie cell of the other value, in metal alone. The
base reads 0x514D0001.

Verification
------------

The interface specification and the Python reference model at the ports
come before the RTL. The model takes the cell addresses that the design
returns and checks them, the order and fields of every dequeue, the empty
answers, the queue-empty events, the error statuses, the capacity rule and
the register map. The self-checking testbench is written from the interface
specification, with twelve runs under 40 s together, each run a list of
directed tests from a fresh core reset, and the RTL passes all twelve. The
seed sweep runs every run from twenty seeds. The runs that cover each
design-review finding are listed in the Jobfish-QM design review. Both
Murphi models pass, and the cycle-level one still holds both dequeue ports
on every stall, so it does not cover the separate stalls of the ports.
