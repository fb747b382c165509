Lock under jitter at 5.6 Gb/s
=============================

After the fix of run record Late lock at 4.5 Gb/s (commit a7e8de1), one case of the project's lock check still failed.
``make lock-scan`` runs the testbench with a probe on each lane's winner and fails when a lane burst locks more than
48 UI after the sync's first edge (Plover-CDR requirements, item 4). Its ``lock_jitter`` case, 80 lane bursts at
5.6 Gb/s with half a sample of jitter on every edge, gave on the lane RTL of a7e8de1:

::

   MISS lane 1 burst 17 winner 9 locked 49.4 UI after the sync's first edge, bound 48 UI
   MISS lane 1 burst 18 winner 3 locked 60.3 UI after the sync's first edge, bound 48 UI
   FIGURE lock_scan_late 2
   CHECK lock_jitter FAIL

``lock_centre`` (136 lane bursts, worst 30.2 UI) and ``lock_rates`` (768, worst 41.1 UI) passed.

Cause
-----

A trace of burst 18 on lane 1 printed every tracker's offset from the eye centre, its balance and its lock flag in
each lane cycle. The group that took the sync held trackers 9 and 0 to 6. Trackers 7 and 8, at -1.5 and -1.1 samples,
missed a sync bit under jitter, while 5 and 6 on the other side (+1.25 and +1.66) took it. The group was lopsided, and
its middle pair sat about 0.45 sample late. Tracker 3 won, while trackers 0, 1 and 2 (-0.25, +0.03 and +0.17 samples)
had already set their lock flags. Tracker 3 corrected to +0.18 sample before the choice, but its open window still
held transitions judged on the old grid. It failed that window, failed the next one under jitter, and balanced the
third at 56.4 UI, which the probe reads at 60.3.

Two more traces failed the same way: burst 17 of the same case, whose winner failed a first window that held the sync
edges and then saw one transition a word for 20 UI of a frame start header, and one burst of a 5.6 Gb/s sweep seed
whose winner was centred at the choice but carried a window from its pull-in. In each of them a tracker within one
place of the middle had already met a balanced window.

Fix
---

Commit bf4b4d9 changes ``lane_winner`` alone. If the middle tracker has not set its lock flag, the nearest group member
within one place of it whose flag is set wins instead: the other middle tracker first, then the later neighbour, then
the earlier. If none of them is locked, the choice is the middle tracker as before. The neighbours' ranks are
registered in the gather cycle with the others, and the flags are read in the ranking cycle, so the selection still
takes the same cycles. The loop and the trackers are unchanged. Since a locked neighbour lies 1/T of a UI from the
middle, the winner now starts within about 3/(2T) of a UI of the group's centre, and the specification (Winner and
lock) says so.

Other changes were tried on a scratch sweep first, each on 5.6 Gb/s with half a sample of jitter, 40 bursts on four
lanes a seed, lane clocks at +60, -90, +120 and -40 ppm:

.. list-table:: Variants, 5,120 lane bursts (seeds 13 to 44), UI from the sync's first edge
   :header-rows: 1

   * - Variant
     - Median, worst
     - Over 48 UI
     - Outcome
   * - Lane RTL of a7e8de1
     - 34.6, 56.4
     - 14
     - 
   * - Rank only the locked group members
     - 34.4, 36.7 (seeds 5 to 12 only)
     - 0
     - Dropped. A tracker half a UI off, sampling on the edges, showed a balanced window and won, and the testbench
       failed on a SOT tag 1.80 samples off (bound 1.70) and a corrected header.
   * - Strong step of at least half a sample
     - 34.6, 54.8
     - 8
     - Dropped. A single jittered word moves every tracker half a sample.
   * - Lock window restarted on a word with a balance of 2 or more
     - 34.7, 60.8
     - 21
     - Dropped
   * - Both of the two above
     - 34.7, 60.8
     - 16
     - Dropped
   * - Locked neighbour within one place (bf4b4d9)
     - 34.6, 36.6
     - 0
     - Taken

Results
-------

.. list-table:: ``make lock-scan``
   :header-rows: 1

   * - Case
     - Lane bursts
     - Lane RTL of a7e8de1
     - Lane RTL of bf4b4d9
   * - ``lock_centre``
     - 136
     - passes, worst 30.2 UI
     - passes, worst 30.2 UI
   * - ``lock_jitter``
     - 80
     - fails, 49.4 and 60.3 UI
     - passes, worst 36.5 UI
   * - ``lock_rates``
     - 768
     - passes, worst 41.1 UI
     - passes, worst 36.6 UI

The scratch sweep ran 640 lane bursts (seeds 1 to 4) at each of 14 UI settings from 1.5 to 5.6 Gb/s, clean and with
half a sample of jitter, on both versions. No burst locked after 48 UI on bf4b4d9. The rates that changed:

.. list-table:: Scratch sweep, worst lock in UI (bursts over 48 UI)
   :header-rows: 1

   * - Rate and jitter
     - a7e8de1
     - bf4b4d9
   * - 5.6 Gb/s, jitter, seeds 1 to 44 (7,040 bursts)
     - 56.4 (16)
     - 36.7 (0)
   * - 5.6 Gb/s, clean
     - 46.8 (0)
     - 36.6 (0)
   * - 5.3 Gb/s, jitter
     - 50.5 (1)
     - 34.8 (0)
   * - 4.5 Gb/s, jitter
     - 45.6 (0)
     - 30.2 (0)
   * - 1.5 Gb/s, clean
     - 32.4 (0)
     - 22.1 (0)

The medians moved by 0.1 UI at most. Of the 24,320 lane bursts that both versions ran, 518 changed their winner. The
probe's offsets at the choice, read at 1.5, 2.5, 3.0, 4.5 and 5.6 Gb/s, show the winner no further from the eye centre
on bf4b4d9 than before (at most 1.38 samples, at 2.5 Gb/s).

The partition was placed at SS on both versions with the same work-tree flow (``make THREADS=4 place-lane``, scratch
builds):

.. list-table::
   :header-rows: 1

   * - 
     - Lane RTL of a7e8de1
     - Lane RTL of bf4b4d9
   * - Synthesized cells
     - 36,306
     - 35,671
   * - Placed cells, utilization
     - 38,169, 65.9%
     - 37,521, 66.4%
   * - Setup WNS, TNS
     - +18.0 ps, 0
     - +14.4 ps, 0
   * - Worst winner path (``u_winner.winner``)
     - +21.6 ps
     - +16.2 ps
   * - SLVT share
     - 14.3%
     - 13.6%

The winner paths lost 5.4 ps. The worst path lies in the trackers' classify stage, whose logic did not change, so 2 to
5 ps of the loss is the new choice and the rest is placement noise between two netlists. Synthesis gave 635 fewer
cells, spread over the whole netlist rather than the winner, and that was not traced further.

The sign-off bench check on the top (``--only bench``, scratch out folder) passed all 12 runs and read
``bench_lock_ui`` 64.9 UI at ``LANE_STATUS`` (65.3 before). It ran on commit 1166341 with the new winner and with the
testbench's own edits of that hour in the work tree, so the 0.4 UI is not the RTL change alone. The whole sign-off
runs of official run 12, on the committed testbench of 5e703e5, read the same 64.9 UI. The lane's bench,
design, lock and coverage checks passed (lines 95.7%, branches 95.4%), as did ``make reset-x`` and ``make
reset-x-inputs``.

Not checked and still open
--------------------------

- Equivalence, gate simulation, sign-off mutants, the clock tree and routing were not run in this work. Official run
  12 then rebuilt both levels from this RTL: both final netlists are equivalent, gate simulation passes 24 of 24 at
  both levels, and the partition's draw catches 21 of 30 (run record Mutant draws).
- Eight hand mutants of the new logic were run on the lock scan. Only the one that restores the old choice fails, and
  only ``make lock-scan`` catches it, because the bench's lock check at ``LANE_STATUS`` allows 9 cycles more than the
  lane's bound (83.8 UI at 5.6 Gb/s). A locked flag stuck at 0 on the middle tracker fails the bench's SOT tag check in
  ``lock_centre``. The others (a neighbour's flag stuck at 0, a neighbour's rank off by one, the later neighbour never
  taken) pass every check run so far.
- At 2.5 Gb/s, two clean seeds of the sweep fail the testbench on a SOT tag 1.47 to 1.49 samples off, against its bound
  of 1.45, on both versions alike. Both middle trackers were locked there, so the new rule did not act.
- Lock time still rests on the data: a winner whose first window fails needs 4 more transitions, which a run of equal
  bits can delay. The latest of the 7,040 jittered 5.6 Gb/s lane bursts locked at 36.7 UI.
