Flat tb_gray spread into u_lane0
================================

The flat Gray check of official run 15 read 96.4 ps of ``tb_gray`` spread into ``u_lane0`` against the 100 ps limit.
Run 14 read 59.0 ps for that lane and 73.6 ps at worst (``u_lane3``). The partition's own share hardly moved (18.9 and
18.7 ps against 30 ps), so the change lies in the top.

We ran ``make check-gray CHECK_TOP_STAGE=final CHECK_LANE_STAGE=final`` on copies of run 15's final netlists and
parasitics, and the check's script with the same settings on the layout of run 14, which is still on disk (its final
DEFs match the inputs of run 14's sign-off). Both gave their recorded figures:

::

   run 15   PASS spread/u_lane0/tb_gray             96.4 ps (bit 5 late, bit 2 early), limit 100 ps
   run 15   PASS spread/u_lane1/tb_gray             91.6 ps (bit 9 late, bit 17 early), limit 100 ps
   run 14   PASS spread/u_lane0/tb_gray             59.0 ps (bit 19 late, bit 12 early), limit 100 ps
   run 14   PASS spread/u_lane3/tb_gray             73.6 ps (bit 0 late, bit 17 early), limit 100 ps

We then timed every bit of the four lanes on both runs in a session set up as the check's (flat design, SS, ``func``
constraints without exceptions, propagated clocks) and reported each bit's latest and earliest path from the launching
edge at the Gray register to the first synchronizer stage.

Path of a bit
-------------

Each bit leaves its Gray register (``u_timebase.u_tb_gray<lane>.count_gray[<bit>]``, ``SDFHx1_ASAP7_75t_R``, fixed
level with its pin). That cell has only a QN output, so synthesis put an inverter (``INVx1_ASAP7_75t_R``) after it, and
that inverter is placed freely between the register and the partition pin. In the partition the bit passes the input
buffer (``BUFx3`` SLVT), the reset gate (``AND2x2`` SLVT) and the three fixed delay cells to
``u_timebase.u_sync_timebase[<bit>].stage[0]``.

In run 15 the Gray registers of ``u_lane0`` hang on the core tree leaves ``clkbuf_leaf_286``, ``_288`` and ``_289``,
and in run 14 on ``clkbuf_leaf_420`` and ``_421``. Every first stage of a lane hangs on the partition's leaf
``u_lane<lane>/timebase_leaf`` (``BUFx16f``), whose latest arrival is 512.9 ps in run 14 and 513.3 ps in run 15. The
capture side therefore adds nothing to the spread.

Figures of u_lane0
------------------

Figures of each bit's latest path at SS in ps, with run 14 first and the earliest arrival in the last column. The
leaf is the core tree leaf (``clkbuf_leaf_<n>``) that clocks the Gray register, and the clock is the arrival at that
register. The top part runs from QN to the partition pin (inverter and both wires), and the partition part from the pin
to the first stage. Load is the inverter's output load in fF.

.. list-table::
   :header-rows: 1

   * - Bit
     - Register leaf
     - Clock
     - Clock to QN
     - Top part
     - Load
     - Partition part
     - Latest arrival
     - Earliest arrival
   * - 0
     - 421, 289
     - 590.0, 585.0
     - 109.3, 111.9
     - 34.7, 37.7
     - 1.52, 1.83
     - 109.8, 110.3
     - 843.8, 844.9
     - 733.6, 734.8
   * - 1
     - 420, 288
     - 592.8, 586.2
     - 112.2, 118.0
     - 33.8, 40.5
     - 1.36, 1.83
     - 109.6, 110.4
     - 848.4, 855.0
     - 737.2, 744.4
   * - 2
     - 421, 289
     - 590.0, 585.1
     - 110.0, 104.5
     - 33.9, 29.3
     - 1.38, 1.18
     - 108.9, 108.2
     - 842.8, 827.1
     - 732.9, 717.5
   * - 3
     - 420, 288
     - 592.8, 586.1
     - 118.4, 114.4
     - 34.5, 37.5
     - 1.20, 1.73
     - 108.3, 108.9
     - 854.0, 846.9
     - 743.9, 736.4
   * - 4
     - 421, 289
     - 589.9, 585.1
     - 113.8, 113.9
     - 34.4, 38.8
     - 1.32, 1.83
     - 106.4, 107.2
     - 844.5, 845.0
     - 735.5, 735.8
   * - 5
     - 420, 288
     - 592.8, 586.1
     - 117.2, 127.4
     - 35.3, 62.6
     - 1.32, 3.96
     - 107.8, 111.7
     - 853.1, 887.8
     - 742.8, 775.5
   * - 6
     - 421, 289
     - 589.8, 585.1
     - 107.7, 109.0
     - 36.4, 40.0
     - 1.82, 2.27
     - 106.9, 107.5
     - 840.9, 841.6
     - 731.1, 731.2
   * - 7
     - 420, 288
     - 592.8, 586.1
     - 113.3, 113.9
     - 35.4, 40.3
     - 1.49, 2.05
     - 109.0, 109.8
     - 850.5, 850.0
     - 739.5, 739.0
   * - 8
     - 421, 289
     - 589.8, 585.1
     - 106.4, 112.4
     - 37.3, 35.3
     - 2.00, 1.56
     - 108.7, 108.2
     - 842.2, 841.0
     - 731.6, 731.4
   * - 9
     - 420, 288
     - 592.8, 586.1
     - 115.9, 112.3
     - 33.8, 37.6
     - 1.27, 1.83
     - 107.8, 108.6
     - 850.3, 844.6
     - 740.1, 733.8
   * - 10
     - 421, 289
     - 589.6, 585.2
     - 107.2, 101.7
     - 34.3, 40.1
     - 1.61, 2.58
     - 107.7, 108.8
     - 838.8, 835.8
     - 728.8, 724.5
   * - 11
     - 420, 288
     - 592.7, 586.0
     - 118.5, 114.0
     - 36.2, 30.8
     - 1.35, 1.11
     - 106.5, 105.6
     - 853.8, 836.5
     - 744.0, 727.1
   * - 12
     - 421, 288
     - 589.8, 586.1
     - 103.9, 111.1
     - 29.7, 32.9
     - 1.22, 1.39
     - 107.0, 107.6
     - 830.3, 837.8
     - 720.9, 727.1
   * - 13
     - 421, 288
     - 589.8, 586.1
     - 112.3, 105.8
     - 34.4, 33.8
     - 1.36, 1.67
     - 107.9, 108.0
     - 844.4, 833.7
     - 735.0, 722.7
   * - 14
     - 420, 288
     - 592.7, 585.8
     - 105.0, 115.9
     - 30.1, 33.3
     - 1.26, 1.24
     - 107.5, 108.0
     - 835.3, 843.0
     - 724.6, 733.1
   * - 15
     - 420, 288
     - 592.6, 586.1
     - 107.5, 108.0
     - 30.2, 30.3
     - 1.23, 1.25
     - 108.4, 108.5
     - 838.6, 832.9
     - 727.7, 722.1
   * - 16
     - 420, 288
     - 592.6, 585.9
     - 114.6, 110.3
     - 33.4, 32.8
     - 1.25, 1.39
     - 107.4, 107.3
     - 848.0, 836.3
     - 737.8, 725.7
   * - 17
     - 420, 286
     - 592.6, 586.5
     - 108.5, 111.2
     - 34.0, 35.0
     - 1.56, 1.59
     - 105.4, 105.5
     - 840.4, 838.3
     - 729.8, 727.5
   * - 18
     - 420, 288
     - 592.6, 585.9
     - 114.4, 111.8
     - 36.6, 35.7
     - 1.51, 1.65
     - 107.3, 107.4
     - 850.9, 840.8
     - 740.3, 730.4
   * - 19
     - 420, 286
     - 592.6, 586.5
     - 117.4, 112.7
     - 37.6, 33.1
     - 1.53, 1.34
     - 106.6, 105.8
     - 854.3, 838.1
     - 744.3, 727.6

The partition of run 15 is not the byte copy of run 14's (38,986 cells against 38,977), but its ``tb_gray`` cells are
the same. Past the input buffer every bit of every lane is within 0.7 ps of run 14, and the input buffer differs only
by the slew that the top gives it.

Cause
-----

Bit 5 sets the spread. Its latest arrival rose by 34.7 ps, and 27 ps of that is the top's inverter:

- Inverter ``_44218_`` stands at (158.54, 286.74) um, 2.2 um from its register at (160.70, 287.28) and 14 um east of
  the partition pin (x = 144.50). In run 14 the inverter of that bit (``_44480_``) stood at (147.31, 286.74), next to
  the pin. The ``INVx1`` therefore drives 15.5 um of route to the pin (3.96 fF) where it drove 3.5 um (1.32 fF).
- The register also ends scan chain 65 in run 15, so its QN drives ``scan_out_buffer_65`` at (180.58, 281.07) over
  29.0 um of route (5.51 fF). In run 14 it fed the scan input of a neighbouring register (16.7 um, 4.18 fF). The chains
  are stitched by location after the first placement, and the top's netlist (commit c9b7370) and die width changed
  between the runs, so the chain ends moved.
- Along the straight run from register to pin the inverter's place hardly changes the total wire length, so nothing
  in the placement holds it next to the pin.

Bit 2, the earliest, came 15.4 ps earlier. Its QN wire is shorter (2.21 against 3.10 fF) and its clock 4.5 ps earlier,
which is ordinary variation in a free placement.

.. list-table:: Parts of the pair that sets the spread, ps
   :header-rows: 1

   * - Part
     - Bit 5 latest, run 14
     - Bit 5 latest, run 15
     - Bit 2 earliest, run 14
     - Bit 2 earliest, run 15
   * - Clock at the Gray register
     - 592.8
     - 586.1
     - 506.4
     - 501.9
   * - Clock to QN (QN load)
     - 117.2 (4.18 fF)
     - 127.4 (5.51 fF)
     - 94.5 (3.10 fF)
     - 88.8 (2.21 fF)
   * - Wire to the inverter
     - 1.1
     - 0.6
     - 0.9
     - 0.7
   * - Inverter (output load)
     - 33.9 (1.32 fF)
     - 60.8 (3.96 fF)
     - 25.0 (1.22 fF)
     - 21.1 (1.02 fF)
   * - Wire to the partition pin
     - 0.3
     - 1.3
     - 0.2
     - 0.2
   * - Input buffer in the partition
     - 19.7
     - 23.3
     - 18.6
     - 17.7
   * - Reset gate and delay cells
     - 88.1
     - 88.4
     - 87.2
     - 87.1
   * - Arrival at the first stage
     - 853.1
     - 887.8
     - 732.9
     - 717.5

The check subtracts the part of the clock network that the two registers share (73.9 ps for this pair in run 15), so
887.8 less 717.5 less 73.9 gives the 96.4 ps.

The other lanes show the same effect on smaller scale. In ``u_lane1`` the inverter of bit 9 (``_44275_``) stands at
(163.46, 213.30), east of its register at (160.70, 214.38), and drives 5.07 fF, where run 14's stood at (153.31,
214.38) with 2.23 fF. Its bit arrives 866.8 ps late and takes the lane from 55.8 to 91.6 ps. In ``u_lane2`` three
inverters drive 4.4 to 4.9 fF (68.8 ps), and ``u_lane3`` has none over 4.0 fF (58.6 ps).

.. list-table:: Flat tb_gray spread at SS, ps
   :header-rows: 1

   * - Lane
     - Run 14
     - Run 15
   * - ``u_lane0``
     - 59.0 (bit 19 late, bit 12 early)
     - 96.4 (bit 5 late, bit 2 early)
   * - ``u_lane1``
     - 55.8 (bit 1, bit 15)
     - 91.6 (bit 9, bit 17)
   * - ``u_lane2``
     - 63.5 (bit 1, bit 15)
     - 68.8 (bit 1, bit 15)
   * - ``u_lane3``
     - 73.6 (bit 0, bit 17)
     - 58.6 (bit 13, bit 17)

Fix in the ECO
--------------

The ECO may resize a cell or add one, but no start cell may move. ``_44218_`` has only a 54 nm filler to its west and
logic to its east, so an ``INVx2`` (0.216 um) would shift its origin by one site. The SLVT inverter of the same size
has the same footprint and pin shapes (the LEFs differ only in the threshold layers), so it drops into the same place
with no change to any route.

We tried each candidate with ``replace_cell`` in the check's own session, which keeps run 15's parasitics:

.. list-table:: The Gray check with one inverter changed, run 15's parasitics, SS
   :header-rows: 1

   * - Change
     - ``u_lane0`` spread and delay
     - ``u_lane1`` spread and delay
   * - none (run 15)
     - 96.4 and 301.7 ps
     - 91.6 and 280.9 ps
   * - ``_44218_`` to ``INVx2_ASAP7_75t_R``
     - 92.5 and 297.8 ps
     -
   * - ``_44218_`` to ``INVx3_ASAP7_75t_R``
     - 89.5 and 294.8 ps
     -
   * - ``_44218_`` to ``INVx2_ASAP7_75t_SL``, which would move its origin
     - 63.8 and 269.1 ps
     -
   * - ``_44218_`` to ``INVx1_ASAP7_75t_SL``
     - 74.3 and 279.6 ps
     -
   * - ``_44218_`` and ``_44275_`` to ``INVx1_ASAP7_75t_SL``
     - 74.3 and 279.6 ps
     - 79.3 and 267.7 ps
   * - all 80 inverters to ``INVx1_ASAP7_75t_SL``
     - 84.8 and 279.6 ps
     - 82.1 and 260.6 ps

A larger RVT inverter gains little, since its input load slows the QN edge. Swapping every inverter helps less than
swapping the two, because the earliest bits gain as well.

We propose the two swaps for the ECO. Two cells are resized and none moves or is added, and the SLVT count rises by
two. The ECO script should find the inverters through the pins, since a rebuilt netlist may number them otherwise:

::

   set block [ord::get_db_block]
   set slvt_inverter [[ord::get_db] findMaster INVx1_ASAP7_75t_SL]
   foreach {lane bit} {0 5 1 9} {
       set pin [[$block findInst u_lane$lane] findITerm "tb_gray\[$bit\]"]
       [[[$pin getNet] getFirstOutput] getInst] swapMaster $slvt_inverter
   }

On a copy of run 15's final database this swapped ``_44218_`` and ``_44275_`` in place, with the same origins and
orientation. The expected result is a flat ``tb_gray`` spread of 74.3 ps into ``u_lane0`` and 79.3 ps into
``u_lane1``. The crossing's hold is cut in ``func``. In ``shift`` at FF the two first stages keep 66.2 and 59.4 ps of
hold (73.7 and 65.1 ps before), and the flat timing check at FF still passes in both modes with the same worst hold
(+6.9 ps in ``shift``, +4.3 ps in ``func``).

Not run and still open
----------------------

- The swap was not applied to the ECO's database, and no extraction, flat check or sign-off ran after it. The figures
  above rest on run 15's parasitics, which the swap does not change.
- The spread was measured at SS only, where the specification sets it.
- The cause stays in the top's flow, which fixes each Gray register beside its pin but leaves the inverter after it
  free, and lets a scan chain end on a Gray register. Any placement can therefore load one bit with a long route on an
  ``INVx1`` or a scan-out wire. For the next change of the top's flow we propose fixing each inverter beside its
  partition pin, and keeping the Gray registers off the chain ends. The ECO's scripts are frozen, so neither is made
  here.
