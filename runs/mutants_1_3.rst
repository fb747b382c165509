Mutant survivors of release 1.3
===============================

Sign-off's mutants check was run on main's gated RTL of both levels before the release run, with
``--only design,bench,coverage,mutants`` at 3 jobs. The partition's draw (run ``lead_lane_mut2``) was made on the RTL
before the elastic buffer's storage became one packed register (commit 1e8adcd), and the top's (run ``lead_top_mut2``)
on the RTL of commit 1e8adcd, which later commits have not changed. The draw comes from each expression's own text, so
the release run should draw the same mutants if the RTL does not change. The top's earlier run ``lead_top_mut``, made
before the storage change, drew the same 50 mutants with the same verdicts.

.. list-table::
   :header-rows: 1

   * - level
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - proved equivalent and replaced
   * - ``plover_lane``
     - 22 of 30
     - 16 of 20
     - 1 in each draw
   * - ``plover_top``
     - 23 of 30
     - 17 of 20
     - none (the prover could not model the design)

Both levels stay below the bar of 26 of 30, and that shortfall is sign-off's figure. The checks below do not change it,
because sign-off counts only the locked testbench on a mutated netlist without assertions.

Method
------

Every survivor is written as a patch of ``rtl/`` in ``tests/mutants/`` (``LEVEL_NUMBER.patch``). Each patch was written
from the mutant's site in sign-off's mutated netlist: the operand, constant or condition that the mutant's select bit
flips, and the cells that read it. Where the mutant sits in one instance of a module that has several (one tracker,
one partition, one trigger lane), the patch adds a parameter that only that instance sets. Every patch applies to
main's RTL. No proof that a patched RTL equals the mutated netlist with that mutant on was run.

A partition's patch changes all four partitions of the top, since the gating check and the directed cases run at the
top. Each survivor then went through:

- ``make gating-mutant MUTANT_PATCH=...``, the tracker gating check with the bench's workload and drift runs,
- the directed cases on a patched copy (``CASES_SOURCE``) for every survivor that the gating check did not catch.

``make mutant-survivors`` reruns every catch that ``tests/mutants/catches.txt`` lists and fails when one no longer
catches its mutant. ``make mutant-survivors-bad`` gives it a list with two false catches (lane 1 by the gating check,
lane 100 by ``gated_trackers``) and passes only when both are reported.

On main's RTL with these patches and the cases of the next section, ``make mutant-survivors`` gave the lines below,
besides a ``SURVIVOR`` line for each of the ten survivors that stay listed:

::

   CAUGHT lane_7 by the gating check
   CAUGHT lane_9 by case settings_timing
   CAUGHT lane_13 by the gating check
   CAUGHT lane_14 by case shift_clocks
   CAUGHT lane_109 by case elastic_full
   CAUGHT top_0 by the gating check
   CAUGHT top_13 by the bench
   CAUGHT top_15 by case trigger_marks
   CAUGHT top_16 by case trigger_marks
   CAUGHT top_19 by the gating check
   CAUGHT top_23 by case f5_core_reset
   CAUGHT top_25 by case deskew_tag_wrap
   MUTANT_SURVIVORS PASS

and ``make mutant-survivors-bad`` reported both false catches:

::

   MISS lane_1: the gating check no longer catches it
   MISS lane_100: case gated_trackers no longer catches it

Classes:

- (a) only moves a clock gate's clocked cycles or a test enable, and changes no output,
- (b) changes function that the locked testbench does not observe,
- (c) sits in the test clock path or a reset counter.

Partition
---------

.. list-table::
   :header-rows: 1

   * - number
     - place
     - change
     - class
     - caught by
   * - 1
     - ``lane_lp_decoder.sv``:55, ``exit_ahead``
     - the dp bit of the raw LP sample stuck at 0 in the LP-00 test, so LP-10 in REQUEST also opens the seed window
     - a
     - none
   * - 7
     - ``plover_lane.sv``:228, ``seed_window``
     - the ``burst_open`` rise term lost
     - a
     - gating check (workload, drift); the ``seed_all`` assertion of the RTL at the draw fired too, and is gone since
   * - 9
     - ``lane_settings.sv``:82, ``u_settings_gate``
     - enable inverted: the settings registers load in every cycle but the one after a capture and miss their reset
     - b
     - case ``settings_timing``
   * - 10
     - ``lane_domain_state.sv``:14, ``u_core_state.age``
     - loads 1 out of reset, so ``reset_aged`` rises a cycle early
     - c
     - none
   * - 13
     - ``plover_icg.sv``:9, tracker 9's gate
     - test enable stuck at 1
     - a
     - gating check
   * - 14
     - ``plover_clock_mux.sv``:19, ``u_lane_clock_mux``
     - test clock inverted
     - c
     - case ``shift_clocks`` (also ``gated_trackers``)
   * - 15
     - ``lane_tracker.sv``:403, tracker 6
     - ``bit_position[3][0]`` stuck at 1
     - b
     - none
   * - 23
     - ``lane_tracker.sv``:185, tracker 1's ``late_zone``
     - bit 15 of ``~at_or_after[5]`` stuck at 0
     - b
     - none
   * - 91
     - ``lane_sync_search.sv``:56, tracker 6's ``history``
     - case item 3'd1 matches a bit count of 0
     - b
     - none
   * - 100
     - ``lane_winner.sv``:134, ``position[9]``
     - ``candidate[9]`` stuck at 1 in the GATHER load
     - b
     - none
   * - 102
     - ``lane_tracker.sv``:300, tracker 8's ``moved_up``
     - ``run`` inverted
     - b
     - none
   * - 109
     - ``lane_elastic.sv``:69, ``write``
     - ``!full`` stuck at 1
     - b
     - case ``elastic_full``

Five of the twelve are caught, and the other seven are weaknesses of the project's checks. The gating check cannot
see survivor 1, because no run drives LP-10 while the lane is in REQUEST. Survivors 15, 23, 91, 100 and 102 passed all
22 directed cases of the first draw's record, and survivors 1 and 10 did too. Survivors 9 and 109 are caught by cases
added for them (see Cases for the survivors).

Top
---

.. list-table::
   :header-rows: 1

   * - number
     - place
     - change
     - class
     - caught by
   * - 0
     - ``plover_icg.sv``:9, ``u_lane0``'s tracker 3 gate
     - test enable stuck at 1
     - a
     - gating check
   * - 13
     - ``lane_domain_state.sv``:24, ``u_lane0.u_core_state.reset_aged``
     - ``age[3]`` inverted
     - c
     - the bench's workload and drift runs in the simulator
   * - 15
     - ``top_trigger_align.sv``:264, ``push_start``
     - stuck at 1
     - b
     - case ``trigger_marks``
   * - 16
     - ``top_trigger_lane.sv``:82, ``u_lane_bytes0.item_end``
     - ``group_count[0]`` inverted in item 2's compare
     - b
     - case ``trigger_marks``
   * - 19
     - ``plover_lane.sv``:242, ``u_lane0.tracker_clock_next``
     - ``winner[0]`` stuck at 1 in tracker 3's compare, so tracker 3 is also clocked when the winner is 2
     - a
     - gating check; the ``winner_alone`` assertion of the RTL at the draw fired too, and is gone since
   * - 23
     - ``lane_settings.sv``:88, ``u_lane3.u_settings.settle_cycles``
     - reset and load values swapped
     - b
     - case ``f5_core_reset`` (also ``two_sot_queue``, ``tracker_collide``, ``given_up_sot``)
   * - 25
     - ``top_timebase.sv``:25, ``high_next``
     - the high field adds 0
     - b
     - case ``deskew_tag_wrap`` (also ``sot_time_extend``)
   * - 93
     - ``top_trigger_lane.sv``:92, trigger lane 1's ``start_waiting``
     - ``overflow`` stuck at 1
     - b
     - none
   * - 94
     - ``top_trigger_tracker.sv``:378, ``next_start``
     - ``entry_valid[7]`` inverted for entry 5 at a pop of 2
     - b
     - none
   * - 107
     - ``lane_domain_state.sv``:14, ``u_lane0.u_core_state.age``
     - loads 4'b1000 out of reset
     - c
     - none

Seven of the ten are caught. Survivor 13 fails the locked bench itself in the simulator (``output did not drain``,
45 errors in the workload run): the elastic buffer's read pointers are then reset only while ``age[3]`` is low in
reset, which the simulator's start does not give. Sign-off's runs start the netlist from a random state
(``+verilator+rand+reset+1``), in which the mutant went unseen. Survivors 93, 94 and 107 passed all 22 directed cases
of the first draw's record, and 15 and 16 are caught by a case added for them.

Cases for the survivors
-----------------------

Three directed cases were added for the survivors of class (b). Each was run on main's RTL, where it passes, and on
the survivor's patched copy, where it fails.

.. list-table::
   :header-rows: 1

   * - case
     - what it checks
     - survivors caught
     - failing checks on the patched copy
   * - ``settings_timing``
     - a ``TRACKER`` write reaches each lane's settings in the second lane cycle after the load, and a lane reset alone
       puts them back to their reset values while it lasts
     - lane 9
     - ``load_latency`` (3 cycles in every lane), ``reset_values`` (``08362501`` for ``a0362500``)
   * - ``trigger_marks``
     - 36 bursts on one, two and four lanes whose lane-0 end groups hold 0 to 3 bytes (9 of each). Only the first
       push of a burst carries the start flag, and no valid entry of the tracker's queue but the oldest holds one.
       Every burst leaves exactly one end marker in lane 0's trigger queue
     - top 15, top 16
     - top 15: ``start_at_head`` (2,355 start pushes for 36 bursts). Top 16: ``one_end_each`` (18 bursts without
       exactly one end marker)
   * - ``elastic_full``
     - the core clock stops for 400 ns in a four-lane burst, so lane 0's elastic buffer refuses 19 words. Every word
       read is the next word written
     - lane 109
     - ``full_reached`` (no word refused), ``words_in_order`` (11 words out of order)

Survivors 15 and 16 of the top left every packet and mark of ``trigger_marks`` as sent, and only the checks above
failed. With push_start stuck at 1, the tracker still leaves its wait state only on an entry that reaches an empty
queue, and that entry carries the start flag anyway. Top 16 drops the end marker of a lane-0 group of 2 bytes and
doubles that of a group of 3, and the aligner still ends the burst from the other lanes or its idle time-out. The case
therefore watches the trigger path's own signals. A first version of ``one_end_each`` compared only the totals, and on
top 16 the 9 lost and 9 doubled end markers cancelled, so it counts each burst on its own.

The first version of ``elastic_full`` judged the next burst without a reset. After the stop that burst came out with 6
packets for 5, and packet 1 lacked its mark (out_trigger low for slots 08). The stop had also dropped lane 0's EOT word,
one of the 19 refused words, so the top's stream path stayed in the burst. A stopped core clock is outside the
specification, but the result is listed here as a weakness: nothing tells the top that a partition dropped words. The
case now resets the block before its last burst.

On commit 26e1f77 with the three cases, ``make cases`` passed all 25 cases in 5 min 15 s at 3 build threads, and
``make cases-bad`` passed, with every check of the new cases failing under ``+bad_expect`` (4, 75 and 4 checks).
``make mutant-survivors`` and ``make mutant-survivors-bad`` passed in the same tree.

These survivors stay listed:

- Partition 15, 23, 91, 100 and 102 sit in one tracker's bit positions, phase zones, sync search or the winner's
  position of a late group member. Survivors 15, 91 and 100 move the position of a sync report, which can change
  which of two neighbouring trackers wins. Survivors 23 and 102 change one tracker's phase steps, which matter only
  when that tracker wins and the data drift. This rests on reasoning. A case would need a reference for the winner or
  for one tracker's loop, and none was written in this job.
- Top 93 needs an SOT word of fewer than 8 bits without EOT on trigger lane 1. No case gives one: ``trigger_marks``
  counted no cycle of ``start_waiting`` on lane 1 in its 36 bursts. The packer closes a word after 10 lane cycles at
  most, which at the longest UI of 15 samples hold more than 10 bits. We found no traffic within the specification
  that gives a shorter one, but this rests on reasoning, not on a run. No case was written for it.
- Top 94 differs from the RTL only where an invalid entry 7 of the tracker's queue holds a start flag. Entries behind
  the oldest never get one from a push, as ``start_at_head`` checks, so in this reasoning only an unreset power-up value
  of that flag can expose the mutant. ``trigger_marks`` passed on it. No run was made from a random power-up state.
- Partition 1 and 10 and top 107 are of classes (a) and (c), and no case was written for them.

What was not run
----------------

- No equivalence proof between a patch and the mutated netlist (see Method).
- Only the workload and drift runs of the locked bench were run on the patched copies, inside the gating check. The
  other ten runs and the extra bench were not.
- The directed cases were not run on survivors that the gating check or the bench had already caught (lane 7 and
  13, top 0, 13 and 19). ``lane_reset_sot`` was not run on lane 14 or on top 23 and 25.
- ``gating-runs`` and ``gating-cases``, which would put the gating probe in the other bench runs and the directed
  cases, were not run on lane survivor 1.
- No new test was written for partition survivors 1, 10, 15, 23, 91, 100 and 102 or for top survivors 93, 94 and 107.
