ECO stage on the routed top
===========================

The top's first sign-off run (run record Top sign-off on the routed layout) missed setup by 4.1 ps at one SRAM input,
where the flat check had read +3.2 ps:

::

   fail setup/func/SS: -0.004063 ns (at least 0), u_stream.u_fifo3.queued_word[61]$_DFFE_PP_/QN to u_stream.u_fifo3.u_sram_high.u_macro/wdata_in[61]; 2 of 20975 endpoints miss, by 0.006274 ns in all

Two things made it. Sign-off's extraction read the SRAM's write data input about 7 ps later than the flow did, and the
SRAM clock branches, balanced on placement estimates, landed up to 25 ps from the flops' mean once routed. Those
branches alone had also taken the ``core_clk`` skew of official run 2 to 120.1 ps.

Fix
---

The top now has a stage between routing and its final files (``make eco-top``, flow/eco.tcl), which works on the
routed database only:

- It extracts the routed wires at both corners and reads each SRAM branch's clock pins against the late mean of the
  9,991 flops. Where a delay cell less or more next to the branch buffer brings the pins nearer the mean, that cell goes
  or comes. Only the new cells are placed, every other cell keeps its place and wires, and only the nets around the
  change are routed again.
- It then repairs setup and hold once more on the extracted routes, with a setup margin of 10 ps. The routing stage
  uses the same margin from official run 4 on.

The partition keeps going straight from routing to its final files.

Results
-------

Official run 4 rebuilt both levels on the lane lock change of commit a7e8de1 (``make THREADS=6 handoff-lane gds-top``,
9 min 9 s, with the flow changes in the work tree). Its ECO trimmed one delay cell from the ``u_fifo2`` low branch,
which sat 22.7 ps late. The flat checks then failed twice:

::

   FAIL skew/shift/test_clk   135.6 ps, earliest 471.4 ps at u_stream.u_fifo0.in_data[56]$_DFF_P_/CLK, less 0.0 ps of the shared trunk, limit 120 ps
   FAIL setup/func/SS         WNS -1.3 ps, TNS -1.3 ps, 1 failing endpoints, worst at u_config.state[0]$_SDFFE_PP0P_/D

The new lane RTL moved the partitions' ``test_clk`` sinks to 585 to 607 ps, while the top's own sat at 544 to 580 ps.
Official run 5 (``make THREADS=6 gds-top``, 7 min 23 s) raised the top's ``test_clk`` target from 550 to 570 ps, and the
``test_clk`` skew came back within its limit. The ECO trimmed the same branch again (+18.9 ps).

.. list-table:: Official runs 4 and 5, SS, extracted, flat unless noted
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
     - Limit
   * - Route stage WNS and TNS, flow constraints
     - -0.2 ps, -0.2 ps
     - -17.3 ps, -354.3 ps
     - 0
   * - After the ECO: WNS, TNS, hold WNS (SS and FF)
     - -0.1 ps, -0.1 ps, +5.7 ps
     - -19.8 ps, -88.4 ps, +7.7 ps
     - 0
   * - ``core_clk`` latest sink, mean, skew
     - 609.7, 555.7, 113.8 ps
     - 608.9, 555.1, 111.3 ps
     - 640, 120 ps
   * - ``test_clk`` latest sink, mean, skew (``shift``)
     - 607.0, 548.2, 135.6 ps
     - 608.9, 554.3, 111.2 ps
     - 640, 120 ps
   * - ``lane_clk0`` to ``lane_clk3`` latest sink, skew
     - 588.6, 34.6 ps
     - 588.6, 34.6 ps
     - 640, 120 ps
   * - ``tb_gray`` spread, lanes 0 to 3
     - 64.2, 79.4, 65.8, 56.2 ps
     - 60.1, 79.0, 57.8, 65.2 ps
     - 100 ps
   * - Flat setup, ``func`` SS
     - -1.3 ps, 1 endpoint
     - -21.6 ps, 30 endpoints
     - 0
   * - Flat hold, ``func`` FF and ``shift`` FF
     - +5.9, +4.0 ps
     - +8.2, +9.7 ps
     - 0
   * - Top region utilization
     - 61.5% of 16,849 um2
     - 62.0%
     - 62%
   * - SLVT, all levels
     - 14.4%
     - 15.2%
     - 28%
   * - Routed cells, cell area
     - 53,877, 8,013.7 um2
     - 54,465, 8,095.6 um2
     - 

The router ended with no violation and no unrouted net in both runs, and the target check passed at ``final`` on both
levels.

Configuration inputs
--------------------

Run 5 missed flat setup on the configuration inputs, and the top's whole sign-off run on it (run record Top sign-off on
the routed layout) saw the same paths:

::

   FAIL setup/func/SS   WNS -21.6 ps, TNS -129.9 ps, 30 failing endpoints, worst at u_config.state[0]$_SDFFE_PP0P_/D
   cfg_last  -> u_config.state[0]             -21.6 ps
   cfg_last  -> u_config.ready                -13.7 ps
   cfg_valid -> u_config.shadow_value[3][21]  -10.1 ps

The budget of 355 ps leaves 356 ps inside the block, and the window for these paths is only about 100 to 226 ps, because
setup counts from the port's late reference to the capture flop's early clock and hold the other way round, and 5%
OCV takes about 60 ps from each side. The tree stage, on placement estimates, saw ``u_config.state[2]`` clocked at
628 ps late against the port's reference at 540 ps early, needed 88 ps of path for hold (-30.7 ps before its repair),
and put hold buffers on these inputs (44.6 ps on ``cfg_valid``). Routed and extracted, the same flops sit at 513 ps
early against a reference at 595 ps late, so the buffers cost setup instead. The flow's worst slack at the end of each
run, on these paths, moved with the leaf that feeds ``u_config``: +3.3 ps in run 3, -0.1 ps in run 4 and -19.8 ps in
run 5.

The top's tree stage now skips its hold repair (the partition keeps it), so hold on these paths is repaired on the
global routes, where the clock arrivals are close to the routed ones. A first trial of the ECO also added a delay cell
to an early SRAM branch, whose own wire then made that SRAM 18.9 ps late and the skew 126.3 ps, so the ECO now only
removes the delay cell of a late branch. Official run 8 (``make THREADS=6 handoff-lane gds-top`` on commit fedb51b,
with the flow changes in the work tree) took both. Its partition is the same as run 4's, and every flat check of the
top passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 8
     - Limit
   * - After the ECO: WNS, TNS, hold WNS (flow constraints, SS and FF)
     - -19.8 ps, -88.4 ps, +7.7 ps
     - +11.5 ps, 0, +2.8 ps
     - 0
   * - Flat setup and hold, ``func`` SS
     - -21.6 ps (30 endpoints), +16.3 ps
     - +1.3 ps, +6.9 ps
     - 0
   * - Flat setup and hold, ``shift`` SS
     - +168.2 ps, +18.4 ps
     - +163.4 ps, +7.9 ps
     - 0
   * - Flat hold, ``func`` FF and ``shift`` FF
     - +8.2 ps, +9.7 ps
     - +7.1 ps, +8.5 ps
     - 0
   * - ``core_clk`` latest sink, mean, skew
     - 608.9, 555.1, 111.3 ps
     - 608.7, 555.7, 117.3 ps
     - 640, 120 ps
   * - ``test_clk`` latest sink, mean, skew (``shift``)
     - 608.9, 554.3, 111.2 ps
     - 607.7, 553.2, 117.4 ps
     - 640, 120 ps
   * - ``tb_gray`` spread, lanes 0 to 3
     - 60.1, 79.0, 57.8, 65.2 ps
     - 62.3, 59.9, 65.0, 55.7 ps
     - 100 ps
   * - Top region utilization, SLVT over all levels
     - 62.0%, 15.2%
     - 61.7%, 14.8%
     - 62%, 28%
   * - Routed cells, cell area
     - 54,465, 8,095.6 um2
     - 54,216, 8,059.1 um2
     - 

Both skews now have 2.6 ps of margin. The earliest sink is a top flop on an early leaf
(``u_stream.u_fifo2.queued_word[39]``), about 50 ps before the flops' mean, not an SRAM, and it has not been traced
further. Flat ``func`` setup at SS keeps 1.3 ps. The ECO moves a branch by at most one delay cell (about 25 ps) a run,
so a branch within half a cell of the mean stays as it is. Between runs 5 and 8 the top was also rebuilt once from its
tree stage on the same scripts (run 6), and run 7 was stopped before the top, because its change to the partition's
placement did not keep the ``lp_dn`` port buffer.

Sign-off on runs 8 and 9
------------------------

Sign-off's layout timing groups on run 8 (``signoff run signoff/plover_top.toml -j 6 --only
crossings,slack,clocks,electrical``, out folder build/signoff/plover_top_run8) passed crossings (6 of 6, with the reset
entry naming ``core_rst_n`` alone), clocks and electrical, and failed one setup path that the flow read at +11.5 ps and
the flat check at no worse than +1.3 ps:

::

   fail setup/func/SS: -0.004236 ns (at least 0), u_stream.u_fifo2.used[0]$_SDFF_PP0_/QN to u_stream.u_fifo2.next_word[20]$_DFFE_PP_/D; 1 of 20975 endpoints miss

Run 9 (``make THREADS=6 gds-top``, ECO through GDS) raised the ECO's setup aim to 10 ps above the routing margin. The
flow then read +14.9 ps and every flat check passed again, but sign-off (``--only slack,clocks``, out folder
build/signoff/plover_top_run9) read the same path worse:

::

   fail setup/func/SS: -0.025848 ns (at least 0), u_stream.u_fifo2.used[0]$_SDFF_PP0_/QN to u_stream.u_fifo2.next_word[20]$_DFFE_PP_/D; 1 of 20975 endpoints miss

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
   * - ECO stage WNS, TNS, hold WNS (flow constraints)
     - +11.5 ps, 0, +2.8 ps
     - +14.9 ps, 0, +4.0 ps
   * - Sign-off setup, ``u_stream.u_fifo2.next_word[20]``
     - -4.2 ps
     - -25.8 ps
   * - Sign-off hold, worst
     - +7.3 ps
     - not read
   * - Flat ``func`` SS setup and hold
     - +1.3 ps, +6.9 ps
     - +1.3 ps, +7.6 ps
   * - ``core_clk`` and ``test_clk`` latest sink and skew
     - 608.7 and 117.3 ps, 607.7 and 117.4 ps
     - 608.5 and 116.6 ps, 607.6 and 116.7 ps
   * - Top region utilization, routed cells
     - 61.7%, 54,216
     - 61.8%, 54,268

Why sign-off reads this path up to 27 ps worse than the flow and the flat check, which extract the same routes, has
not been traced. The path's report is in the run's timing/func/SS/setup.rpt. The higher ECO aim did not help, and run
8's figure is the better one. Run 9 is the layout in build/ at the time of writing, and no whole sign-off run has read
either.
