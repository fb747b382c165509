Release 1.1
===========

Release 1.1 is commit eab1dba: release 1.0's partition and top, unchanged, and a functional ECO of the top
(``plover_top_eco``) for the directed cases ``sot_time_extend``, ``settings_hold`` and ``two_sot_queue`` (run records
Release 1.1 ECO on the RTL and Release 1.1 ECO layout).

Record run
----------

The ECO's figures were new to runs/signoff.csv, so sign-off of ``plover_top_eco`` ran first with ``--record`` in a run
of its own (``signoff run -j 14 --record signoff/plover_top_eco.toml``, 1,233 s, at commit 9782aae), on the ECO that
a clone built at 8 threads with the stage of commit edac6aa, on release 1.0's top rebuilt there. It ended ``SIGNOFF PASS plover_top_eco: 30 passed``
with setup +6.05 ps, hold +1.21 ps and 161.63 mW, and wrote 17 figures. Commit eab1dba holds them.

Official run 16
---------------

A fresh clone of eab1dba with an empty build folder, then one command:

::

   make -k -j3 THREADS=8 RELEASE=1 signoff      # 5,313 s, exit 0

The run built the partition, release 1.0's top and the ECO, ran sign-off 1.6d on each in that order, the project's
checks on release 1.0's top and on the ECO's, the scan shift and reset simulations, the directed cases on both RTLs
and on the ECO's netlist, and gathered the hand-off package. Release 1.0's top came out equal byte for byte to official
run 15's (``final.def``, ``final.v``), and the ECO's ``final.def`` equal to the record run's.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, hold
   * - plover_lane
     - ``SIGNOFF PASS``, 28 groups
     - +1.1 ps, +1.2 ps
   * - plover_top
     - ``SIGNOFF PASS``, 30 groups
     - +18.4 ps, +4.2 ps
   * - plover_top_eco
     - ``SIGNOFF PASS``, 31 groups
     - +6.05 ps, +1.21 ps

Lines from the ECO's report:

::

   PASS  frozen       7 of 7 items passed
   PASS  goals        6 of 6 items passed
         cells_added 3772 (at most 4005), cells_removed 1783 (at most 3006),
         cells_moved 517 (at most 626), nets_rerouted 14946 (at most 16398)
   PASS  mutants      all 26 of 30 caught, control 17 of 20 caught
   PASS  record       19 of 19 items passed
   SIGNOFF PASS plover_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The project's checks on the ECO's database, all passing: flat timing (setup +3.2 ps and hold +9.5 ps at SS in
``func``, hold +1.2 ps at FF), insertion and skew (``core_clk`` 598.1 ps and 97.7 ps), the Gray buses (``tb_gray``
72.3 ps into ``u_lane0``, 78.8 ps at worst, against 100 ps), SLVT 11.6%, the top region's utilization 61.7%, scan shift
through all 80 chains with the ECO's 20 new registers, port timing at SS, TT and FF, and the views against flat
timing. The directed cases: release 1.0's RTL ``make cases-listed`` 15 pass and 4 with listed misses; the patched copy
``make cases-eco`` 18 pass and 1 with listed misses (``lane0_reset_sot``); the ECO's netlist ``make cases-eco-gates``
passes with the four probes listed as ``eco-gates:*``, and the drift run passes there in 37,688 cycles.

Hand-off
--------

The last step of the same command gathered the package from the ECO's database and the partition's views:

::

   58 of 58 files in build/handoff, manifest build/handoff/MANIFEST.txt
   HANDOFF PASS: 0 faults
   plover_top from the functional ECO, database build/plover_top_eco: SIGNOFF PASS in build/signoff/plover_top_eco

``make integration-tables`` then wrote the tables of the integration notes from it.

CI
--

On a clean clone of eab1dba with an empty HOME, ``bash .ci/run`` passed in 2,511 s at ``THREADS=4`` and
``CI_SIGNOFF_THREADS=3``, beside official run 16 on the same machine. On a clean clone of bf31948, which adds only
records to eab1dba, it passed in 1,585 s at the default threads (8, with the sign-off checks at 6) on an idle machine,
within the aim of 30 minutes. Its new parts are the ECO through detailed routing and equivalence (``ci-eco``: synthesis
10 s, the ECO stage 305 s, equivalence 15 s at 4 threads) and the directed cases on the patched copy (``cases-eco``).
The ECO's sign-off bench, coverage and mutants are not in CI, only in ``make signoff``.

Not run or not met
------------------

- ``lane0_reset_sot`` fails on both RTLs inside the specification and is not fixed in release 1.1.
- The ECO moved 517 release cells, where an ECO should move none (run record Release 1.1 ECO layout).
- The weakness of the modulo compare after a long hold of the stream path has no directed case.
