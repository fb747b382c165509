=============================
Plover-CDR integration notes
=============================

Plover-CDR is delivered as one hard block, ``plover_top``, built in ASAP7 for 1.406 GHz. It contains four placed
copies of the hardened lane partition ``plover_lane`` and eight ``fakeregfile_128x64`` SRAMs. The chip sees only the
top's ports. The partition's views are handed over as well, because the top's layout and timing are built on them.

The block is signed off in release 1.2 (commit 0d623c7, official run 17): the partition of release 1.0 and the top
of release 1.2's functional ECO. Release 1.2's ECO patches and configurations are held in that commit. Release 1.3
gates the clocks of both levels and builds both from the RTL. Its candidate (commit dcd17a2, official run 18) is not
signed off: sign-off's mutant check misses its bar at both levels, and the project's flat clock check and the top's
lane input timing miss their limits at SS (Open items). The tables in these notes are generated from run 18's
hand-off package by ``make integration-tables``, and each names the run it comes from. Every open item is listed at
the end, with its figure and cause.

Hand-off package
================

``make handoff`` gathers the package under build/handoff from the build of one ``make signoff``. It builds no view and
runs no check of its own, so a missing file or report fails it. The package is never committed.

.. list-table::
   :header-rows: 1

   * - View
     - ``plover_top``
     - ``plover_lane``
   * - Layout
     - GDS with the partitions merged. The SRAM cells are empty, because the kit's SRAM has no layout.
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
     - SPEF
     - SPEF
   * - Constraints
     - SDC for ``func`` and ``shift``
     - SDC for ``func`` and ``shift``
   * - Reports
     - insertion and skew of every clock in both modes at SS, TT and FF, Gray buses flat, flat timing, port timing
       against the neighbours' clock, the view against flat timing, port windows, SLVT, utilization, IR drop, power,
       sign-off's report
     - Gray buses of the partition, port timing of its line inputs, SLVT, utilization, IR drop, power, sign-off's
       report

The manifest (MANIFEST.txt) names for each file the make target and the commit that wrote it, the sign-off report and
checks that cover it, and its SHA-256. Where sign-off read a file, the manifest says whether the run read the same
content. The top's own Liberty and LEF are read by no sign-off run, and its Liberty views are compared with flat timing
instead (Timing views).

The manifest also lists the databases of the top from release 1.0's, each functional ECO built on the routed
database before it, with the patches that the ECO adds and the verdict of its sign-off run. A missing patch or verdict
is a fault of the package, and so is a file whose covering sign-off run did not read it.

.. include:: integration/databases.rst

ASAP7 has one set of extraction rules, so each level has one SPEF. Sign-off extracts it from the final layout and times
SS, TT and FF on it, and that is the file in the package. The timing views come from the flow's parasitics: the top's
from the same extraction as sign-off's, the partition's from the layout tool's own extraction with the same rules.

The SRAM has a typical timing and power view only. The constraints derate it by 10% at every corner, and every figure
that rests on it (flat timing through an SRAM, the top's power and IR drop) is an estimate. No port of the top has a path
through an SRAM, so the top's Liberty views do not rest on it.

Each timing view is written in a session with that corner alone, from the routed layout with its extracted parasitics
and constraints without a driving cell, so a fast view never carries the slow corner's delays and no arc carries the
delay of a driving cell at the clock port.

Pins
====

Signal pins are on M4. The lane ports stand on the west edge, in lane order from the north, each lane's pins in its
partition's band around its ``lane_clk``. Every other port is on the east edge. ``core_clk`` enters at the centre of
the east edge.

.. include:: integration/pins.rst

Clocks
======

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Reaches
   * - ``core_clk``
     - 711 ps (1.406 GHz)
     - the top's logic, the SRAMs and each partition's core side
   * - ``lane_clk0`` to ``lane_clk3``
     - 711 ps each, asynchronous to ``core_clk`` and to each other
     - partition k only
   * - ``test_clk``
     - 5 ns (200 MHz)
     - every domain in ``shift``

The front-end and acquisition-memory neighbours balance their clocks to 640 ps of insertion, and 640 ps is the limit
on every sink of ours at SS with the late derate of 5% OCV. We build every functional tree as late as that limit
allows, with its mean near 555 ps at SS, because the port budgets count from the block's own mean clock arrival and
hold at a neighbour only when both trees are about as long. The chip must bring each clock to the block's pin and to
the neighbour's pin at the same time. A difference there comes off the port budgets one for one.

The table gives mean, latest and skew (in that order, in ps) from the top's pin, with the late derate on the latest
sink and the early derate on the earliest. The limits are 640 ps and 120 ps at SS. ``test_clk`` is measured in
``shift``, the others in ``func``. The lane clocks drive their partition pin with no top buffer.

.. include:: integration/clocks.rst

Port timing
===========

The outside budgets are for ``func`` and count from the mean clock arrival at the block's registers. Inputs are
driven by ``BUFx4_ASAP7_75t_R`` and every output loads 10 fF. In ``shift`` every data port has 1 ns of the 5 ns
outside the block.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Budget outside
     - Clock
   * - Lane k input
     - ``lane_hsk[15:0]``, ``lane_lp_dpk``, ``lane_lp_dnk``
     - west, in lane k's band
     - 320 ps input delay
     - ``lane_clkk``
   * - Configuration
     - ``cfg_valid``, ``cfg_data[31:0]``, ``cfg_last``, ``cfg_ready``
     - east
     - 355 ps input and output delay
     - ``core_clk``
   * - Output stream
     - ``out_*``, ``out_ready``
     - east
     - 285 ps input and output delay
     - ``core_clk``
   * - Trigger
     - ``trig_valid``, ``trig_slot[7:0]``, ``trig_tag[47:0]``
     - east
     - 285 ps output delay
     - ``core_clk``
   * - Scan
     - ``scan_in[79:0]``, ``scan_out[79:0]``
     - east
     - 200 ps in ``func``, 1 ns in ``shift``
     - the chain's domain, ``test_clk``
   * - Resets
     - ``core_rst_n``, ``lane_rst_n0`` to ``lane_rst_n3``
     - east, and west in each lane's band
     - asynchronous
     -
   * - Mode
     - ``test_mode``, ``scan_en``
     - east
     - static in each mode
     -

Timing views
------------

The top's Liberty views stand for the block at the chip. ``make view-timing`` times each port against each clock alone,
once on the view and once flat on the routed levels with the constraints that the view was written from, and compares
the two at SS and FF. The view holds its own clock tree, so the chip must time it with propagated clocks. With an ideal
clock the timer takes the view's clock tree paths out of its arcs, and the inputs read 500 to 520 ps less setup slack at
SS than flat timing. The view's checks already hold the block's derated paths, while its delays (clock to output and
clock tree paths) carry no derate. The chip must derate the view's delays by its 5% OCV, as it does every cell's, and
leave its checks as they are. Without that derate the outputs read 37 to 44 ps optimistic at SS. With both, every port
agrees with flat timing to 3.6 ps and every clock tree path to 1.6 ps at SS, and to 1.3 and 0.3 ps at FF (the top's
views in official run 18, from ``make view-timing`` at commit dcd17a2).

Two kinds of port are not compared. Flat timing bounds the resets by the constraints' maximum delays from the port,
while the view gives a setup check at the reset synchronizer's first stage. The chip must treat the reset ports as
asynchronous. Inside the block each reaches its synchronizers within 500 ps of the pin (350 ps in the top and 150 ps
in the partition for ``core_rst_n``, 150 ps and 350 ps for each lane reset).
``test_mode`` and ``scan_en`` are held by case analysis in both modes and change only between them.

Port windows
------------

The windows are the block's own, at its pins, with the clock ideal at the pin and propagated inside the block, 5% OCV
and no uncertainty. They come flat from the routed levels and agree with the top's views. An input's setup time is
counted before the clock edge at the pin and its hold time after it, so a negative setup time lets data arrive after
the edge. Each bus gives its worst bit. Figures against ``test_clk`` hold in ``shift``, the others in ``func``.

.. include:: integration/inputs.rst

An output changes no earlier and no later than the figures below after the clock edge at the block's pin, with 10 fF
on the pin.

.. include:: integration/outputs.rst

Against the neighbours' clock
-----------------------------

Every port is also timed against an outside clock that reaches the neighbour with 640 ps of insertion at SS, scaled
at TT and FF by the ratio of the block's own mean insertion at that corner to that at SS (``make port-timing``). The
partition is judged at its line inputs against 610 ps, the top's 30 ps to the partition pin taken off.

.. include:: integration/neighbours.rst

Where an input misses, the chip must make up the difference: that input must arrive earlier than its budget by the
miss, or its clock must reach the block's pin later than the neighbour's by it.

Resets
======

The resets are asynchronous at the ports and active low. Inside, each is synchronized to its domain's clock, so it takes
effect 3 to 4 clock edges after the port falls and ends 3 to 4 edges after the port rises. No port accepts or offers a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Order
   * - ``core_rst_n``
     - 16 cycles of ``core_clk`` and of every lane clock, at the slowest
     - any. The first configuration packet after it is dropped up to its ``cfg_last``.
   * - ``lane_rst_n0`` to ``lane_rst_n3``
     - 16 cycles of the lane's clock and of ``core_clk``, at the slowest
     - any. A burst open on the lane ends there on every lane.
   * - every reset at power-up
     - 16 cycles of every clock, with every clock running
     - asserted together, released in any order

In ``func`` 16 cycles are 11.4 ns at the slow end of 300 ppm. ``test_mode`` changes only while every reset is
asserted. The outcome of each reset alone and of the collisions between
them is given in the Plover-CDR interface, sections Resets and Collisions and order.

Power
=====

The block has one supply pair, VDD and VSS, with pins on M9 over the whole block. The top's mesh runs up to M9, with M8
and M9 straps over the SRAM column, and the partitions take their supply on M6 pins across their area.

.. include:: integration/supplies.rst

The block must be fed by bumps of 16 um on a 50 um pitch for each rail, VDD at 25 + 50i um and VSS at 50 + 50i um in
both directions from the south-west corner, each landing on the M9 straps of its rail. Sign-off's IR check feeds the
block at exactly those points with ideal supplies.

The requirement allows 3% of static IR drop per rail from the M9 pins to any cell, with each SRAM at 3 mW. The drops of
the two levels add, so we share the 3% as 2.5% in the top and 0.5% inside a partition. The drop from the chip's supply
to the block's bumps is outside the 3% and is the chip's to budget. The figures below give what the block uses of its
share.

In official run 18 the top's sign-off run read the partition's finished run, so the Figures table counts each
partition at the power of its own run, 5.44 mW.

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
flops, so it needs no lockup latch. The reset synchronizers' flops are not on a chain. ASAP7's scan flop has only an
inverting output, so a chain can invert between its input and output.

.. include:: integration/chains.rst

``test_mode`` changes only while every reset is asserted. In ``shift``, ``scan_en`` selects the scan input of every
scan flop, so the chains shift whatever the resets and the data inputs do (``make scan-shift`` drives them unknown).
Data enters each chain at ``scan_in`` on ``test_clk`` and leaves at ``scan_out``, with 1 ns of the period outside the
block at each end. Capture (``test_mode`` = 1,
``scan_en`` = 0) is not a signed-off mode. Paths within a domain are covered by ``func`` at a far shorter period, but
paths between domains are not timed in capture, and a capture pattern must not rely on them.

Figures
=======

.. include:: integration/figures.rst

Open items
==========

Each row of the project's pending list, with its figure and cause:

.. include:: integration/pending.rst
