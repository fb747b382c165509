Whole sign-off runs of the routed partition
===========================================

The partition's second whole sign-off run (``signoff run signoff/plover_lane.toml`` with ``--record``, out folder
build/signoff/lane_whole) read a copy of the routed partition taken at 14:46. That layout is the second routing of
run record Shift hold at the partition's crossings: the lane RTL of commit 08db220 with the flow constraints of
6e73115. The tree stood at commit 3ec9dcb, with changes to the testbench not yet committed. It ran for 33 minutes and
ended:

::

   FAIL  gatesim      22 of 24 items passed, 1216 s
           fail synth/test=config: fails from seed2: BENCH FAIL, after: case config: 887 packets, 887 headers, 32 status beats expected
           fail final/test=config: fails from seed2: BENCH FAIL, after: case config: 887 packets, 887 headers, 32 status beats expected
   FAIL  mutants      0 of 2 items passed, 1887 s
           fail all: 46.667 % (at least 85), 14 of 30 caught (0 others proved equivalent)
           fail control: 55 % (at least 70), 11 of 20 caught (1 others proved equivalent)
   SIGNOFF FAIL plover_lane (not signed off): 24 passed; failed: mutants, gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Every layout and timing check passed, now with the bench, coverage, power and IR checks on the same layout. The record
check wrote the run's 17 figures to runs/signoff.csv for the first time, and compared none.

The two failures are not in the layout. Gate simulation failed ``+test=config`` from the second random start on both
the synthesized and the final netlist, as in the first whole run. The same run fails on the RTL with the same seed,
and its cause is the testbench's trigger check (run record Trigger check across a slot commit). The mutant draw is the
one of run record Mutant draws, with the same counts, and most of its survivors sit in single trackers and sync
searches.

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run (build/signoff/plover_lane)
     - Second whole run (build/signoff/lane_whole)
     - Limit
   * - Verdict
     - 22 passed, failed: bench, mutants, gatesim, slack, record
     - 24 passed, failed: mutants, gatesim
     - 
   * - Layout
     - first routing, 37,750 cells, 6,012.0 um2
     - second routing, 38,271 cells, 6,044.8 um2
     - 
   * - Setup slack, worst
     - +12.2 ps
     - +1.4 ps (``func`` SS)
     - 0
   * - Hold slack, worst
     - -53.2 ps (``shift`` SS)
     - +0.7 ps (``shift`` FF)
     - 0
   * - Static IR drop, VDD and VSS
     - 0.165% and 0.162%
     - 0.157% and 0.184%
     - 0.5%
   * - Power on ``+test=workload``, TT
     - 25.4 mW
     - 25.6 mW
     - 
   * - Line and branch coverage
     - 95.1% and 94.7%
     - 95.1% and 94.7%
     - 90% each
   * - Mutants caught, whole draw and control logic
     - 14 of 30 and 11 of 20
     - 14 of 30 and 11 of 20
     - 26 of 30 and 14 of 20
   * - DRC violations judged, stock markers left unjudged
     - 0, 26,869
     - 0, 26,594
     - 0
   * - ``lane_clk`` mean insertion from the pin, SS
     - 
     - 527.8 ps
     - 
   * - Wire length
     - 159,690 um
     - 167,124 um
     - 

DRC ran on 36 of the die's 98 windows, as sign-off draws them. LVS traced the GDS's metal and vias to the cells' pins,
since the kit has no LVS deck. The rtl check rests 90 of its 25,267 compare points (tracker balance registers) on random
runs instead of a proof.

Since this run the lane RTL has changed (run record Late lock at 4.5 Gb/s), so its figures describe a layout that is
no longer the one built.

Third run, on commit a7e8de1
----------------------------

The third whole run (``signoff run signoff/plover_lane.toml -j 4 --record``, out folder build/signoff/lane_whole2)
read a copy of the partition of official run 4, taken at 16:53, on commit a7e8de1 with the testbench fix and the new
cases uncommitted, as commit fedb51b later took them in. It ran for 32 minutes and ended:

::

   FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: lp_dn
   FAIL  slack        hold/shift/FF: -0.003167 ns (at least 0), set_data[7] to u_settings.captured[7]$_DFFE_PP_/D; 27 of 17064 endpoints miss, by 0.04102 ns in all
   FAIL  mutants      all: 60 % (at least 85), 18 of 30 caught; control: 60 % (at least 70), 12 of 20 caught
   SIGNOFF FAIL plover_lane (not signed off): 23 passed; failed: mutants, slack, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Gate simulation now passes every run from every start, with the fixed trigger check. The two new failures come from the
layout of the new RTL:

- ``lp_dn``. The placement stage buffers every input port (89 buffers), and its timing repair then removed 91
  buffers, the buffer on ``lp_dn`` among them, so the port drives an AND2 directly. The fix is to keep the port buffers
  through every repair, by marking the instances that the port buffering made as not to be touched, right after it.
- Shift hold at ``set_data``. The flow saw the miss (-5.1 ps at routing), but its hold repair was taken back because
  setup could not win back the slack of the 150 ps bound on ``set_data``. The capture flops hang on a leaf about 32 ps
  later than the sink that the ports' reference follows, so in ``shift`` they need hold delay that the bound cannot
  spare. The proposed fix gives ``u_settings.captured`` an early leaf, or places it at the ``set_data`` pins, with the
  bound unchanged.

Both need the partition placed again and the top built on its new views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (lane_whole)
     - Third run (lane_whole2)
     - Limit
   * - Layout
     - 38,271 cells, 6,044.8 um2, 136.08 by 69.12 um
     - 39,678 cells, 6,239.9 um2, 138.24 by 70.20 um
     - 
   * - Setup slack, worst
     - +1.4 ps (``func`` SS)
     - +1.8 ps (``func`` SS)
     - 0
   * - Hold slack, worst
     - +0.7 ps (``shift`` FF)
     - -3.2 ps (``shift`` FF), 27 endpoints
     - 0
   * - Static IR drop, VDD and VSS
     - 0.157% and 0.184%
     - 0.149% and 0.165%
     - 0.5%
   * - Power on ``+test=workload``, TT
     - 25.6 mW
     - 26.4 mW
     - 
   * - Line and branch coverage
     - 95.1% and 94.7%
     - 95.4% and 95.1%
     - 90% each
   * - Mutants caught, whole draw and control logic
     - 14 of 30 and 11 of 20
     - 18 of 30 and 12 of 20
     - 26 of 30 and 14 of 20
   * - Gate simulation
     - 22 of 24
     - 24 of 24
     - every run
   * - DRC violations judged, stock markers left unjudged (36 windows each)
     - 0, 26,594
     - 0, 23,533
     - 0
   * - Lock at ``LANE_STATUS`` in ``+test=rates``
     - 66.3 UI
     - 65.3 UI
     - 48 UI plus 10 cycles

This run rewrote the partition's rows in runs/signoff.csv. The top's sign-off reads the partition's GDS, and its levels
check fails until a run of the partition's own passes on that GDS.

Fourth run, on official run 11
------------------------------

Both levels were rebuilt from a clean state at commit e4fcef2 with 8 threads (official run 11), which gave the same
partition as the third run (5_route WNS +1.4 ps, WHS -5.1 ps). The fourth whole run (``signoff run
signoff/plover_lane.toml -j 3 --record``, out folder build/signoff/plover_lane) read it with the pending rows of that
commit in place and ended open, with every failure listed:

::

   OPEN  electrical   12 of 13 items passed, 572 s
   OPEN  slack        29 of 30 items passed, 574 s
   OPEN  mutants      0 of 2 items passed, 2477 s
   SIGNOFF OPEN plover_lane (not signed off): 23 passed; open: mutants, slack, electrical

Setup slack is +1.8 ps and the worst hold -3.2 ps (``shift`` FF, at ``set_data``), IR drop 0.16%, power 26.4 mW, DRC
and LVS clean, gate simulation 24 of 24, coverage 95.4% and 95.1%, mutants 18 of 30 and 12 of 20. The run rewrote the
partition's rows in runs/signoff.csv. Not run on this layout: the partition placed again for the ``set_data`` hold and
the ``lp_dn`` input buffer, which stay open.

Fifth run, on official run 12
-----------------------------

Official run 12 rebuilt both levels at commit 4c0eb6b, with the partition's input buffers kept and its crossing
registers on early leaves (run record Partition input buffers, shift hold and line input timing). The whole run
(``signoff run signoff/plover_lane.toml -j 4 --record`` at commit 5e703e5, out folder moved afterwards to
build/signoff/run12a_plover_lane) passed every check but mutants. It still ended ``SIGNOFF FAIL``, because two pending
rows named misses that the layout no longer had:

::

   FAIL  electrical   13 of 14 items passed, 319 s
           fail pending/port_buffers: nothing fails under the pending row plover_lane:electrical:port_buffers: remove the row
   FAIL  slack        30 of 31 items passed, 321 s
           fail pending/hold/shift/FF: nothing fails under the pending row plover_lane:slack:hold/shift/FF: remove the row
   OPEN  mutants      1 of 2 items passed, 1696 s
   SIGNOFF FAIL plover_lane (not signed off): 23 passed; failed: slack, electrical; open: mutants

Setup slack is +0.4 ps and the worst hold +1.8 ps (``func`` FF), with +2.6 ps in ``shift`` at FF. IR drop is 0.16% on
VDD and 0.17% on VSS, power 26.5 mW, DRC (36 of 112 windows) and LVS clean, gate simulation 24 of 24, coverage 95.7%
and 95.4%, and mutants 21 of 30 and 14 of 20, which meets the control bar. With the two rows removed, a second whole
run on the same layout (``--record``, out folder build/signoff/plover_lane, 1,626 s) gave the same figures and ended
open, and it rewrote the partition's rows in runs/signoff.csv:

::

   OPEN  mutants      1 of 2 items passed, 1618 s
   SIGNOFF OPEN plover_lane (not signed off): 25 passed; open: mutants

Sixth run, on official run 14
-----------------------------

Official run 14 rebuilt both levels at commit 5fb47e9, with the partition's crossing leaves on the last tree level and
equal delay cells on every crossing bit (run record Partition crossing leaves and delay cells). The whole run
(``signoff run signoff/plover_lane.toml -j 4 --record`` at commit 5c4a188, out folder build/signoff/plover_lane,
1,804 s) passed every check but mutants and rewrote the partition's rows in runs/signoff.csv:

::

   OPEN  mutants      1 of 2 items passed, 1797 s
   SIGNOFF OPEN plover_lane (not signed off): 25 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup slack is +1.3 ps and the worst hold +1.0 ps (``shift`` FF, at ``set_data``). IR drop is 0.15% on VDD and 0.16%
on VSS, power 26.3 mW, DRC (36 of 112 windows, 23,591 markers in 11 rules that stock blocks break too left unjudged)
and LVS clean, gate simulation 24 of 24, coverage 95.7% and 95.4%, and mutants 22 of 30 and 16 of 20, which meets the
control bar. The eight survivors of the whole draw are those of the scratch draw on 3e80f78 (run record Mutant draws).
