Release 1.1 sign-off of the level (r18)
=======================================

Run r18 is ``make signoff`` from a clean clone of commit 3485139, as one
command: synthesis to GDS, the hand-off views, the whole sign-off with
``--record``, the project's own checks, and then the ECO's sign-off (run
e03). It took six threads. Against r15 the RTL has the shared open blocks
and the release queues' new push and hold, the bench has the tests of
both, and the floorplan places the ports from the committed pin view.

::

   PASS  rebuilt      7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       48 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS qm: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check passed. The project's own checks passed too: the scan flush
through eight chains, the four-state reset check on the netlist and the
RTL, the equivalence of the routed netlist with the RTL, the frozen layout
timed under the updated kit (+92.5 ps setup at SS, +6.6 ps hold at FF),
the floorplan check (57.8% of the L), the cell-mix check (2.25% SLVT, no
banned cell), the view check and the latency table.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (release 1.0)
     - r18 (release 1.1)
   * - cells, synthesis / placed
     - 63,815 / 72,344
     - 77,995 / 88,413
   * - setup slack, func, SS / TT / FF (ps)
     - +123.8 / +349.4 / +392.4
     - +134.8 / +308.5 / +362.3
   * - worst hold (ps)
     - +7.1 (func, FF)
     - +6.3 (func, FF)
   * - IR drop
     - 2.29% (14.4 mV)
     - 2.34% (14.7 mV)
   * - power (mW)
     - 48.5
     - 51.5
   * - clock skew, latency (ps)
     - 23.9, 242
     - 32.2, 272
   * - dequeue rate, shallow rate
     - 1.996, 1.081
     - 2.000, 1.930
   * - mutants caught, all / control
     - 25 of 30 / 16 of 20
     - 26 of 30 / 15 of 20
   * - coverage, lines / branches
     - 99.558% / 98.818%
     - 98.985% / 98.189%

The head cache grew by about 13,900 cells with the capture and the shared
rows, and the setup slack at SS is 11 ps better than r15's, on the same
outline, pins and memory places. The mutant survivors on the new draw are
bit 1 of slot 11 of bank 1's release queue, which fills past eight rows
only while the bank's descriptor memory is denied for several cycles to a
burst of more releases than the eight head entries can send; the parity
term of the second closing row at base 1, a base that no flush leaves,
since an entry is flushed only with three or more open slots; an enqueue
lane's queue bit, read only while the lane holds no valid cell; and bit 30
of a 32-bit counter, which the counter's unit test covers from a preload.
Memory timing, power and IR figures rest on the typical-only memory views
and are estimates.

Release bars
------------

The same build was then judged with ``signoff run signoff/qm.toml
--release`` (46 minutes on ten threads), which compares the figures with
``runs/signoff.csv`` as well and allows nothing open.

::

   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       50 of 50 items passed
   SIGNOFF PASS qm: 30 passed; not applicable: frozen, antenna, levels, faults
