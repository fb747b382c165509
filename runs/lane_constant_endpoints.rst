Constant endpoints of the partition
===================================

The flow's stage report of the partition counts ``constant_endpoints``, the register data pins and outputs that the
timer leaves untimed and that a tie cell drives. Runs 14 and 15 both count 20 at placement, after the tree and after
routing, where run 12 counted none. From run 15's routing report (build/plover_lane/reports/5_route.rpt):

::

   unconstrained_endpoints 0
   constant_endpoints 20

Sign-off's report of the partition (report.json and the check folders beside it) has no such figure. Its structure
group reads ``0 unlisted constant outputs``, and its constrained group ``0 endpoints are unconstrained`` in both
modes.

We listed the 20 pins in a timing session on run 15's final partition netlist, with its parasitics and the ``func``
constraints, by the report's own rule. Each is the data pin of an ``SDFHx1_ASAP7_75t_R`` driven by a
``TIELOx1_ASAP7_75t_L``. The same session on run 14's netlist gave the same 20 names.

.. list-table::
   :header-rows: 1

   * - Register, in ``g_tracker[0]`` to ``g_tracker[9]``
     - Endpoints
     - Tied
     - Holds
   * - ``u_tracker.step_up_1_bits[9]``
     - 10
     - low
     - ``phase_step[9]``, bit 9 of the weak upward phase step
   * - ``u_tracker.step_up_2_bits[10]``
     - 10
     - low
     - ``phase_step[9]``, bit 11 of the strong upward phase step

Cause
-----

The tracker's proportional step is

::

   assign phase_step = 10'(step_1 >> (5'(proportional_shift) + 5'd3));

``step_1`` is ``ui_register[19:8]``, 12 bits, so it is at most 4095 (16.0 samples). The shift is at least 3 for every
value of ``proportional_shift``, so ``phase_step`` is at most 511 and its bit 9 is always 0. Both registers take it
unchanged (``step_up_1_bits <= phase_step``, ``step_up_2_bits[10:1] <= phase_step``), so synthesis ties their data
inputs low. The bound follows from the widths alone, not from a setting, a parameter or a merged register, so these
registers can never change after the first clock.

Commit 3e80f78 made the shift sum 5 bits wide, so that shifts 13 to 15 no longer wrap. Before it, shift 13 wrapped to
a shift of 0, ``phase_step`` could reach 4095 truncated to 10 bits, and bit 9 could be 1. That is why run 12 counted
no constant endpoint and every run on the RTL frozen at 3e80f78 counts 20.

Synthesis keeps them because its register policy keeps every register, which the sample-word copies need. In the
final netlist each is a scan flop in a chain, so it still passes shift data, but in ``func`` it serves no function.
The step-down registers take the negated step, whose upper bits follow ``phase_step == 0``, so they are not constant.

Defect for the next partition release
-------------------------------------

The 20 registers are a defect of the same kind that commit 08db220 removed, from a width that 3e80f78 left one bit
too wide. For the next partition release we propose declaring ``phase_step`` as 9 bits, ``step_up_1_bits`` as
``[8:0]`` and ``step_up_2_bits`` as ``[9:1]``, and filling the upper bits of ``phase_step_up`` with zeros. That takes
20 scan flops out of each partition and leaves the tracker's behaviour unchanged. The partition's layout is signed off
and stays as it is in this release.

Not run
-------

- No RTL was changed, so the narrowed step has had no synthesis, bench, equivalence or mutant run.
- The report's rule finds only data pins that a tie cell drives. A register that is constant only through the
  sequence of states from reset, as ``u_packer.open_count[5]`` was (Constant registers in the trackers), would not be
  counted, and no such search was made on run 15.
