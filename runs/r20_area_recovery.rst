Release 1.2 area recovery (r20)
===============================

Run r20 is the set of trials that took release 1.1's logic from a start of
54.6% of the L to 50.9%, on the RTL of release 1.1 and the committed flow
at each step. Synthesis was run on its own for each setting, and the chosen
settings were laid out through detailed routing, the hand-off views and the
kit-update ECO, then judged by ``signoff run --only`` on that build. The
areas are those of the synthesized standard cells by LEF size, and the
start adds the memories and divides by the L (47,873 um2).

Settings
--------

Run r19 showed multiplexers as the largest class (44% of the cells), 8,166
flop bits holding through a multiplexer that feeds their output back, and
9,317 inverters behind flops, since the kit's flops give QN alone and
synthesis was barred from the fractional drives in which nearly all of the
kit's inverting AND-OR cells come.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Area (um2)
     - Start
     - Taken
   * - release 1.1
     - 77,995
     - 10,953.3
     - 54.6%
     - (start)
   * - without the same-polarity rule, register policy keep
     - 77,995
     - 10,953.3
     - 54.6%
     - no, the same netlist
   * - clock gates, set sizes left to synthesis
     - 69,976
     - 10,401.4
     - 53.4%
     - no, 1,487 gates
   * - clock gates, enables of eight bits and more
     - 70,834
     - 10,372.8
     - 53.4%
     - yes
   * - clock gates, enables of twelve bits and more
     - 73,370
     - 10,574.8
     - 53.8%
     - no
   * - eight bits, high effort
     - 69,619
     - 10,305.9
     - 53.2%
     - no, five times the time for 67 um2
   * - eight bits, fractional drives, hold buffers barred
     - 73,627
     - 9,193.1
     - 50.9%
     - yes
   * - the above, release queues as a ring
     - 74,205
     - 9,226.8
     - 51.0%
     - no

The clock gates replace the hold multiplexers of 7,476 bits with 1,032
gates, and the fractional drives let inverting AND-OR cells take the
flops' QN, so the inverters behind flops fall from 9,317 to 2,944. The
ring keeps each release row's input free of the count, but its read
selection across 25 rows costs more than the shift it replaces, and it
adds 80 pointer flops. The register policy free, which the sign-off's RTL
comparison cannot follow, would have saved 71 um2.

Placement density
-----------------

The first layout placed at the density of release 1.1 (0.60). It started
at 50.9% and placed at 54.5%, and every unit had slack after the tree, but
the global route's tightest area reached 146% of what detailed routing can
fill, with 3.9% of the die above 100% (release 1.1: 123% and 2.6%). The
detailed router went from 14,738 violations to between 21 and 162 and
stayed there, mostly spacing and shorts on M6, and was stopped after 35
iterations. One of its later iterations:

::

   Viol/Layer          M4     M5     V5     M6     V6
   Cut Spacing          0      0      1      0      1
   Metal Spacing        1      2      0     29      0

The fractional drives put the same pins into less area, so the placement
density was lowered to 0.50. The tightest area is then 122% (2.4% of the
die above 100%), and the router ends clean after seven iterations (9,148,
1,939, 760, 399, 200, 101, 0 violations).

The placement density map of the global-route database (``make heatmaps``)
shows the logic of release 1.2 mostly below the target, where release 1.1's
stood at its 0.60 across the south-west quarter. The congestion map has
the same hot band in both releases: along the notch's south edge, where
the logic of the south-west quarter reaches the south leg's memories, and
in the channels between those memories. Neither band grew, so the channels,
keep-outs and power grid of release 1.1 are kept as they are.

Slack before routing
--------------------

Worst setup endpoint of each unit (``make unit-slack``): at placement with
placement parasitics and ideal clocks, before any repair, and at global
route after the tree and repair. The release 1.1 figures are from r18's
build (commit 3485139), those of 1.2 from this run's.

.. list-table::
   :header-rows: 1

   * - Unit
     - Placement, 1.1 (ps)
     - Placement, 1.2 (ps)
     - Global route, 1.1 (ps)
     - Global route, 1.2 (ps)
   * - head entry
     - +117.3
     - +131.6
     - +157.3
     - +57.8
   * - tail cache
     - +85.2
     - +93.7
     - +152.9
     - +72.7
   * - allocator
     - +103.3
     - -92.5
     - +104.4
     - +47.7
   * - head cache, shared parts
     - +156.5
     - +133.7
     - +135.2
     - +77.5
   * - CSR counters
     - +175.5
     - +224.6
     - +181.3
     - +101.8
   * - descriptor memory inputs
     - +152.3
     - -10.8
     - +151.9
     - +72.7

The placement column of release 1.1 equals run r16's. Run r16's global
route column (+184.2 for the head entry and so on) was read another way,
which the committed script does not repeat, so both global route columns
here come from the script.

At placement the allocator's worst path runs from the release count
through the queue's insertion selection into a release row, and two
fractional-drive gates on it take 155.8 and 177.5 ps. With the
ring of the table above, the allocator's worst placement path moved to
the uncorrectable-descriptor count at -108.3 ps, so the negative slack is
that of unrepaired fractional drives rather than of one structure. The
repair after the tree sizes them up: at global route every unit keeps at
least +47.7 ps, about half of release 1.1's margin, and no path comes near
zero. The RTL was not changed for timing.

Routed build
------------

The routed build of this run (density 0.50) gave these figures before the
sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r18)
     - This run
   * - synthesized standard cells, start
     - 10,953 um2, 54.6%
     - 9,193 um2, 50.9%
   * - placed standard cells
     - 12,515 um2, 57.8%
     - 10,981 um2, 54.6%
   * - routed standard cells
     - 13,085 um2, 59.0%
     - 11,956 um2, 56.7%
   * - setup at SS and hold at FF, the flow's own extraction
     - not kept
     - +43.0 ps, +8.0 ps
   * - ECO under the updated kit, setup SS and hold FF
     - +121.8 ps, +8.2 ps (e03)
     - +48.9 ps, +8.2 ps, 0 banned cells left

The layout adds more to release 1.2's cells than to 1.1's: 6,277 hold
buffers (518.5 um2, 1.1: 312.9 um2), 9,058 repair buffers and inverters
(672.2 um2, 1.1: 522.8 um2), and timing resizes of 493.7 um2 (1.1:
205.1 um2), as the repair sizes the fractional drives up and the gated
clock tree needs more hold buffers.

``signoff run --only size,structure,crossings,slack,clocks,electrical`` on
this build passed all six (setup +84.0 ps, hold +3.9 ps). The LEF and the
pin view of both databases came out equal to release 1.1's.
