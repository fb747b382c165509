Trigger check across a slot commit
==================================

Both whole sign-off runs of the partition failed gate simulation on ``+test=config`` from the second random start, on
the synthesized and on the final netlist alike, and passed it from the first and third starts and from all ones:

::

   ERROR at 11545.362 ns: trigger of header 717 came 43.8 core cycles after its header word, limit 41
   ERROR at 11553.183 ns: trigger with slots 02, expected header 719 with slots 00 or 80

Sign-off's ``--only gatesim`` (out folder build/bench3/gatesim) repeated it, 22 of 24. The RTL built as sign-off
builds it failed the same way with ``+verilator+seed+2`` alone, with 106 errors, and passed with the random start
state of seed 2 and the bench seed of 1. So neither the netlist nor the start state was the cause. The seed moves only the bench's
``$urandom``, which sets the gaps between the words of the 201-word slot packet. With seed 2, slot set 5 took effect at
11,532.920 ns instead of 11,530.076 ns.

A trace of the matcher on the RTL showed the design right:

::

   11531.498  matcher in_header 2400086b  slot_enable 55  slot_hit 00    header 717, old set
   11532.920  commit                                                      slot set 5 takes effect
   11545.007  matcher in_header 3200082b  slot_enable aa  slot_hit 80    header 719, new set

Headers 717 and 719 both match no old slot and slot 7 of the new set. Header 717 met the matcher one cycle before the
commit and raised nothing, and 719 raised slot 7. The bench gave the trigger at 11,545 ns to the oldest open header that
it fitted, 717 under the new set, which the rules allow after the commit. From there every trigger was one header off,
the packet marks disagreed, and 717 showed 43.8 cycles of latency.

The trigger check in tb/plover_tb.sv no longer decides a straddling header at once when it may be silent under one of
the two sets. It keeps every assignment of triggers to headers that the rules allow (at most 64, and a run fails with
more open), drops those that a later trigger or a packet's ``out_trigger`` mark and tag contradict, and applies the
latency and fired checks when one assignment is left, or to the first at the end of the run. No rule was relaxed. A
trigger must still fit a header's slots, its slot set and the latency limit.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``+test=config``, seeds 1 to 80, RTL
     - fails at seeds 2, 4, 5 and 8
     - all pass, at most 2 assignments open at once
   * - All 12 runs, RTL, seeds 1 to 9 and all ones
     - not run
     - all pass
   * - Sign-off gatesim, partition
     - 22 of 24, ``config`` seed 2 on both netlists (build/signoff/lane_whole)
     - 24 of 24 on the netlists of commit a7e8de1 (``--only gatesim``, out build/bench3/gatesim2)
   * - Sign-off gatesim, top (plover_top_nodrc)
     - 
     - 24 of 24

The new check was seen to fail on three bad inputs: a case with 515 straddling headers whose new-set slot was changed
(992 errors), one with only header 719's new slot moved from 80 to 40 (fails at seeds 1, 2 and 4), and the older bad
config and bad case inputs (231 and 3 errors), all ending BENCH FAIL.

The fix is in commit fedb51b. The top's gatesim pass comes from the top sign-off run
of record Top sign-off on the routed layout, which read that bench. The partition's own run with ``--only gatesim``
passed every run from the three random starts and from all ones, on the synthesized and final netlists of official run
4. The four-state simulator also passes ``+test=config`` and ``+test=workload`` with the changed bench.
