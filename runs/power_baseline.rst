Power of release 1.2
====================

Release 1.3 recovers power by clock gating, so we first took release 1.2's power apart by unit. Every figure here
comes from sign-off's power check in official run 17 (commit 0d623c7, ``make -k -j3 THREADS=8 RELEASE=1 signoff``):
its figures in each level's report and its per-instance table (``power/instances.tsv``), summed by the instance
path. No database was rebuilt for this record. The workload is the bench's ``+test=workload`` run over its whole
length (8,068.6 ns), with the SDC's periods, the typical corner and the extracted parasitics. The partition's
activity is that of ``u_lane3`` in the top's bench.

Levels
------

==============================  ==========  ==========================
Figure (mW)                     plover_lane plover_top (release 1.2)
==============================  ==========  ==========================
power_mw                        26.27       161.67
clock_power_mw                  6.02        7.95
sequential_power_mw             16.92       17.29
combinational_power_mw          3.32        2.01
internal_power_mw               19.58       25.06
switching_power_mw              6.60        6.39
leakage_power_mw                0.09        1.14
macro_power_mw                  0           134.42
==============================  ==========  ==========================

The top's macro figure is the four partitions at their own run's 26.27 mW (105.08 mW), the eight SRAMs' Liberty power
(5.33 mW) and the 3 mW a macro that the limits add for each SRAM (24 mW). The top's own logic is therefore
161.67 - 134.42 = 27.25 mW.

Partition by unit
-----------------

Flops are counted by their instance path. Clock is the tree's buffers; combinational cells carry flat names after
synthesis, so they are one row.

===========================  ======  ========
Unit                          Cells  mW
===========================  ======  ========
Trackers' flops (10)          6,971  13.99
Clock tree                      387   5.95
Combinational cells          67,751   3.39
``u_elastic`` flops             628   1.00
``u_winner`` flops              369   0.70
Pair sample copies (5)           85   0.32
``plover_lane``'s own flops     145   0.28
``u_packer`` flops              133   0.24
``u_timebase`` flops             80   0.14
``u_settings`` flops             72   0.14
Rest                             64   0.10
===========================  ======  ========

A tracker's flops (``lane_tracker`` with its ``lane_sync_search``, 697 flops) drew 1.35 to 1.42 mW, about 2.0 uW a
flop, which is mostly the clock pin's internal power. Each of the 360 leaf buffers drew 14.8 uW, and leaves that drive
trackers' flops take 6,971 / 8,544 of the tree, about 4.4 mW.

The workload's activity (duty of each register's output over the run) tells where that power is wasted:

====================================================  =====
Interval                                              Duty
====================================================  =====
Burst open (``u_lp_decoder.burst_open``)              0.837
Trackers running (``track``)                          0.752
Winner chosen (``u_winner`` state ``CHOSEN``)         0.700
HS-settle (burst open, trackers not yet running)      0.085
HS before the choice                                  0.052
LP                                                    0.163
====================================================  =====

So for 0.70 of the run nine trackers of ten are clocked although only the winner's bits reach the packer, and for
0.25 of the run every tracker is clocked while it holds its seed. The run holds six bursts.

Top by unit
-----------

=================================  ======  ======
Unit (top's own logic)              Flops  mW
=================================  ======  ======
Clock tree                              -   7.89
``u_config`` flops                  1,612   2.75
``u_stream.u_marks`` flops          1,270   2.20
``u_stream.u_deskew`` flops           820   1.40
``u_stream.u_parser`` flops           723   1.32
``u_trigger.u_lane_bytes0`` flops     777   1.29
``u_trigger.u_tracker`` flops         706   1.19
``u_stream.u_fifo0`` to ``3``       1,305   2.22
``u_stream.g_lane`` (4)               944   1.56
``u_stream.u_output`` flops           375   0.64
``u_trigger.u_align`` flops           293   0.53
``u_trigger.g_lane_bytes`` (3)        891   1.53
Other flops                           387   0.66
Combinational cells                     -   2.07
=================================  ======  ======

The top's own flops drew 17.29 mW and its tree 7.89 mW. All of ``u_config``'s 1,612 flops drew 2.75 mW with a sixth
of the tree behind them. Of them the trigger slots' values, masks and enables and their shadows (1,040 flops) change
only at a configuration write and drew 1.77 mW.
