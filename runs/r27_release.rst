Release 1.4 sign-off of the level (r27)
=======================================

Run r27 is one ``make signoff`` in a clean clone, with the layout on eight
threads and the sign-off runs on fourteen cores. The layout was built from
commit c8bab99, the first with all four repairs, and the sign-off ran from
the clone at commit beba0cb. The commits between them change tests,
documents, the hand-off views and the sign-off configuration, none of them
an input of a layout stage, so make kept the layout. Two earlier starts of
the same run were stopped: one at the crossings check (below), and one to
take the port-level case that catches the mutation check's last survivor.

Result
------

::

   PASS  crossings    10 of 10 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   PASS  rtl          7 of 7 items passed
   SIGNOFF PASS qm: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks in the same run: the routed netlist is
EQUIVALENT to the RTL (eqcheck, registers free, scan held off), the scan
flush passes through eight chains with the 136 spare flops noted as spares,
the reset check finds none of 12 control outputs unknown on the netlist or
the RTL, and the floorplan, cell-mix, view and latency checks pass. The
kit-update check fails:

::

   FAIL  setup at SS, updated kit   -20.3 ps
   PASS  hold at SS, updated kit    26.5 ps
   PASS  hold at FF, updated kit    8.9 ps
   PASS  banned instances           0

Layout
------

Synthesis of the repaired RTL gives 76,058 cells with the memories (release
1.3: 75,096). The placement region of run r25 holds, and detailed routing
closes with no violation. The post-route hold stage lifts the worst memory
input from -32.3 to +20.0 ps with 192 more hold buffers, but the flow's own
setup slack falls from +89.1 to -20.3 ps at SS in the same stage, where the
sign-off then reads +2.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - r23 (release 1.3)
     - r27
   * - cells at synthesis / placed
     - 75,076 / 88,141
     - 76,038 / 93,738
   * - spare clusters, cells, area
     - none
     - 34, 1,564, 175.0 um2
   * - hold buffers, area
     - 2,365, 194.4 um2
     - 3,774, 314.3 um2
   * - setup slack, func, SS / TT / FF
     - +33.8 / +163.5 / +190.8 ps
     - +2.1 / +150.3 / +181.7 ps
   * - hold slack, worst
     - +0.7 ps
     - +8.4 ps
   * - scan_en into SE, shift, SS
     - not timed
     - +4,335 ps
   * - clock skew, latency, port skew
     - 38.1, 288, 15.7 ps
     - 48.5, 314, 31.2 ps
   * - IR drop, power
     - 2.30%, 50.0 mW
     - 2.55%, 51.1 mW
   * - frozen layout under the updated kit, setup at SS (flow)
     - +26.2 ps
     - -20.3 ps

Failures on the way
-------------------

The first start failed the crossings check in the shift mode, because
``scan_en`` is no longer held by case analysis there, and the path from the
register port's reg_clk flops at the end of one chain to ``scan_out`` was
now searched:

::

   fail unlisted/shift: 1 crossings with no [[crossing]] entry: u_csr.csr_rdata[23]
   (reg_clk) to scan_out[5] (core_clk)

The existing entry for that path listed the functional mode only, and now
lists both (commit dfe5e1b). The mutation check on the sources caught 25 of
30 before the port-level case ``entry_drain`` took a variant in which port
0 takes the first cell of a successor while its entry waits on a used-up
block, which catches survivor 0 (bit 10 of entry 6's successor address on
port 0). That variant reached the case in 3 of its 48 rounds in a probe, so
its margin is thin.

Not taken
---------

A setup repair by sizing after the hold repair in the post-route hold
stage, tried on a copy of this build, gave +38.9 ps in the flow's timing
under the installed kit and 0 router violations, but -16.0 ps under the
updated kit. It would not have closed the kit-update check and would have
needed the whole sign-off again, so the miss stands in ``tb/pending``.
