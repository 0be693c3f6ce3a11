Release 1.4 sign-off of the ECO (e06)
=====================================

Run e06 is the second half of the same ``make signoff`` as r27: the
kit-update ECO on r27's routed layout (``make eco``), the ECO's hand-off
views under the updated kit (``make views-eco``), and the whole sign-off of
``signoff/qm_eco.toml`` with ``--record``.

::

   banned instances 0
   nets rerouted 127
   pass  standard cells changed      50 (0.053%)  <= 6%
   pass  banned instances                      0  0
   pass  memories moved                  0 of 20  0
   pass  pins moved                     0 of 295  0

::

   PASS  frozen       5 of 5 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS qm_eco: 30 passed; not applicable: antenna, levels, faults, record

Under the updated kit the frozen layout missed setup at SS by 20.3 ps in
the flow's own timing. The ECO
resized 50 cells (33 up, 17 down) by sizing alone and rerouted 127 nets,
which brought the flow's figure to -0.04 ps. The sign-off gives +9.8 ps
there, as it gave the frozen layout +2.1 ps under the installed kit where
the flow's extraction gave -20.3 ps.
The ECO's sign-off keeps the frozen outline, pins, pin order, ports and
logic.

The whole ``make signoff`` of r27 and e06 took 81 minutes, with the layout
kept from an earlier build of the same inputs and the sign-off runs on
fourteen cores.

.. list-table::
   :header-rows: 1

   * - Figure
     - frozen (r27), installed kit
     - ECO (e06), updated kit
     - ECO (e05, release 1.3)
   * - setup, func, SS / TT / FF (ps)
     - +2.1 / +150.3 / +181.7
     - +9.8 / +149.3 / +176.6
     - +29.9 / +159.7 / +189.4
   * - worst hold (ps)
     - +8.4 (FF, both modes)
     - +8.5 (FF, both modes)
     - +7.9 (FF, both modes)
   * - IR drop
     - 2.55% (16.1 mV)
     - 2.57% (16.2 mV)
     - 2.34% (14.7 mV)
   * - power, workload (mW)
     - 51.1
     - 51.4
     - 50.3
   * - standard cells changed
     -
     - 50 of 93,738 (0.053%)
     - 2 of 88,141 (0.002%)

Memory timing, power and IR figures rest on the typical-only memory views
and are estimates. The release bars were not run on this database.
