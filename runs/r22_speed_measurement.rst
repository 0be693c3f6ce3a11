Release 1.3 measurement at 1.000 ns (r22)
=========================================

Run r22 measures how far release 1.2 stands from a core clock of 1.000 ns,
before any change for release 1.3. It has two parts. The first times r21's
routed database (clean clone of 473d8fb) with the sign-off's slack check,
into its own output folder, with the committed functional SDC changed only
where it states the period: ``create_clock -period 1000``, and the three
delay bounds that equal one core period (both clock crossings and the core
reset) at 1000 ps. The second runs the flow of release 1.2 unchanged, with
that SDC, from synthesis through global route (``make unit-slack``, 8
threads), and then on through detailed route to the sign-off's slack,
electrical and clock checks. Slack by unit and by path class comes from
the timing run's endpoint table (``scripts/slack_by_class.py``, commit of
this record).

Release 1.2's layout at 1.000 ns
--------------------------------

The layout that signs off at 1.25 ns with +84.0 ps misses 1.000 ns by
166.0 ps at SS. TT and FF still meet the shorter period (+79.0 and
+129.9 ps), and hold is the same as at 1.25 ns, +3.9 ps at FF in both
modes, on the slot memory's address input.

::

   max: WNS -166.0 ps, TNS -200631.1 ps, 4505 failing of 29929 endpoints
   hold: func FF +3.9 ps, shift FF +3.9 ps

.. list-table:: Setup at SS by unit of the endpoint
   :header-rows: 1

   * - Unit
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - allocator
     - -166.0
     - -8.4
     - 162
   * - head cache, shared parts
     - -156.4
     - -6.4
     - 88
   * - tail cache
     - -155.2
     - -86.4
     - 1,617
   * - head entry
     - -142.1
     - -84.7
     - 2,278
   * - inferred clock gates
     - -126.2
     - -12.2
     - 267
   * - CSR counters
     - -111.6
     - -1.7
     - 61
   * - head side, other
     - -77.2
     - -0.3
     - 5
   * - memory inputs
     - -65.3
     - -0.4
     - 20
   * - output ports
     - -27.6
     - -0.1
     - 4
   * - other (reset and bank logic)
     - -18.2
     - 0.0
     - 3
   * - tail side, other; register port
     - +20.7; +55.2
     - 0
     - 0

.. list-table:: Setup at SS by path class
   :header-rows: 1

   * - Class
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - register to register
     - -166.0
     - -181.7
     - 4,094
   * - clock-gate enable
     - -126.2
     - -18.4
     - 384
   * - memory input
     - -65.3
     - -0.5
     - 23
   * - port output
     - -27.6
     - -0.1
     - 4
   * - port input
     - +56.7
     - 0
     - 0
   * - memory output
     - +268.9
     - 0
     - 0

The worst path runs from a bank's dropped-descriptor flag through the
allocator's count of free blocks, a tree of 13 full adders and XORs, to
``free_blocks[11]`` (1,380 ps of arrival). The head-index loop of the
known risks misses by 44.6 ps (entry 0's cells-left count to entry 1's slot
index), and the entry's cells-left count by 142.1 ps, from the notice
register of the head cache. The prefetch's block read across the notch's
corner is a memory-output path and keeps +268.9 ps. Every failing path is
one that release 1.2's repair sized for 1.25 ns, so none of this says yet
which paths need the RTL.

The flow of release 1.2 at 1.000 ns
-----------------------------------

Synthesis at 1.000 ns gives 77,030 cells (73,627 at 1.25 ns) and
9,527 um2 of standard cells, a start of 51.6% of the L (50.9% at 1.25 ns),
inside the 52% by 190 um2. Its own estimate of the layout misses the clock
by 84 ps, on the core reset's path to ``enq1_ready``.

Worst setup endpoint of each unit (``make unit-slack``), beside run r20's
at 1.25 ns. Placement is timed with ideal clocks and before any repair,
global route after the tree and the repair.

.. list-table::
   :header-rows: 1

   * - Unit
     - Placement, 1.25 ns, r20 (ps)
     - Placement, 1.000 ns (ps)
     - Global route, 1.25 ns, r20 (ps)
     - Global route, 1.000 ns (ps)
   * - head entry
     - +131.6
     - +47.2
     - +57.8
     - +28.3
   * - tail cache
     - +93.7
     - +32.5
     - +72.7
     - +33.1
   * - allocator
     - -92.5
     - -53.1
     - +47.7
     - +27.5
   * - head cache, shared parts
     - +133.7
     - +102.8
     - +77.5
     - +38.9
   * - CSR counters
     - +224.6
     - +134.1
     - +101.8
     - +54.3
   * - descriptor memory inputs
     - -10.8
     - -293.6
     - +72.7
     - +52.9

Synthesis at the shorter period builds the logic for it, so at placement
the head entry, tail cache and allocator already stand within 100 ps of
release 1.2's placement at 1.25 ns. The descriptor memory inputs miss by
293.6 ps before repair, on one unrepaired fractional drive at the memory's
write data. At global route the repair has closed every unit, with 5,436
cells resized (2,344 up, 928 down, 2,164 to SLVT) and 2,625 SLVT cells,
2.9% of 89,372. The global route has no overflow, and its tightest area is
121% of what detailed routing can fill (release 1.2: 122%), below the
notch's south edge as before.

Routed in detail, the design has no router violation, and the flow's own
extraction gives +25.9 ps at SS. The sign-off's slack and electrical
checks pass on it (39 of 39 and 13 of 13 items):

.. list-table::
   :header-rows: 1

   * - Figure
     - r21's layout at 1.000 ns
     - Release 1.2's flow at 1.000 ns
   * - setup, SS / TT / FF (ps)
     - -166.0 / +79.0 / +129.9
     - +37.2 / +146.6 / +178.9
   * - failing endpoints at SS
     - 4,505
     - 0
   * - hold at FF, func / shift (ps)
     - +3.9 / +3.9
     - +7.0 / +7.0
   * - hold buffers added by the layout
     - 6,277 (518.5 um2)
     - 5,301 (431.9 um2)

Budget that follows
-------------------

Every unit closes at 1.000 ns with the same RTL once synthesis and the
repair aim at that period, and the sign-off gives +37.2 ps at SS, so no
path is found that needs an RTL change. The head-index loop closes at
+131.9 ps (slot index) and +63.9 ps (cells-left count), and the prefetch's
block read at +153.1 ps as a memory output. The plan's section Speed grade
states the budget of each unit from these figures.

Hold buffers by path
--------------------

Release 1.2's hold buffers by the path they sit on (``make hold-report``,
on r21's routed database at 1.25 ns) are mostly on scan paths between
flops of two gated clock branches:

::

   path kind                                buffers   area um2
   func, logic input                            538       46.6
   func, memory input                           497       41.8
   func, register data through logic            865       73.2
   shift, from a port buffer or lockup            1        0.1
   shift, from a scan input                       3        0.3
   shift, gated and ungated                     601       48.0
   shift, same clock branch                     192       15.3
   shift, two gated branches                   3580      293.4
   total                                       6277      518.5

4,377 of the 6,277 buffers (70%) sit on shift paths, and 3,580 of those
between flops behind two different clock gates. A scan path from one flop's
output to the next flop's scan input has almost no delay, so any clock
arrival that the two branches do not share (the gate, its branch of the
tree, the 5% derate on both) has to be made up with buffers. The chains
were stitched by location alone, which takes no account of the gates. The fix is at that cause: release 1.3 stitches the
flops behind one gate as one stretch of the chain (plan, section Scan and
clock gating), and run r23 gives its figures.
