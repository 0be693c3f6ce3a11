Write-back depth for closes in step (r28)
=========================================

Run r28 measured the matched rate from a start in step on the RTL of
release 1.4 and tried deeper write-back queues on copies of it. No layout
was built and no sign-off was run. The case is the port-level case
``matched_in_step`` (``tests/test_port_cases.py``). Served queues are each
given a backlog one enqueue at a time, loaded into the head cache by one
dequeue, and then from edge 0 both enqueue and both dequeue ports present
the queues in turn at every edge for 10,000 edges, with a request that is
not taken dropped. It fails unless 20,000 enqueues and 20,000 dequeues are
taken.

Release 1.4
-----------

The control, whose backlogs differ by queue, takes 20,000 of each. The
three variants with equal backlogs take every dequeue and lose enqueues:

.. list-table::
   :header-rows: 1

   * - Variant
     - Enqueues taken
     - Edges with both enqueue readies low
   * - control, seven queues of 32 to 50 cells
     - 20,000
     - none
   * - seven queues of 40 cells
     - 19,948
     - 26, from edge 147 at every 29 edges
   * - six queues of 36 cells
     - 19,998
     - 1 (edge 115)
   * - eight queues of 32 cells
     - 19,996
     - 2 (edges 71 and 102)

The blocks of the served queues fill in step, so their closes come as rows
in which both lanes close, on consecutive edges. The write-back takes two
rows a cycle and writes one, so a burst of S closes needs S / 2 + 2 of its
entries if every write is granted at once, and the queue holds four. The
held close of lane 1 holds the apply stage for a cycle, and at two enqueues
per cycle the pending rows then never drain.

Deeper queues
-------------

Only ``ROW_ENTRIES`` was changed on each copy:

.. list-table::
   :header-rows: 1

   * - Write-back rows
     - Port-level case
     - Starting utilisation
   * - 4 (release 1.4)
     - fails, 3 of 3 variants
     - 51.8% (9,476 um2 cells, 175 um2 spares)
   * - 5
     - fails, eight queues 19,998
     - 52.3% (9,706 um2, 180 um2)
   * - 6
     - passes
     - 52.4% (9,731 um2, 190 um2)
   * - 8
     - passes
     - 53.0% (10,037 um2, 180 um2)

The start is limited to 52%, which leaves release 1.4 75 um2. With six
rows a scratch bench (not committed) ran 27 starts in step over six to
eight queues with backlogs of 32 to 40 cells, each request held until
taken. One of them, eight queues of 33 cells, gave 1.9996 enqueues per
cycle. In its first burst two writes of the write-back were not granted,
because a head read of the same bank goes first, so the queue reached six
rows and lane 1's close was held:

::

   DIAG 840 cnt 2 ins 11 paired 1 wr 1 gnt 0 blk 206
   DIAG 841 cnt 4 ins 11 paired 1 wr 1 gnt 1 blk 206
   DIAG 842 cnt 5 ins 10 paired 1 wr 1 gnt 0 blk 305
   DIAG 843 cnt 6 ins 00 paired 0 wr 1 gnt 1 blk 305

Six rows are therefore not enough for eight queues. Eight rows as written
take 566 um2 more than release 1.4, against the 75 um2 left.

A leaner queue was then written to see how far a row's cost falls: entries
fed from two insert buses by the parity of their index, so that each entry
has one write source, a read choice by age order without index arithmetic,
and, in a second form, the read-back slots merged into the bank write from
one register instead of into the entry. Synthesized alone, with the
level's cells and clock:

.. list-table::
   :header-rows: 1

   * - Write-back queue
     - Registers
     - Area (um2)
   * - release 1.4, four rows
     - 704
     - 450.6
   * - lean, six rows, read-back merged into the entry
     - 1,049
     - 588.3
   * - lean, six rows, read-back merged at the write
     - 1,148
     - 570.2
   * - lean, eight rows, read-back merged at the write
     - 1,484
     - 726.0

In the level the lean six-row queue starts at 52.2% (9,670 um2), and
synthesis of that level at high effort kept its medium-effort netlist, so
it saved nothing. The registers alone of eight rows take 227 um2 more than
those of four.

Result
------

No depth of the write-back queue as written holds closes in step within
the starting utilisation. The leaner forms above show where a row's cost
lies, and run r29 continues from them.
