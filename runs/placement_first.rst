First placement of both levels
==============================

The first full-size flow run took both levels through synthesis, floorplan, power grid and placement, and the partition
through a first clock tree, from commit cc0303e with ``make ci``. It confirmed the tracker count and showed that the RTL
meets the clock at placement.

- Synthesis gave 36,677 cells for the partition at ``TRACKERS`` = 10, 5,967 um2 with every flop at its scan twin.
  Placement added 5.1% (38,551 cells), so the partition stays far below the 56,000 placed cells of the plan, and 10
  remains the nearest value in the range of 3 to 10 (run record Trial synthesis and the choice of TRACKERS).
- The partition placed at 57.0% on a 146.88 by 73.44 um core. Setup slack at SS was +11.1 ps, SLVT 9.5%. After the
  first clock tree, setup was +12.2 ps and hold +9.4 ps at SS.
- The top placed with the partitions' views from that tree, at 45.9% of its own region, setup slack +25.3 ps, SLVT
  7.8%, and 47,366 cells of its own against the plan's estimate of 36,000.
- The floorplan and scan target check passed at both levels, and failed as intended on its bad floorplan case.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Utilization
     - WNS (ps)
     - SLVT
   * - plover_lane
     - 38,551
     - 57.0%
     - +11.1
     - 9.5%
   * - plover_top
     - 47,366
     - 45.9%
     - +25.3
     - 7.8%

The partition's growth from synthesis to the tree was 4.0% in area, far below the plan's 8 to 24%, so at this outline
the routed partition would have ended near 60 to 62% against its 68% target. The outline was reduced for that (run
record Routed partition).

Not run here: hold at the fast corner, routing, extraction, and the top's clock tree. Timing after placement used
parasitics estimated from placement. The top's own cell count is 32% above the plan's estimate. The specification
records it, and no logic was cut or padded.
