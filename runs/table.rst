Run table
=========

One row per flow run that decided something. Slack figures are at the slow corner (SS) with 5% OCV and the
specification's uncertainty; hold after placement is with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - placement_first
     - cc0303e
     - plover_lane
     - 4_cts
     - +12.2
     - 0
     - +9.4
     - not routed
     - not routed
     - 6,214.6
   * - placement_first
     - cc0303e
     - plover_top
     - 3_place
     - +25.3
     - 0
     - not measured
     - not routed
     - not routed
     - 7,325.5
