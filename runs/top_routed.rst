Routed top: clock trees and crossing registers
==============================================

The first routed top (official run 1, ``make THREADS=8 gds-top handoff-lane`` on the flow of commit 77e2b4e) reached
GDS, but the project's own flat checks on it (``make -k check-levels check-clocks check-gray check-flat-timing
check-slvt check-utilization`` with ``CHECK_TOP_STAGE=final``) failed five ways:

::

   FAIL insertion/func/core_clk   latest 709.0 ps at u_lane3/u_elastic.word_data[49]$_DFFE_PP_/CLK, mean 608.8 ps, 10479 sinks, limit 640 ps from the top port
   FAIL skew/func/core_clk        166.1 ps, earliest 542.9 ps at u_stream.u_fifo1.u_sram_high.u_macro/wclk, less 0.0 ps of the shared trunk, limit 120 ps
   FAIL insertion/shift/test_clk  latest 665.8 ps at u_config.hold[0][22]$_DFFE_PP_/CLK, mean 548.3 ps, 43603 sinks, limit 640 ps from the top port
   FAIL spread/u_lane0/tb_gray    178.8 ps (bit 17 late, bit 12 early), limit 100 ps
   FAIL setup/func/SS             WNS -224.6 ps, TNS -19153.7 ps, 760 failing endpoints, worst at u_lane2/u_settings.captured[29]$_DFFE_PP_/D

The flow's own route report gave -85.9 ps of setup, on ``cfg_data[26]`` into ``u_config.shadow_value`` behind five hold
buffers, after one hold pass on the global routes had added 2,661 buffers.

Causes
------

We traced each miss in timing sessions of our own on the flat layout (SS, extracted, late-derated arrival from the top
port):

- The trees were built to a mean of 610 ps on placement estimates. With 5% OCV a sink at a nominal 610 ps reads about
  640 ps late-derated, so the latest sink could not stay under the limit with any spread at all.
- The ``core_clk`` trunk to the four partitions was one 215 um net. The electrical repair after global routing put two
  buffers into it, which made lanes 0 and 3 35 ps later than lanes 1 and 2. Their core sinks then reached 704 to 709 ps.
- The latest top sink, ``u_config.hold[0][22]``, was a settings hold register placed in the west buffer column, on a
  leaf with a 100 ps wire.
- 28 of the 32 settings hold registers of each lane sat in that column, 140 um from the ``set_data`` pins on the
  partition's east edge. The top's part of the crossing took 568 ps against its 350 ps share.
- The Gray registers of every lane sat in one row below their partition, because the row search took only rows whose
  west end lay west of the SRAM halo, and the rows beside the SRAMs start 10 nm east of it.
- The top's flow never saw the settings miss. The partition view's setup arc at ``set_data`` is -320 ps (the lane's own
  path less its ``lane_clk`` insertion), which gave the top's 350 ps bound a required time of 670 ps and +102 ps of slack.
  Disabling the view's ``lane_clk`` arcs removes the path altogether, so the fix had to be physical.

Fix
---

- The register behind every crossing pin (``tb_gray``, ``set_req``, ``set_data``, 53 flops a lane) is found by tracing
  the pin's net back through buffers and inverters and fixed in the first strip rows east of the SRAM column, level
  with its pin. Rows beside the SRAMs now qualify, with their start snapped to the site grid.
- The ``core_clk`` branches of each pair of partitions hang on a tap between them, and the taps on the trunk, so no
  clock net runs the full 215 um. Every net from the clock ports through trunks, delay cells, muxes and gates is marked
  as a clock net, and the routing stage's repair leaves them alone.
- The tree targets, on the placement estimate, are 560 ps for ``core_clk`` and 550 ps for ``test_clk`` (mean of early
  and late), with a skew bound of 25 ps in the tree builder. The SRAM and partition branches carry allowances of 12 and
  15 ps, measured on the first routing.
- The east strip grew with an area growth factor of 1.17 in place of 1.16.

Official run 2 took the first three changes and brought every clock and Gray figure within its limit except a
``core_clk`` skew of 120.1 ps, made by the SRAM branches alone, whose pins landed -7 to +24 ps from the estimate. Run 3
(``make THREADS=6 gds-top``, commit b3eea07 with the top's flow changes uncommitted in the work tree, 5 min 23 s from
floorplan to GDS) added the fourth, and every flat check passed.

.. list-table:: Flat checks on the routed top, SS, extracted
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 3
     - Limit
   * - ``core_clk`` latest sink and skew
     - 709.0 ps, 166.1 ps
     - 604.9 ps, 111.3 ps
     - 640 ps, 120 ps
   * - ``core_clk`` mean sink
     - 608.8 ps
     - 545.5 ps
     - 
   * - ``test_clk`` latest sink and skew, ``shift``
     - 665.8 ps, 169.7 ps
     - 604.3 ps, 114.7 ps
     - 640 ps, 120 ps
   * - ``lane_clk0`` to ``lane_clk3`` latest sink and skew
     - 577.1 ps, 33.9 ps
     - 577.2 ps, 33.9 ps
     - 640 ps, 120 ps
   * - ``tb_gray`` spread, lanes 0 to 3
     - 178.8, 106.5, 125.9, 97.4 ps
     - 72.6, 67.1, 77.3, 96.8 ps
     - 100 ps
   * - ``tb_gray`` delay, worst lane
     - 454.1 ps
     - 297.8 ps
     - 500 ps
   * - Flat setup, ``func`` SS
     - -224.6 ps, 760 endpoints
     - +3.2 ps
     - 0
   * - Flat hold, ``shift`` SS
     - -8.0 ps, 3 endpoints
     - +25.0 ps
     - 0
   * - Flat hold, ``func`` FF and ``shift`` FF
     - +6.0 ps, +2.2 ps
     - +6.4 ps, +3.8 ps
     - 0
   * - Route stage setup WNS and TNS, flow constraints
     - -85.9 ps, -13,264 ps
     - +3.3 ps, 0
     - 0
   * - Top region utilization, routed
     - not reached
     - 61.5% of 16,855 um2
     - 62%
   * - SLVT, all levels
     - 9.7%
     - 9.5%
     - 28%

In run 3 the routed top holds 53,938 cells (8,022.4 um2) on a die of 194.51 by 285.39 um. The router ended with 0
violations and no unrouted net, and the global router left 5 gcell edges over their adjusted capacity, each with free
tracks. The target check passed at ``final`` on both levels once its chain trace followed repeaters of any depth (commit
b3eea07). The elastic pointers of the partition stay at 60.2 ps of spread and 239.3 ps of delay.

Margins are thin in four places: ``tb_gray`` spread on lane 3 (96.8 ps), ``core_clk`` skew (111.3 ps), flat ``func``
setup at SS (+3.2 ps) and ``shift`` hold at FF (+3.8 ps). The tree's mean now sits near 546 ps, well below the 600 to
620 ps band that the specification then gave. That band cannot pass the 640 ps limit under 5% OCV, and the
specification now states the limit on the latest late-derated sink instead. A shorter tree costs the ports margin
against the neighbours' 640 ps, which run record Port timing against the neighbours' clock measures on this layout. The
flow still cannot see the settings crossing at the top, because of the view's arc, so only the flat check holds it.
Runs 4 and 5, rebuilt on the lane lock change, are recorded in ECO stage on the routed top.
