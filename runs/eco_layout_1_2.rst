Release 1.2 ECO layout
======================

The release 1.2 ECO carries patch 05 (eco/05-reset-sot.patch) into release 1.1's routed ECO database with the same
scripted stage as release 1.1, ``flow/eco_function.tcl``, run with release 1.2's settings from scripts/eco.mk. No stage
of release 1.0 or 1.1 runs again for it. The stage reads release 1.1's ``final.odb``, the extraction that release 1.1's
sign-off read (``final.spef``, equal to sign-off's but for the date line) and release 1.1's synthesized netlist. The
patch, its review and its runs on the RTL are in run record Release 1.2 ECO on the RTL.

Stage settings
--------------

.. list-table::
   :header-rows: 1

   * - Setting
     - Release 1.1
     - Release 1.2
   * - Start
     - release 1.0's ``plover_top/final``
     - release 1.1's ``plover_top_eco/final``
   * - Patched copy
     - build/eco/src, patches 01 to 04
     - build/eco2/src, patches 01 to 05
   * - Names of carried cells and nets
     - ``eco_cell_*``, ``eco_net_*``
     - ``eco2_cell_*``, ``eco2_net_*``
   * - Gray inverters swapped
     - ``u_lane0`` bit 5, ``u_lane1`` bit 9
     - none (swapped in the start)
   * - Density of the new cells
     - 0.8
     - 0.8
   * - Setup margin on global routes
     - 10 ps
     - 0
   * - Hold repair on global routes
     - yes
     - no, only in a round that reads hold short
   * - Start cells
     - may be resized and legalized
     - left as they are by repair, held at their places

After the stage took its settings, release 1.1's stage ran again at 8 threads in a copy of official run 16's build.
Its ``eco.odb``, ``eco.def``, ``eco.v``, ``final.def``, ``final.v`` and ``final.odb`` are equal byte for byte to run 16's,
and no ``.hash`` stamp of release 1.0 changed, so none of its stages ran. It held again at 2 threads, and at 8 threads
after the changes made for layout 3 (``eco.odb``, ``eco.def`` and ``eco.v``). signoff/plover_top_eco.frozen.toml,
written again by the generalized scripts/eco_frozen.py with release 1.1's arguments, is equal to the committed one.
Official run 17, which built everything from a fresh clone of 0d623c7, gave release 1.0's top and release 1.1's ECO
(``final.def``, ``final.v``) equal byte for byte to official run 16's.

Patch and cone
--------------

``make eco2-cone`` synthesizes the copy with patches 01 to 05 and runs the stage's cone finder against release 1.1's
synthesized netlist, without layout:

::

   endpoints: 22018 in the patched netlist, 9731 restructured, 47 changed
   registers: 0 added, 0 removed
   cone: 840 cells, 853 nets, 291 inputs; the release's cone of the same endpoints: 860 cells

The specification's plan counts 49 endpoints of the pop, 12 registers of each lane queue and the hold of the lane set.
The finder counted 47: all 12 of lanes 0 and 1, 11 of lanes 2 and 3, and ``start_held``. Its log printed only the
first 40 endpoints, which ended inside lane 0's list. The two left out were ``head_valid`` of lanes 2 and 3. Their
cones are restructured but gave the same values as release 1.1's on the finder's 4,096 patterns, and again on 40
further sets of 16,384 biased patterns, since those patterns almost never set the patch's term (finish in the first
running cycle). Sign-off's equivalence check on layout 3 then found exactly these two registers:

::

   FAIL  equiv        5 of 6 items passed, 68 s
         fail registers: 2 of 10103 registers' next states differ from the synthesised netlist:
         u_trigger.g_lane_bytes[2].u_lane_bytes.head_valid, u_trigger.g_lane_bytes[3].u_lane_bytes.head_valid

Their D pins in the final netlist still read release 1.1's logic, while those of lanes 0 and 1 read the carried cone.
Layouts 1 to 4 all carry this fault, and the stage's own proof (``make equiv-eco2``) ended without an answer on layout
3, in a CI rehearsal too, which counts as a failure. The finder now takes ``--prove-shared`` for release 1.2 (setting
``ECO_PROVE_SHARED``). Every restructured cone that shares a cell with a changed cone goes to the SMT solver (z3) and
counts as changed unless it is proved equal:

::

   proved different: register u_trigger.g_lane_bytes[2].u_lane_bytes.head_valid D
   proved different: register u_trigger.g_lane_bytes[3].u_lane_bytes.head_valid D
   shared cones: 5241 proved equal
   endpoints: 22018 in the patched netlist, 9731 restructured, 49 changed
   cone: 848 cells, 861 nets, 291 inputs; the release's cone of the same endpoints: 869 cells

Release 1.1's stage, rerun with the changed finder, gives the same 289 endpoints, none by proof, and its ``eco.v``,
``eco.def`` and ``eco_cones.tcl`` are equal byte for byte to official run 16's.

Goals
-----

The goals were derived from the cone by the rule of the specification (Release 1.2 ECO, Goals of the layout) and
committed at 8bb918b before the first layout. They stay as committed, from the finder's first count (47 endpoints, 840
cells, 853 nets, 291 inputs). The same rule on the corrected cone would give 1,716, 1,130, 0 and 6,147. The figures of
each layout are the stage's, and for layouts 3 and 5 sign-off's count of rerouted nets is given as well. Official run 17 built layout
5 again at 8 threads, byte for byte, and its sign-off counted 991 added, 676 removed, 0 moved and 2,362 rerouted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Layout 1
     - Layout 2
     - Layout 3
     - Layout 4
     - Layout 5 (closing)
   * - ``cells_added``
     - 1,700
     - 1,710, missed
     - 1,717, missed
     - 1,263
     - 1,072
     - 991
   * - ``cells_removed``
     - 1,118
     - 619
     - 618
     - 618
     - 618
     - 676
   * - ``cells_moved``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``nets_rerouted``
     - 6,093
     - 8,247, missed
     - 6,241, missed
     - 5,880 (5,308 in sign-off)
     - 1,878
     - 1,646 (2,362 in sign-off)

No release cell moved in any layout, where release 1.1 moved 517, and layouts 2 to 5 resized none. Layouts 1 to 4 lack
the two ``head_valid`` cones, so their figures are short of a correct layout's by those cones and their repair. Layout
5 carries all 49 endpoints and removes 676 cells of release 1.1's cones.

Layouts
-------

Layouts 1 to 3 are each one run of ``make final-eco2 THREADS=8`` on the same start, layout 4 was tried at 4
threads beside the proof of layout 3, and layout 5 ran at 8 threads again. Layouts 1 to 4 used the finder's first cone
of 47 endpoints. Slack is the stage's own on sign-off's
extraction at its last round. The start reads +5.6 ps of setup and +0.7 ps of hold there.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup, hold (ps)
     - Result
   * - 1
     - start cells held at their places and resized in place where they fit; repair on global routes as in release
       1.1 (setup margin 10 ps, hold)
     - -9.8, +4.7 (round 3)
     - 546 start cells resized, release paths of the store buffered; two goals missed
   * - 2
     - start cells left as they are by repair; setup margin 0 on global routes
     - +0.8, +2.1 (round 0)
     - 520 hold buffers from hold repair on global routes; two goals missed
   * - 3
     - no hold repair on global routes; hold repaired only in a round that reads it short
     - +1.1, +1.6 (round 2)
     - every goal met; top region utilization 62.02%, over the limit
   * - 4
     - no slew and load repair on global routes; slew, load and hold repaired only in rounds that read them short
     - +4.3, +1.7 (round 0)
     - every goal met, utilization 61.93%; lacks the two ``head_valid`` cones
   * - 5
     - layout 4's settings with the corrected cone finder (49 endpoints)
     - +2.6, +1.1 (round 0)
     - every goal met, utilization 61.85%, equal to the 01 to 05 copy

In layout 1 the worst path ran from ``u_stream.u_fifo2.time_written`` to ``queued_word[33]``, a store path that the
patch does not reach, through buffers that this ECO's repair had added (``load_slew20777`` to ``load_slew20841``).
Repair on global routes with a 10 ps margin worked on every release path under 10 ps, because the start reads only
+5.6 ps in the stage, and its later rounds made the result worse (-0.0 ps after round 1, -9.8 ps after round 3). In
layout 2 hold repair on global routes found four ``u_config`` endpoints up to 1 ps short on the estimate and added 520
buffers. Three of them lay on the worst setup path, from ``u_lane2/word_data[33]`` to ``u_stream.u_fifo2.in_data[33]``
(+0.8 ps). Layout 3 was the last of the three attempts that the goals allow, and it met them.

Layout 3 reads 62.02% of the top region's 17,051 um2 by the utilization check's formula on its DEF, where release 1.1
reads 61.68% and the limit is 62%. It added 193 ``load_slew`` buffers on global routes, so layout 4 drops slew and load
repair there and repairs them only in a round after detailed routing that reads them short. Layout 4 read 61.93% and
needed no repair round after detailed routing. Layout 5 takes layout 4's settings with the corrected cone, is judged
against the same goals and reads 61.85%.

Two faults of the stage were found and mended in trials on the same start before layout 1. A start cell that repair
had widened and that took its own width back kept the far edge of its flipped orientation, so that it moved by the
width it lost (553 cells). A resized start cell was checked against the cells around it before those had taken back
their own room (one overlap, 6 router violations). New cells now keep one free site on each side, and where the router
leaves violations, the nets there and those of the cells within a micron are routed again, at most three times.

Timing before and after
-----------------------

Sign-off ran in subsets with ``--only``. On layout 3 its eight timing groups (parasitics, electrical, slack, corners,
clocks, exceptions, sdc and constrained) passed, and placement, frozen (618 removed cells excepted, nothing else) and
routing passed. On layout 5 slack, electrical, parasitics and corners passed, and placement, equiv (6 of 6), frozen
(676 removed cells excepted, nothing else) and routing passed. On both, the goals group passed the four ECO goals but
ended ``ERROR`` on ``bench_line_gbps``, which a subset without the bench does not measure. Worst slack in ps of each
mode and corner against official run 16's ``plover_top_eco``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, run 16
     - Setup, layout 3
     - Setup, layout 5
     - Hold, run 16
     - Hold, layout 3
     - Hold, layout 5
   * - ``func`` SS
     - +6.05
     - +1.41
     - +2.89
     - +6.82
     - +11.53
     - +6.23
   * - ``func`` TT
     - +144.78
     - +137.50
     - +145.32
     - +4.28
     - +5.93
     - +3.61
   * - ``func`` FF
     - +190.47
     - +183.16
     - +191.16
     - +1.21
     - +2.56
     - +1.92
   * - ``shift`` SS
     - +275.49
     - +275.26
     - +275.48
     - +7.30
     - +12.02
     - +6.71
   * - ``shift`` TT
     - +302.46
     - +302.33
     - +302.46
     - +4.48
     - +6.13
     - +3.82
   * - ``shift`` FF
     - +288.20
     - +288.19
     - +288.20
     - +1.21
     - +2.89
     - +2.25

Official run 17's sign-off of the same layout read the same figures (setup +2.89 ps, hold +1.92 ps).

On layout 5 the worst hold is +1.92 ps and the worst setup +2.89 ps.

Paths under release 1.1's slack
-------------------------------

We compared the closing layout's sign-off timing with official run 16 endpoint by endpoint, in every mode and corner.
Each path that lost slack was then timed again in openroad on sign-off's own database, extraction and constraints, at
the same corner and with the same on-chip variation. This gives sign-off's worst setup and hold to the femtosecond in
all four runs (``func`` and ``shift`` at SS, both releases). Capacitances and coupling are read from sign-off's SPEF,
and wires are compared between the two final DEFs.

.. list-table:: Worst slack (ps), official run 16 against the closing layout's sign-off run
   :header-rows: 1

   * - Mode, corner
     - Setup, release 1.1
     - Setup, release 1.2
     - Hold, release 1.1
     - Hold, release 1.2
   * - ``func`` SS
     - +6.05
     - +2.89 (lower)
     - +6.82
     - +6.23 (lower)
   * - ``func`` TT
     - +144.78
     - +145.32
     - +4.28
     - +3.61 (lower)
   * - ``func`` FF
     - +190.47
     - +191.16
     - +1.21
     - +1.92
   * - ``shift`` SS
     - +275.490
     - +275.484 (lower)
     - +7.30
     - +6.71 (lower)
   * - ``shift`` TT
     - +302.459
     - +302.456 (lower)
     - +4.48
     - +3.82 (lower)
   * - ``shift`` FF
     - +288.20
     - +288.20
     - +1.21
     - +2.25

No FF figure is lower. The seven lower figures come from three release paths that the patch does not reach:

- setup from ``u_stream.u_fifo1.cut_pending`` to ``next_word[31]`` (``func`` SS),
- hold from the port ``cfg_data[0]`` to ``u_config.entry_data[1][0]`` (``func`` and ``shift``, SS and TT),
- setup from the port ``core_rst_n`` to ``u_core_reset_sync.stage[0]`` (``shift`` SS and TT).

Every cell on these paths and on their clock paths is a start cell in its own place with its own master, and no net on
them changed its pins. The first two lose slack through one branch of the ``core_clk`` tree, which became slower
because new nets of the ECO were routed beside its trunk wires. The third loses 0.006 ps to wires of the ECO that
cross its net.

The core_clk branch below clkbuf_3_0_0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO left the wires and pins of the tree's trunk nets as they were, but it routed new nets close beside them. Each
such net adds coupling capacitance, which sign-off's timer counts as load. The nets driven by ``clkbuf_3_0_0__10868_``,
``clkbuf_4_1_0``, ``clkbuf_5_2_0`` and ``clkbuf_6_*`` gained load in this way, while the net of ``clkbuf_0`` lost a
neighbour that the ECO removed.

.. list-table:: Trunk nets whose load changed (load as timed, coupling from sign-off's SPEF)
   :header-rows: 1

   * - Net
     - Load, release 1.1 (fF)
     - Load, release 1.2 (fF)
     - Largest changes in coupling (fF)
   * - ``clknet_0__10868_``
     - 6.83
     - 6.76
     - -0.52 to ``net15121``, removed with its driver ``load_slew17205``
   * - ``clknet_2_0_0__10868_``
     - 6.52
     - 6.67
     - no listed coupling changed, and the grounded part grew 0.15 fF where the new ``eco2_net_15`` and ``net16860``
       cross it
   * - ``clknet_3_0_0__10868_``
     - 22.96
     - 23.75
     - +1.80 to ``net16903`` (``rebuffer19638`` to ``remap19721`` and ``remap19724``), +0.32 to ``eco2_net_460``,
       +0.26 to ``eco2_net_159``, +0.12 to ``eco2_net_14``, -0.47 to ``eco_net_570`` (rerouted away), -0.36 to
       ``net15119`` (removed)
   * - ``clknet_4_1_0__10868_``
     - 12.25
     - 12.41
     - +0.59 to ``net16916`` (``remap19853`` to ``rebuffer19652``, ``eco2_cell_238`` and ``remap19777``)
   * - ``clknet_5_2_0__10868_``
     - 25.84
     - 25.96
     - +0.25 to ``eco2_net_147`` (``remap19838``), +0.06 to ``net17021``, -0.07 to ``eco_net_392`` (rerouted away)
   * - ``clknet_6_23__f__10868_``
     - 16.30
     - 16.41
     - +0.05 to ``eco2_net_310`` (``eco2_cell_191``), +0.03 to ``eco2_net_312`` (``eco2_cell_193``)
   * - ``clknet_6_19__f__10868_``
     - 16.75
     - 16.77
     - +0.03 to ``eco_open_91798_QN`` (rerouted)
   * - ``clknet_leaf_168__10868_``
     - 19.11
     - 19.13
     - its own wire was rerouted by the router, with no change of its pins

The largest single cause is ``net16903``, a net between two cells added by the ECO, which runs 44.9 um on M7 beside
``clknet_3_0_0``, 128 nm from it centre to centre. ``net16916`` runs 23.7 um on M7 beside ``clknet_4_1_0``, and
``eco2_net_460`` and ``eco2_net_147`` run 15.9 um and 11.0 um on M7 beside ``clknet_3_0_0`` and ``clknet_5_2_0``. All
of these cells are in the stage's list of added cells.

The branch feeds 5,024 of the 10,095 ``core_clk`` registers. Their clock arrives 2.70 ps later on average (1.89 to
3.85 ps), at SS midway between early and late. The registers below ``clkbuf_4_0_0`` arrive 0.69 ps later, and the 174
below ``clkbuf_2_1_0`` 0.24 ps earlier, because ``clkbuf_0`` drives a smaller load. Over all registers the mean
arrival moved from 547.16 to 548.83 ps. The register set itself is the same in both releases.

Setup, cut_pending to next_word[31]
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The launching register ``cut_pending`` sits below ``clkbuf_4_1_0`` and the capturing register ``next_word[31]`` below
``clkbuf_2_1_0``, so only the launch is late. Each stage below is the buffer's delay plus the wire to the
next buffer's input, at ``func`` SS.

.. list-table:: Launch clock of cut_pending, func SS
   :header-rows: 1

   * - Stage
     - Load (fF)
     - Output slew (ps)
     - Delay, release 1.1 (ps)
     - Delay, release 1.2 (ps)
     - Change (ps)
   * - ``clkbuf_0``
     - 6.83 to 6.76
     - 21.1 to 20.9
     - 53.86
     - 53.74
     - -0.12
   * - ``clkbuf_1_0_0``
     - 2.14
     - 14.6
     - 36.38
     - 36.28
     - -0.10
   * - ``clkbuf_2_0_0``
     - 6.52 to 6.67
     - 23.3 to 23.6
     - 39.89
     - 40.07
     - +0.18
   * - ``clkbuf_3_0_0``
     - 22.96 to 23.75
     - 42.3 to 43.4
     - 57.41
     - 58.84
     - +1.43
   * - ``clkbuf_4_1_0``
     - 12.25 to 12.41
     - 27.5 to 27.9
     - 56.31
     - 57.42
     - +1.11
   * - ``clkbuf_5_2_0``
     - 25.84 to 25.96
     - 45.4 to 45.6
     - 57.96
     - 58.20
     - +0.24
   * - ``clkbuf_6_23__f``
     - 16.30 to 16.41
     - 32.2 to 32.4
     - 56.50
     - 56.62
     - +0.12
   * - ``clkbuf_leaf_204``
     - 19.70
     - 36.4
     - 52.83
     - 52.89
     - +0.06
   * - arrival at ``cut_pending/CLK``
     -
     -
     - 587.80
     - 590.72
     - +2.92

The arc that grew most is the wire of ``clknet_3_0_0`` into ``clkbuf_4_1_0``, from 9.95 to 11.12 ps, with the slew
at that input from 50.1 to 53.0 ps. ``clkbuf_4_1_0`` then gains 1.06 ps from the slower input and its own larger load.

The data path from ``cut_pending/CLK`` to ``next_word[31]/D`` is 611.23 ps in release 1.1 and 611.24 ps in
release 1.2. Over its 18 cells every load and every delay is equal, and no slew differs by more than 0.05 ps. The
capture clock arrives 0.20 ps earlier (the shared ``clkbuf_0`` and ``clkbuf_1_0_0``), and the reconvergence credit
falls by 0.02 ps.

::

   release 1.1   launch 587.80   data 611.23   required 1205.08   slack +6.05 ps
   release 1.2   launch 590.72   data 611.24   required 1204.85   slack +2.89 ps

An earlier layout of this job had also raised the load of ``net13575`` into ``next_word[31]``. On the closing layout
that net is as in release 1.1 (8.08 fF), and the whole loss of 3.16 ps is the late launch.

Hold, cfg_data[0] to entry_data[1][0]
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration inputs are budgeted against the register whose clock arrival is nearest the mean of ``core_clk``.
The mean moved 1.67 ps later with the branch above, so the chosen register changed from
``u_stream.u_output.beat_tag[0][8]`` to ``u_config.counter[4][2]``, and the launch of ``cfg_data[0]`` moved 1.63 ps
later. The capturing register ``entry_data[1][0]`` sits below ``clkbuf_4_1_0`` too, and its clock arrives 2.87 ps
later. The capture gains more than the launch, so hold slack falls.

.. list-table:: Hold at entry_data[1][0], func SS (ps)
   :header-rows: 1

   * - Part
     - Release 1.1
     - Release 1.2
     - Change
   * - input delay reference (early clock arrival)
     - 504.94
     - 506.57
     - +1.63
   * - ``cfg_data[0]`` to ``entry_data[1][0]/D``
     - 109.70
     - 110.22
     - +0.52
   * - clock at ``entry_data[1][0]/CLK``
     - 587.22
     - 590.09
     - +2.87
   * - slack
     - +6.95
     - +6.23
     - -0.72

The capture clock follows the same stages as the launch of the setup path down to ``clkbuf_5_2_0`` (+2.72 ps), then
``clkbuf_6_19__f`` (+0.11 ps, ``eco_open_91798_QN`` rerouted beside it) and ``clkbuf_leaf_168`` (+0.04 ps, its own wire
rerouted). The data path grew 0.52 ps because the nets of the hold buffers ``hold13043`` and ``hold13044`` (``net10977``
and ``net10978``) were rerouted onto neighbouring M2 tracks, which raised their loads from 0.56 to 0.68 fF and from 0.85
to 0.92 fF. Neither buffer was touched by the ECO. The stage takes the wires off only the nets of cells that the edit
added, removed or reconnected, so these two, ``clknet_leaf_168`` and 279 other nets with unchanged cells were given new
wires by the router itself, whose incremental global route also reroutes nets around its overflow. This change adds
delay, so it offsets part of the loss.

In release 1.1 this endpoint was second to ``entry_data[0][0]`` (+6.82 ps), which now reads +35.97 ps behind the ECO's
new hold buffer ``hold19891``. The ``shift`` SS figure is the same path clocked from ``test_clk`` through the clock
multiplexer into the same tree (7.44 to 6.71 ps), with the same stage changes. At TT the sign-off reports show the same
path and stages (capture +2.3 ps, launch reference +1.1 ps, hold buffers +0.4 ps). They give ``func`` TT hold 4.46 to
3.61 ps and ``shift`` TT hold 4.67 to 3.82 ps at this endpoint.

Setup, core_rst_n to u_core_reset_sync.stage[0]
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This path is a port path under the reset's maximum delay, with no clock tree. Its loss is 0.006 ps at SS and 0.003 ps at
TT. The load of ``net1`` (``rebuffer1`` to ``stage[0]``) grew from 6.5164 to 6.5188 fF, which adds 0.01 ps to
``rebuffer1`` and raises the setup time of ``stage[0]`` by 0.01 ps (slew at its input 55.19 to 55.21 ps). The port net
``core_rst_n`` fell from 1.3155 to 1.3136 fF, which is too little to show in its delay. Neither net was rerouted.
``net1`` is now crossed on the next layer by the ECO's nets ``eco2_net_12``, ``eco2_net_14``, ``eco2_net_197``,
``net16868``, ``net16903`` and ``net16922`` and by the rerouted ``_01309_`` and ``_08646_``, and no longer by the
removed ``net15119`` and ``net15121``. ``net16934`` passes 36 nm from it. ``core_rst_n`` is no longer crossed by the
rerouted ``net4091``. We traced the change to these crossings as a set and did not split it among them.

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Release 1.2's figures are from the closing layout's sign-off run, whose timing had finished while its other groups
  were still running. They equal those of the earlier ``--only slack,electrical,parasitics,corners`` run of the same
  layout. Release 1.1's are official run 16's.
- The paths were timed again at SS only. The TT figures above are read from sign-off's TT reports, at their four
  digits.
- Sign-off's timer counts coupling capacitance as load to ground. No crosstalk delay or noise was computed, here or in
  sign-off.
- No layout was tried that keeps the ECO's new nets off the tracks beside the clock trunk. The loss stays as traced
  above.

The trace was made on layout 5 with the record run's sign-off database (the same layout as the release run) by
scratch timing and SPEF scripts that are not committed. TT was not timed again, and its figures are read from
sign-off's TT reports. No crosstalk analysis was made, since sign-off's timer counts coupling as load. No layout
that keeps new nets away from the clock trunk was tried.


Equivalence
-----------

Layouts 1 to 4 are not equal to the 01 to 05 copy (Patch and cone). On layout 3 sign-off's equivalence check named the
two ``head_valid`` registers, and the stage's own proof ended without an answer, which counts as a failure. A paired
check of each final netlist against its own synthesized netlist, register by register, gave release 1.1 equivalent and
release 1.2's netlist of the CI rehearsal not equivalent at those two D pins.

On layout 5 ``make equiv-eco2`` proved the final netlist equal to the 01 to 05 copy in 10 s:

::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free

and sign-off's equivalence check passed 6 of 6 items. In official run 17 sign-off's equivalence check passed 6 of 6 items again, and ``SIGNOFF PASS plover_top_eco2``
ended the run with 31 groups.

Not run
-------

Layouts 1 to 5 are trials, each built in a copy of official run 16's build. On layout 5 ``make scan-shift-eco2`` passed
(80 chains, 10,092 scan flops, no miss) and ``make reset-x-eco2`` passed. Sign-off's clocks, sdc, constrained and
exceptions groups ran on layout 3 only. The whole sign-off of the release layout, ``make checks-eco2`` (insertion and skew, Gray
buses, flat timing, SLVT share, utilization, port timing, the views against flat timing), the views and the gate
simulation of ``lane0_reset_sot``, ``lane_reset_sot`` and the drift run (``make cases-eco2-gates``) belong to the
release run, official run 17 (run record Release 1.2), where all of them passed. On layout 1, ``make checks-eco2`` failed flat setup at SS (-9.8 ps at
``u_stream.u_fifo2.queued_word[33]``) and utilization (62.2%), and passed every other check. ``make cases-eco2-gates``
passed both cases and the drift run on layout 1's netlist (13,922 checks of the 49-sweep form of ``lane_reset_sot``)
and on layout 3's (14,363 checks), although both lack the patch on ``head_valid`` of lanes 2 and 3. So the gate cases
do not see that fault, and only the proof does. This is listed as a weakness of the bench (design review, Open
weaknesses).
