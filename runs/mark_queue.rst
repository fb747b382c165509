Mark queue bound at the next burst
==================================

A burst that the trigger path gave up and the stream path kept could give its later packets the next burst's trigger
results. The mark queue's reader took one result a header from its read pointer and was bounded only by the write
pointer, and the next burst's start moved it on. With the output held until the next burst's headers had passed the
trigger path, the kept burst's packets after its last result took the next burst's results in order and left with
``out_trigger`` = 1 and no trigger. Since the stream path's change at a cut more packets of such a burst leave (run
record Stream path at a cut, Open), and the first probe below reached it with lane 3 reset 28 lane cycles after its
first data bit.

Cause and change
----------------

Nothing in the queue told one burst's results from the next burst's. A flag on every entry would cost 1,152 flops and
a queue of burst starts one entry for every burst that the store can hold, so the change marks groups instead:

- A burst's results begin on a group of 4 entries, and the group's start flag is written with its first entry. There
  are 288 flags, 8 in each of the 36 clock-gated rows.
- When the next SOT word is stored, the rest of the open burst's last group is written with zeros in that cycle, and a
  burst with a time word in lane 0's store but no result takes a whole group of zeros. The write pointer moves to the
  next group, and that is the pointer which the next burst's time word records.
- The reader stops at a start flag on a group's first entry, other than its own burst's first. A header past the last
  result gets a zero from the fill or no result, so its packet carries ``out_trigger`` = 0, and the next burst's results
  stay where its time word points.

The pointer for the time word is held in a register from the cycle in which the SOT word is stored, with that cycle
bypassed, so it no longer depends on the cycle in which the time word is written. A result in the SOT word's cycle is
dropped, which frees the rows for the fill. At the specification's link timing a burst's results come hundreds of
cycles before the next SOT word. No fill is written where it would reach unread entries, which takes more waiting
results than the store can hold (specification, Sizes and margins, Mark queue).

What was run
------------

The before figures are on the RTL of 7e83d89 and the after figures on the same tree with the change. The probes are
benches of our own, not committed: two cases added to a copy of the directed-case bench and a random test of the queue
alone, which takes 7e83d89's queue behind the new ports. The two cases set ``TRACKER`` and ``CONTROL`` at
reset (four lanes, CSI-2, 4.5 Gb/s), enable slot 0 with mask 0 so that every header triggers, send four-lane bursts of
short packets with up to 2 ns of skew and jitter on every edge, and hold ``out_ready`` low from before the first burst
until 100 cycles after the last. A lane reset port falls 12 to 30 lane cycles after that lane's first data bit and is
held for 16 to 20 lane cycles, and the next burst follows as the transmitter allows.

.. list-table::
   :header-rows: 1

   * - Run
     - 7e83d89
     - with the change
   * - Probe, a cut burst of 10 packets and the next one whole, the first trial with lane 3 at 28 lane cycles and 20
       at a random lane and time (21 trials, 10 of them with more packets of the cut burst than triggers)
     - 3 fail
     - 0 fail
   * - Probe, 2 to 5 bursts of 4 to 12 packets held, each cut but perhaps the last, every packet judged against the
       triggers of its own tag (20 trials)
     - 9 fail
     - 0 fail
   * - Random test of the queue alone, 4,000 bursts of up to 79 results, about a quarter of them empty and 1 in 16
       without a time word, a reader up to 1,700 cycles behind that pops no headers, fewer, or up to 5 more than the
       results, up to 1,151 entries between the pointers (seed 1, and seeds 2 and 3 with the change)
     - 3,565 of 28,112 marks wrong
     - 0 wrong in each, 27,053 to 28,593 marks, about 7,000 past a burst's last result
   * - ``cut_burst_marks``, the directed case of these bursts, 101 lane resets and 2 overflow stops
     - 19 of 424 checks fail (run record Directed cases, Marks of a cut burst)
     - 424 pass
   * - ``make cases``
     - not run here
     - 27 pass, before ``cut_burst_marks`` joined them
   * - ``make gating-runs``, the 12 runs of the main bench with the gating probe
     - not run here
     - 12 pass, 18.000 Gb/s on the workload and 29.1 cycles of trigger latency

Lines of the first probe on 7e83d89:

::

   NOTE mark_probe: issue: lane 3 reset 28.0 lane cycles after its first bit, A left 8 packets with 5 triggers, B 10 packets
   CHECK mark_probe.issue_marks FAIL: A packet 5 of 8 out_trigger 1 with 5 A triggers

and of the second:

::

   NOTE mark_chain: chain6: 3 bursts, 17 packets left, 16 marked, 10 triggers
   CHECK mark_chain.chain6_marks FAIL: packet 5 of 17 (tag 304534) out_trigger 1

With the change the second probe's trials left every packet marked exactly as its header triggered, for instance
``chain6: 3 bursts, 17 packets left, 10 marked, 10 triggers``.

With the change ``make reset-x``, ``make reset-x-inputs``, ``make long-stall`` (1.1 million cycles of output stall) and
``make extra-resets`` (3 runs) pass. Every patch of ``tests/patches`` and ``tests/mutants`` still applies to the
changed tree, ``make mutant-survivors`` finds every listed catch still catching, and ``make mutant-survivors-bad``
passes. The directed cases with the gating probe (``make gating-cases``) were not run.

Synthesis of the top at 4 threads (the synthesis step of ``make synth-top``), with the partition's views of the
delivered layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - 7e83d89
     - with the change
   * - cells
     - 37,292
     - 38,734
   * - registers
     - 10,095
     - 10,397
   * - area
     - 32,890.2 um2
     - 33,071.2 um2
   * - worst slack, ideal clocks and fan-out wires
     - -140.7 ps
     - -132.2 ps

The 302 new registers are the 288 start flags, the held pointer and three state flags. The changed netlist is proved
equal to its RTL (``make equiv-top``). The worst path of both netlists lies outside the mark queue, into lane 0's
byte buffer before the change and into the de-interleaver's output with it, logic that the change leaves as it was.
OpenSTA at SS, with ideal clocks and no wires, gives the mark queue's
endpoints:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - 7e83d89
     - with the change
   * - ``u_marks.read_pointer``
     - +100.6 ps
     - +93.1 ps
   * - ``u_marks.present_held``
     - +221.3 ps
     - +151.4 ps
   * - ``u_marks`` rows
     - +152.1 ps
     - +125.2 ps
   * - ``u_marks`` write pointer and new state flags
     - +108.4 ps
     - +121.3 ps

The read pointer's worst path comes from the parser's header take, not from the start flags.

Open
----

- The top was not laid out with the change, so its slack after repair is not known. The partition's netlist does not
  change.
