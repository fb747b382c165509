Configuration port slice, output beats and the tracker's shift
==============================================================

On official run 12 (commit 4c0eb6b) the project's port timing against the neighbours' 640 ps clock failed at SS on
every input of the configuration and output interfaces (``make port-timing``, build/ports_run12):

::

   cfg_data   core_clk  input  32  553.5  640.0  -24.3  138.3  setup cfg_data[15] to u_config.shadow_value[1][15]$_SDFFE_PP0P_/D
   cfg_last   core_clk  input   1  553.5  640.0  -18.2  139.5  setup cfg_last to u_config.state[0]$_SDFFE_PP0P_/D
   cfg_valid  core_clk  input   1  553.5  640.0  -24.9  136.2  setup cfg_valid to u_config.state[0]$_SDFFE_PP0P_/D
   out_ready  core_clk  input   1  553.5  640.0  -19.7  178.3  setup out_ready to u_stream.u_output.skid_data[46]$_DFFE_PP_/D

Cause
-----

The configuration inputs went through the packet decoder's state logic before their first flop, and ``out_ready``
through the enable tree of the output register and its skid register, about 260 loads. After synthesis, timed with
ideal clocks and no input delay, the paths were 5 to 6 cells long:

.. list-table::
   :header-rows: 1

   * - Port
     - Path to the first flop after synthesis
   * - ``cfg_valid``
     - 6 cells, 270.7 ps, to ``u_config.counter``
   * - ``cfg_last``
     - 6 cells, 220.3 ps, to ``u_config.state[0]``
   * - ``cfg_data``
     - 5 cells, 254.8 ps, to ``u_config.counter``
   * - ``out_ready``
     - 5 cells, 318.7 ps, through the enables of ``out_bytes`` and the skid register

The hold buffers that the own-mean hold check at FF asks for on each input came on top of that logic.

Fix
---

Commit 3e80f78 changes the RTL at both ports.

- The configuration words enter a two-entry input buffer through one load multiplexer, and ``cfg_ready`` comes from a
  flop. It is low only while both entries hold a word. The decoder reads the buffer's head, so it takes each word one
  cycle after the port accepts it. The trigger slots now take effect two cycles after the last word is accepted (was
  one), and a ``TRACKER`` write reaches an idle lane within 11 core cycles (was 10). The specification and the
  interface note were changed with the RTL.
- The output register and its skid register became two beat registers used in turn, with the ports multiplexed
  between them. ``out_ready`` now reaches ``head_valid``, ``full``, eight equal copies of the read select and the
  packet counter, about 11 flops. Port behaviour while ``out_valid`` is high is the same cycle for cycle.

A first form of the output stage took ``push_ok`` as a gate of the two beat flags. It feeds ``chunk_ready``, which the
parser's advance waits on, and the parser's path fell from +179 to -10 ps in a timing estimate with ideal clocks.
``push_ok`` is therefore a flop (``full``) again. Writing the buffer's reset into both next states, so that
``cfg_valid`` would be the last select, gave a byte-identical netlist and was dropped.

The change was checked before it was committed:

- A simulation of the old and the new output stage side by side, 400,000 random cycles with random resets and
  ``out_ready`` shares, showed no difference in any handshake or in any beat field while ``out_valid`` was high. A
  planted fault (``out_tag`` taken from the write select) gave 55,380 differences.
- The old and the new decoder, fed 8,004 random words (writes with early ends and extra words, reads with trailing
  words, unknown opcodes, random gaps), gave the same 2,134 status beats, 596 register changes, 694 slot commits and
  326 tracker values. A planted fault made all three sequences differ.
- Sign-off's design, bench and coverage checks at the top (``--only design,bench``, then ``--only coverage``, scratch
  out folders build/trials_ports5/bench_top and cov_top): every one of the 12 runs passes, coverage 97.30% of lines and
  96.63% of branches. The synthesized netlist is equivalent to the RTL, and the four-state reset check passes.
- Nine hand mutants of the new logic against the config, reset_alone, reset_together and stall runs (a scratch script
  that swaps one RTL file in sign-off's bench build, build/trials_ports5/mut/mutants.log). Eight were caught. The ninth,
  an input entry that is not cleared by reset, behaves the same for any reset of 2 cycles or more, because the decoder
  drains the entries while its own registers are held in reset.

The tracker's proportional shift
--------------------------------

The same commit changes one line of ``lane_tracker``. The proportional shift amount (the ``TRACKER`` field plus 3) was
added in 4 bits, so the shifts 13 to 15 wrapped to 0 to 2, which is a step of a quarter of a UI and more. The
testbench work found it as bit errors on a clean 2.8125 Gb/s line at shift 15, and the amount is now added in 5 bits,
so every value from 0 to 15 behaves as the specification says. The bench's ``line`` run now holds a sweep at 2.8125 Gb/s
with both shifts at 15 (run record Mutant draws), which fails on the old line and passes on the new.

Results
-------

.. list-table:: Slack against the neighbours' clock at SS, ps
   :header-rows: 1

   * - Port
     - Run 12, placed
     - 3e80f78, placed
     - Run 12, routed
     - 3e80f78 routed on the flow of ddfdc36
     - Official run 14, routed
   * - ``cfg_valid``
     - -41.2
     - +34.2
     - -24.9
     - -21.7
     - +1.7
   * - ``cfg_data``
     - -36.0
     - +104.1
     - -24.3
     - -25.1
     - +1.2
   * - ``cfg_last``
     - -13.8
     - +111.8
     - -18.2
     - -17.7
     - +5.3
   * - ``out_ready``
     - +17.1
     - +54.3
     - -19.7
     - -21.2
     - +24.3

The placed columns come from the port check at SS with planned ideal trees of 553 ps (run 12's routed mean), on run
12's placement and on a scratch placement of the new RTL. The routed column on the older flow (scratch build
build/trials_ports5/b2, port check in build/trials_ports5/ports_routed) shows that the RTL alone did not close the check.
Hold repair padded every short input path to the same floor, four to six hold buffers of 115 to 156 ps at SS, and the
new port registers sat on an early leaf (518 ps against a mean of 559.7 ps). The ports closed only with the top flow of
commit 5fb47e9, which gives these inputs the neighbours' later launch in the flow constraints (run record Top clock
trim on sign-off's parasitics). Official run 14 is that commit, rebuilt whole at 8 threads, and its port check ran in
build/ports_run14. After the change the logic from ``cfg_*`` to the first flop is 1 to 3 cells and ``out_ready``'s 4.

Not checked and still open
--------------------------

- No bench case has configuration words in the input buffer when a core reset takes effect.
- The logs of the runs that failed on the old tracker line (the clean 2.8125 Gb/s line at shift 15 and the held sweep)
  were not kept. The sweep in ``+test=line`` is the standing check.
- The synthesis estimate of the top, with ideal clocks before any repair, is worse on paths that the change did not
  touch: WNS -232.4 ps against run 12's -145.0 ps on the scratch synthesis, -200.0 ps on run 14. Placement repairs it
  (run 14 placed +24.9 ps against run 12's +27.9 ps). The cause was not traced.
- ``cfg_valid`` reaches its flops through 3 cells, not a bare multiplexer, and its window between the neighbours'
  setup at SS and the own-mean hold at FF is narrow (+1.7 ps on run 14).
