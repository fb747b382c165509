Top placement on the routed partition
=====================================

The top was placed again on the views of the routed partition at commit 08db220 (``make synth-top floorplan-top pdn-top
place-top check-targets-top``, with the top's flow in the work tree). It fixed the die for the outline rule of the
Plover-CDR specification, section Partition outline and die.

The die now follows from the top's whole region, the core less the four partitions, which should end at 62%. The east
part is sized for the synthesized top cells, every flop at its scan twin, times 1.16 for growth, plus the eight SRAMs.
With a growth factor of 1.10 the region already stood at 60.8% after placement, before any tree or routing. The first
floorplan also snapped lane 0's partition 36 nm above the core, which the flow's macro check counted. The core now has
one spare row and the partitions are placed from the south, so the die is one row taller than the partitions, channels
and margins alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit cc0303e
     - Routed partition's views
   * - Die
     - not recorded
     - 194.13 by 285.39 um
   * - Partition outline
     - 149.04 by 75.60 um
     - 136.08 by 69.12 um
   * - Cells placed, cell area
     - 47,366, 7,325.5 um2
     - 47,801, 7,451 um2
   * - Top region utilization after placement
     - 45.9%
     - 58.5% of 16,748 um2
   * - Setup WNS and TNS at SS
     - +25.3 ps, 0
     - +19.0 ps, 0
   * - SLVT
     - 7.8%
     - 7.0%
   * - ``macro_violations``
     - 
     - 0 (1 before the spare row)

The worst setup path runs from ``u_stream.u_deskew.snapshot`` to ``g_lane[*].upper_next[22]`` through 16 cells. The
placement report counted 4 unconstrained endpoints, the partitions' ``test_mode`` pins, which the views give a check arc
and the flow constraints left free. Its 520 constant endpoints are the SRAMs' write masks, tied high. The target check
and sign-off's early run (lock, placement, exceptions, sdc, constrained) passed.

The flat checks on the top placed on these views found its Gray registers far from the partition pins. ``tb_gray``
spread by 276 to 326 ps against 100 ps, its delay reached 535.1 ps against 500 ps, and the settings crossing missed by
93.7 ps in the top's share (run record Settings crossing). The top's placement script now fixes each lane's 20 Gray
flops (``u_timebase.u_tb_grayK.count_gray``) bit by bit in the first rows east of the SRAM column, level with the
partition's ``tb_gray`` pins. Placed again on the same partition views, the Gray buses are back within their limits,
with the top's clocks still ideal and its parasitics estimated from placement (``make check-gray-flat``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Gray registers placed freely
     - Gray registers beside the pins
   * - ``tb_gray`` spread, lanes 0 to 3
     - 275.9, 290.4, 315.2, 325.6 ps
     - 83.6, 86.8, 86.6, 83.3 ps
   * - ``tb_gray`` delay, worst lane
     - 535.1 ps
     - 385.8 ps
   * - Cells placed, cell area
     - 47,801, 7,451 um2
     - 47,591, 7,448 um2
   * - Setup WNS at SS
     - +19.0 ps
     - +24.6 ps
   * - Unconstrained endpoints
     - 4
     - 0

The flat settings crossing has not been timed again on the new placement.

Not built yet: the top's clock tree, which needs its own buffered trunk from the east port to the four partitions'
``core_clk`` and ``test_clk`` pins, routing, GDS and the whole sign-off run of the top. The tree stage stops at the top
(``CTS-0056``, a net of ``-clk_nets`` not found) because the shared tree script builds the clock gates' net list with a
bracket missing, which the partition, having no clock gate, never reached. A scratch tree with that corrected, outside
the project's build, reached +1.4 ps of setup and +5.1 ps of hold at SS and a mean ``core_clk`` insertion of 608.7 ps at
the top's flops, but put ``test_clk`` at the partition pins up to 23 ps past the top's 150 ps share and left the SRAM
clock pins to be balanced. A scratch IR estimate on the placement gave 1.03% on VDD and 1.44% on VSS away from the clock
mux, but before the tree the mux alone drives the clock net, so its own rail segment reads 14% and 22%, and only
sign-off's IR check on the routed top will judge it.
