Top sign-off on the routed layout
=================================

The first sign-off run of the top read official run 3 (run record Routed top: clock trees and crossing registers),
with every group but drc, which takes most of a top's run and was left until the rest passes (``signoff run
signoff/plover_top.toml -j 6 --only`` with every other group, out folder build/signoff/plover_top_nodrc). The tree was
commit b3eea07 with the top's flow scripts, its sign-off configuration and the testbench fix of run record Trigger
check across a slot commit uncommitted. The run took 33 minutes. Note that it read rtl/ while the lane lock change of
commit a7e8de1 was being written, so its function checks may have seen either version of the two lane units.

::

   FAIL  crossings    1 of 3 items passed
           fail unlisted/func: 212 crossings with no [[crossing]] entry: u_config.hold[0][31] (core_clk) to u_lane0.set_data[31] (lane_clk0), ...
           fail reset/core_rst_n: core_rst_n reaches u_lane0.core_rst_n, which is no flip-flop, ...
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.004063 ns (at least 0), u_stream.u_fifo3.queued_word[61]$_DFFE_PP_/QN to u_stream.u_fifo3.u_sram_high.u_macro/wdata_in[61]; 2 of 20975 endpoints miss, by 0.006274 ns in all
   OPEN  mutants      1 of 2 items passed
   FAIL  levels       0 of 1 items passed
           fail plover_lane: no run of its own has judged this GDS
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for plover_top: run once with --record, and commit it
   SIGNOFF FAIL plover_top (not signed off): 24 passed; failed: crossings, slack, levels, record; open: mutants; not applicable: antenna; not run: frozen, drc, rebuilt, faults

Twenty-four checks passed, among them gate simulation (24 of 24, with the fixed trigger check), equivalence, rtl, LVS
(metal traced to the pins, the SRAMs and partitions as their LEF pins), routing, clocks, electrical, power and IR.

Causes and fixes
----------------

- crossings. The top's search stops at the partition pins, since the synchronizers of ``tb_gray``, ``set_req`` and
  ``set_data`` sit inside the partitions, where the partition's own run checks them. Three entries were added to the
  top's configuration, each with its reason: the port resets passed to the partitions, the Gray count and settings
  request into the partitions' three-flop synchronizers, and the held settings bus. They are to be confirmed by the next
  run.
- slack. Sign-off's extraction reads the SRAM write data input 7 ps later than the flow's, where the flat check had
  +3.2 ps. The routing stage now repairs setup on extracted wires with a margin of 10 ps, which gave +10.1 ps on a
  scratch run.
- levels. The partition's own whole run (run record Whole sign-off runs of the routed partition) failed on mutants and gate
  simulation, so no passing run has judged its GDS. It stays open until a partition run passes on the same GDS.
- record. The top has no row in runs/signoff.csv until a run with ``--record`` is committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, worst (``func`` SS)
     - -4.1 ps, 2 of 20,975 endpoints
     - 0
   * - Hold slack, worst (``func`` FF)
     - +6.5 ps
     - 0
   * - ``core_clk`` mean arrival at the top's registers, SS, TT, FF
     - 546.0, 380.3, 286.0 ps
     - 
   * - Port skew, ``core_clk``, SS
     - 4.7 ps
     - 35.6 ps
   * - Clock slew at clock pins, TT
     - 27.1 ps
     - 60 ps
   * - Static IR drop, VDD and VSS, top alone
     - 0.93% and 1.53%
     - 2.5% (the top's share)
   * - Power on ``+test=workload``, TT, partitions and SRAMs included
     - 55.8 mW, of which 29.3 mW in macros
     - 
   * - Line and branch coverage
     - 97.2% and 96.6%
     - 90% each
   * - Mutants caught, whole draw and control logic
     - 23 of 30 and 16 of 20
     - 26 of 30 and 14 of 20
   * - Die, core, cell area
     - 55,511 um2 (194.51 by 285.39 um), 54,479 um2, 8,022.4 um2
     - 
   * - Routed cells, wire length
     - 53,938, 379,440 um
     - 
   * - Synthesized cells of the top's own logic
     - 43,217
     - 

Paths that touch the SRAMs rest on their typical-only timing view and are estimates, and so are the power and IR drop
of the SRAMs and partitions, which sign-off takes from their Liberty and the configured 3 mW a SRAM. The top is timed
on the partition's Liberty views, not flat. Not run: drc, frozen, rebuilt and faults. The mutants check is open under
its listed row.

Whole run on official run 5
---------------------------

The first whole run of the top, drc included (``signoff run signoff/plover_top.toml -j 6``, out folder
build/signoff/plover_top), started on official run 5 of run record ECO stage on the routed top, on commit a7e8de1 with
the flow and configuration changes in the work tree. It took 55 minutes. Ten minutes in, the top was rebuilt from its
tree stage on newer scripts, while the run read it. The timing groups and lvs had finished on run 5 by then, but drc
and the later groups may have read the new files, so the run stands for no single layout.

::

   FAIL  crossings    5 of 6 items passed
           fail reset/core_rst_n: lane_rst_n0, lane_rst_n1, lane_rst_n2, lane_rst_n3: matches no crossing that an earlier entry has not taken
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.012984 ns (at least 0), cfg_last to u_config.ready$_SDFFE_PP1P_/D; 24 of 20975 endpoints miss, by 0.1204 ns in all
   OPEN  mutants      1 of 2 items passed
           fail all: 73.333 % (at least 85), 22 of 30 caught
   FAIL  levels       0 of 1 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL plover_top (not signed off): 25 passed; failed: crossings, slack, levels, record; open: mutants; not applicable: frozen, antenna, rebuilt, faults

The three entries for the partition pins cleared the unlisted crossings. The new entry for the partition reset pins
took the lane resets before the reset entry could, which then matched nothing, so the reset entry now names
``core_rst_n`` alone. The setup miss is the configuration input of run 5, which run 8 removes (run record ECO stage on
the routed top). drc passed, with 0 violations judged on 116 of the die's 580 windows and 153,341 markers in 15 rules
that stock blocks break too left unjudged. The levels and record failures stand as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3 (plover_top_nodrc)
     - Run 5 (plover_top)
     - Limit
   * - Setup slack, worst (``func`` SS)
     - -4.1 ps, 2 endpoints
     - -13.0 ps, 24 endpoints
     - 0
   * - Hold slack, worst
     - +6.5 ps
     - +7.8 ps
     - 0
   * - Static IR drop, VDD and VSS, top alone
     - 0.93% and 1.53%
     - 0.94% and 1.62%
     - 2.5%
   * - Power on ``+test=workload``, TT
     - 55.8 mW
     - 56.2 mW, of which 29.3 mW in macros
     - 
   * - Die
     - 55,511 um2
     - 56,711 um2 (195.75 by 289.71 um)
     - 
   * - Routed cells, cell area, wire length
     - 53,938, 8,022.4 um2, 379,440 um
     - 54,465, 8,095.6 um2, 380,950 um
     - 
   * - Line and branch coverage, mutants
     - 97.2% and 96.6%, 23 of 30
     - 97.2% and 96.6%, 22 of 30
     - 90%, 26 of 30
   * - DRC violations judged
     - not run
     - 0
     - 0

Whole run on official run 11
----------------------------

Both levels were rebuilt from a clean state at commit e4fcef2 with 8 threads (official run 11), with the ECO stage's
setup aim back at the routing stage's margin, since the aim of 10 ps more had made sign-off read the worst path 22 ps
later. The whole run (``signoff run signoff/plover_top.toml -j 4 --record``, out folder build/signoff/plover_top, 73
minutes) ended:

::

   FAIL  slack        35 of 36 items passed, 1081 s
           fail setup/func/SS: -0.004236 ns (at least 0), u_stream.u_fifo2.used[0]$_SDFF_PP0_/QN to u_stream.u_fifo2.next_word[20]$_DFFE_PP_/D; 1 of 20975 endpoints miss, by 0.004236 ns in all
   OPEN  mutants      1 of 2 items passed, 4374 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL plover_top (not signed off): 26 passed; failed: slack; open: mutants, levels

DRC (116 of 580 windows), LVS, crossings, electrical, clocks, IR (0.94% on VDD, 1.63% on VSS) and power (56.2 mW)
pass, and hold slack is +7.3 ps. The one setup path reads +11.5 ps in the flow on extracted routes and passes the
project's flat check, so the two extractions differ there by about 16 ps; the cause is not traced. The path was added
to signoff/pending after the run had started, so this run still counts it as failed. The run wrote the top's rows to
runs/signoff.csv. The levels check stays open until the partition's own run passes.

Whole run on official run 12
----------------------------

The whole run on official run 12 (``signoff run signoff/plover_top.toml -j 6 --record`` at commit 5e703e5, out folder
moved afterwards to build/signoff/run12a_plover_top) passed every timing, layout and function check but mutants:

::

   FAIL  slack        36 of 37 items passed, 504 s
           fail pending/setup/func/SS: nothing fails under the pending row plover_top:slack:setup/func/SS: remove the row
   OPEN  mutants      1 of 2 items passed, 2740 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL plover_top (not signed off): 26 passed; failed: slack; open: mutants, levels

The setup path of run 11 is gone (run record Top repairs timed on sign-off's parasitics), so its pending row was
removed. Setup slack is +12.3 ps and hold +6.1 ps, IR drop 1.15% on VDD and 1.66% on VSS, power 55.8 mW with 29.3 mW
in macros, DRC clean on 116 of 580 windows (153,947 markers in 15 rules that stock blocks break too left unjudged),
LVS, crossings, electrical and clocks pass, gate simulation 24 of 24, coverage 97.3% and 96.7%, and mutants 22 of 30
and 18 of 20. The levels check waits for a passing partition run.

A second whole run with the row removed (``--record``, out folder build/signoff/plover_top, after the partition's own
second run had ended open) gave the recorded verdict:

::

   OPEN  mutants      1 of 2 items passed, 2612 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN plover_top (not signed off): 27 passed; open: mutants, levels

Slack, DRC, coverage and mutants read as in the first run. Power and IR drop changed, because this run counted each
partition with the 26.48 mW of its own run, where the first took the partitions from their Liberty views alone. The
block now draws 161.7 mW at TT, 135.2 mW of it in macros, and the top drops 1.36% on VDD and 2.43% on VSS, the worst at
the supply pins of ``u_lane1`` and ``u_lane3``, within the top's 2.5%. With the partition's own 0.17% the worst sum is
2.61%, within 3%. The levels check still read the first partition run, whose report says FAIL.

Whole run on official run 14
----------------------------

Official run 14 rebuilt both levels at commit 5fb47e9 (run records Configuration port slice, output beats and the
tracker's shift, Partition crossing leaves and delay cells, and Top clock trim on sign-off's parasitics). The whole
run (``signoff run signoff/plover_top.toml -j 6 --record`` at commit 5c4a188, out folder build/signoff/plover_top,
2,731 s) passed every timing, layout and function check and rewrote the top's rows in runs/signoff.csv:

::

   OPEN  mutants      1 of 2 items passed, 2704 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN plover_top (not signed off): 27 passed; open: mutants, levels; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack is +15.9 ps and hold +5.6 ps, DRC clean on 116 of 580 windows (151,228 markers in 14 rules that stock
blocks break too left unjudged), LVS, crossings, electrical and clocks pass, gate simulation 24 of 24, coverage 97.3%
and 96.6%, and mutants 25 of 30 and 18 of 20. The levels check waits for a passing partition run.

This run counted each partition at its Liberty view's power alone, as the first pass on run 12 had, and it ran while
the partition's own run was still in progress. It reads 56.2 mW at TT, 29.3 mW of it in macros, and a drop of 0.97% on
VDD and 1.67% on VSS, both lower than the 161.7 mW and 2.43% that run 12 read with each partition at its own run's
power. Sign-off's power and IR checks run alone on the same layout after both whole runs (``signoff run
signoff/plover_top.toml --only power,ir``, out build/signoff/top14_power) counted each partition at the 26.27 mW of
its own run and read 161.3 mW, and a drop of 1.35% on VDD and 2.42% on VSS at lane 3's supply pins.
