Release 1.4 base with spare cells (r25)
=======================================

Run r25 is the first layout of the release 1.4 base: the RTL with the
revision field behind its tie cells, the spare stage after the scan stitch
(40 clusters, 1,840 cells and 206 um2 on the first placement, 33 clusters,
1,518 cells and 170 um2 on the last), and the post-route hold stage. Its
first route came from the flow of commit 2de6dd3 before the review's
fixes (33 clusters with two tie cells each). The later tries use that
commit's flow, and each change in the table below is a copy of one script
in a build folder of its own, with six to eight threads.

Synthesis
---------

Synthesis is deterministic: release 1.3's RTL under this commit's scripts
gives release 1.3's netlist again (75,096 cells with the memories, worst
slack -234.2 ps before repair). The base's RTL differs from it only in the
ID register's read of eight tie cells, and the same settings give 75,756
cells, 59 um2 more. The change is spread over the whole design rather than
the register port (469 fewer OAI22, 328 more inverters, 294 more NAND2 and
so on), and it moves the placed timing:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure at placement
     - Release 1.3
     - r25
     - r25, pin-side limit
   * - worst setup slack (ps)
     - -176.5
     - -247.7
     - -179.2
   * - total negative slack (ns)
     - -2.5
     - -104.2
     - -2.4
   * - global-route wire (um)
     - 1,271,018
     - 1,325,904
     - 1,426,231
   * - tightest area at global route
     - 122%, (203, 1)
     - 139%, (220, 90)
     - 143%, (216, 88)
   * - die above 100%
     - 2.3%
     - 6.6%
     - 8.0%
   * - hold buffers of the route stage
     - 1,379
     - 1,836
     - 1,528

The placed netlist is proved equal to release 1.3's RTL (``make
equiv-release``, EQUIVALENT in 4 minutes, registers free, scan held off),
and the base's bench passes with every figure of release 1.3 (sign-off's
lock, design, bench, mutants and coverage checks).

Detailed routing does not close
-------------------------------

The route stage's detailed routing ends with violations left, all in one
place: the west edge of bank 4's slot memory, the westmost of the south
leg, between 60 and 90 um, where the memory's M4 pins meet the nets that
cross the leg on M6.

::

   [INFO DRT-0199]   Number of violations = 92.
   Violations left: 40 Short on M6, 10 Lef58EolKeepOut on M6, 8 Lef58EolKeepOut on M2, ...
   [WARNING DRT-9910] 92 violations are left after 11 rounds; this call does not close the route.

The extraction of the post-route hold stage then refuses the layout
(``RCX-0577: 92 faults of the layout; no parasitics are kept``), so no
routed base exists yet.

Tries, each judged at global or detailed route:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Change
     - Result
   * - routability-driven global placement
     - the same placement, bit for bit
   * - density 0.45 in place of 0.50
     - global route stuck at 1,393 tracks of overflow, stopped
   * - spare clusters kept 3 um clear of the memories, four tie cells a
       cluster, the anchored clusters of the register logic
     - 76 violations left, at the same place
   * - the router's off-track option
     - the same violations, iteration by iteration
   * - a second detailed-routing start from the end of the first
     - 180, 89, 90 violations, stopped
   * - no hold margin before detailed routing
     - 1,752 hold buffers in place of 1,836, stopped
   * - no spare cells at all
     - the same crowding at global route (139% at (221, 90)), stopped at
       338 violations after seven iterations
   * - global placement held to 40% density on the memory's pin side
     - placed timing as release 1.3's (-179.2 ps, -2.4 ns), but 1,468
       violations left after six rounds
   * - a third of the global-route tracks of M2, M4 and M6 held back on the
       memory's pin side
     - 3,632 tracks of overflow at global route, 2,191 violations left
   * - the head cache's cells held west of the south leg by a placement
       region
     - refused by global placement, which closes a region's rows to every
       other cell (164.8% of the rows left outside it)
   * - the registers of banks 4 to 7 (1,252 cells) held in a region over
       the south leg east of the corner during global placement alone
     - no head-cache cell east of the corner, 983 crossing nets, 1,408 hold
       buffers, but 86 violations left at the region's west edge, where the
       banks' unnamed logic piled up outside it
   * - the same region, with the logic that feeds only the banks' registers
       and memories (4,428 cells in all)
     - **routed with no violation** after six iterations: 124% at the
       tightest place of global routing, 4.5% of the die above 100%, 991
       crossing nets, 1,501 hold buffers in the route stage

The router names the cause in the last two runs:

::

   [INFO DRT-9984] Why: the count falls too slowly to reach 0 (1892 to 1685 in 16 passes).
   Cure: fewer wires over blocks (most over u_bank\[4\].u_slot_ram.u_macro) ...

Nets that have pins on both sides of bank 4's slot memory in the south leg
were counted in the routed DEF. Release 1.3 has 803 of them and r25 has
1,092, 36% more, against M6 alone over the memory. The difference is the
head cache: release 1.3 placed 23 head-cache pins of such nets east of the
memory, and r25 places 301 there. Global placement put 2,487 head-cache
cells of every entry into the south leg east of the corner, where the plan
puts none, against 33 in release 1.3. In release 1.3 the allocator took
that place (210 pins east).

Revision mapping without routing
--------------------------------

The revision stage, cut before its routing and run on the placed base of
the tries, maps FREE_LOW onto spares as planned: 121 spares (12 SDFHx1, 12
AOI22, 7 AOI21, 17 OAI21, 19 NAND2, 18 NOR2, 31 inverters, 4 buffers and a
tie cell), 314 cells rewired and 177 nets to route again, all from the
clusters at the response register, the address register and the free
count, with no cell added, removed or moved. The bench with its
``free_low`` test passes on the revision's RTL in the sign-off's own
bench check (16 of 16 items).

The spares do not cause the crowding: without them the global route
crowds the same place just as hard. The cause is where global placement
puts the head cache for this netlist.

The routed base
---------------

The last try is now the flow's placement (commit cc11e1b), and a placement
from that script on eight threads equals the try's, which ran on twelve.
Its routed database then went through the post-route hold stage:

::

   before repair: 2438 hold buffers, 202.7 um2; worst memory input hold -37.5 ps at u_bank[3].u_desc_ram.u_macro/addr_in[5] (2016 inputs)
   after repair: 2601 hold buffers, 215.8 um2; worst memory input hold 18.5 ps at u_queue_state.u_state[1].u_ram.u_macro/raddr_in[2] (2016 inputs)

The stage inserted 163 hold buffers, and its detailed routing of the
changed nets closed with no violation. In the flow's own timing on
extracted wires (SS and FF in one session), the worst hold went from
-103.5 to +10.0 ps and the worst setup from +84.0 to +16.0 ps. The route
stage had reported +8.2 ps of hold on its own extraction, so the two
stages' figures before the repair disagree, and the cause is not yet
known. The sign-off, one corner at a time, decides.

Not run in r25: the base's sign-off, the kit-update ECO on the new base,
the revision stage with its routing, and the sign-off of both. The next
run is ``make signoff`` from a clean clone.

