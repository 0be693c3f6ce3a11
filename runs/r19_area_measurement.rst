Area of releases 1.0 and 1.1 (r19)
==================================

Run r19 measures where the standard-cell area of releases 1.0 and 1.1 lies,
before any change for release 1.2. Release 1.0 was built from a clean
worktree of commit 737d5f8 through ``final.def``, and release 1.1 is the
build of run r18 (clean clone of 3485139). Both were read with
``make area-report`` (``scripts/area_report.py``, commit bc62bd5), and the
units kept apart come from ``make counts`` with its netlist written. On the
1.1 build the report was also repeated from a fresh flow run, whose
synthesized, placed and routed netlists came out byte for byte equal.

Areas are LEF sizes in um2. The area of the L is the core rows' bounding
box less the notch, 47,873.3 um2 in both releases. The starting utilisation
is the synthesized netlist's standard cells plus the 20 memories
(15,168.4 um2) over the L. Multiplexers are the AND-OR and OR-AND cells
(AO*, OA*, AOI*, OAI*), and flop inverters are inverters whose input is a
flop output.

Starting utilisation
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - synthesized standard cells
     - 63,815 cells, 9,002.3 um2
     - 77,995 cells, 10,953.3 um2
   * - starting utilisation
     - 50.5%
     - 54.6%
   * - starting utilisation with the scan flops swapped in
     - 52.2%
     - 56.6%
   * - placed (placed standard cells, no taps)
     - 10,241.9 um2, 53.1%
     - 12,514.8 um2, 57.8%
   * - routed
     - 10,663.8 um2, 54.0%
     - 13,085.3 um2, 59.0%
   * - area to recover for 52%
     - none (723.5 um2 spare)
     - 1,227.5 um2, 11.2% of the cells

At 52% the standard cells of the synthesized netlist can take at most
9,725.8 um2. The floorplan check now holds that figure and prints the
placed one beside it. On release 1.1's build it fails:

::

   FAIL  starting utilisation of the L      54.6% (10953 um2 cells + 15168 um2 memories over 47873 um2), at most 52%
   info  placed utilisation of the L        57.8% (12515 um2 cells + 15168 um2 memories over 47873 um2)

Cells by class
--------------

The flat netlist that enters the floorplan, in um2.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 cells
     - 1.0 area
     - 1.1 cells
     - 1.1 area
   * - flops
     - 11,483
     - 3,349.1
     - 13,387
     - 3,904.7
   * - flop inverters
     - 7,922
     - 350.1
     - 9,317
     - 414.7
   * - multiplexers
     - 27,230
     - 3,765.3
     - 34,973
     - 4,779.5
   * - clock gates
     - 45
     - 11.8
     - 221
     - 58.0
   * - other logic
     - 17,135
     - 1,526.0
     - 20,097
     - 1,796.3
   * - all
     - 63,815
     - 9,002.3
     - 77,995
     - 10,953.3

The scan swap at the floorplan makes the flops 836.8 um2 larger in 1.0 and
975.6 um2 larger in 1.1. Multiplexers are the largest class, and in 1.1
they take 44% of the area. In release 1.1, 8,166 of the 13,387 flop bits
hold their value through a multiplexer that feeds the flop's own output
back, as synthesis reports when asked to gate them. 9,317 flops have an
inverter behind QN. Every flop of the kit gives QN alone, and of the
inverting AND-OR cells that could take QN directly, all but six (AOI21,
AOI22, AOI211, AOI221, OAI21, OAI22) come only in fractional drives, which
synthesis was barred from.

Cells by unit
-------------

Units kept apart (``make counts``), area in um2. Kept apart, the units
come to 9,136.5 um2 in 1.0 and 11,256.3 um2 in 1.1, more than the flat
netlist.

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.0 area
     - 1.1 area
     - 1.1 flops
     - 1.1 flop inverters
     - 1.1 multiplexers
     - 1.1 clock gates
     - 1.1 other
   * - head cache
     - 2,069.2
     - 3,847.1
     - 1,502.4
     - 206.3
     - 1,453.6
     - 50.4
     - 634.5
   * - dequeue pipelines
     - 528.7
     - 529.7
     - 147.0
     - 21.0
     - 279.7
     - 0
     - 82.0
   * - tail cache
     - 3,981.3
     - 4,083.4
     - 1,336.0
     - 177.1
     - 1,919.0
     - 4.2
     - 647.2
   * - enqueue pipelines
     - 63.5
     - 63.5
     - 35.6
     - 5.6
     - 16.1
     - 0
     - 6.2
   * - allocator
     - 1,672.9
     - 1,906.6
     - 744.2
     - 83.5
     - 752.0
     - 0
     - 326.9
   * - banks and crossbar
     - 424.7
     - 429.5
     - 5.8
     - 0.9
     - 237.8
     - 0
     - 185.0
   * - queue state
     - 104.7
     - 104.9
     - 5.3
     - 0.7
     - 87.4
     - 1.1
     - 10.5
   * - events, register port and counters
     - 270.5
     - 271.1
     - 121.9
     - 6.5
     - 69.2
     - 2.4
     - 71.1
   * - top
     - 21.1
     - 20.7
     - 6.2
     - 0.8
     - 1.8
     - 0
     - 12.0

The head cache grew by 1,777.9 um2 from 1.0 to 1.1, of which 943.2 um2 are
multiplexers (the row buffers' four sources and the capture's two lanes)
and 448.8 um2 flops (the capture). The allocator grew by 233.7 um2 with
its release queues.

Cells added by the layout
-------------------------

From the synthesized to the routed netlist, by the names that the flow
gives its cells (count, um2).

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.0
     - Release 1.1
   * - endcaps and taps
     - 9,826, 286.5
     - 9,826, 286.5
   * - port buffers
     - 245, 17.9
     - 235, 17.6
   * - repair buffers and inverters
     - 4,205, 369.4
     - 6,174, 522.8
   * - remapped logic
     - 596, 63.7
     - 1,688, 192.4
   * - clock-tree buffers
     - 609, 127.7
     - 718, 126.9
   * - hold buffers
     - 3,912, 306.3
     - 3,762, 312.9
   * - tie cells and the lock-up latch
     - 305, 13.6
     - 302, 13.4
   * - synthesized cells removed
     - -1,343, -127.2
     - -2,461, -234.7
   * - scan swap (DFFHQN to SDFH)
     - 11,479 resized, +836.8
     - 13,383 resized, +975.6
   * - timing resizes
     - 3,505 resized, +53.4
     - 6,108 resized, +205.1
   * - standard cells, synthesized to routed
     - 9,002.3 to 10,663.8
     - 10,953.3 to 13,085.3

The layout adds 18.5% to the synthesized cells in 1.0 and 19.5% in 1.1,
half of it the scan swap. Fill is not counted.

What was not measured
---------------------

Area by unit is taken with the units kept apart, since the flat netlist
names only its flops by unit. The added cells are not split by unit.
