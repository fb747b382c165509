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
(Release 1.1's ``final.def`` and ``final.v`` in the release run against official run 16's, from the release run.)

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
each layout are the stage's, and for layouts 3 and 5 sign-off's count of rerouted nets is given as well. (The release
run's figures, expected equal to layout 5's since it is built at the same 8 threads, from the release run.)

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

(The release run's column, expected equal to layout 5's, from the release run.)

On layout 5 the worst hold is +1.92 ps and the worst setup +2.89 ps. Figures under run 16's:

- ``func`` SS setup, +2.89 ps against +6.05 ps, on release 1.1's own worst path from ``u_stream.u_fifo1.cut_pending``
  to ``next_word[31]``, which the patch does not reach. On layout 3 the same endpoint read +1.41 ps and was traced cell
  by cell against official run 16. Every cell and every net's wiring on the path are the start's, and the loss comes
  from the higher capacitance of unchanged nets beside wires that the ECO routed again (``net13575`` into
  ``next_word[31]`` from 8.08 to 9.04 fF, +1.3 ps, and the ``core_clk`` trunk nets ``clknet_3_0_0`` and
  ``clknet_4_1_0`` by 0.1 to 0.4 fF, about 1.8 ps later launch). The path on layout 5 was not traced again.
- Hold at SS and TT in both modes, 0.6 to 0.7 ps under run 16, at ``u_config.entry_data[1][0]`` from ``cfg_data[0]``,
  a port path that the patch does not reach (+6.95 ps there in run 16 at SS in ``func``). Not traced.
- ``shift`` SS setup, 0.01 ps under, at ``u_core_reset_sync.stage[0]`` from ``core_rst_n``. Not traced.

(Trace of the release layout's lower paths, or their rows in signoff/pending, from the release run.)

Equivalence
-----------

Layouts 1 to 4 are not equal to the 01 to 05 copy (Patch and cone). On layout 3 sign-off's equivalence check named the
two ``head_valid`` registers, and the stage's own proof ended without an answer, which counts as a failure. A paired
check of each final netlist against its own synthesized netlist, register by register, gave release 1.1 equivalent and
release 1.2's netlist of the CI rehearsal not equivalent at those two D pins.

On layout 5 ``make equiv-eco2`` proved the final netlist equal to the 01 to 05 copy in 10 s:

::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free

and sign-off's equivalence check passed 6 of 6 items. (The release run's verdicts, from the release run.)

Not run
-------

Layouts 1 to 5 are trials, each built in a copy of official run 16's build. On layout 5 ``make scan-shift-eco2`` passed
(80 chains, 10,092 scan flops, no miss) and ``make reset-x-eco2`` passed. Sign-off's clocks, sdc, constrained and
exceptions groups ran on layout 3 only. The whole sign-off of the release layout, ``make checks-eco2`` (insertion and skew, Gray
buses, flat timing, SLVT share, utilization, port timing, the views against flat timing), the views and the gate
simulation of ``lane0_reset_sot``, ``lane_reset_sot`` and the drift run (``make cases-eco2-gates``) belong to the
release run. On layout 1, ``make checks-eco2`` failed flat setup at SS (-9.8 ps at
``u_stream.u_fifo2.queued_word[33]``) and utilization (62.2%), and passed every other check. ``make cases-eco2-gates``
passed both cases and the drift run on layout 1's netlist (13,922 checks of the 49-sweep form of ``lane_reset_sot``)
and on layout 3's (14,363 checks), although both lack the patch on ``head_valid`` of lanes 2 and 3. So the gate cases
do not see that fault, and only the proof does. This is listed as a weakness of the bench (design review, Release 1.2
ECO).
