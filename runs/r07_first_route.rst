First clock tree and global route (r07)
=======================================

The stages after placement ran on the design of f6ff4b1 with the scripts
of 4af0bf3. Scan stitching and the clock tree complete, and global route
does not.

Stitching by location gives eight chains of 1,518 to 1,519 flops, 12,150 in
all. The 56 reg_clk flops end chain 3 behind the lockup latch, no chain ends
on a synchroniser's first stage, and the four reset-synchroniser flops stay
out. ``scan_en`` drives a buffer tree. The chains were traced from each
``scan_out`` back to its ``scan_in`` in an earlier layout of the same
scripts and found whole. The flush simulation of the routed netlist is not
yet written.

The core_clk tree has 12,101 sinks with a latency of 291 to 309 ps and 18
ps of skew between registers. The 272 core_clk registers on port paths lie
within 10 ps of their mean of 294 ps, and the 51 reg_clk port registers
within 0.3 ps. The memories' clock pins stay on the tree. Taken off and hung
on the nearest leaf afterwards, they arrived up to 120 ps late and took
2,224 hold buffers instead of 720.

Global route stops on 18 overflowing edges (M2 3, M6 15)::

    [ERROR GRT-0116] Global routing finished with congestion.

About 1,416 nets must cross the line at x = 210 um, at the west end of the
south leg's bank group, where the router counts 1,100 to 1,430 tracks. The
group's slot memories stand the leg's full height, so only M6 crosses them.
The plan foresees this case: the group moves east and the response stage
moves into its channels. A route allowed to keep its congestion, for
measurement only, gave the figures below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow
   * - stitch
     - 0
     - -8.2 (repaired at the tree)
     - not run
   * - clock tree
     - 0
     - +15.0
     - not run
   * - global route, congestion kept
     - -41.7 (one endpoint)
     - +19.5 (SS), -10.0 (FF, memory inputs)
     - 15 edges

The fast-corner hold misses at the memories' data inputs show that repair
at the slow corner alone does not cover them. Detailed routing was not
started, since the global route overflows.
