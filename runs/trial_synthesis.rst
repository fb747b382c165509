Trial synthesis and the choice of TRACKERS
==========================================

``TRACKERS`` is the partition's sizing parameter. The plan counts the partition's cells at its first synthesis, measures
the growth to placement, and takes the value within 3 to 10 that comes nearest 56,000 placed cells (Plover-CDR
specification, Choice of TRACKERS). The plan assumed 8.

We synthesized the partition's RTL draft, before its first commit (3c13b19), once for every value from 3 to 10 with a
scratch synthesis script: SS Liberty, RVT and LVT cells, registers kept, 711 ps on ``lane_clk`` and ``core_clk`` with an
uncertainty of 20 ps, 500 ps on every crossing, and no scan. The count grew by about 3,640 cells a tracker, 784 of them
registers, on top of about 2,710 cells for the rest of the partition. At 10 trackers the partition came to 39,131 cells,
so placement would have to add more than 43% to reach 56,000. The synthesis's own timing estimate missed 711 ps by 4 to
18 ps at every value before repair. The worst of those paths were short (6 cells) with small cells driving a fanout of
8 to 16, which repair fixes, and the deepest logic was the phase update loop at 16 cells.

The same draft at ``TRACKERS`` = 10 then went through the project's own flow to the clock tree in a scratch build
(``make cts-lane`` with the parameter overridden). Synthesis gave 37,292 cells with every flop counted at its scan twin,
and placement added 4.7%. ``TRACKERS`` was set to 10 in the RTL, the nearest value to 56,000 placed cells in the
accepted range, with a lock bound of 48 UI.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``TRACKERS`` = 8 (plan)
     - ``TRACKERS`` = 10 (chosen)
   * - Cells at trial synthesis
     - 31,519
     - 39,131
   * - Registers at trial synthesis
     - 7,349
     - 8,940
   * - Cells placed, scratch flow run on the draft
     - not run
     - 39,053 (56.9%)
   * - Setup WNS and TNS after the first tree, SS
     - not run
     - -8.5 ps, -52 ps
   * - Cells placed at commit cc0303e (``make ci``)
     - 
     - 38,551

Not checked here: the trial script did not read the partition's constraints, and the scratch run had its hold unrepaired
at the lane inputs (-34.9 ps on ``lp_dn``) and at FF. The lock bound at 10 trackers is met by ``+test=rates``
(Plover-CDR specification, Measured figures). The count later fell to 35,519 synthesized cells when constant registers
were removed (run record Constant registers in the trackers), which leaves 10 the nearest value.
