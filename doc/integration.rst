Jobfish-QM integration notes
============================

Jobfish-QM is delivered as one hard block, ``qm``, with its layout, netlists,
timing models and constraints. Chip integration places it in one pipe of the
switch, with the egress scheduler in its notch. The views are built by
``make handoff`` for the frozen database and by ``make handoff-eco`` for the
database that the kit-update ECO gives, and the small ones are kept in
``views/`` and ``views/eco/``. What is seen at the ports and
registers is specified in the Jobfish-QM interface.

Outline
-------

The outline is a 360.72 x 180.36 um rectangle, long side east-west, whose
north-east quarter (180.36 x 90.18 um, from x = 180.36 um and y = 90.18 um to
the far corner) is the notch. The LEF abstract gives the L as OVERLAP
rectangles, and the block's obstructions lie inside the L only, so a block
can be placed in the notch. The die area, 65,060 um2, is that of the bounding
box. The block's rows follow the kit's 0.27 um row and 0.054 um site,
and the block is placed unmirrored (R0), with its origin on that grid.

Pins
----

Signal pins sit on the block's edges as the requirements place them. The
pin-order file gives the edge, order, layer and position of every port.

.. list-table::
   :header-rows: 1
   :widths: 26 20 12 42

   * - Ports
     - Edge
     - Layer
     - Order
   * - ``enqI_*``
     - west
     - M4
     - spread over the edge, as the pin-order file gives
   * - ``deqI_valid``, ``deqI_queue``, ``deqI_ready``
     - notch, west-facing inner edge
     - M4
     - from 2 um above the notch's corner upwards, 0.48 um apart
   * - ``evtI_*``
     - notch, south-facing inner edge
     - M5
     - from 2 um east of the notch's corner eastwards, 0.48 um apart
   * - ``rspI_*``
     - east, south leg
     - M4
     - spread over the south leg's east edge
   * - ``csr_*``, ``reg_clk``, ``core_rst_n``, ``reg_rst_n``, ``scan_*``
     - south
     - M5
     - spread over the edge
   * - ``core_clk``
     - south
     - M5
     - below the notch's corner (x = 180.36 um)

The supply pins are the M9 straps, 1.6 um wide on a 10.8 um pitch, VDD and
VSS alternating, over the whole L. M8 straps under them run east-west.
Nothing of the block is on M8 or M9 beyond the supply mesh, so the top can
route over the block on those layers only between the straps.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Clock
     - Period
     - Source and use
   * - ``core_clk``
     - 1.000 ns (1 GHz)
     - the pipe's core clock, every port but the register port
   * - ``reg_clk``
     - 10 ns (100 MHz)
     - the register port, asynchronous to ``core_clk``

Release 1.3 is the 1 GHz grade of release 1.2 (1.25 ns, 800 MHz). Its
outline, pins, pin order, memories and LEF are those of release 1.2, and
its port budgets are the same in absolute time, so it replaces release 1.2
in a chip without change of floorplan or top-level constraints other than
the core clock's period. A chip that keeps 800 MHz can take it too, since
its paths close at 1.000 ns and its hold does not depend on the period.
Release 1.4 keeps release 1.3's outline, pins, pin order, memories, LEF,
clock and port budgets, and replaces it in a chip without change. It adds
spare cells and the revision byte of ID, and it repairs four faults at the
ports, which the Jobfish-QM interface describes as the design now behaves:
a row of two new queues no longer stops the enqueue ports, a head-cache miss
is answered in a bounded time under any ingress, a hit on the other port
beside a miss keeps its six edges, and DEQ_CELLS0 and DEQ_CELLS1 no longer
count status 3. Release 1.5 keeps release 1.4's outline, pins, pin order,
memories, LEF, clock and port budgets, and replaces it in a chip without
change. Its tail side takes two enqueues per cycle also when the blocks of
the served queues fill in step, as after equal backlogs.

The register port's crossings work at any ratio of the two clocks, provided
that ``reg_clk`` runs at power-up as section Resets below requires. Its
acknowledge bound of 16 ``reg_clk`` cycles holds while ``reg_clk`` is no
faster than ``core_clk``. At 1 GHz a register access takes about ten core
cycles for each of its handshake phases.

``reg_clk`` is asynchronous to ``core_clk`` in functional mode, and the
register port crosses into the core through its own synchronisers, so the
top needs no timing between the two. In scan shift both clocks run at 10 ns
from one source, timed as one clock, with their trees brought to the same
latency inside the block. The timing models give each clock's insertion
delay, which the top's tree must allow for at the port registers of the
neighbouring blocks.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asserted asynchronously and released
synchronously inside the block, each in its own domain. A core reset alone
empties every queue, clears the registers and counters, and starts the
256-cycle initialisation, after which the readies rise. A register-port
reset alone drops a request in flight and leaves the core untouched. Every
``ready`` is low while the core is in reset or initialising. ``reg_clk``
must run while ``reg_rst_n`` is low, for at least four cycles before
``core_rst_n`` is released after power-up, because the register side's
request flops are reset only at a ``reg_clk`` edge. At other times it may
stop while no request is in flight. The Jobfish-QM interface, section
Resets, gives the full table and the minimum pulse widths.

Scan
----

Full scan has eight chains, ``scan_in[k]`` to ``scan_out[k]``, stitched by
location after placement and of equal length to within one flop. In shift
mode ``scan_en`` is held high and ``core_clk`` and ``reg_clk`` run at 10 ns
from one source. The shift SDC times ``scan_en`` from an input delay of 40%
of the shift period into the SE pins of the scan flops and clock gates,
with +4.335 ns of setup slack at SS in run r27. The reg_clk flops of the register port end one chain behind
a lockup latch. The chains' order and lengths are written by the layout
(``build/flow/scan_chains.txt``) and are checked by ``make scan-flush``.

Supplies and IR drop
--------------------

The block has one supply pair, VDD and VSS at 0.63 V at the slow corner,
on the M9 straps. The static drop was judged with the supplies fed at bump
points on M9 on a 50 um pitch (``signoff/qm.sources.toml`` lists them). The
drop inside the block is 2.55% (16.1 mV, run r27, at 1 GHz and 51.1 mW)
of the 3% that the requirements allow per rail, so the package, the bumps
and the chip's grid above the block's pins can take 0.45% (2.8 mV) for
this block's rails. Release 1.3 dropped 2.30% (14.5 mV) at 50.0 mW. The
drops of the levels add, so a chip whose bumps feed the straps at fewer
points than assumed must run the drop again with its own points. The
figure is an estimate, because it rests on the memories' stated powers.

Timing models
-------------

The Liberty models cover the functional mode at SS (0.63 V, 100 C), TT and
FF, each written from the routed block's extracted parasitics in a session
of its own, so the fast model carries the fast corner's delays. They are
written with the core clock at 1.000 ns, and the SDC views in ``views/``
carry that period. Port budgets inside the block are those of the
interface (enqueue 500 ps, dequeue requests and events 440 ps, dequeue
responses 680 ps, register port 4 ns), measured from the mean arrival of
the port's clock at its port registers. At 1.000 ns the block delivers a dequeue response at its pin within
285 ps of the mean register clock (the period less the neighbour's 680 ps
and the 35 ps setup uncertainty), and every neighbour keeps the budget
that it had at 1.25 ns. The memories have typical views only, and the block's timing
through them carries a 10% derate, so every figure that rests on them is an
estimate. The shift mode has no model, because scan is run from the
tester, whose timing the shift SDC gives.

Latency and rate at the ports
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 58 42

   * - Figure
     - Value
   * - dequeue request to response, head-cache hit
     - 6 core_clk edges
   * - dequeue of a cell in the queue's open block, taken in the cycle after its
       address left ingress, with the queue held in the head cache since before
       the block's first cell
     - 6 edges
   * - enqueue request to cell address, tail-cache hit, no older answer pending
     - 3 edges, later for a hit that fills the last slot of its block, and an
       enqueue taken at the same edge, while the write-back is busy or a
       request of the head cache is served ahead of it
   * - enqueues and dequeues per cycle, ingress to the served queues, also
       when their blocks fill in step
     - 2.000 enqueues, 2.000 dequeues (2.0 required)
   * - rate with ingress spread over all 256 queues, 2,000 cycles
     - 1.031 enqueues, 0.551 dequeues (1.446 and 0.684 in release 1.4)
   * - rate with every enqueue missing into one queue-state memory
     - 0.79 enqueues
   * - dequeue rate over eight shallow queues
     - 2.000 dequeues

Ingress that spreads over more queues than the tail cache holds misses in
the tail cache and reads the queue state, so its rate is lower than the
matched rate, as the table shows. The scheduler's rate is sustained only
while it rotates among no more queues than the head cache holds (eight).

Which database
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Kit
     - Database
     - Views
   * - ASAP7 as installed
     - frozen (``make final``)
     - ``views/``, ``make handoff``
   * - ASAP7 with the kit update
     - ECO (``make eco``)
     - ``views/eco/``, ``make handoff-eco``

The ECO database is the frozen one with the changes that the kit update
needs, under the same outline, pins and memories. A chip built with the
updated kit takes the ECO database and its views, and a chip built with the
installed kit takes the frozen one.
