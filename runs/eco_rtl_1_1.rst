Release 1.1 ECO on the RTL
==========================

Release 1.0 (RTL of c9b7370) fails three directed cases, each a listed miss with its row in signoff/pending. We fixed
them as patches in eco/, which make applies to a copy of rtl/ and tb/ (build/eco/src), and ran every simulation check
of the top on that copy. The RTL of release 1.0 is untouched, so make still rebuilds it, and its ``make cases-listed``
passes as before.

Causes and fixes
----------------

``sot_time_extend`` lost bursts at the timebase's wrap because the stream path's window check added the window to the
earliest SOT time in 48 bits. Patch 01 compares times modulo 2\ :sup:`48` in the same two 24-bit halves and picks the
earliest time by the check's lane mask instead of an all-ones time. It adds no register.

``settings_hold`` kept the trigger path's hold of the lane set and protocol after lane 0's queue refused the burst's SOT
byte. Patch 02 ends the hold on that refusal, which never comes before its own burst's time word nor after the next
one's. It adds no register.

``two_sot_queue`` tested an older SOT byte with a newer SOT word's tag. Patch 03 tests a lane's SOT byte only while it
is the lane's newest, drops an older one, and restarts the wait when it does. It adds 20 registers. Patch 04 extends
``two_sot_queue`` with the next SOT word 249 to 269 cycles after the lone one, which the review of the plan showed
(Plover-CDR design review, Release 1.1 ECO, E4). Before the restart the four trials from 260 cycles failed:

::

   CHECK two_sot_queue.late_zero48_next_marks FAIL: packet 1 (header 1400182b) should raise slots 10, trigger 0 of 0
   CHECK two_sot_queue.late_zero54_next_marks FAIL: packet 1 (header 1b0018eb) should raise slots 10, trigger 0 of 0

Each case after each patch (simulator, directed case bench):

.. list-table::
   :header-rows: 1

   * - RTL
     - ``sot_time_extend``
     - ``settings_hold``
     - ``two_sot_queue``
   * - Release 1.0
     - 6 of 113 checks fail
     - 4 of 34 fail
     - 1 of 8 fails (9 of 40 with patch 04's trials)
   * - Patch 01
     - pass
     - 4 of 34 fail
     - 1 of 8 fails
   * - Patches 01 and 02
     - pass
     - pass
     - 1 of 8 fails
   * - Patches 01 to 03, before the wait restart
     - pass
     - pass
     - 4 of 40 fail
   * - Patches 01 to 04
     - pass, 113 checks
     - pass, 34 checks
     - pass, 40 checks

Runs on the patched copy
------------------------

- ``make cases CASES_SOURCE=build/eco/src``: 18 pass, no listed misses, before the case ``lane0_reset_sot`` was added.
  With it, ``make cases-eco`` (the copy judged by tests/bench_cases/misses_eco.txt) gives 18 pass and 1 with listed
  misses, since that case fails on both RTLs (its row in signoff/pending). ``make cases-bad`` on the copy passes, so every
  check, the new ones too, is seen to fail once. ``make cases-listed`` on the copy fails, as it must, because the
  eleven listed checks pass.
- ``make long-stall`` and ``make extra-resets`` on the copy pass. ``extra-core_sot`` keeps the same 57 of 123 bursts as
  on release 1.0.
- Equivalence of synthesis against the patched RTL (``make equiv-top`` on a checkout whose rtl/ is the copy):
  equivalent. Synthesis counts 10,095 registers against 10,075 for release 1.0.
- Sign-off ``--only lock,design,bench,coverage,mutants`` with a scratch configuration whose design file points at the
  copy: see the table below.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0, official run 15
     - Patched copy
   * - bench (12 runs)
     - 20 of 20 items
     - 20 of 20 items
   * - coverage
     - 3 of 3 items
     - 3 of 3 items
   * - mutants, whole draw
     - 26 of 30
     - 26 of 30, the same 30 mutants and the same 4 survivors
   * - mutants, control draw
     - 18 of 20
     - 17 of 20

The new branches on a refused SOT byte are not reached by the 12 runs of the sign-off bench, only by ``settings_hold``
(coverage lists both). The draw met none of the new lines. Its control part changed by two mutants in unchanged logic
of the trigger lane, one caught and one that survives:

::

   note: survivor 92 (control): ../build/eco/src/rtl/top_trigger_lane.sv:84: u_trigger.g_lane_bytes[1].u_lane_bytes.overflow stuck at 1 in '!overflow', in the logic of u_trigger.g_lane_bytes[1].u_lane_bytes.start_waiting

It loses the start flag of an SOT word that holds no whole byte and no EOT. The packer closes a word after 10 lane
cycles, which carry at least 10 bits at 1.5 Gb/s, so no word at a supported rate reaches it. It has no new test yet.
The mutants took 1,249 s on 4 jobs.

Timing
------

No layout was made here. The changed endpoints had these setup slacks at SS in official run 15 (sign-off's extraction,
read again with the func SDC):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Slack (ps)
     - Change
   * - ``u_stream.u_deskew`` upper-half compares
     - 36.6
     - sign of a 24-bit difference for an unsigned compare, same borrow chain
   * - ``u_stream.u_deskew`` lower-half compares
     - 29.1
     - the lane mask no longer sits in front of them
   * - ``u_stream.u_deskew.time_01``, ``time_23``, ``time_min``
     - 145.8
     - one more term of mask bits in the select
   * - ``u_trigger.u_align.start_held``
     - 145.6
     - refusal term
   * - ``u_trigger.u_align.wait_timer``
     - 115.4
     - stale term in its clear
   * - Trigger lane queues (read pointer, free count, head flags)
     - 38.0
     - one more input in the idle pop, from a 4-bit compare of two registers

Timed without wires, the synthesis netlists of the two RTLs put the changed endpoints from 63 ps lower to 155 ps higher,
none below 54 ps. That is within the spread between two syntheses: unchanged parts moved as much (``u_stream.u_parser``
from 40.1 to 19.5 ps, ``u_stream.u_fifo0`` from 3.2 to 17.6 ps). The routed ECO's sign-off timing decides.

Not run
-------

Gate simulation, scan shift and every layout check, which belong to the layout ECO (run record Release 1.1 ECO layout,
and official run 16 in the README). A directed case for the weakness of the modulo compare after a hold of the stream
path longer than 1.74 hours. The case with a lane reset right after lane 0's SOT word was written after these runs
(``lane0_reset_sot``) and fails on both RTLs.
