Trial sign-off of the base with spare cells (r26)
=================================================

Run r26 is one ``make signoff`` of commit 4ab60cb in a build folder of its
own, on four layout threads and six sign-off jobs, run beside the work on
the port-level defects. Its RTL is the release 1.4 base with the dequeue
counters repaired, and the shift mode times ``scan_en``. It was the first
whole sign-off of a layout with spare cells, and its purpose was to find
what the untried parts of the flow (spares, views, the kit-update ECO on
the new base and the revision) would fail on before the repaired layout.

The layout took 3.5 minutes from synthesis to the post-route hold stage.
Detailed routing closed with no violation, with the placement region of
r25. Sign-off:

::

   ERROR rtl          0 of 1 items passed
           error run: yosys exited with 1: .../final.v:386718: ERROR: Cannot add cell
           `\spare_c00_tie_0' because a signal with the same name was already created
   FAIL  parasitics   0 of 3 items passed
           fail SS: 140 of 92949 loaded nets have no or partial parasitics (unrouted
           or open?): spare_c00_tie_0, spare_c00_tie_1, ...
   PASS  slack        39 of 39 items passed
   OPEN  bench        15 of 16 items passed
   FAIL  140 scan flops are on no chain, such as spare_c00_sdfhx1_0

Findings and fixes
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Finding
     - Fix
   * - The spare stage named each tie cell and its net alike, which the
       sign-off's netlist reader refuses, so rtl, structure, crossings,
       equiv, power, ir and the final gate simulation could not run, and
       the extraction matched none of the 140 tie nets
     - the tie nets are named ``spare_cNN_low_K`` (commit 6216e4e)
   * - The scan flush counted the 140 spare flops as flops on no chain
     - a flop that drives nothing is counted as a spare and noted; a flop
       off the chains that drives a load still fails (commit b60fcf8, with
       a test case)
   * - The restored open-wait check of the released bench failed, so
       coverage, mutants and the gate simulations of that run failed with
       it
     - repaired in the RTL, see run r27
   * - The kit-update ECO changed no cell, since the layout met the updated
       kit (+37.3 ps setup and +9.1 ps hold in the flow's timing) and held
       no banned cell, and the ECO's frozen check then refused to compare
       the layout with itself (``frozen.start is the final layout itself``)
     - none needed: the repaired layout of r27 missed the updated kit by
       20 ps in the flow's timing, and its ECO resized 50 cells
   * - Revision 2 mapped FREE_LOW onto 121 spares (385 cells rewired, 183
       nets rerouted, no router violation), but its timing at SS under the
       updated kit missed by 324 ps: the compare chain of the low-water
       mark runs through spares of three clusters (c22, c27, c02) at up to
       about 100 ps a gate
     - the revision was left out of ``make signoff``; its patches, stage and
       configuration stay in the tree, and the run was stopped before its
       sign-off finished

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - r25 (flow only)
     - r26
   * - cells at synthesis, with memories
     - 75,756
     - 75,824
   * - spare clusters, cells
     - 33, 1,518
     - 35, 1,610
   * - hold buffers after the post-route hold stage
     - 2,601
     - 2,770
   * - worst memory-input hold after the hold stage
     - +18.5 ps
     - +19.6 ps
   * - sign-off slack
     - not run
     - passed, 39 of 39
   * - revision 2, setup at SS under the updated kit
     - not run
     - -324.2 ps

Nothing of r26 was kept: its RTL was replaced by the repairs of r27.
