Release 1.0
===========

Release 1.0 is built from commit b5cc85f, which holds the RTL of c9b7370, the testbench of 8dd33f6 and the flow
changes that closed the port timing and brought the flow's timing into line with sign-off's (Lane inputs held to their
column buffer at the top, The flow's timing against sign-off's). Official run 15 built it from a fresh clone with an empty build folder, at
8 threads:

::

   make THREADS=8 gds-top handoff-lane views-top equiv-final-lane equiv-final-top
   make -k -j3 THREADS=8 RECORD=1 RELEASE=1 signoff
   make handoff

The build took 1,247 s, and every stage's log names commit b5cc85f. The top's layout came out as that of the last
trial of the flow (E6), with the same figures at every stage.

The second command ran for 449 s. Sign-off 1.6d stopped at once at both levels with

::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

because a release run compares the figures with runs/signoff.csv and does not write it, while ``RECORD=1`` asked it
to. The project's own checks and the directed cases in ``make signoff`` ran to the end and passed, and ``make
handoff`` then failed as it must, on the missing sign-off reports. The Makefile now refuses the two switches together
(commit 5f6d5bc). The whole sign-off was then run again on the same build and the same checkout, with the release bars
alone:

::

   make -k -j3 THREADS=8 RELEASE=1 signoff

The partition's run ended after 1,038 s, and the top's run, which reads it, after 2,130 s more. The project's own
checks and the directed cases ran again beside them, with the same results.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup
     - Hold
     - Groups failed or open
   * - ``plover_lane``
     - ``SIGNOFF PASS``
     - +1.1 ps
     - +1.2 ps
     - none
   * - ``plover_top``
     - ``SIGNOFF FAIL``, then ``SIGNOFF PASS`` on the repeated run
     - +18.4 ps
     - +4.2 ps
     - record (fail), then none

The top's levels check read the partition's passing run, and its power and IR checks counted each partition at the
power of that run. In both bench checks and both gate simulation checks the drift run (``+test=drift``) passes with
37,688 cycles, on the RTL and on the synthesized and final netlists of each level from three random starts and from
all ones.

The partition's report ends:

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 17 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  grid         7 of 7 items passed, 29 s
   PASS  design       14 of 14 items passed, 38 s
   PASS  parasitics   3 of 3 items passed, 142 s
   PASS  electrical   13 of 13 items passed, 143 s
   PASS  corners      11 of 11 items passed, 148 s
   PASS  slack        30 of 30 items passed, 149 s
   PASS  crossings    10 of 10 items passed, 151 s
   PASS  lvs          7 of 7 items passed, 179 s
   PASS  equiv        5 of 5 items passed, 247 s
   PASS  rtl          6 of 6 items passed, 442 s
   PASS  routing      6 of 6 items passed, 565 s
   PASS  bench        17 of 17 items passed, 574 s
   PASS  constrained  19 of 19 items passed, 674 s
   PASS  clocks       13 of 13 items passed, 674 s
   PASS  exceptions   3 of 3 items passed, 674 s
   PASS  sdc          24 of 24 items passed, 674 s
   PASS  coverage     3 of 3 items passed, 704 s
   PASS  drc          3 of 3 items passed, 726 s
   PASS  power        5 of 5 items passed, 737 s
   PASS  gatesim      24 of 24 items passed, 756 s
   PASS  ir           2 of 2 items passed, 785 s
   PASS  mutants      2 of 2 items passed, 1038 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS plover_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's report ends:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  grid         7 of 7 items passed, 35 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  parasitics   3 of 3 items passed, 286 s
   PASS  electrical   13 of 13 items passed, 286 s
   PASS  slack        36 of 36 items passed, 288 s
   PASS  corners      11 of 11 items passed, 288 s
   PASS  equiv        6 of 6 items passed, 376 s
   PASS  macros       11 of 11 items passed, 379 s
   PASS  crossings    6 of 6 items passed, 410 s
   PASS  lvs          7 of 7 items passed, 533 s
   PASS  bench        20 of 20 items passed, 601 s
   PASS  coverage     3 of 3 items passed, 653 s
   PASS  power        8 of 8 items passed, 759 s
   PASS  routing      6 of 6 items passed, 848 s
   PASS  rtl          6 of 6 items passed, 860 s
   PASS  ir           2 of 2 items passed, 964 s
   PASS  clocks       10 of 10 items passed, 1087 s
   PASS  exceptions   3 of 3 items passed, 1087 s
   PASS  constrained  19 of 19 items passed, 1088 s
   PASS  sdc          27 of 27 items passed, 1088 s
   PASS  gatesim      24 of 24 items passed, 1109 s
   PASS  drc          3 of 3 items passed, 1746 s
   PASS  mutants      2 of 2 items passed, 2130 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       17 of 19 items passed, 0 s
           fail power_mw: 161.33, recorded as 56.232 (within 1.12)
           fail wire_length_um: 3.824e+05, recorded as 3.7369e+05 (within 7.47e+03)
   SIGNOFF FAIL plover_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``plover_lane``
     - ``plover_top``
   * - Cells at synthesis, placement and routing
     - 35,911, 37,493 and 38,986
     - 42,945, 47,171 and 53,157
   * - Standard-cell area, routed
     - 6,180.9 um2, 67.1% of the core
     - 8,034.9 um2, 60.9% of its own region (17,051 um2)
   * - Die
     - 138.24 by 70.20 um
     - 196.45 by 289.71 um (56,914 um2)
   * - Flow slack, setup and hold, last stage
     - +0.4 and +0.2 ps after routing
     - +0.2 and +3.3 ps after the ECO stage
   * - Global routing, gcell edges over capacity
     - 8
     - 30
   * - Router violations
     - 0
     - 0
   * - Final netlist against the RTL
     - equivalent
     - equivalent

The top's die is 0.11 um narrower than that of run 14, because the flow derives its width from the synthesized area,
which commit c9b7370 changed. It stays within the locked die area of 56,946.0 um2.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run 15
   * - Flat timing (``make check-flat-timing``)
     - pass. ``func`` SS setup +3.2 ps and hold +21.5 ps, ``func`` FF hold +4.3 ps, ``shift`` FF hold +6.9 ps
   * - Insertion and skew (``make check-clocks``), SS, TT and FF in both modes
     - pass. At SS ``core_clk`` latest 593.9 ps, skew 94.6 ps, ``lane_clk`` 607.6 and 40.1 ps, ``test_clk`` 594.4 and
       95.9 ps
   * - Gray buses (``make check-gray``)
     - pass. ``tb_gray`` 18.7 ps in the partition, 96.4 ps flat into ``u_lane0`` against 100 ps
   * - Utilization, SLVT share and floorplan targets
     - pass. 67.1% and 60.9%, SLVT 14.4% over all levels
   * - Sample-word copies (``make check-copies``)
     - pass. 85 registers in the synthesized and the final partition netlists
   * - Port timing against the neighbours' clock (``make port-timing``)
     - pass at SS, TT and FF at both levels. At SS ``lane_hs`` +44.5 ps and more, ``cfg_data`` +1.2 ps, partition
       ``hs`` +7.5 ps
   * - The top's views against flat timing (``make view-timing``)
     - pass. 3.1 ps at SS and 1.4 ps at FF at worst, 1,822 port figures a corner
   * - Scan shift and four-state reset on the final netlists (``make scan-shift reset-x``)
     - pass
   * - Directed cases (``make cases-listed``)
     - 14 pass, and ``two_sot_queue`` fails its listed check only

Record and repeated top run
---------------------------

The top's first release run failed only its record check, which compares the main figures with runs/signoff.csv.
That file still held run 14's figures, whose top run had overlapped the partition's and counted each partition at its
view's power:

::

   FAIL  record       17 of 19 items passed, 0 s
           fail power_mw: 161.33, recorded as 56.232 (within 1.12)
           fail wire_length_um: 3.824e+05, recorded as 3.7369e+05 (within 7.47e+03)

Sign-off's power and routing checks were run alone on the same build with ``--record`` (out folder
build/signoff/record_top), which renewed those two figures, and runs/signoff.csv was committed (b24b594). The top's
whole release run was then repeated on the same build at commit eca119a, which adds only records, layout pictures,
directed cases and a make guard to b5cc85f, none of them an input of the layout (``signoff run -j 14 --release
signoff/plover_top.toml -D build=build/plover_top -D lane=build/plover_lane --out build/signoff/plover_top``, 1,502 s
to its last check). It read the partition's passing run for its levels check. Its report ends:

::

   PASS  drc          3 of 3 items passed, 1238 s
   PASS  mutants      2 of 2 items passed, 1502 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS plover_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 is therefore commit eca119a, with the layout built from b5cc85f, and both levels are signed off.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of ccbdb65, which holds the release and these records, in
1,656 s at the default thread counts (8 for the flow, 6 for the sign-off checks beside it).

Package
-------

``make handoff`` on the build, after the repeated top run, gathered 58 files and ended ``HANDOFF PASS: 0 faults``. The
manifest (build/handoff/MANIFEST.txt, not committed) opens with:

::

   plover_lane: SIGNOFF PASS (sign-off 1.6d)
   plover_top: SIGNOFF PASS (sign-off 1.6d)

It names, for each file, the make target and commit that wrote it (b5cc85f for every layout file and view), the
sign-off report that covers it and its SHA-256. ``make integration-tables`` then wrote the tables of the integration
notes from this package.

Not run or still open
---------------------

- The directed case ``two_sot_queue`` stays a listed miss, outside the specification's link timing (signoff/pending).
- The flat ``tb_gray`` spread into ``u_lane0`` came to 96.4 ps against 100 ps, where run 14 read 73.6 ps at worst.
  The partition's placement and its crossing registers are those of run 14. The cause, traced later, is bit 5's top inverter (run record Flat tb_gray spread into u_lane0), and release 1.1 swaps it.
- The directed cases ``settings_hold`` (outside the link timing) and ``sot_time_extend`` (bursts lost at the wrap of the
  48-bit timebase, 3.47 hours after a core reset) were written after the release build and stay listed misses, with
  their rows in signoff/pending. No RTL change was made for them.
- The top's die is 196.45 um wide, derived from its synthesized area, where run 14's outline was 196.56 um. The die
  area goal (56,946.0 um2) holds at 56,914 um2.
