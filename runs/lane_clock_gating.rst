Clock gating of the partition
=============================

Release 1.3 gates the partition's registers wherever release 1.2 clocked them for nothing, as the specification's
Power section (Partition) designs it. The RTL has 29 clock gates, every one a ``plover_icg`` with ``scan_en`` on its
test enable. No port, name or pin of ``plover_lane`` changed, and ``u_winner``'s ``stream_start``, ``burst_locked``
and ``winner`` keep their names.

.. list-table:: Gates and their clocked share in the workload (RTL, ``u_lane0``)
   :header-rows: 1

   * - Gate
     - Bank
     - Flops
     - Clocked
   * - ``g_tracker[k].u_tracker_gate`` (10)
     - tracker and sync search
     - 6,951
     - 14,930 of 113,460 tracker-cycles (13.2%)
   * - ``g_pair[p].u_copy_gate`` (5)
     - sample copy
     - 85
     - 11,435 of 56,730 pair-cycles (20.2%)
   * - ``u_winner.u_rank_gate``
     - order, positions, rank counts
     - 297
     - 12 of 11,346 cycles
   * - ``u_elastic.g_word[i].u_word_gate`` (8)
     - storage
     - 512
     - 798 writes
   * - ``u_elastic.u_output_gate``
     - output register (``core_clk``)
     - 64
     - 798 of 11,348 cycles
   * - ``u_packer.u_word_gate``
     - output word
     - 64
     - 798 of 11,346 cycles
   * - ``u_packer.u_open_gate``
     - open word
     - 68
     - 7,956 of 11,346 cycles
   * - ``u_settings.u_capture_gate``
     - captured bus
     - 32
     - 3 loads
   * - ``u_settings.u_settings_gate``
     - settings registers
     - 32
     - 19 cycles (3 loads and the reset)

Design choices
--------------

- A tracker is seeded in one window around the LP exit, from LP-00 at the LP filter's input to 4 cycles after the burst
  opens, and not at a settings load or in a lane reset. The settings change for the last time when the burst opens,
  and the window gives the seed pipeline its 3 stages and the grid one more after that. A first draft clocked every
  tracker for 4 cycles at each settings load and while the burst's stop passed the control pipeline. Its outputs were
  the same, but it clocked losers after the burst's end, which the gating check of the issue does not allow.
- A loser is gated from the cycle after the choice and keeps its ``found`` flag and delay line until the next seed
  window. Rather than clock it again after the burst, ``found`` reaches ``u_winner`` through ``found_window``, which
  is ``bits_track`` one cycle later and is low in every cycle in which release 1.2's ``found`` is low.
- Every gate enable is a register or a decode of registers of its own domain. The tracker and pair enables are
  registers (``tracker_clock_on``, ``pair_clock_on``) one cycle ahead of the edges that they pass, so their timing is
  that of a register to a gate.
- The bank gates take release 1.2's own write or load condition, so each removes only edges at which the register
  keeps its value. The packer's open word takes the complement of the idle case, in which release 1.2 changes none of
  those registers.
- ``phase_step`` is 9 bits, which removes the 20 constant registers (run record Constant endpoints of the partition).
- The timebase synchronizer, the control pipeline and the port registers stay on the free clock (0.9 mW in all in
  official run 17).

What was run
------------

All on the gated RTL with its assertions in a working copy, with the simulator at one thread. The lockstep rows
were run before the assertions were added, and the assertions change no register.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Sign-off ``--only design,bench,coverage``
     - pass, ``bench_line_gbps`` 18.0, ``bench_lock_ui`` 62.3 and ``bench_trigger_latency_cycles`` 29.1, as release
       1.2. Coverage 98.0% of lines and 95.9% of branches
   * - ``make cases``
     - 21 pass, none listed, no assertion fired
   * - ``make lock-scan``
     - pass, worst 36.6 UI (``lock_rates``), as release 1.2
   * - ``make reset-x``
     - pass
   * - ``make extra-resets``, ``make long-stall``
     - pass
   * - Synthesis (``make synth-lane``)
     - 36,361 cells, 8,544 registers, 29 clock gates, area 5,251.3 um2 (release 1.2: 35,911, 8,544 and 5,261.3).
       The estimate misses 711 ps by 2 ps on ``u_winner.candidate`` to ``u_winner.winner``, where release 1.2's met it
       by 1 ps
   * - Equivalence, synthesized netlist to RTL (``make equiv-lane``)
     - EQUIVALENT
   * - Lockstep run: release 1.2's partition simulated beside each of the four new ones on the same inputs, every
       output compared at every core clock edge
     - no difference in the twelve runs of the locked testbench, the three runs of ``make extra-resets`` and the 21
       directed cases. In
       ``shift_clocks`` only ``word_data`` differs, while ``scan_en`` is high and ``word_valid`` low, because a gated
       register without its enable multiplexer takes its data input at every edge in shift

The lockstep harness is a scratch probe, not in the repository. On copies with one part of the tracker enable
removed it showed where the locked testbench is weak:

.. list-table:: Locked testbench against the lockstep run on broken copies
   :header-rows: 1

   * - Copy
     - Locked testbench
     - Differing output cycles
   * - ``found`` not masked by ``found_window``
     - fails ``config`` and ``missed_sync``, passes ``workload`` and ``reset_alone``
     - 13,626 in ``config``
   * - trackers clocked from ``r``, not ``r`` - 1 (no ``track_soon``)
     - fails ``missed_sync`` only
     - 736 in ``workload``, 16,819 in ``config``
   * - no seed window
     - fails ``workload``, ``config`` and ``missed_sync``
     - 7,347 in ``workload``
   * - first draft without the clocks after the burst's end
     - passes ``workload``
     - 3,657 in ``workload``

The locked testbench checks the data and not the cycle in which it comes, so a wrong choice of winner or a late
first running cycle can pass it. Every copy above fails at least one run of it.

A gate held open leaves every output as it is, so the locked testbench alone passes it, and such a mutant would
survive sign-off's draw. The gating rules are therefore also assertions in the RTL (specification, Power, Partition,
Tests). Each was seen to fire on a copy with one gate forced:

.. list-table:: Assertions on copies with a gate forced, ``+test=workload``
   :header-rows: 1

   * - Copy
     - First assertion to fire
     - Locked testbench alone
   * - every tracker gate held open
     - ``idle_none`` (and sign-off's bench run fails all twelve runs on it)
     - passes
   * - the winner's gate held shut after the choice
     - ``winner_alone``
     - fails
   * - every pair copy gate held open
     - ``copy_with_trackers``
     - passes
   * - the rank gate held open
     - ``u_winner.rank_held``
     - passes
   * - the packer's word gate held open
     - ``u_packer.word_held``
     - passes
   * - the elastic output gate held open
     - ``u_elastic.output_held``
     - passes, with 40,046 differing output cycles in the lockstep run
   * - the settings capture gate held open
     - ``u_settings.capture_held``, in ``+test=config`` (the workload never changes ``set_data``)
     - passes

Estimate
--------

From official run 17's per-instance power and the clocked shares above, counting only the leaf buffers below each gate,
the measures save about 21.0 mW, which leaves the partition between 4.7 and 5.3 mW with the gates, against the goal
of 12.0 mW. This is an estimate from the
RTL's counts. The figure is sign-off's power check on the first layout.

Not run
-------

- No layout, so no sign-off power, timing of the gate enables (clock-gating checks), insertion or skew through the
  gates, gate simulation or scan shift through the chains.
- No mutant draw and no gating check (the gating check is being written beside this work). The packer's open-word
  gate, the elastic buffer's word gates and the settings register gate have no assertion.

Assertions taken out
--------------------

The assertions above served the locked bench on the RTL only. Sign-off's mutant runs simulate a netlist without
assertions, and its gate simulation of the top runs the partitions' RTL from random and all-ones starts, where the
elastic output rule fired before the first reset in all 24 runs (record run of the top at commit 66d1232). They left
the RTL at commit 2dc54f0. Synthesis of both levels gave the same netlists byte for byte, so no layout changed. The
gating check (run record Gating check of the trackers) holds the tracker rules, and the mutant survivors that only
move a gate's clocked cycles are listed with it (run record Mutant survivors of release 1.3).

