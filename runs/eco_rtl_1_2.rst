Release 1.2 ECO on the RTL
==========================

Release 1.1 leaves one directed case inside the specification failing, ``lane0_reset_sot``, on release 1.0's RTL and
on its own patched copy alike. Release 1.2 fixes it by one more patch, eco/05-reset-sot.patch, which make applies after
patches 01 to 04 to a second copy (build/eco2/src). Release 1.1's copy (build/eco/src) keeps exactly 01 to 04, so
release 1.0's RTL, release 1.1's copy and their listed misses stay as they were. The layout side is in run record
Release 1.2 ECO layout.

The failing case and its cause
------------------------------

``lane0_reset_sot`` resets lane 0 for about 50 ns so that ``lane_ready`` falls 1 to 4 cycles after lane 0's SOT word of
a two-lane burst, lane 0 being the latest lane, and then writes ``CONTROL`` from two lanes to four. On the 01 to 04 copy,
as on release 1.0's RTL, 16 of its 53 checks fail, steps 37 to 52, which are exactly the trials with ``lane_ready``
falling 1 to 4 cycles after the SOT word:

::

   CHECK lane0_reset_sot.step37_after_reset_marks FAIL: packet 1 (header 280010ab) should raise slots 10, trigger 0 of 0
   CHECK lane0_reset_sot.step38_after_reset_marks FAIL: packet 0 (header 22886801) should raise slots 20, trigger 0 of 0
   53 checks, 16 failed, 47968 core cycles

We traced it with prints in the trigger aligner of a scratch copy. The trigger path aligns the burst while lane 0 is
not ready, runs it for one cycle and gives it up there. The finish then pops only end items, so the SOT bytes stay at
the queue heads, and the burst is aligned and given up again every two or three cycles. Each alignment clears the wait
timer, so the wait never times out, and lane 1's queue fills and marks its burst lost. Lane 0's SOT byte never leaves,
so the hold of the lane set stays set. The next four-lane burst then finds lanes 2 and 3 outside the held set, whose
SOT bytes are popped as unwanted, and lane 1's full queue refuses its SOT byte, so the trigger path times the burst
out. The stream path keeps it, and its packets leave whole, unmarked and with no trigger.

Fixes weighed
-------------

Both fixes proposed in the pending row were worked through in the specification (Release 1.2 ECO, Lane reset before
the trigger path runs the burst):

- Align no burst while a wanted lane is not ready. A reset of the minimum length ends before the 44-cycle time-out, so
  the cut burst would still be aligned afterwards and run with lane k's bytes missing. The time-out would need a new
  discard term, and the change reaches the alignment, the wait timer and the burst state.
- Drop the burst's SOT bytes when the trigger path gives it up in its first running cycle. In that cycle the heads of
  the set are exactly the SOT bytes, so popping every head of the set along with the end items lets the idle rule drop
  the rest of the burst, and lane 0's SOT byte leaving ends the hold.

We took the second. The patch changes one term of the finish pop in ``rtl/top_trigger_align.sv`` (``head_end`` becomes
``head_end | {4{first_group}}``), adds no register and so leaves the scan chains as release 1.1 left them. Synthesis of
the two copies with the same settings:

.. list-table::
   :header-rows: 1

   * - Copy
     - Cells
     - Registers
     - Worst setup of the pop endpoints, SS, no wires
   * - Patches 01 to 04
     - 43,017
     - 10,095
     - +121.6 ps
   * - Patches 01 to 05
     - 42,986
     - 10,095
     - +105.9 ps

The worst pop paths on the 01 to 05 copy start at the aligner's wait and idle timers, paths that exist in release 1.1
and moved with synthesis, not at ``first_group``. In official run 16's sign-off the 49 endpoints that the plan named
had +29.1 ps of setup at SS in ``func`` at worst (lane 3's head start flag). The layout's cone finder first found 47 of
them and, once corrected, all 49 (run record Release 1.2 ECO layout).

Review of the plan
------------------

The plan was reviewed before the patch was written, from the requirements, the specification and the plan only. The
review found no fault in the fix and five minor faults in the interface note's outcome table. A sixth came from the
new directed case. Each is in the design review (Release 1.2 ECO), and none changed the patch.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Id
     - Fault
     - Answer
   * - R1
     - The ``CONTROL`` rule was keyed on the port's acceptance, though a write reaches the register two cycles later
       or later still behind a read.
     - The rule is stated by the cycle of the register write against lane 0's time word. Covered by the sweep
       ``lane0_control_at_sot`` of ``lane_reset_sot``.
   * - R2
     - No row covered a reset after the SOT word of a burst that never aligns, because another lane of the set gives
       no SOT word.
     - Row added: both paths time out, no trigger, one count. Covered by the 8 missing-lane sweeps.
   * - R3
     - A reset after the sync whose ``lane_ready`` falls before the SOT word reaches the top matched no row.
     - The row is keyed on F no later than S alone. Covered by the 5 such trials of ``lane0_reset_sot``.
   * - R4
     - An early lane reset at the minimum length can be ready again in R, and the row gave both outcomes.
     - The row is split. The 4 early-lane sweeps at a window of 224 samples never reach it (see below).
   * - R5
     - The lane reset rule cut any open burst, while the table said a lane outside the set changes nothing.
     - The rule is qualified for a lane outside the set. Covered by the 6 sweeps of lanes 2 and 3 in a two-lane set
       with all four lanes sending.
   * - R6
     - A reset in the trailer after the stream path has found it was said to be counted, and on every RTL it is not.
     - The specification and the table now say that such a cut is not counted, since every packet has left whole.

Directed cases
--------------

``lane_reset_sot`` extends the case to every lane. A reset of lane k (0 to 3) is swept from before its SOT word, in
quarter cycles through the window of 1 to 4 cycles after it, then every 3 lane cycles through the data and every 12
through the trailer to two trials after its EOT word. The sweeps run alone and with a ``CONTROL`` write (two lanes to two, two to four, four to
four, four to two), with lane 0 or the reset lane the latest in the next burst. Further sweeps put a lane of the set
with no SOT word (R2), an early lane at a window of 224 samples (R4), two lanes reset together, and ``CONTROL`` written
from 14 cycles before lane 0's SOT word to 10 after (R1). With every lane of a two-lane set reset so that
``lane_ready`` falls at most one cycle after its SOT word, no SOT word is stored, no wait starts and nothing is counted,
as the interface note states from the store's timing. Each trial judges the cut burst, ``DESKEW_ERRORS`` and the
next burst's packets with their marks and triggers. It has 50 sweeps, 2,970 trials and 14,363 checks, and takes about
2 minutes on the RTL. Between the last point at which the cut must be counted and the first at which it must not, the
count depends on the stream path's pipeline, and 407 trials leave it unjudged.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``lane0_reset_sot`` (53 checks)
     - ``lane_reset_sot`` (14,363 checks)
   * - Release 1.0 (rtl/)
     - 16 fail, steps 37 to 52
     - 500 fail: steps 37 to 52 in the 25 one-lane sweeps with the lane in the set, in 4 two-lane sweeps, and 36 trials
       with ``CONTROL`` written 2 to 10 cycles after lane 0's SOT word
   * - Patches 01 to 04 (release 1.1)
     - 16 fail, steps 37 to 52
     - 468 fail: the same but in 23 one-lane sweeps (``lane1_alone2to2_late0`` and ``lane1_write4to2_late0`` pass)
   * - Patches 01 to 05 (release 1.2)
     - pass
     - pass

So the fault was never lane 0's alone. A reset of any lane of the set in the same cycles, with or without a write,
leaves the next burst unmarked on both earlier RTLs, and patch 05 fixes every one. Both cases are listed misses of
release 1.0 and 1.1 (tests/bench_cases/misses.txt and misses_eco.txt) with their rows in signoff/pending. The 01 to 05
copy is judged by its own list, tests/bench_cases/misses_eco2.txt, which lists nothing.

.. list-table::
   :header-rows: 1

   * - Command
     - RTL
     - Verdict
   * - ``make cases-listed``
     - release 1.0
     - 15 pass, 5 with listed misses, 0 fail
   * - ``make cases-eco``
     - patches 01 to 04
     - 18 pass, 2 with listed misses (``lane0_reset_sot``, ``lane_reset_sot``), 0 fail
   * - ``make cases-eco2``
     - patches 01 to 05
     - 20 pass, 0 listed, 0 fail
   * - ``make cases-bad``
     - release 1.0, ``+bad_expect``
     - 20 pass, every check of every case seen to fail
   * - misses_eco2.txt on the 01 to 04 runs
     - patches 01 to 04
     - 2 fail, as they must

Two faults of the bench were found and mended on the way. A ``CONTROL`` write started at a lane clock edge lost its
header word, so it now starts at a falling core edge like every other write of the bench. A lane given a bad sync byte
for the R2 sweeps could lock on a later pattern in the payload and send a late SOT word, so that lane now sends nothing.

Simulations on the 01 to 05 copy
--------------------------------

``make sims-eco2`` runs the extra bench on the copy:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``long_stall_eco2``
     - pass, 1,103,033 cycles, 7 bursts, none lost, every 48-bit tag
   * - ``lane_access_eco2``
     - pass
   * - ``reset_overlap_eco2``
     - pass
   * - ``core_sot_eco2``
     - pass, 57 of 123 bursts across a core reset's end kept, as on release 1.0 and 1.1
   * - ``drift_eco2``
     - pass, 252 tags, worst 0.86 samples

Sign-off bench, coverage and mutants
------------------------------------

Sign-off's design, bench, coverage and mutant groups ran on the 01 to 05 copy with a scratch configuration that
includes the top's locked limits and points its design file at the copy (``signoff run <scratch>.toml --only
design,bench,coverage,mutants -j 3``, 1,356 s). The lock group was not run there.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1, official run 16
     - Patches 01 to 05
   * - design
     - pass
     - 14 of 14
   * - bench (12 runs)
     - 20 of 20 items
     - 20 of 20 items (line 18 Gb/s, trigger latency 29.1 cycles)
   * - coverage, lines and branches
     - 97.1%, 96.6%
     - 97.1% (1,969 of 2,027), 96.6% (843 of 873)
   * - mutants, whole draw (bar 26 of 30)
     - 26 of 30
     - 26 of 30
   * - mutants, control draw (bar 14 of 20)
     - 17 of 20
     - 17 of 20

The draw drew the same 50 mutants as official run 16 with the same verdicts, so the same 7 survive (13, 15, 16 and 23
of the whole draw, 92, 93 and 106 of the control draw), and no mutant lies on the patched term. Coverage does not move
because the new term sits in an existing line, and only the directed cases reach it. No survivor is new, so no new test
was needed for the bars.

Not run, misses and weaknesses
------------------------------

- The row of R4 with the early lane ready again in R was not reached. In the 4 early-lane sweeps ``lane_ready`` stayed
  low for 19 cycles and rose at the earliest 7 cycles after the latest lane's SOT word, after R. With a window of at
  most 224 samples (14 cycles) and a reset of at least 16 cycles the row may not occur at the specification's timing,
  and the interface note says so.
- ``lane_reset_sot`` leaves the count unjudged in 407 trials, where it depends on the stream path's pipeline.
- The gate cases do not see a netlist that lacks the patch on ``head_valid`` of lanes 2 and 3. Layouts 1 to 4 of the
  ECO had that fault, and ``make cases-eco2-gates`` passed ``lane0_reset_sot``, ``lane_reset_sot`` and the drift run
  on layout 1's and layout 3's netlists. Only the equivalence proof found it (run record Release 1.2 ECO layout). The
  trial that would reach the state in which the two netlists differ has not been found, and the weakness is listed
  in the design review (Release 1.2 ECO).
- Gate simulation of both cases and the drift run on release 1.2's final netlist (``make cases-eco2-gates``) belong to
  the layout (run record Release 1.2 ECO layout). Trials on release 1.1's netlist failed as on the 01 to 04 RTL
  (16 of 53 and 368 of 9,072 of the first form of ``lane_reset_sot``), so the gate flow sees the fault.
- Listed misses: ``lane0_reset_sot`` and ``lane_reset_sot`` on release 1.0's RTL and release 1.1's copy, with their
  rows in signoff/pending. The 01 to 05 copy lists none. Mutant 92 of the control draw survives as in release 1.1, in
  logic that no input within the specification's rates reaches.
