=============================
Plover-CDR integration notes
=============================

Plover-CDR is delivered as one hard block, ``plover_top``, built in ASAP7 for 1.406 GHz. It contains four placed copies
of the hardened lane partition ``plover_lane`` and eight ``fakeregfile_128x64`` SRAMs. The chip sees only the top's
ports. The partition views are handed over as well, because the top's timing and layout are built on them.

Hand-off views
==============

Every view comes from one clean run of ``make signoff`` on a fresh checkout. The partition's routed views (GDS, LEF,
Liberty at three corners, netlist and SPEF) are built by ``make handoff-lane``, and the top is placed on them. The top's
own routed views have not been built yet.

.. list-table::
   :header-rows: 1

   * - View
     - ``plover_top``
     - ``plover_lane``
   * - Layout
     - GDS with the partitions and SRAMs merged
     - GDS
   * - Abstract
     - LEF
     - LEF, used by the top
   * - Timing model
     - Liberty at SS, TT and FF, one corner a file
     - Liberty at SS, TT and FF, used by the top
   * - Netlist
     - routed Verilog, partitions as instances
     - routed Verilog
   * - Parasitics
     - SPEF at each corner
     - SPEF at each corner
   * - Constraints
     - SDC for ``func`` and ``shift``
     - SDC for ``func`` and ``shift``
   * - Reports
     - sign-off report, insertion, skew and Gray-bus reports
     - the same

Each timing model is written in a session with that corner alone, so a fast view never carries the slow corner's
clock-to-output. The SRAM has a typical timing view only. Every figure that rests on it, at any corner, is an estimate.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Edge
     - Insertion at SS, budget
     - Insertion, measured
   * - ``core_clk``
     - 1.406 GHz
     - east, centre
     - mean 600 to 620 ps, latest sink 635 ps
     - not measured yet (the top has no tree yet)
   * - ``lane_clk0`` to ``lane_clk3``
     - 1.406 GHz each
     - west, at mid-height of lane k's band
     - mean 600 to 620 ps, latest sink 635 ps
     - from the partition pin only, see Figures
   * - ``test_clk``
     - 200 MHz
     - east
     - mean 600 to 620 ps in every domain, latest sink 635 ps
     - from the partition pin only, see Figures

Insertion is counted from the top port to the clock pins of the registers and SRAMs. Skew within each domain is at most
120 ps, and the trees aim at 60 ps. The lane clocks drive the partition pins with no top buffer, since each drives a
single pin. The breakdown of each budget is in the Plover-CDR specification, section Clock insertion and skew.

The front-end and acquisition-memory neighbours balance their own clocks to 640 ps of insertion. The port budgets below
count from the clock at the block's registers, so they hold at a neighbour only when both trees have about the same
insertion. We therefore build every functional tree to just under 640 ps rather than as short as possible. The chip must
bring each clock to the block's port and to the neighbour's port at the same time, and any difference there comes off
the port budgets one for one.

A tree shorter than the neighbour's by d moves d of hold margin off every output and d of setup margin off every input.
Every port is therefore timed twice at every corner, for setup and hold, with the same budgets: against the block's own
mean clock arrival, as sign-off times it, and against an outside clock with the neighbours' 640 ps of insertion at SS,
scaled at TT and FF by the ratio of the block's own mean insertion at that corner to that at SS. The second check is the
project's own port timing script (``make port-timing``). It has run on the partition after its tree, and not yet on a
routed layout or on the top.

Ports
=====

Budgets are for ``func``, counted from the mean clock arrival at the block's registers. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and every output loads 10 fF. The minimum input and output delays are 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Budget outside
     - Left inside the block
   * - Lane k input
     - ``lane_hsk[15:0]``, ``lane_lp_dpk``, ``lane_lp_dnk``
     - west, in lane k's band, in lane order
     - 320 ps input delay
     - 711 - 320 - 20 = 371 ps to the port register's setup
   * - Configuration
     - ``cfg_valid``, ``cfg_data[31:0]``, ``cfg_last``, ``cfg_ready``
     - east
     - 355 ps input and output delay
     - 336 ps
   * - Output stream
     - ``out_*``, ``out_ready``
     - east
     - 285 ps input and output delay
     - 406 ps
   * - Trigger
     - ``trig_valid``, ``trig_slot[7:0]``, ``trig_tag[47:0]``
     - east
     - 285 ps output delay
     - 406 ps
   * - Resets
     - ``core_rst_n``, ``lane_rst_n0`` to ``lane_rst_n3``
     - east, and west in each lane's band
     - asynchronous
     - 
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in[79:0]``, ``scan_out[79:0]``
     - east
     - timed in ``shift`` at 200 MHz
     - 

The amount left inside is the period less the outside budget and the 20 ps setup uncertainty. It holds the port buffer,
the route to or from the port register and that register's setup time or clock-to-output. Every input and output has a
buffer at the port. The lane input buffers stand in a 3 um column of top rows west of the partitions, so the route from
a lane pin to its partition is a few microns.

Each partition's own port budgets follow from these, less the top's buffer and route on the way (Plover-CDR
specification, Partition port budgets).

Power
=====

The block has one supply pair, VDD and VSS, with pins on M9 over the whole block. It must be fed on a bump pitch of
50 um or less. The top's mesh runs up to M9, with M8 and M9 straps over the SRAM column. The partitions take their
supply on M6 pins across their whole area.

Static IR drop may be at most 3% of the supply on each rail, from the M9 pins to any cell. The partitions' drop adds to
the top's, so the 3% is shared as 2.5% in the top and 0.5% inside a partition. The chip's own drop to the M9 pins is
outside this share. Each SRAM is taken at 3 mW. A routed partition draws 25.4 mW on the sustained workload at TT and
drops 0.165% inside itself (sign-off's power and IR checks in the partition's first whole sign-off run). The top's power
and drop have not been measured yet.

Floorplan
=========

The die follows from the measured areas and is fixed at RTL freeze (Plover-CDR specification, Partition outline and
die). The top's placement on the routed partition at commit 08db220 gives 194.13 by 285.39 um. Its west edge faces the
front-end die area.

- The four partitions (2:1, 136.08 by 69.12 um each) stack along the west edge in lane order, lane 0 at the north,
  with channels of 2.16 um between them (the limit is 12 um).
- Each lane's two SRAMs stand one above the other just east of its partition, mirrored so that their pins face east.
- The packet logic fills the east strip, next to the output, configuration and test ports. ``core_clk`` enters at the
  centre of the east edge.
- The top routes signals on M1 to M7, and over a partition only on M6 and M7, since the partition uses M1 to M5.

A partition's outline is a whole number of rows (0.27 um) high and of sites (0.054 um) wide, so that its rows line up with
the top's. Its supply pins are on M6 only, and its signal pins on M4 at the west and east edges. The lane pins sit at a
1 um pitch around ``lane_clk`` at mid-height of the west edge. The timebase and settings pins sit in the north 8 um of
the east edge, above the SRAM pair, and the lane word and scan pins fill the rest of that edge in bit order.

Resets
======

The resets are asynchronous at the ports and active low. Inside, each is synchronized to its domain's clock, so it takes
effect 3 to 4 clock edges after the port falls and ends 3 to 4 edges after the port rises.

- At power-up, assert every reset together for at least 16 cycles with every clock running. The resets may be released
  in any order.
- Each reset may also be asserted alone, for at least 16 cycles of every clock of its domain's logic (Plover-CDR
  interface, Resets).
- After a core reset the block drops configuration words up to the next ``cfg_last``, so the host sends one word with
  ``cfg_last`` (any value) before its first real packet.
- ``test_mode`` changes only while every reset is asserted.

Test
====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` and the lane clocks
   * - ``shift``
     - 1
     - 1
     - ``test_clk`` at 200 MHz in every domain

There are 80 chains. Chains 16k to 16k+14 run through the lane domain of partition k and chain 16k+15 through its core
side, and chains 64 to 79 through the top's own logic. Each chain stays within one clock domain and holds at most 1,000
flops, so it needs no lockup latch. In ``func`` each scan port is timed against its own chain's clock only. The reset
synchronizers' flops are not on a chain. ASAP7's scan flop has only an inverting output, so a chain can invert. Hold the
resets released during shift.

Capture (``test_mode`` = 1, ``scan_en`` = 0) is not a signed-off mode. Paths within a domain are covered by ``func`` at a
far shorter period, but paths between domains are not timed in capture, and a capture pattern must not rely on them.

Figures
=======

The partition's figures come from its routed layout at commit 08db220, with parasitics extracted by the kit's rules,
and its IR drop from the whole sign-off run of the routed layout before it. The top is placed on that partition's views
but has no tree yet, so its clocks are ideal and its parasitics estimated from placement, and the flat figures are not
final. ``make check-gray`` ran on the top's placement with its Gray registers fixed beside the partition pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Run
   * - Lane clock insertion in the partition, from its pin, latest sink
     - 610 ps (640 less 30 in the top)
     - 573.9 ps
     - ``make check-clocks``
   * - ``test_clk`` insertion in the lane domain, from the partition pin, latest sink
     - 490 ps (640 less 150 in the top)
     - 465.0 ps
     - ``make check-clocks``
   * - Skew in the partition, ``lane_clk`` and ``test_clk``
     - 120 ps
     - 33.9 ps and 81.8 ps
     - ``make check-clocks``
   * - Clock insertion from the top ports
     - mean 600 to 620 ps, latest sink 635 ps
     - not measured yet (the top has no tree yet)
     - 
   * - Port timing against the neighbours' 640 ps, every corner
     - no negative slack
     - partition after its tree at commit cc0303e: lane ports pass, ``core_clk`` ports fail by up to 339.0 ps of
       output hold, since the check puts the outside clock at the partition pin, after the top's share of the tree. The
       top has not been run.
     - ``make port-timing-lane``
   * - ``tb_gray`` spread and delay inside the partition
     - 30 ps and 150 ps
     - 25.4 ps and 128.1 ps
     - ``make check-gray``
   * - ``tb_gray`` spread and delay, flat
     - 100 ps and 500 ps
     - 86.8 ps and 385.8 ps at worst, with the top's Gray registers fixed beside the partition pins and its clocks
       still ideal
     - ``make check-gray``
   * - Static IR drop, top and partition
     - 2.5% and 0.5%
     - top not measured yet, partition 0.165% (VDD) and 0.162% (VSS)
     - sign-off ir
   * - SLVT share of cells, partition and top
     - 28% at most
     - 9.8% and 6.8%
     - ``make check-slvt``
   * - Utilization, partition
     - 68% routed
     - 67.8%
     - ``make route-lane``
