Release 1.2 sign-off of the ECO (e04)
=====================================

Run e04 is the second half of the same ``make signoff`` as r21: the
kit-update ECO on r21's routed layout (``make eco``), the ECO's hand-off
views under the updated kit (``make views-eco``), and the whole sign-off
of ``signoff/qm_eco.toml`` with ``--record``. Its design files are those of
commit 473d8fb.

::

   banned instances 0
   nets rerouted 18
   pass  standard cells changed       9 (0.010%)  <= 6%
   pass  banned instances                      0  0
   pass  memories moved                  0 of 20  0
   pass  pins moved                     0 of 295  0

   PASS  frozen       5 of 5 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS qm_eco: 30 passed; not applicable: antenna, levels, faults, record

Synthesis bars the cells that the kit update bans, so the frozen layout
holds none and the ECO replaced none. Under the updated kit the frozen
layout met setup everywhere (+48.9 ps at SS in the flow's own timing) and
held +6.0 ps of hold at FF, inside the flow's 8 ps margin, on a path
between two rows of a bank's release queue. The ECO mended those ends with
eight added cells and one resized cell. Its sign-off gives every corner the
updated Liberty and extraction rules and keeps the frozen outline, pins,
pin order, ports and logic. The whole ``make signoff`` of r21 and e04 took
94 minutes on eight threads (113 minutes on six for r18 and e03).

.. list-table::
   :header-rows: 1

   * - Figure
     - frozen (r21), installed kit
     - ECO (e04), updated kit
     - ECO (e03, release 1.1)
   * - setup, func, SS / TT / FF (ps)
     - +84.0 / +329.0 / +379.9
     - +72.5 / +321.6 / +374.3
     - +121.8 / +299.3 / +357.9
   * - worst hold (ps)
     - +3.9 (func, FF)
     - +6.0 (func, FF)
     - +8.2 (func, FF)
   * - IR drop
     - 2.25% (14.2 mV)
     - 2.27% (14.3 mV)
     - 2.36% (14.9 mV)
   * - power, workload (mW)
     - 46.4
     - 46.6
     - 51.8
   * - standard cells changed
     -
     - 9 of 89,671 (0.010%)
     - 4 of 88,413 (0.005%)

Memory timing, power and IR figures rest on the typical-only memory views
and are estimates.

Release bars
------------

The same build was then judged with ``signoff run signoff/qm_eco.toml
--release`` (38 minutes on fourteen threads), after the level's
release-bar run.

::

   PASS  frozen       5 of 5 items passed
   PASS  slack        39 of 39 items passed
   PASS  record       50 of 50 items passed
   SIGNOFF PASS qm_eco: 31 passed; not applicable: antenna, levels, faults
