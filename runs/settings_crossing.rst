Settings crossing
=================

The settings bus ``set_data`` crosses from the top's ``core_clk`` into the lane under a bound of 500 ps, of which the
partition holds 150 ps from its pin to the first ``lane_clk`` register (Plover-CDR specification, Partition port
budgets). The lane clamped the UI field to 4.0 to 15.0 samples in front of that register, so the path held two 12-bit
compares and a mux.

The top saw it first. Placed on the partition's views, the top's path delay group failed on every ``u_config.hold`` to
``u_laneK/set_data`` path, by 119.7 ps on views without a clock tree and by 260.7 ps on views with one, because the
view's setup arc on ``set_data`` carried the lane's own path. The partition's own ``func`` constraints on its layout
after the tree at commit cc0303e showed the path directly (project timing session, partition alone):

::

   set_data[4] -> u_settings.ui[6]   387.4 ps   input buffer, OR5, OR4, AND5, INV, AND3, AO32
   func SS setup  WNS -264.7 ps  TNS -3177.5 ps  54 endpoints

The flat check of the top and four partitions (``make check-flat-timing``) gave -141.6 ps against the joined 500 ps. The
flow's own report for the same layout said +5.4 ps. The flow constraints gave ``tb_gray``, ``set_req`` and ``set_data``
only a ``test_clk`` input delay, and ``test_clk`` is physically exclusive with ``lane_clk``, so the 150 ps bound to
``lane_clk`` found no path in the flow and repair never saw it.

Two changes followed:

- The lane now loads ``set_data`` unchanged into ``u_settings.captured`` and clamps from that register a lane cycle
  later (commit 82ec044). The settings are used only once a burst starts, so the extra cycle costs nothing.
- The flow constraints give the three crossings no ``test_clk`` delay, so their 150 ps bound is timed in placement and
  repair (commit c56728c).

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition at cc0303e
     - After 82ec044 and c56728c
   * - Partition alone, ``func`` SS setup WNS
     - -264.7 ps, 54 endpoints
     - met (sign-off slack on the routed partition)
   * - Flat, ``func`` SS setup WNS
     - -141.6 ps, 56 endpoints
     - -93.7 ps, 41 endpoints (``u_laneK/u_settings.captured``)
   * - ``tb_gray`` pin to first stage, partition
     - 137.0 ps
     - 48.9 ps after the tree, 45.1 ps routed

The flat figure after the change comes from the routed partition with its extracted parasitics and the top placed on its
views, with ideal clocks in the top and parasitics estimated from placement. The partition's share now holds, so the
miss lies in the top's 350 ps share. On the same build the top's Gray registers sit far from the partition pins and
``tb_gray`` spreads by about 300 ps, and the settings routes are likely as long. The Gray registers have since been
fixed beside the pins (run record Top placement on the routed partition), but the flat settings crossing has not been
timed again, so it stays open. Taking the ``test_clk`` delay away also took away hold repair in ``shift`` on these
ports, which the whole sign-off run then found (run record Shift hold at the partition's crossings).
