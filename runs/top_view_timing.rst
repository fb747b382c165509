The top's timing view against flat timing
=========================================

The chip times the block on the top's own Liberty views (``plover_top_ss.lib`` and the others), which the flow writes
from the routed top with the partitions as their views. Nothing in sign-off reads them, so ``make view-timing`` checks
them against flat timing of the routed levels at SS and FF. Both sessions time every port against each clock alone,
with the clock ideal at the block's pin, no delay outside, no uncertainty and 10 fF on each output, and the flat one
reads the constraints that the views were written from, without the driving cell. A port or a clock tree path passes
when the two agree within 5 ps.

We ran it on copies of official run 14 (layout at 5fb47e9), with the views and parasitics of that run. The first
comparisons showed three differences, each from the way the view is read rather than from the view itself:

- With ideal clocks the timer takes the view's clock tree paths out of its arcs. Every input then read 500 to 520 ps
  less setup slack than flat timing at SS (``cfg_valid`` 494.5 against 1,013.1 ps), about the view's earliest clock
  tree path. The view session now propagates its clocks.
- The view's delays carry no derate, while its checks hold the block's derated paths. The outputs then read 37 to
  44 ps optimistic at SS in both setup and hold (``cfg_ready`` setup -95.1 against -134.7 ps, hold 749.5 against
  712.2 ps), and the clock tree paths 5% short or long. The view session now derates the view's delays by the
  constraints' 5%, as the chip does for every cell, and leaves its checks alone.
- The flat clock tree figures for ``test_clk`` took the latest arrival of any clock at a pin, because the clock muxes
  pass both clocks while ``test_mode`` is free (``test_clk`` latest 589.9 ps flat against 567.8 ps in the view).
  The flat session now sets ``test_mode`` for each clock's mode while it measures the trees.

Two kinds of port are reported but not compared. Flat timing bounds the resets by the constraints' maximum delays from
the port, while the view gives a setup check at the reset synchronizer's first stage (``core_rst_n`` 192.8 ps of slack
to its 350 ps bound, against 978.2 ps in the view). ``test_mode`` and ``scan_en`` are held by case analysis in both
signed-off modes.

.. list-table::
   :header-rows: 1

   * - Step, at SS
     - Misses
     - Largest difference
   * - Ideal clocks, no derate on the view
     - 186
     - +561.9 ps at the inputs (``cfg_data`` hold), +606.1 ps at the outputs (``scan_out`` setup)
   * - Propagated clocks
     - 92
     - +44.4 ps at the outputs (``scan_out`` setup on ``lane_clk2``), +48.0 ps on a clock tree path (``core_clk``
       earliest)
   * - The view's delays derated, resets and mode ports reported apart
     - 12
     - -49.2 ps on a clock tree path (``test_clk`` latest)
   * - ``test_mode`` set for the flat clock tree figures
     - 0
     - -2.9 ps at the outputs (``scan_out`` setup on ``test_clk``), -1.3 ps at the inputs, +1.1 ps on a clock tree
       path

The check passes at SS and FF on run 14 with 1,822 port figures a corner. At FF the largest differences are 1.3 ps at
the outputs, 0.6 ps at the inputs and 0.4 ps on a clock tree path. ``make view-timing-bad``, which compares the
FF view with the flat figures at SS, fails with 152 misses, as it must.

The chip must therefore time the block with propagated clocks, derate the view's delays as any cell's and not its
checks, and keep the resets asynchronous within their bounds (Plover-CDR integration notes, Timing views). Not checked:
TT, and ports against clocks of other domains, which both sides leave to the crossings.
