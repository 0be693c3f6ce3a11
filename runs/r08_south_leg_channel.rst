South-leg channel (r08)
=======================

Run r07's global route overflowed at the west end of the south leg. A count
of the nets crossing each vertical line through the leg, on r07's placement,
put the whole excess at the first slot memory: 1,417 nets against the
router's 1,431 tracks there, while every line further east carried 1,037 or
fewer. The mirrored pairs were the cause. The westmost slot memory of bank 4
faced east, so the traffic of all four banks, the response nets and some
head-cache cells in the channels had to cross it, and over a slot memory
that stands the leg's full height only M6 is free. Moving the group east
alone would not have changed that count.

Banks 4 to 7 now stand against the east end of the leg as four units, each
a descriptor memory (MY) at the foot of the leg, a 10 um channel and the
slot memory (R0, pins facing west), 4 um apart, with a 10 um channel left at
the east edge for the response stage. Each slot memory then carries only
the traffic of the banks east of it, and the upper half of each channel is
free of memories. Banks 0 to 3, the keep-outs and the 52% sizing are
unchanged.

.. list-table::
   :header-rows: 1

   * - Nets crossing
     - r07
     - r08
   * - bank 4 slot memory
     - 1,417
     - about 1,073
   * - bank 5 slot memory
     - 886
     - about 629
   * - bank 6 slot memory
     - 838
     - about 420
   * - bank 7 slot memory
     - about 420
     - about 78

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - placement setup slack, core_clk (ps)
     - +79.6
     - +109.8
   * - placement hold slack (ps)
     - +4.1
     - +11.6
   * - utilisation of the L
     - 53.6%
     - 53.5%
   * - global route overflow
     - 18 edges (GRT-0116)
     - 0
   * - tightest global-route area
     - 134%
     - 118%
   * - setup WNS after global route (ps)
     - not reached
     - 0 (worst slack +71.4)
   * - hold after global route, SS (ps)
     - not reached
     - +18.5
   * - SLVT share after global route
     - not reached
     - 0.9%

The routed design of r08 was also routed again from scratch and ended with
no overflow. The router writes its congestion report only when congestion
is left, so a clean run leaves an older report in place. Not run: detailed
routing, hold at the fast corner on this route, the scan flush and the
equivalence of the stitched netlist.
