Second whole sign-off (r10)
===========================

Run r10 rebuilt the level from commit db0a2b9 (RTL of e410c25) to GDS and
ran the whole sign-off with ``--record``. Against r09 the supply mesh has
M6 and M7 straps, the reg_clk tree is brought to core_clk's latency, every
port has a buffer, the shift constraints hold both resets off, the memory
views carry no power of their own and the feed points sit on M9 at the
50 um bump pitch. The RTL adds the reserve of one block per queue, head
reads first at the banks and in each head channel, and clock gates on the
tail-cache entry rows.

::

   PASS  drc          (0 violations; 144,083 markers in rules that stock blocks break too)
   PASS  slack        39 of 39 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   FAIL  rtl          fail registers: 1489 of 12185 registers' next states differ from the RTL:
                      u_head_side.u_head_cache.release_valid[1][0], ... u_tail_side.u_allocator.g_bank[0].u_bank.access_next[0] ...
   FAIL  crossings    fail unlisted/func: 1 crossings with no [[crossing]] entry:
                      u_csr.request_data[1] (reg_clk) to scan_out[7] (core_clk)
   OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   OPEN  goals        bench_enqueue_cells_per_cycle: 1.973, bench_dequeue_cells_per_cycle: 1.959
   SIGNOFF FAIL qm (not signed off): 24 passed; failed: rtl, crossings; open: mutants, goals

The ``rtl`` misses lie in the allocator banks (185 or 186 registers each:
release queue, ready-block stack, descriptor channel) and in two head-cache
release flags. The gate simulation of the routed netlist passes every run,
the netlist equals the synthesized one, and the equivalence checker proves
the routed netlist equal to the RTL from reset (``make equiv-final``, 50 s,
EQUIVALENT). Synthesis simplified those registers with their reachable
counts (at most 20 queued releases, two ready blocks), which a comparison of
next states from any matching state cannot follow, so the configuration
lists them as retimed with that reason. The crossing miss came from the
stitch ending a chain on another reg_clk flop of the register port than in
r09, and the scan-output entry now names all of them. Both changes are
configuration only. On this layout both checks then passed (run r11 in
``runs/runs.rst``).

::

   PASS  crossings    8 of 8 items passed, 272 s
   PASS  rtl          7 of 7 items passed, 2135 s
           note: not a full proof: 18 of 38625 compare points rest on 20000 random cycles

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - setup slack, func, SS (ps)
     - +171.6
     - +167.9
   * - worst hold (ps)
     - -170.2 (shift, crossings)
     - +3.2 (shift, FF)
   * - hold, func, FF (ps)
     - not reached
     - +7.5
   * - DRC rules beyond a stock block's
     - 2
     - 0
   * - router markers
     - 0
     - 0
   * - power (mW)
     - 101.8 (kit macro views)
     - 47.9 (32.4 in macros)
   * - static IR drop
     - not run with feed points
     - 1.59% (10.0 mV)
   * - clock skew, latency, port skew (ps)
     - not recorded
     - 19.8, 282, 9.5
   * - placed cells, including buffers and taps
     - not recorded
     - 75,339
   * - gated registers
     - 2,336 of 12,155
     - 4,384 of 12,155 (45 clock gates)
   * - SLVT share of cells
     - not recorded
     - 1.52%

The kit-update check on this layout (``make kit-update``) gives setup
+146.4 ps at SS against +159.2 ps with the kit as installed, hold +22.6 ps
at SS and +8.0 ps at FF, and no banned instance. The scan flush passes on
all eight chains and the four-state run finds no unknown control output
after reset, on the netlist and on the RTL.

Not checked here: a whole run after the two configuration changes, and the
routed design under the updated kit by the sign-off command itself, which
waits for the ECO configuration. The power and IR figures rest on the
typical-only memory views and the requirements' macro powers, so they are
estimates.
