First kit-update ECO (e01)
==========================

Run e01 applies the kit update to the routed layout of commit ca73b69 (the
layout of r10 and r12,
``build/flow/final.odb``) with ``make eco``. The update bans AOI and OAI
cells with a group of three or more inputs and the x1 SLVT flops, and raises
wire capacitance by 10% on M1 to M4 and by 5% on M5 to M7.
``scripts/kit_update.py prepare`` derives the updated kit from the installed
one at build time. It finds 85 banned cells by their names and Liberty
functions, removes the 45 of them that are LVT or SLVT from the ten Liberty
files of each corner (SS, TT and FF), scales the capacitance terms of the
extraction rules and of the platform's layer values, and writes a
replacement for each banned cell. A banned flop is replaced by the LVT flop
of the same function and footprint. A banned stack is split into AND (or OR)
gates for its groups of three and the allowed AOI, OAI, NOR or NAND cell that
takes their outputs.

The layout holds no banned cell, because synthesis and layout have barred
them from the start, so the ECO replaced nothing. Under the raised
capacitance every scene met setup and hold before the change, and repair
found three hold ends under the 8 ps margin. It inserted three BUFx2 hold
buffers, and six nets were routed again with no violation left. The ECO
database, DEF, netlist and GDS are in ``build/flow/eco/``.

::

   banned instances 0
   nets rerouted 6
   banned instances left 0
   pass  standard cells changed       3 (0.004%)  <= 6%
   pass  banned instances                      0  0
   pass  memories moved                  0 of 20  0
   pass  pins moved                     0 of 295  0
   pass  outline                            same  same

Worst slack in ps, from the ECO's own extraction with the updated rules:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func SS
     - +146.4
     - +146.4
     - +22.6
     - +22.6
   * - func TT
     - +311.0
     - +311.0
     - +14.1
     - +14.1
   * - func FF
     - +364.5
     - +364.5
     - +8.0
     - +8.1
   * - shift SS
     - +4,793
     - +4,793
     - +11.7
     - +11.7
   * - shift TT
     - +4,843
     - +4,843
     - +10.7
     - +10.7
   * - shift FF
     - +4,871
     - +4,871
     - +5.6
     - +8.1

Slew, capacitance and fanout limits had no violation before or after.

Three earlier tries were discarded. The first read the constraints with
ideal clocks, so the port budgets missed the tree's latency and hold at the
port registers read -230 ps. The second let hold repair pad ends that already
met the margin, and it resized 960 cells and added 924 buffers (2.5% of the
standard cells) for three ends. The third used the fractional-drive hold
buffers that the flow bars. The stage now reads the constraints after the
tree, keeps repair to the ends that miss and takes the flow's cell set.

The sign-off command judged the layout with ``signoff/qm_eco.toml``, which
times the updated Liberty and rules at every corner and holds the outline,
pins, pin order, ports and logic to the frozen layout. Timing, layout and
frozen passed (15 checks, antenna not applicable), and the rest was not run:

::

   PASS  frozen       5 of 5 items passed, 347 s
   PASS  slack        39 of 39 items passed, 1467 s
   PASS  electrical   13 of 13 items passed, 1460 s
   PASS  routing      6 of 6 items passed, 1843 s
   SIGNOFF PARTIAL qm_eco (not signed off): 15 passed; not applicable: antenna; not run: lock, ...

.. list-table::
   :header-rows: 1

   * - Sign-off slack (ps)
     - SS
     - TT
     - FF
   * - setup, func
     - +162.6
     - +335.9
     - +381.9
   * - hold, func
     - +22.7
     - +14.1
     - +7.5
   * - setup, shift
     - +4,786
     - +4,838
     - +4,866
   * - hold, shift
     - +16.5
     - +14.1
     - +5.0

It counted 3 cells added, none removed, resized or moved, and 6 nets routed
again. IR drop was 1.60% and clock skew 20.1 ps. The third try's layout had
passed the same checks with equal slack.

The replacement path was tried on a copy of the frozen layout in which three
SDFHx1 flops were made SLVT and two NOR2 and one NAND2 cells were redrawn as
AOI31 and OAI33 cells with tied inputs, of the same function, and routed.
The ECO found six banned instances, swapped the flops, split the stacks
into seven cells and left none. With the three hold buffers, 16 standard
cells changed (0.021%). Setup at func SS fell from +146.4 to +115.0 ps. That
trial found and fixed a fault in the reading of the replacement table.

Not checked on the ECO layout: equivalence with the RTL, gate simulation,
DRC and LVS, which whole sign-off runs cover. The split stacks of the trial
were not proved equal to the cells they replaced, beyond the truth tables
that ``tests/test_kit_scripts.py`` checks for every replacement.
