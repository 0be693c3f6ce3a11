Release 1.2 sign-off of the level (r21)
=======================================

Run r21 is ``make signoff`` from a clean clone of commit 473d8fb, as one
command: synthesis to GDS, the hand-off views, the whole sign-off with
``--record``, the project's own checks, and then the ECO's sign-off (run
e04). It took eight threads. Against r18 the RTL and the bench are
unchanged, and synthesis gates the clocks of enables of eight bits or
more and may use the kit's fractional drives, the scan swap ties the
inferred gates' test enable to ``scan_en``, and placement aims at a
density of 0.50 (run r20).

::

   PASS  rebuilt      7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 8 of 42324 compare points rest on 20000 random cycles (free_blocks[6], free_blocks[7], free_blocks[8] and 5 more)
   PASS  goals        3 of 3 items passed
   N/A   record       48 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS qm: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check passed. The project's own checks passed too: the scan flush
through eight chains, the four-state reset check on the netlist and the
RTL, the equivalence of the routed netlist with the RTL, the frozen layout
timed under the updated kit (+48.9 ps setup at SS, +6.0 ps hold at FF),
the floorplan check, the cell-mix check (0.75% SLVT, no banned cell), the
view check and the latency table (6 edges on a dequeue hit, 3 on an
enqueue hit).

::

   pass  starting utilisation of the L      50.9% (9193 um2 cells + 15168 um2 memories over 47873 um2), at most 52%
   info  placed utilisation of the L        54.6% (10981 um2 cells + 15168 um2 memories over 47873 um2)

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (release 1.1)
     - r21 (release 1.2)
   * - starting utilisation of the L
     - 54.6%
     - 50.9%
   * - standard cells, synthesis / placed (um2)
     - 10,953 / 13,085
     - 9,193 / 11,956
   * - cells, synthesis / placed
     - 77,995 / 88,413
     - 73,627 / 89,671
   * - setup slack, func, SS / TT / FF (ps)
     - +134.8 / +308.5 / +362.3
     - +84.0 / +329.0 / +379.9
   * - worst hold (ps)
     - +6.3 (func, FF)
     - +3.9 (func, FF)
   * - IR drop
     - 2.34% (14.7 mV)
     - 2.25% (14.2 mV)
   * - power, workload (mW)
     - 51.5 (32.4 memories)
     - 46.4 (32.4 memories)
   * - clock skew, latency, port-register skew (ps)
     - 32.2, 272, 12.6
     - 40.6, 270, 12.0
   * - SLVT share of the routed cells
     - 2.25%
     - 0.75%
   * - rates: workload, shallow
     - 2.000 and 2.000, 1.930
     - 2.000 and 2.000, 1.930
   * - mutants caught, all / control
     - 26 of 30 / 15 of 20
     - 26 of 30 / 15 of 20
   * - coverage, lines / branches
     - 98.985% / 98.189%
     - 98.985% / 98.189%

The standard cells of the routed layout take 1,130 um2 less than in
release 1.1, and the workload's power falls by 5.1 mW, since 81% of the
flops now sit behind clock gates. The setup slack at SS is 51 ps below
r18's, as the repair sizes the fractional drives only as far as timing
needs, and the worst path at SS runs through the allocator's free count.
The RTL and the bench are those of release 1.1, so the rates, latencies,
coverage and mutant draw are the same, with the same survivors (run r18).
The full buffer's capacity stays 13,020 cells against the figure of
13,012. Memory timing, power and IR figures rest on the typical-only
memory views and are estimates.

What release 1.2 had to hold, and where it was seen:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Seen in
   * - every run of the locked bench
     - 16 of 16 pass, bench equal to release 1.1's (lock 3 of 3)
     - r21 bench, lock
   * - latency: 6 edges on a hit, 3 on an enqueue hit
     - 6 and 3
     - bench figures, latency table
   * - prefetch and the one-cycle head-index loop
     - pipeline registers unchanged (same RTL), prefetch run passes
     - bench prefetch run
   * - workload rates, shallow rate
     - 2.000 and 2.000, 1.930
     - r21 bench figures
   * - full-buffer capacity
     - 13,020 cells against 13,012
     - bench full
   * - mutants, coverage
     - 26 of 30 (15 of 20 control), 98.985% lines, 98.189% branches
     - r21 mutants, coverage
   * - seed sweep
     - 240 of 240 runs
     - CI dry run on commit 35f410e
   * - stall report, seeds 1 to 16
     - 0 release-hold and 0 open-block stall cycles in every run
     - ``make stall-report`` on the release 1.2 tree, whose RTL and probe are those of 3485139
   * - equivalence with release 1.1's RTL
     - the RTL is release 1.1's, file for file (no change under ``rtl/``
       since 3485139), and every register is kept; the placed and routed
       netlists are proved equal to it
     - ``make equiv``, ``make equiv-final``, r21 equiv and rtl

The stall report's shallow runs keep their 261 short cycles per 4,000, all
scheduler gaps, as in release 1.1.

Release bars
------------

The same build was then judged with ``signoff run signoff/qm.toml
--release`` (41 minutes on ten threads), which compares the figures with
``runs/signoff.csv`` as recorded by r21.

::

   PASS  rebuilt      7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       50 of 50 items passed
   SIGNOFF PASS qm: 30 passed; not applicable: frozen, antenna, levels, faults
