Routed partition
================

The partition's utilization target is 68% on the routed layout (Plover-CDR requirements, item 7), and the outline is
sized to reach it, not merely to stay below it. The plan's first placement near 55% assumed 8 to 24% of growth from the
scan netlist to routing. The build at commit cc0303e placed at 57.0% and reached only 57.9% after its tree, a growth of
4.0% in area from synthesis (every flop at its scan twin) to the tree. At that rate the routed partition would have
ended near 60 to 62%.

We therefore raised ``first_utilization`` in steps and measured each. At 0.64 the partition placed at 66.4% and reached
67.5% after its tree, which left too little for routing before any routed growth was known, so the next build started at
0.62 (140.40 by 71.28 um). Its trial global route ended without overflow and its tree at 65.4%. With the routing stage
in place, the growth from synthesis to the routed layout came to 4.3%, and 0.64 again gave the final outline of
136.08 by 69.12 um.

.. list-table:: Partition utilization by outline
   :header-rows: 1

   * - ``first_utilization``
     - Outline
     - Floorplan
     - Placed
     - After the tree
     - Routed
   * - 0.55 (commit cc0303e)
     - 149.04 by 75.60 um
     - 55.6%
     - 57.0%
     - 57.9%
     - not routed
   * - 0.62
     - 140.40 by 71.28 um
     - 62.8%
     - 64.4%
     - 65.4%
     - not routed
   * - 0.64
     - 136.08 by 69.12 um
     - 64.7%
     - 66.1%
     - 67.0%
     - 67.4%

The routed run (``make route-lane final-lane gds-lane views-lane``) ran on the RTL of commit 82ec044 with the tracker
and winner edits that 08db220 later committed, the flow constraints of c56728c, and the routing, extraction and GDS
stages before they were committed. Routing repairs setup and hold on the global routes at SS and FF together with a
10 ps hold margin, inserts fill and decap, and routes M2 to M5. Extraction uses the kit's rules.

.. list-table:: Routed partition, SS unless noted
   :header-rows: 1

   * - Stage
     - Cells
     - Area
     - Utilization
     - SLVT
     - Setup WNS, TNS
     - Hold WNS
   * - Synthesis
     - 35,429
     - 5,766 um2
     - 
     - 16.5%
     - 
     - 
   * - Placement
     - 36,867
     - 5,892 um2
     - 66.1%
     - 8.7%
     - +13.9 ps, 0
     - 
   * - Clock tree
     - 37,202
     - 5,976 um2
     - 67.0%
     - 8.7%
     - +2.5 ps, 0
     - +6.4 ps
   * - Routed, extracted
     - 37,750
     - 6,012 um2
     - 67.4%
     - 11.3%
     - +6.4 ps, 0
     - +10.1 ps, SS and FF

The router ended with 0 violations. Its global-route congestion report names one gcell with 11 of 10 horizontal tracks
in use, near the partition centre. Hold repair added 746 buffers at FF. Equivalence checking of the final netlist
against the RTL passed, and the whole flow from RTL to views and GDS took about 4 minutes on 8 threads.

The project's own checks on the routed layout with its extracted parasitics (``make check-clocks check-gray-partition
check-slvt check-utilization``) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - ``lane_clk`` insertion from the pin, latest and mean, and skew
     - 604.8 ps, 559.0 ps, 36.5 ps
     - 610 ps latest, 120 ps
   * - ``core_clk`` insertion from the pin, latest, and skew
     - 169.9 ps, 8.3 ps
     - 210 ps, 120 ps
   * - ``test_clk`` insertion in the lane domain, latest and mean
     - 470.9 ps, 419.9 ps
     - 490 ps latest
   * - ``tb_gray`` spread and delay from the pins
     - 4.8 ps, 45.1 ps
     - 30 ps, 150 ps
   * - Elastic write pointer spread and delay
     - 78.9 ps, 199.2 ps
     - 100 ps, 500 ps
   * - Elastic read pointer spread and delay
     - 40.3 ps, 243.3 ps
     - 100 ps, 500 ps
   * - SLVT share
     - 11.3%
     - 28%
   * - Utilization
     - 67.4%
     - 68%

The insertion limits are the partition's shares, 640 ps less what the top adds before the pin. The check first gave a
``test_clk`` skew of 51.2 ps here, but it took credit for a shared trunk that ``test_clk`` does not have, since it
reaches the lane and core sinks through two different muxes. Corrected, the skew on the next routed build was 81.8 ps,
within 120 ps. The write pointer spread grew from 31.7 ps after the tree to 78.9 ps routed, between bits 0 and 1. Not
run on this layout: the flat checks, because the top was not yet built on these views, and the chain items of the target
check, which do not yet trace a chain's clock through the tree's delay cells. The whole sign-off run on this layout is
recorded in Shift hold at the partition's crossings.
