Runs
====

Runs r01 to r06 are the flow through global placement at the slow corner
(SS, ideal clocks, 35 ps setup uncertainty, 5% derates and 10% on the
memories), with scan flops swapped in. Runs r07 and r08 go on through the
clock tree to global route, which overflows in r07 and is clean in r08.
Runs r09 and r10 are routed in detail, streamed to GDS and judged by the
whole sign-off run, whose figures they give (WNS and TNS of the functional
mode at SS, and the worst hold of either mode at any corner). Cells are
those of the synthesized netlist, and utilisation is cells and memories
over the L after placement. DRC counts the deck's rules that a stock block
does not break. The memory views are typical-only, so every slack that
passes through a memory is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 8 18 12 9 9 10 8 8 6 12

   * - Run
     - Source
     - Stage
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Utilisation
   * - r01
     - working tree before the first RTL commit
     - placement
     - 116,556
     - -584
     - -2,396,000
     - +12
     - not run
     - not run
     - 57.8%
   * - r02
     - working tree, tail cache grown
     - placement
     - 152,647
     - -1,537
     - -8,755,000
     - +12
     - not run
     - not run
     - 67.0%
   * - r03
     - commit 8422e31 with the head side of 41929a3
     - placement
     - 72,408
     - -148
     - -2,556
     - -4.7
     - not run
     - not run
     - 55.9%
   * - r04
     - commit 75ed052
     - placement
     - 59,634
     - -46.7
     - -88
     - +7.7
     - not run
     - not run
     - 51.9%
   * - r05
     - commit f69570b
     - placement
     - 59,560
     - 0 (+121 on core_clk)
     - 0
     - +0.5
     - not run
     - not run
     - 51.8%
   * - r06
     - commit f95b52f
     - placement
     - 64,642
     - 0 (+80 on core_clk)
     - 0
     - +4.1
     - not run
     - not run
     - 53.6%
   * - r07
     - f6ff4b1, stages of 4af0bf3
     - global route (fails)
     - 64,642
     - -41.7
     - -41.7
     - -10.0 (FF)
     - 18 edges
     - not run
     - not measured
   * - r08
     - commit d2e8dc7
     - global route
     - 64,642
     - 0 (+71 on core_clk)
     - 0
     - +18.5 (SS)
     - 0
     - not run
     - 53.5%
   * - r09
     - working tree between 25f285f and 03aefc2
     - whole sign-off (fails)
     - 64,713
     - 0 (+171.6 on core_clk)
     - 0
     - -170.2 (shift)
     - 0
     - 2 rules (1,279 markers in 141 of 703 windows), router 0
     - not measured
   * - r10
     - commit db0a2b9
     - whole sign-off (fails on configuration)
     - 65,363
     - 0 (+167.9 on core_clk)
     - 0
     - +3.2 (shift, FF)
     - 0
     - 0, router 0
     - 53.6%
   * - r11
     - commit 47a8de4 on r10's layout
     - sign-off, rtl and crossings only
     - 65,363
     - not run
     - not run
     - not run
     - 0
     - not run
     - 53.6%
   * - r12
     - commit c8f4da3, fixed outline
     - whole sign-off (fails on the new directed runs)
     - 65,363
     - 0 (+167.9 on core_clk)
     - 0
     - +3.2 (shift, FF)
     - 0
     - 0, router 0
     - 53.6%
   * - r13
     - commit 41893f0, merged closure RTL
     - whole sign-off, not recorded (fails on mutants and the dequeue goal)
     - 64,266
     - 0 (+184.0 on core_clk)
     - 0
     - +5.1
     - 0
     - 0, router 0
     - not measured
   * - r14
     - commit 9dd87cf, clean clone
     - whole sign-off, stopped after slack failed (shift hold at FF)
     - 63,835
     - 0
     - 0
     - -9.9 (shift, FF)
     - 0
     - not reached
     - not measured
   * - r15
     - commit d51ccb1, clean clone, release 1.0
     - whole sign-off, recorded (open: mutants, dequeue goal)
     - 63,815
     - 0 (+123.8 on core_clk)
     - 0
     - +7.1 (func, FF)
     - 0
     - 0, router 0
     - 53.1%
   * - r16
     - commit 3bf9fff, release 1.1 RTL
     - whole sign-off, stopped after rebuilt failed (214 ports moved)
     - 78,015
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - not measured
   * - r17
     - commit 119f65b, pins held
     - whole sign-off, stopped after ir passed
     - 78,015
     - 0 (slack passed)
     - 0
     - passed
     - 0
     - not reached, router 0
     - not measured
   * - r18
     - commit 3485139, clean clone, release 1.1
     - whole sign-off, recorded, SIGNOFF PASS
     - 77,995
     - 0 (+134.8 on core_clk)
     - 0
     - +6.3 (func, FF)
     - 0
     - 0, router 0
     - 57.8%
   * - r19
     - commits 737d5f8 and 3485139, area of releases 1.0 and 1.1
     - area measurement of the routed netlists
     - 63,815 and 77,995
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - start 50.5% and 54.6%
   * - r20
     - working trees on release 1.1's RTL, synthesis settings and density
     - detailed route, views, ECO and ``--only`` sign-off checks
     - 73,627
     - 0 (+84.0 on core_clk)
     - 0
     - +3.9 (func, FF)
     - 0
     - 0 at density 0.50 (0.60 did not converge)
     - start 50.9%
   * - r21
     - commit 473d8fb, clean clone, release 1.2
     - whole sign-off, recorded, SIGNOFF PASS
     - 73,627
     - 0 (+84.0 on core_clk)
     - 0
     - +3.9 (func, FF)
     - 0
     - 0, router 0
     - start 50.9%
   * - r22
     - r21's build, and commit 1cadabc with the period at 1.000 ns
     - r21's layout timed at 1.000 ns; the 1.2 flow at 1.000 ns to detailed route, ``--only`` checks
     - 77,030
     - -166.0 on r21's layout; +37.2 on the new layout
     - -200,631; 0
     - +3.9; +7.0 (func, FF)
     - 0
     - 0, router 0
     - start 51.6%
   * - r23
     - commit 389e44c, clean clone, release 1.3 at 1.000 ns
     - whole sign-off, recorded, SIGNOFF PASS
     - 75,076
     - 0 (+33.8 on core_clk)
     - 0
     - +0.7 (FF, both modes)
     - 0
     - 0, router 0
     - start 51.3%
   * - r24
     - commit 91beb41 (design files of 389e44c), clean clone on a new machine
     - whole sign-off repeated, recorded, SIGNOFF PASS; release bars of qm and qm_eco
     - 75,076
     - 0 (+33.8 on core_clk)
     - 0
     - +0.7 (FF, both modes)
     - 0
     - 0, router 0
     - start 51.3%
   * - r25
     - commit 2de6dd3, release 1.4 base with spare cells, and tries on copies of one script each; the last is commit cc11e1b's placement
     - detailed route and the post-route hold repair; ten tries left 76 to 2,191 violations, the south-leg region none; not signed off
     - 75,736
     - +16.0 (flow's timing, SS, after the hold repair)
     - 0
     - +10.0 (flow's timing); memory inputs +18.5
     - 8, then 0 after repair
     - router 0
     - start 51.7% with spares
   * - r26
     - commit 4ab60cb, the base with the counter repair, beside the other repairs
     - whole sign-off as a trial, stopped in the revision's sign-off; found the tie nets, the spare flops and the revision's timing
     - 75,804
     - passed (slack 39 of 39)
     - 0
     - passed
     - 0
     - router 0
     - start 51.7% with spares
   * - r27
     - layout of commit c8bab99, sign-off of commit beba0cb, clean clone
     - whole sign-off, recorded, SIGNOFF PASS; kit-update check -20.3 ps
     - 76,038
     - 0 (+2.1 on core_clk)
     - 0
     - +8.4 (FF, both modes)
     - 0
     - 0, router 0
     - start 51.8% with spares
   * - r28
     - commit f457a43 and copies with deeper write-back queues
     - synthesis and the port-level case; no layout
     - 76,058 (copies up to 80,874)
     - not run
     - not run
     - not run
     - not run
     - not run
     - start 51.8%, copies 52.2% to 53.0%
   * - r29
     - layout of commit 4a38045, sign-off of commit e189d8e, clean clone
     - whole sign-off, recorded, SIGNOFF PASS; kit-update check -3.7 ps
     - 75,973
     - 0 (+13.1 on core_clk)
     - 0
     - +9.4 (FF, both modes)
     - 0
     - 0, router 0
     - start 51.97% with spares

Each run that decided something has a record of its own: First placements
(r01 and r02), Rewritten tail side (r03), Eight head-cache entries (r04), Tail
selection paths (r05), Lossless release (r06), First clock tree and global
route (r07), South-leg channel (r08), First detailed route and whole
sign-off (r09), Second whole sign-off (r10), Fixed outline and new
directed runs (r12), Merged RTL of the closure fixes (r13), Hold of the
register port's crossings in shift mode (r14), Release 1.0 sign-off of
the level (r15), Release 1.1 logic and the moved pins (r16), Release 1.1
with the pins held (r17), Release 1.1 sign-off of the level (r18),
Area of releases 1.0 and 1.1 (r19), Release 1.2 area recovery (r20),
Release 1.2 sign-off of the level (r21), Release 1.3 measurement at
1.000 ns (r22), Release 1.3 sign-off of the level (r23), Release 1.3
sign-off repeated (r24), Release 1.4 base with spare cells (r25), Trial
sign-off of the base with spare cells (r26), Release 1.4 sign-off of the
level (r27), Write-back depth for closes in step (r28) and Release 1.5
write-back queue and sign-off (r29). From r19 on, the utilisation column
gives the starting figure, the synthesized cells and the memories over the
L, which the floorplan check holds to 52%. Run r11 repeated the two
checks that r10 failed on its configuration, after the retimed registers and
the scan-output crossing were listed: ``rtl`` passed (7 of 7 items, 18 of
38,625 compare points resting on 20,000 random cycles) and ``crossings``
passed (8 of 8). Each whole run's figures are also written to
``runs/signoff.csv`` by the sign-off command. The kit-update ECO's runs are
numbered apart: e01 is the first, on r12's layout (First kit-update ECO),
e02 is release 1.0's, on r15's layout (Release 1.0 sign-off of the ECO),
e03 is release 1.1's, on r18's layout (Release 1.1 sign-off of the ECO),
e04 is release 1.2's, on r21's layout (Release 1.2 sign-off of the ECO), and
e05 is release 1.3's, on r23's layout (Release 1.3 sign-off of the ECO),
which r24 repeated with the same figures, and e06 is release 1.4's, on
r27's layout (Release 1.4 sign-off of the ECO), and e07 is release 1.5's,
on r29's layout (Release 1.5 sign-off of the ECO).
