Top clock trim on sign-off's parasitics
=======================================

Official run 12 (commit 4c0eb6b) passed sign-off's slack and clocks groups at the top but failed the project's flat
clock check in both modes (``make check-clocks``, build/checks_run12.log):

::

   FAIL skew/func/core_clk   121.8 ps, earliest 496.0 ps at u_stream.u_fifo0.u_sram_high.u_macro/wclk, less 0.0 ps of the shared trunk, limit 120 ps
   FAIL skew/shift/test_clk  133.4 ps, earliest 484.2 ps at u_lane3/u_settings.u_sync_set_req.stage[0]$_DFF_P_/CLK, less 0.0 ps of the shared trunk, limit 120 ps

Cause
-----

We timed every clock sink of the flat design of run 12 at SS, once on sign-off's SPEF and once on the layout tool's own
extraction of the same layout (scratch sessions in build/trials_top5/diag).

.. list-table:: ``core_clk`` arrivals on run 12, SS, ps
   :header-rows: 1

   * - Sinks
     - Late mean and latest, sign-off's SPEF
     - Earliest early, sign-off's SPEF
     - Latest late, own extraction
   * - Top flops (9,991)
     - 596.4 and 617.8
     - 505.9
     - 608.5
   * - Partition core sinks (472)
     - 578.1 and 584.7
     - 497.1
     - 584.5
   * - SRAM clock pins (16)
     - 588.4 and 599.1
     - 496.0
     - 602.6

The top's flops alone spread 112 ps, and three causes added the rest:

- One branch of about 170 flops, below ``clkbuf_4_4_0``, read 10 ps later on sign-off's SPEF than on ours, through a
  trunk wire of 41 ps (33 ps on ours). It held the latest sink 21 ps after the flops' mean.
- The SRAM gate branches ended -17.6 to +2.7 ps from the flops' mean, and the partitions' core sinks 18 ps early,
  because the tree stage places delay cells of 20 to 25 ps on placement estimates. The ECO's earlier trim could only
  take a delay cell out, and judged it on our own extraction.
- In ``shift`` the ``test_clk`` trunk buffer stood level with its port, 41 um nearer the branch of lanes 2 and 3,
  whose pins then read 12.4 ps earlier than those of lanes 0 and 1.

Fix
---

Commit 5fb47e9 changes the top's tree and ECO stages:

- The ECO stage first extracts its own DEF as sign-off does and trims the routed tree on that SPEF, with
  ``test_mode`` held at 0. A buffer's three threshold flavours share footprint and pins, so swapping one changes its
  delay (BUFx2 RVT to LVT -7.8 ps at SS, RVT to SLVT -11.9 ps) and nothing else. No cell moves and no net is routed
  again.
- Every subtree whose flops all arrive more than 8 ps after the flops' late mean gets faster buffers, from the trunk
  down. Each SRAM gate branch and each partition ``core_clk`` branch swaps its delay cells one flavour at a time until
  it lies within 2 ps of its target: the flops' mean, or for a partition pin that mean less the partition's insertion
  from its views and a measured flat offset of 21 ps.
- With ``test_mode`` at 1, the delay cells on the clock mux's test input bring the top's own sinks to the partitions'
  in ``shift``. The partition views now record the mean ``test_clk`` insertion for this.
- The tree stage places its delay cells in the LVT flavour, so that the trim can make a branch slower or faster.
- The partition trunk buffer of ``test_clk`` sits midway between the taps of the two lane pairs.
- The flow constraints launch ``cfg_*`` and ``out_ready`` 56 ps after the reference register's late arrival, which
  stands for the neighbours' 640 ps. With the register slice at the configuration port (run record Configuration port
  slice, output beats and the tracker's shift), repair then keeps their setup against the neighbours while it pads the
  own-mean hold at FF.

The trim report of run 14 (``6_eco_trim.rpt``), in part:

::

   core_clk  u_stream.u_fifo2.u_icg_low.u_cell  SRAM pins  +19.4 ps from the flops' mean,   -0.7 ps after -6 flavour steps
   core_clk  u_stream.u_fifo3.u_icg_low.u_cell  SRAM pins  -16.4 ps from the flops' mean,   +1.9 ps after +3 flavour steps
   core_clk  u_lane2                            pin  -19.3 ps from its target  407.6 ps,   -1.2 ps after +3 flavour steps
   test_clk  flops            +4.5 ps from the partitions' sinks  582.2 ps,   +1.5 ps after -1 flavour steps

Trials
------

Each trial was a scratch build of the top (``make THREADS=4 gds-top`` in its own folder), judged by the project's flat
checks, port timing and sign-off's slack group.

.. list-table::
   :header-rows: 1

   * - Trial (folder)
     - Sources
     - Result
   * - t1, t2 (build/trials_top5/b)
     - RTL of ddfdc36, partition of run 12, the trim (t2 adds the ``shift`` trim)
     - flat ``core_clk`` skew 96.9 and 97.8 ps, passes. ``test_clk`` in ``shift`` 123.3 and 123.0 ps, fails, with both
       ends in the partition. Sign-off slack passes on t1 (setup +5.1 ps, hold +7.2 ps)
   * - t3 (build/trials_top5/b3)
     - RTL of 3e80f78, neighbours' launch 87 ps after our mean
     - port timing at SS +42.1 to +50.0 ps on ``cfg_*`` and ``out_ready``, but routed hold -57.8 ps at ``cfg_valid``.
       The flow counts the launch from the reference register's late arrival (584 ps, not the 553.5 ps mean), so 87 ps
       overstated the neighbours and left no window
   * - t4 (build/trials_top5/b4), t5
     - RTL of 3e80f78, partition of b3e75a6, launch 56 ps
     - every flat check passes, port timing at SS passes on ``cfg_*`` and ``out_ready``, sign-off slack, electrical and
       clocks pass. t5, built from the work tree of a later hour, gave an identical final DEF at both levels
   * - t6 (build/trials_top5/b5)
     - t4 with a launch of 46 ps
     - 6_eco setup +11.7 ps, but hold -25.7 ps at ``cfg_valid`` to ``u_config.write_select``: placement and the tree
       moved, and that flop's leaf came out late. Taken back to 56 ps
   * - t15 (build/trial_t15/b)
     - run 14 with the same launch of 56 ps on the lane inputs, for their setup against the neighbours
     - the new constraints ran synthesis again, and the layout put ``u_config.entry_valid[1]`` on a late leaf (594.9 ps
       against a reference of 509.8 ps): 6_eco hold -31.4 ps at ``cfg_valid`` in both modes, setup +3.6 ps. Rejected,
       and run 14 stands

Results
-------

Official run 14 (commit 5fb47e9) rebuilt both levels whole at 8 threads (``make THREADS=8 gds-top handoff-lane
equiv-final-lane equiv-final-top``, 838 s, build/official_14.log). Its final DEF files are byte for byte those of
trial t4. Flat checks come from ``make checks`` on run 14 (build/checks_run14) and port timing from ``make
port-timing`` (build/ports_run14). Sign-off figures come from the whole run on run 14 (``signoff run
signoff/plover_top.toml --record`` at commit 5c4a188, out folder build/signoff/plover_top), which passed its slack,
clocks and electrical groups as trial t4's scratch runs had (out folders build/trials_top5/so4 and so4ce).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 14
     - Limit
   * - Flat ``core_clk`` skew, latest sink
     - 121.8 ps, 617.8 ps
     - 97.2 ps, 603.3 ps
     - 120 ps, 640 ps
   * - Flat ``test_clk`` skew in ``shift``, latest sink
     - 133.4 ps, 617.6 ps
     - 97.4 ps, 590.4 ps
     - 120 ps, 640 ps
   * - Flat ``lane_clk`` skew, latest sink, worst lane
     - 68.3 ps, 592.7 ps
     - 39.8 ps, 607.2 ps
     - 120 ps, 640 ps
   * - Setup against the neighbours at SS, ``cfg_valid``, ``cfg_data``, ``cfg_last``, ``out_ready``
     - -24.9, -24.3, -18.2, -19.7 ps
     - +1.7, +1.2, +5.3, +24.3 ps
     - 0
   * - Setup against the neighbours at SS, ``lane_hs0`` to ``lane_hs3``
     - -12.2, -12.8, -28.7, -18.7 ps
     - -11.9, -12.2, +1.0, -18.7 ps
     - 0
   * - Flat setup and hold, ``func`` SS
     - +9.7 and +3.7 ps
     - +3.9 and +16.4 ps
     - 0
   * - Flat hold at FF, ``func`` and ``shift``
     - +5.9 and +6.4 ps
     - +5.6 and +6.9 ps
     - 0
   * - ECO stage setup and hold, on sign-off's extraction
     - +12.2 and +2.4 ps
     - -9.6 and +4.0 ps
     - 0
   * - Sign-off setup and hold
     - +12.3 and +6.1 ps
     - +15.9 and +5.6 ps
     - 0
   * - Router violations, cells, cell area
     - 0, 54,773, 8,037.9 um2
     - 0, 54,303, 8,079.4 um2
     - 
   * - Top region utilization, SLVT share of all levels
     - 61.1%, 17.3%
     - 61.0%, 13.9%
     - 62%, 28%

The ECO's rounds on run 14:

::

   signoff parasitics round 0: wns -18.9 ps, whs 0.2 ps
   signoff parasitics round 1: wns -16.8 ps, whs 1.3 ps
   signoff parasitics round 2: wns -17.5 ps, whs 3.8 ps
   signoff parasitics round 3: wns -9.6 ps, whs 4.0 ps

Not checked and still open
--------------------------

- The ECO stage's own setup ends at -9.6 ps on ``cfg_data[16]``, against the launch of 56 ps in the flow constraints.
  The reference register's late arrival came to 594.0 ps on this layout, so that launch is 10 ps later than the
  neighbours' 640 ps. The port check reads the same path +1.2 ps against the neighbours, and sign-off +15.9 ps against
  our own mean.
- The lane inputs still miss setup against the neighbours at SS on lanes 0, 1 and 3 (-18.7 ps at worst). Each path
  carries the top's port buffer and two hold buffers (57.1 ps at SS on ``lane_hs3[3]``) ahead of the partition pin,
  for the hold that the partition's views ask for at FF.
- The configuration inputs have a window of about 40 to 70 ps between the neighbours' setup at SS and the own-mean hold
  at FF, and it moves with the capture flops' leaf (trial t6).
- The flat offsets of the partition pins (21 ps on ``core_clk``, 51 ps on ``test_clk``) are numbers measured on run 12
  and trial t2. A partition whose tree changes shape can move them by a few ps.
- The trim reads late arrivals only and takes the early ones to follow. It can slow a branch only as far as its delay
  cells allow (LVT to RVT, +7.8 ps a cell), and cannot slow the tree's own buffers.
- The flat clock check walks a clock gate through its enable and stops at the partition pin, so it credits no shared
  trunk at the top. That is pessimistic, never optimistic.
