Run table
=========

One row per flow or sign-off run that decided something, with the record that tells its cause and fix. Slack figures are
at the slow corner (SS) with 5% OCV and the specification's uncertainty, from the flow's own report unless the stage
says otherwise. Before the tree, hold is with ideal clocks. Area is the standard-cell area. Overflow is the global
router's, as it stands before detailed routing, and DRC counts the detailed router's violations, or sign-off's judged
ones where it says so.

.. list-table::
   :header-rows: 1
   :widths: 14 12 8 14 8 8 10 8 8 10

   * - Run (record)
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - Trial synthesis, ``TRACKERS`` 3 to 10 (Trial synthesis and the choice of TRACKERS)
     - RTL draft before 3c13b19
     - plover_lane
     - synthesis only
     - -4 to -18, estimate before repair
     - not reported
     - not timed
     - not routed
     - not routed
     - not recorded
   * - Scratch flow at ``TRACKERS`` = 10 (Trial synthesis, Clock mux consensus term, Hold buffers from a kept input
       delay)
     - RTL draft before 3c13b19
     - plover_lane
     - clock tree
     - -8.5
     - -52
     - -34.9
     - not routed
     - not routed
     - not recorded
   * - ``make ci`` (First placement of both levels)
     - cc0303e
     - plover_lane
     - clock tree
     - +12.2
     - 0
     - +9.4
     - not routed
     - not routed
     - 6,214.6
   * - ``make ci`` (First placement of both levels)
     - cc0303e
     - plover_top
     - placement
     - +25.3
     - 0
     - not measured
     - not routed
     - not routed
     - 7,325.5
   * - Partition alone on its ``func`` constraints, layout of the row above (Settings crossing)
     - cc0303e
     - plover_lane
     - clock tree
     - -264.7
     - -3,177.5
     - 
     - not routed
     - not routed
     - 
   * - Outline at ``first_utilization`` 0.62 (Routed partition)
     - lane RTL of 3c13b19, flow in the work tree
     - plover_lane
     - clock tree
     - +12.4
     - 0
     - +9.6
     - 0 (trial global route)
     - not routed
     - 6,215
   * - Constant registers, before (Constant registers in the trackers)
     - c56728c
     - plover_lane
     - clock tree
     - +12.2
     - 0
     - not recorded
     - not routed
     - not routed
     - 5,349.8 at synthesis
   * - Constant registers, after (Constant registers in the trackers)
     - 08db220
     - plover_lane
     - clock tree
     - +12.9
     - 0
     - not recorded
     - not routed
     - not routed
     - 5,155.8 at synthesis
   * - ``make route-lane final-lane`` (Routed partition)
     - 82ec044 and c56728c, with the tracker edits and routing stages in the work tree
     - plover_lane
     - routed, extracted
     - +6.4
     - 0
     - +10.1, SS and FF
     - 1 gcell, 11 of 10 tracks
     - 0
     - 6,012
   * - Whole sign-off on the row above (Shift hold at the partition's crossings)
     - as above
     - plover_lane
     - sign-off, ``SIGNOFF FAIL``
     - +12.2, every mode and corner
     - 
     - -53.2 in ``shift``, 53 endpoints
     - 
     - 0 judged
     - 6,012
   * - ``make route-lane``, then sign-off's layout and timing checks (Shift hold at the partition's crossings)
     - 08db220 with 6e73115, flow in the work tree
     - plover_lane
     - sign-off, six checks, all passed
     - +1.4 (sign-off)
     - 0
     - +0.7 (sign-off)
     - 
     - 0 judged
     - 6,044.8
   * - ``make place-top`` on the routed partition's views (Top placement on the routed partition)
     - 08db220, flow in the work tree
     - plover_top
     - placement
     - +19.0
     - 0
     - not measured
     - not routed
     - not routed
     - 7,451
   * - ``make place-top`` with the Gray registers beside the pins (Top placement on the routed partition)
     - 4deb21f, flow in the work tree
     - plover_top
     - placement
     - +24.6
     - 0
     - not measured
     - not routed
     - not routed
     - 7,448
   * - ``make THREADS=8 gds-top handoff-lane``, official run 1 (Routed top: clock trees and crossing registers)
     - 77e2b4e
     - plover_top
     - GDS, flat checks failed
     - -85.9
     - -13,264
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - ``make THREADS=6 gds-top``, official run 3 (Routed top: clock trees and crossing registers)
     - b3eea07, top flow in the work tree
     - plover_top
     - GDS, flat checks passed
     - +3.3
     - 0
     - +5.6, SS and FF
     - 5 gcell edges over adjusted capacity, with free tracks
     - 0
     - 8,022.4
   * - Whole sign-off with ``--record``, out build/signoff/lane_whole (Whole sign-off runs of the routed partition)
     - 3ec9dcb, bench in the work tree; layout of the row ``make route-lane`` at 08db220
     - plover_lane
     - sign-off, ``SIGNOFF FAIL`` (mutants, gatesim)
     - +1.4 (sign-off)
     - 0
     - +0.7 (sign-off)
     - 
     - 0 judged
     - 6,044.8
   * - Sign-off without drc, out build/signoff/plover_top_nodrc, on official run 3 (Top sign-off on the routed layout)
     - b3eea07, top flow, configuration and bench in the work tree
     - plover_top
     - sign-off, ``SIGNOFF FAIL`` (crossings, slack, levels, record)
     - -4.1 (sign-off)
     - -6.3
     - +6.5 (sign-off)
     - 
     - not run
     - 8,022.4
   * - ``make THREADS=6 handoff-lane gds-top``, official run 4, rebuilt from synthesis (Late lock at 4.5 Gb/s)
     - a7e8de1, flow in the work tree
     - plover_lane
     - routed, views and GDS
     - +1.4
     - 0
     - -5.1, SS and FF
     - 1 gcell edge over adjusted capacity, with free tracks
     - 0
     - 6,239.9
   * - The same run, top with its routed ECO stage (ECO stage on the routed top)
     - a7e8de1, flow in the work tree
     - plover_top
     - GDS; flat ``test_clk`` skew and ``func`` SS setup failed
     - -0.1
     - -0.1
     - +5.7, SS and FF
     - 8 gcell edges over adjusted capacity, with free tracks
     - 0
     - 8,013.7
   * - ``make THREADS=6 gds-top``, official run 5, ``test_clk`` target 570 ps (ECO stage on the routed top)
     - a7e8de1, flow in the work tree
     - plover_top
     - GDS; flat ``func`` SS setup failed on the configuration inputs
     - -19.8
     - -88.4
     - +7.7, SS and FF
     - 10 gcell edges over adjusted capacity, with free tracks
     - 0
     - 8,095.6
   * - Whole sign-off with ``--record``, out build/signoff/lane_whole2, on official run 4 (Whole sign-off runs of the
       routed partition)
     - a7e8de1, bench and cases in the work tree
     - plover_lane
     - sign-off, ``SIGNOFF FAIL`` (mutants, slack, electrical)
     - +1.8 (sign-off)
     - 0
     - -3.2 (sign-off, ``shift`` FF), 27 endpoints
     - 
     - 0 judged
     - 6,239.9
   * - Whole sign-off, out build/signoff/plover_top, on official run 5 (Top sign-off on the routed layout)
     - a7e8de1, flow and configuration in the work tree
     - plover_top
     - sign-off, ``SIGNOFF FAIL`` (crossings, slack, levels, record); the top was rebuilt under it
     - -13.0 (sign-off)
     - -120.4
     - +7.8 (sign-off)
     - 
     - 0 judged
     - 8,095.6
   * - ``make THREADS=6 handoff-lane gds-top``, official run 8 (ECO stage on the routed top)
     - fedb51b, flow in the work tree
     - plover_top
     - GDS, every flat check passed
     - +11.5
     - 0
     - +2.8, SS and FF
     - 10 gcell edges over adjusted capacity, with free tracks
     - 0
     - 8,059.1
   * - Sign-off ``--only crossings,slack,clocks,electrical``, out build/signoff/plover_top_run8, on official run 8 (ECO
       stage on the routed top)
     - fedb51b, flow and configuration in the work tree
     - plover_top
     - four groups, slack failed
     - -4.2 (sign-off)
     - -4.2
     - +7.3 (sign-off)
     - 
     - not run
     - 8,059.1
   * - ``make THREADS=6 gds-top``, official run 9, ECO setup aim raised (ECO stage on the routed top)
     - fedb51b, flow in the work tree
     - plover_top
     - GDS, every flat check passed
     - +14.9
     - 0
     - +4.0, SS and FF
     - 10 gcell edges over adjusted capacity, with free tracks
     - 0
     - 8,069.3
   * - Sign-off ``--only slack,clocks``, out build/signoff/plover_top_run9, on official run 9 (ECO stage on the routed
       top)
     - fedb51b, flow and configuration in the work tree
     - plover_top
     - two groups, slack failed
     - -25.8 (sign-off)
     - -25.8
     - not read
     - 
     - not run
     - 8,069.3
   * - ``make THREADS=8 gds-top handoff-lane equiv-final-lane equiv-final-top`` from a clean state, official run 11
       (Whole sign-off runs of the routed partition)
     - e4fcef2
     - plover_lane
     - GDS and views, final netlist equivalent
     - +1.4
     - 0
     - -5.1
     - not read (router 0 violations)
     - 0
     - 6,239.9
   * - The same run 11
     - e4fcef2
     - plover_top
     - GDS after the ECO stage, final netlist equivalent, every flat check passed
     - +11.5
     - 0
     - +2.8
     - not read (router 0 violations)
     - 0
     - 8,059.1 (sign-off)
   * - Whole sign-off, out build/signoff/plover_lane, on run 11 (Whole sign-off runs of the routed partition)
     - e4fcef2
     - plover_lane
     - SIGNOFF OPEN
     - +1.8 (sign-off)
     - 0
     - -3.2 (sign-off, ``shift`` FF)
     - 
     - 0 judged
     - 6,239.9
   * - Whole sign-off, out build/signoff/plover_top, on run 11 (Top sign-off on the routed layout)
     - e4fcef2
     - plover_top
     - SIGNOFF FAIL on one setup path, open on mutants and levels
     - -4.2 (sign-off)
     - -4.2
     - +7.3 (sign-off)
     - 
     - 0 judged
     - 8,059.1
   * - ``.ci/run`` on a clean clone with an empty HOME, 37 min 3 s at 8 threads
     - e4fcef2
     - both
     - CI gate through the top's ECO stage, 0 misses
     - +1.4 and +11.5
     - 0
     - -5.1 (listed) and +2.8
     - not read (router 0 violations)
     - 0
     - 
   * - ``make THREADS=4 place-lane``, scratch build, lane RTL of a7e8de1 with the flow of the work tree (Lock under
       jitter at 5.6 Gb/s)
     - 1166341, flow in the work tree
     - plover_lane
     - placement
     - +18.0
     - 0
     - not read
     - not routed
     - not routed
     - 6,067.6
   * - The same with the lane winner of bf4b4d9 (Lock under jitter at 5.6 Gb/s)
     - 1166341, flow and ``lane_winner`` in the work tree
     - plover_lane
     - placement
     - +14.4
     - 0
     - not read
     - not routed
     - not routed
     - 6,019.3
   * - ``make THREADS=4 handoff-lane``, scratch build, then sign-off ``--only slack,electrical`` (Partition input
       buffers, shift hold and line input timing)
     - bf4b4d9, flow in the work tree
     - plover_lane
     - routed, views; sign-off slack and electrical pass
     - +0.8 (+2.1 sign-off)
     - 0
     - -1.7 (+2.2 sign-off)
     - not read (router 0 violations)
     - 0
     - 6,202.0
   * - ``make THREADS=4 gds-top``, scratch run 3 on a partition of the work tree, then sign-off ``--only slack``
       (Top repairs timed on sign-off's parasitics)
     - bf4b4d9, flow in the work tree
     - plover_top
     - GDS after the ECO stage; sign-off slack passes; flat ``test_clk`` skew in ``shift`` 141.0 ps failed
     - +10.0 (+12.6 sign-off)
     - 0
     - +5.1 (+3.4 sign-off)
     - not read (router 0 violations)
     - 0
     - 8,054.5
   * - ``make THREADS=8 gds-top handoff-lane equiv-final-lane equiv-final-top`` from a clean state, official run 12,
       555 s (Partition input buffers, shift hold and line input timing)
     - 4c0eb6b
     - plover_lane
     - GDS and views, final netlist equivalent
     - +0.3
     - 0
     - -1.0
     - not read (router 0 violations)
     - 0
     - 6,183.0
   * - The same run 12 (Top repairs timed on sign-off's parasitics)
     - 4c0eb6b
     - plover_top
     - GDS after the ECO stage, which needed no repair round, final netlist equivalent; flat ``core_clk`` and
       ``test_clk`` skew and the partition's ``tb_gray`` spread failed
     - +12.2
     - 0
     - +2.4
     - 30 gcell edges over capacity, router 0 violations
     - 0
     - 8,037.9
   * - Whole sign-off, out build/signoff/run12a_plover_lane, on run 12 (Partition input buffers, shift hold and line
       input timing)
     - 5e703e5, layout of 4c0eb6b
     - plover_lane
     - ``SIGNOFF FAIL`` only on two pending rows that run 12 cleared, open on mutants
     - +0.4 (sign-off)
     - 0
     - +1.8 (sign-off)
     - 
     - 0 judged
     - 6,183.0
   * - Whole sign-off with ``--record``, out build/signoff/plover_lane, on run 12 with those rows removed (Whole
       sign-off runs of the routed partition)
     - 5e703e5 with signoff/pending in the work tree, layout of 4c0eb6b
     - plover_lane
     - ``SIGNOFF OPEN`` (mutants)
     - +0.4 (sign-off)
     - 0
     - +1.8 (sign-off)
     - 
     - 0 judged
     - 6,183.0
   * - Whole sign-off, out build/signoff/run12a_plover_top, on run 12 (Top repairs timed on sign-off's parasitics)
     - 5e703e5, layout of 4c0eb6b
     - plover_top
     - ``SIGNOFF FAIL`` only on a pending row that run 12 cleared, open on mutants and levels
     - +12.3 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 
     - 0 judged
     - 8,038.0
   * - Whole sign-off with ``--record``, out build/signoff/plover_top, on run 12 with that row removed (Top sign-off on
       the routed layout)
     - 5e703e5 with signoff/pending in the work tree, layout of 4c0eb6b
     - plover_top
     - ``SIGNOFF OPEN`` (mutants, levels)
     - +12.3 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 
     - 0 judged
     - 8,037.9
   * - ``make THREADS=4 gds-top handoff-lane equiv-final-lane equiv-final-top``, trial run 13 without the early leaves,
       776 s (Partition input buffers, shift hold and line input timing)
     - 61a725e
     - plover_lane
     - GDS and views
     - -2.2
     - -5.0
     - -10.9
     - not read (router 0 violations)
     - 0
     - 6,167.5
   * - The same run 13, taken back in 8b5dbd1
     - 61a725e
     - plover_top
     - GDS after the ECO stage; flat skew in both modes and flat ``shift`` hold failed
     - +7.4
     - 0
     - +8.3
     - 8 gcell edges over capacity, router 0 violations
     - 0
     - 8,153.7
   * - ``make THREADS=2 final-top``, scratch build build/trials_ports5/b2, top RTL of 3e80f78 on the flow of ddfdc36
       and the partition of run 12 (Configuration port slice, output beats and the tracker's shift)
     - ddfdc36 with the top RTL of 3e80f78
     - plover_top
     - final; port timing at SS still failed on ``cfg_*`` and ``out_ready``
     - +9.7
     - 0
     - +5.1
     - 57 gcell edges over capacity, router 0 violations
     - 0
     - 8,065.7
   * - ``make THREADS=4 handoff-lane``, trial c, build/trials_lane5/c, then sign-off ``--only slack,electrical``
       (Partition crossing leaves and delay cells)
     - ddfdc36, partition flow in the work tree
     - plover_lane
     - routed, views; sign-off setup failed at ``set_data[4]``
     - -5.1 (-5.0 sign-off)
     - -45.9
     - +0.3 (+1.2 sign-off)
     - not read (router 0 violations)
     - 0
     - 6,157.9
   * - ``make THREADS=4 handoff-lane``, trial n, build/trials_lane5/n, then sign-off ``--only slack,electrical``
       (Partition crossing leaves and delay cells)
     - ddfdc36 with the tracker line of 3e80f78, partition flow of b3e75a6 in the work tree
     - plover_lane
     - routed, views, final netlist equivalent; sign-off slack and electrical pass
     - +0.4 (+1.3 sign-off)
     - 0
     - -1.8 (+1.0 sign-off)
     - 8 gcell edges over capacity, router 0 violations
     - 0
     - 6,180.1
   * - ``make THREADS=4 gds-top``, trial t3, build/trials_top5/b3 (Top clock trim on sign-off's parasitics)
     - RTL of 3e80f78, top flow in the work tree, neighbours' launch 87 ps
     - plover_top
     - GDS after the ECO stage; hold failed at ``cfg_valid``
     - -8.6
     - -105.9
     - -33.3
     - 25 gcell edges over capacity, router 0 violations
     - 0
     - 8,058.9
   * - ``make THREADS=4 gds-top``, trial t4, build/trials_top5/b4, then sign-off ``--only slack`` and ``--only
       clocks,electrical`` (Top clock trim on sign-off's parasitics)
     - 3e80f78 with the flows of b3e75a6 and 5fb47e9 in the work tree
     - plover_top
     - GDS after the ECO stage, every flat check passed; sign-off slack, clocks and electrical pass
     - -9.6 (+15.9 sign-off)
     - -32.5
     - +4.0 (+5.6 sign-off)
     - 13 gcell edges over capacity, router 0 violations
     - 0
     - 8,079.4
   * - ``make THREADS=4 gds-top``, trial t6, build/trials_top5/b5, neighbours' launch 46 ps (Top clock trim on sign-off's
       parasitics)
     - as t4
     - plover_top
     - GDS after the ECO stage; hold failed at ``cfg_valid``, taken back
     - +11.7
     - 0
     - -25.7
     - 9 gcell edges over capacity, router 0 violations
     - 0
     - 8,157.6
   * - ``make THREADS=4 gds-top``, trial t15, build/trial_t15/b, run 14 with the neighbours' launch on the lane inputs
       (Top clock trim on sign-off's parasitics)
     - 6d8fb81 with the top's flow constraints in the work tree
     - plover_top
     - GDS after the ECO stage; hold failed at ``cfg_valid``, rejected
     - +3.6
     - 0
     - -31.4
     - 39 gcell edges over capacity, router 0 violations
     - 0
     - 8,111.4
   * - ``make THREADS=8 gds-top handoff-lane equiv-final-lane equiv-final-top handoff`` from a clean state, official
       run 14, 838 s (Partition crossing leaves and delay cells)
     - 5fb47e9
     - plover_lane
     - GDS and views, final netlist equivalent; final DEF identical to trial n
     - +0.4
     - 0
     - -1.8
     - 8 gcell edges over capacity, router 0 violations
     - 0
     - 6,180.1
   * - The same run 14 (Top clock trim on sign-off's parasitics)
     - 5fb47e9
     - plover_top
     - GDS after the ECO stage, final netlist equivalent, final DEF identical to trial t4; every flat check passed,
       port timing failed on three lane inputs at SS
     - -9.6
     - -32.5
     - +4.0
     - 13 gcell edges over capacity, router 0 violations
     - 0
     - 8,079.4
   * - Whole sign-off with ``--record``, out build/signoff/plover_lane, on run 14 (Whole sign-off runs of the routed
       partition)
     - 5c4a188, layout of 5fb47e9
     - plover_lane
     - ``SIGNOFF OPEN`` (mutants)
     - +1.3 (sign-off)
     - 0
     - +1.0 (sign-off, ``shift`` FF)
     - 
     - 0 judged
     - 6,180.1
   * - Whole sign-off with ``--record``, out build/signoff/plover_top, on run 14 (Top sign-off on the routed layout)
     - 5c4a188, layout of 5fb47e9
     - plover_top
     - ``SIGNOFF OPEN`` (mutants, levels)
     - +15.9 (sign-off)
     - 0
     - +5.6 (sign-off)
     - 
     - 0 judged
     - 8,079.4
   * - ``.ci/run`` on a clean clone, 2,952 s at 4 threads, then the targets after the failing one by hand in the same
       clone (Port timing against the neighbours' clock)
     - 6d8fb81
     - both
     - failed only at ``port-timing-bad``, whose expected list still named ``cfg_data``; the rest passed, CI gate
       0 misses
     - +0.4 and -9.6 (listed)
     - 0 and -32.5 (listed)
     - -1.8 (listed) and +4.0
     - not read (router 0 violations)
     - 0
     - 
   * - ``make equiv-top`` on the trigger path's settings change, scratch build rtl6/b with run 14's partition views
       (Directed cases)
     - af730c4 with the RTL of c9b7370 in the work tree
     - plover_top
     - synthesis, equivalent to the RTL; 42,940 cells
       against 43,240 on the RTL of 3e80f78
     - -128.2, estimate before repair (-200.0 on 3e80f78)
     - -130,281
     - not timed
     - not routed
     - not routed
     - 6,317.9 at synthesis (6,331.1)
   * - ``make THREADS=4``, trial E1, scratch tree flowcorr6/b on copies of run 14, constraints read again on
       routed wires (The flow's timing against sign-off's)
     - 2f88ead with the flow in the work tree
     - plover_lane
     - routed; sign-off slack passes
     - +0.4 (+1.1 sign-off)
     - 0
     - +0.2 (+1.2 sign-off)
     - 8 gcell edges over capacity, router 0 violations
     - 0
     - 6,180.9
   * - The same trial E1, top on run 14's tree and partition views, neighbours' lead from the routed reference
       (The flow's timing against sign-off's)
     - 2f88ead with the flow in the work tree
     - plover_top
     - GDS after the ECO stage; sign-off slack passes
     - +2.0 (+9.9 sign-off)
     - 0
     - +5.4 (+6.4 sign-off)
     - not recorded, router 0 violations
     - 0
     - not recorded
   * - Sign-off ``--only mutants``, out rtl6/so_top_mutants, RTL of c9b7370 on the bench of 5c4a188 (Directed cases)
     - af730c4 with the RTL of c9b7370 in the work tree
     - plover_top
     - mutants 25 of 30, control 18 of 20, the draw as on
       3e80f78
     -
     -
     -
     -
     -
     -
   * - ``make THREADS=4 gds-top handoff-lane``, trial t3, scratch tree flowports6/b, lane inputs held from the
       tree stage (Lane inputs held to their column buffer at the top)
     - c9b7370 with the flow in the work tree
     - plover_top
     - GDS after the ECO stage; lane inputs pass at SS
       (+29.7 ps and more), ``cfg_data`` -5.6 ps; sign-off hold failed at ``cfg_valid`` (-5.4 ps, FF)
     - -6.6
     - -127.9
     - -6.5
     - not recorded, router 0 violations
     - 0
     - not recorded
   * - ``make THREADS=4 gds-top handoff-lane``, trial E2, top rebuilt on the RTL of c9b7370
       (The flow's timing against sign-off's)
     - c9b7370 with the flow in the work tree
     - plover_top
     - GDS after the ECO stage; sign-off slack passes, port
       timing failed on ``cfg_data`` at SS (-3.0 ps)
     - -4.0 (+10.2 sign-off)
     - -11.7
     - +5.1 (+6.1 sign-off)
     - 33 gcell edges over capacity, router 0 violations
     - 0
     - 8,045.5
   * - ECO stage only, trial E3 on E2's routed top, configuration port buffers one flavour faster down to the
       5 ps hold margin (The flow's timing against sign-off's)
     - c9b7370 with the flow in the work tree
     - plover_top
     - ECO stage
     - -2.1
     - -2.7
     - +5.0
     - 33 gcell edges over capacity (E2's routes)
     - 0
     - not recorded
   * - ECO stage only, trial t4, t3's routed top with E3's ECO (Lane inputs held to their column buffer at the top)
     - fbce3ba with the flow in the work tree
     - plover_top
     - GDS after the ECO stage; sign-off hold failed at
       ``cfg_valid`` to ``u_config.buffer_ready`` (-5.4 ps, FF), reconvergent branches
     - -2.9
     - -14.8
     - -6.5
     - not recorded, router 0 violations
     - 0
     - not recorded
   * - ECO stage only, trial E4, a port short of setup may trade hold down to 2 ps
       (The flow's timing against sign-off's)
     - c9b7370 with the flow in the work tree
     - plover_top
     - GDS after the ECO stage; sign-off slack passes, port
       timing of ``cfg_*`` passes (+1.6 ps), CI gate 0 misses
     - +0.6 (+10.2 sign-off)
     - 0
     - +3.9 (+4.8 sign-off)
     - 33 gcell edges over capacity (E2's routes)
     - 0
     - 8,045.5
   * - ``make THREADS=4 gds-top handoff-lane``, trial t5, lane inputs held after the repairs on global routes
       (Lane inputs held to their column buffer at the top)
     - fbce3ba with the flow in the work tree
     - plover_top
     - GDS after the ECO stage; lane inputs pass at SS
       (+42.6 ps and more), ``cfg_data`` -5.7 ps; sign-off slack passes
     - -6.7 (+18.4 sign-off)
     - -14.7
     - +3.3 (+4.2 sign-off)
     - 30 gcell edges over capacity, router 0 violations
     - 0
     - 8,034.9
   * - Sign-off ``--only mutants``, out mutants6/mut_lane_3 (Mutant draws)
     - fbce3ba with the bench of 8dd33f6 in the work tree
     - plover_lane
     - mutants 27 of 30, control 16 of 20; the check
       failed only on its pending row
     -
     -
     -
     -
     -
     -
   * - Sign-off ``--only mutants``, out mutants6/mut_top_2 (Mutant draws)
     - fbce3ba with the bench of 8dd33f6 in the work tree
     - plover_top
     - mutants 26 of 30, control 18 of 20; the check
       failed only on its pending row
     -
     -
     -
     -
     -
     -
   * - ECO stage only, trial E5 on t5's routed top, hold step on a side branch (The flow's timing against sign-off's)
     - fbce3ba with the flow in the work tree
     - plover_top
     - ECO stage; the faster-buffer step stopped at each
       port's first buffer (a fault in its walk)
     - -6.7
     - -14.7
     - +3.3
     - 30 gcell edges over capacity (t5's routes)
     - 0
     - not recorded
   * - ECO stage only, trial E6, E5 with the walk fixed (The flow's timing against sign-off's)
     - fbce3ba with the flow of b5cc85f in the work tree
     - plover_top
     - GDS after the ECO stage, final netlist equivalent;
       sign-off slack passes, port timing passes at SS, TT and FF, CI gate 0 misses
     - +0.2 (+18.4 sign-off)
     - 0
     - +3.3 (+4.2 sign-off)
     - 30 gcell edges over capacity (t5's routes)
     - 0
     - 8,034.9
   * - ``make THREADS=8 gds-top handoff-lane views-top equiv-final-lane equiv-final-top`` from a fresh clone,
       official run 15, 1,247 s (Release 1.0)
     - b5cc85f
     - plover_lane
     - GDS and views, final netlist equivalent
     - +0.4
     - 0
     - +0.2
     - 8 gcell edges over capacity, router 0 violations
     - 0
     - 6,180.9
   * - The same run 15 (Release 1.0)
     - b5cc85f
     - plover_top
     - GDS after the ECO stage, final netlist equivalent; every own check passed, port timing at
       SS, TT and FF among them
     - +0.2
     - 0
     - +3.3
     - 30 gcell edges over capacity, router 0 violations
     - 0
     - 8,034.9
   * - ``make -k -j3 THREADS=8 RECORD=1 RELEASE=1 signoff`` on run 15, 449 s (Release 1.0)
     - b5cc85f
     - both
     - ``SIGNOFF ERROR`` at both levels, since a release run does not write the record; the project's
       own checks passed, and the directed cases with their one listed miss
     -
     -
     -
     -
     -
     -
   * - Whole sign-off, out build/signoff/plover_lane, on run 15 with ``--release``
       (``make -k -j3 THREADS=8 RELEASE=1 signoff``) (Release 1.0)
     - b5cc85f
     - plover_lane
     - ``SIGNOFF PASS``
     - +1.1 (sign-off)
     - 0
     - +1.2 (sign-off, ``shift`` FF)
     -
     - 0 judged
     - 6,180.9
   * - The same, out build/signoff/plover_top, after the partition's run (Release 1.0)
     - b5cc85f
     - plover_top
     - ``SIGNOFF FAIL`` on the record alone, whose power and wire length were still run 14's
     - +18.4 (sign-off)
     - 0
     - +4.2 (sign-off)
     -
     - 0 judged
     - 8,034.9
   * - Sign-off's power and routing checks alone with ``--record`` on run 15's build, out build/signoff/record_top
       (Release 1.0)
     - b5cc85f
     - plover_top
     - ``SIGNOFF PARTIAL``; power 161.33 mW and wire length 382,400 um written to runs/signoff.csv (b24b594)
     -
     -
     -
     -
     -
     -
   * - The top's whole release run repeated on run 15's build, out build/signoff/plover_top (Release 1.0)
     - eca119a
     - plover_top
     - ``SIGNOFF PASS``, 30 groups passed, record 19 of 19
     - +18.4 (sign-off)
     - 0
     - +4.2 (sign-off)
     -
     - 0 judged
     - 8,034.9
   * - ECO stage, first complete layout on the patches, sign-off subset out build/signoff/eco_try (Release 1.1 ECO
       layout)
     - 1bec9ed with the stage of 4499133
     - plover_top_eco
     - routed, sign-off subset
     - -49.9 (sign-off)
     - -513 (sign-off)
     - +4.3 (sign-off)
     - 400 at the first incremental route
     - 0
     -
   * - ECO trials v1 to v8 on the same start, 5 to 7 threads (Release 1.1 ECO layout)
     - 4499133 with trial settings
     - plover_top_eco
     - routed, v7 and v8 stopped at extraction
     - +0.7 (v1) to -112.0 (v3)
     -
     - +3.9 to +1.0
     - 613 (v1)
     - 0
     -
   * - ECO closing layout, 8 threads, on release 1.0's top rebuilt at 4499133 (Release 1.1 ECO layout)
     - edac6aa
     - plover_top_eco
     - GDS, views, equivalence
     - +5.8 (flow, sign-off's extraction)
     - 0
     - +0.7 (flow)
     -
     - 0
     -
   * - Record run of the ECO, ``--record``, out build/signoff/record_eco (Release 1.1)
     - 9782aae
     - plover_top_eco
     - ``SIGNOFF PASS``, 30 groups, 17 figures recorded
     - +6.05 (sign-off)
     - 0
     - +1.21 (sign-off)
     -
     - 0 judged
     - 8,172.7
   * - Official run 16, ``make -k -j3 THREADS=8 RELEASE=1 signoff`` from a fresh clone, 5,313 s (Release 1.1)
     - eab1dba
     - plover_lane
     - ``SIGNOFF PASS``, 28 groups
     - +1.1 (sign-off)
     - 0
     - +1.2 (sign-off)
     -
     - 0 judged
     -
   * - The same run 16 (Release 1.1)
     - eab1dba
     - plover_top
     - ``SIGNOFF PASS``, 30 groups, equal to run 15
     - +18.4 (sign-off)
     - 0
     - +4.2 (sign-off)
     -
     - 0 judged
     - 8,034.9
   * - The same run 16 (Release 1.1)
     - eab1dba
     - plover_top_eco
     - ``SIGNOFF PASS``, 31 groups, record 19 of 19
     - +6.05 (sign-off)
     - 0
     - +1.21 (sign-off)
     -
     - 0 judged
     - 8,172.7
   * - Sign-off ``--only design,bench,coverage,mutants`` on the 01 to 05 copy, scratch configuration, 1,356 s
       (Release 1.2 ECO on the RTL)
     - ec5a1cb with patch 05 and the bench in the work tree
     - plover_top_eco2
     - ``SIGNOFF PARTIAL``, design, bench, coverage (97.1%, 96.6%) and mutants (26 of 30, 17 of 20) passed
     -
     -
     -
     -
     -
     -
   * - ECO layout 1, ``make final-eco2 THREADS=8`` on release 1.1's routed ECO (Release 1.2 ECO layout)
     - ec5a1cb with the stage in the work tree
     - plover_top_eco2
     - routed; ``cells_added`` and ``nets_rerouted`` missed their goals
     - -9.8 (flow, sign-off's extraction)
     - -82.7
     - +4.7
     - not recorded
     - 0
     - 8,254.9
   * - ECO layout 2, start cells left as they are, setup margin 0 on global routes (Release 1.2 ECO layout)
     - ec5a1cb with the stage in the work tree
     - plover_top_eco2
     - routed; ``cells_added`` and ``nets_rerouted`` missed their goals
     - +0.8 (flow, sign-off's extraction)
     - 0
     - +2.1
     - not recorded
     - 0
     - 8,263.5
   * - ECO layout 3, no hold repair on global routes (Release 1.2 ECO layout)
     - ec5a1cb with the stage in the work tree
     - plover_top_eco2
     - GDS; every goal met, utilization of the top region 62.02% over its 62%; lacks the two ``head_valid`` cones
     - +1.1 (flow, sign-off's extraction)
     - 0
     - +1.6
     - 12, 204 and 26 at the incremental routes, each rerouted
     - 0
     - 8,230.9
   * - Sign-off ``--only`` timing groups and placement, frozen, routing and goals on layout 3 (Release 1.2 ECO layout)
     - ec5a1cb with the stage in the work tree
     - plover_top_eco2
     - 8 timing groups, placement, frozen and routing passed; goals ``ERROR`` only on ``bench_line_gbps``, which the
       subset does not measure
     - +1.41 (sign-off)
     - 0
     - +2.56 (sign-off, ``func`` FF)
     -
     - not run
     - 8,230.9
   * - Sign-off ``--only equiv`` on layout 3 (Release 1.2 ECO layout)
     - ec5a1cb with the stage in the work tree
     - plover_top_eco2
     - equiv failed: ``head_valid`` of trigger lanes 2 and 3 differ, missed by the cone finder (also in layouts 1, 2
       and 4)
     -
     -
     -
     -
     -
     -
   * - ECO layout 4, slew and load repaired only after detailed routing (Release 1.2 ECO layout)
     - ec5a1cb with the stage in the work tree
     - plover_top_eco2
     - routed; every goal met, utilization 61.93%; lacks the two ``head_valid`` cones
     - +4.3 (flow, sign-off's extraction)
     - 0
     - +1.7
     - not recorded
     - 0
     - 8,215.5
   * - ECO layout 5, layout 4's settings with the corrected cone finder, 49 endpoints (Release 1.2 ECO layout)
     - ec5a1cb with the stage in the work tree
     - plover_top_eco2
     - GDS, final netlist equivalent; every goal met, utilization 61.85%; scan shift and four-state reset passed
     - +2.6 (flow, sign-off's extraction)
     - 0
     - +1.1
     - not recorded
     - 0
     - 8,202.2
   * - Sign-off ``--only`` slack, electrical, parasitics, corners and placement, equiv, frozen, routing, goals on
       layout 5 (Release 1.2 ECO layout)
     - ec5a1cb with the stage in the work tree
     - plover_top_eco2
     - all passed but goals, ``ERROR`` only on ``bench_line_gbps``, which the subset does not measure
     - +2.89 (sign-off)
     - 0
     - +1.92 (sign-off, ``func`` FF)
     -
     - not run
     - 8,202.2

   * - Record run of release 1.2's ECO, ``--record``, out build/signoff/record_plover_top_eco2 (Release 1.2)
     - 4655422
     - plover_top_eco2
     - ``SIGNOFF PASS``, 30 groups, 17 figures recorded
     - +2.89 (sign-off)
     - 0
     - +1.92 (sign-off)
     -
     - 0 judged
     - 8,202.2
   * - Official run 17, ``make -k -j3 THREADS=8 RELEASE=1 signoff`` from a fresh clone, 7,355 s (Release 1.2)
     - 0d623c7
     - plover_lane
     - ``SIGNOFF PASS``, 28 groups
     - +1.1 (sign-off)
     - 0
     - +1.2 (sign-off)
     -
     - 0 judged
     -
   * - The same run 17 (Release 1.2)
     - 0d623c7
     - plover_top, plover_top_eco
     - ``SIGNOFF PASS``, 30 and 31 groups, layouts equal byte for byte to official run 16's
     - +18.4 and +6.05 (sign-off)
     - 0
     - +4.2 and +1.21 (sign-off)
     -
     - 0 judged
     -
   * - The same run 17 (Release 1.2)
     - 0d623c7
     - plover_top_eco2
     - ``SIGNOFF PASS``, 31 groups, layout equal to the record run's
     - +2.89 (sign-off)
     - 0
     - +1.92 (sign-off)
     -
     - 0 judged
     - 8,202.2

   * - Tree stage of release 1.2 on a trial gated partition, a gate on each tracker and sample copy in the work
       tree (Clock trees through the clock gates)
     - 350b846 with the trial RTL in the work tree
     - plover_lane
     - tree; gated registers about 200 ps after the free ones, lane_clk skew 304.4 ps
     - -124.1
     - -917.8
     - +5.0
     - not routed
     - not routed
     - 6,342.9
   * - The same trial partition, trees from the clock sources (Clock trees through the clock gates)
     - 7c4ceaf with the trial RTL in the work tree
     - plover_lane
     - tree; every gate within 7 ps of the free mean, report_clock_skew 102.9 ps
     - +0.8
     - 0
     - +9.3
     - not routed
     - not routed
     - not recorded
   * - Both levels on the gated RTL of its authors' branches, flow 7c4ceaf to b89c05d (Clock trees through the clock
       gates)
     - b89c05d with that RTL in the work tree
     - plover_top
     - timing ECO; flat ``core_clk`` skew 138.0 ps, ``lane_clk`` insertion 644.0 ps and ``shift`` skew 142.3 ps
       over their limits
     - +9.0
     - 0
     - +5.7
     - not recorded, router 0 violations
     - 0
     - not recorded
   * - The same with the gated early leaf and the buffer column's blockage (Clock trees through the clock gates)
     - 44e71f1 with that RTL in the work tree
     - plover_top
     - timing ECO; flat ``shift`` skew 125.0 ps over its limit, the rest met
     - +10.1
     - 0
     - +1.1
     - not recorded, router 0 violations
     - 0
     - not recorded
   * - Both levels of main with the gate trim, ``make THREADS=8 final-top`` (Clock trees through the clock gates)
     - 60c116a with 66d1232's flow
     - plover_lane
     - routed; sign-off slack and clocks pass, power 5.438 mW
     - +2.1 (+8.83 sign-off)
     - 0
     - +4.2 (+5.23 sign-off)
     - global routes 5 tracks over, router 0 violations
     - 0
     - 6,242.3
   * - The same build (Clock trees through the clock gates)
     - 60c116a with 66d1232's flow
     - plover_top
     - timing ECO; sign-off slack and clocks pass, own logic 16.37 mW; flat ``shift`` insertion 642.7 ps and skew
       125.8 ps over their limits at SS
     - +11.2 (+28.23 sign-off)
     - 0
     - +6.7 (+6.86 sign-off)
     - global routes 8 tracks over, router 0 violations
     - 0
     - 7,900.6
   * - The same with the top's pins kept from release 1.0 (Clock trees through the clock gates)
     - 60c116a with 66d1232's flow and the top's pin plan
     - plover_top
     - timing ECO; all 460 pins as in release 1.2, flat skew 127.0 ps (``func``) and 124.4 ps (``shift``) over
       the limit at SS, insertion met; sign-off slack and clocks pass
     - +8.6 (+13.04 sign-off)
     - 0
     - +6.4 (+6.41 sign-off)
     - router 0 violations
     - 0
     - 7,907.8
   * - Record runs of release 1.3, ``--record``, out build/signoff/record_plover_lane2 and record_plover_top (Release
       1.3)
     - 66d1232 layout, 26e1f77
     - plover_lane, plover_top
     - ``SIGNOFF FAIL`` on mutants (and the top's levels), 19 and 18 figures recorded
     - +8.83 and +28.2 (sign-off)
     - 0
     - +5.23 and +6.86 (sign-off)
     -
     - 0 judged
     - 6,242.3 and 7,900.6
   * - Official run 18, ``make -k -j3 THREADS=8 RELEASE=1 signoff`` from a fresh clone, 3,810 s, exit 2 (Release 1.3)
     - dcd17a2
     - plover_lane
     - ``SIGNOFF FAIL``, 27 of 28 groups, mutants 22 of 30; power 5.44 mW
     - +8.83 (sign-off)
     - 0
     - +5.23 (sign-off)
     -
     - 0 judged
     - 6,242.3
   * - The same run 18 (Release 1.3)
     - dcd17a2
     - plover_top
     - ``SIGNOFF FAIL``, 28 of 30 groups, mutants 23 of 30, levels; power 67.46 mW, own logic 16.37 mW; flat
       ``test_clk`` 642.7 ps and 125.8 ps in ``shift`` at SS
     - +28.2 (sign-off)
     - 0
     - +6.86 (sign-off)
     -
     - 0 judged
     - 7,900.6
   * - Official run 19, ``make -k -j3 THREADS=8 RELEASE=1 signoff`` from a fresh clone, stopped in the top's mutant
       group (Hold at the configuration inputs)
     - 85e67d5
     - plover_lane
     - ``SIGNOFF FAIL``, 26 passed, mutants 22 of 30; power 5.44 mW; netlist equal to 9d15756's
     - +8.83 (sign-off)
     - 0
     - +5.23 (sign-off)
     -
     - 0 judged
     - 6,242.3
   * - The same run 19 (Hold at the configuration inputs)
     - 85e67d5
     - plover_top
     - stopped; slack failed hold in both modes at every corner (-22.7 ps at SS, ``cfg_valid`` to
       ``u_config.entry_valid[1]``), every group before it passed; flow ECO hold -36.3 ps
     - +2.5 (flow)
     - 0
     - -22.7 (sign-off)
     -
     - 0 judged
     - 8,024.9
   * - Copy of run 19's routed top, ECO stage of 88eaeb4 redone, ``--only slack,electrical`` (Hold at the
       configuration inputs)
     - 88eaeb4
     - plover_top
     - slack and electrical pass; flow ECO hold -6.2 ps
     - +13.2 (sign-off)
     - 0
     - +1.55 (sign-off)
     -
     - 0 judged
     -
   * - Official run 20, ``make -k -j3 THREADS=8 RELEASE=1 signoff`` from a fresh clone, 9,683 s with CI beside it, exit 2 (README)
     - dd3ff83
     - plover_lane
     - ``SIGNOFF FAIL``, 26 passed, mutants 22 of 30; power 5.44 mW
     - +8.83 (sign-off)
     - 0
     - +5.23 (sign-off)
     -
     - 0 judged
     - 6,242.3
   * - The same run 20 (README)
     - dd3ff83
     - plover_top
     - ``SIGNOFF FAIL``, 26 passed; mutants 22 of 30, levels, record (no ``--record`` run on this layout); power 66.91 mW, own logic 15.83 mW; flat ``test_clk`` skew 122.1 ps in ``shift`` and hold -4.4 ps in ``func`` at SS
     - +13.2 (sign-off)
     - 0
     - +1.55 (sign-off)
     -
     - 0 judged
     - 8,025.2
   * - Copy of run 20's build, ECO stage redone with SLVT port registers, ``THREADS=4``, ``--only
       slack,clocks,electrical`` (Hold at the configuration inputs)
     - dd3ff83 and the ECO of that record
     - plover_top
     - slack, clocks and electrical pass; flow ECO hold +1.0 ps, setup +1.8 ps; flat hold +8.9 ps in ``func`` at SS
     - +13.1 (sign-off)
     - 0
     - +2.03 (sign-off)
     -
     - 0
     - 8,027.2
   * - Top from synthesis with the mark queue's RTL, run 20's partition views, ``THREADS=4``, ``--only
       slack,clocks,electrical`` (Hold at the configuration inputs)
     - a7c0d8a and the ECO of that record
     - plover_top
     - slack, clocks and electrical pass; flow ECO setup +10.2 ps, hold +5.8 ps; flat hold +12.7 ps in ``func`` at SS
     - +23.7 (sign-off)
     - 0
     - +7.24 (sign-off)
     -
     - 0
     - 8,160.1
   * - The same routed top, ECO stage of a7c0d8a without the change (Hold at the configuration inputs)
     - a7c0d8a
     - plover_top
     - ECO; flat hold +6.5 ps in ``func`` at SS
     - +2.7 (flow)
     - 0
     - +1.9 (flow)
     -
     - not read
     - not read
   * - Partition at ``TRACKERS`` = 10 with the pair test by balances, ``make final-lane views-lane THREADS=8`` (Winner
       under placed jitter, The pair test in the routed partition)
     - f5617a4
     - plover_lane
     - routed; setup misses at ``set_data`` (-33.8), the winner register (-28.4) and ``hs`` (-12.4); taken out in 9bb7672
     - -33.8
     - -558.0
     - +4.6
     -
     - 0
     - 6,310.4
   * - Top with the mark queue's bound, ``make final-top THREADS=8`` on official run 20's partition (README)
     - a7f2c1f
     - plover_top
     - timing ECO and final; route -2.2 / -1.9 ps, the ECO's rounds on sign-off's parasitics +2.7 / +1.9 ps; sign-off
       ``--only slack,electrical`` setup +23.75 ps, hold +4.05 ps; flat timing passes
     - +2.7
     - 0
     - +1.9
     -
     - 0
     - 8,151.8
   * - Run 21, ``make -k signoff-lane signoff-top RECORD=1 THREADS=8`` on the build of 9bb7672 (README)
     - 9bb7672; layout of official run 20, the same netlist
     - plover_lane
     - ``SIGNOFF OPEN``, 26 passed, mutants 22 of 30 (row ``mutants:all``); power 5.44 mW
     - +8.83 (sign-off)
     - 0
     - +5.23 (sign-off)
     -
     - 0 judged
     - 6,242.3
   * - The same run 21 (README)
     - 9bb7672; top built at a7f2c1f
     - plover_top
     - ``SIGNOFF OPEN``, 27 passed; mutants 22 of 30 (control 16 of 20) and levels open; figures recorded; power 67.18
       mW, own logic 16.09 mW; flat ``test_clk`` skew 125.3 ps in ``shift`` at SS, flat hold +6.5 ps in ``func`` at SS
     - +23.75 (sign-off)
     - 0
     - +4.05 (sign-off)
     -
     - 0 judged
     - 8,151.8
   * - Partition at ``TRACKERS`` = 10 with the choice by the reference grid from 8 trackers on, ``make synth-lane
       floorplan-lane THREADS=8`` on a copy (Winner by a reference grid)
     - first draft of 5c7d790, not in the tree
     - plover_lane
     - floorplan refused: the netlist with scan flops fills 68.2% of the outline, over the first utilization of 64%
       (63.4% on e141d88); a later form that met the synthesis estimate (+1 ps) synthesized to 5,658.7 um2; the grid
       is kept below 8 trackers only
     - -167, estimate
     - not reported
     - not timed
     -
     -
     - 5,492.6 synthesized

Runs without layout figures have their own records: the four-state reset simulation that found ``out_sop`` unknown
(Unknown out_sop after reset, commit 83802d3, 412 cycles, fixed in 2c405f2) and the mutant draws of sign-off's mutants
check (Mutant draws). The partition's power grid pitch was chosen from estimates on the layout after the tree (Partition
power grid pitch). Four more have records of their own: the testbench's trigger check, which failed gate simulation from
one random start and was fixed in the bench (Trigger check across a slot commit), the lock scan that found late locks at
4.5 Gb/s and the lane fix of commit a7e8de1 (Late lock at 4.5 Gb/s), the lock check that still failed at 5.6 Gb/s with
jitter and the winner change of commit bf4b4d9 that cleared it (Lock under jitter at 5.6 Gb/s), and the project's port
timing against the neighbours' 640 ps, run on official run 3 of the top and on the routed partition of 08db220 (Port
timing against the neighbours' clock). The top's Liberty views were compared with flat timing on copies of official run
14 (The top's timing view against flat timing). The long output stall and the reset runs of the extra bench (Output
stall past the tag's wrap, and resets at the edge of a transfer) and the directed cases of the top with the trigger
path's settings fix of commit c9b7370 (Directed cases) are recorded there too. Two traces on the layouts of runs 14
and 15 have records of their own: the flat ``tb_gray`` spread into ``u_lane0`` and its fix for the ECO (Flat tb_gray
spread into u_lane0), and the partition's 20 constant endpoints (Constant endpoints of the partition). The stream
path's change at a cut was synthesized and simulated without a layout (Stream path at a cut), and so was the mark
queue's bound at the next burst before its layout (Mark queue bound at the next burst).
