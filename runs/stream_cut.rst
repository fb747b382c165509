Stream path at a cut
====================

A burst cut by a lane reset or an overflow stop left fewer packets than the specification's Stream path promises. The
deskew controller aborted the burst as soon as the cut word reached the head of its lane's store, and the flush that
followed cleared the byte assemblers' queues, the de-interleaver and the parser. The bytes of the words just before
the cut were then still in byte assembly, and the other lanes' bytes at the same stream position still in their
stores. On a four-lane burst at 3.0 Gb/s whose lane 1 was reset 26 lane cycles after its first data bit, no packet
left, though the first three short packets lay wholly in the SOT words.

Cause and change
----------------

The stream path's own rule for a burst that ends early already gives the right outcome. The de-interleaver ends the
stream at the first lane in lane order that has run out and ended, and the parser closes the packet that the end falls
in with ``out_error``. The abort bypassed that rule. The change feeds the cut word to the lane's byte assembler as
the lane's end of burst (count 0, end flag set) and marks the lane done, as for an EOT word. A time word inside a
released burst, which marks a missing EOT word, is fed the same way with its flags turned into an end and stays at the
head for the next burst. The other lanes run on to their own EOT words. The flush now follows only a drop (trailer or
uncorrectable header), so the parser's closing state for a packet cut by the flush was removed.

A lane reset's cut is counted in ``DESKEW_ERRORS`` when the burst ends with the parser idle, that is when the parser
reached the cut without finding the trailer. Before, the count was taken as the cut word reached the head, so for a
reset in the trailer it depended on how far the stream path had got.

What was run
------------

The before figures are on the RTL of 42aebf3 unless a row names another commit, and the after figures on the same tree
with the change. The probes are benches of our own outside the project's cases, not committed. Each probe judges the
packets against the line. The stream before the cut is the reset lane's bytes of its words before ``lane_ready`` fell,
or each lane's bytes of the words that its store accepted, and the stream position of the cut is the least of 4 n + k
over the cut lanes k, where n is the number of whole bytes that lane k carried before its cut.

.. list-table::
   :header-rows: 1

   * - Run
     - 42aebf3
     - with the change
   * - ``make cases``
     - 25 pass
     - 25 pass
   * - ``reset_cut_packets``, 489 lane resets
     - 604 of 2,942 checks fail (on 6f8bb26, run record Directed cases, Packets before a cut)
     - 0 of 2,942 fail
   * - ``overflow_cut_packets``, 24 overflow stops
     - 14 of 96 checks fail (the same record)
     - 0 of 96 fail
   * - ``lane_reset_sot``, packets of cut bursts (3,368 trials)
     - 6,730
     - 8,639, more in 1,012 trials
   * - ``lane_reset_sot``, trials whose count the case leaves unjudged (447)
     - 129 counted, 318 not
     - none counted
   * - Probe, one lane reset 20 to 130 lane cycles after its first data bit, each lane, four lanes at 3.0 Gb/s with up
       to 2 ns of skew (252 trials)
     - 191 of 504 checks fail
     - 0 of 504 fail
   * - Probe, overflow stop with ``out_ready`` low through a burst of 5,133 to 7,575 bytes at 4.5 Gb/s (12 trials)
     - 12 of 12 fail
     - 0 of 12 fail
   * - Probe, marks of a cut burst with ``out_ready`` low through the next burst (27 trials)
     - 0 fail, no packet of the cut burst leaves
     - 2 fail, see below

Lines of the first probe on 42aebf3:

::

   NOTE probe_reset_cut: lane0_step80: fall 11 cycles after the SOT word, 22 lane bits, cut at byte 8 of 96, 0 packets, trailer 0
   CHECK probe_reset_cut.lane0_step80_packets FAIL: packet 0 missing (ends at 4, cut at 8)

and of the overflow probe:

::

   CHECK probe_overflow.trial0_packets FAIL: packet of the cut 39: 112 bytes error 1, expected 178 bytes with error
   CHECK probe_overflow.trial1_packets FAIL: packet 39: 224 bytes error 1, sent 237

Of the 191 failing checks on 42aebf3, 170 are packets and 21 are counts of a reset in the trailer. With the change every
trial gives each packet before the cut whole, the packet of the cut with exactly its bytes before the cut and
``out_error``, and nothing after it, and a reset before the lane's share of the trailer's first 8 bytes is counted once.

The other runs of the top with the change all pass: the bench runs with the gating probe (``make gating-runs``, 12 runs,
18.000 Gb/s on the workload and 29.1 cycles of trigger latency, the figures of release 1.3), ``make extra-resets`` (3
runs), ``make long-stall``, ``make reset-x`` and ``make reset-x-inputs``, the directed cases with the gating probe
(``make gating-cases``, 25) and ``make mutant-survivors`` (every listed catch still catches). With the change on
6f8bb26, whose winner change leaves the partition at 10 trackers as it was, ``make cases`` (25), the two cases of
Packets before a cut, the bench runs with the gating probe, the extra bench's reset runs and both four-state reset runs
passed again. With ``reset_cut_packets`` and ``overflow_cut_packets`` in the tree and their 19 listed patterns
taken off the list, ``make cases`` passes 27 cases with none listed (10 min at 4 jobs), ``make cases-bad`` passes, and
the gating probe finds no fault in the two cases.

Synthesis of the top at 4 threads, with the partition's views of the delivered layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - 42aebf3
     - with the change
   * - cells
     - 37,707
     - 37,292
   * - registers
     - 10,095
     - 10,095
   * - area
     - 32,915.7 um2
     - 32,890.2 um2
   * - worst slack, ideal clocks and fan-out wires
     - -120.9 ps
     - -140.7 ps

The changed netlist is proved equal to its RTL (``make equiv-top``). The worst path before layout runs from the
parser's byte level through the de-interleaver's take into lane 0's byte buffer, logic that the change leaves as it
was, behind an inverter that synthesis gave 34 loads. Slack before layout moves by tens of picoseconds in logic that a
change does not touch: with the deskew and stream change alone, the worst path was ``u_config.counter[1][13]`` at
-178.6 ps. Release 1.3's layout closed from -120.9 ps. The layout tool's timer, with ideal clocks and no wires, gives
the registers that the change adds or feeds ample slack at SS:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - 42aebf3
     - with the change
   * - ``u_deskew.reset_in_burst``
     -
     - +346.3 ps
   * - ``u_deskew.state``
     - +117.1 ps
     - +188.0 ps
   * - ``u_deskew.count_deskew_error``
     - +311.0 ps
     - +361.6 ps
   * - start and end flags of the byte assemblers
     - +546.8 ps
     - +469.1 ps
   * - whole top (``u_fifo2.used[8]``, read side of the store)
     - -8.6 ps
     - -13.9 ps

The worst path of both netlists runs inside a store's read side, which the change does not touch.

Open
----

- The layout was not run, so the slack of the changed top after repair is not known.
- The marks probe found a weakness that the change makes easier to reach. The mark queue bounds a burst's results only
  by the next burst's start. A burst that the trigger path gave up can keep more headers before its cut than the
  trigger path reported, and with the output held through the next burst, those packets take the next burst's results
  in order. In 2 of the 27 trials, lane 1's ``lane_ready`` fell 11 cycles after its SOT word and 8 packets of the cut
  burst left. The trigger path fired 4 triggers for it, packets 0 to 4 carried ``out_trigger`` 1, 1, 1, 1 and 0, and
  packets 5 to 7 carried 1 with no trigger. The next burst's own marks stay right. The design review lists it.
- A store that refuses a word can take one more in the two cycles before the stop reaches it. Within the link timing
  only an EOT word after trailer words can come that close, so no packet changes. The design review lists it.
