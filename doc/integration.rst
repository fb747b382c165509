=============================
Plover-CDR integration notes
=============================

Plover-CDR is delivered as one hard block, ``plover_top``, built in ASAP7 for 1.406 GHz. It contains four placed copies
of the hardened lane partition ``plover_lane`` and eight ``fakeregfile_128x64`` SRAMs. The chip sees only the top's
ports. The partition views are handed over as well, because the top's timing and layout are built on them.

Hand-off views
==============

Every view comes from one clean run of ``make signoff`` on a fresh checkout. The partition's routed views (GDS, LEF,
Liberty at three corners, netlist and SPEF) are built by ``make handoff-lane``, and the top is built on them. ``make
handoff`` builds the views of both levels. Until a sign-off run passes, every view comes from the best routed database,
and the block is not signed off.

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
     - latest sink 640 ps late-derated, mean near 580 ps
     - mean 552.9 ps, latest 603.3 ps
   * - ``lane_clk0`` to ``lane_clk3``
     - 1.406 GHz each
     - west, at mid-height of lane k's band
     - latest sink 640 ps late-derated, mean near 580 ps
     - mean 561.2 ps, latest 607.2 ps (worst lane)
   * - ``test_clk``
     - 200 MHz
     - east
     - latest sink 640 ps late-derated in every domain, mean near 580 ps
     - mean 540.3 ps, latest 590.4 ps

Insertion is counted from the top port to the clock pins of the registers and SRAMs, at SS. The latest sink is read
with the late derate of 5% OCV, which adds about 30 ps at this depth, so a nominal mean near 580 ps is as late as the
trees can go. Skew within each domain is at most 120 ps between the latest late-derated and the earliest early-derated
sink. The measured figures come from the project's flat insertion check on the routed top of official run 14 (commit
5fb47e9). Skew there is 97.2 ps on ``core_clk``, 39.8 ps on the lane clocks and 97.4 ps on ``test_clk`` in ``shift``. The lane clocks drive the partition pins with no top buffer, since each drives a single pin. The breakdown of each budget is in the Plover-CDR specification, section Clock insertion and skew.

The front-end and acquisition-memory neighbours balance their own clocks to 640 ps of insertion. The port budgets below
count from the clock at the block's registers, so they hold at a neighbour only when both trees have about the same
insertion. We therefore build every functional tree as late as the 640 ps limit allows rather than as short as
possible. The chip must bring each clock to the block's port and to the neighbour's port at the same time, and any difference there comes off
the port budgets one for one.

A tree shorter than the neighbour's by d moves d of hold margin off every output and d of setup margin off every input.
Every port is therefore timed twice at every corner, for setup and hold, with the same budgets: against the block's own
mean clock arrival, as sign-off times it, and against an outside clock with the neighbours' 640 ps of insertion at SS,
scaled at TT and FF by the ratio of the block's own mean insertion at that corner to that at SS. The second check is the
project's own port timing script (``make port-timing``). On official run 14 it fails at SS on three lane inputs alone:
setup misses by 11.9 ps on ``lane_hs0``, 12.2 ps on ``lane_hs1`` and 18.7 ps on ``lane_hs3``. The configuration
inputs and ``out_ready`` pass with 1.2 ps and more, and every output passes at every corner (Figures). Until the lane
inputs pass, the chip must make up the difference: those inputs must arrive earlier than their budget by that margin,
or ``lane_clkk`` must reach the block's port later than the front end's clock by it. The configuration inputs pass with
little to spare, so their timing at the chip should be held to the budget.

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
outside this share. Each SRAM is taken at 3 mW. A partition draws 26.3 mW on the sustained workload at TT and drops
0.16% at most inside itself (sign-off's power and IR checks on official run 14). With each partition at its own run's power, sign-off's power and IR checks on official run 14 (run alone after both
whole runs, out build/signoff/top14_power) read 161.3 mW for the whole block and a drop of 1.35% on VDD and 2.42% on
VSS from the M9 pins, the worst at lane 3's supply pins. The top's whole run, which ran while the partition's was still
in progress, counted each partition at its Liberty view's power alone (56.2 mW, 1.67% on VSS). The SRAM power is an estimate.

Floorplan
=========

The die follows from the measured areas and is fixed at RTL freeze (Plover-CDR specification, Partition outline and
die). Official run 14 (commit 5fb47e9) gives 196.56 by 289.71 um (56,945 um2). Its west edge faces the front-end die
area.

- The four partitions (2:1, 138.24 by 70.20 um each) stack along the west edge in lane order, lane 0 at the north,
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

Layout figures come from official run 14, both levels rebuilt from a clean state at commit 5fb47e9 (``make THREADS=8
gds-top handoff-lane equiv-final-lane equiv-final-top handoff``). Parasitics are extracted by the kit's rules, and the
flat checks are those of ``make checks`` at ``final``. IR drop and power come from the whole sign-off runs on that
layout. Figures that touch the SRAMs rest on their typical-only timing view and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Run
   * - ``core_clk`` insertion from the top port, latest sink and mean
     - 640 ps latest, late-derated
     - 603.3 ps and 552.9 ps
     - ``make check-clocks``, run 14
   * - ``lane_clk0`` to ``lane_clk3`` insertion, latest sink and mean, worst lane
     - 640 ps latest
     - 607.2 ps and 561.2 ps
     - ``make check-clocks``, run 14
   * - ``test_clk`` insertion in ``shift``, latest sink and mean
     - 640 ps latest
     - 590.4 ps and 540.3 ps
     - ``make check-clocks``, run 14
   * - Skew, ``core_clk``, lane clocks and ``test_clk``
     - 120 ps
     - 97.2, 39.8 and 97.4 ps
     - ``make check-clocks``, run 14
   * - ``tb_gray`` spread and delay, flat, worst lane
     - 100 ps and 500 ps
     - 73.6 ps (lane 3) and 267.9 ps
     - ``make check-gray``, run 14
   * - Elastic pointer spread and delay, write and read
     - 100 ps and 500 ps
     - 59.6 and 178.4 ps, 36.2 and 271.6 ps
     - ``make check-gray``, run 14
   * - Flat setup and hold across both levels, ``func`` SS
     - 0 or more
     - +3.9 ps and +16.4 ps
     - ``make check-flat-timing``, run 14
   * - Port timing against the neighbours' clock, every corner
     - no negative slack
     - fails at SS only: ``lane_hs3`` setup -18.7 ps, ``lane_hs1`` -12.2 ps, ``lane_hs0`` -11.9 ps. ``cfg_data``
       +1.2 ps, ``cfg_valid`` +1.7 ps, ``cfg_last`` +5.3 ps, ``out_ready`` +24.3 ps. Partition line inputs: ``hs``
       setup +7.1 ps at SS. Output hold passes.
     - ``make port-timing``, run 14
   * - Static IR drop, top and partition, VDD and VSS
     - 2.5% and 0.5%
     - 1.35% and 2.42% in the top with each partition at its own run's power, 0.15% and 0.16% in the partition
     - sign-off ir, run 14 (top: out build/signoff/top14_power)
   * - Power on the sustained workload, TT
     - 
     - 161.3 mW for the block with each partition at the 26.3 mW of its own run
     - sign-off power, run 14 (top: out build/signoff/top14_power)
   * - SLVT share of cells, all levels
     - 28% at most
     - 13.9%
     - ``make check-slvt``, run 14
   * - Utilization, partition and the top's own region, routed
     - 68% and 62%
     - 67.1% and 61.0% of 17,082 um2
     - ``make check-utilization``, run 14
