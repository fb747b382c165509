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
