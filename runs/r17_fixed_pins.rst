Release 1.1 with the pins held (r17)
====================================

Run r17 is ``make signoff`` on commit 119f65b, where the floorplan places
the ports from the committed pin view and the hand-off views of both
databases were rebuilt. It was stopped after ``ir`` had passed, once the
bench's last test for the mutant score had landed, so that the release run
(r18) could start from a clean clone with every file in place.

::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    8 of 8 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed

The LEF and the pin order equal release 1.0's, and the rebuilt views
agree with the committed ones. The routed layout gave 0 violations in the
router. Not reached: drc, routing, gatesim, mutants, clocks, goals and the
rest, the project's own checks and the ECO.
