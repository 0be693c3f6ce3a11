Release 1.3 sign-off repeated (r24)
===================================

Run r24 repeats r23 on a new machine, whose build folder started empty: one
``make signoff`` from a clean clone of commit 91beb41, with the layout on
eight threads and the sign-off runs on fourteen cores. Its design, flow and
sign-off files are those of commit 389e44c. The commits between them add
run records, documents and the seed sweep test's run name. r23's build was
lost with its machine before the ECO's release bars had run, so this build
is the one that they judge.

Result
------

::

   PASS  rebuilt      7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       48 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS qm: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every figure repeated. Synthesis gave the same 75,076 standard cells, and
the sign-off's ``--record`` wrote figures to ``runs/signoff.csv`` that
equal those of r23 and e05 in all 96 rows, so the figures of r23 and e05
stand for this build too. The project's own checks passed as in r23: the
scan flush through eight chains, the reset check on the netlist and the
RTL, the equivalence of the routed netlist with the RTL, the frozen layout
under the updated kit (+26.2 ps setup at SS, 5.3 ps below the installed
kit's +31.5 ps in the flow's own timing), and the floorplan, cell-mix and
view checks. The committed views equal those that the run wrote from both
databases.

The ECO in the same run changed the same 2 of 88,141 cells and rerouted
the same 3 nets, and its sign-off gave the verdict of e05:

::

   PASS  frozen       5 of 5 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  rtl          7 of 7 items passed
   SIGNOFF PASS qm_eco: 30 passed; not applicable: antenna, levels, faults, record

The layout took 5 minutes from synthesis to GDS. The level's sign-off took
63 minutes on fourteen cores, against 44 in r23 on the earlier machine, and
the ECO's sign-off 70 minutes. The whole ``make signoff`` took 151
minutes.

Release bars
------------

The same build was then judged with ``--release``, each configuration into
its own output folder and one at a time. The ECO's run took 64 minutes:

::

   PASS  frozen       5 of 5 items passed
   PASS  slack        39 of 39 items passed
   PASS  record       50 of 50 items passed
   SIGNOFF PASS qm_eco: 31 passed; not applicable: antenna, levels, faults

The level's run took 55 minutes:

::

   PASS  slack        39 of 39 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  record       50 of 50 items passed
   SIGNOFF PASS qm: 30 passed; not applicable: frozen, antenna, levels, faults

Every bar passed in both, as the level's had on r23's build, and the
record checks found the figures within 2% of ``runs/signoff.csv``.
