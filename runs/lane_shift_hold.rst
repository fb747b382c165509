Shift hold at the partition's crossings
=======================================

The first whole sign-off run of the partition (``signoff run signoff/plover_lane.toml -j 8``) read the routed layout of
run record Routed partition. Its slack check failed on hold in ``shift`` at every corner, and nowhere else:

::

   FAIL  slack  27 of 30 items passed
     fail hold/shift/SS: -0.053226 ns (at least 0), set_req to u_settings.u_sync_set_req.stage[0]$_DFF_P_/D; 53 of 16792 endpoints miss, by 2.236 ns in all
     fail hold/shift/TT: -0.041781 ns (at least 0), set_req to u_settings.u_sync_set_req.stage[0]$_DFF_P_/D; 53 of 16792 endpoints miss, by 1.773 ns in all
     fail hold/shift/FF: -0.036712 ns (at least 0), set_req to u_settings.u_sync_set_req.stage[0]$_DFF_P_/D; 53 of 16792 endpoints miss, by 1.547 ns in all

The 53 endpoints are the first registers behind ``tb_gray``, ``set_req`` and ``set_data``. The ``shift`` constraints
give these ports a minimum input delay of 0 at ``test_clk``'s mean arrival, as every data port has in that mode. Since
commit c56728c the flow constraints gave them no ``test_clk`` delay at all, so that their 150 ps bound to ``lane_clk``
would be timed (run record Settings crossing), and hold repair never saw the ``shift`` check on them.

Commit 6e73115 gives the three crossings a ``test_clk`` input delay with ``-min 0`` alone. Hold in ``shift`` is then
repaired, and with no maximum arrival on ``test_clk`` the 150 ps bound stays the one that setup sees.

The other checks of that run:

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - Pass
     - lock, placement, size, structure, grid, design, lvs, electrical, parasitics, corners, equiv, crossings, clocks,
       constrained, sdc, exceptions, routing, coverage, rtl, drc, power, ir
   * - Fail
     - slack (above), bench, gatesim, mutants, record
   * - Not applicable
     - rebuilt, frozen (nothing frozen yet), macros (none in the partition), antenna (the kit has no antenna rules),
       levels, goals, faults

The run ended ``SIGNOFF FAIL plover_lane (not signed off): 22 passed; failed: bench, mutants, gatesim, slack, record``.
Its main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, worst over modes and corners
     - +12.2 ps
     - 0
   * - Hold slack, worst
     - -53.2 ps (``shift``, SS)
     - 0
   * - Static IR drop, VDD and VSS
     - 0.165% and 0.162%
     - 0.5% (the partition's share)
   * - Power on ``+test=workload``, ``func``, TT
     - 25.4 mW
     - 
   * - Line and branch coverage of the partition
     - 95.1% and 94.7%
     - 90% each
   * - Mutants caught, whole draw and control logic
     - 14 of 30 and 11 of 20
     - 26 of 30 and 14 of 20
   * - DRC violations judged
     - 0
     - 0

The bench check failed on one item, ``clock/test_clk: period_ns is null; the runs applied 5.0 ns``. The design file in
the work tree already listed the new ``+test=test_clock`` run, whose ``test_clk`` period the clock entry did not yet
give. Gate simulation failed ``+test=config`` with its second random start on both the synthesized and the final
netlist, with the same 40 errors each, and passed it with the first and third random starts and with every register at
1. The first errors are a late trigger and then triggers with the wrong slots:

::

   ERROR at 11545.362 ns: trigger of header 717 came 43.8 core cycles after its header word, limit 41
   ERROR at 11553.183 ns: trigger with slots 02, expected header 719 with slots 00 or 80

Both netlists fail alike, so the layout is not the cause, and the failure has not been diagnosed yet. LVS traced the
GDS's metal and vias to the cells' pins, since the kit has no LVS deck, and DRC ran on 36 of the die's 98 windows, with
26,869 markers in 9 rules that stock blocks break too left unjudged. The mutants check drew from the partition's own RTL
for the first time (run record Mutant draws). The record check could not run, because the project has no recorded
sign-off figures yet (runs/signoff.csv is written by a run with ``--record``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed partition, flow constraints of c56728c
     - Routed partition at 08db220, after 6e73115
   * - Hold WNS in ``shift``, SS, TT, FF
     - -53.2, -41.8, -36.7 ps
     - met, worst hold +0.7 ps over every mode and corner
   * - Endpoints missing hold in ``shift``
     - 53 of 16,792
     - 0
   * - Setup slack, worst
     - +12.2 ps
     - +1.4 ps (``tb_gray[2]`` to its first stage, the 150 ps bound)

The partition was routed again with 6e73115 and the RTL of 08db220 (38,271 cells, 6,044.8 um2, 67.8%), and sign-off's
layout and timing checks were run on it alone (``signoff run signoff/plover_lane.toml --only`` with lvs, electrical,
slack, routing, drc and clocks). All six passed, ``slack`` with 30 of 30 items. The setup margin on the crossings is now
small, most likely because the hold buffers added for ``shift`` sit on the same paths as the 150 ps bound. The rest of
the whole run (bench, gate simulation, mutants, coverage, power, IR and the others) has not been repeated on this
layout.
