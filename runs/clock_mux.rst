Clock mux consensus term
========================

The clock mux wrapper ``plover_clock_mux`` was first written as one assignment, ``test_mode ? clk_test : clk_func``
(commit 1d84a7f). Synthesis mapped it to an AO222 or OA222 cell that adds the consensus term ``clk_test & clk_func``, as
a hazard-free mux does. With that term in place, case analysis on ``test_mode`` stops neither clock.

We saw it in a timing session on the scratch partition at ``TRACKERS`` = 10 after its first clock tree. At a lane flop,
``report_arrival`` gave both a ``lane_clk`` and a ``test_clk`` arrival, with ``test_mode`` held at 0 and again at 1.
Sign-off's ``shift`` mode would then still time ``lane_clk`` at the lane flops, ``func`` would time ``test_clk`` there,
and every figure read from the arrival at a clock pin would mix the two clocks. The flow's clock tree stage measured
each clock on its own and was not affected.

The wrapper now instantiates two kit cells, ``INVx1_ASAP7_75t_R`` (``u_select_inverter``) and ``AO22x1_ASAP7_75t_R``
(``u_cell``), which have no consensus term (commit 3c13b19). Synthesis keeps both, as it keeps the clock gate's cell.
``test_mode`` changes only while every reset is asserted, so the hazard that the consensus term guards against never
reaches a running flop. Simulation of either level now needs the kit's AO and INVBUF cell models beside the sequential
ones.

.. list-table::
   :header-rows: 1

   * - ``test_mode``
     - Clocks at a lane flop, inferred mux
     - Clocks at a lane flop, kit cells
   * - 0 (``func``)
     - ``lane_clk`` and ``test_clk``
     - ``lane_clk``
   * - 1 (``shift``)
     - ``lane_clk`` and ``test_clk``
     - ``test_clk``

The after column comes from the project's clock check (``make check-clocks``), which fails on any clock pin reached by
two clocks in one mode. It passed that item on the partition after its tree at commit cc0303e and again on the routed
partition. Sign-off's clock check passed all 13 of its items on the routed partition (run record Routed partition). The
testbench ran only ``func`` until the ``+test=test_clock`` run was added, and only that run catches a mux stuck on
``test_clk`` (run record Mutant draws).
