Tracker gating check
====================

The locked bench checks what leaves the block, and a tracker that is clocked when it need not be changes nothing
there. A mutant that only holds a gate open therefore survives it, and so would a layout or RTL change that lost the
saving. The gating check watches the clocks themselves. A probe is bound beside the bench (tb/gating_probe.sv, as
the lock probe is), with one monitor per partition (tb/gating_monitor.sv) that counts the rising edges of every
``g_tracker[k].tracker_clock`` and reads ``tracker_clock_on``, ``u_winner``'s state and winner, and the LP decoder.
``make gating-check`` runs it in the workload and the drift run.

Rules
-----

The windows follow the specification's Power section (Partition), which names the cycles of one burst ``b`` (first
with ``burst_open``), ``r`` (first with ``track``), ``t3`` (first in ``CHOSEN``) and ``s`` (first with ``track`` low
again). A tracker is clocked in a cycle when its gated clock rises at the edge that ends that cycle.

.. list-table::
   :header-rows: 1

   * - trackers
     - clocked in
     - fault otherwise
   * - every tracker
     - the seed window, from the cycle after the LP decoder shows REQUEST with a raw LP-00 sample to ``b`` + 4
     - not clocked in the re-seed window
   * - every tracker
     - ``r`` - 1 to ``t3``, or to ``s`` + 6 in a burst without a choice
     - not clocked before the choice
   * - every tracker
     - at least 4 cycles with ``track`` low since the UI setting last changed, before ``r``
     - stale seed
   * - the winner
     - from the choice to the cycle after its last one in ``CHOSEN`` (``s`` + 7)
     - winner missed
   * - every loser
     - never from ``t4`` to the next LP exit
     - loser clocked
   * - every tracker
     - every cycle with ``scan_en`` high
     - not clocked in shift

Every edge must also agree with ``tracker_clock_on`` before it while ``scan_en`` is low, which keeps the probe on the
right nets. A lane or core reset, or test mode, suspends the rest until the next rise of ``burst_open``. The check
prints the gated tracker-cycles of each lane and in total, and fails on any fault, on a lane without a choice in these
two runs, or on a bench error.

Results
-------

The gated RTL of commit f256662, ``make gating-check``:

.. list-table::
   :header-rows: 1

   * - run
     - bursts a lane
     - tracker-cycles gated, lanes 0 to 3
     - total
     - faults
   * - ``+test=workload``
     - 6
     - 98,340, 98,340, 98,336, 98,334
     - 393,350 of 453,080 (86.8%)
     - 0
   * - ``+test=drift``
     - 36
     - 316,111, 316,284, 316,185, 316,281
     - 1,264,861 of 1,506,700 (83.9%)
     - 0

::

   GATING lane 0: 6 bursts, 6 choices, 98340 of 113270 tracker-cycles gated (86.8%)
   GATING lane 0: 0 loser edges after the choice, 0 of them within 8 cycles of the burst's end and 0 of a settings load
   GATING_CHECK PASS

The probe finds no fault beside the bench's other ten runs (``make gating-runs``) or beside the 22 directed cases
(``make gating-cases``), which hold lane and core resets, settings writes, missed syncs, short bursts and shift mode.
Every one of those runs passes but two, which the RTL's own assertions fail (Not run and open, below).

Bad inputs
----------

``make gating-check-bad`` applies two patches of tests/patches/ to a copy of the RTL and passes only when the check
fails with the faults that tests/gating/ lists.

.. list-table::
   :header-rows: 1

   * - copy
     - locked bench
     - gating check
   * - tracker gates held open (``tracker_gates_open.patch``)
     - BENCH PASS
     - FAIL: losers clocked after the choice, edges against ``tracker_clock_on``, every lane
   * - tracker gates held shut (``tracker_gates_shut.patch``)
     - BENCH FAIL
     - FAIL: trackers not clocked in the seed window and before the choice, stale seeds

Before the RTL was posted, the check ran on a stand-in copy built from the specification's table of
``tracker_clock_on`` (never committed). It passed there, and failed, with the locked bench passing, on two copies one
cycle off: a seed window that ends at ``b`` + 3, and trackers clocked from ``r`` instead of ``r`` - 1.

Mutants
-------

``make gating-mutant MUTANT_PATCH=FILE`` (or ``MUTANT_RTL=FOLDER``) runs the check on a mutant written as a patch of
rtl/ and passes when the check catches it. With ``tracker_clock_next[3]`` held high, both runs of the bench print
BENCH PASS and the check fails in both (32 misses in each):

::

   MISS gating lane 0 at 376401915: tracker 3 clocked after the choice of tracker 7
   BENCH PASS
   GATING_CHECK FAIL
   MUTANT CAUGHT by the gating check

Since commit 0d61fd6 the RTL's own gating assertions also fire on that mutant (30,731 failures of ``winner_alone`` in
the workload), so the locked bench fails on it as well. They read ``tracker_clock_on`` and not the gated clocks, so a
gate whose enable pin is held open, as in ``tracker_gates_open.patch``, still passes the locked bench with no
assertion and only the gating check sees it.

Sign-off's mutant draw on the gated RTL had not run when this was written, so no survivor is listed here yet.

Review cases
------------

The directed case ``gated_trackers`` meets each event of the review with the losers of the lanes concerned gated, as
read from ``tracker_clock_on`` when the event comes, and then sends a burst that must leave whole with its marks. Its
183 checks pass (157,787 core cycles) and the probe finds no fault beside it. The run still fails, on the RTL's own
gating assertions at the first capture edge after shift (below).

- A reset of each lane and a core reset, each once after the choice and once in LP after the burst (10 of 10 with
  the losers gated).
- Bursts with no data and a trailer of 0 to 12 ns in steps of 0.5 ns.
- A missed sync on lane 0 and on all four lanes, with data that holds no sync sequence on those lanes.
- 48 bursts with a missed sync on every lane and comparator noise at the return to LP-11. In 25 of them lane 0
  found a sync in the noise, 8 of them from ``s`` - 1 to ``s`` + 1, so the choice came after the stop, by ``s`` + 5,
  and the probe held it to the ``CHOSEN`` rules.
- A TRACKER write from 4.5 to 3.5 Gb/s after the choice and back, each loaded with a loser gated on all four lanes.
- Shift after the choice: all 40 tracker clocks follow the 16 edges of ``test_clk``. Capture: each tracker clock
  follows its enable, with 36 gates shut.

The four-state reset run (``make reset-x``) reads the latch of every clock gate through a probe bound into the gate
wrapper (tb/gate_latch_probe.sv). It found all 333 gates known once every reset port had risen, and
``make reset-x-gate-bad`` fails it on a copy whose tracker enable register has lost its reset value (130 unknown latch
edges).

Scan shift through every chain (``make scan-shift``) ran on the first layouts of the gated RTL, the partition's
clock tree stage (29 gates, 16 chains, 8,538 flops) and the top's placement (217 gates, 80 chains, 10,092 flops, with
the partition as its stand-in). Every chain shifted every flop with no miss, ``scan_en`` holding each gate open.

Not run and open
----------------

- The RTL's gating assertions of commit 0d61fd6 fail in two runs. In the locked bench's ``+test=reset_together``,
  without any probe, ``copy_with_trackers`` (plover_lane.sv line 283) fires from 2,462,479 ps in ``u_lane1``, and the
  run exits 1 although it prints BENCH PASS. In ``gated_trackers``, ``rank_held``, ``word_held`` and ``output_held``
  fire in every lane at the first capture edge after shift, where their ``$past`` reaches back across the last shift
  edge. Both stand as failures until the assertions are mended; the gating check itself passes in both runs.
- The scan shift used the flow's trial layouts of the RTL before the review's fixes, whose tracker gating is the same.
  The final netlists were not shifted.
- The check runs on the RTL only. The netlists keep no ``tracker_clock_on`` or ``tracker_clock`` under those names.
- The lockstep run against release 1.2's partition that the specification lists was not built.
- A burst whose stop reaches ``u_winner`` before ``t3`` was not reached. In 25 bursts with no data and trailers of 0
  to 12 ns the stop always found ``u_winner`` in ``CHOSEN``, since it comes behind the LP filter. ``gated_trackers``
  reaches the nearest case, a burst that ends within 7 cycles of its sync and is dropped there (2 of the 25).

Afterwards
----------

The two failing runs above were traced to the assertions, not to the gating. The first edge after shift is where
``$past`` reached back across the last shift edge. In ``reset_together`` the simulator reported the pair copies' rule
failing at instants with no edge of the lane's clock and with equal operands. Then sign-off's gate simulation of the
top, which runs the partitions' RTL from random and all-ones starts, failed every run on the elastic output rule
before the first reset. Every gating assertion left the RTL at commit 2dc54f0, and the locked bench's twelve runs, the
directed cases and the gating runs pass without them (``make gating-runs``, ``make cases``).

