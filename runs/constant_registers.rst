Constant registers in the trackers
==================================

The partition's placement report counted 384 ``constant_endpoints``, which are registers whose data pin a tie cell
drives. Synthesis keeps every register on purpose, because the sample-word copies must stay apart, so it does not remove
constant ones. About 38 a tracker held precomputed values that depend only on the tracker's index or on other constants
(offsets, valid limits, advances, phase steps, ``window_total``).

A constant propagation over the synthesized netlist, flops included, run to a fixpoint, found 415 flops with a constant
data input: the 384 of the report and 31 more behind them (tracker 0's seed phase and the winner's order diagonal). A
synthesis with the register policy left free also named ``u_packer.open_count[5]``, which is constant from reset on
because a word closes when it is full.

Commit 08db220 ties those bits in wires instead. Every precomputed tracker register keeps only the bits that can change,
tracker 0 has a constant seed and no seed registers, ``window_total`` is 2 bits, the winner no longer registers a
tracker against itself, and ``open_count`` is 5 bits. The port lists are unchanged. In all, 428 registers went: offsets
120, valid limits 40, advances 40, phase steps 70, seeds 99, ``window_total`` 40, winner diagonal 18 and packer 1.

.. list-table:: Partition, SS, same flow files, first utilization 0.64
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Synthesis cells, registers
     - 36,573, 8,827
     - 35,519, 8,399
   * - Synthesis area
     - 5,349.8 um2
     - 5,155.8 um2
   * - Placed cells, utilization, SLVT
     - 38,444, 65.7%, 9.3%
     - 36,918, 66.2%, 7.6%
   * - Outline at placement
     - 137.16 by 68.58 um
     - 133.92 by 66.96 um
   * - Setup WNS at placement
     - +20.7 ps
     - +11.5 ps
   * - ``constant_endpoints`` at placement
     - 384
     - 0
   * - Cells and setup WNS after the tree
     - 38,897, +12.2 ps
     - 37,457, +12.9 ps

Both builds were scratch builds with the project's synthesis and flow scripts. The worst path in both is the phase
update (22 cells), with unchanged logic. The two placements differ only in where repair stopped, and after the tree they
are within 1 ps. The constant propagation left 0 constant flops after the change.

Checks on the new RTL: lint at ``TRACKERS`` 3 to 10, the 11 bench runs (every log line equal to the old RTL's), ``make
reset-x`` and ``make equiv-lane`` pass. A lockstep simulation of the old and new partition on the same inputs (12 seeds,
about 25,000 lane cycles each, random UI, jitter, settings and resets mid-burst) compared the outputs and every
tracker's state each cycle and found no mismatch. A planted error in a valid limit gave 169 mismatches.

Not run: equivalence of the old RTL against the new netlist, which ended inconclusive because the removed registers
leave no pairing, and the partition's mutants and coverage, whose draw moves with the edited expressions. Two more
groups of bits (``offset_before[15:11]`` and ``limit_1_bits[12]``) are constant only while the UI stays at or above
4.0 samples, which rests on the settings clamp, so they are kept. Equal and complementary registers that the free policy
would merge (about 1,650) are kept as well.
