The flow's timing against sign-off's
====================================

The CI gate judges each stage by the flow's own slack, so the flow must read what sign-off will. On official run 14
(commit 5fb47e9) it did not, at either level. The top's ECO stage read a setup miss at SS where sign-off read
+15.9 ps, and the partition's routing stage read a hold miss at FF where sign-off read +1.0 ps:

::

   Startpoint: cfg_data[16] (input port clocked by core_clk)
                         594.0  594.0   clock network delay (propagated)
                         411.0 1005.0 v input external delay
                                -9.6   slack (VIOLATED)

   Startpoint: set_data[30] (input port clocked by test_clk)
                         195.7  195.7   clock network delay (propagated)
                                -1.8   slack (VIOLATED)

Both stood as pending rows (``flow-plover_top-setup`` and ``flow-plover_lane-hold``).

Cause
-----

The extractions are not the cause. Sign-off's SPEF of the top and the flow's final SPEF of run 14 differ only in
their date line, and on sign-off's worst setup path (``u_stream.u_fifo3.queued_word[25]`` to the SRAM's
``wdata_in[59]``) a flow session reads +16.0 ps against sign-off's +15.9 ps. The SRAM's 10% derate, the
reconvergence credit (27.1 ps) and the setup time agree, so extraction rules, cut resistance and SRAM derates add
nothing measurable.

The top's -9.6 ps is a check that only the flow's constraints make. The configuration inputs are launched by the
neighbouring blocks at 640 ps at SS. The flow constraints count that launch from the input reference register's late
arrival plus a fixed lead of 56 ps, which had been taken as 640 ps less a reference at 584 ps on an earlier trial.
Run 14's routed reference arrives at 594.0 ps, so the flow launched the neighbours at 650 ps, 10 ps late. Port timing
reads the same path at +1.2 ps with the neighbours at 640 ps. Sign-off's ``func`` constraints do not model the
neighbours and read these paths about 45 ps better, so its worst path lies elsewhere. The reference register itself
is sound. Picked before any parasitics (``u_stream.u_fifo3.in_data[27]``, routed midpoint 551.5 ps) it sits 1.1 ps
from the one picked on the routed wires (``u_stream.u_marks.rows[30][10]``, 552.6 ps, the mean).

The partition's -1.8 ps is the reference pick. Every port budget counts from the register nearest the mean arrival,
and the timer picks it as it reads the constraints. The flow read them once, before any wire existed, and took
``g_tracker[2].u_search.found_position[1]`` as the ``test_clk`` reference. On the routed wires the pick is a register
of ``g_tracker[8].u_tracker.offset_4_bits``, which launches ``set_data`` 2.4 ps later at FF.

.. list-table:: Partition of run 14, ``set_data`` window, ps
   :header-rows: 1

   * - Parasitics in the flow session
     - Constraints read before parasitics, setup and hold
     - Constraints read again on them, setup and hold
   * - The flow's final SPEF
     - +0.4 and -1.8
     - +0.4 and +0.3
   * - Sign-off's SPEF
     - +1.3 and -2.2
     - +1.3 and +0.1

Sign-off reads +1.3 and +1.0 ps. The 0.9 ps of hold left comes from timing both corners in one session, which picks
one reference for both, where sign-off picks one a corner. The 0.9 ps of setup is the flow's own extraction of the
partition. Neither was chased further.

Fix
---

- The routing stage reads the constraints again after the global routes are estimated, after an extraction ahead of
  the repair on extracted wires, and after the final extraction, before its reports. The ECO stage reads them again
  on each of its extractions.
- On routed wires the flow constraints of the top set the neighbours' lead to 640 ps less the input reference's late
  ``core_clk`` arrival at the slow corner, and the read fails if no arrival is found. Up to the tree stage the lead
  stays at 56 ps, so synthesis, placement and the tree are unchanged (trial E1: synthesized netlist, placement and
  tree byte for byte those of run 14).

With the lead corrected the flow reads the configuration window as port timing does, and the re-synthesized top of
commit c9b7370 then missed it in both (trial E2: -4.0 ps at ``cfg_data[31]`` in the flow, -3.0 ps in port timing).
The ``u_config`` entry flops sat on an early leaf (500.8 ps early at SS against the reference's 587.5 ps late), and
the path carried four hold buffers for the own-mean hold at FF, with +9.7 ps of hold left. Repair's setup rounds did
not trade that hold for setup, so the ECO stage got two steps of its own:

- After its rounds the buffers from each configuration input and ``out_ready`` to the port's first fork are made one
  flavour faster, nearest the port first, while the setup against the neighbours stays under the setup margin and
  every path through them keeps the 5 ps hold margin. A port still short of setup may trade hold down to 2.0 ps,
  which stays above the 1 to 1.6 ps by which the flow reads these hold paths worse than sign-off. A faster flavour
  gives back about 2.4 times as much delay at SS as it takes at FF, and a swap changes no wire.
- In each round, an endpoint still short of hold is walked back along its least-slack input to the first pin with
  setup room, and one buffer goes in front of that pin alone. This is for reconvergent branches such as
  ``cfg_valid`` to ``u_config.buffer_ready`` on trial t4 (-6.5 ps in the flow, -5.4 ps at sign-off, FF), where the
  short and the long branch meet at one NAND2 ahead of the flop and repair refuses a buffer at the D pin.

Trial E5 ended at -6.7 ps because the first step counted the driver's pin as a load of each net, so it held every
chain at the first buffer after the port. Trial E6, with that fixed, ended at +0.2 ps (28 swaps). The trials' own
figures are in the run table.

Results
-------

Each top trial was timed by sign-off's slack group alone (``signoff run signoff/plover_top.toml --only slack``) and by
``make port-timing-top``. E1 kept run 14's tree and partition views. E2 to E6 carry the RTL of c9b7370, and E5 and E6
also hold the lane inputs (Lane inputs held to their column buffer at the top).

.. list-table:: Top, ps
   :header-rows: 1

   * - Build
     - Flow, ECO setup and hold
     - Sign-off setup and hold
     - Port timing at SS, worst ``cfg_*`` or ``out_ready`` (the flow's reading of that path)
   * - Run 14
     - -9.6 and +4.0
     - +15.9 and +5.6
     - +1.2 at ``cfg_data`` (-9.6)
   * - E1, run 14's tree
     - +2.0 and +5.4
     - +9.9 and +6.4
     - +2.9 at ``cfg_data[28]`` (+2.0)
   * - E2, RTL of c9b7370
     - -4.0 and +5.1
     - +10.2 and +6.1
     - -3.0 at ``cfg_data[31]`` (-4.0)
   * - E4, E2 with the faster port buffers
     - +0.6 and +3.9
     - +10.2 and +4.8
     - +1.6 at ``cfg_valid`` (+0.6)
   * - E6, the committed flow
     - +0.2 and +3.3
     - +18.4 and +4.2
     - +1.2 at ``cfg_data[0]`` (+0.2)
   * - Run 15, commit b5cc85f
     - +0.2 and +3.3
     - +18.4 and +4.2
     - +1.2 at ``cfg_data[0]`` (+0.2)

.. list-table:: Partition, ps
   :header-rows: 1

   * - Build
     - Flow, routed setup and hold
     - Sign-off setup and hold
   * - Run 14
     - +0.4 and -1.8
     - +1.3 and +1.0
   * - E1 (the partition of E2 to E6)
     - +0.4 and +0.2
     - +1.1 and +1.2
   * - Run 15, commit b5cc85f
     - +0.4 and +0.2
     - +1.1 and +1.2

On the same path the flow and sign-off now agree within 0.1 ps on setup (E1, ``u_stream.u_fifo1.queued_word[25]``
to ``next_word[55]``, +9.9 ps in both) and within 1 ps on hold, with the flow on the pessimistic side (E6,
``cfg_data[22]`` at FF, +3.3 against +4.2 ps). The flow and port timing agree within 1 ps on the neighbours' paths.
The flow's worst setup at the top is the neighbours' check, which sign-off does not make, so the CI gate now fails
where port timing fails. On E6 the gate passed with no miss and found that neither pending row covered an open item,
and port timing passed at SS, TT and FF.

Margins
-------

.. list-table:: Sign-off margins and their paths, ps
   :header-rows: 1

   * - Margin
     - Run 14
     - E6 or E1
     - Run 15
     - Path
   * - Partition setup
     - +1.3
     - +1.1
     - +1.1
     - ``set_data[17]`` to ``u_settings.captured[17]``, ``func`` SS, against the 150 ps crossing bound
   * - Partition hold
     - +1.0
     - +1.2
     - +1.2
     - ``set_data[30]`` to ``u_settings.captured[30]``, ``shift`` FF, own-mean ``test_clk``
   * - Top setup
     - +15.9
     - +18.4
     - +18.4
     - run 14 ``u_fifo3.queued_word[25]`` to the SRAM's ``wdata_in[59]``, E6 ``u_lane_bytes.start_tag[0]`` of lane 2
       to ``u_trigger.u_align.distance[0][2][23]``, ``func`` SS
   * - Top hold
     - +5.6
     - +4.2
     - +4.2
     - run 14 ``cfg_valid`` to ``u_config.buffer_ready``, E6 ``cfg_data[22]`` to ``u_config.entry_data[1][22]``,
       ``func`` FF
   * - Flat setup, ``func`` SS
     - +3.9
     - +3.2 (t5)
     - +3.2
     - ``u_winner.candidate[4]`` to ``u_winner.winner[2]`` inside a partition
   * - Port timing at SS, ``cfg_*`` and ``out_ready``
     - +1.2
     - +1.2
     - +1.2
     - against the neighbours' 640 ps

The ECO's new step widened the configuration inputs' setup against the neighbours at the cost of hold margin only
(E6: ``cfg_data[15]`` -10.8 to +4.4 ps, ``cfg_last`` -5.8 to +16.1 ps). The partition's ``set_data`` window has no
ECO stage, and every cell on it is held, so it was not touched.

Not checked and still open
--------------------------

- The configuration window stays narrow, and it moves with the capture flops' leaf. A leaf 10 ps earlier than E2's
  would leave no window.
- The side-branch hold step met no real miss in a trial. It was run by hand on E4 with its threshold raised and
  inserted its buffers without error.
- The faster-buffer step walks only from a port to its first fork. ``cfg_valid`` forks at its input buffer, so its
  hold buffers are never swapped.
- The output lead of 44 ps asks about 18 ps more hold at FF than the neighbours need (E1). It costs nothing now,
  because output setup keeps +108 ps or more.
- E1 to E6 are scratch builds at 4 threads. The whole sign-off ran only on the clean run.
