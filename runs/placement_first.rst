First placement of both levels
==============================

The first full-size flow run took both levels through synthesis, floorplan, power grid and placement, and the
partition through a first clock tree, from commit cc0303e with ``make ci``. It decided the tracker count and showed
that the RTL meets the clock at placement.

- Synthesis gave 37,292 cells for the partition at ``TRACKERS`` = 10 and 3,640 cells a tracker. Placement added 3.4%
  (38,551 cells), so even the largest accepted count stays below the 56,000 placed cells of the plan, and 10 is the
  nearest value in the range of 3 to 10.
- The partition placed at 57.0% on a 146.9 by 73.4 um core. Setup slack at SS was +11.1 ps, SLVT 9.5%. After the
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

Not run here: hold at the fast corner, routing, extraction, and the top's clock tree. The top's own cell count is 32%
above the plan's estimate; the specification records it, and no logic was cut or padded.
