Release 1.1 sign-off of the ECO (e03)
=====================================

Run e03 is the second half of the same ``make signoff`` as r18: the
kit-update ECO on r18's routed layout (``make eco``), the ECO's hand-off
views under the updated kit (``make views-eco``), and the whole sign-off
of ``signoff/qm_eco.toml`` with ``--record``. Its design files are those of
commit 3485139.

::

   banned instances 0
   nets rerouted 8
   pass  standard cells changed       4 (0.005%)  <= 6%
   pass  banned instances                      0  0
   pass  memories moved                  0 of 20  0
   pass  pins moved                     0 of 295  0

   PASS  frozen       5 of 5 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS qm_eco: 30 passed; not applicable: antenna, levels, faults, record

The frozen layout holds no banned cell, so the ECO replaced none. Under
the raised capacitance of the updated kit the frozen layout met setup
everywhere (+92.5 ps at SS) and held +6.6 ps of hold at FF, inside the
flow's 8 ps margin, on a path from a head entry's capture into another
entry's row buffer. The ECO mended those ends with four added cells (+8.7 ps
in its own timing). Its sign-off gives every corner the updated Liberty and
extraction rules and keeps the frozen outline, pins, pin order, ports and
logic. The whole ``make signoff`` of r18 and e03 took 113 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - frozen (r18), installed kit
     - ECO (e03), updated kit
   * - setup, func, SS / TT / FF (ps)
     - +134.8 / +308.5 / +362.3
     - +121.8 / +299.3 / +357.9
   * - worst hold (ps)
     - +6.3 (func, FF)
     - +8.2 (func, FF)
   * - IR drop
     - 2.34% (14.7 mV)
     - 2.36% (14.9 mV)
   * - standard cells changed
     -
     - 4 of 88,413 (0.005%)

Memory timing, power and IR figures rest on the typical-only memory views
and are estimates.

Release bars
------------

The same build was then judged with ``signoff run signoff/qm_eco.toml
--release`` on fourteen threads, after the level's release-bar run.

::

   PASS  frozen       5 of 5 items passed
   PASS  record       50 of 50 items passed
   SIGNOFF PASS qm_eco: 31 passed; not applicable: antenna, levels, faults
