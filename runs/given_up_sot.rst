Directed case given_up_sot
==========================

Release 1.2's ECO changed the trigger path's finish pop so that a burst given up before its first group takes its SOT
bytes with it (``head_end | {4{first_group}}`` in ``top_trigger_align``). The first layouts of that ECO kept release
1.1's head valid logic at trigger lanes 2 and 3, and no directed case told them apart, only the equivalence check.
``given_up_sot`` is the case that does.

Why the other cases passed
--------------------------

An SOT byte left at lane 2 or 3 after the give-up stays as that lane's newest start until the longest wait ends
(224 samples and 255 cycles, 269 cycles), or until the lane's next SOT word makes it stale. Either way it leaves
before any later burst can use the lane, so the lost pop cost a few cycles of wait and nothing at the ports. The lane
reset sweeps send the next burst at the bench's normal link timing, far beyond the wait.

What the case does
------------------

- Four lanes, window 224 samples, wait 255 cycles, HS-settle of 8 lane cycles.
- Lane 1 leads the others by 208 samples, and its reset (16 cycles) falls 24 to 68 quarter cycles after its
  ``stream_start``. From 40 quarter cycles on, the trigger path runs the burst with lane 1 not ready and gives it up in
  its first running cycle, with SOT bytes at the heads of lanes 2 and 3.
- The given-up burst is one long packet of 16 to 44 payload bytes, which puts 11 to 18 entries into each lane queue.
- The next burst follows at two_sot_queue's short link timing (6 ns trailer, 10 ns LPX and HS-PREPARE, 20 ns
  HS-ZERO), outside the specification's link timing, so that its SOT word reaches the lane queues 220 to 238 cycles
  after the give-up, inside the wait.
- The next burst must leave whole, with a trigger for every matching header and ``out_trigger`` on its packet.

With the SOT byte left behind, the rest of the given-up burst queues behind it. From 13 entries on, the next SOT group
of 4 items finds no room and is refused, the lane drops the rest of the burst, and the trigger path never aligns it.
From 17 entries on the given-up burst itself overflows, the trigger path times it out at once, and the queue is empty
again in time.

Results
-------

Runs of ``make case-run-given_up_sot`` and ``make case-bad-given-up-sot`` (tests/patches/given_up_sot_lanes23.patch,
release 1.1's pop at lanes 2 and 3 only), on the folded RTL of 9ff4461 with this case added:

.. list-table::
   :header-rows: 1

   * - RTL
     - trials given up before the first group
     - trials that reach a refused SOT group
     - failed checks
   * - folded RTL (release 1.2's function)
     - 64 of 96
     - 32
     - 0 of 193
   * - lanes 2 and 3 with release 1.1's pop
     - 64 of 96
     - 32
     - 32 of 193

::

   CHECK given_up_sot.length24_step40_next_marks FAIL: packet 1 (header 3d00101e) should raise slots 08, trigger 0 of 0
   CHECK given_up_sot.length28_step40_next_marks FAIL: packet 0 (header 1a375041) should raise slots 20, trigger 0 of 0

The 32 failures are exactly those trials, 24 to 36 payload bytes (13 to 16 entries) given up before the first group. The bad target
passes only when the run fails with the first of these lines.

What was not run
----------------

- Release 1.1's pop at all four lanes passes the case. There the given-up burst keeps every SOT byte, aligns again
  once lane 1 is ready and leaves, so no queue is left blocked. Release 1.1 is told apart by ``lane0_reset_sot`` and
  ``lane_reset_sot`` instead.
- The case was not run on the netlist of the ECO's early layouts in gate simulation. It classifies its trials by
  signals of the trigger path that such a netlist does not keep under their names.
