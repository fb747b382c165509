Port timing against the neighbours' clock
=========================================

Sign-off times every port from the mean clock arrival at the block's own registers. The neighbours balance their clocks
to 640 ps (Plover-CDR requirements, item 8), so a tree shorter than theirs moves margin off our input setup and output
hold, which sign-off cannot see. scripts/port_timing.tcl times each port again against an outside clock with the
neighbours' latency, 640 ps at SS, scaled at TT and FF by the ratio of the level's own mean insertion there to that at
SS.

What each level judges
----------------------

- Top: every port with a port delay in the ``func`` constraints. Lane inputs and lane scan ports end at the partition
  pins and are timed through the partition's Liberty views. Clocks, resets, ``scan_en``, ``test_mode`` and
  ``test_clk`` have no delay and are reported as not judged.
- Partition: only the line inputs (``hs[*]``, ``lp_dp``, ``lp_dn``), the only partition ports that face the chip. The
  outside clock sits at 610 ps at the partition pin, 640 ps less the top's 30 ps share ahead of the pin. The core-side
  ports face the top's registers and are timed register to register by the flat timing check.

The script was rewritten for this. A judged port now carries only the outside budget, because with both delays on one
port the search mixed the two clocks, and a filtered search returned no path after an earlier one through the outputs.
Every worst path is checked to start or end at a port of its group and on the outside clock, or the script fails.
``make port-timing`` runs SS, TT and FF on each level's ``final`` layout with its extracted SPEF. The failing case
(``make port-timing-bad``) puts planned trees of 450 ps on the top's placement and must fail on each miss listed in
tests/cases/port_timing_bad/expected_misses.txt. It did, in 42 s, and the target failed when a miss that does not occur
was added to the list.

Results
-------

The top was run on official run 3 (run record Routed top: clock trees and crossing registers), whose own ``core_clk``
mean is 546.2 ps at SS against the outside 640.0 ps. The partition was run on its routed layout of commit 08db220, with
a ``lane_clk`` mean of 532.1 ps from its pin against the outside 610.0 ps.

::

   FAIL SS setup  cfg_data   -45.8 ps   cfg_data[8] to u_config.counter[3][1]
   FAIL SS setup  cfg_valid  -48.9 ps
   FAIL SS setup  out_ready  -39.5 ps
   FAIL SS hold   out_data   -19.9 ps   out_data[49]
   FAIL FF hold   out_data   -16.8 ps
   FAIL SS setup  hs         -34.0 ps   hs[5] to hs_port[5], partition

.. list-table:: Worst setup and hold slack a port group, ps (run 3 of the top; lanes alike within 3 ps)
   :header-rows: 1

   * - Group
     - SS setup, hold
     - TT setup, hold
     - FF setup, hold
   * - ``lane_hsK``, through the partition view
     - 2.3, 213.5
     - 122.6, 145.6
     - 181.6, 105.7
   * - ``lane_lp_dpK``, ``lane_lp_dnK``
     - 32.0, 184.2
     - 129.1, 133.5
     - 181.5, 103.1
   * - ``cfg_data``, ``cfg_valid``, ``cfg_last``
     - -48.9, 153.0
     - 62.8, 108.3
     - 120.0, 76.7
   * - ``out_ready``
     - -39.5, 197.6
     - 95.7, 135.6
     - 165.0, 99.5
   * - ``cfg_ready``
     - 176.2, 21.4
     - 220.6, 10.0
     - 246.1, 3.0
   * - ``out_*``
     - 219.4, -19.9
     - 284.2, -17.8
     - 314.9, -16.8
   * - ``trig_*``
     - 195.1, 1.1
     - 255.7, -6.1
     - 289.5, -10.4
   * - ``scan_in`` and ``scan_out``, every chain
     - 15.6, 53.0
     - 167.4, 31.0
     - 236.8, 16.3
   * - Partition ``hs[15:0]``
     - -34.0, 173.1
     - 76.9, 113.0
     - 131.2, 77.3
   * - Partition ``lp_dp``, ``lp_dn``
     - 1.3, 142.5
     - 91.4, 96.8
     - 139.0, 70.4

Every scan port and every lane input passes at the top. Seven groups fail at SS, eight at TT and ten at FF.

Causes
------

- Top. The trees were shortened so that the latest late-derated sink stays under 640 ps, and the top's own mean came
  to about 546 ps. Against a 640 ps neighbour that takes about 94 ps from every input's setup and every output's hold.
  Against the own mean the same ports pass (``cfg_data`` setup +48 ps, ``out_data`` hold +74 ps). This is review case
  S2 on the real top.
- The input paths also carry more hold buffers than the own-mean check needs. ``cfg_data[8]`` passes a port buffer of
  20.4 ps, two hold buffers of 30.9 and 25.8 ps and 138 ps of decode logic, and its FF hold slack through those buffers
  is 18.1 to 35.8 ps.
- Partition. ``hs[5]`` passes six hold buffers (171.8 ps at SS), which only sign-off's own-mean hold check with a
  minimum input delay of 0 asks for. Without them the FF hold there would be -46.3 ps, mostly the 5% OCV on both
  280 ps clock paths. After repair one buffer is spare (23.1 ps of FF hold slack against a 5 ps margin). The lane tree
  also came out 60 ps shorter routed than its estimate.

In official run 1, where the top's mean was 607.1 ps, the top failed only input setup at SS (``cfg_data`` -74.3,
``cfg_valid`` -56.2, ``cfg_last`` -29.0 and ``out_ready`` -5.4 ps), with up to seven hold buffers on each ``cfg``
path, and output hold held (+41.8 ps at SS, +15.7 ps at FF).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (mean 607.1 ps)
     - Run 3 (mean 546.2 ps)
   * - Worst input setup, SS
     - -74.3 ps (``cfg_data``)
     - -48.9 ps (``cfg_valid``)
   * - Worst output hold, SS
     - +41.8 ps
     - -19.9 ps (``out_data``)
   * - Worst output hold, FF
     - +15.7 ps
     - -16.8 ps (``out_data``)
   * - Groups failing at SS, TT, FF
     - 4, 0, 0
     - 7, 8, 10

Fixes proposed and not yet made
-------------------------------

- In the top's routed ECO stage, remove hold buffers on the ``cfg_*`` and ``out_ready`` inputs whose FF hold slack
  exceeds their own FF delay plus the margin. The expected setup gain is 57 to 71 ps, enough for all four groups.
- Move every ``core_clk`` sink about 33 ps later. The latest late-derated sink is 604.9 ps, 35 ps under the limit. That
  gives about 31 ps of output hold at SS and 15 ps at FF.
- Give the outputs a minimum output delay of -(outside latency less own mean) in the flow constraints only, so that
  hold repair pads them. The outputs keep 150 to 330 ps of setup against the neighbour to pay for it.
- In the partition, remove one hold buffer on each line input and move the ``lane_clk`` delay cells about 30 ps later
  (latest sink about 604 ps late-derated, under its 610 ps share). Expected: ``hs`` setup near +25 ps at SS.

Recheck on the partition of commit a7e8de1
------------------------------------------

The partition rebuilt on the lane lock change (official run 4) was run again (``make port-timing-lane``), with its own
``lane_clk`` mean at 542.1 ps from the pin at SS:

.. list-table:: Partition line inputs, worst setup and hold slack, ps
   :header-rows: 1

   * - Group
     - SS
     - TT
     - FF
   * - ``hs[15:0]``
     - -23.2, 159.7
     - 84.9, 102.3
     - 137.7, 68.7
   * - ``lp_dp``
     - -2.2, 154.9
     - 93.1, 101.4
     - 142.4, 70.6
   * - ``lp_dn``
     - 0.5, 152.5
     - 93.9, 100.9
     - 145.4, 70.6

``hs[2]`` again passes six hold buffers (169.9 ps), and ``lp_dp`` a 30.8 ps port path, two hold buffers of 52.2 and
37.6 ps and an AND2. The top has not been run against the neighbours on a layout built from this partition, and none of
the fixes above has been made.

Not checked
-----------

Only ``func`` is judged, since in ``shift`` the tester drives ``test_clk``. The outside latency at TT and FF is scaled by
our own tree's ratio, not known. The lane inputs are judged at the top through the partition's views, not flat, and the
partition's check uses the specification's 30 ps top share and 50 ps input path where the routed top uses 16 to 20 ps
and about 17 ps, which is why the partition fails by 34.0 ps while the same input passes end to end at the top by
2.3 ps. ``make port-timing-bad`` is not yet part of ``make ci``.

Official run 12
---------------

Run 12 changed three things that bear on this check. The top's flow constraints give the stream, trigger and
``cfg_ready`` outputs the neighbours' lead at FF (44 ps) as a negative minimum output delay, so hold repair pads them.
The partition's flow constraints add 25 ps of the neighbours' lead to the line inputs' budget, so hold repair stops
near the point where their setup would fail. The top's ECO is timed on sign-off's parasitics. ``make port-timing`` on
run 12 (commit 4c0eb6b):

.. list-table:: Worst slack against the neighbours' clock, ps
   :header-rows: 1

   * - Group
     - Run 11
     - Run 12
   * - Top outputs, hold at FF
     - -7.2 (``trig_tag``)
     - passes
   * - ``cfg_valid``, ``cfg_data``, ``cfg_last`` setup at SS
     - -30.5, -30.5, -22.5
     - -24.9, -24.3, -18.2
   * - ``out_ready`` setup at SS
     - -27.3
     - -19.7
   * - Top lane inputs ``lane_hs0`` to ``lane_hs3`` setup at SS, through the partition views
     - +7.6, +7.3, +7.7, +7.2
     - -12.2, -12.8, -28.7, -18.7
   * - Partition ``hs``, ``lp_dn`` and ``lp_dp`` setup at SS
     - -23.2, no miss, -2.2
     - -10.6, -4.7, -7.6

TT and FF pass at both levels. The line inputs now fail at the top, where they passed on run 11: with fewer hold
buffers inside the partition, its views ask for more hold at the pin, and on the scratch top built with the same
scripts (run record Top repairs timed on sign-off's parasitics) the top put a hold buffer ahead of each line input's
port buffer. That has not been traced on run 12. The inputs stay open. A hold buffer on such an input is what its setup against the
neighbours lacks, so only a register at each input, which is an RTL change, or another budget from the neighbours
would close both.

Official run 14
---------------

Run 14 (commit 5fb47e9) carries three changes that bear on this check: a register slice at the configuration port and
an output stage whose ``out_ready`` reaches about 11 flops (run record Configuration port slice, output beats and the
tracker's shift), a later lane tree with equal delay cells at the partition's crossings (run record Partition crossing
leaves and delay cells), and the neighbours' launch on ``cfg_*`` and ``out_ready`` in the top's flow constraints (run
record Top clock trim on sign-off's parasitics). ``make port-timing`` on run 14 (build/ports_run14):

.. list-table:: Worst setup slack against the neighbours' clock at SS, ps
   :header-rows: 1

   * - Group
     - Run 12
     - Run 14
   * - ``cfg_valid``, ``cfg_data``, ``cfg_last``
     - -24.9, -24.3, -18.2
     - +1.7, +1.2, +5.3
   * - ``out_ready``
     - -19.7
     - +24.3
   * - Top lane inputs ``lane_hs0`` to ``lane_hs3``, through the partition views
     - -12.2, -12.8, -28.7, -18.7
     - -11.9, -12.2, +1.0, -18.7
   * - Partition ``hs``, ``lp_dn`` and ``lp_dp``
     - -10.6, -4.7, -7.6
     - +7.1, +8.5, +14.6

TT and FF pass at both levels, and every output passes at every corner. The partition passes for the first time. At
the top only the lane inputs of lanes 0, 1 and 3 still fail. On ``lane_hs3[3]`` the path carries the top's port buffer
(29.9 ps at SS) and two hold buffers (57.1 ps) ahead of the partition pin, which pay for the hold that the partition's
views ask for at FF.

The failing case moved with the register slice. On the top's placement with planned trees of 450 ps, ``cfg_data`` now
reaches its flop through one gate and no longer misses, while ``cfg_valid`` still does, so the expected list of
``make port-timing-bad`` names ``cfg_valid`` in place of ``cfg_data``. A CI run on a clean clone of commit 6d8fb81
failed at that target alone, on the old list.
