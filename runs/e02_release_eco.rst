Release 1.0 sign-off of the ECO (e02)
=====================================

Run e02 is the second half of the same ``make signoff`` as r15: the
kit-update ECO on r15's routed layout (``make eco``), the ECO's hand-off
views under the updated kit (``make views-eco``), and the whole sign-off
of ``signoff/qm_eco.toml`` with ``--record``. Its design files are those of
commit d51ccb1; the pending list of commit 14efb92 adds the ECO's two
inherited misses.

::

   banned instances 0
   nets rerouted 10
   pass  standard cells changed       5 (0.007%)  <= 6%
   pass  banned instances                      0  0
   pass  memories moved                  0 of 20  0
   pass  pins moved                     0 of 295  0

   PASS  frozen       5 of 5 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  rebuilt      7 of 7 items passed
   SIGNOFF OPEN qm_eco (not signed off): 28 passed; open: mutants, goals

The frozen layout holds no banned cell, since synthesis keeps them out, so
the ECO replaced none. Under the raised capacitance the frozen layout met
setup everywhere and held +6.7 ps of hold at FF, inside the flow's 8 ps
margin, and the ECO mended those ends with five changed cells (+8.1 ps in
its own timing). The ECO's
sign-off gives every corner the updated Liberty and extraction rules and
keeps the frozen outline, pins, pin order, ports and logic. Its two open
items are the frozen design's, since the ECO changes neither the RTL nor
the bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - frozen (r15), installed kit
     - ECO (e02), updated kit
   * - setup, func, SS / TT / FF (ps)
     - +123.8 / +349.4 / +392.4
     - +116.7 / +343.0 / +389.0
   * - worst hold (ps)
     - +7.1 (func, FF)
     - +7.5 (func, FF)
   * - IR drop
     - 2.29% (14.4 mV)
     - 2.31% (14.6 mV)
   * - standard cells changed
     -
     - 5 of 72,344 (0.007%)
