Release 1.2
===========

Release 1.2 is commit 0d623c7: release 1.0's partition, release 1.0's top and release 1.1's ECO, all unchanged, and a
second functional ECO of the top (``plover_top_eco2``) on release 1.1's routed database for the directed cases
``lane0_reset_sot`` and ``lane_reset_sot`` (run records Release 1.2 ECO on the RTL and Release 1.2 ECO layout).

Record run
----------

The ECO's figures were new to runs/signoff.csv, so sign-off of ``plover_top_eco2`` ran first with ``--record`` in a
run of its own (``signoff run -j 10 --record signoff/plover_top_eco2.toml``, 1,736 s, at commit 4655422), on layout 5
in a clone whose make found every stage up to date. It ended ``SIGNOFF PASS plover_top_eco2: 30 passed`` with setup
+2.89 ps, hold +1.92 ps and 161.67 mW, and wrote 17 figures. Commit 6730463 holds them.

Official run 17
---------------

A fresh clone of 0d623c7 with an empty build folder, then one command:

::

   make -k -j3 THREADS=8 RELEASE=1 signoff      # 7,355 s, exit 0

The run built the partition, release 1.0's top and both ECOs, ran sign-off 1.6d on each in that order, the project's
checks on each top database, the scan shift and reset simulations, the directed cases on the three RTLs and on both
ECOs' netlists, and gathered the hand-off package. Release 1.0's top and release 1.1's ECO came out equal byte for byte
to official run 16's (``final.def``, ``final.v``), and release 1.2's ECO equal to the record run's.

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
   * - plover_top_eco2
     - ``SIGNOFF PASS``, 31 groups
     - +2.89 ps, +1.92 ps

Lines from release 1.2's report:

::

   PASS  frozen       7 of 7 items passed
         note: placement: frozen.except allows 676 changes
   PASS  equiv        6 of 6 items passed
   PASS  goals        6 of 6 items passed
         cells_added 991 (at most 1700), cells_removed 676 (at most 1118),
         cells_moved 0 (at most 0), nets_rerouted 2362 (at most 6093)
   PASS  mutants      all 26 of 30 caught, control 17 of 20 caught
   PASS  record       19 of 19 items passed
   SIGNOFF PASS plover_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

The project's checks on release 1.2's database, all passing: flat timing (setup +2.6 ps and hold +5.6 ps at SS in
``func``, hold +2.0 ps at FF), insertion and skew (``core_clk`` 597.7 ps and 94.9 ps, ``test_clk`` 598.0 ps and 97.5
ps), the Gray buses (``tb_gray`` 72.3 ps into ``u_lane0``, 78.9 ps at worst, against 100 ps), SLVT 12.0%, the top
region's utilization 61.9%, scan shift through all 80 chains, the four-state reset, port timing at SS, TT and FF, and
the views against flat timing (4.2 ps at SS, 2.3 ps at FF). The directed cases: release 1.0's RTL ``make
cases-listed`` 15 pass and 5 with listed misses; release 1.1's copy ``make cases-eco`` 18 pass and 2 with listed
misses; release 1.2's copy ``make cases-eco2`` 20 pass with nothing listed; release 1.1's netlist ``make
cases-eco-gates`` passes with the four probes listed as ``eco-gates:*``; release 1.2's netlist ``make cases-eco2-gates``
passes ``lane0_reset_sot`` (53 checks), ``lane_reset_sot`` (16,411 checks) and the drift run (37,688 cycles). The long
stall, the extra resets and the drift run pass on the 01 to 05 copy (``make sims-eco2``).

Hand-off
--------

The last step of the same command gathered the package from release 1.2's database and the partition's views:

::

   58 of 58 files in build/handoff, manifest build/handoff/MANIFEST.txt
   HANDOFF PASS: 0 faults
   plover_top from the functional ECO, database build/plover_top_eco2: SIGNOFF PASS in build/signoff/plover_top_eco2

``make integration-tables`` then wrote the tables of the integration notes from it.

CI
--

On a clean clone of 0d623c7 with an empty HOME, ``bash .ci/run`` passed in 2,661 s at ``THREADS=4`` and
``CI_SIGNOFF_THREADS=3``, beside official run 17 on the same machine. A rehearsal on 8301c24, which differs from the
release in directed-case sweeps and records, passed in 3,095 s at the default threads while the record run and
official run 17 shared the machine, at a lower priority. No CI at the default threads on an idle machine was run for
release 1.2. Its new parts are release 1.2's ECO through detailed routing and its equivalence, the directed cases on
the 01 to 05 copy and ``make sims-eco2``, and the sign-off checks of CI now take release 1.2's RTL.

Not run or not met
------------------

- Release 1.2's worst setup (+2.89 ps) is under release 1.1's (+6.05 ps); every lower path is traced to the ECO's
  routes in the run record Release 1.2 ECO layout.
- The directed cases do not tell an ECO netlist that lacks the head valid part of the patch on trigger lanes 2 and 3;
  only equivalence does.
- The interface row for an early lane ready again by the trigger path's first running cycle was not reached.
- The weakness of the modulo compare after a long hold of the stream path has no directed case.
