Release 1.5 sign-off of the ECO (e07)
=====================================

Run e07 is the second half of the same ``make signoff`` as r29: the
kit-update ECO on r29's routed layout (``make eco``), the ECO's hand-off
views under the updated kit (``make views-eco``), and the whole sign-off of
``signoff/qm_eco.toml`` with ``--record``.

::

   banned instances 0
   nets rerouted 2
   pass  standard cells changed       1 (0.001%)  <= 6%
   pass  banned instances                      0  0
   pass  memories moved                  0 of 20  0
   pass  pins moved                     0 of 295  0

::

   PASS  frozen       5 of 5 items passed, 359 s
   PASS  slack        39 of 39 items passed, 615 s
   PASS  drc          3 of 3 items passed, 959 s
   PASS  mutants      2 of 2 items passed, 1045 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS qm_eco: 29 passed; not applicable: lock, antenna, levels, faults, record

Under the updated kit the frozen layout missed setup at SS by 3.7 ps in the
flow's own timing, on one path into a head entry's row buffer. The ECO
resized one cell and rerouted two nets, which brought the flow's figure to
+5.4 ps. The sign-off gives +15.2 ps at SS, +120.1 ps at TT and +151.3 ps
at FF, and +9.5 ps of hold at FF in both modes. It keeps the frozen
outline, pins, pin order, ports and logic.
