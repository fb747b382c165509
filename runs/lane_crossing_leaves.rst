Partition crossing leaves and delay cells
=========================================

Official run 12 (commit 4c0eb6b) left four partition items open in the project's own checks: the ``tb_gray`` spread
inside the partition, the partition's part of the flat ``test_clk`` skew in ``shift``, setup at the line inputs
against the neighbours' clock, and a hold miss in the flow at the line inputs. From the checks of run 12
(build/checks_run12 and build/ports_run12):

::

   plover_lane/tb_gray  bit 12  late 103.8  early  91.3  delay 103.8 ps  u_timebase.u_sync_timebase[12].stage[0]$_DFF_P_/D
   plover_lane/tb_gray  bit 13  late 131.0  early 114.6  delay 131.0 ps  u_timebase.u_sync_timebase[13].stage[0]$_DFF_P_/D
   FAIL spread/plover_lane/tb_gray  39.7 ps (bit 13 late, bit 12 early), limit 30 ps
   FAIL skew/shift/test_clk  133.4 ps, earliest 484.2 ps at u_lane3/u_settings.u_sync_set_req.stage[0]$_DFF_P_/CLK, less 0.0 ps of the shared trunk, limit 120 ps
   hs  lane_clk  input  16  537.4  610.0  -10.6  141.6  setup hs[14] to hs_port[14]$_DFF_P_/D

Causes
------

- Every ``tb_gray`` bit passed its port buffer, the AND gate of the synchronous reset and one or two hold buffers of
  mixed sizes from repair, so each bit had a delay of its own (104, 117 to 119 and 124 to 131 ps).
- The first registers of the crossings (``set_data``, ``tb_gray`` and ``set_req``) hung on early leaves tapped on
  second-level tree nets. Those leaves had a long input wire and routed about 30 ps ahead of the other sinks (416 ps
  late in ``shift`` against 440 to 465 ps), and they were the partition's earliest ``test_clk`` sinks in ``shift``. The
  partition alone spread 104.2 ps in ``shift``.
- The line inputs carry hold buffers for the own-mean hold check at FF, and the lane tree's mean of 536.7 ps left
  them short of the neighbours' 610 ps at the pin.

Fix
---

Commit b3e75a6 changes the partition's clock tree stage and its flow constraints:

- The crossing registers keep leaves of their own, but each now hangs on the last-level tree net (of every one, with
  four buffer sizes) that brings it nearest the set lead. A last-level net gives only about 7 ps ahead of the mean.
- Every ``tb_gray`` and ``set_data`` bit gets the same three delay cells in front of its first register (BUFx2 RVT,
  RVT, then LVT), with its port buffer and the gate on its path set to SLVT. All of them are fixed, so later repair
  can neither resize nor remove them and the bits stay equal. The third cell is LVT because three RVT cells left
  ``set_data`` at -0.5 ps of setup against its 150 ps bound.
- The ``lane_clk`` target rises from 555 to 570 ps (one more delay cell, 18 ps later in mean). That gives the line
  inputs setup against the neighbours without moving any own-mean figure.
- The ``test_clk`` target on the core side falls from 425 to 410 ps (11 delay cells for 12). Its routed arrival was
  27 ps later than the estimate, and with 12 cells its sinks were the partition's latest in ``shift``.
- The flow constraints give the line inputs 15 ps of the neighbours' lead instead of 25, since the lane tree now
  stands 17 ps later.

The tree stage of run 14 reports:

::

   lane_clk  on lane_clk  target  570 ps  before  296.8 ps  after  574.7 ps  12 delay cells
   test_clk  on core_clk  target  410 ps  before  158.5 ps  after  413.5 ps  11 delay cells
   settings  leaf BUFx16f_ASAP7_75t_R for 32 registers on clknet_4_20__f__08546_ mean  574.6 ps before,  570.1 ps after, domain mean  574.7 ps
   tb_gray   3 delay cells a bit (BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L) on 20 bits, worst shift hold 28.5 ps, target 15.0 ps
   set_data  3 delay cells a bit (BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L) on 32 bits, worst shift hold 17.8 ps, target 15.0 ps

Trials
------

Each trial was a scratch build of the partition (``make THREADS=4 handoff-lane``, folders build/trials_lane5/c to n),
judged by its flow report, the project's clock and Gray checks on the partition alone and sign-off's slack and
electrical groups (``signoff run ... --only slack,electrical``, out folders build/trials_lane5/so_c to so_n).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - c
     - crossing leaves on the last level, 10 ps lead, three BUFx2 on every ``tb_gray`` bit
     - ``tb_gray`` spread 21.6 ps, shift skew 74.8 ps, but sign-off setup -5.0 ps at ``set_data[4]``: hold repair put
       two BUFx4 on each ``set_data`` bit
   * - f
     - crossing leaves one level higher again
     - the extra wire slowed every sink below: ``lane_clk`` latest 617.0 ps against the partition's 610 ps, shift
       skew 114.8 ps. Taken back
   * - g
     - three fixed BUFx2 on every ``tb_gray`` and ``set_data`` bit
     - sign-off hold -2.7 ps at ``hs[10]`` (own-mean hold at FF, 11 endpoints), setup +1.6 ps; port timing passes
   * - h
     - g with 15 ps of the neighbours' lead on the line inputs
     - sign-off hold passes (+3.5 ps), setup -0.5 ps at ``set_data[17]``
   * - i
     - h with the third delay cell LVT
     - sign-off slack and electrical pass (+4.1 and +0.9 ps), but the core-side ``test_clk`` sinks became the latest
       in ``shift`` (shift skew 87.4 ps)
   * - j to l
     - core-side ``test_clk`` target 410 ps, path cells left free or partly held
     - setup -17.9 to -22.6 ps at ``set_data``: routing's hold repair swapped the port buffers for slow BUFx4 RVT
   * - m, n
     - every crossing bit's port buffer and gate held at SLVT, the three delay cells fixed
     - sign-off slack and electrical pass (setup +1.3 ps, hold +1.0 ps), shift skew 75.4 ps; n is m rebuilt from
       synthesis on the final scripts, with an identical final DEF

Results
-------

Official run 14 (commit 5fb47e9, which holds b3e75a6) rebuilt both levels whole at 8 threads (``make THREADS=8 gds-top
handoff-lane equiv-final-lane equiv-final-top``, build/official_14.log). Its partition's final DEF is byte for byte that
of trial n. The flat figures come from ``make checks`` on run 14 (build/checks_run14), the port figures from ``make
port-timing`` (build/ports_run14), the partition's own clock figures from trial n (build/trials_lane5/chkn), and the
sign-off figures from the whole run on run 14 (``signoff run signoff/plover_lane.toml --record`` at commit 5c4a188, out
folder build/signoff/plover_lane), which ended ``SIGNOFF OPEN`` on its mutant bar alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 14
     - Limit
   * - ``tb_gray`` spread and delay in the partition
     - 39.7 and 131.0 ps
     - 18.9 and 120.1 ps
     - 30 and 150 ps (the partition's share)
   * - Flat ``tb_gray`` spread, worst lane
     - 103.5 ps (``u_lane3``)
     - 73.6 ps (``u_lane3``)
     - 100 ps
   * - Partition ``test_clk`` skew in ``shift``, from its pin
     - 104.2 ps
     - 75.4 ps
     - 
   * - Flat ``test_clk`` skew in ``shift``
     - 133.4 ps
     - 97.4 ps
     - 120 ps
   * - ``lane_clk`` mean and latest sink from the partition pin
     - 536.7 and 589.4 ps
     - 558.0 and 603.8 ps
     - 610 ps latest
   * - Setup against the neighbours at SS, ``hs``, ``lp_dn`` and ``lp_dp``
     - -10.6, -4.7 and -7.6 ps
     - +7.1, +8.5 and +14.6 ps
     - 0
   * - Flow setup and hold, routed
     - +0.3 and -1.0 ps (``hs[6]``)
     - +0.4 and -1.8 ps (``set_data[30]``, ``shift`` FF)
     - 0
   * - Sign-off setup and hold
     - +0.4 and +1.8 ps
     - +1.3 and +1.0 ps
     - 0
   * - Routed cells, cell area, utilization, SLVT share
     - 38,812, 6,183.0 um2, 67.1%, 19.9%
     - 38,977, 6,180.1 um2, 67.1%, 15.8%
     - 68%, 28%
   * - Router violations, final netlist
     - 0, equivalent
     - 0, equivalent
     - 

The elastic pointers still pass inside the partition (write pointer spread 38.4 to 59.6 ps, read pointer 47.9 to
36.2 ps, limit 100 ps).

Not checked and still open
--------------------------

- The flow reads -1.8 ps of hold at ``set_data[30]`` in ``shift`` at FF, where sign-off reads +1.0 ps on run 14. The
  flow picks its ``test_clk`` reference pin when it reads the constraints, before any parasitics exist, and that pin
  sits 4.6 ps earlier than the one sign-off picks (195.7 against 200.3 ps at FF). Reading the constraints again after
  extraction in the routing stage was proposed and not tried.
- The ``set_data`` window is thin: +1.3 ps of setup against the 150 ps bound at SS and +1.0 ps of hold in ``shift`` at
  FF. With path cells free to resize, setup swung from +4 to -23 ps between trials.
- The delay-cell loop of the tree stage stops at the end of its cell list without an error if its target is not met.
  The report line gives worst and target, and its target is an SS estimate calibrated on these trials for hold at FF
  after routing.
- ``lane_clk``'s latest sink is 6.2 ps under the partition's 610 ps share.
- The partition's report now counts 20 constant endpoints, where run 12 counted none. They were traced later (run record Constant endpoints of the partition).
