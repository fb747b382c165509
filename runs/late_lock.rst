Late lock at 4.5 Gb/s
=====================

The specification holds lock at the lane to 48 UI from the sync's first edge with 10 trackers, for random data, default
gains and a rate within 300 ppm (Plover-CDR requirements, item 4). A 3.0 Gb/s pass added to ``+test=rates`` moved the
random LP-00 lengths of the 4.5 Gb/s bursts after it, and the run then failed on the RTL of commit 4deb21f:

::

   ERROR at 6769.575 ns: lane 0 not locked 84.9 UI after the sync's first edge, bound 80.0 UI

A lock scan followed, with a scratch case generator and the bench's trace build (four lanes, default gains, no jitter,
lane clocks at +60, -90, +120 and -40 ppm, random data). It timed ``u_winner.burst_locked`` inside each lane. Only a
UI of exactly 5.0 samples (4.5 Gb/s) failed, in 11 of 960 lane bursts, the worst at 85.8 UI. Every other rate from 1.5
to 5.6 Gb/s locked within 47.9 UI.

Cause
-----

A trace of the failing burst showed the winner seeing every transition early for 60 UI. The balance then equalled the
transition count, every window of 4 transitions failed the threshold of 3, and the phase moved only 40/256 of a sample
every third word. Two things combined.

- At 5.0 samples a UI the trackers sit at two sub-sample phases, half a sample apart. When the sync's last bit
  straddles two words, the group spans the whole UI, and for an even group the lower of the two middle trackers won.
  It lay on the early side of the group's centre, up to half a sample, and the lane clock's drift then moved the edges
  by one more sample after the sync. The winner sat 1.5 samples early.
- At 3 bits a word the balance is mostly 1. The loop took its weak step at that balance, so a grid half a sample off
  moved a thirty-second of a UI every three words, while the specification's derivation had assumed a sixteenth.

Fix
---

Commit a7e8de1 changes two lane units:

- ``lane_winner``: for an even group, the middle tracker nearer to the point halfway between the first and last sample
  that the group took wins, the later one on a tie. The group size and middle ranks are registered before the ranking.
- ``lane_tracker``: a word whose transitions all fall on one side sets a registered flag ``one_sided``, and the loop
  then takes the strong phase step at any balance. The frequency step is unchanged, and the update still closes in one
  lane cycle from registered counts.

Each change was tried alone in the scan. The stronger step alone left the worst case at 66.6 UI. The winner change alone
fixed 4.5 Gb/s but left 46.0 UI at 2.05 Gb/s, too close to the bound. Both together give:

.. list-table:: Lock scan, 640 lane bursts a rate (960 at 4.5 Gb/s), UI from the sync's first edge
   :header-rows: 1

   * - Rate
     - Before, median and worst
     - Over 48 UI
     - After, median and worst
     - Over 48 UI
   * - 5.6 Gb/s
     - 34.2, 44.5
     - 0
     - 34.2, 38.3
     - 0
   * - 4.5 Gb/s
     - 29.1, 85.8
     - 11
     - 28.3, 29.8
     - 0
   * - 2.25 Gb/s
     - 18.7, 47.9
     - 0
     - 16.1, 20.3
     - 0
   * - 1.5 Gb/s
     - 12.6, 36.9
     - 0
     - 12.4, 32.4
     - 0
   * - 14 further UI settings, 4.25 to 15 samples
     - worst 24.9 to 39.8
     - 0
     - worst 18.6 to 34.7
     - 0
   * - 5.6 Gb/s, half a sample of jitter, seeds 5 to 12 (1,280 bursts)
     - worst 56.3
     - 3
     - worst 60.3
     - 3

All 12 bench runs pass on the new RTL, and the worst lock at ``LANE_STATUS`` in ``+test=rates`` is now 65.3 UI (66.3
before), against the bench's 48 UI plus 10 cycles. Placed alone at SS (scratch build), the partition grew from 36,847
to 38,110 cells and from 8,399 to 8,536 flops, and placed at +18.6 ps of setup against +22.7 ps, with the worst winner
path at +19.8 ps. A first version that counted the group size in the ranking placed at -1.9 ps and was dropped.

Still open
----------

At 5.6 Gb/s with half a sample of jitter, 3 of 1,280 lane bursts lock after 48 UI, the worst at 60.3 UI. The jittered
sync bit puts the visible centre about 0.85 sample off, the winner is then late on every window, and the strong step at
4.02 samples a UI is only a quarter of a sample, taken once every three words. Three corrections (36 UI) come before the
first window with an on-time majority. A larger one-sided step at the high rates would need the jitter runs to clear it
and has not been tried. The miss stays listed as open, and RTL freeze is not declared while it stands.

The bench's lock check sits at the port with 10 cycles of allowance and passes on the old RTL too, so the 12 runs do not
tell the two versions apart. The project's own check ``make lock-scan`` does. It runs the testbench with a probe on each
lane's winner over three generated cases and fails when any lane burst locks after 48 UI, never locks, or when a case
has no burst:

.. list-table::
   :header-rows: 1

   * - Case
     - Lane bursts
     - RTL before a7e8de1
     - RTL of a7e8de1
   * - ``lock_centre``, the scan's seed 3 at 4.5 Gb/s
     - 136
     - fails, 56.0 and 85.8 UI
     - passes, worst 30.2 UI
   * - ``lock_jitter``, 5.6 Gb/s with half a sample of jitter
     - 80
     - fails, 49.4 UI
     - fails, 49.4 and 60.3 UI
   * - ``lock_rates``, 1.5 to 5.6 Gb/s, clean and with half a sample of jitter
     - 768
     - passes
     - passes, worst 41.1 UI

``lock_jitter`` fails on both versions, so the jitter miss is not new with this commit. The check stays out of ``make
ci`` while it fails. The lane's mutants of the new logic (the strong step stuck at 0, and the winner positions of the
second cycle's reports) survive the 12 runs, because they stay inside the 10 cycles that the port check allows. The
mutated build keeps no inner names for the probe, so they have not been run against the lock scan. The rebuild of
both levels from this commit is in the run table.

Commit bf4b4d9 cleared the jitter miss (run record Lock under jitter at 5.6 Gb/s).
