Release 1.3 sign-off of the level (r23)
=======================================

Run r23 is the whole sign-off of release 1.3, the 1 GHz grade: one
``make signoff`` from a clean clone of commit 389e44c, with the layout on
eight threads and the sign-off runs on fourteen (``SIGNOFF_JOBS``). It
rebuilds the design to GDS, signs off the level with ``--record``, runs the
project's own checks, and builds, views and signs off the kit-update ECO
(run e05). Against release 1.2 the core clock is 1.000 ns in the functional
SDC and in design.json, the scan chains are stitched by clock gate (plan,
section Scan and clock gating), the head entry's capture keeps a close that
comes with the block's first captured notices (review row R3-2), and the
bench's workload run runs the workload twice. The flow's other settings
are unchanged.

Result
------

::

   PASS  rebuilt      7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 13 of 42324 compare points rest on 20000 random cycles
   PASS  clocks       16 of 16 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       48 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS qm: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check passed. The project's own checks passed too: the scan flush
through eight chains, the four-state reset check on the netlist and the
RTL, the equivalence of the routed netlist with the RTL, the frozen layout
timed under the updated kit (+26.2 ps setup at SS, +3.6 ps hold at FF),
the floorplan check (start 51.3%), the cell-mix check (2.24% SLVT, no
banned cell), the view check and the latency table (6 edges on a dequeue
hit, 3 on an enqueue hit). The qm part of the run took 44 minutes of
sign-off on fourteen cores after the layout.

Earlier attempts
----------------

Three earlier runs of ``make signoff`` did not finish as records, and each
changed what followed:

- The first, of commit 2991bb4, lost its level sign-off to the kernel's
  out-of-memory killer, while three ``--only`` runs shared the machine.
  Its own checks had passed, and the later runs were started alone.
- The second, of the same commit, ended in SIGNOFF FAIL on mutants alone:
  25 of 30 against 26. The new survivor is a port-0 successor index of
  the head cache stuck at 1, which the seed-1 workload caught at 1.25 ns
  (cycle 39,507) and no longer reached at 1.000 ns, since the register
  clock's ratio to the core clock moves the bench's traffic. With the
  mutant put into a copy of the RTL, 8 of 19 other seeds of the workload
  catch it, and a second workload in the same run catches it at cycle
  83,217. The workload run therefore runs the workload twice, each time
  from a fresh core reset, and its first pass is the run as before.
- The seed sweep at 1.000 ns then failed once in 240 runs: chase at seed
  18 ended with 2,034 free blocks against 2,035, also at 1.1 ns, while
  0.9, 0.95 and 1.25 ns passed. A monitor of the allocator and the ports
  showed one full block of queue 154 taken, filled and emptied but never
  released. The queue's head entry had been retagged, and in its first
  cycle it received the notices of the block's last two cells together
  with the block's close. Its capture started the block from the notices
  and dropped the close, so the entry took the block as open, handed it
  over and owed its release to a close that had already passed. The third
  run, of commit adae4c7, was stopped once that was found, and the
  capture now applies such a close after the notices (review row R3-2).
  The sweep then passed 240 of 240 at 0.9, 1.0, 1.1 and 1.25 ns.

The fix is a change of logic, not of registers, and the flow gave a new
netlist: 75,076 cells at synthesis, against 77,030 for the same settings on
the RTL before the fix (run r22). Equivalence with release 1.2's RTL is not
claimed, since the fix changes what the entry does in that one case.

Timing
------

Setup at SS is +33.8 ps at 1.000 ns, on the allocator's count of free
blocks. Hold is +0.7 ps at FF in both modes, after the 8 ps uncertainty, on
a queue-state memory's write data, whose typical-only view makes it an
estimate. The flow repairs hold to 8 ps at SS and FF before detailed
routing, and the routed wires took most of that margin on this path.

.. list-table:: Worst setup endpoint at SS by unit
   :header-rows: 1

   * - Unit
     - r21's layout at 1.000 ns (r22)
     - r23
   * - allocator
     - -166.0
     - +33.8
   * - head entry
     - -142.1
     - +46.2
   * - inferred clock gates
     - -126.2
     - +48.8
   * - tail cache
     - -155.2
     - +52.9
   * - CSR counters
     - -111.6
     - +58.7
   * - head cache, shared parts
     - -156.4
     - +59.6
   * - memory inputs
     - -65.3
     - +107.5
   * - output ports
     - -27.6
     - +109.8

.. list-table::
   :header-rows: 1

   * - Figure
     - r21 (release 1.2, 1.25 ns)
     - r23 (release 1.3, 1.000 ns)
   * - setup, func, SS / TT / FF (ps)
     - +84.0 / +329.0 / +379.9
     - +33.8 / +163.5 / +190.8
   * - worst hold (ps)
     - +3.9 (func, FF)
     - +0.7 (func and shift, FF)
   * - clock skew, mean latency, port-register skew (ps)
     - 40.6, 270, 12.0
     - 38.1, 288, 15.7
   * - power, workload (mW)
     - 46.4 (memories 32.4)
     - 50.0 (memories 32.5)
   * - IR drop
     - 2.25% (14.2 mV)
     - 2.30% (14.5 mV)
   * - coverage, lines and branches
     - 98.985% and 98.189%
     - 98.987% and 98.333%
   * - mutants, all and control
     - 26 of 30, 15 of 20
     - 26 of 30, 15 of 20

Memory timing, power and IR figures rest on the typical-only memory views
and are estimates. The power is the workload's at the signed-off period,
so 1.3's standard cells take 17.5 mW against 14.0 mW at 800 MHz.

Hold buffers
------------

The chains that keep the flops of one clock gate together need far fewer
hold buffers (``make hold-report`` on the routed database):

::

   path kind                                buffers   area um2
   func, logic input                            393       32.5
   func, memory input                           306       25.3
   func, output port                             19        1.6
   func, register data through logic            821       68.2
   shift, from a port buffer or lockup            5        0.4
   shift, from a scan input                       5        0.5
   shift, gated and ungated                     238       19.6
   shift, same clock branch                     300       24.6
   shift, two gated branches                    278       21.7
   total                                       2365      194.4

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold buffers
     - Area (um2)
     - On shift paths
     - On functional paths
   * - release 1.2 (r21, 1.25 ns)
     - 6,277
     - 518.5
     - 4,377
     - 1,900
   * - release 1.2's flow at 1.000 ns (r22)
     - 5,301
     - 431.9
     - 3,605
     - 1,696
   * - stitched by clock gate, before the RTL fix (1.000 ns)
     - 2,848
     - 234.4
     - 768
     - 2,080
   * - release 1.3 (r23, 1.000 ns)
     - 2,365
     - 194.4
     - 826
     - 1,539

Shift paths between two gated branches fall from 2,638 buffers at
1.000 ns (3,580 in release 1.2) to 278. Scan flush passes on all eight
chains of 1,672 or 1,673 flops.

Layout
------

The global route has no overflow. Its tightest area lies at the south edge
near x = 203 um, as in release 1.2, at 122% of what detailed routing can
fill (release 1.2: 122%), and 2.3% of the die is above 100% (2.4%). The
congestion map shows the same band along the notch's south edge and in the
south leg's channels as release 1.2, not grown. The channels, keep-outs,
grid and density are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r21)
     - Release 1.3 (r23)
   * - synthesized cells, standard-cell area
     - 73,627, 9,193 um2
     - 75,076, 9,372 um2
   * - starting utilisation of the L
     - 50.9%
     - 51.3%
   * - placed utilisation
     - 54.6%
     - 55.2%
   * - routed standard cells (no taps or fill)
     - 11,956 um2
     - 11,967 um2
   * - SLVT share of the routed cells
     - 0.75%
     - 2.24% (1,978 of 88,141)
   * - hold buffers
     - 6,277
     - 2,365

Release bars
------------

The same build was then judged with ``signoff run signoff/qm.toml
--release`` (24 minutes on fourteen cores), into its own output folder:

::

   PASS  slack        39 of 39 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       50 of 50 items passed
   SIGNOFF PASS qm: 30 passed; not applicable: frozen, antenna, levels, faults

Every bar passed, and the record check found the run's figures within 2%
of those that the whole run wrote.
