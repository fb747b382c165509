Partition at 3 trackers: a stand-in on the bit edge
===================================================

The partition bench (``tb/plover_lane_tb.sv``) runs ``plover_lane`` alone with ``TRACKERS`` set as a top parameter,
one line model on its lane, the timebase's Gray count on ``core_clk`` and ``TRACKER`` loaded through the settings
handshake while the lane is idle. It collects the lane words from ``word_valid`` and ``word_data`` and judges each
burst on three points:

- every data bit after the sync, and the trailer bits after them;
- the SOT word's tag against the centre of the first data bit, within the start bound of the winner that the tracker
  count allows (specification, Winner and lock) plus 1.125 samples, and the edge jitter;
- the lock time at the lane, read from the winner's choice and lock flag as the sign-off bench's lock probe reads them,
  against the specification's lock table, and the port's ``burst_locked`` within 4 lane and 5 core cycles of it.

``+test=sync_sweep`` sends clean bursts at exactly the configured UI (``TRACKER`` 0xA0362780, 0xA0362405, 0xA0362F00
and 0xA0362500), with LP-01 for 50 ns, LP-00 for 40 ns + 4 UI, HS-zero to 145 ns + 10 UI and six data bytes
(0xAA or 0x55, then 0x0F 0x33 0xC3 0x96 0x69). The HS-zero is stretched in 128 steps of an eighth of a sample, so the
sync moves over one lane cycle, 512 bursts in all. ``+test=random_traffic`` draws the rate from 1.5 to 5.6 Gb/s, the
lane clock within 300 ppm, edge jitter up to half a sample, the LP timing and 24 to 64 random bytes. A short burst
whose data end before the lock bound can end unlocked. It is counted as ``unlocked_short_bursts`` and not judged.
``+test=jitter_cases`` and ``+test=jitter_sweep`` send jittered bursts (Jittered bursts below).

Before the mend
---------------

On main at 9d15756 (``lane_winner`` of 2dc54f0) the sweep at 3 trackers failed 22 of 512 bursts, all at UI 7.5 and
4.02. The figures here come from this bench on a copy of the RTL with that ``lane_winner``. The SOT tag named a sample
up to 3.7 samples from the first bit's centre, and 4 to 23 of the 48 data bits came out wrong, from bit 0 to 3 on:

::

   MISS sync_sweep ui 7.500 step 19: 19 wrong bits from bit 3 of 245 received; SOT tag 029196 off by 3.31 samples;
     first bit centre at sample 9.31 of its word, winner 0; expected 0101 0101 1111 0000 1100 1100 ...
     received 0100 0000 1111 0000 0110 1110 ...
   MISS sync_sweep ui 4.020 step 5: 22 wrong bits from bit 1 of 408 received; SOT tag 118489 off by 1.83 samples;
     first bit centre at sample 7.17 of its word, winner 2; expected 1010 1010 1111 0000 1100 ...
     received 1101 0110 1111 0001 1001 ...

The wrong bursts at UI 7.5 have their first bit centred at samples 9.31 to 9.69 of its word (steps 19 to 22). At
UI 4.02 they are centred at 7.17 to 7.80, 11.17 to 11.80 and 15.17 to 15.80, one UI apart. UI 15.0 and 5.0 were clean,
and so was the sweep at every count from 4 to 10. Random traffic (1,000 bursts at each of seeds 1 to 5, a probe run
outside make) failed 44 of 5,000 bursts at 3 trackers, from 1 wrong bit to 228, and 3 of 5,000 at 4 trackers, one wrong
bit after the sync each. From 5 to 10 trackers it was clean.

After the mend
--------------

Commit a5a5ed0 takes a stand-in only where its worst start lies within a quarter UI of the group's centre. The runs
below are ``make lane-trackers-all`` on a418544 (200 random bursts, seed 1), the same with 2,000 bursts at seed 7,
and the probe of 1,000 bursts at each of seeds 1 to 5. Every run passes, with no wrong burst. The lock times are the
worst in UI from the sync's first edge at the lane.

.. list-table::
   :header-rows: 1

   * - TRACKERS
     - Bound (UI)
     - Sweep, wrong of 512 before and after
     - Sweep, worst lock after
     - Random, wrong before (5,000) and after (200 + 2,000 + 5,000)
     - Random, worst lock after
   * - 3
     - 128
     - 22, 0
     - 70.4
     - 44, 0
     - 63.4
   * - 4
     - 112
     - 0, 0
     - 42.1
     - 3, 0
     - 46.1
   * - 5
     - 96
     - 0, 0
     - 36.6
     - 0, 0
     - 41.5
   * - 6
     - 80
     - 0, 0
     - 36.6
     - 0, 0
     - 40.2
   * - 7
     - 64
     - 0, 0
     - 36.3
     - 0, 0
     - 36.4
   * - 8
     - 48
     - 0, 0
     - 36.3
     - 0, 0
     - 36.4
   * - 9
     - 48
     - 0, 0
     - 36.6
     - 0, 0
     - 36.4
   * - 10
     - 48
     - 0, 0
     - 36.6
     - 0, 0
     - 36.4

At 3 trackers the lane now waits for the middle tracker's own balanced window, so the worst lock in the sweep rose from
41.6 to 70.4 UI, and one burst at UI 4.02 (step 36) ended its 48 data bits unlocked. ``make lane-trackers-bad`` runs
the sweep on a copy whose winner takes every stand-in at every count and must fail it on the listed bursts. It fails
22 of 512, the same bursts as before the mend. The worst SOT tag after the mend is 2.44 samples from the first bit's
centre in the sweep at 3 trackers and 2.96 in random traffic at 4.

Jittered bursts
---------------

A design review of the first mend found three bursts at 3 trackers, within the specification's jitter, that the
first mend got wrong and the rule before it got right. The line is at UI 4.5 (``TRACKER`` 0xA0362480). The edge into
sync bit 6 comes 0.499 sample late, so one tracker reads bit 5 for bit 6 and misses the sync, and the group is the
other two, a third of a UI apart. The centre estimate from whole samples picks the unlocked one, which starts 0.38 UI
from the eye centre. The first mend let no other middle tracker stand in below 4 trackers, so that tracker won, and
with data edge 9 early by 0.2 sample its first data bit came out wrong. The locked partner, which the old rule took,
gave right data. The review's random traffic (uniform jitter of up to half a sample on every edge) failed the same way
in 2 of 1,890 bursts at 3 trackers, at data bits 2 and 3. Commit 611f9ec (the second mend) lets the other middle
tracker stand in at every tracker count, and the bench's SOT tag bound at 3 trackers now takes its 1/T of a UI.

The line model draws the jitter of every edge from the item, the bit and the lane number, and cannot place single
edges, so the bench has an edge driver of its own. It builds the samples and LP state of a burst from a list of edge
times, and the line model still clocks the lane. Two tests use the class:

- ``+test=jitter_cases`` sends the bursts of tests/cases/lane_jitter/bursts.txt through the edge driver at the
  review's timing: LP-01 for 71 lane cycles, the sync 220 cycles after LP-00 begins plus the burst's offset in
  samples, the bytes 0xAA 0x0F 0x33 0xC3 0x5A 0x96 and a trailer of 90 cycles. The file holds the directed burst (bits
  6, 8 and 9 moved), the two random bursts with the shifts of all their transitions, and each of the three reduced to
  the two shifts that still make the first mend fail, found by dropping one shift at a time. The second random burst
  is sent without the review's 300 random bits after the six bytes, and fails on the first mend at the same bit with
  the same winner and lock time (58.9 UI) as in the review.
- ``+test=jitter_sweep`` sends 1,200 bursts at UI 4.5 and 300 at each of UI 4.02, 5.0, 6.0 and 7.5 through the line
  model, with its jitter at full amplitude (every edge moved by -8 to +8 sixteenths of a sample), the sync at a random
  place in its lane cycle and the same six bytes. The model draws its jitter from the item, the bit and the lane
  number, and the bench rewinds it to item 0 before every burst, so the sweep gives each burst its own lane number.

``make lane-trackers-jitter-bad`` runs both on a copy with tests/patches/winner_no_pair.patch, which brings back the
first mend's rule at 3 trackers, and must fail them on the listed bursts (tests/cases/lane_trackers_jitter_bad/):

::

   MISS jitter_cases shifted_6_8_9 ui 4.500: 1 wrong bits from bit 0 of 386 received; first bit centre at sample
     9.79 of its word, winner 0; expected 0101 0101 1111 ... received 1101 0101 1111 ...
   MISS jitter_cases random_2 ui 4.500: 1 wrong bits from bit 3 of 388 received; first bit centre at sample 15.53
     of its word, winner 1; expected 0101 0101 1111 ... received 0100 0101 1111 ...
   MISS jitter_sweep ui 4.500 burst 148 lane 818bc583: 2 wrong bits from bit 2 of 390 received; ...
   FIGURE jitter_sweep_wrong ui 4.500: 9 of 1200

The line model's jitter reproduces the class at about the review's rate (9 of 1,200 at UI 4.5 against 1 in 135).
The figures below are ``make lane-trackers-jitter-bad`` and ``make lane-trackers`` on RTL 611f9ec, with the worst
lock in UI from the sync's first edge.

.. list-table::
   :header-rows: 1

   * - Test at 3 trackers
     - First mend's rule, wrong
     - Second mend, wrong
     - Worst lock, first and second
   * - jitter_cases
     - 6 of 6
     - 0 of 6
     - 58.9, 33.0
   * - jitter_sweep, UI 4.5
     - 9 of 1,200
     - 0 of 1,200
     - 72.2, 57.2 (whole sweep)
   * - jitter_sweep, UI 4.02
     - 1 of 300
     - 0 of 300
     -
   * - jitter_sweep, UI 5.0, 6.0 and 7.5
     - 0 of 900
     - 0 of 900
     -

On the second mend every case at 3 trackers is won by tracker 2, the locked partner, and the SOT tag lies within
0.47 sample of the first bit's centre (2.21 on the first mend's rule). ``make lane-trackers-all`` on the same RTL
passes every test at every count from 3 to 10, with no wrong burst. Random traffic there is 200 bursts at seed 1.

.. list-table::
   :header-rows: 1

   * - TRACKERS
     - Bound (UI)
     - Sync sweep, worst lock
     - Random traffic, worst lock
     - Jittered cases, worst lock
     - Jitter sweep, worst lock
   * - 3
     - 128
     - 70.4
     - 47.9
     - 33.0
     - 57.2
   * - 4
     - 112
     - 42.1
     - 47.9
     - 33.0
     - 51.1
   * - 5
     - 96
     - 36.6
     - 36.2
     - 33.0
     - 56.9
   * - 6
     - 80
     - 36.6
     - 36.2
     - 33.0
     - 37.1
   * - 7
     - 64
     - 36.3
     - 36.2
     - 33.0
     - 36.5
   * - 8
     - 48
     - 36.3
     - 36.2
     - 31.8
     - 37.1
   * - 9
     - 48
     - 36.6
     - 36.2
     - 33.0
     - 37.1
   * - 10
     - 48
     - 36.6
     - 36.2
     - 33.0
     - 36.5

Random traffic now gives each burst its own lane number too. Before, every burst of one jitter amplitude had the same
pattern (one for each amplitude from 1 to 8 sixteenths), so its figures above differ from those of After the mend.
With the amplitude pinned at half a sample and 2,000 bursts at each of seeds 1 to 3 (``make lane-trackers-traffic-N
LANE_TRAFFIC_JITTER=8 LANE_TRAFFIC_BURSTS=2000 LANE_TRAFFIC_SEED=S``), random traffic on the second mend gave these
figures:

.. list-table::
   :header-rows: 1

   * - TRACKERS
     - Wrong of 6,000
     - Worst lock (UI)
   * - 3
     - 2
     - 61.1
   * - 4
     - 0
     - 47.9
   * - 5
     - 0
     - 43.3
   * - 6
     - 0
     - 38.4
   * - 7
     - 0
     - 36.3
   * - 8
     - 0
     - 36.4
   * - 9
     - 0
     - 38.4
   * - 10
     - 0
     - 36.3

On the first mend's rule at 3 trackers the same runs gave 5 wrong of 6,000 (worst lock 76.9 UI). With one pattern for
every burst, seed 1 on the first mend's rule gave 3 wrong of 2,000, against 1 with a pattern per burst, so the fixed
pattern does not explain why the earlier random runs at 3 trackers missed the class. We take the cause to be the
draw: the rate is drawn from 1.5 to 5.6 Gb/s and the amplitude from 0 to 8 sixteenths, so few bursts lie near UI 4.5
with full jitter.

Wrong data at 3 trackers between UI 4.02 and 4.5
------------------------------------------------

The two wrong bursts of full-jitter random traffic at 3 trackers (seed 2 burst 1807 at UI 4.387 and seed 3 burst 228
at UI 4.133) had both members of a group of two locked, and the centre estimate's choice started near the bit edge.
No stand-in took part, so no stand-in rule mends them. The jitter sweep at single rates (``make
lane-trackers-jitter-sweep-3 LANE_JITTER_UI=422``, 1,200 bursts each) shows the class between the rates that the
sweep lists:

.. list-table::
   :header-rows: 1

   * - UI (TRACKER field)
     - Wrong of 1,200, second mend
     - First mend's rule
     - Winner of 9d15756
   * - 4.0625 (0x410)
     - 14
     - 19
     - 14
   * - 4.133 (0x422)
     - 12
     - 12
     - 13
   * - 4.25 (0x440)
     - 10
     - 18
     - 11
   * - 4.387 (0x463)
     - 4
     - 4
     - 18
   * - 4.4375 (0x470)
     - 2
     - 3
     - 9

Of the 42 wrong bursts on the second mend, 41 came from a group of two with both trackers locked and one from a full
group of three, all locked, where the middle tracker won. At 4 and at 5 trackers the sweep at UI 4.133 gave 1 wrong
burst of 1,200 and at UI 4.0625 none, and from 6 to 10 trackers neither rate gave any. At 4 trackers the middle
tracker of a full group won, and at 5 the middle tracker of a group of four, every flag set both times. These bursts
lose data bits after the sync within the specification's jitter, against its Winner and lock section, with the lock
flags that the loops set and no stand-in (design review, Winner stand-ins, W2 and W3, which cover stand-ins with
forced flags). The sweep in CI keeps the rates at which the review saw the first mend fail, so it passes on the second
mend. ``make lane-trackers-fast`` runs the sweep at UI 4.133 at 3, 4 and 5 trackers and fails with 12, 1 and 1 wrong of
1,200. It runs in ``make signoff`` and stands in signoff/pending as a listed miss (row ``lane-trackers-fast``), and the
specification's Winner and lock states the limit.

Not run or not judged
---------------------

- The bench takes the timebase synchronizer's latency from the first SOT word of each run, to the nearest whole
  word, because the specification gives it only as the synchronizer's. Every run found 3 lane edges before the port
  register's edge. A latency off by whole words at the first burst would go unseen.
- Word boundaries (32 bits or the 11th lane cycle) are not judged, only the bit stream.
- The sweep and random traffic ran in Verilator 5.046 as well, at 3 trackers only. The sweep gave the same figures.
  Random traffic draws the same bursts but the lane edges under a clock offset fall a few femtoseconds apart in the two
  simulators, so its figures differ (worst lock 55.8 against 49.0 UI at the default seed), and both pass.
- No gate-level run of the partition bench was made.
- The jittered cases were reduced against the first mend's rule only, and each reduced burst keeps the first mend's
  winner and wrong bit. The edge driver runs at the configured UI with no clock offset.
- The line model moves edges in sixteenths of a sample, where the review drew its jitter from a continuous range.
- The jittered cases and the jitter sweep ran in Verilator 5.046 as well, at 3 trackers on the second mend and on
  the first mend's rule, with the same figures. The full-jitter random traffic and the single-rate sweeps ran in the
  simulator only, with the commands of the make targets named above but started outside make, and the single-rate
  sweeps on the first mend's rule and on 9d15756's winner ran on copies of the RTL.

Winner below 8 trackers
=======================

The partition at 3 to 7 trackers still lost first data bits under half a sample of jitter on every edge after the
stand-in mends: at UI 4.133, 12 of 1,200 bursts at 3 trackers and 1 of 1,200 at 4 and at 5 (``make
lane-trackers-fast`` on 87f8e8f). A fault report added groups at 6 and 7 trackers that lost a tracker or took in
trackers that had found the sync pattern on a later bit, where an unlocked middle tracker gave way to a neighbour 0.28
to 0.46 UI from the eye. In each case the group's membership alone could not place the eye: a tracker lost at one end
leaves the same set of reported centres as one lost at the other, since the two places lie a UI apart.

Trials
------

All trials ran the partition bench's ``+test=jitter_sweep`` in the simulator, started outside make with the sources of
``make lane-trackers-fast`` and ``+ui=HEX +bursts=N +seed=S``, on copies of the RTL with a probe that printed each
group's positions, balances and lock flags at the choice. The probe is not committed.

- Each tracker's balance (early less late transitions, as its loop counts them) summed from the end of HS-settle, and
  the tracker with the smallest sum wins: 42 of 1,200 wrong at 3 trackers, UI 4.133, at the bench's default seed (the
  command of make lane-trackers-fast). The probe showed why: a tracker at a bit edge sees its edges on both sides and
  also sums near zero.
- The steepest fall of the sum between neighbours in the order, with zero taken beyond both ends, the smaller sum of
  the two winning: 0 of 1,200 at 3 trackers at the default seed, and in runs of 1,800 at seed 7 none at 3 to 5
  trackers, but 2 and 4 wrong at 6 trackers (UI 4.25 and 4.5) and 2 and 20 at 7, where the worst lock was 69.1 UI
  against 64. A tracker at the edge that had wrapped to the other side gave the largest fall against the zero beyond
  the end, and at 7 trackers the sums fall gently across the eye, so the steepest step is not the eye.
- The change of sign from early to late between neighbours, the smaller sum of the two winning, with the middle by
  rank where the group holds no change: at seed 7 none wrong at 6 and 7 trackers, and 4, 12 and 5 of 1,800 at 3
  trackers at UI 4.133, 4.25 and 4.5. In those bursts every member's sum was positive, with the late report of a
  misread sync left out, so the eye lay past the last member and the middle lost.
- The same, with the end tracker whose sum points past its end as the candidate where no change lies inside: 0 wrong
  in 20 runs of 1,800 bursts at 3 to 7 trackers and UI 4.02, 4.133, 4.25 and 4.5 (seed 7). This is the rule of commit
  3e7b91f, which registers the order in a second cycle of ``RANK``.

Runs on commit 3e7b91f
----------------------

.. list-table:: Jitter sweeps, 1,800 bursts each, half a sample of jitter on every edge
   :header-rows: 1

   * - Trackers
     - UI 4.02, 4.133, 4.25 and 4.5, seeds 11, 12 and 13
     - UI 5.0, 6.0, 7.47, 8.0, 10.0 and 15.0, seed 11
     - Worst lock (UI) against the bound
   * - 3 to 7
     - 0 wrong in 60 runs (108,000 bursts)
     - 0 wrong in 30 runs (54,000 bursts)
     - 63.1 at 3 (128), 56.3 at 4 to 7 (112, 96, 80, 64)

The 20 runs at seed 7 of the last trial ran before the choice took its second cycle. Two of them, 3 trackers at UI
4.133 and 7 at UI 4.5, ran again on 3e7b91f with none wrong (worst lock 39.5 and 36.7 UI, about one lane cycle more).
Commit 3e7b91f's message names seed 7 among the 162,000 bursts; they are the 108,000 and 54,000 of this table. ``make
lane-trackers-all`` on 3e7b91f passed every one of its 32 checks at 3 to 10 trackers, with worst lock 56.9, 45.1,
40.6, 40.6, 40.4, 37.1, 37.1 and 36.6 UI at 3 to 10.

- Synthesis of the delivered partition (10 trackers) gives the netlist of 9d15756 byte for byte (md5
  c03099a9df34ea56c5c4b6a2b4dac538), and ``make equiv-lane`` reports EQUIVALENT.
- Synthesis at 7 trackers: 26,937 cells, worst slack -68.5 ps by ideal clocks and fan-out wires, of which the
  choice's order registers -52.9 ps; the delivered netlist reads -58.1 ps by the same measure and closes in layout.
  With the choice in one cycle the winner's register read -191.6 ps, which is why the choice takes two. At 3 trackers:
  12,947 cells, worst slack -36.0 ps.

Fallback with no candidate
--------------------------

A design review of 3e7b91f (design review, Winner stand-ins, W9 to W12) found a group of two at 3 trackers whose
balances were both zero (case min3z), where the fallback to the lower middle tracker lost data bit 5. Commit 86626da
falls back to the rule of 8 trackers and more without stand-ins. On it min3z passes, and jitter sweeps of 1,800
bursts at seed 21, UI 4.02, 4.133, 4.25 and 4.5, at 3 to 7 trackers, gave none wrong but one burst at 3 trackers and
UI 4.133 (burst 1598: a group of two with balances +5 and -7, the smaller one on the wrong side, data bit 4 wrong).
The rule of 3e7b91f loses the same burst, with the same probe lines. The review's patterned bursts at 3 and 4 trackers
lose 10 and 7 on a copy of the RTL with this fallback and 10 and 7 with ties given to the later tracker instead, so
ties were left as they are. The patterned cases min3, min4 and min8 stand as listed misses.

Not run or not judged
---------------------

- No layout was made at 3 to 7 trackers. Only the delivered 10 is laid out.
- The sweeps run at exactly the configured UI; the clock offset of 300 ppm is covered by random traffic only.
- The reference model of the winner holds the rule of 8 trackers and more, so the sign-off bench's winner cases
  cannot be run below 8 trackers.

Fast sweep and group cases
--------------------------

The fault report's sweep is ``+test=fast_sweep`` of the partition bench. It sends 900 bursts at UI 4.133 and 300 at
each of UI 4.02, 4.25 and 4.5 through the edge driver, with the line at exactly the configured UI and every edge
moved by its own uniform draw of up to half a sample either way. The sync lies at a random place in its lane cycle
and 8 random bytes follow it. LP-01 lasts 71 lane cycles (50.5 ns), the sync starts 220 cycles (156 ns) after LP-00
begins, and the trailer lasts 90 cycles. Every data bit, the SOT tag and the lock time are judged as in the other
tests, and a wrong burst is printed with its group and as a line of the case file's format. The edge driver first
drove an edge of its own at LP-11 after a trailer of ones, which the lane packed before it saw LP-11, so a third of
the bursts showed some 18 wrong bits after the data. It now holds the trailer's level into LP-11, as the line model
does.

Before the mend the sweep was run on the winner of 42aebf3 with the command of ``make lane-trackers-fast-N
LANE_FAST_SEED=S LANE_FAST_RUNS=1``, started outside make, at most four at a time. At 6 and 7 trackers a second
search sent 1,800 bursts at UI 4.133 only (``LANE_FAST_UI=422``) for each of seeds 100 to 179. After the mend the
figures are those of the make targets, four runs of 1,800 from the target's seed (1 at 6 to 10 trackers). They are
the same on 3e7b91f and on 86626da.

.. list-table:: Fast sweep, wrong bursts and worst lock (UI)
   :header-rows: 1

   * - TRACKERS
     - Before the mend
     - Before, UI 4.133 only
     - Worst lock before
     - After (7,200 bursts)
     - Worst lock after
   * - 3
     - 70 of 32,400 (seeds 1 to 18, every run)
     -
     - 78.1
     - 0 (seed 1)
     - 62.5
   * - 4
     - 10 of 32,400 (9 of 18 runs)
     -
     - 52.3
     - 0 (seed 3)
     - 40.9
   * - 5
     - 3 of 108,000 (seeds 28, 29 and 50 of 1 to 60)
     -
     - 57.6
     - 0 (seed 28)
     - 40.5
   * - 6
     - 0 of 108,000 (seeds 1 to 60)
     - 3 of 144,000
     - 51.1
     - 0
     - 50.3
   * - 7
     - 1 of 90,000 (seed 8 of 1 to 50)
     - 5 of 144,000
     - 50.7
     - 0
     - 50.3
   * - 8
     - 0 of 9,000 (seeds 1 to 5)
     -
     - 37.7
     - 0
     - 36.5
   * - 9
     - not run
     -
     -
     - 0
     - 36.5
   * - 10
     - 0 of 9,000 (seeds 1 to 5)
     -
     - 37.7
     - 0
     - 36.5

At 3 trackers the wrong bursts before the mend lay at UI 4.133 (49 of 16,200), 4.25 (14 of 5,400), 4.5 (5) and 4.02
(2), and at 4 trackers at UI 4.133 (8) and 4.25 (2). The lock bound held in every run. The worst SOT tag was 2.07
samples from the first bit's centre before the mend and 1.59 after. A typical miss at 4 trackers shows a group that
took in a report from a later bit (``+``, lock flag ``L``, each centre in UI from the centre of the sync's last bit):

::

   MISS fast_sweep run 0 ui 4.133 burst 493: 1 wrong bits from bit 0 of 436 received; ... winner 0; ...
     group 0:177L(0.40) 1:524+L(5.65) 2:144L(-0.10) 3:160L(0.15) middle 3 winner 0

``make lane-trackers-fast`` runs the sweep at 3, 4 and 5 trackers from seeds 1, 3 and 28, where run 0 of each fails
on the delivered rule. ``make lane-trackers-middle-bad`` applies tests/patches/winner_middle.patch, the reverse of
3e7b91f's RTL change, and gets 17, 3 and 1 wrong of 7,200, the same bursts as on 42aebf3.

The group cases pin nine bursts of the searches at UI 4.133 (tests/cases/lane_jitter/groups_6.txt and groups_7.txt,
from the bench's CASE lines). The bench reads the group at the winner's ports and fails a burst whose group is not
the kind that its line names. ``lost`` needs a tracker outside the group, and ``late`` a report of the second cycle
more than half a UI after the centre of the sync's last bit. The late reports seen came from trackers that had found
the sync pattern 5.5 to 6.7 UI later, in the data.

.. list-table:: Group cases
   :header-rows: 1

   * - TRACKERS
     - Kind
     - Bursts
     - Before the mend
     - After
   * - 6
     - lost (tracker 1 out, the unlocked middle 4 gives way to 5 at 0.30 to 0.34 UI)
     - 3
     - 3 wrong (bits 3, 5, 5), winner 5
     - 0 wrong, winner 3
   * - 7
     - late (trackers 0 and 6, or 1 and 2)
     - 3
     - 3 wrong (bits 0, 0, 1)
     - 0 wrong
   * - 7
     - lost_late
     - 2
     - 2 wrong (bit 4)
     - 0 wrong
   * - 7
     - lost (tracker 0 out, locked middle 3 at -0.28 UI)
     - 1
     - 1 wrong (bit 0)
     - 0 wrong

The worst lock in the group cases is 38.8 UI at 6 trackers and 38.7 at 7 after the mend. ``make
lane-trackers-groups-probe-bad`` sends the same bursts with their kinds exchanged or unknown, and the group check
fails all nine.

``make lane-trackers-patterned`` replays the design review's patterned bursts (W9 to W11) through the edge driver.
On 86626da min3 fails at 3 and 8 trackers (data bit 6, winners 1 and 3), min4 at 4 (bit 42, winner 3) and min8 at 8
(bit 6). At 9 and 10 trackers all four pass, and min3z passes at every count. The target is a listed miss in ``make
signoff``.

- The old bad inputs of ``make lane-trackers-bad`` and ``make lane-trackers-jitter-bad`` no longer fail on 3e7b91f or
  86626da, since their stand-in changes do not reach the winner below 8 trackers.
- The fast sweep has no clock offset, and the centres of the group report rest on a report latency of 4 lane cycles
  read from these runs.
- The searches at 6 and 7 trackers were not repeated on 3e7b91f, only the pinned bursts and the make targets.
- Verilator 5.046 ran the group cases at 7 trackers and the fast sweep at 3 trackers (seed 1, four runs) with the
  simulator's figures. No gate-level run was made.

Winner under placed jitter
==========================

The specification's Winner and lock covers jitter of up to half a sample on every edge, whether the edges move at
random or in a pattern. The placed sweep (``+test=placed_sweep`` of the partition bench) sends such patterns through
the edge driver: 600 bursts at each of UI 4.02, 4.133 and 4.5 (``TRACKER`` = 0xA0362405, 0xA0362422 and 0xA0362480,
loaded while the lane is idle, every other setting at reset), the line at exactly the configured UI, 8 random bytes
after the sync and the sync at a random place in its lane cycle. The LP and HS-zero times are those of the fast sweep.
Every edge is placed 0.499 sample off its ideal time. The sync's three edges (into its bits 3, 6 and 7) move one way,
and the data edges, the trailer's included, move the other way, alternately the other way and the same way, or all
the same way. With the sync early and late that gives six patterns, which take turns, so each has 100 bursts at a
rate. Every data bit, the SOT tag and the lock time are judged as in the fast sweep.

``make lane-trackers-placed`` runs the sweep at 3 to 10 trackers (``make lane-trackers-placed-N``, seed 1,
``LANE_PLACED_SEED``), about 33 s a count, and runs in ``make lane-trackers``. On 7e83d89 every count fails:

.. list-table:: Placed sweep on 7e83d89, seed 1, 1,800 bursts a count
   :header-rows: 1

   * - TRACKERS
     - Wrong at UI 4.02, 4.133 and 4.5
     - Data the other way, alternating
     - Whole stream a bit off
     - Worst lock (UI) against the bound
   * - 3
     - 14, 1, 0
     - 9, 6
     - 8
     - 67.9 (128)
   * - 4
     - 13, 1, 0
     - 14, 0
     - 14
     - 40.7 (112)
   * - 5
     - 12, 0, 0
     - 8, 4
     - 6
     - 40.7 (96)
   * - 6
     - 11, 0, 0
     - 8, 3
     - 6
     - 79.0 (80)
   * - 7
     - 8, 0, 0
     - 7, 1
     - 5
     - 79.0 (64), a miss
   * - 8
     - 17, 0, 0
     - 11, 6
     - 0
     - 36.5 (48)
   * - 9
     - 3, 0, 0
     - 2, 1
     - 0
     - 36.5 (48)
   * - 10
     - 1, 0, 0
     - 1, 0
     - 0
     - 36.5 (48)

Every wrong burst had the sync's edges early, and none had the data edges moved the same way as the sync's. Below 8
trackers about half of them came out a whole bit late from the first wrong bit on (17 to 43 wrong bits of the 64 and
the trailer), the winner sampling beside the bit edge. From 8 trackers on one to seven bits were wrong among the
first few. At 7 trackers one burst also locked 79.0 UI after the sync's first edge, against 64, and at 5 and 7 six
SOT tags lay 2.46 to 2.52 samples from the first bit's centre. The miss at 10 trackers, with its group (each centre in
UI from the centre of the sync's last bit):

::

   MISS placed_sweep ui 4.020 burst 138 (sync early, data the other way): 4 wrong bits from bit 1 of 445 received;
     first bit centre at sample 2.51 of its word, winner 4; ... group 0:229L(-0.67) 1:235L(-0.57) 2:242L(-0.46)
     3:248L(-0.37) 4:254L(-0.28) 5:261L(-0.17) 6:268L(-0.06) 7:274L(0.03) 8:280L(0.13) 9:287L(0.23) middle 4 winner 4

``make lane-trackers-middle-bad-placed-3`` and ``-8`` run the sweep on the rule of tests/patches/winner_middle.patch
and must fail on the bursts of tests/cases/lane_trackers_middle_bad/placed_3.txt and placed_8.txt: 46 wrong at 3
trackers and at 8 the same 17 as above, since that rule is the one of 8 trackers and more.

The random-jitter burst at 3 trackers that the jitter sweep lost at seed 21 (burst 1598 of ``+test=jitter_sweep
+ui=422 +bursts=1800 +seed=21``, lane number ffeda3c3) stands in tests/cases/lane_jitter/bursts.txt as
``sweep_seed21_burst1598``. Its edges are those of the line model, each moved by whole sixteenths of a sample, and its
offset is the sweep's draw less the half cycle at which the line model starts LP-01, so the sync keeps its place in
the lane cycle and its distance from LP-00. On 7e83d89 the case gives the sweep's miss exactly, and ``make
lane-trackers-jitter-cases`` fails on it. At 4 to 10 trackers it passes.

::

   MISS jitter_cases sweep_seed21_burst1598 ui 4.133: 1 wrong bits from bit 4 of 417 received; first bit centre at
     sample 11.09 of its word, winner 1; expected 0101 0101 1111 ... received 0101 1101 1111 ...

The design review's patterned bursts min3, min4, min8 and min3z joined the jittered cases
(tests/cases/lane_jitter/bursts.txt), and ``make lane-trackers-patterned`` left with its pending row, since the placed
sweep sends their patterns at every count. On 7e83d89 min3 fails at 3 and 8 trackers, min4 at 4 and min8 at 8, and
min3z passes at every count (``make lane-trackers-jitter-cases-N``, 3 to 10). On the winner of
tests/patches/winner_no_pair.patch at 3 trackers min3 and min8 fail too, and ``make lane-trackers-jitter-bad-cases``
lists them.

The choice under placed jitter
------------------------------

The group forms around the sync's eye, while under these patterns the data eye lies up to a sample to one side of
it. The stand-in rule and the balance choice both lean on the sync's edges, and where the data sit a sample off, the
tracker that they pick samples beside the first data edge. Commit 639c3f2 changes the choice.

A copy of the RTL with every tracker kept clocked until the burst ended, and with every tracker's balance summed,
let the bench judge each group member's own bits. That copy and the sweeps below ran outside make, with the bench's
sources and a placed mode of our own in a copy of the bench: the sync early in even bursts and late in odd ones, the
data patterns in turn, otherwise as above. In 5,400 bursts at each count from 3 to 10 (seed 11) and 5,400 more at 3
trackers (seed 23), every burst had a group member whose bits were all right and whose lock met the bound, so the
loss is one of choice. Rules were scored on the logged groups, with each member's reported centre, lock flag and
balance in each cycle from the first report on:

- A window for the first data bit's sample, bounded by the first member's sample of the sync's last bit and the last
  member's sample of the bit before, each widened by a sample, with the member nearest its centre taking over where
  the old choice lay outside it. It lost more bursts than the old rule at every count tried (170 against 47 at 3
  trackers, 12 against 6 at 10), since the grids move during the sync and its bounds are whole samples. In the RTL it
  read -652.9 ps of slack at the winner register.
- From 8 trackers on every miss of the old rule needed the next tracker by rank, and at UI 4.02 the upper tracker of
  an even full group was right in every burst at 8 and 10 trackers. Taking it where its balance exceeds the lower
  one's cut the misses from 56 to 2 at 8 trackers and from 6 to 3 at 10.
- Below 8 trackers the balance choice read a cycle later gave 36, 48, 21, 23 and 13 misses at 3 to 7 trackers against
  47, 34, 28, 29 and 26 (30 against 36 at 3 trackers with seed 23). It also lost the fallback case min3z, whose
  balances are zero in the first cycle, so the first cycle's balances still decide whether any tracker is a candidate.
- The middle rule with the pair test in one cycle gave 13 and 7 misses at 4 and 6 trackers, but it loses bursts of
  ``make lane-trackers-fast-4`` and ``make lane-trackers-groups-6`` that the balance choice keeps, so it was not
  taken.
- Balances read two cycles later would have cut the misses further (31, 13 and 2 at 3, 5 and 7 trackers, 1 at 8),
  but need one more delay stage, and the trigger total with the header backlog would reach 40 core cycles counted in
  lane cycles, over the requirement at a lane clock 300 ppm slow.

The placed sweep of our copy, 10 runs of 1,800 bursts a count at seed 7, before and after:

.. list-table:: Placed sweep, seed 7, wrong bursts of 18,000
   :header-rows: 1

   * - TRACKERS
     - 7e83d89
     - 639c3f2
     - 639c3f2: wrong bits, late lock only
     - 639c3f2: at UI 4.02, 4.133, 4.5
     - Worst lock (UI) against the bound
   * - 3
     - 134
     - 103
     - 103, 0
     - 99, 2, 2
     - 62.9 (128)
   * - 4
     - 117
     - 117
     - 117, 0
     - 112, 5, 0
     - 73.0 (112)
   * - 5
     - 106
     - 70
     - 70, 0
     - 70, 0, 0
     - 48.3 (96)
   * - 6
     - 111
     - 82
     - 82, 0
     - 82, 0, 0
     - 88.0 (80)
   * - 7
     - 89
     - 52
     - 52, 0
     - 51, 1, 0
     - 88.2 (64)
   * - 8
     - 186
     - 13
     - 13, 0
     - 13, 0, 0
     - 38.2 (48)
   * - 9
     - 67 of 13,200
     - 46
     - 35, 11
     - 41, 5, 0
     - 76.8 (48)
   * - 10
     - 17
     - 9
     - 2, 7
     - 7, 0, 2
     - 73.0 (48)

The late locks at 9 and 10 trackers are the same bursts before and after, 12 of the 18 with the sync's edges late and
the data edges early. At 7 trackers the late lock of 88.2 UI came with wrong bits in the same burst. At 4 trackers the
choice is the one of 7e83d89.

- ``make lane-trackers-placed`` (seed 1, 1,800 bursts a count) loses 9, 14, 9, 7, 5, 0, 2 and 0 bursts at 3 to 10
  trackers, against 15, 14, 12, 11, 8, 17, 3 and 1 on 7e83d89, so it passes at 8 and 10 trackers. The rest of ``make
  lane-trackers`` and ``make lane-trackers-all`` passes, but for min3 and the seed-21 burst at 3 trackers, min4 at 4
  and min8 at 8 in the jittered cases, which fail as on 7e83d89.
- The sign-off bench's line case (``tb/plover_tb.sv``, ``+test=line``, run in the simulator) passes with 66 packet
  tags checked against the exact winner and the figures of 7e83d89, so the clean-line choice from 8 trackers on is
  the model's. ``make lock-scan`` passes (worst 30.2, 36.5 and 36.6 UI).
- ``make lane-trackers-bad``, ``lane-trackers-jitter-bad``, ``lane-trackers-middle-bad`` and ``lock-scan-bad`` fail
  as their expected files list, on the regenerated patches.
- ``make synth-lane`` at 10 trackers: 36,096 cells, area 5,286.3, worst slack -73.6 ps by ideal clocks and fan-out
  wires at a tracker's copy of its word balance, the winner register -58.2 ps, and the estimate of the layout 31 ps
  short, against 36,361 cells, area 5,251.3, -58.1 ps at the winner register and 2 ps on 7e83d89. ``make
  equiv-lane`` passes. With the balance sum fed from the loop's own balance register the loop path read -166.3 ps,
  and with the pair's balances selected first and compared after, the winner register -98.8 ps. These slacks move by
  tens of picoseconds between runs of nearly the same RTL: at 7 trackers (``plover_lane_PARAMETERS=TRACKERS=7``) the
  tracker paths read -46.4 ps on 7e83d89, -105.2 ps with only the winner changed, and -303.0 ps on 639c3f2.

Not run or not judged
---------------------

- The placed sweep runs at exactly the configured UI, with no clock offset.
- Below 8 trackers no layout is made, and the synthesis there misses by far more than before at 7 trackers.
- Each count runs one seed, and the lists hold for seed 1 only. A run from another seed (``LANE_PLACED_SEED``) takes no
  list and fails on any miss.
- No Verilator or gate-level run of the placed sweep was made.

The pair test in the routed partition
-------------------------------------

``make final-lane views-lane THREADS=8`` on f5617a4 (639c3f2's RTL) built the partition to its final stage in the
lead's build folder. The route stage ended at -33.8 ps of setup at SS (its report reports/5_route_setup.rpt), where
release 1.3's layout had +8.83 ps at sign-off:

- ``set_data[*]`` to ``u_settings.captured[*]``, against the 150 ps bound of the crossing, up to -33.8 ps on 19 bits.
  The placer had pulled the capture registers from about x = 131 um, beside their ports in the north-east corner, to
  x = 66 to 74 um, towards the trackers that read them, so each input buffer drove a long wire and took a repair
  buffer in front of the four crossing delay cells.
- ``u_winner.g_rank[4].g_pair[2].g_other.earlier_bit`` to ``u_winner.winner[*]``, -28.4 ps: the pair test's and-or
  tree adds about 30 ps behind the rank counts, and the rank gate's branch clocks the launch 36.4 ps after the winner
  register's leaf, less the common path.
- ``hs[*]`` at the west edge, up to -12.4 ps.

Commit 9bb7672 takes the pair test and the balance sums from 8 trackers on out again. The delivered partition's
synthesized netlist is then byte for byte release 1.3's (md5 c03099a9df34ea56c5c4b6a2b4dac538 from ``make synth-lane``,
the same as official run 20's), and make rebuilds none of its later stages, so the layout and sign-off figures of
release 1.3 stand for it. Below 8 trackers the choice of 639c3f2 stays, and the tracker sums its balance from the
loop's own register again, whose value the copy equalled in every cycle. From 8 trackers on the placed sweep's losses
are those of 7e83d89 in the table above (186, 67 of 13,200 and 17 of 18,000 at seed 7; 17, 3 and 1 of 1,800 in ``make
lane-trackers-placed``).

Listed misses
-------------

On 9bb7672 the placed sweep of ``make lane-trackers-placed`` (seed 1) and the jittered cases still lose bursts at
every count, and both stand as listed misses: a run passes only when its misses are exactly those of its list, so a
burst that is lost anew, or one that comes right, fails the check. The lists were written from these runs by ``make
lane-trackers-placed-list-N`` and ``make lane-trackers-jitter-cases-list-N``.

.. list-table:: Placed sweep and jittered cases on 9bb7672, seed 1
   :header-rows: 1

   * - TRACKERS
     - Placed sweep, wrong of 1,800 (7e83d89)
     - Worst lock (UI) against the bound
     - Jittered cases lost
   * - 3
     - 9 (15)
     - 67.9 (128)
     - sweep_seed21_burst1598, min3
   * - 4
     - 14 (14)
     - 40.7 (112)
     - min4
   * - 5
     - 9 (12)
     - 40.6 (96)
     -
   * - 6
     - 7 (11)
     - 40.4 (80)
     -
   * - 7
     - 5 (8)
     - 40.4 (64)
     -
   * - 8
     - 17 (17)
     - 36.5 (48)
     - min3, min8
   * - 9
     - 3 (3)
     - 36.5 (48)
     -
   * - 10
     - 1 (1)
     - 36.5 (48)
     -

Every listed burst of the placed sweep has the sync's edges early, and all lie at UI 4.02 but one at 4.133 with 4
trackers. At 5 trackers two of them also have their SOT tag 2.5 samples from the first bit's centre. From 8 trackers on the lists
are the bursts of 7e83d89, the same as those that ``make lane-trackers-middle-bad-placed-8`` expects of the rule of
release 1.3's candidate. No lock missed its bound at seed 1, where 7e83d89 locked 79.0 UI after the sync at 7
trackers. With the lists ``make lane-trackers`` passes, and ``make lane-trackers-bad``, ``lane-trackers-jitter-bad``,
``lane-trackers-middle-bad`` (the placed sweep's bad input at 3 and 8 trackers included, 46 and 17 wrong) and
``lane-trackers-listed-bad`` fail as their expected files list.
