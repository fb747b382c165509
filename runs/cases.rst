Directed cases
==============

The review table still owed F4, F5 and several open weaknesses, and the interface note's collisions had no named run
for some of its rows. None of these fits the main bench's 40 s, and most need a stimulus or an observation that its
case files cannot express, so they run in a bench of their own, tb/plover_cases_tb.sv, with ``plover_top`` and the
main bench's lane transmitters. Each case is one simulation (``make cases-NAME``) that prints a ``CHECK`` line for
every check and ends ``CASE NAME PASS`` or ``FAIL``. The bench observes internal signals to classify a trial (which
cycle a write met, which lanes stored an SOT word) and, in two cases, to make a hazard happen: a mix of two values on a
partition's ``set_data`` pins in F5, and counters deposited near 0xFFFF for the events that need a burst each.
Outcomes are judged at the ports, except where the rule names something inside: the lanes' settings registers, the
clock nets behind the muxes and gates, and the cycle of a counter's event or clear.

Two results are new. On the RTL of 3e80f78 a ``CONTROL`` write that lands between lane 0's SOT word and the lanes'
alignment in the trigger path gave one kept burst two settings. The stream path takes the lane set and protocol from
lane 0's time word, written as lane 0's SOT word enters the store, which is what the interface note says. The trigger
path took them when the lanes aligned. With the lanes 0, 50, 100 and 150 samples apart, a protocol write 0 to 7 cycles after lane 0's time
word left 8 of 14 bursts under CSI-2 in the store and DSI in the trigger path, and a write to two lanes 5 to 7 cycles
after it left 3 of 14 under four lanes in the store and two in the trigger path:

::

   NOTE control_protocol: write 3 cycles after lane 0's time word: store CSI-2, trigger path DSI
   CHECK control_protocol.offset3_marks FAIL: packet 2 (header 0f000caa) should raise slots 02, trigger 2 of 2
   NOTE control_lanes: write 5 cycles after lane 0's time word: store's SOT words 1111, time word lanes code 2,
        trigger path lanes 0011, 7 packets, 0 triggers
   CHECK control_lanes.offset5_marks FAIL: packet 1 (header 390010ea) should raise slots 01, trigger 0 of 0

Writes 0 to 4 cycles after the time word to two lanes lose the burst as the review's weakness row expects (the store
takes no SOT word on lanes 2 and 3, one deskew error). The next burst starts clean in both cases.

The trigger path now takes the lane set and protocol in the cycle that the store writes lane 0's time word, and holds
them until lane 0's SOT byte leaves its queue. Lane 0's SOT byte reaches the head of that queue a cycle after the
time word is written, so the trigger path never sees the burst under other settings. Between bursts the trigger
path follows ``CONTROL`` a cycle late. The bench's ``straddle_reached`` check of ``control_protocol`` counted bursts
whose two paths disagreed, so it could only pass on the fault. It now counts bursts stored under CSI-2 while
``CONTROL`` reads DSI as the trigger path aligns, and on the RTL of 3e80f78 the same 8 mark checks still fail with it.

.. list-table:: Bursts with a ``CONTROL`` write 0 to 13 cycles after lane 0's time word
   :header-rows: 1

   * - Case
     - RTL of 3e80f78
     - Trigger path taking the time word's settings
   * - ``control_protocol``
     - 8 of 31 checks fail, offsets 0 to 7 with wrong marks
     - pass, 31 checks, 9 bursts stored under CSI-2 with ``CONTROL`` at DSI as the trigger path aligned
   * - ``control_lanes``
     - 3 of 23 checks fail, offsets 5 to 7 unmarked with no trigger
     - pass, 23 checks, offsets 5 to 13 kept on four lanes with their marks

With the change, a burst lost at offsets 0 to 4 still runs on four lanes in the trigger path, since the trigger path
takes lanes 2 and 3 from the time word while the store took no SOT word on them. Its matching headers raise
``trig_valid`` (3 to 6 in each such burst) and count in ``TRIGGERS``, although no packet of it leaves. Those triggers
name headers that the link sent, which the check allows.

The second is the trigger path's lane queue holding two SOT words. At the specification's shortest link timing
(trailer 60 ns, LP-11 100 ns, LPX 50 ns, HS-PREPARE and HS-ZERO 145 ns) and the longest wait (224 samples and 255
cycles) lane 0's queue never held more than one. With a 6 ns trailer and 40 ns from LP-11 to the sync, outside the
specification, it held two. The window was then tested with the newer tag, and the next burst's matching packets left
unmarked with no trigger. That is a listed miss too, with its input outside the specification.

Three later cases run the review rows that still had no run, on the RTL of c9b7370. ``settings_hold`` takes the
short timing of ``two_sot_queue`` with two lanes set: a lone lane-0 burst of 6 to 16 bytes, the two-lane burst right
behind it, then a ``CONTROL`` write to four lanes and a four-lane burst with lane 0 150 samples behind the others.
With a lone burst of 7 to 10 bytes, its bytes and trailer filled lane 0's trigger queue, the next burst's SOT byte
found no room, and the trigger path's hold of the lane set was still set after that burst. The four-lane burst then
left whole on the stream path but unmarked, with no trigger, as the review's weakness row expects. With 6 bytes the
queue held both SOT words, and with 11 bytes or more no SOT byte was refused. In both the four-lane burst kept its
marks. The input is outside the specification, and the four trials are a listed miss:

::

   NOTE settings_hold: lone burst of 7 bytes: 1 SOT entries at once, 1 SOT groups refused, hold still set after
        the second burst, 5 packets and 0 triggers after the write
   CHECK settings_hold.lone1_after_write_marks FAIL: packet 1 (header 3d00101e) should raise slots 08, trigger 0 of 0

``deskew_tag_wrap`` and ``sot_time_extend`` set the timebase ahead, with its segment flags, while the lanes are idle,
and place lane 0's SOT word a chosen number of cycles from a step of the timebase (346 cycles from the set to the SOT
word, measured on each case's first burst). In ``deskew_tag_wrap`` the 24-bit tag's wrap falls among one burst's SOT
words, at spreads of 200 and 240 samples with the window at 224. The 3 bursts across the wrap at 200 samples were kept
with their marks, and the 4 at 240 samples were dropped by both paths and counted once. ``sot_time_extend`` checks
each packet's ``out_tag`` against its 48-bit time, the latest time at or before the timebase with the tag's low 24
bits, and each trigger's tag against its packet's. Around a 2\ :sup:`16`-sample step and around the tag's wrap, 28 of
34 time words were taken past the SOT tag's step, and every tag was right.

At the timebase's own wrap, 2\ :sup:`44` core cycles (3.47 hours) after a core reset, the stream path lost 5 of the 17
bursts placed around it, those whose SOT time lay 162 samples or less before 2\ :sup:`48`. Its window check adds the
window (180 samples by default) to the earliest SOT time in 48 bits, and the sum wraps past 2\ :sup:`48`, so no lane
lies inside the window. The trigger path kept these bursts and gave their triggers. The other 12 bursts left with the
right 48-bit times on both sides of the wrap. The input is inside the specification, and the case is a listed miss:

::

   NOTE sot_time_extend: wrap48, SOT word at 16 cycles from the step: tag ffff5e, time word 00000000, 0 packets,
        first out_tag 000000000000
   CHECK sot_time_extend.wrap48_after16_packets FAIL: 0 packets, expected 7

.. list-table:: Results of ``make cases-listed``
   :header-rows: 1

   * - Case
     - What it runs
     - Result
   * - ``f4_window``
     - Lanes on one clock skewed 208 to 240 samples, at 5.6 Gb/s with the window written as 4095 and at 4.5 Gb/s as
       224, SOT tag spread measured at the partition outputs
     - pass, 64 checks: every burst at 224 samples or less kept with its marks and triggers, every one at 225 or
       more (226 at 5.6 Gb/s) dropped on both paths and counted once
   * - ``f5_core_reset``
     - 32 core resets at eighth-cycle steps across a ``TRACKER`` send, with the old and reset values mixed on the
       partition pins until the lane sees the reset
     - pass: 16 lane loads took the mix, every lane held 0xA0362500 after the send that follows in all 32 trials
   * - ``counters``
     - ``PACKETS``, ``TRIGGERS``, ``ECC_CORRECTED`` and ``CRC_ERRORS`` through 70,000 real events, the other seven
       from deposited values through real events, then a clear
     - pass, 41 checks: 40,000 exact, then 0xFFFF, each saturated counter met an event and stayed, all 0 after the
       clear
   * - ``counter_timing``
     - Reads and clears of ``PACKETS`` and ``TRIGGERS`` during short-packet traffic, against a model of the event
       pulses
     - pass: 1,650 reads, 377 formed in an event's cycle, 71 clears in an event's cycle
   * - ``control_protocol``
     - ``CONTROL`` to DSI 0 to 13 cycles after lane 0's time word
     - pass, 31 checks
   * - ``control_lanes``
     - ``CONTROL`` to two lanes 0 to 13 cycles after lane 0's time word
     - pass, 23 checks
   * - ``control_mid_burst``
     - ``CONTROL`` and ``DESKEW`` written in a released burst
     - pass
   * - ``lane_stop``
     - Lane 2's clock stops for 3 us inside a burst, then for 6 us with a burst longer than the store sent meanwhile
     - pass: the stream holds, 3 whole packets, the packet of the stop cut with ``out_error``, nothing after it, the
       next burst clean. The second time the other lanes' stores overflow, the long burst is lost and the burst
       after it is clean
   * - ``two_sot_queue``
     - A lone lane-0 burst and the next burst, at the shortest specified timing and at a shorter one
     - 1 of 8 checks fails, on the shorter timing (listed, ``bench-cases:two_sot_queue``)
   * - ``settings_hold``
     - A lone lane-0 burst of 6 to 16 bytes and a two-lane burst at the short timing of ``two_sot_queue``, then
       ``CONTROL`` to four lanes and a four-lane burst with lane 0 the latest
     - 4 of 34 checks fail, with lone bursts of 7 to 10 bytes (listed, ``bench-cases:settings_hold``)
   * - ``trigger_gave_up``
     - Lane 2's SOT word held 80 ns in the partition, alone and behind a stored burst
     - pass: alone both paths drop it, behind the backlog the stream keeps it and its packets leave unmarked
   * - ``shift_clocks``
     - 17 clock nets in ``func``, in ``shift`` at a 5 ns ``test_clk`` and in ``func`` again
     - pass: every net rises only at its reference clock's edges, the idle SRAM clocks stop in ``func``
   * - ``tracker_collide``
     - 16 writes to idle lanes, a third ``TRACKER`` write at 16 offsets into a send, and a write at 24 offsets around
       ``lane_ready`` rising, with the lane clocks a quarter cycle apart
     - pass: every load within 5.8 core cycles of the write word, 4 sends met in their hold-load cycle, 1 write met
       ``lane_ready`` rising with one load
   * - ``lp_exit_pending``
     - A ``TRACKER`` write at 12 offsets as a burst starts
     - pass: the burst whose LP exit met an open request on every lane ran whole on the old settings
   * - ``config_reset``
     - A four-word write cut by a core reset after each word
     - pass: every register at its reset value, the next packet taken
   * - ``config_behind_read``
     - A write waiting in the input buffer behind a read held by the output, then the same with a core reset
     - pass: the write committed 2 cycles after the read's last beat, and the reset left every register at its
       reset value
   * - ``deskew_tag_wrap``
     - The 24-bit tag's wrap among one burst's SOT words, at spreads of 200 and 240 samples
     - pass, 48 checks: across the wrap 3 bursts kept with their marks and 4 dropped by both paths and counted once
   * - ``sot_time_extend``
     - Lane 0's SOT word from 8 cycles before to 24 after a 2\ :sup:`16`-sample step, the tag's wrap and the
       timebase's wrap
     - 6 of 113 checks fail, the 5 bursts lost at the timebase's wrap (listed, ``bench-cases:sot_time_extend``)

``make cases-bad`` shows every check failing once: each case runs again with its expectations broken, and two run with
a forced DUT bit. With the stream path's window clamp forced to 240 samples, the bursts at 225 to 240 samples leave
whole with no trigger and their checks fail. With the settings send after a core reset blocked, lane 3 keeps
0x40237600.

Not covered: scan shifting itself, which only the netlist runs (``make scan-shift``) reach, and a lane stopped inside
a burst that goes on after the lane runs again, whose later bits are then missing. The timebase cases reach a wrap by
setting the counter, not by counting to it. In ``trigger_gave_up`` without the backlog, the late SOT word is timed out
again on its own and ``DESKEW_ERRORS`` rises by two for the one burst. The check allows that, and the specification
does not say how a lane whose SOT word arrives after its burst was dropped is counted. The runs use the RTL with its
simulation models, not a netlist.

Packets before a cut
--------------------

Two cases judge what leaves of a burst that a lane reset or an overflow stop ends early, by the specification's
Stream path: every packet that lies wholly in the words stored before the cut leaves whole and in order, the packet
that the cut falls in ends with ``out_error``, and nothing after the cut leaves. The bench takes what was stored from
the lane words at the partition outputs, and counts a lane's bytes only as far as their bits match what its line
carried. After a lane reset the reset lane keeps its words before ``lane_ready`` fell and every other lane its whole
share. Byte i of the stream is on lane i mod 4, so the cut falls at the first byte that its lane did not keep. The
specification does not say whether the de-interleaver stops there or at the last whole group of four before it, and
the judge accepts either.

- ``reset_cut_packets`` resets one lane of four for 18 lane cycles, from 20 to 40 lane cycles after that lane's first
  data bit, with ``CONTROL`` and ``DESKEW`` at their reset values, the lanes up to 2 ns apart and 0.25 sample of
  jitter on every edge. Every burst starts with the short packets 8a 56 a3 38, 41 ac f1 5f, 8c 95 f4 21 and
  0e 7a d6 01, and drawn packets follow. One trial resets lane 1 26 lane cycles after its first data bit at 3.0 Gb/s
  (``TRACKER`` = 0xA0362777). Then every lane is swept in quarter lane cycles at 3.0 Gb/s and in half cycles at
  4.8 Gb/s, 489 trials in all, in which ``lane_ready`` fell 4 to 25 cycles after the lane's SOT word.
- ``overflow_cut_packets`` holds ``out_ready`` low from before a four-lane burst of 4,800 bytes until 120 to 1,500
  cycles after the leading lane's 257th word, and then raises it in every cycle, in one of 8 or in one of 64, so the
  stored bytes meet the cut word in several states of the stream path (24 bursts at 3.0 and 4.8 Gb/s). A burst keeps
  256 words a lane, so every packet within each lane's words before that 257th word must leave whole. The output must
  then be what the words stored before one stop give. The specification does not say how soon the stop reaches the
  other lanes, so each lane may also keep its words of the 4 cycles after the stop.

On the RTL of 6f8bb26 both cases fail, and both are listed misses (``bench-cases:reset_cut_packets`` and
``bench-cases:overflow_cut_packets``). In the trial of lane 1 nothing of the burst leaves:

::

   NOTE reset_cut_packets: lane1_cycle26: lane_ready fell 10 cycles after lane 1's SOT word, after 23 bits (2 whole
        bytes), cut at byte 8 to 9 of 193 (9 with every lane's words before the fall), 0 packets left
   CHECK reset_cut_packets.lane1_cycle26_before_cut FAIL: 0 packets left, 2 lie wholly before the cut at byte 8
   CHECK reset_cut_packets.gbps48_lane2_q120_cut_packet FAIL: packet 7, whose first 4 of 17 bytes lie before the cut
        at byte 32, did not leave
   NOTE overflow_cut_packets: gbps30_release240_share256: lane 0's 257th word in cycle 57351, out_ready from 240
        cycles after it, 464 packets of 3033 bytes left
   CHECK overflow_cut_packets.gbps30_release240_share256_ends_at_stop FAIL: no one stop explains the output, at the
        earliest: packet 461: 26 bytes eb14001dfc012366 error 0, expected its first 17 to 17 of 26 bytes with
        out_error, 2 packets left after the cut at byte 3016, the first 4 bytes 02b92e06 error 0

In 29 of the 489 resets the packets wholly before the cut left, and in 18 of those the packet of the cut, whose
header lay before the cut, left no beat. After an overflow the output stops inside the lanes' last stored words, at
3,020 to 3,033 bytes at 3.0 Gb/s and 4,105 to 4,108 at 4.8 Gb/s in the failing bursts. Every packet within the first
256 words of each lane left whole in all 24 bursts, ``OVERFLOWS`` counted each burst once, and ``DESKEW_ERRORS`` each
cut burst once. Both outcomes fit the flush of the byte assemblers and the de-interleaver as the cut word reaches the
head of its lane (design review, weaknesses). With ``out_ready`` raised 48 cycles after the 257th word, a first draft
of the overflow case saw no overflow at 3.0 Gb/s, since the stream path takes words beyond the 256 while the output
is held, so the case raises it from 120 cycles on.

.. list-table:: Packets before a cut
   :header-rows: 1

   * - Case
     - RTL of 6f8bb26
     - Mended stream path
   * - ``reset_cut_packets``
     - 604 of 2,942 checks fail (460 ``before_cut``, 144 ``cut_packet``) in 478 of 489 trials, listed
     - pass, 2,942 checks (431f09e)
   * - ``overflow_cut_packets``
     - 14 of 96 checks fail (``ends_at_stop``) in 14 of 24 bursts, listed
     - pass, 96 checks, the first stop that explains the output with 261 or 262 words on the leading lane (431f09e)

On the RTL of 6f8bb26 every other case passed with the bench's change (``make cases``: 25 pass, 2 with listed misses),
and ``make gating-cases`` failed on the two cases for their own checks and found no gating fault in them. On the
mended stream path of 431f09e ``make cases`` passes all 27 cases with nothing listed, and run with broken
expectations, as ``make cases-bad`` runs them, every check of the two cases is seen to fail once. A run of
``overflow_cut_packets`` with no reach to the other lanes (``STOP_REACH`` set to 0 outside make) passes there too. Not
covered: lane sets of one and two lanes, two lanes reset together, and these cases on the top's final netlist. If
every lane kept only its words before the fall, the cut would come earlier in 82 of the 489 resets. The case follows
the specification, which marks the cut in the reset lane's store.

Marks of a cut burst
--------------------

``cut_burst_marks`` judges the marks of a burst that the trigger path gave up and the stream path kept, by the
specification's Trigger marks and the interface note's Lane reset around a burst: a packet whose header gave no trigger
carries ``out_trigger`` = 0, and the next burst leaves whole with its own triggers and marks. ``CONTROL`` keeps its
reset value (four lanes, CSI-2), ``TRACKER`` is 0xA0362500 (UI 5.0 samples, 4.5 Gb/s) and slot 0 alone is enabled, with
mask 0, so every header matches. ``out_ready`` is low from before burst A. A holds ten short packets on four lanes, the
lanes up to 2 ns apart with 0.25 sample of jitter on every edge. One lane's reset port falls a set time after that
lane's first data bit of A and is held for 16 to 20 cycles. Burst B, ten more short packets, is queued 8 lane cycles
after the reset port rises, and each line starts its LP-01 as soon as its own LP-11 after A allows. ``out_ready`` rises
100 core cycles after the last lane's LP-11 of B.

Triggers come in header order, and the trigger path gives a burst's headers up only from some header on, so the triggers
before B starts name A's first matching headers, one each, and those after it B's. The case checks in each trial that
B's packets are the last to leave, whole (``b_packets``), that A's packets before them are its first ones in order with
only the last cut (``a_packets``), that every packet carries ``out_trigger`` = 1 exactly when its header triggered
(``marks``), and that B has one trigger for each matching header, with its packet's tag and slots (``b_triggers``). A
packet's tag is that of lane 0's word that holds its identifier, so four short packets share one and the tags alone
cannot name a packet. The first trial resets lane 3 28 lane cycles after its first data bit. Ten runs of ten trials
follow, each on a drawn lane at a drawn time from 12 to 30 lane cycles after the lane's first data bit, in quarter
cycles, and each run must have a trial in which a packet of A left whose header gave no trigger (``reached``). Two more
trials end A with an overflow stop instead: slot 0 then matches every header whose data identifier is odd, A holds 4,800
bytes of short and long packets, B follows at each line's first LP-01 after A, and ``out_ready`` rises 120 or 600 cycles
after the leading lane's 257th word of A, before B arrives. The trigger path gives no header of A up there, so every
packet of A that leaves carries its own header's match, and ``OVERFLOWS`` must count A once (``overflowed``).

On 7e83d89 the case fails in 19 of its 101 lane resets, every run among them, all on ``marks`` (19 of 424 checks). In
each of them the stream path kept 8 of A's 10 packets and the trigger path had triggered 3 to 6 of A's headers. The
packets of A after its last trigger took B's results:

::

   NOTE cut_burst_marks: lane3_cycle28: lane 3 reset 28.0 lane cycles after its first data bit of A for 18.0,
        8 packets of A left (out_trigger 11110111), 4 triggers of A, 10 of B
   CHECK cut_burst_marks.lane3_cycle28_marks FAIL: 3 packets marked against their triggers, the first packet 5 of A
        (header 21535243) out_trigger 1, its header gave no trigger

The failing trials reset the lane 26.2 to 29.8 lane cycles after its first data bit. Earlier resets left 4 packets of A
or none, and those marks were right: in 25 trials 4 packets of A left with no trigger of A and all four carried 0. Every
run had 4 to 9 trials that left a packet of A without a trigger. B left whole with its own ten triggers in all 101
resets. Both overflow trials pass: 615 and 612 packets of A left, each with its own mark, and B's first trigger came 223
and 714 cycles before A's last packet left, so B's results were queued while A's last packets were read. With broken
expectations (``make case-bad-run-cut_burst_marks``) every check of the case is seen to fail. ``make cases`` gave the
other 27 cases passing and this one failing, and ``make gating-case-cut_burst_marks`` found no gating fault in it. The
case takes about 25 s.

On the mark queue of 6995035, whose bursts' results end at the next burst's first group, every one of the 424 checks
passes, and the kept packets after A's last trigger carry 0 (lane 3 at 28 cycles: ``out_trigger 11110000`` with 4
triggers of A). ``make case-bad-cut-burst-marks``, part of ``make cases-bad``, runs the case on
tests/patches/mark_queue_next_start.patch, the reverse of that commit's RTL change, and must fail on the 19 checks of
tests/bench_cases/mark_queue_next_start.txt. It fails on exactly those, as on 7e83d89.

Not covered: the trigger path's other give-ups (a lane queue that fills, 63 idle cycles) with a kept burst, lane sets of
one and two lanes, and the case on the top's final netlist.

Cases on the final netlist since the probes of given_up_sot
-----------------------------------------------------------

``make cases-gates`` runs five cases and the drift run on the top's final netlist with probes that
scripts/gate_probes.py puts in for the signals that the bench reads inside the top. The probes that
``given_up_sot`` and ``trigger_marks`` added in commits 350b846 and 64f4c0e read through an array of generate blocks
(``dut.u_trigger.g_lane_bytes[2].u_lane_bytes.group_valid``), which the generator took for a signal named
``g_lane_bytes``. Every gate case then stopped in elaboration ("a value of this type has no member u_lane_bytes"), no
check ran, and the target failed, in official run 20 too (its log: 5 cases failing, 4 listed checks that did not
fail), although that run's summary left it out. The drift run, which does not read those probes, passed.

The generator now reads paths through such arrays and builds each array as a generate loop in its probe module, each
block with its slice of the bits and the same signals, read from its registers or as unknown where none holds them.
On run 21's top (built at a7f2c1f) the cases run again: ``lane0_reset_sot`` and ``lane_reset_sot`` pass,
``settings_hold`` and ``sot_time_extend`` fail on exactly their four listed checks, and ``two_sot_queue`` fails on its
nine queue checks, which count SOT entries from ``u_trigger.u_lane_bytes0.entry_start``; the netlist holds that only as
the ``g_entry[*].start`` registers, so the probe reads as unknown. Those nine are listed too (row
``gates:two_sot_queue``), and the case's RTL run judges them. Its other checks pass on the netlist.
