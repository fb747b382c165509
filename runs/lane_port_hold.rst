Partition input buffers, shift hold and line input timing
=========================================================

The partition's whole sign-off run on official run 11 (out folder build/signoff/plover_lane, commit e4fcef2) ended
``SIGNOFF OPEN`` with two layout items on the pending list, and the project's port timing check failed on the line
inputs:

::

   fail hold/shift/FF -0.003167 ns (at least 0), set_data[7] to u_settings.captured[7]$_DFFE_PP_/D; 27 of 17064 endpoints miss, by 0.04102 ns in all
   fail port_buffers 1 ports meet logic with no buffer or pad between: lp_dn
   FAIL hs/lane_clk/setup -23.2 ps, hs[2] to hs_port[2]$_DFF_P_/D

Causes and fixes
----------------

- ``lp_dn``. Placement puts a buffer behind every input, and setup repair in the same stage removed the one behind
  ``lp_dn``. A dont-touch on the new buffers did not stop that. The partition's placement script now sets the
  optimizer's keep-port-buffers option, which is stored in the database, so the tree and routing stages keep every
  input's own buffer too.
- Hold in ``shift``. The settings capture registers hung on one of the latest leaves, 32 ps after the reference sink
  that the port budgets count from. Hold in ``shift`` at FF then needed buffers that the 150 ps crossing bound on
  ``set_data`` could not spare. Once ``set_data`` passed, the same miss appeared at the first stage of the
  ``tb_gray`` synchronizer (-1.6 ps, 6 endpoints). The tree stage of the partition now moves the settings capture
  registers and the first synchronizer stages of ``tb_gray`` and ``set_req`` onto leaves of their own, on the tree
  net that brings them closest to a set lead before the domain's mean at placement. The lead spends skew. At 25 ps
  (the scratch build below) the partition's ``shift`` skew rose from 75.6 to 114.9 ps, and a scratch top on such a
  partition read a flat ``test_clk`` skew of 141.0 ps, over the 120 ps limit, with partition sinks at both ends.
  Official run 12 therefore takes a lead of 12 ps, which still passed hold in ``shift`` at sign-off on a scratch
  build (+1.8 ps). The lane clock's branch target came down from 560 to 555 ps to keep its latest sink within the
  partition's share.
- Line inputs. Hold repair for the own-mean check at FF stacked six buffers on each ``hs`` input, which cost setup
  against the neighbours' clock at SS. The flow constraints now give the line inputs a share of the neighbours' lead
  (25 ps) on top of their 400 ps budget, so hold repair stops near the point where setup against the neighbours would
  fail, and the routing stage pads hold to 5 ps instead of 10. A lead of 15 ps left -17.4 ps, and one of 35 ps passed
  at +5.0 ps but made global routing resize nearly every cell for a near miss, so 25 ps was kept.
- Utilization. The netlist of bf4b4d9 is 635 cells smaller, and the floorplan, which rounded the row count to the
  nearest pair, gave 250 rows. That partition routed at 68.3%, over the 68% limit. The rows are now rounded up, which
  keeps the outline of run 11 (252 rows, 138.24 by 70.20 um). On that outline a near miss of two tracker endpoints
  (-5.6 ps) at global route made repair resize about 9,000 cells (its own count, from a log that was not kept), and
  the run routed at 68.4% with 33.0% SLVT. The partition's placement settings now price area against delay more
  highly (``area_per_period`` 1.2), and the same placement then routes at 67.3% with 19.3% SLVT.

Results
-------

The scratch build (``make THREADS=4 handoff-lane`` on commit bf4b4d9 with the flow in the work tree, in a scratch
folder, sign-off ``--only slack,electrical`` on it) had its early leaves 25 to 28 ps ahead of the mean.
Official run 12 (commit 4c0eb6b, whole sign-off out build/signoff/run12a_plover_lane on commit 5e703e5) had them 12 ps
ahead.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Scratch build
     - Run 12
     - Limit
   * - Flow setup and hold, routed, SS and FF
     - +1.4 and -5.1 ps
     - +0.8 and -1.7 ps
     - +0.3 and -1.0 ps
     - 0
   * - Sign-off hold in ``shift`` at FF
     - -3.2 ps, 27 endpoints
     - +7.0 ps
     - +2.6 ps
     - 0
   * - Sign-off setup and hold, worst
     - +1.8 and -3.2 ps
     - +2.1 and +2.2 ps
     - +0.4 and +1.8 ps
     - 0
   * - Inputs without a buffer
     - 1 (``lp_dn``)
     - 0
     - 0
     - 0
   * - Setup against the neighbours' clock at SS, ``hs``, ``lp_dn`` and ``lp_dp``
     - -23.2, no miss and -2.2 ps
     - -5.0, -0.2 and -0.5 ps
     - -10.6, -4.7 and -7.6 ps
     - 0
   * - ``test_clk`` latest sink and skew in ``shift``, from the partition pin
     - 458.3 and 75.6 ps
     - 464.0 and 114.9 ps
     - not read
     - 490 ps, 120 ps
   * - ``tb_gray`` spread in the partition
     - 20.7 ps
     - not read
     - 39.7 ps
     - 30 ps (the partition's share)
   * - Flat ``test_clk`` skew in ``shift``, from the top port
     - 117.4 ps
     - 141.0 ps (scratch top)
     - 133.4 ps
     - 120 ps
   * - Flat ``tb_gray`` spread, worst lane
     - 65.0 ps
     - not read
     - 103.5 ps
     - 100 ps
   * - Routed cells, utilization, SLVT share
     - 39,678, 67.8%, 16.3%
     - 39,012, 67.3%, 19.3%
     - 38,812, 67.1%, 19.9%
     - 68%, 28%
   * - Final netlist equivalence
     - equivalent
     - equivalent
     - equivalent
     - 

On run 12 both sign-off items pass, and the run asked for their pending rows to be removed:

::

   fail pending/hold/shift/FF: nothing fails under the pending row plover_lane:slack:hold/shift/FF: remove the row
   fail pending/port_buffers: nothing fails under the pending row plover_lane:electrical:port_buffers: remove the row

The early leaves cost more than they cleared. Hung high on the tree, they made other sinks later, and the project's
checks on run 12 failed the flat ``test_clk`` skew in ``shift`` (133.4 ps, earliest sink the first ``set_req``
synchronizer stage of lane 3) and the ``tb_gray`` spread, both in the partition's share (39.7 ps against 30 ps) and
flat (103.5 ps on lane 3 against 100 ps). Commit 61a725e took the early leaves out as a trial and returned the
``test_clk`` targets to those of run 11 (440 ps in the partition's core domain, 570 ps at the top), with the port
buffers, the line input lead and the row rounding kept. It was built as run 13 at 4 threads (776 s, out
/var/cache/plover/run13), and its project checks were no better:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Limit
   * - Partition flow setup, TNS and hold, routed
     - -2.2 ps, -5.0 ps and -10.9 ps
     - 0
   * - ``tb_gray`` spread in the partition, flat delay, worst lane
     - 23.3 ps, 306.2 ps
     - 30 ps, 500 ps
   * - Flat skew, ``core_clk`` and ``test_clk`` in ``shift``
     - 127.8 ps and 131.4 ps
     - 120 ps
   * - Flat hold in ``shift`` at SS
     - -0.1 ps, one endpoint (``u_config.counter[9][2]``)
     - 0
   * - Routed utilization, partition and top region
     - 67.0% and 61.9%
     - 68% and 62%

Run 13 traded the ``tb_gray`` spread for a hold miss at ``set_data`` and kept both skew misses, so commit 8b5dbd1
restored the early leaves and run 12 stays the official layout.

Not checked and still open
--------------------------

- The line inputs still miss setup against the neighbours' clock at SS (-10.6 ps on run 12). Four hold buffers remain
  on each input for the own-mean hold check at FF.
- Run 13's partition read -10.9 ps of hold in the flow at ``set_data[1]`` to ``u_settings.captured[1]`` and
  -2.2 ps of setup at ``tb_gray[13]`` to its first synchronizer stage. No sign-off run has read run 13.
- On both run 12 and run 13 the flat ``core_clk`` and ``test_clk`` skews are over 120 ps. The ``core_clk`` earliest
  sink is an SRAM clock pin on both. The ``tb_gray`` spread of run 12 is open too.
