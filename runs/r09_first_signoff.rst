First detailed route and whole sign-off (r09)
=============================================

The route stage repairs hold with the SS and FF libraries loaded together
(margin 8 ps), fills the rows and routes in detail. On run r08's global
route the router left 406 markers. Nearly all lay on the pin edge of the
four queue-state memories, whose pins stand three M4 tracks apart next to
the ends of the memory's 96 nm supply stripes. The router reached many of
them with a V4 via on the pin, whose M4 enclosure broke the wide-metal
spacing to those stripes (184 spacing, 113 end-of-line, 46 short and 24
end-of-line keep-out markers on M4). The other 38 were the notch pins, which
lay 36 nm (M4) and 24 nm (M5) off their tracks.

::

   Violations left: 184 Metal Spacing on M4, 113 Lef58SpacingEndOfLine on M4, 46 Short on M4,
     24 Lef58EolKeepOut on M4, 20 RightWayOnGridOnly on M4, 18 RightWayOnGridOnly on M5, 1 Cut Spacing on V4.
     14 at ( 16.26 15.90 ) - ( 16.31 16.86 ): pins or wires hemmed in by obstructions or supply wires

The floorplan now blocks M3 and M5 in a strip from 0.1 um inside to 0.3 um
past the state memories' pin edge, so every pin leaves on M4 before it
turns. Rerouting the state-memory nets alone with the strip left 40
markers: the notch pins and two spacing markers between the two stacked
descriptor memories of each north bank pair, whose lowest pin sits 48 nm
above the other's top stripe. The notch pins are now snapped to their
layer's tracks, and the stacked descriptor memories stand 1 um apart. The
next full run routed with no marker.

The first whole sign-off run then judged this layout. The layout was built
while the reserve and bank-priority change was being copied into the tree,
so it is older than the RTL that the run read, and the ``rtl`` check failed
on 1,482 registers for that reason alone. The bench's full-buffer run failed
too, because the testbench still expected R = 20, and coverage, mutants and
gate simulation stop on a failing run. The other misses were the layout's
own:

::

   FAIL  drc          fail rule/M6.W.2: 1076 of 'Max. vertical width of M6 : 640nm'
                      fail rule/V7.M7.EN.1: 203 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
   FAIL  slack        fail removal/shift/SS: -0.070095 ns, core_rst_n to u_core_reset.first$_DFF_PN1_/SETN
                      fail hold/shift/SS: -0.17021 ns, u_csr.request$_DFFE_PP_/QN to u_csr_core.u_request_sync.first$_SDFF_PP0_/D; 15 of 26047 endpoints miss
                      fail output_hold/shift/SS: -0.034553 ns, u_csr.u_ready_sync.data_out$_SDFF_PP0_/QN to scan_out[3]
   FAIL  electrical   fail port_buffers: 49 ports meet logic with no buffer or pad between
   FAIL  structure    fail latch: scan_lockup; fail unread_input: csr_wdata[3] to csr_wdata[31]
   FAIL  crossings    fail unlisted/func: 55 crossings with no [[crossing]] entry

Causes and fixes:

- The grid joined the M5 straps to the M8 mesh by stacks that skipped M6
  and M7, so each stack left an M6 pad as tall as the 1.6 um M8 strap, and
  the generated V7 cuts had no M7 enclosure. M6 straps (0.288 um) and M7
  straps (0.544 um) at the mesh pitch now carry the stack.
- In shift mode core_clk and reg_clk come from one edge, and the reg_clk
  tree (about 59 ps) was about 210 ps shorter than the core_clk tree, so
  the register port's crossings into core_clk and the scan output behind
  the reg_clk flops missed hold. Buffers at the reg_clk root now bring its
  mean latency to within 20 ps of core_clk's. The shift constraints hold
  both resets inactive, as a tester does while the chains shift.
- buffer_ports now puts a buffer on every port before global placement.
- The configuration lists the lockup latch, the unused write-data bits
  (no writable field lies above bit 2), the resets, the handshake
  synchronisers and the data qualified by them.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 route, first detailed route
     - r09
   * - router markers
     - 406
     - 0
   * - setup slack at SS, sign-off (ps)
     - not run
     - +171.6
   * - worst hold, sign-off (ps)
     - not run
     - -170.2 (shift mode, crossings)
   * - DRC rules beyond a stock block's
     - not run
     - 2 (1,279 markers in 141 of 703 windows)
   * - power, kit macro views (mW)
     - not run
     - 101.8

Not checked in this run: IR drop with the feed points at the bump pitch
and the power without the macros' own power groups, which came with the
next run, and the rate goals, measured here with the old workload (1.497
and 0.897 per cycle).
