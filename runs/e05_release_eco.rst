Release 1.3 sign-off of the ECO (e05)
=====================================

Run e05 is the second half of the same ``make signoff`` as r23: the
kit-update ECO on r23's routed layout at 1.000 ns (``make eco``), the ECO's
hand-off views under the updated kit (``make views-eco``), and the whole
sign-off of ``signoff/qm_eco.toml`` with ``--record``. Its design files are
those of commit 389e44c.

::

   banned instances 0
   nets rerouted 3
   pass  standard cells changed       2 (0.002%)  <= 6%
   pass  banned instances                      0  0
   pass  memories moved                  0 of 20  0
   pass  pins moved                     0 of 295  0

::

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
layout met setup everywhere (+26.2 ps at SS in the flow's own timing,
5.3 ps less than under the installed kit) and held +3.6 ps of hold at FF,
inside the flow's 8 ps margin, on a queue-state memory's write data. The
ECO mended those ends with two added hold buffers, which brought the flow's
figure at FF to +8.1 ps. Its sign-off gives every corner the updated
Liberty and extraction rules and keeps the frozen outline, pins, pin order,
ports and logic.

The whole ``make signoff`` of r23 and e05 took 95 minutes, with the layout
on eight threads and the sign-off runs on fourteen cores.

.. list-table::
   :header-rows: 1

   * - Figure
     - frozen (r23), installed kit
     - ECO (e05), updated kit
     - ECO (e04, release 1.2)
   * - setup, func, SS / TT / FF (ps)
     - +33.8 / +163.5 / +190.8
     - +29.9 / +159.7 / +189.4
     - +72.5 / +321.6 / +374.3
   * - worst hold (ps)
     - +0.7 (FF, both modes)
     - +7.9 (FF, both modes)
     - +6.0 (func, FF)
   * - IR drop
     - 2.30% (14.5 mV)
     - 2.34% (14.7 mV)
     - 2.27% (14.3 mV)
   * - power, workload (mW)
     - 50.0
     - 50.3
     - 46.6
   * - standard cells changed
     -
     - 2 of 88,141 (0.002%)
     - 9 of 89,671 (0.010%)

The capacitance rise takes 3.9 ps of setup at SS in the sign-off's timing
(33.8 to 29.9 ps), against 11.5 ps in release 1.2, and the two hold
buffers lift the hold at FF from the frozen layout's +0.7 ps to +7.9 ps.

Memory timing, power and IR figures rest on the typical-only memory views
and are estimates.

Release bars
------------

r23's build was lost with its machine before the ECO's release bars had
run. Run r24 repeated the whole ``make signoff`` from a clean clone with
the same design files, and this ECO with it: the same 2 changed cells, the
same 3 rerouted nets and the same recorded figures. That build was then
judged with ``signoff run signoff/qm_eco.toml --release`` (64 minutes on
fourteen cores), into its own output folder:

::

   PASS  frozen       5 of 5 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        39 of 39 items passed
   PASS  rtl          7 of 7 items passed
   PASS  record       50 of 50 items passed
   SIGNOFF PASS qm_eco: 31 passed; not applicable: antenna, levels, faults

Every bar passed, and the record check found the run's figures within 2%
of those in ``runs/signoff.csv``.
