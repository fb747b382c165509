Mutant draws
============

Sign-off's mutants check draws mutants of the RTL (30 over the whole design, 20 in control logic), builds the mutated
RTL once with each mutant behind a switch, and counts a mutant as caught when a bench run fails with it on. The bars are
26 of 30 and 14 of 20. We ran it on the top, whose testbench reaches every partition, from a scratch configuration with
the bench runs of the day, and then ran each survivor alone on the mutated build (``+signoff_mutant=N``) against new
cases.

The first draw, on the RTL of 08:05 (before commit 3c13b19) with 11 runs, caught 19 of 30 and 15 of 20, in 1,290 s on
4 jobs. New cases caught three of its survivors: a burst at an integral shift of 8 (a shift stuck at 0 cannot track it),
a single header error swept over all 30 bit positions in both protocols (an ECC column made constant), and a read of
``LANE_STATUS`` between bursts with every counter read-out (``burst_active`` inverted). The second draw, on the RTL of
08:51 at ``TRACKERS`` = 10 with those cases in the 11 runs, gave:

::

   bench     PASS  19 of 19 items, rtl_simulation_s 13.3
   coverage  PASS  97.1% of lines, 96.5% of branches
   mutants   FAIL  all 21 of 30 (bar 26), control 15 of 20 (bar 14)

Its survivors fall in two groups. Five act only where no functional run reaches within the bench's time: the clock mux
stuck on ``test_clk`` (felt only in ``shift``), a timebase step that needs 2\ :sup:`24` cycles, the elastic buffer's
full flag (the 8-word buffer never holds more than 2 words while the core drains it), and two reset-handover terms whose
effect no run can reach. Four had no test yet: the deskew controller's step from streaming to done at EOT, a winner
order bit on lane 3, the trigger aligner's start flag and the trigger lane's end marker index. The shortfall stands in
the project's list of open items (commit 61a3234).

Three further cases followed in commit 4deb21f, and each was checked against the mutated build of the second draw:

.. list-table::
   :header-rows: 1

   * - Survivor
     - New case
     - Result
   * - Clock mux ``clk_test`` stuck at 1, lane 0
     - ``+test=test_clock``: ``test_mode`` set in reset, ``test_clk`` at 5 ns, register reads and a 40-cycle reset of
       each lane in turn
     - caught (``LANE_STATUS`` reads 0xE for 0xF)
   * - Deskew streaming to done at EOT
     - ``+test=missed_sync``: a burst ending inside a long packet without a trailer, then one whose sync a lane misses
     - caught (``DESKEW_ERRORS`` 6 for 7)
   * - Control: slot 7's active mask loading outside the commit
     - ``+test=config``: a 201-word write packet across the slots, sent with gaps during traffic
     - caught
   * - Elastic buffer full flag, lane 3
     - 48 bursts at 5.6 Gb/s ending inside a long packet (scratch sweep)
     - not caught, not added

.. list-table:: Whole draw and control logic, top's draws unless noted
   :header-rows: 1

   * - Draw
     - Whole draw
     - Control
   * - First, RTL of 08:05, 11 runs
     - 19 of 30
     - 15 of 20
   * - Second, RTL of 08:51, 11 runs
     - 21 of 30
     - 15 of 20
   * - Second draw's survivors against the 12 runs
     - 23 of 30
     - 16 of 20
   * - Partition's draw, RTL of 10:30, 12 runs
     - 14 of 30
     - 11 of 20

The partition's first draw came with its whole sign-off run (run record Shift hold at the partition's crossings), on the
RTL of the work tree at 10:30 with the 12 runs. It draws from the partition's own RTL only, which the bench reaches
through the top:

::

   FAIL  mutants  0 of 2 items passed, 1083 s
     fail all: 46.667 % (at least 85), 14 of 30 caught (0 others proved equivalent)
     fail control: 55 % (at least 70), 11 of 20 caught (1 others proved equivalent)

Of the 16 survivors of the whole draw, 11 sit in the trackers or their sync search, most in a single tracker (for
example ``g_tracker[6].u_tracker.bit_position[27]`` stuck at 1). Each lane has 10 trackers and only the winner's bits
are used, so a fault in one tracker shows only in a burst that this tracker wins, and then only if it changes a bit or
the lock. The others are a UI register bit, a reset-state term, a timebase bit, the core clock mux stuck in test mode
and a winner order bit. Four of the 9 control survivors are in the sync search, and the others in a tracker's run
condition, the elastic buffer's full flag, the winner's stream stop, the settings load and a reset-state term. No new
case has been written for the partition's draw yet.

All 12 runs pass on the RTL of the work tree at 10:15 in two-state and four-state simulation. The third row of the table
is counted on the second draw's build, not drawn anew, and a new draw on the RTL of 08db220 will hold other mutants. The
project's list of open items now gives that count, 23 of 30 and 16 of 20 (commit 4deb21f). The ``+test=test_clock`` run
toggles ``test_clk``, so the design files give ``test_clk`` a period of 5.0 ns from the same commit on. Before it,
sign-off's bench check failed on the missing period (run record Shift hold at the partition's crossings).

Partition draws after the new cases
-----------------------------------

Five of the partition's survivors got new cases (commit fedb51b): a 3.0 Gb/s pass in ``+test=rates`` (a UI setting with
half a sample, for the UI register bit stuck at 0), 36 bursts in ``+test=drift`` (37,687 cycles, so that tags above
2\ :sup:`19` samples are checked), ``test_clk`` running free at 5 ns in every functional run (the core clock mux stuck on
``test_mode``), and three bursts in ``+test=missed_sync`` whose HS-settle ends about 2 UI into the sync after a
trailer of zeros (the sync search history not cleared at the LP exit). The last case keeps at least 0.6 UI of margin
each way, measured by moving HS-zero from 16.5 to 17.8 ns.

.. list-table:: Partition's draw, ``signoff run signoff/plover_lane.toml --only mutants``
   :header-rows: 1

   * - Out folder
     - RTL and bench
     - Whole draw
     - Control
   * - build/bench3/mutants_lane
     - lane RTL of 08db220, bench of 14:50
     - 14 of 30
     - 11 of 20
   * - build/bench3/mutants_lane2
     - the same, with the new cases
     - 17 of 30
     - 11 of 20
   * - build/bench3/mutants_lane3
     - commit a7e8de1, with the new cases of fedb51b
     - 18 of 30
     - 12 of 20

The third run draws anew from the changed lane units. Of the survivors that were looked at one by one on the mutated
build, most move a lane word's tag by one to four samples inside the bit the winner samples, which no port check can
resolve because the timebase is uncertain by one core cycle (16 samples) through its synchronizer. Others act only on
the lock flag, or on the reset age, the elastic buffer's full flag and the stream stop without a start, none of which
changes anything at the ports in a running link. The top's draw moved with the lane edits. On the RTL before a7e8de1 (out folder build/bench3/mutants_top2) it
stayed at 23 of 30 and 16 of 20, and on a7e8de1 (build/bench3/mutants_top3) it gives 22 of 30 and 15 of 20,
which passes the control bar. The new survivors are a found bit that stands only while the lane is in reset and is
never read after it, a winner position of the second cycle's reports (lock time only), one tracker's stage count (tag
only) and one tracker's history held, which then never finds a sync and only leaves the group. The whole draw misses
its bar at both levels.

Draws on the winner change with the tightened bench
---------------------------------------------------

Commit 5e703e5 tightens the testbench against the partition's survivors, which mostly moved a word's tag or the lock
time inside what the bench allowed:

- Every packet's tag is checked against lane 0's bit centres. The bench models the synchronized timebase count and
  takes the tolerance from the specification (Winner and lock): 3/(2T) of a UI plus 1.125 samples for a SOT word,
  and 1/(2T) plus 1.125 samples where no lock window can have closed by the choice, plus the burst's jitter.
- Lock at ``LANE_STATUS`` is held to 48 UI plus 4 lane cycles and 5 core cycles, and may not show before the first
  window of four transitions can have closed.
- ``+test=rates`` ends with 36 bursts on four lanes driven alike with a deskew window of 0, so that lanes whose tags
  differ lose the burst, and ``LANE_STATUS`` is read every cycle, where the four lanes must agree. This works at the
  top only, since the partition's own draw puts the mutant into all four lanes.
- ``+test=line`` adds a one-lane sweep over 12 sync phases at 1.5 Gb/s and a four-lane sweep at 1.5, 3.0, 4.5 and
  5.6 Gb/s, and ``+test=missed_sync`` two bursts whose HS-settle time ends one bit into the sync.

Each new check was seen to fail on a bad input: a lane with its own jitter in the alike part (40 errors) and a lane
1.4 ns late (``LANE_STATUS`` lanes differ), on scratch cases.

.. list-table:: Partition's draw, whole sign-off runs
   :header-rows: 1

   * - Run
     - RTL and bench
     - Whole draw
     - Control
   * - build/signoff/plover_lane, official run 11
     - commit e4fcef2
     - 18 of 30
     - 12 of 20
   * - build/signoff/run12a_plover_lane, official run 12
     - lane RTL of bf4b4d9, bench of 5e703e5
     - 21 of 30
     - 14 of 20
   * - build/signoff/plover_lane, official run 14
     - RTL of 3e80f78, bench of 5c4a188
     - 22 of 30
     - 16 of 20

The draw moved with bf4b4d9, and two of the new draws sit in the new neighbour choice. Among the newly caught are a
tracker's strong step stuck at 0 and a sync match bit (lock time, in the line sweeps), a tracker's sync history reset
value (the cut one bit into the sync), a winner position in the new choice (the output does not drain), and two
control mutants whose SOT tags land 1.46 samples off against the strict bound of 1.38. The nine survivors of the
whole draw are the core-side reset age, which changes nothing at the ports, six that change which tracker of the
middle pair or its neighbour wins, or one tracker's loop, and move a data word's tag by one or two samples inside the
specification's tolerance, and two in the neighbour choice (``above_locked`` and ``above_rank``) that act only in
lopsided jittered groups, inside the lock bound. The whole draw stays open, and the control bar of 14 is met.

The exact winner check and the draws of commit 3e80f78
------------------------------------------------------

Most survivors of the partition's draw changed which tracker wins, or one tracker's loop, and moved a tag by a sample
or two inside the specification's tolerance. The bench now checks the winner exactly where the loop cannot move:

- With both the proportional and the integral shift at 15, no loop step reaches the 1/256-sample resolution of a
  position, so every tracker keeps its seed, and the winner of each burst follows from the seed and winner rules of
  the specification (Phase trackers, Winner and lock) alone. The specification now states those rules to the
  resolution and rounding that the RTL uses. model/winner.py, imported by the case generator, gives lane 0's winner
  and its first data bit for every run start of the LP decoder, and one run start must fit every tag of a sweep
  exactly. ``+test=line`` ends with two such sweeps, with the lane clocks at 0 ppm: 16 sync phases at 2.25 Gb/s
  (10.0 samples a UI) and 6 at 2.8125 Gb/s (8.0 samples a UI).
- ``trig_slot`` and ``trig_tag`` must keep the last trigger's values until the next trigger.
- ``cfg_ready`` is checked in every cycle against the input buffer of commit 3e80f78: high with no read answer
  outstanding, low once two words wait behind a read whose answer has more than two beats left to leave the port.
- The slot commit is taken two cycles after the last word's acceptance, as commit 3e80f78 made it.
- ``+test=config`` writes ``TRACKER`` as each of 16 two-lane bursts starts, at 1.5 and 4.5 Gb/s in turn, so that the
  11-cycle load bound of the interface note is tested. The bursts open 11.7 to 12.5 core cycles after the write word is
  accepted, and the lane loads 5.5 to 5.7 cycles after it.

Each check was seen to fail on a bad input: the exact winner on four mutants of the earlier lane draw (27, 28 and
control 90 and 104) and, at 2.8125 Gb/s, on the tracker whose shift wrapped (run record Configuration port slice,
output beats and the tracker's shift); the trigger hold on a copy of ``top_matcher`` that loads ``trig_slot`` on every
header (7 errors in ``+test=workload``); the ``cfg_ready`` check on a copy of ``top_config`` whose buffer never fills
("cfg_ready 1 with 3 words behind a read whose 4 status beats are still to come"); and the load bound on a scratch
case with the write 10 cycles later (bursts lost, triggers 5,997 cycles late).

.. list-table:: ``signoff run signoff/plover_<level>.toml --only mutants``, scratch out folders
   :header-rows: 1

   * - Level
     - RTL and bench
     - Whole draw
     - Control
     - Out folder
   * - plover_lane
     - lane RTL of ddfdc36, bench of 12caf13
     - 21 of 30
     - 14 of 20
     - build/bench4/mut_lane4
   * - plover_lane
     - lane RTL of ddfdc36, the exact winner check
     - 23 of 30
     - 16 of 20
     - build/bench5/mut_lane1
   * - plover_lane
     - commit 3e80f78, the bench of this section with 10 settings bursts in ``+test=config``
     - 22 of 30
     - 16 of 20
     - build/bench5/mut_lane5
   * - plover_top
     - commit 4c0eb6b, bench of 12caf13
     - 23 of 30
     - 18 of 20
     - build/bench4/mut_top4
   * - plover_top
     - commit 3e80f78, the bench of this section with 10 settings bursts in ``+test=config``
     - 24 of 30
     - 18 of 20
     - build/bench5/mut_top5
   * - plover_top
     - commit 5c4a188, 16 settings bursts
     - 25 of 30
     - 18 of 20
     - build/bench5/mut_top6

The partition's draw moved with the shift fix of 3e80f78. A new mutant on that line (tracker 7, bit 2 of the shift
amount stuck at 1) survives, so the lane reads 22 where the RTL before it read 23. It changes tracker 7's step only at
shifts 0 and 5 to 8, which shows only while tracker 7 wins under a running loop. The other seven survivors of the
partition are the core-side reset age, which changes nothing at the ports, two in the choice of the later neighbour
(``above_rank`` bit 3 and tracker 0 always a candidate), which act only when the middle pair is unlocked and that
neighbour locked at the choice, tracker 6's fourth-bit position moved by a sixteenth of a sample, and three in one
tracker's loop each (a late-zone boundary, a UI correction bit and the strong-step balance). Scratch sweeps with the
loop held and running, from 4.0 to 15.0 samples a UI, changed no tag or status read for two of the loop mutants, and
one tag of 192 by one sample, inside the tolerance, for the third.

At the top, a mutant that sends lane 1's settings again every 8 lane cycles survived 10 settings bursts, since each
load still came within the 11-cycle bound. With 16 bursts, whose LP exit starts one core cycle before the write word,
one burst opened before the resent value arrived, and the triggers of two headers came 1,193.7 core cycles after
their header words. The top's five remaining survivors of the whole draw change nothing that a run can reach at the ports:
lane 0's core-side reset age, the trigger aligner's start flag, lane 0's end marker inside the trailer, lane 3's
elastic full flag and the timebase bits above 2\ :sup:`24` cycles. Both whole draws stay under their bar of 26, and
both control bars are met.

The recorded whole sign-off runs of official run 14 at commit 5c4a188 (out folders build/signoff/plover_lane and
plover_top) read the same draws: 22 of 30 and 16 of 20 in the partition, 25 of 30 and 18 of 20 at the top.

Loop gains, lock flags at the choice and bursts without a trailer
-----------------------------------------------------------------

Run 14 left eight survivors in the partition's whole draw and five at the top. Seven of the partition's eight act in
one tracker or in the later-neighbour choice, and the bench judged their effect, a tag one or two samples off, only
to the specification's tolerance. A bit-exact model of the running loops, with the lock windows and the packer's word
closing, was too large to write and match to the RTL in the time we had, so each survivor got the cheapest test that
kills it. Bits must arrive intact under loop settings where the loop term in question carries the line, the exact
winner check of the held trackers now covers lock flags at the choice, and bursts without a trailer put data into a
late EOT word.

``+test=rates`` ends with three sweeps of 10 bursts with the lane clocks at +300, -300, +280 and -260 ppm. Each sweep
steps the sync through one UI, so every tracker index wins on some lane.

.. list-table:: Loop-gain sweeps in ``+test=rates``
   :header-rows: 1

   * - Rate
     - Shifts (proportional, integral)
     - What carries the line
     - Mutants that lose bits
   * - 5.6 Gb/s
     - 5 and 15
     - the phase step alone, a strong step of UI/128 every three lane cycles against 0.014 samples of drift
     - 15 (tracker 7's step 16 times smaller)
   * - 4.5 Gb/s
     - 6 and 7
     - the UI term, with a phase term too weak to make up for a UI that walks off
     - 25 (tracker 1's down steps grow by 1/512 sample)
   * - 1.5 Gb/s
     - 5 and 3
     - the UI term at one bit a word, where the balance is 1 and the UI takes its weak step
     - 30 (tracker 5 takes the strong UI step at a balance of 1), and 15

The specification promises intact bits at the default gains only, so these sweeps hold the RTL to what it does at
these settings, and a change of the loop could need new ones. The 1.5 Gb/s sweep sits one step from the loop's
stability edge. In scratch runs the RTL loses bits at shifts 5 and 2 and keeps them at 5 and 3 on six seeds, with and
without half a sample of jitter, and mutant 30 doubles the UI term at this rate. The 4.5 Gb/s sweep passes at 6 and 7
on six seeds and fails at 6 and 5.

``+test=line`` ends with two more held sweeps at a lock threshold of 0. The lane model now sends a 32-UI preamble of
alternating bits that ends in the sync's first edge, and can end the sync's last bit early by a given number of
sixteenths of a sample. At threshold 0 the preamble locks exactly the trackers whose grid puts its edges on time,
because every other tracker sees all of them on one side, and the one moved edge cannot balance a window of four.
Trackers that sample the shortened bit after its new end miss the sync, so the group is lopsided, down to a single
tracker. model/winner.py gives the winner under these rules for every run start, and the bench holds every tag of the
sweep to one run start exactly, as for the sweeps without locks. Nine bursts at 2.25 Gb/s let the locked first
choice, the other middle tracker and the later neighbour win, each for all five run starts, and two bursts at
2.8125 Gb/s give a group of two that leaves out a locked tracker 0. The specification now states which boundary is
on time and which neighbours stand in for an even group's pair (Winner and lock), as the RTL has them.

``+test=protocol`` ends with 40 bursts cut with no trailer at 5.6 Gb/s. The EOT word then holds the last data bits
and closes about 6 lane cycles after the word before it, before that word's read has reached the lane side. The
lengths give 3 and 5 words a lane a burst, so every elastic buffer slot takes an EOT word within 16 bursts.

Each new check was seen to fail on a bad input, on the mutated builds of run 14's draws with this bench: mutants 15,
25 and 30 lose bits in ``rates``, mutant 18 gives a tag that fits no run start ("tag 11250d of burst 102 is not the
winner's sample of lane 0 bit 0"), mutant 1 loses a burst, and the top's mutant 21 loses lane 3's EOT word ("got 12
bytes, expected 14"). A first version of the lock sweep, whose preamble ended a few samples before the sync, failed
on the RTL itself, since trackers between the two edge phases met a balanced window, and was dropped.

.. list-table:: ``signoff run signoff/plover_<level>.toml --only mutants`` with this bench
   :header-rows: 1

   * - Level
     - Commit the bench was added to
     - Whole draw
     - Control
     - Survivors of the whole draw
     - Out folder
   * - plover_lane
     - 2f88ead, RTL of 3e80f78
     - 27 of 30 (was 22)
     - 16 of 20
     - 9, 14, 22
     - build/mutants6/mut_lane_2
   * - plover_lane
     - fbce3ba, lane RTL of 3e80f78
     - 27 of 30
     - 16 of 20
     - 9, 14, 22
     - build/mutants6/mut_lane_3
   * - plover_top
     - 2f88ead, RTL of 3e80f78
     - 26 of 30 (was 25)
     - 18 of 20
     - 13, 15, 16, 23
     - build/mutants6/mut_top_1
   * - plover_top
     - fbce3ba, trigger path of c9b7370
     - 26 of 30
     - 18 of 20
     - 13, 15, 16, 23
     - build/mutants6/mut_top_2

The partition's draw takes 387 s at 5 jobs (27.7 minutes of processor time) and the top's 973 s (55.5 minutes).

Three survivors remain in the partition's whole draw, within the bar's allowance:

- 9, the core side's reset age, changes only when the read pointer is cleared in a long core reset, and the flush that
  follows a reset steps the pointer to the write pointer before any word is read, so nothing reaches the ports.
- 14 sets the lowest bit of tracker 6's fourth-bit position, a sixteenth of a sample, in the report of the sync's last
  bit. With held trackers at whole-sample UIs of 4 to 15 samples the model finds no sync phase, in steps of half a
  picosecond, and no run start where that changes the winner, and at other UIs the exact check allows several run
  starts.
- 22 counts a late transition at sample boundary 15 as early in tracker 1, only while tracker 1 wins, holds three bits
  a word and runs more than half a sample late. In about 150 scratch runs from 4.0 to 5.6 Gb/s, shifts 4 to 8, with
  and without drift and jitter, it moved one tag by one sample, inside the tolerance, and never lost a bit.

At the top, 13 is lane 0's copy of the reset age. 15 sets the aligner's start flag on every group, and the header
tracker reads that flag only while it waits for a burst, which no run leaves it doing inside one. 16 puts lane 0's
end marker in the trigger path on the third item of a burst's last group. With three bytes in that group the last byte
is dropped, and with two the marker is lost and the burst closes at the next SOT or after 63 idle cycles. With four
lanes another lane's marker closes the burst, and the bench's one-lane bursts all end in a trailer, which the dropped
byte belongs to. Scratch sweeps of 40 bursts without a trailer that end in a matched short packet, on one, two and four
lanes from 2.25 to 5.6 Gb/s, did not catch it either. 23 acts only after 2\ :sup:`24` core cycles. The control survivors are those of run 14.
