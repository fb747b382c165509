Partition power grid pitch
==========================

The first partition grid had M5 straps every 5.4 um. A static drop estimate on the partition after its
first clock tree (``build/plover_lane/4_cts.odb``, RTL of 08:50 at ``TRACKERS`` = 10) showed hot spots
above the partition's share of 0.5%, so the grid was made denser before routing.

The estimate used the router's own grid analysis at TT with 0.15 input activity, fed at every M6
strap, as sign-off feeds a partition over its M6 pins. It gave 56 mW for the partition. The worst
spots were clusters of adders in the trackers, where the current of one rail segment has to climb the
single-cut via stack from M2 to M5. The rail and stack drop falls with the M5 pitch, while wider M5
straps helped little:

.. list-table::
   :header-rows: 1

   * - M5 pitch (um)
     - M5 width (um)
     - M6 pitch (um)
     - Worst drop
     - Mean drop
   * - 10.8
     - 0.12
     - 2.7
     - 1.94%
     - 0.34%
   * - 5.4
     - 0.12
     - 2.7
     - 0.87%
     - 0.14%
   * - 5.4
     - 0.216
     - 2.7
     - 0.72%
     - 0.08%
   * - 3.24
     - 0.12
     - 2.7
     - 0.62%
     - 0.07%
   * - 2.7
     - 0.12
     - 2.7
     - 0.54%
     - 0.05%
   * - 2.16
     - 0.12
     - 2.16
     - 0.45%
     - 0.04%

The grid now has M5 and M6 straps every 2.16 um. The M5 straps take about 15% of that layer's tracks.
A trial global route of the partition after the tree (M2 to M5) still ended without overflow, at
19%, 27%, 41% and 15% use of M2 to M5.

After the outline was reduced to end near 68% routed (first placement at 64.4% on a 138.24 by
69.12 um core), the same estimate gave 0.40% worst and 0.04% mean with the 2.16 um grid, and the
trial global route again ended without overflow (21%, 31%, 44% and 18% use of M2 to M5).

The estimate is not sign-off. Its activity is a fixed input rate, not the workload's, and its
resistances are the platform's. Sign-off's static IR check on the routed partition (136.08 by 69.12 um,
same grid) judged it in the first whole sign-off run, with the activity of ``+test=workload`` at TT:

.. list-table::
   :header-rows: 1

   * - Run
     - Power
     - Worst drop, VDD
     - Worst drop, VSS
   * - Grid estimate, 0.62 outline after the tree
     - 56 mW
     - 0.40%
     - 
   * - Sign-off, routed partition
     - 25.4 mW
     - 0.165% (1.15 mV, at a clock buffer)
     - 0.162% (1.14 mV)

Both drops are well within the partition's share of 0.5%. Sign-off feeds the partition with ideal supplies at
its 31 M6 pin shapes on each rail, so the top's drop to those pins comes on top and is judged at the top.
