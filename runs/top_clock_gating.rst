Clock gating of the top
=======================

Release 1.2's top clocked every one of its 10,095 flops in every core cycle, and a flop draws 1.6 to 1.7 uW at its
clock pin whether its data moves or not (official run 17, per-instance power). The specification's Power section,
subsection Top, plans eight measures that gate the banks which the workload leaves idle. This record covers their RTL
and the checks run on it. The layout, sign-off's power check and the gate-level runs come with the layout's own
record.

The change
----------

The RTL adds 207 gates, each ``plover_icg`` with its test enable on ``scan_en``, over 5,949 flops:

=======  ==================================================================  =====  ======
Measure  Banks                                                               Gates   Flops
=======  ==================================================================  =====  ======
T1       ``u_config``: slots, shadows, counters, hold, settings, status,        30   1,553
         input entries
T2       ``u_marks`` rows                                                       36   1,152
T3       trigger lane queues, every entry                                       64   1,024
T4       header tracker's tag ring, every entry                                 15     360
T5       stream lane byte buffers and lane 0's tags                             32     448
T6       byte assemblers: the stream path's input registers, and the            20     676
         leftover and output registers of both paths
T7       FIFOs' head word and second queued word                                 8     512
T8       output beats' data and tag                                              2     224
=======  ==================================================================  =====  ======

Each enable is the bank's load condition of release 1.2, with ``!rst_n`` where the bank has a synchronous reset, so in
T1 to T5, T7 and T8 every register holds release 1.2's value in every cycle. T6 gates the stream path's assembler input
registers by a valid word and every assembler's output register by a valid group, so their held values differ from
release 1.2's only while the valid flag is low, when nothing reads them. The trigger path's assemblers first had their
input registers gated too, by the partition's ``word_valid``. The plan's review showed that this enable has no top
register in front of it, so its gate would be timed against the gate's early clock pin within the partition's output
budget, and those four registers went back to the free clock (design review, Release 1.3 power). A bank that a gate opens as a whole keeps its inner select: the counters'
increment and the mark queue's column. The register names that the directed cases read or force (``counter``, ``hold``,
``pending``, ``entry_start`` and the others) are kept, and the counters stay one variable written by one process, so
that a forced value stays until the next event.

Checks on the RTL
-----------------

All on the gated RTL of 207 gates, on the release 1.3 tree with the partition's gated RTL beside it (``make`` with
``THREADS=2 SIM_THREADS=2``):

================================================  ==========================================================
Check                                             Result
================================================  ==========================================================
sign-off ``--only design,bench,coverage``         PASS, design 14 of 14, bench 20 of 20, coverage 3 of 3
bench figures                                     ``bench_line_gbps`` 18.0, ``bench_cycles`` 11,348,
                                                  ``bench_lock_ui`` 62.3, ``bench_trigger_latency_cycles``
                                                  29.1, each equal to official run 17's
``make cases`` (strict)                           21 pass, none listed
``make long-stall``                               PASS, 1,103,033 cycles
``make extra-resets``                             ``lane_access``, ``reset_overlap``, ``core_sot`` PASS
``make reset-x``, ``reset-x-inputs``              PASS, 0 misses
``make lock-scan``                                PASS, 768 bursts, 0 late, worst 36.6 UI
``make check-copies``                             PASS before the review (release 1.2's partition netlists)
``make reset-x-bad``, ``lock-scan-bad``           PASS before the review (each fails as expected)
``make long-stall-bad``                           FAIL before the review, see below
================================================  ==========================================================

``long-stall-bad`` runs the long stall on a copy of the stream path with the plan's tag extension, which the locked
tests/cases folder keeps as a whole ``top_stream.sv`` of release 1.2. That copy does not connect the new ``scan_en``
ports of the assemblers, byte buffers, mark queue and output, so the gates' test enables float, and in the four-state
simulation the gated banks go unknown. The run fails, but not in the expected way:

::

   MISS expected line not seen: ERROR burst 2 packet 14: out_tag
   MISS expected line not seen: ERROR burst 2 packet 21: out_tag
   CHECK long_stall_bad FAIL

The fixture cannot change, so the make rule has to build the bad copy from today's stream path with the tag
extension applied. That is open.

Every output against release 1.2
--------------------------------

To check the claim that every port keeps release 1.2's value in every cycle, we ran the gated top and release 1.2's
top (the fold, commit ``73276e1``) side by side under one wrapper with the top's ports, fed by the same inputs, and
compared every output port at each falling edge of ``core_clk`` and ``test_clk``. The wrapper and the renamed copies
were built in a scratch folder and are not in the repository. These runs were made before the review, on the RTL of
211 gates with release 1.2's partition.

=========================================  ===========  ==========
Bench run                                  Compares     Mismatches
=========================================  ===========  ==========
locked bench, 12 runs                      404,288      0
extra bench ``lane_access``                62,798       0
extra bench ``reset_overlap``              100,885      0
extra bench ``core_sot``                   273,026      0
extra bench ``long_stall``                 1,259,908    0
=========================================  ===========  ==========

The same comparison on a copy whose output beat gates opened on every push, not only on a push into their own beat,
gave 15,246 mismatches in the workload run, and the bench failed there too. The directed cases were not run under the
wrapper, because they read signals inside ``dut``.

Synthesis
---------

Synthesis of the top with the flow's script and settings (release 1.2's partition views, two threads), before and
after:

=====================================  ===============  =============
Figure                                 Release 1.2 RTL  Gated RTL
=====================================  ===============  =============
cells                                  42,986           37,372
registers                              10,095           10,095
area (um2)                             33,245.7         32,643.7
clock gates (ICGx1)                    8                215
estimated miss of the 711 ps clock     114 ps           103 ps
worst enable of a gate, ideal clocks                    +121.9 ps
worst data path, ideal clocks          -1.9 ps          -14.6 ps
=====================================  ===============  =============

Most of the 5,614 cells and 602 um2 are the hold multiplexers that the gates replace, though we did not count them
one by one. The estimated miss is synthesis's own estimate with ports and wires, on the output port path from
``u_output.read_select`` in both, and it moves with small changes of the netlist. The two lines below it come from a
static timing run of each netlist at SS with ideal clocks and no wires. The worst enable is ``u_fifo3.u_icg_next``,
from the FIFO's ``used`` count. The worst data path ends at a FIFO's ``used`` count in release 1.2's netlist and at the
trigger aligner's ``distance`` in the gated one, both in logic that the gating does not change, so the 13 ps between
them is the spread of this unwired estimate between two syntheses. The tree behind each gate will take part of the
enable's margin in the layout.

Estimate of the saving
----------------------

A simulation of the workload run on the gated RTL counted the cycles in which each gate was open. With each bank's
power from official run 17's per-instance figures, less 0.78 uW for each gate, this is an estimate, not a sign-off
figure:

=======  ===========  =============  ===========
Measure  Run 17 (mW)  Open (flops)   Saving (mW)
=======  ===========  =============  ===========
T1       2.64         2.34%          2.56
T2       1.96         0.01%          1.93
T3       1.64         1.75%          1.56
T4       0.58         7.43%          0.53
T5       0.72         3.25%          0.67
T6       1.11         6.69%          1.02
T7       0.87         3.53%          0.83
T8       0.37         6.56%          0.34
All      9.89                        9.44
=======  ===========  =============  ===========

From 27.25 mW, that puts the top's own logic near 17.8 mW against the goal of 21.0 mW, before any saving in the
tree's leaves behind the gates (up to about 3.9 mW more).

Not run
-------

No layout of the gated top, so no sign-off power, clock-gating timing with a tree, insertion or skew through the gates.
No equivalence of a netlist, gate simulation, scan shift, coverage or mutants. ``long-stall-bad`` fails as above.
