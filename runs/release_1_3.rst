Release 1.3
===========

Release 1.3's candidate is commit dcd17a2: release 1.2's function with the clock gating of both levels (specification,
Power), the flow for trees through the gates (run record Clock trees through the clock gates) and the figures of the
record runs below. It is not signed off. Sign-off's mutant check misses its bar at both levels, the top's levels check
fails on the partition's verdict, and the project's flat clock check misses its limits in ``shift`` at SS.

Record runs
-----------

The power, slack, area and cell figures all moved, so sign-off ran with ``--record`` first, in runs of its own on the
layout of commit 66d1232, built at ``THREADS=8`` in the lead's build (``signoff run -j 5 --record
signoff/plover_lane.toml`` and ``signoff run -j 9 --record signoff/plover_top.toml -D build=build/plover_top -D
lane=build/plover_lane``). The RTL was then changed only by taking the gating assertions out (commit 26e1f77), which
gave both levels the same synthesized netlists byte for byte, so make rebuilt no stage. The records:

::

   SIGNOFF FAIL plover_lane (not signed off): 26 passed; failed: mutants
   figures: ... power_mw=5.4376 ... setup_slack_ns=0.00883 hold_slack_ns=0.005226
   SIGNOFF FAIL plover_top (not signed off): 27 passed; failed: mutants, levels
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=67.456 ... setup_slack_ns=0.028229 hold_slack_ns=0.006862 ... own_power_mw=16.373

Commit dcd17a2 holds them and the pending row ``mutants:all``.

Official run 18
---------------

A fresh clone of dcd17a2 with an empty build folder, then one command:

::

   make -k -j3 THREADS=8 RELEASE=1 signoff      # 3,810 s, exit 2

The run built both levels, ran sign-off 1.6d on the partition and then on the top, the project's checks, the
simulations and the directed cases. The layouts came out as in the record runs: every recorded figure agreed
(``record`` passed at both levels).

::

   SIGNOFF FAIL plover_lane (not signed off): 27 passed; failed: mutants
         fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL plover_top (not signed off): 28 passed; failed: mutants, levels
         fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
         fail plover_lane: build/signoff/plover_lane/report.json says FAIL
   PASS  goals        4 of 4 items passed

Own checks that failed in the same run:

::

   FAIL insertion/shift/test_clk   latest 642.7 ps at u_lane3/g_pair[2].sample_copy[16]$_DFF_P_/CLK, limit 640 ps
   FAIL skew/shift/test_clk        125.8 ps, earliest 516.9 ps at u_trigger.g_lane_bytes[3]...g_entry[9].data[0], limit 120 ps
   FAIL lane_hs1/lane_launch1/setup -4.0 ps, lane_hs1[13] to u_lane1/hs[13]
   FAIL lane_hs2/lane_launch2/setup -3.4 ps, lane_hs2[4] to u_lane2/hs[4]
   FAIL lane_hs3/lane_launch3/setup -4.0 ps, lane_hs3[13] to u_lane3/hs[13]
   rtl/plover_icg.sv:9: error: no module, interface, program or primitive is named ICGx1_ASAP7_75t_R
        (reset-x-final and drift-gates; cases-gates did not reach its verdict)

The first two come from the top's pins, which the pin placer moved on the gated netlist (run record Clock trees through
the clock gates); commit 12e859f keeps them after the candidate. The last is the cell model of the partitions' clock
gate, which the top's netlist no longer holds; commit 6221db9 adds the models of the RTL's kit cells, after which
``reset-x-final`` and ``drift-gates`` passed on run 18's layout in the lead's build. The five gate-level directed
cases were not rerun.

Every other own check passed: the flat clock check in ``func`` and at TT and FF, Gray buses, flat timing (+2.1 ps of
setup and +13.5 ps of hold at SS, +6.8 ps of hold at FF), SLVT, utilization, targets, the views against flat timing
(3.6 ps), scan shift through all 16 and 80 chains, the four-state reset on the RTL with all 331 gate latches known, the
lock scan (36.6 UI), the long stall, the extra resets, the 25 directed cases, the gating check beside all twelve bench
runs and all directed cases with its two bad copies, and the mutant survivors' checks. ``make handoff`` on the run's
build gathered 58 of 58 files with ``HANDOFF PASS``, its manifest naming both verdicts as ``SIGNOFF FAIL``.


Power against the goals
-----------------------

Each figure is sign-off's power check in official run 18 (typical corner, ``+test=workload`` over its whole run of
8,068.6 ns, the SDC's periods, extracted parasitics), against official run 17's for release 1.2. The goals were
committed at 7bdec35, before the revision's first layout, and were not changed after it.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - ``plover_lane`` 1.2
     - ``plover_lane`` 1.3
     - ``plover_top`` 1.2
     - ``plover_top`` 1.3
   * - ``power_mw`` (goals 12.0 and 100.0)
     - 26.27
     - 5.44
     - 161.67
     - 67.46
   * - ``clock_power_mw``
     - 6.02
     - 1.58
     - 7.95
     - 6.97
   * - ``sequential_power_mw``
     - 16.92
     - 2.96
     - 17.29
     - 7.73
   * - ``combinational_power_mw``
     - 3.32
     - 0.90
     - 2.01
     - 1.66
   * - ``internal_power_mw``
     - 19.58
     - 3.83
     - 25.06
     - 15.85
   * - ``switching_power_mw``
     - 6.60
     - 1.52
     - 6.39
     - 4.68
   * - ``leakage_power_mw``
     - 0.09
     - 0.08
     - 1.14
     - 1.17
   * - ``macro_power_mw``
     - 0
     - 0
     - 134.42
     - 51.08
   * - Top's own logic, ``power_mw - macro_power_mw`` (goal 21.0)
     -
     -
     - 27.25
     - 16.37

The top's figures count each partition at its own run's 5.44 mW and the SRAMs at their Liberty power with the 3 mW a
macro that the limits add. The partition's 5.44 mW lies in the specification's estimate of 4.7 to 5.3 mW plus the
gates, and the top's own logic came 1.4 mW under its estimate of 17.8 mW.

Margins against release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, official run 17
     - Release 1.3, official run 18
   * - Partition setup, hold (sign-off)
     - +1.1 ps, +1.2 ps
     - +8.83 ps, +5.23 ps
   * - Top setup, hold (sign-off)
     - +2.89 ps, +1.92 ps (release 1.0's top +18.4, +4.2)
     - +28.2 ps, +6.86 ps
   * - Flat setup and hold, ``func`` at SS; hold at FF
     - +2.6 ps, +5.6 ps; +2.0 ps
     - +2.1 ps, +13.5 ps; +6.8 ps
   * - Partition utilization, routed
     - 67.1%
     - 67.8%
   * - Top region utilization
     - 61.9%
     - 60.1%
   * - Flat insertion and skew, ``shift`` at SS
     - 598.0 ps, 97.5 ps
     - 642.7 ps, 125.8 ps (limits 640, 120)

The fresh layout of the top gave back the 3.2 ps of setup that release 1.2's ECO nets beside the ``core_clk`` trunk
had cost, and more. The partition's utilization rose by 0.7 points with 29 gates and their trees.
