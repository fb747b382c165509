Run table
=========

One row per flow or sign-off run that decided something, with the record that tells its cause and fix. Slack figures are
at the slow corner (SS) with 5% OCV and the specification's uncertainty, from the flow's own report unless the stage
says otherwise. Before the tree, hold is with ideal clocks. Area is the standard-cell area. Overflow is the global
router's, and DRC counts the detailed router's violations, or sign-off's judged ones where it says so.

.. list-table::
   :header-rows: 1
   :widths: 14 12 8 14 8 8 10 8 8 10

   * - Run (record)
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - Trial synthesis, ``TRACKERS`` 3 to 10 (Trial synthesis and the choice of TRACKERS)
     - RTL draft before 3c13b19
     - plover_lane
     - synthesis only
     - -4 to -18, estimate before repair
     - not reported
     - not timed
     - not routed
     - not routed
     - not recorded
   * - Scratch flow at ``TRACKERS`` = 10 (Trial synthesis, Clock mux consensus term, Hold buffers from a kept input
       delay)
     - RTL draft before 3c13b19
     - plover_lane
     - clock tree
     - -8.5
     - -52
     - -34.9
     - not routed
     - not routed
     - not recorded
   * - ``make ci`` (First placement of both levels)
     - cc0303e
     - plover_lane
     - clock tree
     - +12.2
     - 0
     - +9.4
     - not routed
     - not routed
     - 6,214.6
   * - ``make ci`` (First placement of both levels)
     - cc0303e
     - plover_top
     - placement
     - +25.3
     - 0
     - not measured
     - not routed
     - not routed
     - 7,325.5
   * - Partition alone on its ``func`` constraints, layout of the row above (Settings crossing)
     - cc0303e
     - plover_lane
     - clock tree
     - -264.7
     - -3,177.5
     - 
     - not routed
     - not routed
     - 
   * - Outline at ``first_utilization`` 0.62 (Routed partition)
     - lane RTL of 3c13b19, flow in the work tree
     - plover_lane
     - clock tree
     - +12.4
     - 0
     - +9.6
     - 0 (trial global route)
     - not routed
     - 6,215
   * - Constant registers, before (Constant registers in the trackers)
     - c56728c
     - plover_lane
     - clock tree
     - +12.2
     - 0
     - not recorded
     - not routed
     - not routed
     - 5,349.8 at synthesis
   * - Constant registers, after (Constant registers in the trackers)
     - 08db220
     - plover_lane
     - clock tree
     - +12.9
     - 0
     - not recorded
     - not routed
     - not routed
     - 5,155.8 at synthesis
   * - ``make route-lane final-lane`` (Routed partition)
     - 82ec044 and c56728c, with the tracker edits and routing stages in the work tree
     - plover_lane
     - routed, extracted
     - +6.4
     - 0
     - +10.1, SS and FF
     - 1 gcell, 11 of 10 tracks
     - 0
     - 6,012
   * - Whole sign-off on the row above (Shift hold at the partition's crossings)
     - as above
     - plover_lane
     - sign-off, ``SIGNOFF FAIL``
     - +12.2, every mode and corner
     - 
     - -53.2 in ``shift``, 53 endpoints
     - 
     - 0 judged
     - 6,012
   * - ``make route-lane``, then sign-off's layout and timing checks (Shift hold at the partition's crossings)
     - 08db220 with 6e73115, flow in the work tree
     - plover_lane
     - sign-off, six checks, all passed
     - +1.4 (sign-off)
     - 0
     - +0.7 (sign-off)
     - 
     - 0 judged
     - 6,044.8
   * - ``make place-top`` on the routed partition's views (Top placement on the routed partition)
     - 08db220, flow in the work tree
     - plover_top
     - placement
     - +19.0
     - 0
     - not measured
     - not routed
     - not routed
     - 7,451
   * - ``make place-top`` with the Gray registers beside the pins (Top placement on the routed partition)
     - 4deb21f, flow in the work tree
     - plover_top
     - placement
     - +24.6
     - 0
     - not measured
     - not routed
     - not routed
     - 7,448

Runs without layout figures have their own records: the four-state reset simulation that found ``out_sop`` unknown
(Unknown out_sop after reset, commit 83802d3, 412 cycles, fixed in 2c405f2) and the mutant draws of sign-off's mutants
check (Mutant draws). The partition's power grid pitch was chosen from estimates on the layout after the tree (Partition
power grid pitch).
