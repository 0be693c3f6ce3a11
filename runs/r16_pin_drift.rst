Release 1.1 logic and the moved pins (r16)
==========================================

Run r16 is ``make signoff`` on commit 3bf9fff, the first whole run of the
release 1.1 RTL: shared open blocks in the head cache, and a push at every
grant with the hold at eight rows in the allocator. The flow was left as in
release 1.0. The run was stopped once ``rebuilt`` had failed, after the
checks below had passed.

::

   FAIL  rebuilt      0 of 7 items passed
           fail views/qm.lef: differs from build/flow/handoff/qm.lef
           fail views/qm_pins.csv: differs from build/flow/handoff/qm_pins.csv
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed

The floorplan placed the dequeue and event pins and the clock by script,
and left the enqueue, response, register-port, reset and scan pins to the
pin placer within their edges. With the new netlist the placer moved 214 of
the 293 ports (78 west, 75 east, 61 south), and 210 of them changed their
place in the pin order, so the LEF and the pin order were no longer those of
release 1.0. The floorplan now places every port that it does not place by
script where the committed pin view (``views/qm_pins.csv``) has it, and
stops on a port that the view lacks. Rebuilt on the same RTL, the LEF and
the pin order equal release 1.0's, and only the Liberty views and the
reference pins of the SDC views differ.

Slack before routing
--------------------

The worst setup endpoint of each unit was read at placement (placement
parasitics, ideal clocks, SS) and at global route (propagated clocks after
the tree and repair), on release 1.0's databases (run r15) and on release
1.1's (run r18, commit 3485139), with the same script.

.. list-table::
   :header-rows: 1

   * - Unit
     - Placement, 1.0 (ps)
     - Placement, 1.1 (ps)
     - Global route, 1.0 (ps)
     - Global route, 1.1 (ps)
   * - head entry
     - +208.7
     - +117.3
     - +145.0
     - +184.2
   * - tail cache
     - +100.4
     - +85.2
     - +152.1
     - +200.8
   * - allocator
     - +76.3
     - +103.3
     - +152.4
     - +111.4
   * - head cache, shared parts
     - +218.3
     - +156.5
     - +165.4
     - +195.5
   * - CSR counters
     - +147.8
     - +175.5
     - +128.8
     - +199.1
   * - descriptor memory inputs
     - +193.8
     - +152.3
     - +149.3
     - +214.8

At placement the head entry's worst path now ends at its count of cells
left, which takes the block's fill from the capture as the cycle's notices
leave it when a row is taken from the capture, and it loses 91 ps against
release 1.0. The tail cache's worst path at placement starts in the head
cache and ends at the tail cache's state-write channel, a path that the
change leaves alone, and the notice fields add no path of their own near
the limit. After the tree and repair the head entry, the tail cache and
the head cache have more slack than in release 1.0, and the allocator's
free count, with the larger release queues beside it, has the least at
+111.4 ps. No path came near zero, so the RTL was not changed for timing.
