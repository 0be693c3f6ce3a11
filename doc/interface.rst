Jobfish-QM interface
====================

Jobfish-QM keeps 256 queues of cells for one pipe of the switch. Each cell
has a 14-bit address in a buffer of 16,384 cells, and the payload of the cell
is held outside the block at that address. Ingress enqueues a cell on one of
two enqueue ports and receives the address at which it must write the
payload. The scheduler dequeues a queue on one of two dequeue ports and
receives the address and the stored fields of the queue's oldest cell, which
payload read then fetches. A register port on its own clock holds the
configuration, the error counters and error injection.

A cell address is ``{block[10:0], slot[2:0]}``, where the block is
``{bank[2:0], row[7:0]}``. The bank, block and slot that the design chooses
for a cell are not specified beyond the rules below.

Ports
-----

``I`` stands for port 0 or 1 (``enq0_valid``, ``enq1_valid``). The budget is
the part of the clock period that the logic outside the block takes, applied
as input delay on inputs and output delay on outputs. Every input is taken
into a register at its edge of the block and every output is driven from a
register.

.. list-table::
   :header-rows: 1
   :widths: 22 8 7 10 10 43

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Use
   * - ``enqI_valid``
     - in
     - 1
     - core_clk
     - 500 ps
     - enqueue request
   * - ``enqI_queue``
     - in
     - 8
     - core_clk
     - 500 ps
     - queue
   * - ``enqI_length``
     - in
     - 8
     - core_clk
     - 500 ps
     - cell length in bytes minus one
   * - ``enqI_sop``, ``enqI_eop``
     - in
     - 1
     - core_clk
     - 500 ps
     - first and last cell of a packet
   * - ``enqI_flags``
     - in
     - 4
     - core_clk
     - 500 ps
     - packet flags
   * - ``enqI_ready``
     - out
     - 1
     - core_clk
     - 500 ps
     - the port takes a request at the next edge
   * - ``enqI_cell_valid``
     - out
     - 1
     - core_clk
     - 500 ps
     - cell address of an accepted enqueue
   * - ``enqI_cell``
     - out
     - 14
     - core_clk
     - 500 ps
     - ``{block, slot}``
   * - ``deqI_valid``
     - in
     - 1
     - core_clk
     - 440 ps
     - dequeue request
   * - ``deqI_queue``
     - in
     - 8
     - core_clk
     - 440 ps
     - queue
   * - ``deqI_ready``
     - out
     - 1
     - core_clk
     - 440 ps
     - the port takes a request at the next edge
   * - ``evtI_valid``
     - out
     - 1
     - core_clk
     - 440 ps
     - queue-empty event
   * - ``evtI_queue``
     - out
     - 8
     - core_clk
     - 440 ps
     - queue that became empty
   * - ``rspI_valid``
     - out
     - 1
     - core_clk
     - 680 ps
     - dequeue response
   * - ``rspI_queue``
     - out
     - 8
     - core_clk
     - 680 ps
     - queue of the request
   * - ``rspI_cell``
     - out
     - 14
     - core_clk
     - 680 ps
     - cell address
   * - ``rspI_length``
     - out
     - 8
     - core_clk
     - 680 ps
     - as enqueued
   * - ``rspI_sop``, ``rspI_eop``
     - out
     - 1
     - core_clk
     - 680 ps
     - as enqueued
   * - ``rspI_flags``
     - out
     - 4
     - core_clk
     - 680 ps
     - as enqueued
   * - ``rspI_status``
     - out
     - 2
     - core_clk
     - 680 ps
     - see `Dequeue`_
   * - ``csr_req``
     - in
     - 1
     - reg_clk
     - 4 ns
     - register request
   * - ``csr_write``
     - in
     - 1
     - reg_clk
     - 4 ns
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 10
     - reg_clk
     - 4 ns
     - word address
   * - ``csr_wdata``
     - in
     - 32
     - reg_clk
     - 4 ns
     - write data
   * - ``csr_ack``
     - out
     - 1
     - reg_clk
     - 4 ns
     - acknowledge
   * - ``csr_rdata``
     - out
     - 32
     - reg_clk
     - 4 ns
     - read data
   * - ``csr_error``
     - out
     - 1
     - reg_clk
     - 4 ns
     - the request was refused
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock, 1.000 ns (10 ns in scan shift)
   * - ``core_rst_n``
     - in
     - 1
     -
     -
     - core reset, active low, asynchronous
   * - ``reg_clk``
     - in
     - 1
     -
     -
     - register clock, 10 ns, asynchronous to core_clk
   * - ``reg_rst_n``
     - in
     - 1
     -
     -
     - register-port reset, active low, asynchronous
   * - ``scan_en``
     - in
     - 1
     - shift
     - 40%
     - scan enable, low in functional mode
   * - ``scan_in``
     - in
     - 8
     - shift
     - 40%
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - 40%
     - chain outputs

The scan budgets are 40% of the 10 ns shift period. The data ports sit on the
west edge (enqueue), on the inner edges of the notch (dequeue requests and
events) and on the east edge (dequeue responses). The register port, the
clocks, the resets and the scan ports sit on the south edge.

Transfers
---------

A request is taken at a rising edge of ``core_clk`` at which its ``valid``
and ``ready`` are both high. Every ``ready`` is driven from a register and
never depends on the ``valid`` of the same cycle. A source need not hold a
request that was not taken, and the fields of a request are sampled only at
the edge at which it is taken. Responses, cell addresses and events have no
back-pressure, so the receiver must take each one in the cycle it is valid.

Latencies are counted in ``core_clk`` edges. The edge that takes a request is
edge 0, and a response "at edge n" is sampled high by the receiver at edge n,
so it is driven from a register loaded at edge n-1.

Every ``ready`` is low while ``core_rst_n`` is low, from the moment it falls,
so no request is taken at any edge after the reset is asserted. The readies
stay low through the initialisation that follows a core reset
(`Resets`_).

Enqueue
-------

An accepted enqueue stores one cell in the queue named by ``enqI_queue``,
with the length, sop, eop and flags of the request. The design returns the
cell address on ``enqI_cell`` with ``enqI_cell_valid`` high for one cycle.

Addresses leave each port in the order in which the port took its
requests. On a tail-cache hit the address is at edge 3, provided that no
older enqueue on either port is still waiting for its address. Otherwise
its address follows the older ones in order, at no fixed edge. Of two
enqueues taken at the same edge, the one on port 0 is the older. A hit
taken behind a miss waits for the miss's address and then follows it. On a
miss, and while the buffer is full, the address comes later. A hit that
fills the last slot of its block, and an enqueue taken at the same edge, can
also come later while the write-back of earlier rows is busy, or while a
request of the head cache (the count of a miss, or an early close) is
served ahead of it. The tail cache
holds 16 queues, so ingress that keeps to at most 16 queues, with dequeues
of those queues only, hits after the first enqueue of each.

A queue's cells take the slots of a block in order from slot 0. Two cells
that follow each other in a queue therefore lie either in one block in
neighbouring slots, or the second lies in slot 0 of another block. No cell
address is handed out again while a cell that was stored in its block is
still held, so a block is reused only after all its cells have been
dequeued.

Two enqueues of one queue taken at the same edge take consecutive places in
that queue, port 0 first.

Dequeue
-------

An accepted dequeue takes the oldest cell of the queue named by
``deqI_queue``. The response carries ``rspI_queue`` (the queue of the
request), the cell address, and the length, sop, eop and flags exactly as
they were enqueued. The design stores sop, eop and flags without acting on
them.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Status
     - Meaning
     - Fields that are valid
   * - 0
     - cell
     - all
   * - 1
     - the queue is empty
     - ``rspI_queue`` only, no cell is taken
   * - 2
     - slot parity error
     - ``rspI_queue`` and ``rspI_cell``, the cell is taken
   * - 3
     - uncorrectable descriptor
     - ``rspI_queue`` only (`Errors and error injection`_)

On a head-cache hit, with the cell in a closed block whose slots the head
cache already holds and no contention for a bank, the response is at edge 6
or earlier. A dequeue of an empty queue that the head cache holds is
answered within the same bound. So is a cell that still lies in its queue's
open block, when the dequeue is taken no earlier than the cycle after the
cell's address left its enqueue port and the head cache has held the queue
since before the block's first cell was enqueued. A cell of an open block
that was enqueued before a miss loaded the queue takes longer, because the
block must be closed first. Every
accepted dequeue is answered. Responses leave each port in the order in
which the port took its requests, and of two dequeues taken at the same edge
the one on port 0 is the older.

Waiting dequeues
~~~~~~~~~~~~~~~~

A dequeue that waits for a cell in an open block that must be closed first,
for the close of a block whose cells have all been taken, or for a block that
is still being read, holds the ready of its own port low until it is served.
The other port goes on taking and answering dequeues of other queues, so its
responses can leave ahead of the waiting one. It stops as well, with its
ready low, at a dequeue of the waiting queue, which is served only after the
older one. At most 17 edges take dequeues, counting the edge that took the
waiting dequeue, before it moves on, and both readies are low after that. The
waiting dequeue moves on at the fourth edge before its response, and a ready
held by this bound rises in time for a request to be taken no earlier than
the second edge after that. Counted up to the third edge before the response,
at most 17 edges therefore take dequeues. A head-cache miss holds the
readies as section `Head cache`_ gives.

The order between the ports is kept for each queue. Of two dequeues of one
queue, the one taken at the earlier edge takes the older cell, whichever
ports they are on, and of two taken at one edge the one on port 0 does. The
responses of the two ports are not ordered against each other otherwise.

Head cache
----------

The head cache holds up to eight queues in entries numbered 0 to 7, all of
which a core reset leaves free. A dequeue of a queue that the cache does not
hold is a miss, which loads the queue into an entry and, with every entry
taken, replaces the queue held there. A miss is seen at the ports as a
response later than edge 6. Counted from the edge that took the missing
dequeue, both dequeue readies are low from edge 3 until the edge after the
fill's read of the queue's head word is granted, so at edges 3 to 5 when
the queue-state memory is free. The missing port's ready then stays low
until the entry is filled and the missing dequeue moves on, while the other
port takes requests again. Dequeues that the other port took before the
readies fell are served at their usual edges, a hit at edge 6 or earlier,
with two exceptions. A dequeue that waits for an older dequeue of its queue
on the missing port follows it, because the order of a queue is kept across
the ports. A dequeue taken at edge 2 of the queue that the miss replaces
misses as well and loads that queue again.

Each entry has a use flag, which is set when a miss takes the entry, again
when the dequeue that missed is served, and by every dequeue that hits it. When the flags of all occupied entries are set, they are
cleared at the next edge, except those of entries hit at that edge. A miss
takes the lowest-numbered free entry. With none free, it takes the
lowest-numbered entry whose flag is clear, and with every flag set, the
lowest-numbered entry. Entries that may not be replaced are left out of
this choice. An entry is never replaced while it waits for a block
read, an early close, its own load, or the close of a block whose cells have
all been taken, nor while a dequeue already taken on either port names its
queue. A dequeue of the replaced queue taken later misses and loads the
queue again.

For example, after a core reset, single dequeues of queues A to H load
entries 0 to 7 in turn. A's flag was cleared while A was the only queue held,
so a hit on A then sets the last flag and all eight are cleared. If A and C
to H are dequeued again, a dequeue of a ninth queue replaces B, and the next
dequeue of B misses while those of the other seven still hit.

Throughput
----------

The block sustains two enqueues and two dequeues per cycle while the
dequeues rotate among no more queues than the head cache holds (eight) and
the enqueues go to those same queues at the rate at which they are served,
including two requests of one queue in one cycle. The rate is measured as
transfers taken per cycle over 10,000 cycles, after each served queue has
been given a backlog of closed blocks, and both the enqueue and the dequeue
figure must be 2.0 or more.

The block is delivered and signed off with HEAD_ENTRIES = 8 and
TAIL_ENTRIES = 16. With more than 12 head-cache entries, the matched rate
holds only over at most 12 served queues. Ingress to 13 or more queues
leaves fewer than four tail-cache entries free, so the tail cache writes the
cells of open blocks back early to keep entries ready for replacement, and
these writes hold back closes of the served queues.

Ingress spread at random over all 256 queues cannot be measured that way.
Of 20,000 enqueues, about 18,750 go to queues that are not being served,
and the buffer fills within about 8,000 cycles, so no design holds 2.0 for
10,000 cycles. That case is measured over a 2,000-cycle window that ends
before the buffer fills, and its rates are given in the Jobfish-QM design specification, section
Pipelines and latency, as is the rate when every enqueue misses into queues
that share one queue-state memory.

Queue order and visibility
--------------------------

Each queue is first in, first out. The order of a queue is the order in
which its enqueues were taken, and for two enqueues taken at the same edge
port 0 comes first. Dequeues of a queue take its cells in that order, and
their order is the order in which they were taken, port 0 first within an
edge.

An enqueue's cell address leaves its port at the edge at which
``enqI_cell_valid`` is sampled high. A dequeue of the same queue taken at the
next edge or later must find that cell, unless an older dequeue has taken
it. A dequeue taken at that edge or earlier may or may not find it. If it
does not, it answers as if the cell had not yet been enqueued, with one of
the queue's older cells or with status 1. A response carries a cell only
after the edge at which that cell's address left its enqueue port, and at
the earliest six edges after it.

Queue-empty events
------------------

``evtI_valid`` is high for one cycle, with ``evtI_queue`` naming the queue,
at the same edge as the response of a port-I dequeue that took the last cell
of its queue (status 0 or 2). An event always belongs to the dequeue of the
same port whose response is valid in the same cycle, and it never comes with
status 1 or 3. The event is required when the queue holds no further cell
once the response is seen, counting every enqueue taken up to that edge and
every cell that a younger dequeue taken up to that edge takes. It
must not be raised when the queue still holds a cell whose address left its
port before the dequeue was taken. In the cases between, while an enqueue of
the queue is in flight, the event is optional. Events are raised only while
CONTROL bit 0 is set.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - two enqueues of one queue at one edge
     - consecutive places in the queue, port 0 first
   * - two dequeues of one queue at one edge
     - port 0 takes the older cell. If one cell is left, port 0 takes it and
       port 1 answers status 1 (or a cell it may see under the visibility
       rule), and the event is on port 0
   * - an enqueue and a dequeue of one queue at one edge
     - the order is free. The dequeue may or may not find the new cell
   * - an enqueue and a dequeue of one queue at different edges
     - the visibility rule of `Queue order and visibility`_
   * - requests whose cells, blocks or queue state share a memory bank
     - arbitrated inside the block. Only the latency shows it
   * - a dequeue of a queue that has never been enqueued since the core
       reset
     - status 1

Full buffer
-----------

Every queue that has held a cell since the last core reset keeps one open
block, the block its next cells go to, even while the queue is empty. A
block closes when its eighth slot is filled, and the enqueue that fills it
needs a new block for the queue's next cells. The first enqueue of a queue
also needs a block. The design holds back a reserve of R blocks for the
closes that dequeues ask for, so an enqueue that needs a new block is held
while R or fewer blocks are free. The stop is seen at the enqueue ports as
``ready`` held low, or as the cell address of an accepted enqueue coming late,
and both ports may stop together. Dequeues go on while enqueues are stopped,
and enqueues resume once dequeues have released blocks. No accepted enqueue
is ever lost.

A block is in use from its allocation until it is closed and all its cells
have been dequeued. The free count, which STATUS shows, is 2,048 less the blocks in
use. Enqueues are never stopped for lack of blocks while more than R blocks
are free, and once stopped the free count is R or fewer. No enqueue takes
the free count below 256, because those blocks are kept for the closes that
dequeues ask for. With no dequeue taken since the core reset, the free count
at a stop therefore lies between 256 and R.

When the buffer is filled from empty without dequeues, with U queues used,
each closed block holds eight cells and each open block holds the queue's
remaining 0 to 7 cells. Enqueues are therefore taken at least until the
buffer holds

   8 x (2,048 - R - U) + F

cells, where F is the number of cells in the open blocks. The worst case is
every queue used with all open blocks empty (U = 256, F = 0), and the best
case is a single queue whose open block holds seven cells (U = 1, F = 7).
With every queue used and each open block holding seven cells the figure is
16,384 - 8R - 256. Dequeues lower the figure further, because a block that a
dequeue had closed early keeps its unfilled slots, and a block is released
only once it is closed and its last cell is dequeued.

The reserve is R = 2 x 10 + 256 = 276 blocks. Twenty of them cover every
enqueue that can still need a block once the free count has reached R: the
rows waiting to be applied (six), the rows in the lookup and skid registers,
and two rows that apply while the registered free count and ready catch up,
at two enqueues a row. The other 256 are one block for each queue. A close
that a dequeue asks for leaves cells in the closed block and gives the queue
a new open block, which keeps one more block in use until the closed block
is drained. Such closes are asked only for cells that were enqueued before a
miss loaded the queue into the head cache, but a scheduler that moves over
all queues can put every queue in that state at once. A close that found no
block would hold its dequeue port for good.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case (R = 276)
     - Cells accepted at least
   * - worst case, 256 queues used, open blocks empty
     - 12,128
   * - 256 queues used, seven cells in each open block
     - 13,920
   * - best case, one queue used, seven cells in its open block
     - 14,175

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The requester
raises ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable,
and holds all four until ``csr_ack`` is high. ``csr_rdata`` and
``csr_error`` are valid while ``csr_ack`` is high. The requester then lowers
``csr_req``, and ``csr_ack`` falls after that. A new request may be raised
once ``csr_ack`` has been seen low. Every request is acknowledged within 16
``reg_clk`` cycles of ``csr_req`` rising while ``reg_clk`` is no faster than
``core_clk``, and a write answers with read data 0.

While the core is in reset or initialising, the register side answers each
request itself with ``csr_error`` high and read data 0, and nothing is read
or written. A request to an address not in the map is answered with
``csr_error`` high and read data 0, and has no effect. A write to a
read-only register is answered without error and has no effect.

All registers are 32 bits wide and lie in the core domain, so a core reset
returns them to their reset values. ``csr_addr`` is a word address. STATUS
can only be read after the initialisation, so its reset column gives the
value then.

.. list-table::
   :header-rows: 1
   :widths: 14 26 18 12 30

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - read only
     - 0x514D0001 (revision 2: 0x514D0002)
     - [31:8] block identifier 0x514D00, [7:0] revision
   * - 0x001
     - STATUS
     - read only
     - 0x08000001
     - [0] initialisation done, [27:16] free blocks (0 to 2,048)
   * - 0x002
     - CONTROL
     - read, write
     - 0x00000001
     - [0] queue-empty events enabled
   * - 0x003
     - INJECT
     - read, write
     - 0x00000000
     - [0] slot parity error, [1] single-bit descriptor error, [2]
       double-bit descriptor error
   * - 0x004
     - ERR_SLOT_PARITY
     - read, write clears
     - 0
     - responses with status 2, saturating
   * - 0x005
     - ERR_DESC_CORRECTED
     - read, write clears
     - 0
     - corrected descriptor errors, saturating
   * - 0x006
     - ERR_DESC_UNCORRECTABLE
     - read, write clears
     - 0
     - uncorrectable descriptor errors, saturating
   * - 0x007
     - FREE_LOW
     - read, write loads
     - 0x08000000
     - [27:16] fewest free blocks since the initialisation or the last
       write, which loads the free count (revision 2 and later)
   * - 0x008, 0x009
     - ENQ_CELLS0, ENQ_CELLS1
     - read, write clears
     - 0
     - cells enqueued on port 0, port 1, wrapping
   * - 0x00A, 0x00B
     - DEQ_CELLS0, DEQ_CELLS1
     - read, write clears
     - 0
     - responses with status 0 or 2 on port 0, port 1, wrapping
   * - 0x00C, 0x00D
     - DEQ_EMPTY0, DEQ_EMPTY1
     - read, write clears
     - 0
     - responses with status 1 on port 0, port 1, wrapping

Bits not listed read 0, and writes to them have no effect.

A write of any data to a counter clears it, and events of the same cycle are
counted after the clear. Every counter is 32 bits wide. A wrapping counter
counts modulo 2^32, so one event at 0xFFFFFFFF gives 0. A saturating counter
stops at 0xFFFFFFFF, including when two events of one cycle would carry it
past that value. The traffic
counters are exact when read while no request is in flight. A write to
INJECT replaces all three bits, so writing 0 withdraws an injection that has
not yet been used.

The revision field of ID is 0x01 in the base layout and 0x02 in revision 2,
which changes the metal layers alone. Revision 2 adds FREE_LOW. Before it,
address 0x007 is not in the map and is answered with ``csr_error``.

FREE_LOW
~~~~~~~~

FREE_LOW[27:16] holds the fewest free blocks seen since the initialisation
ended or since the last write to FREE_LOW, in the encoding of STATUS[27:16].
The register is updated at every ``core_clk`` edge
from the free count that STATUS shows in the cycle before the edge:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - In the cycle before the edge
     - FREE_LOW[27:16] after the edge
   * - the initialisation not done, which includes every cycle after the
       first edge of a core reset
     - 2,048
   * - a write to FREE_LOW applied by the core
     - the free count
   * - otherwise, the free count below FREE_LOW
     - the free count
   * - otherwise
     - unchanged

A read after the initialisation therefore returns 2,048 until the first
block is allocated. A write takes the free count of its own cycle and
ignores its data. A count change that takes effect at the edge that ends the
write's cycle is compared one cycle later, so when the count falls at that
edge, FREE_LOW follows it one cycle after the write. The value read is that
of the cycle in which the core forms the response, so with blocks being
allocated or released while a request is in flight it may lag STATUS by the
request's own cycles. Read while no block is allocated or released,
FREE_LOW[27:16] is at most STATUS[27:16], and after a write with no traffic
the two are equal.

A core reset returns FREE_LOW to 2,048 once the initialisation that follows
it has ended. A reset of the register side alone leaves it unchanged.

Errors and error injection
--------------------------

Each slot entry carries two parity bits, and each descriptor carries a
SEC-DED code (Hamming 32,26 with overall parity). A set INJECT bit corrupts
the next write of its kind and then clears itself.

.. list-table::
   :header-rows: 1
   :widths: 8 34 34 24

   * - Bit
     - Corrupts
     - Response of the dequeue
     - Counter
   * - 0
     - one data bit of slot 0 in the next slot-row write
     - status 2 for that cell
     - ERR_SLOT_PARITY
   * - 1
     - one bit of the next descriptor written by a block close
     - none, the error is corrected
     - ERR_DESC_CORRECTED
   * - 2
     - two bits of the next descriptor written by a block close
     - status 3 for every dequeue of that queue that finds a cell, after the
       head cache has read the block, which it does when a dequeue enters the
       block before it, so cells of the block before it can answer status 3
       as well
     - ERR_DESC_UNCORRECTABLE

A slot row is written when a block closes and when the tail cache writes an
open block back to make room. With traffic on one queue only, the next row
write is the close of that queue's open block, and the next descriptor write
is the same close.
A cell with a parity error is answered with status 2 and is taken, so the
queue goes on with its next cell, and ERR_SLOT_PARITY counts each such
response once. A corrected descriptor error changes nothing at the ports.
The descriptor counters count each read that finds an error, so one
injection can count more than once. After an uncorrectable descriptor error
the contents of the buffer are not defined until the next core reset,
although the ports keep their transfer and order rules.

Resets
------

Each reset is asserted asynchronously at its port and released
synchronously in its own domain. ``core_rst_n`` must be held low for at
least four ``core_clk`` cycles, and ``reg_rst_n`` for at least four
``reg_clk`` cycles. ``csr_req`` must be low while ``reg_rst_n`` is low.
``reg_clk`` must run while ``reg_rst_n`` is low, for at least four cycles
before ``core_rst_n`` is released after power-up. At other times it may stop
while no request is in flight.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * -
     - ``core_rst_n`` alone
     - ``reg_rst_n`` alone
   * - data ports
     - readies low at once. Valid outputs are low from the second edge after
       the reset falls, and requests not answered by then are never
       answered
     - not affected
   * - queues and buffer
     - every queue emptied and unused, all 2,048 blocks free
     - kept
   * - registers and counters
     - reset values
     - kept
   * - register port
     - answers every request with ``csr_error``, see below
     - ``csr_ack`` low at once, a request in flight is dropped
   * - after the release
     - initialisation, readies high within 272 cycles
     - the next request is served normally

After ``core_rst_n`` rises, the reset synchroniser releases the core after
two edges, and the initialisation then chains the free lists and clears the
queue state in 256 cycles, because the memories power up with any content.
Every enqueue and dequeue ``ready`` rises no earlier than 256 and no later
than 272 ``core_clk`` cycles after the first edge at which ``core_rst_n`` is
high, counted to the first edge that samples ``ready`` high. A request presented at the first edge with ``ready`` high is taken and
served like any other. A register request in flight when a core reset is
asserted is answered either normally or with ``csr_error`` and read data 0.

A request that the register side drops on its own reset is never
acknowledged, and the core may or may not have carried it out. A request
raised in the first ``reg_clk`` cycle after ``reg_rst_n`` rises is served
normally, although its acknowledge can come later than usual while the
dropped request finishes inside the block, within 16 ``reg_clk`` cycles as
well, while ``reg_clk`` is no faster than ``core_clk``.

Scan
----

``scan_en`` must be held low in functional mode, where ``scan_in`` is ignored
and ``scan_out`` carries no function. In shift mode ``scan_en`` is high and
``core_clk`` runs at 10 ns, and each of the eight chains shifts from
``scan_in[k]`` to ``scan_out[k]``. The chains are stitched after placement,
so their lengths are known only from the placed design.
