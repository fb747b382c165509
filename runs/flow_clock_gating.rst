Clock trees through the clock gates
===================================

Release 1.3 gates the clocks of both levels (specification, Power). The partition has 29 gates, one for each tracker,
one for each pair of sample copies and the rest on banks of ``u_winner``, ``u_elastic``, ``u_packer`` and
``u_settings``, with 7,056 of its 8,426 ``lane_clk`` registers behind them. The top has 211 gates in front of registers
and the eight SRAM gates of release 1.0. This record tells what the layout flow had to change for that, on the gated
RTL of main (commit f256662 and later) and, before it was on main, on the same RTL from the branches of its authors.

Trees
-----

Release 1.2 built each level's trees in one call from the clock mux outputs, with every gate's output net listed
beside them. Given a gated net, the tree builder builds that net's tree on its own and hangs the gate on a leaf of the
register tree like a flop. Every register behind a gate is then clocked one gated tree later than the rest. On a first
gated partition (a gate on each tracker and sample copy), the tracker gates' clock pins arrived with the free registers
at 408 ps and their registers at 596 to 629 ps:

::

   Clock lane_clk
     373.9         network latency u_timebase.u_sync_timebase[18].stage[1]$_DFF_P_/CLK
             678.3 network latency g_tracker[5].u_search.found_position[1]$_DFF_P_/CLK
   ---------------
     373.9   678.3 latency
              304.4 skew

The tree stage then ended at -124.1 ps of setup. The builder balances the branches behind gates only when it builds
them in the same pass as the rest. We tried three ways on each level:

- From the clock sources, with the nets from the clock ports to the muxes left plain (``set_cts_config -skip_nets``),
  so that the branch delays of ``flow/cts_lane.tcl`` still go on them. On the partition every gate's registers came
  within 7 ps of the free registers' mean, the tree stage ended at +0.8 ps and the lane tree's spread was that of
  release 1.2 (report_clock_skew 102.9 ps against 99.6 ps). On the top it took in the partitions' clock pins with the
  insertion of their views and put a buffer on each lane clock port. With the partitions held off the ports during the
  build, its register tree still had 36.9 ps of skew and clocked about 180 of ``u_stream``'s FIFO flops 30 ps after the
  rest.
- The gated nets first, each on its own, then the trees from the mux outputs around them. The builder then counts each
  gate's own tree as that sink's insertion. On the top every ``core_clk`` sink read between 610 and 631 ps, late
  derated, at the tree stage, as in release 1.2 (610 to 628 ps). On the partition the settings registers' early leaf
  found no lead, and ``set_data`` ended 20.8 ps short of its bound.
- Release 1.2's single call with the gated nets listed, the cause above.

The partition therefore builds from the sources and the top builds the gated trees first (``cts_gated_trees``). The top's
own script handled every ICG as an SRAM gate. It now takes only the gates with an SRAM behind them off the tree, and
the register gates keep their trees. The builder balances the gated branches to within about 20 ps. After the
branch delays, a gate whose registers lie more than 5 ps from their domain's mean has its own cell and the buffers
behind it swapped one threshold flavour at a time, nearest the registers first, while that brings them nearer
(``4_cts_gates.rpt``). On the partition that moved the settings registers from +17.3 ps to +4.6 ps. Hanging such gates
on other nets of the tree was tried first and dropped. The moves loaded the trunk, one copy gate ended 40.5 ps late,
and the tree stage ended at -10.3 ps.

The settings registers that take ``set_data`` are now gated. Their early leaf (run record Lane crossing leaves) hung
behind the gate read 26 ps late, and ``set_data`` missed shift hold by 10.2 ps with four delay cells. A gated group now
moves with its gate. The gate's clock pin goes to the last-level net that brings its registers nearest their lead,
and the gate's own tree stays, so the gate still stops their clock (17.8 ps ahead of the mean, three delay cells, shift
hold +27.0 ps at the tree stage).

The timing ECO of the top assumed that every ICG had an SRAM behind it and stopped with a domain error on the first
register gate, twice. Its SRAM trims now take only the SRAM gates, its shift trim finds the clock mux through a gated
flop's gate, and it slows, on sign-off's extraction, the gates whose registers come more than 8 ps before the flops'
mean. On a build of main at f256662 that slowed 50 gates from up to -18.3 ps to within 2.3 ps of the mean.

Buffer column
-------------

The top's flat skew first read 138.0 ps at SS. Its earliest sink was ``u_trigger.u_lane_bytes0.u_bytes.word_bits[28]``,
a gated bank whose gate tree had 63.7 ps of skew, because 12 of its 64 flops stood in the buffer column on the west
edge, 140 um from the rest. The column's rows hold the lane input buffers, but the global placer filled them with 372
top cells, 155 of them flops of the FIFOs and the trigger assemblers. Release 1.2 had the same with ``u_fifo0`` and
``u_fifo1``'s ``in_data``. A soft blockage over the column's rows keeps global placement out, and the port buffers still
go there. The register tree's skew at the tree stage fell from 57.0 to 26.9 ps, and no gated tree had more than 15 ps.

Enables and the shift trap
--------------------------

The flow's constraints leave ``scan_en`` and ``test_mode`` free, so layout times every gate's enable by its clock-gating
check against both ``lane_clk`` (or ``core_clk``) and ``test_clk``, and repairs it at SS and FF with the rest. The stage
reports now count the gates' enables among the endpoints that must have a check (``unconstrained_endpoints``, 0 at every
stage) and list each gate's setup and hold check (``STAGE_gating.rpt``).

In the sign-off modes ``scan_en`` is held high in ``shift``. OpenSTA then passes no rising edge through an ICG, and the
registers behind it are not timed. The layout tool times them. On the first gated partition the project's clock check
run in OpenSTA (``sta``) in ``shift`` read:

::

   FAIL arrival/shift/test_clk             7056 sinks without an arrival {g_pair[0].sample_copy[0]$_DFF_P_/CLK} ...
   FAIL gated/shift                        7056 registers behind 15 clock gates, 7056 not measured ...

and in the layout tool, as make runs it, it measured all of them. The check finds the registers behind every gate
through the netlist, apart from the timer, and fails where one is not measured (item ``gated/MODE``, damaged case
``check_clocks_gated_bad``). Its walk up the shared trunk left a gate by its enable before, and now leaves by the clock pin.

Outline and pins
----------------

The partition's floorplan sized its outline from the synthesized area, and the pin placer placed the east pins. With
the gated netlist the outline came out the same, but 89 of the 180 pins moved. The floorplan now takes release 1.0's
outline (252 rows of 2,520 sites) and stops if the netlist fills more than the first utilization of it (5,874 um2, 63.4%,
against 64%). The pins that the pin placer set in release 1.0 are placed from ``flow/plover_lane_pins.tcl``, which
``scripts/pin_plan.py`` writes from release 1.0's floorplan DEF. All 180 pins and the die area are equal to release
1.2's.

The top's pin placer moved 246 of its 460 pins on the gated netlist too. ``test_clk`` went from 150.156 um to 88.044 um
up the east edge, 62 um south of the trunk in the middle of the strip. Its port net took 18.3 fF in place of 9.4 fF,
and the partitions' ``test_clk`` pins read 213.5 ps at the tree stage in place of 168.9 ps. That made the flat
``shift`` failure below. The top now keeps release 1.0's pins from ``flow/plover_top_pins.tcl`` in the same way, all 460
are equal to release 1.2's, and the partitions' ``test_clk`` pins read 170.6 ps.

Results
-------

The layouts below are ``make THREADS=8 final-top`` on main at 60c116a with the flow of commit 66d1232, in a build
folder of its own. Slack is the flow's own at the slow and fast corners together, as each stage
reports it. Release 1.2's figures are official run 17's stage reports.

.. list-table:: Partition, flow figures
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - SLVT
     - Setup WNS
     - Hold WNS
   * - Floorplan (release 1.2)
     - 36,361 (35,911)
     - 63.8% (63.9%)
     - 20.5%
     -
     -
   * - Placement
     - 37,842 (37,493)
     - 65.3% (65.1%)
     - 15.0%
     - +16.8 ps
     -
   * - Tree
     - 38,674 (38,190)
     - 66.7% (66.5%)
     - 15.0% (16.2%)
     - +9.5 ps (-2.0 ps)
     - +10.2 ps (+7.9 ps)
   * - Routed
     - 39,949
     - 67.8% (67.1%)
     - 14.4%
     - +2.1 ps (+0.4 ps)
     - +4.2 ps (+0.2 ps)

.. list-table:: Top, flow figures
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS
     - Hold WNS
     - Router violations
   * - Placement
     - 40,828
     - +28.8 ps
     -
     -
   * - Tree (hold left to routing)
     - 41,926
     - +13.3 ps (+12.8 ps)
     - -80.0 ps (-50.4 ps)
     -
   * - Routed
     - 51,284
     - -6.7 ps (-14.4 ps)
     - +2.1 ps (+6.1 ps)
     - 0
   * - Timing ECO on sign-off's extraction
     - 51,924
     - +11.2 ps
     - +6.7 ps
     - 0

The worst gating checks in the flow's last stage are +127.6 ps of setup and +62.9 ps of hold on the partition
(``u_elastic.g_word[5].u_word_gate``, ``g_pair[3].u_copy_gate``) and +54.8 ps and +60.8 ps on the top (an SRAM gate of
``u_fifo0``, the head gate of ``u_fifo3``).

.. list-table:: Clock trees, flat from the top's ports at SS (``make check-clocks``), release 1.2 in brackets
   :header-rows: 1

   * - Clock and mode
     - Latest sink
     - Skew
     - Gated registers measured
   * - ``core_clk``, ``func``
     - 620.4 ps (593.9 ps)
     - 106.7 ps (94.6 ps)
     - 38,385 behind 331 gates, all
   * - ``lane_clk0`` to ``lane_clk3``, ``func``
     - 613.1 ps (607.6 ps)
     - 64.9 ps (40.1 ps)
     - (counted with ``core_clk``)
   * - ``test_clk``, ``shift``
     - 642.7 ps (594.4 ps), over the limit
     - 125.8 ps (95.9 ps), over the limit
     - 38,385 behind 331 gates, all

The check fails in ``shift`` at SS:

::

   FAIL insertion/shift/test_clk           latest 642.7 ps at u_lane3/g_pair[2].sample_copy[16]$_DFF_P_/CLK, mean 579.3 ps, 44287 sinks, limit 640 ps from the top port
   FAIL skew/shift/test_clk                125.8 ps, earliest 516.9 ps at u_trigger.g_lane_bytes[3].u_lane_bytes.g_entry[9].data[0]$_DFF_P_/CLK, less 0.0 ps of the shared trunk, limit 120 ps

``func`` passes at SS, and both modes pass at TT and FF. The top's ``test_clk`` reaches the partitions' pins at
213.5 ps at the tree stage (``4_cts_branches.rpt``), against 168.9 ps in release 1.2 and the top's share of 150 ps,
and the partitions' latest sinks, the sample copies of the pair gates that the gate trim could not bring in (+13.8 ps),
sit on top of that. An earlier build of main at 5c4a205 with the same flow passed at 606.1 ps and 114.4 ps. Sign-off's
own ``clocks`` group passes on both levels; it does not judge the insertion or skew limits of the requirements.

With the top's pins kept and the same partition, the top's timing ECO ended at +8.6 ps of
setup and +6.4 ps of hold, and the flat check read:

::

   PASS insertion/func/core_clk            latest 637.0 ps at u_stream.g_lane[3].u_bytes.word_bits[30]$_DFF_P_/CLK, mean 572.7 ps, 10583 sinks, limit 640 ps from the top port
   FAIL skew/func/core_clk                 127.0 ps, earliest 510.1 ps at u_lane3/u_status.burst_error$_DFF_P_/CLK, less 0.0 ps of the shared trunk, limit 120 ps
   PASS insertion/shift/test_clk           latest 628.8 ps at u_lane3/g_pair[2].sample_copy[16]$_DFF_P_/CLK, mean 567.0 ps, 44287 sinks, limit 640 ps from the top port
   FAIL skew/shift/test_clk                124.4 ps, earliest 504.4 ps at u_lane0/u_status.burst_error$_DFF_P_/CLK, less 0.0 ps of the shared trunk, limit 120 ps

The latest top sinks sit behind the input gate of ``u_stream``'s lane 3 byte assembler, 17.7 ps after the flops' mean
on sign-off's extraction, and every cell of that branch is already at the fastest flavour, so neither trim can move
it. A trim at the timing ECO that also speeds late gates and passes over a cell that does not help was tried on this
layout, changed nothing and was dropped. The skew stays open on both layouts, by 4 to 7 ps. Sign-off's ``slack`` and ``clocks`` groups pass on this top with
+13.04 ps of setup and +6.41 ps of hold, the partition unchanged.

Sign-off's ``slack`` and ``clocks`` groups on the layouts of the first build: the partition at +8.83 ps of setup and +5.23 ps of
hold (release 1.2: +1.1 ps and +1.2 ps), the top at +28.23 ps and +6.86 ps (release 1.0's top +18.4 ps and +4.2 ps,
release 1.2's ECO +2.89 ps and +1.92 ps).

Sign-off's power check (``signoff run ... --only power``) on these layouts:

.. list-table:: Power at TT on ``+test=workload``, mW, release 1.2 from the record Power baseline
   :header-rows: 1

   * - Figure
     - plover_lane, release 1.2
     - plover_lane
     - plover_top, release 1.2
     - plover_top, own run
   * - power_mw
     - 26.27
     - 5.438
     - 161.67
     - 45.706
   * - internal
     - 19.58
     - 3.834
     - 25.06
     - 15.855
   * - switching
     - 6.60
     - 1.519
     - 6.39
     - 4.682
   * - leakage
     - 0.09
     - 0.084
     - 1.14
     - 1.169
   * - clock
     - 6.02
     - 1.581
     - 7.95
     - 6.975
   * - sequential
     - 16.92
     - 2.960
     - 17.29
     - 7.735
   * - combinational
     - 3.32
     - 0.896
     - 2.01
     - 1.664
   * - macro
     - 0
     - 0
     - 134.42
     - 29.333

The top's run counted the partitions only at what their Liberty views state, nothing, because the partition's run
was not where sign-off looks for it (build/signoff/plover_lane). Its own logic, ``power_mw - macro_power_mw``, is
16.37 mW against the goal of 21.0 mW (27.25 mW in release 1.2). With each partition at its own run's 5.438 mW the top would draw about 67.5 mW
against 100 mW. That sum is ours, not sign-off's, and the release's own runs give the figure.



What failed or was not checked
------------------------------

- The project's flat clock check fails at SS on both builds of main at 60c116a: in ``shift`` (642.7 ps and 125.8 ps)
  before the top kept its pins, and on skew in both modes (127.0 ps and 124.4 ps) after. The late gated branch at the
  top was not mended. Sign-off's power was not run on the layout with the top's pins kept.
- The release's own sign-off runs give the figures that count. We ran sign-off's power, slack and clocks groups on
  these layouts, and not its other groups (bench, equivalence, DRC, LVS, IR and the rest).
- The top's power with each partition at its own run's figure was not taken by sign-off here (see above).
- The first figures of the cause come from a trial partition with a gate on each tracker and sample copy in the work
  tree, not from the RTL of main. The choice between the ways of building the trees rests on that trial and on the
  RTL of its authors' branches before the review fixes.
- The gate trim and the tree builder leave the top's flat skew in ``shift`` near its limit (114.4 ps of 120 ps on the
  build of main at 5c4a205), and the partition's routed utilization at 67.8% of 68%.
- OpenSTA on its own, with ``scan_en`` held high, leaves every gated register untimed in ``shift``. The project's
  timing checks run in the layout tool, and the clock check fails rather than passes where a timer leaves them out.
